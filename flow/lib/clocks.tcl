# ------------------------------------------------------------------------------
# clocks.tcl - clock tree structure and register clock latencies
# ------------------------------------------------------------------------------

namespace eval clocks {}

# --- Structure ----------------------------------------------------------------

# Nets of a clock from its port through buffers and inverters, not through
# clock gates, with the register clock pins that each one drives.
proc clocks::ungated_nets {block port} {
  set found [dict create]
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set net   [lindex $front end]
    set front [lrange $front 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
          lappend front $next
        }
      }
    }
    dict set found [$net getName] $registers
  }
  return $found
}

# Driver of a net as an instance, or NULL for a port.
proc clocks::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The driver among {driver x0 y0 x1 y1} leaves whose box centre lies nearest,
# by Manhattan distance, to the centre of the box x0 y0 x1 y1; the first of
# equals.
proc clocks::nearest_leaf {leaves x0 y0 x1 y1} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver bx0 by0 bx1 by1
    set distance [expr {abs(($bx0 + $bx1 - $x0 - $x1) / 2) + abs(($by0 + $by1 - $y0 - $y1) / 2)}]
    if {$best eq "" || $distance < $best} {
      set best   $distance
      set chosen $driver
    }
  }
  if {$best eq ""} {
    error "no register leaf to hang a memory clock on"
  }
  return $chosen
}

# --- Gated memory clocks ------------------------------------------------------

# Flops that launch into the data inputs which a memory checks against one of
# its clock pins (STA pin objects): the inputs with a setup or hold arc from
# that pin.
proc clocks::launching_flops {clock_pin} {
  set cell   [get_cells -of_objects $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} {
    error "[get_full_name $clock_pin] checks no data input"
  }
  set flops {}
  foreach point [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $point is_port]} {
      continue
    }
    set flop [get_cells -of_objects $point]
    if {[regexp {^(SDF|DFF)} [get_property $flop ref_name]]} {
      lappend flops $flop
    }
  }
  return [lsort -unique $flops]
}

