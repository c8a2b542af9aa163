# ------------------------------------------------------------------------------
# eco.tcl - changes to a routed dawson_acq database, in two rounds
# ------------------------------------------------------------------------------
#
# ECO_ROUND selects the round:
#   repair  the routed database (route.odb) gets its slew, capacitance and
#           fanout misses repaired with a margin, on extracted wires, and
#           setup and hold repaired where they miss; writes repair.odb.
#   kit     the final database (ECO_START, routed and filled) moves to the
#           updated kit (PLATFORM_DIR): cells that its Liberty drops are
#           swapped in place, late bus and loop nets go onto upper layers,
#           and timing and limits are repaired under the new wire values
#           with few changed cells; writes eco.odb.
# Both keep unchanged cells in place, route only the nets whose pins changed
# or moved, and count their changes against the database they start from.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/end_classes.tcl
source flow/dawson_acq/setup.tcl

set eco_round repair
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
if {$eco_round ni {repair kit}} {
  error "ECO_ROUND is $eco_round; it is repair or kit"
}
set stage_name [dict get {repair repair kit eco} $eco_round]

# Slews and loads end this share below their limits, in percent: sign-off
# extraction read the scan enable tree up to 3% over the flow's.
set limit_margin 10
# Reports list this many of the worst pins of each kind.
set worst_count  5
# Layers of the late dump bus and lane loop nets in the kit round.
set upper_layers M4-M7
# The routed repair moves a clock pin whose routed slew passes this share of
# clock_slew_limit onto a leaf buffer of its own: a routing detour on a leaf
# net can add tens of ps at its far pin.
set clock_split_share 0.95

stage::begin $stage_name
set corners [list $setup_corner $hold_corner]

# --- Start --------------------------------------------------------------------

if {$eco_round eq "repair"} {
  set ::clock_tree_built 1
  stage::load_scenes route $corners $flavours $memory_masters
} else {
  eco::load_scenes [stage::setting ECO_START] $corners $flavours $memory_masters
}
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set drc_file [file join [stage::dir $stage_name] drc.rpt]

if {$eco_round eq "kit"} {
  remove_fillers
}
set start_cells  [eco::snapshot $block]
set start_terms  [eco::net_terms $block]
set edit_cells   $start_cells
set edit_terms   $start_terms

extract_parasitics -for_timing
stage::report_file timing_start.rpt [report::scene_slacks]

# Electrical limits as sign-off reads them: the scan enable free of its case
# analysis, so that its tree is timed from the port's driver.
proc limits_report {file corner} {
  global scan_enable_port worst_count limit_margin clock_sink_slew
  eco::free_case $scan_enable_port
  set text ""
  foreach mode {func shift} {
    append text [eco::limits_table ${mode}_$corner $worst_count [expr {1.0 - $limit_margin / 100.0}] $clock_sink_slew] "\n"
  }
  eco::restore_case $scan_enable_port
  stage::report_file $file [string trimright $text]
}
limits_report limits_start.rpt $setup_corner

global_route -start_incremental

# --- Round: kit update --------------------------------------------------------

if {$eco_round eq "kit"} {
  # Each instance of a master that the updated Liberty lacks becomes the
  # nearest strength of its family, flavour and pins. A2O1A1I has no other
  # strength in the kit: it becomes AO21 into NAND2 of its flavour, which is
  # a change of logic and is reported as such. The two cells and the net
  # between them are named eco_a2o1a1i and the old instance's name, which the
  # ECO's sign-off names as the one change of logic that it allows.
  set swaps [eco::banned_swaps $block $banned_by_update]
  stage::report_file swaps.rpt [eco::swaps_table $swaps]
  set decomposed 0
  dict for {master entry} $swaps {
    lassign $entry twin names
    if {$twin ne ""} {
      foreach name $names {
        replace_cell $name $twin
      }
    } elseif {[regexp {^A2O1A1Ixp33_ASAP7_75t_(\w+)$} $master -> tag]} {
      foreach name $names {
        eco::decompose $block [$block findInst $name] \
          AO21x1_ASAP7_75t_$tag {A1 A1 A2 A2 B B Y inner} \
          NAND2xp5_ASAP7_75t_$tag {A inner B C Y Y} eco_a2o1a1i
        incr decomposed
      }
    } else {
      error "no legal cell in the updated kit for $master"
    }
  }
  puts "eco: $decomposed A2O1A1I instances decomposed into AO21 and NAND2"

  # Late nets of the dump bus (lanes into u_dump and u_combiner) and of the
  # lane loops, on wires extracted with the updated rules, route on the upper
  # layers, where the new capacitance costs least.
  extract_parasitics -for_timing
  stage::report_file timing_swapped.rpt [report::scene_slacks]
  set_mode func
  set units [report::cell_units $block]
  set late_nets [lsort -unique [concat \
    [eco::late_unit_nets $block $units {g_lane} {u_dump u_combiner} 0.0] \
    [eco::late_unit_nets $block $units {g_lane} {g_lane} 0.0]]]
  stage::report_file upper_layer_nets.rpt [format "%d late dump bus and lane loop nets routed on %s\n%s" \
    [llength $late_nets] $upper_layers [join $late_nets "\n"]]
  if {[llength $late_nets] > 0} {
    set_net_routing -layers $upper_layers $late_nets
  }

  # The swaps and the layers are routed and extracted before any repair.
  eco::legalise $block $start_cells
  set swap_changes [eco::changes $block $start_cells]
  set rerouted_swaps [eco::destroy_changed_wires $block $start_terms $swap_changes]
  eco::destroy_wires $block $late_nets
  global_route -end_incremental
  set violations [eco::detail_route $block $drc_file]
  extract_parasitics -for_timing
  stage::report_file timing_rerouted.rpt [report::scene_slacks]
  set edit_cells [eco::snapshot $block]
  set edit_terms [eco::net_terms $block]
  global_route -start_incremental
}

