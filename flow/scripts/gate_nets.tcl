# ------------------------------------------------------------------------------
# gate_nets.tcl - where each memory clock gate hangs on the clock tree
# ------------------------------------------------------------------------------
# Reads the database of a stage behind the clock tree, extracts its routed
# wires (or estimates placed ones) and reports, in functional mode at one
# corner (CORNER; one corner in the session), for each memory clock pin that
# a clock gate drives through a leaf buffer: the tree net that the gate's
# clock pin hangs on, that net's driver and pin count, the distance from the
# driver to the gate, the rising arrival at the driver's output, at the
# gate's clock pin and at the memory pin, and the mean arrival of the flops
# that launch into the memory's data inputs, with the pin's arrival less that
# mean. Arrivals are midway between early and late, in ps. It fails when a
# memory clock pin has no gate or leaf in front of it, or a memory has no
# launching flop.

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

# --- Procedures --------------------------------------------------------------

# Rising arrival of any clock at a pin, midway between early and late, in ps,
# or nothing if no clock arrives there.
proc any_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The cell that drives the net of a pin, or nothing for a port.
proc driver_of {pin} {
  set outputs [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $outputs] == 0} {
    return ""
  }
  return [get_cells -of_objects [lindex $outputs 0]]
}

proc output_of {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# --- Report -------------------------------------------------------------------

set block    [ord::get_db_block]
set failures {}
set clock    [lindex $scan_clocks 0]
set text [format "%-46s %-28s %-10s %4s %7s %8s %8s %8s %8s %8s" "memory clock pin" "gate's net" driver pins \
  "dist um" "net ps" "gate ps" "pin ps" "flops ps" "pin-flops"]
foreach memory [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_full_name $cell}]] {
  set cell [get_cells $memory]
  set data_inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data_inputs $pin
    }
  }
  set values {}
  foreach point [get_fanin -to $data_inputs -flat -startpoints_only] {
    if {[get_property $point is_port]} {
      continue
    }
    set flop [get_cells -of_objects $point]
    if {![regexp {^(SDF|DFF)} [get_property $flop ref_name]]} {
      continue
    }
    set value [any_arrival [get_pins -of_objects $flop -filter "name == CLK"] $scene]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    lappend failures "$memory has no launching flop"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set leaf [driver_of $pin]
    if {$leaf eq "" || ![regexp {^BUF} [get_property $leaf ref_name]]} {
      lappend failures "$name has no leaf buffer"
      continue
    }
    set gate [driver_of [get_pins -of_objects $leaf -filter "name == A"]]
    if {$gate eq "" || ![regexp {^ICG} [get_property $gate ref_name]]} {
      lappend failures "$name has no clock gate in front of its leaf"
      continue
    }
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set net    [get_nets -of_objects $gate_clock]
    set source [driver_of $gate_clock]
    if {$source eq ""} {
      lappend failures "$name: the gate's clock net has no driving cell"
      continue
    }
    set pins [llength [get_pins -of_objects $net]]
    lassign [[$block findInst [get_full_name $gate]] getLocation] gx gy
    lassign [[$block findInst [get_full_name $source]] getLocation] sx sy
    set distance [expr {(abs($gx - $sx) + abs($gy - $sy)) / double([$block getDbUnitsPerMicron])}]
    set pin_arrival [any_arrival $pin $scene]
    append text "\n" [format "%-46s %-28s %-10s %4d %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
      [regsub {\.u_(memory|sram)\.u_macro} $name ""] [regsub {_clk_core_root$} [get_full_name $net] ""] \
      [regsub {_ASAP7_75t_\w+$} [get_property $source ref_name] ""] $pins $distance \
      [any_arrival [output_of $source] $scene] [any_arrival $gate_clock $scene] $pin_arrival $mean \
      [expr {$pin_arrival - $mean}]]
  }
}
puts "gate nets $scene, stage $stage, $wires wires"
puts $text
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "gate nets: [llength $failures] failures"
}
puts "gate nets: pass"
