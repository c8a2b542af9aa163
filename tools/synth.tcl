# ------------------------------------------------------------------------------
# synth.tcl - synthesis of the block at the slow corner
# ------------------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set design    $::env(DESIGN)
set out_dir   $::env(BUILD_DIR)/synth
file mkdir $out_dir

# --- Libraries ----------------------------------------------------------------

# Memories come last: the first library sets the units.
foreach file [kit::liberty_files $setup_corner $flavours] {
  read_liberty $file
}
foreach file [kit::macro_liberty_files $memory_masters] {
  read_liberty $file
}
set_dont_use [concat [dict keys $dont_use] [dict keys $dont_use_synthesis]]

# --- Settings -----------------------------------------------------------------

set_thread_count $::env(THREADS)

# Registers keep their names and are neither joined nor dropped as constant,
# so that the RTL's registers are found one to one in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Pin load is left out of the cell choice, so that two-term AND-OR logic
# takes the xp5 strength as often as the xp33 one. The late kit update bans
# the xp33 four-input AOI and OAI cells, and the fewer of them the frozen
# netlist holds, the fewer cells its ECO has to change.
set_layout_estimate -figures $synthesis_figures

# --- Design -------------------------------------------------------------------

set define_options {}
foreach define $rtl_defines {
  lappend define_options -define $define
}
read_rtl -top $design -parameter LANES=$::env(LANES) -parameter SCAN_CHAINS=$::env(SCAN_CHAINS) \
  {*}$define_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# The inner stages guide the equivalence checker; the netlist stays the same.
synthesize -effort high -stages $out_dir/stages

# --- Results ------------------------------------------------------------------

report_results      > $out_dir/results.rpt
report_estimate     > $out_dir/estimate.rpt
report_cell_usage   > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist -flat $out_dir/synth.v
