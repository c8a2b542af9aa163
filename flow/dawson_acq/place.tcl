# ------------------------------------------------------------------------------
# place.tcl - timing-driven placement at the slow corner
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl

stage::begin place

kit::read $setup_corner $flavours $memory_masters
stage::load floorplan
source [kit::rc_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --- Ports --------------------------------------------------------------------

buffer_ports -inputs -outputs

# Repair of the reset's maximum delay would otherwise buffer around rst_n's
# port buffer and leave a reset synchronizer on the bare port.
set_dont_touch [get_nets rst_n]

# --- Global placement ---------------------------------------------------------

global_placement -timing_driven -density $place_density

# --- Electrical repair --------------------------------------------------------

estimate_parasitics -placement
repair_design

# --- Detailed placement -------------------------------------------------------

detailed_placement
improve_placement

# Legalizing lengthens some wires past the slew limits: repair once more.
estimate_parasitics -placement
repair_design
detailed_placement -incremental
check_placement -verbose
estimate_parasitics -placement

# --- Reports ------------------------------------------------------------------

set paths_file [file join [stage::dir place] paths.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $paths_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > [file join [stage::dir place] endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join [stage::dir place] electrical.rpt]

set summary [format "%-28s %10.3f ps" "worst setup slack" [sta::worst_slack -max]]
append summary "\n" [format "%-28s %10.3f ps" "total negative slack" [sta::total_negative_slack -max]]
stage::report_file timing.rpt $summary

lassign [report::flavour_table $block $banned_by_update] flavour_text slvt_share
stage::report_file flavours.rpt $flavour_text

source flow/scripts/utilization.tcl
source flow/dawson_acq/report_density.tcl

stage::save
