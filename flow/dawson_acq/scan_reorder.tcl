# ------------------------------------------------------------------------------
# scan_reorder.tcl - chain order by clock leaf behind the tree
# ------------------------------------------------------------------------------

# The chains of a domain, taken west to east, are read as one sequence. The
# flops of each clock leaf are drawn together where the first of them stands,
# and the sequence is cut again into chains of the old lengths on the old
# ports. Most shift paths then join two flops of one leaf buffer, where the
# common clock path leaves them the hold slack that a path between two
# leaves lacks.

set block [ord::get_db_block]

set domains [scan::domains $block $scan_clocks]
set chains  [dict create]
foreach bterm [$block getBTerms] {
  if {![string match "${scan_in_port}\\\[*\\\]" [$bterm getName]]} {
    continue
  }
  lassign [scan::trace $block [$bterm getName] "${scan_out_port}\\\[*\\\]"] flops out_name
  set insts {}
  foreach entry $flops {
    lappend insts [lindex $entry 0]
  }
  set first  [lindex $insts 0]
  set domain [dict get $domains [$first getName]]
  set x      [lindex [query::box [$first getBBox]] 0]
  dict lappend chains $domain [list $x $insts [[$first findITerm SI] getNet] $out_name]
}

set joins_before 0
set joins_after  0
dict for {domain entries} $chains {
  set entries [lsort -real -index 0 $entries]
  set leaves  [dict create]
  set before  ""
  foreach entry $entries {
    foreach inst [lindex $entry 1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
      if {$leaf ne $before} {
        incr joins_before
      }
      set before $leaf
      [$inst findITerm SI] disconnect
    }
  }
  set sequence [concat {*}[dict values $leaves]]

  # The scan input's net feeds the new first SI; the scan output's buffer
  # moves to the new last QN.
  set start 0
  foreach entry $entries {
    lassign $entry x insts in_net out_name
    set chain [lrange $sequence $start [expr {$start + [llength $insts] - 1}]]
    incr start [llength $insts]
    set chain [scan::keep_off_end $chain [expr {[llength $chain] - 1}] -1 $chain_end_exclusions]
    set chain [scan::keep_off_end $chain 0 1 $chain_end_exclusions]

    set net    $in_net
    set before ""
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net  [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $before} {
        incr joins_after
      }
      set before $leaf
    }
    set out_input [[clocks::driver [[$block findBTerm $out_name] getNet]] findITerm A]
    $out_input disconnect
    $out_input connect $net
  }
}

# Buffers that drove only SI pins are left without loads.
set removed [scan::remove_unloaded_buffers $block]
puts "scan reorder: leaf changes along the chains $joins_before before, $joins_after after; $removed buffers without loads removed"