# Mean arrival, in ps, of a clock at the flops among the given ones that it
# clocks, and their count; flops on another clock are left out.
proc clocks::mean_flop_arrival {flops clock scene} {
  set values {}
  foreach flop $flops {
    set pin [get_pins -of_objects $flop -filter "name == CLK"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r" $text]} {
      lappend values [arrival $pin $clock $scene]
    }
  }
  if {[llength $values] == 0} {
    return [list "" 0]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# Hangs a memory's clock gate (an odb instance, standing at the memory pin
# that it clocks through its leaf buffer) on the clock net that brings the
# pin to the latest arrival in a window from lead ps before to tolerance ps
# after the mean arrival of the flops that launch into the pin's port: the
# memory's inputs need 50 ps of hold and have setup to spare, so the pin may
# lead its flops a little but should not trail them. With no candidate in
# the window, the one whose pin arrival lies nearest that mean is taken.
# The candidates are the ungated nets of the clock that drive no register
# (the levels above the register leaves), and the gate's present net, whose
# driver stands within radius um of the gate: the estimate after placement,
# by which each is timed, misses part of a long clock wire's routed delay.
# With none in reach, the candidates are the nets whose driver stands within
# 10 um of the nearest driver. Each candidate is tried by connecting the gate
# and timing the pin; the nearest driver wins between equal arrivals.
# ungated is a dict as clocks::ungated_nets gives. Returns a dict of the
# figures.
proc clocks::hang_gate_by_arrival {block gate pin clock scene ungated radius lead tolerance} {
  set gate_clock [$gate findITerm CLK]
  set present    [$gate_clock getNet]
  set sta_pin    [get_pins $pin]
  lassign [mean_flop_arrival [launching_flops $sta_pin] $clock $scene] target flops
  if {$target eq ""} {
    error "$pin has no launching flop on $clock"
  }
  lassign [query::box [$gate getBBox]] gx0 gy0 gx1 gy1
  set candidates [dict create]
  set reach      [dict create]
  dict for {name registers} $ungated {
    set net    [$block findNet $name]
    set source [driver $net]
    if {$source eq "NULL" || ($registers > 0 && $name ne [$present getName])} {
      continue
    }
    lassign [query::box [$source getBBox]] sx0 sy0 sx1 sy1
    set distance [expr {abs(($sx0 + $sx1 - $gx0 - $gx1) / 2) + abs(($sy0 + $sy1 - $gy0 - $gy1) / 2)}]
    if {$name eq [$present getName]} {
      set present_distance $distance
    }
    dict set reach $name $distance
  }
  if {![info exists present_distance]} {
    error "the present net [$present getName] of [$gate getName] is no ungated net of $clock"
  }
  # With no driver in reach, the nets within 10 um of the nearest one
  set nearest [tcl::mathfunc::min {*}[dict values $reach]]
  set limit   [expr {$nearest <= $radius ? $radius : $nearest + 10.0}]
  dict for {name distance} $reach {
    if {$distance <= $limit} {
      dict set candidates $name $distance
    }
  }
  set present_arrival [arrival $sta_pin $clock $scene]
  set tried {}
  dict for {name distance} $candidates {
    $gate_clock connect [$block findNet $name]
    lappend tried [list $name [arrival $sta_pin $clock $scene] $distance]
  }
  # Latest arrival in the window from lead ps before the target to tolerance
  # ps after it, nearest driver first between equals; with none in the
  # window, the arrival nearest the target.
  set best ""
  foreach entry [lsort -real -index 2 $tried] {
    lassign $entry name pin_arrival distance
    if {$pin_arrival > $target + $tolerance || $pin_arrival < $target - $lead} {
      continue
    }
    if {$best eq "" || $pin_arrival > [lindex $best 1] + 0.05} {
      set best $entry
    }
  }
  if {$best eq ""} {
    foreach entry [lsort -real -index 2 $tried] {
      set miss [expr {abs([lindex $entry 1] - $target)}]
      if {$best eq "" || $miss < $best_miss - 0.05} {
        set best      $entry
        set best_miss $miss
      }
    }
  }
  lassign $best chosen pin_arrival distance
  $gate_clock connect [$block findNet $chosen]
  return [dict create target $target flops $flops present [$present getName] present_arrival $present_arrival \
    present_distance $present_distance net $chosen arrival [arrival $sta_pin $clock $scene] distance $distance candidates [dict size $candidates]]
}

# --- Latency ------------------------------------------------------------------

# Rising arrival of a clock at a pin in one scene, midway between early and
# late, in ps.
proc clocks::arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency of each flop's clock pin in one scene; memories and clock gates are
# left out, as for the port budgets.
proc clocks::latencies {clock scene} {
  set values {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend values [arrival $pin $clock $scene]
    }
  }
  return $values
}

# Mean latency of the first clock less that of the second, in one scene.
proc clocks::gap {first second scene} {
  return [expr {[lindex [summary $first $scene] 1] - [lindex [summary $second $scene] 1]}]
}

# --- Delay at the root --------------------------------------------------------

# Buffers between a clock's port and its tree, which delay the whole tree.
proc clocks::delay_buffers {block clock} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_delay* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Adds so many delay buffers at the clock's port, or removes so many if the
# count is below zero.
proc clocks::delay {block clock master count} {
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -net $clock -buffer_cell $master -buffer_name ${clock}_delay -net_name ${clock}_delayed
  }
  if {$count < 0} {
    set buffers [lrange [delay_buffers $block $clock] 0 [expr {-$count - 1}]]
    if {[llength $buffers] != -$count} {
      error "$clock has fewer than [expr {-$count}] delay buffers"
    }
    remove_buffers [lmap inst $buffers {$inst getName}]
  }
}

# Delay of one delay buffer of a clock in one scene, in ps.
proc clocks::delay_step {block clock scene} {
  set inst [lindex [delay_buffers $block $clock] 0]
  if {$inst eq ""} {
    error "$clock has no delay buffer"
  }
  set name [$inst getName]
  return [expr {[arrival [get_pins $name/Y] $clock $scene] - [arrival [get_pins $name/A] $clock $scene]}]
}

# Count, mean, least and greatest latency of a clock in one scene, and the
# spread of the middle 98%, which leaves out skew that repair put in on
# purpose; in ps.
proc clocks::summary {clock scene} {
  set values [lsort -real [latencies $clock $scene]]
  set count  [llength $values]
  if {$count == 0} {
    error "$clock reaches no flop"
  }
  set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
  set middle [expr {[lindex $values [expr {$count * 99 / 100}]] - [lindex $values [expr {$count / 100}]]}]
  return [list $count $mean [lindex $values 0] [lindex $values end] $middle]
}

# Latency of each clock in each scene, and the gap between a matched pair.
proc clocks::table {clocks scenes pair} {
  set text [format "%-9s %-9s %6s %9s %9s %9s %8s %10s" clock scene flops "mean ps" "least ps" "most ps" "skew ps" \
    "98% skew"]
  set means [dict create]
  foreach clock $clocks {
    foreach scene $scenes {
      lassign [summary $clock $scene] count mean least most middle
      dict set means $clock $scene $mean
      append text "\n" [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %8.1f %10.1f" $clock $scene $count $mean $least $most \
        [expr {$most - $least}] $middle]
    }
  }
  lassign $pair first second
  foreach scene $scenes {
    append text "\n" [format "%-30s %9.1f ps" "$first less $second, $scene" \
      [expr {[dict get $means $first $scene] - [dict get $means $second $scene]}]]
  }
  return $text
}
