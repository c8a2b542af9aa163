# ------------------------------------------------------------------------------
# end_classes.tcl - classes of timing ends of dawson_acq
# ------------------------------------------------------------------------------
# The class of a timing end (a pin or a port), as the hold reports and the
# low-power revision's routed hold repair count them: the inputs of each
# memory by its short name (SNAP0, REP1, NC0, COH3, ...), the register
# classes of flow/scripts/class_paths.tcl by register name, other registers
# and output ports. The procedures need a linked design.

namespace eval end_classes {
  # Register classes by register name, as in class_paths.tcl; the first
  # pattern that matches names the class.
  variable register_classes {
    lane_loop           {^g_lane\[\d+\]\.u_lane\.g_sum}
    combiner            {^u_combiner\.}
    dump                {^u_dump\.}
    coherent            {^u_coherent\.}
    noncoherent         {^u_noncoherent\.}
    peaks               {^u_peaks\.}
    code                {^u_code\.}
    sequencer           {^u_sequencer\.}
  }

  # Memory instances by their short names
  variable memory_names {
    {^u_replay\.g_snap\[(\d+)\]}         SNAP
    {^u_code\.g_rep\[(\d+)\]}            REP
    {^u_noncoherent\.g_memory\[(\d+)\]}  NC
    {^u_coherent\.g_memory\[(\d+)\]}     COH
  }
}

# Short name of a memory instance, such as COH1
proc end_classes::memory_name {cell_name} {
  variable memory_names
  foreach {pattern prefix} $memory_names {
    if {[regexp $pattern $cell_name -> index]} {
      return $prefix$index
    }
  }
  error "memory $cell_name has no short name"
}

# Class of a register by its name
proc end_classes::register_class {name} {
  variable register_classes
  foreach {class pattern} $register_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return "other registers"
}

# Class of one end (a pin or a port)
proc end_classes::of {point} {
  if {[get_property $point is_port]} {
    return outputs
  }
  set cell [get_cells -of_objects $point]
  set name [get_full_name $cell]
  if {[string match fake* [get_property $cell ref_name]]} {
    return "[memory_name $name] inputs"
  }
  return [register_class $name]
}

# Memory instances (cells of a fake* master), sorted by name
proc end_classes::memories {} {
  return [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_full_name $cell}]]
}
