# ------------------------------------------------------------------------------
# eco.tcl - changes to a routed database: loading, snapshots, locking, counts,
# rerouting and the reports of an ECO stage
# ------------------------------------------------------------------------------

namespace eval eco {}

# --- Loading ------------------------------------------------------------------

# As stage::load_scenes, from a database given by its path: both modes at each
# corner, a scene per mode and corner, behind a built clock tree.
proc eco::load_scenes {odb corners flavours masters} {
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
  read_db $odb
  set ::clock_tree_built 1
  stage::read_modes
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
  }
}

# --- Case analysis on ports ---------------------------------------------------

# Value that a mode's SDC file gives a port by set_case_analysis; one line
# must name it.
proc eco::case_value {sdc_file port} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline -line "^\\s*set_case_analysis\\s+(\\S+)\\s+\\\[get_ports\\s+\\{?$port\\}?\\\]" $text]
  if {[llength $values] != 2} {
    error "expected one set_case_analysis on port $port in $sdc_file, found [expr {[llength $values] / 2}]"
  }
  return [lindex $values 1]
}

# The timer takes a port under case analysis as an ideal edge, and so reads
# the slews of the tree behind it far lower than sign-off does. Lifting the
# case analysis times that tree from its driver; restore_case sets it again.
proc eco::free_case {port} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
}

proc eco::restore_case {port} {
  foreach mode {func shift} file [list [stage::setting SDC_FILE] [stage::setting SHIFT_SDC_FILE]] {
    set_mode $mode
    set_case_analysis [case_value $file $port] [get_ports $port]
  }
}

# --- Snapshots and changes ----------------------------------------------------

# Standard cells only: macros, taps, fill and decap are left out.
proc eco::is_counted {inst} {
  return [expr {![report::is_macro $inst] && ![report::is_physical $inst]}]
}

# Master, origin and orientation of every counted instance.
proc eco::snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Instance names of each signal net, for the nets whose pins change.
proc eco::net_terms {block} {
  set terms [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set terms [$net getName] [lsort $names]
  }
  return $terms
}

# Added, removed, resized and moved instances against a snapshot; a cell that
# is both resized and moved counts as resized.
proc eco::changes {block before} {
  set added   {}
  set resized {}
  set moved   {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $seen $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved]
}

proc eco::changed_names {changes} {
  return [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
}

proc eco::changes_table {changes total} {
  set text [format "%-28s %8s %8s" figure cells share]
  set changed 0
  foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    incr changed $count
    append text "\n" [format "%-28s %8d %7.2f%%" cells_$kind $count [expr {100.0 * $count / max($total, 1)}]]
  }
  append text "\n" [format "%-28s %8d %7.2f%%" "cells changed" $changed [expr {100.0 * $changed / max($total, 1)}]]
  append text "\n" [format "%-28s %8d" "standard cells at the start" $total]
  return $text
}

# --- Placement ----------------------------------------------------------------

# Cells that the edits left as they were keep their places: they are LOCKED
# while detailed placement legalises the new and resized ones, and PLACED
# again after it.
proc eco::legalise {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for detailed placement"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# --- Routing ------------------------------------------------------------------

# Nets whose pins changed (a cell added, removed or resized on them) or moved:
# their wires are destroyed, and the incremental global route routes them
# anew. Returns the nets' names.
proc eco::destroy_changed_wires {block terms_before changes} {
  set touched [dict create]
  foreach name [eco::changed_names $changes] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $touched $name]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $terms_before $name] || [lsort $names] ne [dict get $terms_before $name]} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets with changed pins, $destroyed wires destroyed"
  return [dict keys $touched]
}

# Detailed route of the changed nets. A pin that the router finds no access
# to (DRT-1231) can lie on a net that was not touched: the wires of the nets
# that the message names are destroyed, and the route runs again, once. Any
# violations left then go to eco::route_violations, below.
proc eco::detail_route {block drc_file} {
  if {![catch {detailed_route -output_drc $drc_file} message]} {
    return [eco::route_violations $block $drc_file]
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    error "DRT-1231 names no net or pin of the design: $message"
  }
  puts "eco: DRT-1231 on [join $nets {, }]; their wires destroyed, routing again"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $drc_file
  return [eco::route_violations $block $drc_file]
}

