# ------------------------------------------------------------------------------
# memory_clocks.tcl - slew and arrival at each memory clock pin
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree, extracts its routed
# wires (or estimates placed ones) and reports, for each clock pin of each
# memory in functional mode at one corner (CORNER; each corner in a session of
# its own, as sign-off times it): the clock gate that feeds the pin, if any,
# the pin's rising slew, its clock arrival, and the mean clock arrival of the
# registers that launch into the memory's inputs and of those that capture
# from its outputs, with the pin's arrival less each mean. It fails when a
# memory pin has no clock, when a pin's slew passes the flow's clock slew
# limit, or when a memory has no launching or capturing register.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/clocks.tcl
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
if {[design_is_routed]} {
  extract_parasitics -ext_model_file [kit::rcx_file] -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# --- Registers around each memory ---------------------------------------------

# Rising arrival of any clock at a pin in one scene, midway between early and
# late, in ps: the registers around a memory are on clk_core, and those of
# test access on clk_cfg, whose edges coincide with every other one of
# clk_core.
proc any_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean rising arrival, in ps, of the clock pins of the flops among the given
# timing points.
proc register_mean {points scene} {
  set values {}
  foreach point $points {
    if {[get_property $point is_port]} {
      continue
    }
    set cell [get_cells -of_objects $point]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    lappend values [any_arrival [get_pins -of_objects $cell -filter "name == CLK"] $scene]
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The cell that drives a net, or nothing for a port.
proc net_driver {net} {
  set pins [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $pins] == 0} {
    return ""
  }
  return [get_cells -of_objects [lindex $pins 0]]
}

# --- Report -------------------------------------------------------------------

set failures {}
set clock    [lindex $scan_clocks 0]
set text [format "%-52s %-7s %8s %10s %10s %10s %10s %10s" "memory clock pin" gated "slew ps" "arrival ps" \
  "launch ps" "pin-launch" "capture ps" "pin-capt."]
foreach memory [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_full_name $cell}]] {
  set cell    [get_cells $memory]
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pins] == 0} {
    lappend failures "$memory has no clock pin"
    continue
  }
  set data_inputs {}
  foreach pin $inputs {
    if {![get_property $pin is_clock]} {
      lappend data_inputs $pin
    }
  }
  set launch  [register_mean [get_fanin -to $data_inputs -flat -startpoints_only] $scene]
  set capture [register_mean [get_fanout -from $outputs -flat -endpoints_only] $scene]
  if {$launch eq "" || $capture eq ""} {
    lappend failures "$memory has no launching or no capturing register"
    continue
  }
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    # The pin's leaf buffer, and the clock gate in front of it if there is one.
    set gate   "-"
    set driver [net_driver [get_nets -of_objects $pin]]
    if {$driver ne "" && [regexp {^BUF} [get_property $driver ref_name]]} {
      set driver [net_driver [get_nets -of_objects [get_pins -of_objects $driver -filter "name == A"]]]
    }
    if {$driver ne "" && [regexp {^ICG} [get_property $driver ref_name]]} {
      set gate [get_property $driver ref_name]
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew == 0.0} {
      lappend failures "$name has no clock slew"
      continue
    }
    set arrival [clocks::arrival $pin $clock $scene]
    append text "\n" [format "%-52s %-7s %8.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $name \
      [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} $gate] $slew $arrival \
      $launch [expr {$arrival - $launch}] $capture [expr {$arrival - $capture}]]
    if {$slew > $clock_slew_limit} {
      lappend failures [format "%s: slew %.1f ps over %.1f ps" $name $slew $clock_slew_limit]
    }
  }
}
puts "memory clocks $scene, $wires wires"
puts $text
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "memory clocks: [llength $failures] failures"
}
puts "memory clocks: pass"
