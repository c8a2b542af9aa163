# ------------------------------------------------------------------------------
# check_placed.tcl - placed design against the floorplan targets
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl

stage::begin check
kit::read $setup_corner $flavours $memory_masters
read_db [file join [stage::dir place] place.odb]

set block    [ord::get_db_block]
set failures {}
set lines    {}

proc result {name passed detail} {
  upvar failures failures lines lines
  lappend lines [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
  }
}

# --- Utilization at the start of placement ------------------------------------

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    set macro_area [expr {$macro_area + [report::area_um2 $inst]}]
  }
}
set channel [open [file join [stage::dir floorplan] outline.rpt]]
set outline [read $channel]
close $channel
regexp {standard cells with scan flops\s+([0-9.]+)} $outline -> start_area
lassign [query::box [$block getCoreArea]] x0 y0 x1 y1
set start_utilization [expr {$start_area / (($x1 - $x0) * ($y1 - $y0) - $macro_area)}]
if {$utilization_bound eq "max"} {
  result utilization [expr {$start_utilization <= $utilization}] \
    [format "%.3f at the start, at most %.3f" $start_utilization $utilization]
} else {
  result utilization [expr {abs($start_utilization - $utilization) <= 0.01}] \
    [format "%.3f at the start, target %.3f" $start_utilization $utilization]
}

# --- Region density at the start ---------------------------------------------

# The floorplan's report of each region's planned density against its limit.
set channel [open [file join [stage::dir floorplan] density_planned.rpt]]
set density_text [read $channel]
close $channel
if {![regexp {limit ([0-9.]+)% of free area: ([^\n]*)} $density_text -> density_limit density_result]} {
  error "no limit line in the floorplan's density report"
}
result "region density" [expr {$density_result eq "met"}] \
  "every region at most ${density_limit}% of its free area at the start: $density_result"

# --- Memories -----------------------------------------------------------------

set bad_orientation {}
foreach inst [$block getInsts] {
  if {[report::is_macro $inst] && [$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_orientation [$inst getName]
  }
}
result "memory orientation" [expr {[llength $bad_orientation] == 0}] \
  [expr {[llength $bad_orientation] ? $bad_orientation : "all R0, MX, MY or R180"}]

set in_halo 0
foreach inst [$block getInsts] {
  if {![report::is_macro $inst]} {
    continue
  }
  set keep_out [query::grow [query::box [$inst getBBox]] [expr {$macro_halo_x - 0.001}] [expr {$macro_halo_y - 0.001}]]
  foreach other [$block getInsts] {
    if {![report::is_macro $other] && [query::overlap $keep_out [query::box [$other getBBox]]] > 0} {
      incr in_halo
    }
  }
}
result "memory keep-outs" [expr {$in_halo == 0}] "$in_halo cells inside a memory's halo"

# --- Pins ---------------------------------------------------------------------

lassign [query::box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set edge_of_side {west left north_middle top north_east top east right south bottom}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [query::box [$bterm getBBox]] px0 py0 px1 py1
  set edge [expr {$px0 <= $die_x0 ? "left" : $px1 >= $die_x1 ? "right" : $py0 <= $die_y0 ? "bottom" : $py1 >= $die_y1 ? "top" : "inside"}]
  set side [query::first_match $name $pin_sides ""]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$side eq "" || [dict get $edge_of_side $side] ne $edge || $layer ni [list $pin_hor_layer $pin_ver_layer]} {
    lappend misplaced "$name ($edge $layer)"
  }
}
result "pin sides and layers" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "every port on its planned edge"}]

# --- Layers -------------------------------------------------------------------

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
result "supply mesh" $mesh "supply wires on [lsort [dict keys $supply_layers]]"

set top_signal [lindex [split $signal_layers -] end]
set top_clock  [lindex [split $clock_layers -] end]
set top_allowed [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
result "routing layers" [expr {[[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel] <= $top_allowed
                              && [[[ord::get_db_tech] findLayer $top_clock] getRoutingLevel] <= $top_allowed}] \
  "signals $signal_layers, clocks $clock_layers"

# --- Threshold mix ------------------------------------------------------------

lassign [report::flavour_table $block $banned_by_update] flavour_text slvt_share
result "SLVT share" [expr {$slvt_share <= $slvt_share_limit}] \
  [format "%.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]

# --- Verdict ------------------------------------------------------------------

stage::report_file check.rpt [join $lines "\n"]
if {[llength $failures] > 0} {
  error "placed design misses: [join $failures {, }]"
}
