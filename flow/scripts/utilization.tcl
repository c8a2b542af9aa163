# ------------------------------------------------------------------------------
# utilization.tcl - core utilization of the loaded stage
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set core_box   [query::box [$block getCoreArea]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set area [report::area_um2 $inst]
  if {[report::is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[report::is_physical $inst]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set text [format "%-40s %10d" "standard cells" $cells]
append text "\n" [format "%-40s %10.1f um2" "standard-cell area" $cell_area]
append text "\n" [format "%-40s %10.1f um2" "tap area" $tap_area]
append text "\n" [format "%-40s %10.1f um2" "memory area" $macro_area]
append text "\n" [format "%-40s %10.1f um2" "core area" $core_area]
append text "\n" [format "%-40s %9.1f%%" "cells over core less memories" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]
append text "\n" [format "%-40s %9.1f%%" "cells, taps and memories over core" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
stage::report_file utilization.rpt $text
