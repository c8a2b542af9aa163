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
read_db [file join [stage::dir route] route.odb]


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
