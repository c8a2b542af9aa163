# ------------------------------------------------------------------------------
# route.tcl - global route, repair, detailed route and routed repair
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/clocks.tcl
source flow/lib/query.tcl
source flow/dawson_acq/setup.tcl

stage::begin route

stage::load_scenes cts [list $setup_corner $hold_corner] $flavours $memory_masters
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

set ::clock_tree_built 1
stage::read_modes

# --- Layers of the dump bus ---------------------------------------------------

# The dump bus runs from every lane to the dump and combiner units, across
# the spine. It goes on M4 to M7, whose capacitance the kit update raises by
# 6% against 10% on M1 to M3; the pins' ways in may still use M2 and M3.
set units    [report::cell_units [ord::get_db_block]]
set dump_bus [query::unit_nets [ord::get_db_block] $units $dump_bus_from $dump_bus_to]
set dump_bus_names {}
foreach net $dump_bus {
  lappend dump_bus_names [$net getName]
}
set_net_routing -layers $dump_bus_layers $dump_bus_names
puts [format "dump bus: %d nets on %s" [llength $dump_bus_names] $dump_bus_layers]

# --- Global route -------------------------------------------------------------

# Without -allow_congestion a route that keeps overflow stops the stage; the
# router's congestion table is kept for the report.
set congestion_file [file join [stage::dir route] congestion.rpt]
set route_log       [file join [stage::dir route] global_route.log]
log_begin $route_log
global_route -verbose -congestion_report_file $congestion_file
log_end
estimate_parasitics -global_routing
stage::report_file timing_global.rpt [report::scene_slacks]

stage::repair_limits
repair_timing -setup
stage::repair_hold $hold_margin $hold_setup_margin
detailed_placement
check_placement -verbose

global_route -congestion_report_file $congestion_file
estimate_parasitics -global_routing
stage::report_file timing_repaired.rpt [report::scene_slacks]

# --- Detailed route -----------------------------------------------------------

set drc_file [file join [stage::dir route] drc.rpt]
detailed_route -output_drc $drc_file

# --- Matched insertion on extracted wires -------------------------------------

# Routed wires add more to the large clk_core tree than the estimates foretold,
# and little to the small one: the delay at its root follows, by whole
# buffers, and their nets are routed again.
set block [ord::get_db_block]
extract_parasitics -for_timing
lassign $matched_clocks late_clock early_clock
set scene func_$setup_corner
set gap   [clocks::gap $late_clock $early_clock $scene]
set count [expr {int(round($gap / [clocks::delay_step $block $early_clock $scene]))}]
if {$count != 0} {
  global_route -start_incremental
  clocks::delay $block $early_clock [kit::cell $delay_buffer $primary_flavour] $count
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_file
}
puts [format "%s: %s %.1f ps later at %s on extracted wires, %+d delay buffers" $early_clock \
  $late_clock $gap $setup_corner $count]

repair_routed_timing -hold_margin $routed_hold_margin -route_args [list -output_drc $drc_file]
set violations [detailed_route_num_drvs]

# --- Reports ------------------------------------------------------------------

set channel [open $route_log]
set text    [read $channel]
close $channel
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> resource demand usage - - overflow]} {
  error "no congestion table in $route_log"
}
regexp {Tightest area [^\n]*} $text tightest

set summary [format "%-28s %10d" "global route overflow" $overflow]
append summary "\n" [format "%-28s %9.2f%%" "global route usage" $usage]
append summary "\n" $tightest
append summary "\n" [format "%-28s %10d" "router violations" $violations]
append summary "\n" [format "%-28s %10d" "wiring faults" [check_wiring]]
stage::report_file route.rpt $summary
report_wire_length -summary > [file join [stage::dir route] wire_length.rpt]
set channel [open [file join [stage::dir route] dump_bus.nets] w]
puts $channel [join $dump_bus_names "\n"]
close $channel

stage::save

extract_parasitics -for_timing
stage::report_file timing.rpt [report::scene_slacks]
set paths_file [file join [stage::dir route] paths.rpt]
report_checks -path_delay max -scene func_$setup_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -scene func_$hold_corner -group_path_count 5 -digits 1 >> $paths_file
stage::report_limits [file join [stage::dir route] electrical.rpt]

if {$overflow > 0 || $violations > 0} {
  error "global route overflow $overflow, router violations $violations"
}
