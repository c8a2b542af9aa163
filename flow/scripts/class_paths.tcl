# ------------------------------------------------------------------------------
# class_paths.tcl - worst setup path of each path class at the slow corner
# ------------------------------------------------------------------------------
# Reads a stage's database, extracts its routed wires (or estimates placed ones)
# and reports, for each class of paths, the worst setup slack in functional
# mode at the slow corner, then that path in full. Placed stages are timed
# with ideal clocks, later ones through the built tree. It fails when a class
# has no timed path.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set database [file join [stage::dir $stage] $stage.odb]
if {![file exists $database]} {
  error "no database for stage $stage"
}

# --- Design -------------------------------------------------------------------

foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
set libraries [concat [kit::liberty_files $setup_corner $flavours] [kit::macro_liberty_files $memory_masters]]
foreach file $libraries {
  read_liberty $file
}
read_db $database
set tree_built [expr {$stage ni {floorplan place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc -mode func [stage::setting SDC_FILE]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
define_scene func_$setup_corner -mode func -liberty $libraries
# Wires are estimated as the stage did: placed ones from the layer RC alone,
# and from the clock tree on with the extraction rules too.
source [kit::rc_file]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {$tree_built} {
  set_extraction_rules_file [kit::rcx_file]
}
if {[design_is_routed]} {
  extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# --- Classes ------------------------------------------------------------------

# Register classes by the name of the capturing register; the first pattern
# that matches names the class.
# class               register name pattern
set register_classes {
  lane_loop           {^g_lane\[\d+\]\.u_lane\.g_sum}
  combiner            {^u_combiner\.}
  dump                {^u_dump\.}
  coherent            {^u_coherent\.}
  noncoherent         {^u_noncoherent\.}
  peaks               {^u_peaks\.}
  code                {^u_code\.}
  sequencer           {^u_sequencer\.}
}

set members [dict create]
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  foreach {class pattern} $register_classes {
    if {[regexp $pattern $name]} {
      dict lappend members $class $register
      break
    }
  }
}

set memories [get_cells -filter "ref_name =~ fake*"]

# class, and the options of find_timing_paths that select it
set queries {}
foreach {class pattern} $register_classes {
  if {![dict exists $members $class]} {
    error "class $class matches no register"
  }
  lappend queries $class [list -to [dict get $members $class]]
}
lappend queries memory_read  [list -from $memories]
lappend queries memory_write [list -to $memories]
lappend queries res_ready    [list -from [get_ports res_ready]]

# The enables of the memories' own clock gates, where the design has them
# (the low-power revision): the gate in each memory wrapper.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet *clock_gate.u_cell] -filter "name == ENA"]
if {[llength $gate_enables] > 0} {
  lappend queries memory_gate [list -to $gate_enables]
}

# --- Report -------------------------------------------------------------------

set failures {}
set summary [format "%-14s %10s  %-48s %s" class "slack ps" startpoint endpoint]
set details ""
foreach {class options} $queries {
  set paths [find_timing_paths {*}$options -path_delay max -scenes func_$setup_corner \
    -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend failures "$class has no timed path"
    append summary "\n" [format "%-14s %10s" $class "no path"]
    continue
  }
  append summary "\n" [format "%-14s %10.1f  %-48s %s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  with_output_to_variable text [list report_checks -from [get_property $worst startpoint] \
    -to [get_property $worst endpoint] -path_delay max -scene func_$setup_corner -fields {slew cap fanout} -digits 1]
  append details "\n== $class\n" $text
}
puts $summary
puts "wires $wires, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts $details

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "class paths: [llength $failures] failures"
}
puts "class paths: done"
