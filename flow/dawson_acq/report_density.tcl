# ------------------------------------------------------------------------------
# report_density.tcl - cell density of each floorplan region
# ------------------------------------------------------------------------------

# Before placement a cell counts in the region that its unit is planned for;
# once placed, in the region that holds its origin. Taps count where they are.

set block  [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![report::is_macro $inst] && ![report::is_physical $inst]} {
    set placed [$inst isPlaced]
    break
  }
}
if {!$placed && ![info exists units]} {
  set units [report::cell_units $block]
}

# Free area is the region less the memories, as for the utilization target;
# the rows that the placer sees also lose the memories' halos.
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    lappend memory_boxes [query::box [$inst getBBox]]
  }
}

set free_area [dict create]
set row_area  [dict create]
set cell_area [dict create]
set boxes     [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  set box  [query::box [lindex [$region getBoundaries] 0]]
  lassign $box bx0 by0 bx1 by1
  set free [expr {($bx1 - $bx0) * ($by1 - $by0)}]
  foreach memory $memory_boxes {
    set free [expr {$free - [query::overlap $box $memory]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [query::overlap $box [query::box [$row getBBox]]]}]
  }
  dict set boxes     $name $box
  dict set free_area $name $free
  dict set row_area  $name $rows
  dict set cell_area $name 0.0
}

proc region_at {boxes x y} {
  dict for {name box} $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      return $name
    }
  }
  return other
}

set unassigned 0.0
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    continue
  }
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set region [region_at $boxes [query::um $x] [query::um $y]]
  } else {
    set region [query::first_match [dict get $units [$inst getName]] $region_units other]
  }
  if {[dict exists $cell_area $region]} {
    dict set cell_area $region [expr {[dict get $cell_area $region] + [report::area_um2 $inst]}]
  } else {
    set unassigned [expr {$unassigned + [report::area_um2 $inst]}]
  }
}

set mode [expr {$placed ? "placed" : "planned"}]
set text [format "%-18s %-26s %9s %9s %9s %8s %8s" "region ($mode)" "box um" "free um2" "rows um2" "cells um2" "of free" "of rows"]
set over {}
dict for {name box} $boxes {
  set cells   [dict get $cell_area $name]
  set density [expr {$cells / [dict get $free_area $name]}]
  append text "\n" [format "%-18s %-26s %9.1f %9.1f %9.1f %7.1f%% %7.1f%%" $name \
    [format "%.1f %.1f %.1f %.1f" {*}$box] [dict get $free_area $name] [dict get $row_area $name] \
    $cells [expr {100 * $density}] [expr {100 * $cells / [dict get $row_area $name]}]]
  if {$density > $region_density_limit} {
    lappend over $name
  }
}
append text "\n" [format "%-18s %-26s %9s %9s %9.1f" "no region" "" "" "" $unassigned]
append text "\n" [format "limit %.0f%% of free area: %s" [expr {100 * $region_density_limit}] \
  [expr {[llength $over] == 0 ? "met" : "missed in [join $over {, }]"}]]
stage::report_file density_${mode}.rpt $text
