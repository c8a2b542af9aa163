# ------------------------------------------------------------------------------
# eqcheck_netlist.tcl - placed netlist for the equivalence check
# ------------------------------------------------------------------------------

# Reads EQCHECK_DATABASE and writes EQCHECK_NETLIST; the database is not saved.

source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
read_db $::env(EQCHECK_DATABASE)
set block [ord::get_db_block]

# --- Open scan inputs ---------------------------------------------------------

# Before stitching the scan flops' SI pins are open, which the checker refuses.
# They go to the first scan input, a free input that the RTL does not read, so
# a scan flop that loads SI while scan enable is low shows as a difference.
set scan_in [$block findBTerm "${scan_in_port}\[0\]"]
if {$scan_in eq "NULL"} {
  error "scan input ${scan_in_port}\[0\] is missing"
}
set scan_in_net [$scan_in getNet]
if {$scan_in_net eq "NULL"} {
  set scan_in_net [odb::dbNet_create $block "${scan_in_port}\[0\]"]
  $scan_in connect $scan_in_net
}

set connected 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_in_net
    incr connected
  }
}
puts "eqcheck netlist: $connected open SI pins on ${scan_in_port}\[0\]"

# --- Netlist ------------------------------------------------------------------

write_verilog -remove_cells [list [kit::cell TAPCELL $primary_flavour]] $::env(EQCHECK_NETLIST)
