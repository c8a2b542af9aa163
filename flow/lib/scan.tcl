# ------------------------------------------------------------------------------
# scan.tcl - scan flops by clock, chain tracing and order files
# ------------------------------------------------------------------------------

namespace eval scan {}

# --- Clock domains ------------------------------------------------------------

# Scan flops reached from a clock port through buffers, inverters and clock
# gates.
proc scan::clock_flops {block clock} {
  set flops {}
  set front [list [[$block findBTerm $clock] getNet]]
  set seen  [dict create]
  while {[llength $front] > 0} {
    set net   [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set next   ""
      if {[regexp {^SDFH} $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst getFirstOutput] getNet]
      }
      if {$next ne "" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend front $next
      }
    }
  }
  return $flops
}

# --- Chain ends ---------------------------------------------------------------

proc scan::is_excluded {inst patterns} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swaps an excluded flop at position $end with the nearest other one inward.
proc scan::keep_off_end {chain end step patterns} {
  if {![is_excluded [lindex $chain $end] $patterns]} {
    return $chain
  }
  for {set index [expr {$end + $step}]} {$index >= 0 && $index < [llength $chain]} {incr index $step} {
    if {![is_excluded [lindex $chain $index] $patterns]} {
      set flop [lindex $chain $end]
      lset chain $end [lindex $chain $index]
      lset chain $index $flop
      return $chain
    }
  }
  error "chain of [llength $chain] flops holds only flops that may not end it"
}

# --- Buffers ------------------------------------------------------------------

# Buffers and inverters left without loads go, until none is left; returns
# their number. Cells marked dont_touch stay.
proc scan::remove_unloaded_buffers {block} {
  set removed 0
  set found   1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# --- Scan enable leaves -------------------------------------------------------

# The scan enable's loads, grouped by the tiles of a square grid laid over
# the core, each group behind a buffer of its own at the centre of its
# loads. Stitched by location, each chain fills a few neighbouring tiles, so
# the leaves follow the spread of the chains' flops. Returns the number of
# leaves and the largest group.
proc scan::enable_leaves {block net cell tile_um} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {int(round($tile_um * $dbu))}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
  }
  set largest 0
  set index 0
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name scan_enable_leaf$index -net_name scan_enable_leaf$index
    incr index
    if {$count > $largest} {
      set largest $count
    }
  }
  return [list $index $largest]
}

# --- Tracing ------------------------------------------------------------------

# SI pins and scan output ports behind a net, through buffers and inverters,
# each with the parity of the inversions on the way.
proc scan::ahead {net parity out_pattern} {
  set found {}
  set front [list [list $net $parity]]
  while {[llength $front] > 0} {
    lassign [lindex $front end] net parity
    set front [lrange $front 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $out_pattern [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend front [list [[$inst getFirstOutput] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend front [list [[$inst getFirstOutput] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

# The chain from a scan input: its flops with the parity of each one's stored
# bit against the scan input, the scan output and that output's parity.
proc scan::trace {block in_name out_pattern} {
  set net    [[$block findBTerm $in_name] getNet]
  set parity 0
  set flops  {}
  while {1} {
    set found [ahead $net $parity $out_pattern]
    if {[llength $found] != 1} {
      error "chain from $in_name meets [llength $found] successors after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object parity
    if {$kind eq "port"} {
      return [list $flops $object $parity]
    }
    lappend flops [list $object $parity]
    set net    [[$object findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
}

# --- Order files --------------------------------------------------------------

# One order file a chain, named by its scan input's index, and a table of all.
# Each line gives a position from the scan input, the parity of the flop's
# stored bit against the scan input, and the flop.
proc scan::write_orders {block dir in_port out_port domains} {
  file delete -force $dir
  file mkdir $dir
  set text [format "%5s  %-9s %6s  %-13s %-13s %7s  %s" chain domain flops "scan input" "scan output" parity "order file"]
  set indexes {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${in_port}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend indexes $index
    }
  }
  foreach index [lsort -integer $indexes] {
    set in_name "${in_port}\[$index\]"
    lassign [trace $block $in_name "${out_port}\\\[*\\\]"] flops out_name out_parity
    set domain  [dict get $domains [[lindex [lindex $flops 0] 0] getName]]
    set file    [format "chain_%02d.order" $index]
    set channel [open [file join $dir $file] w]
    puts $channel "# chain $index, $domain, [llength $flops] flops, $in_name to $out_name"
    puts $channel "# scan output parity $out_parity"
    set position 0
    foreach entry $flops {
      lassign $entry inst parity
      puts $channel [format "%d %d %s" $position $parity [string map {\\ ""} [$inst getName]]]
      incr position
    }
    close $channel
    append text "\n" [format "%5d  %-9s %6d  %-13s %-13s %7d  %s" $index $domain [llength $flops] \
      $in_name $out_name $out_parity [file join [file tail $dir] $file]]
  }
  return $text
}

# Clock of each scan flop, by instance name.
proc scan::domains {block clocks} {
  set domains [dict create]
  foreach clock $clocks {
    foreach inst [clock_flops $block $clock] {
      dict set domains [$inst getName] $clock
    }
  }
  return $domains
}
