# ------------------------------------------------------------------------------
# scan.tcl - scan chains, scan enable tree and scan ports
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/dawson_acq/setup.tcl

stage::begin scan

stage::load_scenes place [list $setup_corner $hold_corner] $flavours $memory_masters
source [kit::rc_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --- Chains -------------------------------------------------------------------

source flow/dawson_acq/scan_stitch.tcl

# --- Scan enable tree ---------------------------------------------------------

# Placement buffered the scan enable while the constraints held it constant,
# into a deep tree. Its loads return to the port, and repair builds it anew.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set front [list $enable_net]
set loads {}
while {[llength $front] > 0} {
  set net   [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend front [[$inst getFirstOutput] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  if {[[$iterm getMTerm] getName] ne "SE"} {
    error "scan enable reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a scan enable pin"
  }
  $iterm disconnect
  $iterm connect $enable_net
}
puts "scan enable: [llength $loads] loads back on the port, [scan::remove_unloaded_buffers $block] buffers removed"

# --- Port buffers -------------------------------------------------------------

# Placing puts a buffer on every port but the free scan inputs and the scan
# enable, which the constraints held constant until now.
set port_buffer [kit::cell $scan_port_buffer $primary_flavour]
lassign [query::box [$block getCoreArea]] core_x0 core_y0
set inputs [list $scan_enable_port]
foreach entry $chain_table {
  lappend inputs [lindex $entry 3]
}
foreach name $inputs {
  set pin_box [query::box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]]
  set x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
  insert_buffer -net $name -buffer_cell $port_buffer -location [list $x $core_y0] \
    -buffer_name [string map {[ _ ] ""} $name]_buffer -net_name [string map {[ _ ] ""} $name]_buffered
}

# --- Scan enable tree and long scan wires -------------------------------------

# The scan enable reaches every scan flop and switches only in shift mode.
# Its leaf buffers stand among the flops that they drive, one for each tile
# of the grid; repair then builds the levels above them from the port's
# buffer. Routing adds wire that the placement estimate leaves out, so the
# tree and every other net are built to a slew and load target below the
# limits, by the margins of setup.tcl.
set port_load [lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0]
set leaves [scan::enable_leaves $block [[[$port_load getInst] getFirstOutput] getNet] \
  [kit::cell $scan_enable_leaf_buffer $primary_flavour] $scan_enable_tile]
puts [format "scan enable: %d leaf buffers on %.1f um tiles, at most %d loads each" \
  [lindex $leaves 0] $scan_enable_tile [lindex $leaves 1]]

estimate_parasitics -placement

# Both modes hold the scan enable constant, and repair leaves constant nets
# alone; in shift mode, with that level lifted, it builds the levels of the
# tree above the leaves and sizes the leaves.
set_mode shift
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $placed_slew_margin -cap_margin $placed_cap_margin
set_case_analysis 1 [get_ports $scan_enable_port]
stage::repair_limits $placed_slew_margin $placed_cap_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --- Chain report and order files ---------------------------------------------

# SDFHx1 drives QN alone, so each flop inverts: the order files give each
# flop's parity for the shift test.
stage::report_file chains.rpt [scan::write_orders $block [file join [stage::dir scan] chains] \
  $scan_in_port $scan_out_port [scan::domains $block $scan_clocks]]

# --- Reports ------------------------------------------------------------------

stage::report_file timing.rpt [report::scene_slacks]
stage::report_limits [file join [stage::dir scan] electrical.rpt]

source flow/scripts/utilization.tcl

stage::save