# Violations that the incremental route leaves are routed again, up to
# eco::violation_rounds times. Each round destroys the wires of the signal
# nets that the router's report names and of the signal nets on the cells it
# names; from the second round on, each named cell is also mirrored about its
# vertical axis in place (R0 and MY, MX and R180 share a footprint and a row),
# which gives its pins other access points. Clock and supply nets keep their
# wires. Returns the violations left.
set ::eco::violation_rounds 3

proc eco::find_named {block kind name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# The named cells and nets of a router report, as {cells nets}
proc eco::violation_objects {block drc_file} {
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set cells {}
  set nets {}
  foreach {line kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    set object [eco::find_named $block $kind $name]
    if {$object eq "NULL"} {
      continue
    }
    if {$kind eq "net"} {
      lappend nets $object
    } elseif {![[$object getMaster] isBlock]} {
      lappend cells $object
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}

proc eco::route_violations {block drc_file} {
  set violations [detailed_route_num_drvs]
  set mirror [dict create R0 MY MY R0 MX R180 R180 MX]
  for {set round 1} {$violations > 0 && $round <= $::eco::violation_rounds} {incr round} {
    lassign [eco::violation_objects $block $drc_file] cells nets
    if {[llength $cells] + [llength $nets] == 0} {
      error "eco: $violations router violations name no net or cell of the design ($drc_file)"
    }
    set mirrored {}
    foreach inst $cells {
      if {$round > 1 && [dict exists $mirror [$inst getOrient]]} {
        set location [$inst getLocation]
        $inst setOrient [dict get $mirror [$inst getOrient]]
        $inst setLocation {*}$location
        lappend mirrored [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set names {}
    foreach net [lsort -unique $nets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    puts "eco: $violations router violations; round $round mirrors [llength $mirrored] cells\
      ([join $mirrored {, }]) and routes [llength $names] nets again: [join $names {, }]"
    if {[llength $mirrored] > 0} {
      check_placement -verbose
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $drc_file
    set violations [detailed_route_num_drvs]
  }
  return $violations
}

# --- Clock sinks --------------------------------------------------------------

# Clock pins of registers and memories whose slew, the worst over the loaded
# scenes, passes the bound, as {pin slew} pairs.
proc eco::slow_clock_pins {bound} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $bound} {
      lappend rows [list [get_full_name $pin] $slew]
    }
  }
  return $rows
}

# Each named clock pin moves to a leaf buffer of its own: a copy of its
# net's driver, placed at the pin's cell and driven by the driver's input
# net, with the clock net's rule. The buffer is clock_split_N and its output
# net clock_split_N_clock, since a netlist cannot give a cell and a net one
# name. Returns the new buffers' names.
proc eco::split_clock_sinks {block pins} {
  set added {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no clock pin $pin"
    }
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] of $pin has no driving cell"
    }
    set leaf [$driver getInst]
    set source NULL
    foreach candidate [$leaf getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      error "eco: clock driver [$leaf getName] of $pin has no input net"
    }
    set name [format "clock_split_%d" [llength [$block getInsts]]]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    [$buffer findITerm [[$source getMTerm] getName]] connect [$source getNet]
    [$buffer findITerm [[$driver getMTerm] getName]] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend added $name
  }
  return $added
}

# --- Electrical limits --------------------------------------------------------

# Slew and capacitance of every pin of a scene with its limit, as
# {kind pin limit value} rows, from report_check_types; a line of a section
# that does not parse stops the stage.
proc eco::limit_rows {scene} {
  with_output_to_variable text \
    [list report_check_types -scenes $scene -max_slew -max_capacitance -max_count 1000000]
  set rows {}
  set kind ""
  set sections 0
  foreach line [split $text \n] {
    if {$line eq "max slew"} {
      set kind slew
      incr sections
    } elseif {$line eq "max capacitance"} {
      set kind capacitance
      incr sections
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      if {$kind eq ""} {
        error "limit row outside a section in $scene: $line"
      }
      lappend rows [list $kind $pin $limit $value]
    } elseif {![regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} {
      error "unparsed line of report_check_types in $scene: $line"
    }
  }
  if {$sections != 2 || [llength $rows] == 0} {
    error "report_check_types gave $sections of 2 sections and [llength $rows] rows in $scene"
  }
  return $rows
}

# The worst rows of a kind by value over limit, and the count over a share
# of the limit. Clock pins, held to the clock-path slew limit, are counted
# apart: repair_design does not buffer clock nets.
proc eco::limits_table {scene count share clock_limit} {
  set rows [limit_rows $scene]
  set text ""
  foreach kind {slew capacitance} {
    foreach group {data clock} {
      set ranked {}
      foreach row $rows {
        lassign $row row_kind pin limit value
        if {$row_kind ne $kind || $limit <= 0} {
          continue
        }
        set is_clock [expr {$kind eq "slew" && abs($limit - $clock_limit) < 0.01}]
        if {($group eq "clock") != $is_clock} {
          continue
        }
        lappend ranked [list [expr {double($value) / $limit}] $pin $limit $value]
      }
      if {$group eq "clock" && $kind eq "capacitance"} {
        continue
      }
      set ranked [lsort -real -decreasing -index 0 $ranked]
      set over 0
      set above 0
      foreach row $ranked {
        if {[lindex $row 0] > 1.0} {
          incr over
        }
        if {[lindex $row 0] > $share} {
          incr above
        }
      }
      append text [format "%s %s %s: %d pins, %d over the limit, %d over %.0f%% of it\n" \
        $scene $group $kind [llength $ranked] $over $above [expr {100.0 * $share}]]
      append text [format "  %-56s %9s %9s %7s\n" pin limit value ratio]
      foreach row [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $row ratio pin limit value
        append text [format "  %-56s %9.2f %9.2f %7.3f\n" $pin $limit $value $ratio]
      }
    }
  }
  return [string trimright $text]
}

# Worst setup and hold slack of one scene.
proc eco::slack {scene side} {
  return [sta::worst_slack [expr {$side eq "setup" ? "-max" : "-min"}] -scene $scene]
}

# --- Cells that the kit drops -------------------------------------------------

# Drive strength from a cell name: xp33 is 0.33, x1p5 is 1.5.
proc eco::strength {name} {
  if {[regexp {(?:^|[A-Z0-9])x(p?)(\d+)(?:p(\d+))?f?_ASAP7} $name -> point whole fraction]} {
    if {$point eq "p"} {
      return [expr "0.$whole"]
    }
    if {$fraction ne ""} {
      return [expr "$whole.$fraction"]
    }
    return [expr {double($whole)}]
  }
  return -1
}

proc eco::signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# The legal cell for a dropped master: the same family (name up to its
# strength), flavour and pins, in the Liberty now read and not barred, at
# the nearest strength. Returns "" if there is none.
proc eco::legal_twin {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(\w+)$} $name -> family - - tag]} {
    return ""
  }
  set db [ord::get_db]
  set best ""
  set best_gap 1e9
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$tag] {
    set other [get_property $lib_cell name]
    if {![regexp "^[string map {[ \\[ ] \\]} $family]x(p?\\d+(p\\d+)?)f?_ASAP7_75t_${tag}\$" $other]} {
      continue
    }
    if {[get_property $lib_cell dont_use]} {
      continue
    }
    set other_master [$db findMaster $other]
    if {$other_master eq "NULL" || [signal_pins $other_master] ne [signal_pins $master]} {
      continue
    }
    set gap [expr {abs([strength $other] - [strength $name])}]
    if {$gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

# Instances of masters that match the patterns, with their legal twins:
# a dict from master to {twin instance-names}; twin is "" where the library
# has none.
proc eco::banned_swaps {block patterns} {
  set swaps [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set banned 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set banned 1
        break
      }
    }
    if {!$banned} {
      continue
    }
    if {![dict exists $swaps $name]} {
      dict set swaps $name [list [legal_twin $master] {}]
    }
    lassign [dict get $swaps $name] twin names
    lappend names [$inst getName]
    dict set swaps $name [list $twin $names]
  }
  return $swaps
}

