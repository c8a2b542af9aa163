# ------------------------------------------------------------------------------
# cts.tcl - clock trunk, trees, memory clocks and repair behind them
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/lib/clocks.tcl
source flow/lib/scan.tcl
source flow/dawson_acq/setup.tcl

stage::begin cts

stage::load_scenes scan [list $setup_corner $hold_corner] $flavours $memory_masters
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]

# --- Memory clock pins --------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked well
# before their registers. Their clock pins leave the net now and join the
# register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![report::is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $scan_clocks} {
      lappend memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# A memory clock pin behind a clock gate of its own (the low-power revision)
# sits on the gate's output. The tree builder would give that one-sink net no
# tree and the gate no place on the register tree: the gate's clock pin
# leaves the net now, and the gate joins the register tree once it is built.
set gated_memory_clocks {}
foreach inst [$block getInsts] {
  if {![report::is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set gate [clocks::driver $net]
    if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set clock_net  [$gate_clock getNet]
    if {$clock_net ne "NULL" && [$clock_net getName] in $scan_clocks} {
      lappend gated_memory_clocks [list $iterm $gate [$clock_net getName]]
      $gate_clock disconnect
    }
  }
}

# --- clk_core trunk -----------------------------------------------------------

lassign [query::box [lindex [[$block findRegion lanes_spine] getBoundaries] 0]] spine_x0 spine_y0 spine_x1
lassign [query::box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [query::box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set mid_y   [expr {($core_y0 + $core_y1) / 2}]
set pin_x   [expr {($pin_x0 + $pin_x1) / 2}]

set trunk_master [kit::cell $trunk_buffer $primary_flavour]
set top    [insert_buffer -net clk_core -buffer_cell $trunk_master -location [list $pin_x [expr {$core_y1 - 1.0}]] \
  -buffer_name clock_trunk_top -net_name clock_trunk_net]
set trunk  [[$top getFirstOutput] getNet]
set centre [insert_buffer -net [$trunk getName] -buffer_cell $trunk_master -location [list $spine_x $mid_y] \
  -buffer_name clock_trunk_centre -net_name clock_trunk_net]
[[$centre findITerm A] getNet] rename clk_core_trunk
[[$centre getFirstOutput] getNet] rename clk_core_root
set_dont_touch [list [$top getName] [$centre getName]]
detailed_placement

create_ndr -name $trunk_rule -width *2 -spacing *2
foreach name {clk_core clk_core_trunk} {
  assign_ndr -ndr $trunk_rule -net $name
}

# --- Trees --------------------------------------------------------------------

set tree_buffers {}
foreach base $clock_buffers {
  lappend tree_buffers [kit::cell $base $primary_flavour]
}
clock_tree_synthesis -apply_ndr none -buf_list $tree_buffers \
  -root_buf [kit::cell $clock_root_buffer $primary_flavour] -max_sink_slew $clock_sink_slew

# The upper levels of every tree take the trunk's rule.
set upper_levels 0
foreach clock $scan_clocks {
  dict for {name registers} [clocks::ungated_nets $block $clock] {
    if {$registers == 0} {
      assign_ndr -ndr $trunk_rule -net $name
      incr upper_levels
    }
  }
}
puts "trunk rule on $upper_levels clock nets"

# --- Memory clocks on the register tree ---------------------------------------

# Each memory gets a leaf buffer of its own on the parent net of the nearest
# register leaf, so that it is clocked with its registers while its pin and
# wire load no register leaf.
set leaves [dict create]
foreach clock $scan_clocks {
  dict for {name registers} [clocks::ungated_nets $block $clock] {
    set driver [clocks::driver [$block findNet $name]]
    if {$registers > 0 && $driver ne "NULL"} {
      dict lappend leaves $clock [list $driver {*}[query::box [$driver getBBox]]]
    }
  }
}
set memory_pins [dict create]
foreach entry $memory_clocks {
  lassign $entry iterm clock
  lassign [query::box [$iterm getBBox]] x0 y0 x1 y1
  set chosen [clocks::nearest_leaf [dict get $leaves $clock] $x0 $y0 $x1 $y1]
  set parent [[$chosen findITerm A] getNet]
  $iterm connect $parent
  dict lappend memory_pins [[$iterm getInst] getName] \
    [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $parent \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set memory_master [kit::cell $memory_buffer $primary_flavour]
dict for {memory pins} $memory_pins {
  lassign [lindex $pins 0] pin parent x y
  set buffer [insert_buffer -net [$parent getName] -load_pins [lmap pin $pins {lindex $pin 0}] \
    -buffer_cell $memory_master -location [list $x $y] -buffer_name memory_clock -net_name memory_clock]
  puts [format "%-48s on %s behind %s" [string map {\\ ""} $memory] [$buffer getName] [$parent getName]]
}

# A gated memory pin: its gate stands one level above the register leaves,
# on the input net of the buffer that drives the parent net of the register
# leaf nearest the pin, and its strong leaf buffer stands at the leaves'
# level, between the gate and the pin's 25 fF, so that gate and leaf land at
# the registers' arrival. Both stand beside the pin.
foreach entry $gated_memory_clocks {
  lassign $entry iterm gate clock
  lassign [query::box [$iterm getBBox]] x0 y0 x1 y1
  set x      [expr {($x0 + $x1) / 2}]
  set y      [expr {($y0 + $y1) / 2}]
  set chosen [clocks::nearest_leaf [dict get $leaves $clock] $x0 $y0 $x1 $y1]
  set above  [clocks::driver [[$chosen findITerm A] getNet]]
  if {$above eq "NULL" || ![regexp {^BUF} [[$above getMaster] getName]]} {
    error "the register leaf [$chosen getName] has no tree buffer above it for a memory clock gate"
  }
  set parent [[$above findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  $gate setLocation [expr {round($x * [query::dbu])}] [expr {round($y * [query::dbu])}]
  set pin    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -buffer_cell $memory_master -location [list $x $y] -buffer_name memory_clock -net_name memory_clock]
  # The gate's output is a clock net: the repairs that follow would buffer it
  # as a signal.
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "%-48s on %s behind %s on %s" [string map {\\ ""} $pin] [$buffer getName] \
    [string map {\\ ""} [$gate getName]] [$parent getName]]
}
detailed_placement

# --- Matched insertion --------------------------------------------------------

# The earlier clock of the pair gets buffers at its root until its mean latency
# at the slow corner lies within half a buffer's delay of the later one's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign $matched_clocks late_clock early_clock
set delay_master [kit::cell $delay_buffer $primary_flavour]
set scene        func_$setup_corner
set gap   [clocks::gap $late_clock $early_clock $scene]
set count [expr {$gap > 0 ? 1 : 0}]
set round 0
while {$count != 0} {
  set before $gap
  clocks::delay $block $early_clock $delay_master $count
  estimate_parasitics -placement
  set gap  [clocks::gap $late_clock $early_clock $scene]
  set step [expr {($before - $gap) / $count}]
  if {$step <= 0 || [incr round] > 10} {
    error "delay buffers on $early_clock gain nothing or take over 10 rounds"
  }
  set count [expr {int(round($gap / $step))}]
}
puts [format "%s: %d delay buffers, %s %.1f ps later at %s" $early_clock \
  [llength [clocks::delay_buffers $block $early_clock]] $late_clock $gap $setup_corner]
detailed_placement

# --- Scan order by clock leaf -------------------------------------------------

source flow/dawson_acq/scan_reorder.tcl
detailed_placement

# --- Timing behind the tree ---------------------------------------------------

# Port budgets count from the trees' mean arrival once they are built.
set ::clock_tree_built 1
stage::read_modes
estimate_parasitics -placement

stage::repair_limits
repair_timing -setup
stage::repair_hold $hold_margin $hold_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --- Reports ------------------------------------------------------------------

stage::report_file timing.rpt [report::scene_slacks]
stage::report_file chains.rpt [scan::write_orders $block [file join [stage::dir cts] chains] \
  $scan_in_port $scan_out_port [scan::domains $block $scan_clocks]]
stage::report_file clocks.rpt [clocks::table $scan_clocks [list func_$setup_corner func_$hold_corner] $matched_clocks]

set paths_file [file join [stage::dir cts] paths.rpt]
report_checks -path_delay max -scene func_$setup_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -scene func_$hold_corner -group_path_count 5 -digits 1 >> $paths_file
stage::report_limits [file join [stage::dir cts] electrical.rpt]
report_cts -out_file [file join [stage::dir cts] cts.rpt]

source flow/scripts/utilization.tcl

stage::save
