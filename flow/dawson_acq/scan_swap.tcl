# ------------------------------------------------------------------------------
# scan_swap.tcl - replace every register by its scan flop
# ------------------------------------------------------------------------------

# The placer has no scan commands, so each DFFHQN is rebuilt as an SDFH of the
# same drive and flavour, with D, CLK and QN on the same nets and SE on the
# scan enable. SI stays open until the chains are stitched after placement.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan enable port $scan_enable_port is missing or unconnected"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> base tag]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$tag]
  set name        [$inst getName]
  set nets        [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    incr remaining
  }
}
puts "scan swap: $swapped registers now SDFH, $remaining other registers"
if {$remaining > 0} {
  error "$remaining registers have no scan flop"
}