# --- Electrical limits --------------------------------------------------------

set cells_before_limits [llength [$block getInsts]]
eco::free_case $scan_enable_port
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
eco::restore_case $scan_enable_port

# --- Setup and hold -----------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, only where an
# end misses; the report says which ends called for it.
set timing_text [report::scene_slacks]
set setup_miss [expr {min([eco::slack func_$setup_corner setup], [eco::slack shift_$setup_corner setup])}]
set hold_miss  [expr {min([eco::slack func_$hold_corner hold], [eco::slack shift_$hold_corner hold])}]
if {$setup_miss < 0} {
  set count [llength [$block getInsts]]
  append timing_text "\n" [format "setup misses by %.1f ps at %s: repair_timing -setup" $setup_miss $setup_corner]
  repair_timing -setup -sequence {size vt_swap} -skip_cell_moves -skip_placing_again
  set setup_miss [expr {min([eco::slack func_$setup_corner setup], [eco::slack shift_$setup_corner setup])}]
  if {$setup_miss < 0} {
    append timing_text "\n" [format "  after sizing %.1f ps: repair_timing -setup with buffering" $setup_miss]
    repair_timing -setup -skip_cell_moves -skip_placing_again
  }
  append timing_text "\n" [format "  %+d instances" [expr {[llength [$block getInsts]] - $count}]]
} else {
  append timing_text "\n" [format "setup met at %s (worst %.1f ps): no setup repair" $setup_corner $setup_miss]
}
# The classes of eco_hold_classes (the low-power revision's memory inputs)
# are repaired to their own margins, above eco_hold_below: each memory's
# clock pins carry the extra margin as hold uncertainty while hold is
# repaired, and lose it before any report or save.
set hold_pins [dict create]
set hold_uncertainty 0.0
if {[llength $eco_hold_classes] > 0} {
  set hold_uncertainty [eco::sdc_hold_uncertainty [list [stage::setting SDC_FILE] [stage::setting SHIFT_SDC_FILE]]]
  set hold_pins [eco::hold_class_pins $eco_hold_classes $eco_hold_below]
  eco::hold_allowances $hold_pins $hold_uncertainty
  set hold_miss [expr {min([eco::slack func_$hold_corner hold], [eco::slack shift_$hold_corner hold])}]
  append timing_text "\n" [format "hold margin %.1f ps; by class (%d memory clock pins):" \
    $eco_hold_below [dict size $hold_pins]]
  dict for {class margin} $eco_hold_classes {
    append timing_text "\n" [format "  %-14s %6.1f ps" $class $margin]
  }
}
if {$hold_miss < $eco_hold_below} {
  set count [llength [$block getInsts]]
  append timing_text "\n" [format "hold %.1f ps at %s, below %.1f ps: repair_timing -hold" $hold_miss $hold_corner $eco_hold_below]
  repair_timing -hold -hold_margin [expr {max($routed_hold_margin, $eco_hold_below)}] -skip_cell_moves -skip_placing_again
  append timing_text "\n" [format "  %+d instances" [expr {[llength [$block getInsts]] - $count}]]
} else {
  append timing_text "\n" [format "hold met at %s (worst %.1f ps): no hold repair" $hold_corner $hold_miss]
}
if {[dict size $hold_pins] > 0} {
  eco::hold_allowances $hold_pins $hold_uncertainty 1
}
append timing_text "\n" [report::scene_slacks]
stage::report_file timing_repair.rpt $timing_text

# --- Placement and routing of the changes -------------------------------------

