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