proc eco::swaps_table {swaps} {
  set text [format "%-28s %-28s %8s" master "legal twin" cells]
  set total 0
  foreach master [lsort [dict keys $swaps]] {
    lassign [dict get $swaps $master] twin names
    set shown [expr {$twin eq "" ? "(none)" : $twin}]
    append text "\n" [format "%-28s %-28s %8d" $master $shown [llength $names]]
    incr total [llength $names]
  }
  append text "\n" [format "%-28s %-28s %8d" total "" $total]
  return $text
}

# An instance becomes two cells of its function, placed where it stood: the
# first takes the given inputs and drives a new net into the second, which
# takes the rest and drives the old output. Each map pairs a new cell's pin
# with the old cell's pin, or with "inner" for the new net. The new cells
# and net take the old name behind the prefix.
proc eco::decompose {block inst first first_pins second second_pins {prefix ""}} {
  set db   [ord::get_db]
  set name $prefix[$inst getName]
  set location [$inst getLocation]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set inner [odb::dbNet_create $block ${name}_inner]
  dict set nets inner $inner
  set cells {}
  foreach {master pins suffix} [list $first $first_pins a $second $second_pins b] {
    set new [odb::dbInst_create $block [$db findMaster $master] ${name}_$suffix]
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin old} $pins {
      [$new findITerm $pin] connect [dict get $nets $old]
    }
    lappend cells $new
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  return $cells
}

