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

estimate_parasitics -placement
stage::repair_limits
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
