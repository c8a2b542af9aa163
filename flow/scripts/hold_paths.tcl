# ------------------------------------------------------------------------------
# hold_paths.tcl - the shortest hold paths of one class of ends, with their
# clock arrivals
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree (STAGE), extracts its
# routed wires and reports, in functional mode at the hold corner (CORNER;
# one corner in the session, as sign-off times it), the COUNT ends of the
# class CLASS (a class of flow/lib/end_classes.tcl, such as dump) with the
# least hold slack, one path each:
#   launch    arrival of the clock at the launching register's clock pin
#   capture   arrival of the clock at the capturing register's clock pin
#   skew      capture less launch
#   crpr      the common-path pessimism given back
#   data      the data path's own delay, clock-to-output included
#   need      the library hold time and the clock uncertainty
#   buffers   hold buffers (cells hold*) on the data path
# all in ps, each read from the path as report_checks prints it. Then the
# mean of each figure over the COUNT paths. It fails when the class has no
# timed end or a path's report lacks one of the lines it reads.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/end_classes.tcl
source flow/dawson_acq/setup.tcl

set stage [stage::setting STAGE]
set class [stage::setting CLASS]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 8}]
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
extract_parasitics -ext_model_file [kit::rcx_file] -for_timing

# --- Ends of the class --------------------------------------------------------

set members {}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  if {[string match fake* [get_property $register ref_name]]} {
    if {"[end_classes::memory_name $name] inputs" eq $class} {
      lappend members $register
    }
  } elseif {[end_classes::register_class $name] eq $class} {
    lappend members $register
  }
}
if {[llength $members] == 0} {
  error "class $class has no register"
}
set paths [find_timing_paths -to $members -path_delay min -scenes $scene -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "class $class has no timed end"
}

# --- One path -----------------------------------------------------------------

# The figures of one end's worst hold path, from its printed report.
proc path_figures {pin scene} {
  with_output_to_variable report {
    report_checks -to $pin -path_delay min -scene $scene -format full -digits 2
  }
  set lines [split $report "\n"]
  set latencies {}
  set figures [dict create buffers 0 uncertainty 0.0 crpr 0.0]
  set side launch
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \(propagated\)} $line -> delay time]} {
      lappend latencies $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      # Printed twice: as the path's end, then negated in the slack's sum
      if {![dict exists $figures arrival]} {
        dict set figures arrival $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> delay]} {
      dict set figures hold $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+hold\d+/} $line]} {
      dict incr figures buffers
    }
  }
  if {[llength $latencies] != 2} {
    error "path to $pin: [llength $latencies] clock network delay lines, 2 expected"
  }
  foreach key {arrival hold slack} {
    if {![dict exists $figures $key]} {
      error "path to $pin: no $key line"
    }
  }
  lassign $latencies launch capture
  dict set figures launch $launch
  dict set figures capture $capture
  dict set figures skew [expr {$capture - $launch}]
  dict set figures data [expr {[dict get $figures arrival] - $launch}]
  dict set figures need [expr {[dict get $figures hold] + [dict get $figures uncertainty]}]
  return $figures
}

# --- Report -------------------------------------------------------------------

set columns {launch capture skew crpr data need buffers slack}
set text [format "%-52s %8s %8s %7s %6s %7s %6s %7s %7s" "end (start)" {*}$columns]
set sums [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set figures [path_figures $pin $scene]
  set row [format "%-52s" [get_full_name $pin]]
  foreach column $columns {
    dict set sums $column [expr {([dict exists $sums $column] ? [dict get $sums $column] : 0.0) + [dict get $figures $column]}]
  }
  append text "\n" $row [format " %8.1f %8.1f %7.1f %6.1f %7.1f %6.1f %7d %7.1f" \
    {*}[lmap column $columns {dict get $figures $column}]]
  append text "\n" [format "  (%s)" [get_full_name [get_property $path startpoint]]]
}
append text "\n" [format "%-52s" "mean of [llength $paths]"] [format " %8.1f %8.1f %7.1f %6.1f %7.1f %6.1f %7.1f %7.1f" \
  {*}[lmap column $columns {expr {[dict get $sums $column] / [llength $paths]}}]]
puts "hold paths $scene, stage $stage, class $class, extracted wires"
puts $text