# --- Late nets ----------------------------------------------------------------

# Nets driven from one set of units that reach another, whose driver pin has
# less setup slack than the bound, by the units that report::cell_units gives.
proc eco::late_unit_nets {block units from_patterns to_patterns bound} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set unit [dict get $units [[$iterm getInst] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_unit $unit
      } else {
        lappend loads $unit
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    if {![unit_matches $driver_unit $from_patterns]} {
      continue
    }
    set reaches 0
    foreach unit $loads {
      if {[unit_matches $unit $to_patterns]} {
        set reaches 1
        break
      }
    }
    if {!$reaches} {
      continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $bound} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc eco::unit_matches {unit patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  return 0
}

proc eco::destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# --- Hold margins by class of end ---------------------------------------------

# The hold uncertainty of the constraints, in ps: the one value that every
# set_clock_uncertainty -hold line of the given SDC files sets.
proc eco::sdc_hold_uncertainty {files} {
  set values {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {- value} [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text] {
      lappend values [expr {double($value)}]
    }
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    error "hold uncertainty: [llength $values] distinct values in $files, one expected"
  }
  return [lindex $values 0]
}

# Clock pins of the memories whose input class (end_classes::of) has a
# margin in classes, with the margin above base that each needs: a dict of
# pin name to ps. A class that names no memory, or a margin below base, is
# an error.
proc eco::hold_class_pins {classes base} {
  set pins [dict create]
  set found {}
  foreach memory [end_classes::memories] {
    set class "[end_classes::memory_name $memory] inputs"
    if {![dict exists $classes $class]} {
      continue
    }
    set extra [expr {[dict get $classes $class] - $base}]
    if {$extra < 0} {
      error "hold margin of $class lies below the base margin $base ps"
    }
    set clock_pins [get_pins -of_objects [get_cells $memory] -filter "is_clock"]
    if {[llength $clock_pins] == 0} {
      error "memory $memory has no clock pin"
    }
    foreach pin $clock_pins {
      dict set pins [get_full_name $pin] $extra
    }
    lappend found $class
  }
  foreach class [dict keys $classes] {
    if {$class ni $found} {
      error "hold margin class $class names no memory"
    }
  }
  return $pins
}

# The extra margin of each pin as hold uncertainty at that clock pin, in
# both modes: a pin's uncertainty takes the place of its clock's, so each
# is the constraints' uncertainty plus the extra. With clear, removes them.
# Functional mode is the current one afterwards, as after the repairs.
proc eco::hold_allowances {pins uncertainty {clear 0}} {
  foreach mode {shift func} {
    set_mode $mode
    dict for {name extra} $pins {
      if {$clear} {
        unset_clock_uncertainty -hold [get_pins $name]
      } else {
        set_clock_uncertainty -hold [expr {$uncertainty + $extra}] [get_pins $name]
      }
    }
  }
}
