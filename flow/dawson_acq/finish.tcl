# ------------------------------------------------------------------------------
# finish.tcl - filler cells, final database, DEF and netlist
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/query.tcl
source flow/dawson_acq/setup.tcl

stage::begin finish

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
# The database to finish is that of the stage FINISH_FROM names: repair, the
# routed repair, by default, or eco for the kit update's ECO.
set finish_from repair
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
read_db [file join [stage::dir $finish_from] $finish_from.odb]


# --- Fill ---------------------------------------------------------------------

# Each threshold implant takes fillers of its own flavour.
set fillers {}
foreach base $filler_cells {
  foreach flavour $flavours {
    lappend fillers [kit::cell $base $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# --- Results ------------------------------------------------------------------

set physical [list [kit::cell TAPCELL $primary_flavour] {*}$fillers]
write_verilog -remove_cells $physical [file join [stage::dir finish] finish.v]
source flow/scripts/utilization.tcl

stage::save