eco::legalise $block $edit_cells
set edits [eco::changes $block $edit_cells]
set rerouted [eco::destroy_changed_wires $block $edit_terms $edits]
if {$eco_round eq "kit"} {
  set rerouted [lsort -unique [concat $rerouted $rerouted_swaps $late_nets]]
}
global_route -end_incremental
set violations [eco::detail_route $block $drc_file]

# --- Further rounds of hold repair --------------------------------------------

# The repair above judged its own buffers' wires by estimate. Each further
# round (eco_hold_rounds) extracts the routed wires, repairs hold again where
# an end lies below its margin on them, and routes its changes.
if {$eco_round eq "repair" && $eco_hold_rounds > 1} {
  set rounds_text ""
  for {set round 2} {$round <= $eco_hold_rounds} {incr round} {
    extract_parasitics -for_timing
    eco::hold_allowances $hold_pins $hold_uncertainty
    set hold_miss [expr {min([eco::slack func_$hold_corner hold], [eco::slack shift_$hold_corner hold])}]
    if {$hold_miss >= $eco_hold_below} {
      eco::hold_allowances $hold_pins $hold_uncertainty 1
      append rounds_text [format "round %d: hold %.1f ps at %s on routed wires: no repair\n" $round $hold_miss $hold_corner]
      break
    }
    global_route -start_incremental
    set edit_cells [eco::snapshot $block]
    set edit_terms [eco::net_terms $block]
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin [expr {max($routed_hold_margin, $eco_hold_below)}] -skip_cell_moves -skip_placing_again
    eco::hold_allowances $hold_pins $hold_uncertainty 1
    eco::legalise $block $edit_cells
    set edits [eco::changes $block $edit_cells]
    set rerouted [lsort -unique [concat $rerouted [eco::destroy_changed_wires $block $edit_terms $edits]]]
    global_route -end_incremental
    set violations [eco::detail_route $block $drc_file]
    append rounds_text [format "round %d: hold %.1f ps at %s on routed wires, below %.1f ps: repair_timing -hold, %+d instances\n" \
      $round $hold_miss $hold_corner $eco_hold_below [expr {[llength [$block getInsts]] - $count}]]
  }
  extract_parasitics -for_timing
  append rounds_text [report::scene_slacks]
  stage::report_file hold_rounds.rpt $rounds_text
}

# --- Clock pins on routed wires ---------------------------------------------

# A clock pin whose slew on the routed, extracted wires passes
# clock_split_share of clock_slew_limit gets a leaf buffer of its own
# (eco::split_clock_sinks), placed and routed like the repair's changes. The
# step changes nothing where every clock pin is within the bound.
if {$eco_round eq "repair"} {
  extract_parasitics -for_timing
  set slew_bound [expr {$clock_split_share * $clock_slew_limit}]
  set slow_pins [eco::slow_clock_pins $slew_bound]
  set clock_text [format "clock pins over %.1f ps of slew on routed wires: %d" $slew_bound [llength $slow_pins]]
  if {[llength $slow_pins] > 0} {
    foreach row $slow_pins {
      append clock_text "\n" [format "  %-60s %6.1f ps" {*}$row]
    }
    global_route -start_incremental
    set edit_cells [eco::snapshot $block]
    set edit_terms [eco::net_terms $block]
    set split [eco::split_clock_sinks $block [lmap row $slow_pins {lindex $row 0}]]
    eco::legalise $block $edit_cells
    set edits [eco::changes $block $edit_cells]
    set rerouted [lsort -unique [concat $rerouted [eco::destroy_changed_wires $block $edit_terms $edits]]]
    global_route -end_incremental
    set violations [eco::detail_route $block $drc_file]
    extract_parasitics -for_timing
    set after [eco::slow_clock_pins $slew_bound]
    append clock_text "\n" [format "leaf buffers added: %s; pins over the bound after: %d" [join $split {, }] [llength $after]]
    foreach row $after {
      append clock_text "\n" [format "  %-60s %6.1f ps" {*}$row]
    }
  }
  stage::report_file clock_pins.rpt $clock_text
}

# --- Reports ------------------------------------------------------------------

set changes [eco::changes $block $start_cells]
set summary [eco::changes_table $changes [dict size $start_cells]]
append summary "\n" [format "%-28s %8d" nets_rerouted [llength $rerouted]]
append summary "\n" [format "%-28s %8d" "router violations" $violations]
append summary "\n" [format "%-28s %8d" "wiring faults" [check_wiring]]
stage::report_file changes.rpt $summary
set channel [open [file join [stage::dir $stage_name] changed_cells.rpt] w]
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $changes $kind]] {
    puts $channel "$kind $name"
  }
}
close $channel

stage::save

extract_parasitics -for_timing
stage::report_file timing.rpt [report::scene_slacks]
limits_report limits.rpt $setup_corner
stage::report_limits [file join [stage::dir $stage_name] electrical.rpt]

if {$violations > 0} {
  error "router violations $violations"
}
