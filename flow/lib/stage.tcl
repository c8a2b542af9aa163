# ------------------------------------------------------------------------------
# stage.tcl - settings, loading and saving of flow stages
# ------------------------------------------------------------------------------

namespace eval stage {
  variable name  ""
  variable start 0
}

# --- Settings from make -------------------------------------------------------

proc stage::setting {name} {
  if {![info exists ::env($name)]} {
    error "flow setting $name is not set; run the stage through make"
  }
  return $::env($name)
}

proc stage::dir {name} {
  return [file join [setting BUILD_DIR] $name]
}

# --- Begin, load, save --------------------------------------------------------

proc stage::begin {name} {
  variable start [clock milliseconds]
  set stage::name $name
  file mkdir [dir $name]
  set_thread_count [setting THREADS]
  puts "stage $name: [setting DESIGN], [setting THREADS] threads"
}

proc stage::load {previous} {
  read_db [file join [dir $previous] $previous.odb]
  read_sdc [setting SDC_FILE]
}

# Both modes at each corner, as sign-off times them: a scene per mode and
# corner, named like func_SS. The design's own additions follow each reading.
proc stage::load_scenes {previous corners flavours masters} {
  foreach file [kit::lef_files $flavours $masters] {
    read_lef $file
  }
  set libraries [dict create]
  foreach corner $corners {
    dict set libraries $corner [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $masters]]
    foreach file [dict get $libraries $corner] {
      read_liberty $file
    }
  }
  read_db [file join [dir $previous] $previous.odb]
  read_modes
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
  }
}

# Behind a built tree the clocks are propagated in both modes.
proc stage::read_modes {} {
  foreach mode {func shift} file [list [setting SDC_FILE] [setting SHIFT_SDC_FILE]] {
    read_sdc -mode $mode $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  source [file join flow [setting DESIGN] timing.tcl]
}

# Slew and load limits in each mode: the scan enable and the shift paths
# switch only in shift mode, where the other mode holds them constant.
# Margins, in percent of each limit, keep a target below it for the wires to
# come.
proc stage::repair_limits {{slew_margin 0} {cap_margin 0}} {
  foreach mode {shift func} {
    set_mode $mode
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
}

# Hold repair to a hold margin, in ps. With a setup margin above 0 it adds no
# delay where that would leave an end less setup slack than the margin, so
# that a short path is padded on its own branch rather than on the part that
# it shares with a long one; 0 leaves the option out and lets a hold buffer
# spend an end's setup slack down to zero.
proc stage::repair_hold {hold_margin setup_margin} {
  if {$setup_margin > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Slew, load and fanout violators of every scene, written to a file.
proc stage::report_limits {file} {
  set channel [open $file w]
  foreach scene [lsort [lmap scene [sta::scenes] {$scene name}]] {
    with_output_to_variable text \
      [list report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators]
    puts $channel "scene $scene"
    puts $channel $text
  }
  close $channel
}

proc stage::save {} {
  variable name
  variable start
  set base [file join [dir $name] $name]
  write_db  $base.odb
  write_def $base.def
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  report_file runtime.rpt [format "stage %-10s %8.1f s" $name $seconds]
}

# --- Reports ------------------------------------------------------------------

# Writes the text to the stage's report folder and to the log.
proc stage::report_file {file text} {
  variable name
  set path [file join [dir $name] $file]
  set channel [open $path w]
  puts $channel $text
  close $channel
  puts $text
}
