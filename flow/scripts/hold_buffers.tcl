# ------------------------------------------------------------------------------
# hold_buffers.tcl - hold buffers by the class of the ends that they delay
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree, extracts its routed
# wires (or estimates placed ones, or reads the SPEF file HOLD_SPEF, such as
# sign-off's extraction of the same layout) and reports, in functional mode at the hold
# corner (CORNER; one corner in the session, as sign-off times it):
#   - the hold buffers (cells named hold*, as timing repair names them) by the
#     class of the timing ends in their fan-out: the inputs of each memory,
#     the register classes of flow/scripts/class_paths.tcl, other registers
#     and output ports; a buffer whose ends lie in several classes counts in
#     the class that holds most of them, the first of equals by name;
#   - the worst hold slack at each memory's inputs and in each register
#     class.
# With HOLD_ENDS set to a file name, it also writes to that file each end
# whose hold slack lies below 30 ps, one line each: class, slack in ps, pin.
# It fails when the stage has no clock tree, a hold buffer reaches no end or
# a class has no timed end.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set database [file join [stage::dir $stage] $stage.odb]
if {![file exists $database]} {
  error "no database for stage $stage"
}
if {$stage in {floorplan place scan}} {
  error "stage $stage has no clock tree"
}

# --- Design -------------------------------------------------------------------

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
set corner [stage::setting CORNER]
set libraries [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $memory_masters]]
foreach file $libraries {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc -mode func [stage::setting SDC_FILE]
set_propagated_clock [all_clocks]
set scene func_$corner
define_scene $scene -mode func -liberty $libraries
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  # Parasitics from a file, such as sign-off's own extraction of the layout
  read_spef $::env(HOLD_SPEF)
  set wires "from $::env(HOLD_SPEF)"
} elseif {[design_is_routed]} {
  extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# --- Classes of ends ----------------------------------------------------------

source flow/lib/end_classes.tcl

# --- Hold buffers -------------------------------------------------------------

set failures {}
set counts [dict create]
set buffers [get_cells -quiet hold*]
foreach buffer $buffers {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set ends [get_fanout -from $output -flat -endpoints_only]
  set tally [dict create]
  foreach point $ends {
    dict incr tally [end_classes::of $point]
  }
  if {[dict size $tally] == 0} {
    lappend failures "[get_full_name $buffer] reaches no timing end"
    continue
  }
  set best ""
  foreach class [lsort [dict keys $tally]] {
    if {$best eq "" || [dict get $tally $class] > [dict get $tally $best]} {
      set best $class
    }
  }
  dict incr counts $best
}

# --- Worst hold slack by class ------------------------------------------------

set worst [dict create]
foreach memory [end_classes::memories] {
  set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
  set paths [find_timing_paths -to $inputs -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "$memory has no timed input"
    continue
  }
  dict set worst "[end_classes::memory_name $memory] inputs" [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}
set members [dict create]
foreach register [all_registers -edge_triggered] {
  if {[string match fake* [get_property $register ref_name]]} {
    continue
  }
  dict lappend members [end_classes::of [lindex [get_pins -of_objects $register -filter "direction == input"] 0]] $register
}
dict for {class registers} $members {
  set paths [find_timing_paths -to $registers -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "class $class has no timed end"
    continue
  }
  dict set worst $class [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

# --- Ends near the floor ------------------------------------------------------

if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 30 -sort_by_slack]
  set channel [open $::env(HOLD_ENDS) w]
  foreach path $paths {
    set point [get_property $path endpoint]
    puts $channel [format "%s\t%.2f\t%s" [end_classes::of $point] [get_property $path slack] [get_full_name $point]]
  }
  close $channel
  puts "ends below 30 ps: [llength $paths], written to $::env(HOLD_ENDS)"
}

# --- Report -------------------------------------------------------------------

# Slack in the timer's unit, ps in this kit's Liberty
set classes [lsort -dictionary [lsort -unique [concat [dict keys $counts] [dict keys $worst]]]]
set total 0
set text [format "%-18s %12s %16s" class "hold buffers" "worst hold ps"]
foreach class $classes {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  incr total $count
  set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
  append text "\n" [format "%-18s %12d %16s" $class $count $slack]
}
append text "\n" [format "%-18s %12d" total $total]
puts "hold buffers $scene, stage $stage, $wires wires"
puts $text
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "hold buffers: fail"
  exit 1
}
puts "hold buffers: pass"
