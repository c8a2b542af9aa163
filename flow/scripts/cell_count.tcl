# ------------------------------------------------------------------------------
# cell_count.tcl - synthesized cells by unit and threshold flavour
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl

stage::begin synth

kit::read $setup_corner $flavours $memory_masters
read_verilog [file join [stage::dir synth] synth.v]
link_design [stage::setting DESIGN]

set block [ord::get_db_block]
set units [report::cell_units $block]
stage::report_file cells_by_unit.rpt [report::units_table $block $units]
stage::report_file flavours.rpt [lindex [report::flavour_table $block $banned_by_update] 0]
