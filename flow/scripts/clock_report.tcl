# ------------------------------------------------------------------------------
# clock_report.tcl - insertion delay and skew of each clock
# ------------------------------------------------------------------------------

# Reads a stage's DEF, so that OpenROAD runs it as well. It fails when a
# clock has no tree, when a clock pin's slew passes the limit, or, on routed
# wires, when the matched pair lies further apart than the limit; estimated
# wires only foretell that gap.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set def   [file join [stage::dir $stage] $stage.def]
if {![file exists $def]} {
  error "no DEF for stage $stage"
}

# --- Design and modes ---------------------------------------------------------

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
set corners [list $setup_corner $hold_corner]
foreach corner $corners {
  set libraries($corner) [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $memory_masters]]
  foreach file $libraries($corner) {
    read_liberty $file
  }
}
read_def $def

foreach mode {func shift} file [list [stage::setting SDC_FILE] [stage::setting SHIFT_SDC_FILE]] {
  read_sdc -mode $mode $file
  set_propagated_clock [all_clocks]
}
foreach corner $corners {
  define_scene func_$corner -mode func -liberty $libraries($corner)
}

source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {[design_is_routed]} {
  extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# --- Trees --------------------------------------------------------------------

set block    [ord::get_db_block]
set failures {}
set text     [format "%-9s %16s %8s" clock "ungated buffers" "levels"]
foreach clock $scan_clocks {
  set nets [clocks::ungated_nets $block $clock]
  set depth 0
  set net [[$block findBTerm $clock] getNet]
  while {[dict get $nets [$net getName]] == 0} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] getFirstOutput] getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
    incr depth
  }
  append text "\n" [format "%-9s %16d %8d" $clock [expr {[dict size $nets] - 1}] $depth]
  if {$depth == 0} {
    lappend failures "$clock has no clock tree"
  }
}
puts $text
puts "wires $wires"

# --- Latency ------------------------------------------------------------------

set scenes [lmap corner $corners {string cat func_ $corner}]
puts [clocks::table $scan_clocks $scenes $matched_clocks]
lassign $matched_clocks first second
foreach scene $scenes {
  set gap [clocks::gap $first $second $scene]
  if {$wires eq "extracted" && abs($gap) > $latency_match} {
    lappend failures [format "%s and %s lie %.1f ps apart in %s, limit %.1f ps" $first $second $gap $scene $latency_match]
  }
}
if {$wires eq "estimated"} {
  puts "note: the match of $first and $second is judged on routed wires alone"
}

# --- Clock pin slew -----------------------------------------------------------

# Flops and memories alike, at the worst scene.
set worst 0.0
set over  0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst} {
    set worst      $slew
    set worst_name [get_full_name $pin]
  }
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
puts [format "clock pin slew: worst %.1f ps at %s, %d pins over %.1f ps" $worst $worst_name $over $clock_slew_limit]
if {$over > 0} {
  lappend failures "$over clock pins over $clock_slew_limit ps of slew"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "clocks: [llength $failures] failures"
}
puts "clocks: pass"
