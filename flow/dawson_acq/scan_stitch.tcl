# ------------------------------------------------------------------------------
# scan_stitch.tcl - scan chains by clock domain and location
# ------------------------------------------------------------------------------

# Each domain's flops are cut into strips of equal count from west to east.
# A chain runs north up the west half of its strip and back south down the
# east half, so that both of its ends lie at the strip's south end, nearest
# the scan ports. SI joins each flop to the QN net of the one before.

set block [ord::get_db_block]

# --- Clock domains ------------------------------------------------------------

set domain_flops [dict create]
set traced 0
foreach clock $scan_clocks {
  dict set domain_flops $clock [scan::clock_flops $block $clock]
  incr traced [llength [dict get $domain_flops $clock]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "clock tracing reached $traced of $scan_flops scan flops"
}

# --- Chain count --------------------------------------------------------------

set chain_counts [dict create]
set needed 0
foreach clock $scan_clocks {
  set count [expr {int(ceil([llength [dict get $domain_flops $clock]] / double($chain_length)))}]
  if {$clock eq $spare_chain_clock} {
    incr count
  }
  dict set chain_counts $clock $count
  incr needed $count
}

set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
    lappend scan_ports $index
  }
}
if {[llength $scan_ports] != $needed} {
  error "the flops need $needed chains ([join [dict values $chain_counts] +]), the netlist has [llength $scan_ports] scan inputs"
}

# --- Order by location --------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
dict for {clock members} $domain_flops {
  set located {}
  foreach inst $members {
    lappend located [concat [list $inst] [centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set count   [dict get $chain_counts $clock]
  set total   [llength $located]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set flops [lrange $located $first $last]
    set half  [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    set chain {}
    foreach entry [concat $north $south] {
      lappend chain [lindex $entry 0]
    }
    set chain [scan::keep_off_end $chain [expr {[llength $chain] - 1}] -1 $chain_end_exclusions]
    set chain [scan::keep_off_end $chain 0 1 $chain_end_exclusions]
    set middle_x [lindex [lindex $flops $half] 1]
    lappend chains [list $clock $middle_x $chain]
  }
}

# --- Ports --------------------------------------------------------------------

# Chains and port pairs are matched in west-to-east order.
proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set port_order {}
foreach index $scan_ports {
  set x [expr {[port_x $block "${scan_in_port}\[$index\]"] + [port_x $block "${scan_out_port}\[$index\]"]}]
  lappend port_order [list $index $x]
}
set port_order [lsort -integer -index 1 $port_order]
set chains     [lsort -integer -index 1 $chains]

# --- Stitching ----------------------------------------------------------------

# The scan outputs are tied low in the RTL behind their port buffers; each
# buffer's input moves from the tie net to the chain's last QN.
proc stitch {block chain in_name out_name} {
  set net [[$block findBTerm $in_name] getNet]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $scan_in connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[string map {\\ ""} [$inst getName]]_scan"]
      $output connect $net
    }
  }

  set port_net [[$block findBTerm $out_name] getNet]
  set driver   ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "$out_name has no port buffer"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net

  # A tie cell left without loads goes.
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

set chain_table {}
foreach entry $chains port $port_order {
  lassign $entry clock middle_x chain
  set index    [lindex $port 0]
  set in_name  "${scan_in_port}\[$index\]"
  set out_name "${scan_out_port}\[$index\]"
  stitch $block $chain $in_name $out_name
  lappend chain_table [list $index $clock $chain $in_name $out_name]
}
set chain_table [lsort -integer -index 0 $chain_table]
