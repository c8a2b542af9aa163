# ------------------------------------------------------------------------------
# hold_branch.tcl - setup and hold through each input of the cell behind an end
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree at one corner (CORNER),
# in a session of its own, with both modes as the stages time them. For a
# register's data pin (END names the register) it follows the net back
# through any chain of buffers to the first cell that is not a buffer, the
# point where the paths into the end join, and reports for each input pin of
# that cell the worst path to the end through it: setup at the slow corner,
# hold at the fast one, with its start point. With REMOVE=1, on a stage whose
# wires are not yet routed, the buffer chain is taken out first, so that the
# report shows the end as it stood before those buffers were added. Wires are
# extracted when routed and estimated from the placement otherwise. It fails
# when the end, its data pin or a path through an input is missing.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set database [file join [stage::dir $stage] $stage.odb]
if {![file exists $database]} {
  error "no database for stage $stage"
}
set end_name [stage::setting END]
set remove [expr {[info exists ::env(REMOVE)] && $::env(REMOVE) eq "1"}]

# --- Design -------------------------------------------------------------------

set corner [stage::setting CORNER]
if {$corner eq $setup_corner} {
  set delay max
} elseif {$corner eq $hold_corner} {
  set delay min
} else {
  error "corner $corner is neither $setup_corner nor $hold_corner"
}
foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
set libraries [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $memory_masters]]
foreach file $libraries {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
stage::read_modes
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
source [kit::rc_file]
set_extraction_rules_file [kit::rcx_file]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set routed [design_is_routed]

proc time_wires {routed} {
  if {$routed} {
    extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
    return extracted
  }
  estimate_parasitics -placement
  return estimated
}

# --- The end and the cells behind it ------------------------------------------

set end_cell [get_cells -quiet $end_name]
if {[llength $end_cell] != 1} {
  error "no single register named $end_name"
}
set data_pin [get_pins -quiet -of_objects $end_cell -filter "name == D"]
if {[llength $data_pin] != 1} {
  error "$end_name has no data pin D"
}

# The driver of a pin's net.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# The buffers from the data pin back to the first cell that is not a buffer.
proc buffer_chain {pin} {
  set chain {}
  set driver [driver_of $pin]
  set cell [get_cells -of_objects $driver]
  while {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend chain $cell
    set driver [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
    set cell [get_cells -of_objects $driver]
  }
  return [list $chain $cell]
}

lassign [buffer_chain $data_pin] chain join_cell
set text [format "end %s at %s, stage %s" [get_full_name $data_pin] $corner $stage]
append text "\n" [format "buffers before the end: %s" \
  [expr {[llength $chain] ? [join [lmap cell $chain {get_full_name $cell}] ", "] : "none"}]]
if {$remove} {
  if {$routed} {
    error "REMOVE=1 needs a stage whose wires are not routed"
  }
  if {[llength $chain] > 0} {
    remove_buffers $chain
  }
  append text "\n" "the buffers are taken out for this report"
  lassign [buffer_chain $data_pin] chain join_cell
}
set wires [time_wires $routed]
append text "\n" [format "cell where the paths join: %s (%s)" [get_full_name $join_cell] \
  [get_property $join_cell ref_name]]

# --- Paths --------------------------------------------------------------------

set failures {}
set details ""
append text "\n" [format "%-8s %-6s %10s  %s" input mode "slack ps" startpoint]
foreach mode {func shift} {
  set scene ${mode}_$corner
  foreach pin [get_pins -of_objects $join_cell -filter "direction == input"] {
    set paths [find_timing_paths -through $pin -to $data_pin -path_delay $delay -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1]
    set pin_name [get_property $pin lib_pin_name]
    if {[llength $paths] == 0} {
      append text "\n" [format "%-8s %-6s %10s" $pin_name $mode "no path"]
      if {$mode eq "func"} {
        lappend failures "no $delay path through $pin_name in $mode"
      }
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    append text "\n" [format "%-8s %-6s %10.1f  %s" $pin_name $mode [get_property $path slack] $start]
    if {$mode eq "func"} {
      with_output_to_variable report [list report_checks -through $pin -to $data_pin \
        -path_delay $delay -scene $scene -fields {slew cap fanout} -digits 1]
      append details "\n== $pin_name, $mode\n" $report
    }
  }
}
puts $text
puts "wires $wires, clocks propagated"
puts $details

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "hold branch: [llength $failures] failures"
}
puts "hold branch: done"
