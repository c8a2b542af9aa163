# ------------------------------------------------------------------------------
# views.tcl - hand-off views of a routed database
# ------------------------------------------------------------------------------

# The procedures write the views that chip integration takes from a block:
# parasitics and a timing model for one corner, an abstract, netlists and the
# constraints of one mode. Each view says in its header which script wrote it.
# write_model_sdc runs in plain tclsh as well; the others need laypnr.

namespace eval views {
  variable start 0
  variable name  ""
}

# --- Settings and files -------------------------------------------------------

proc views::dir {} {
  return [stage::setting VIEWS_DIR]
}

proc views::path {file} {
  return [file join [dir] $file]
}

proc views::begin {name} {
  variable start [clock milliseconds]
  set views::name $name
  file mkdir [dir]
  set_thread_count [stage::setting THREADS]
  puts "views $name: [stage::setting DESIGN] from [stage::setting VIEWS_ODB], [stage::setting THREADS] threads, kit $kit::platform"
}

proc views::end {} {
  variable name
  variable start
  puts [format "views %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# --- Reading ------------------------------------------------------------------

proc views::read_cells {flavours masters} {
  foreach file [kit::lef_files $flavours $masters] {
    read_lef $file
  }
}

# One corner's standard cells and the memories' typical views, with -corner
# where the session has named its corners.
proc views::read_libraries {corner flavours masters {named 0}} {
  foreach file [concat [kit::liberty_files $corner $flavours] [kit::macro_liberty_files $masters]] {
    if {$named} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Every logic cell and memory of the layout must have a timing view in the
# libraries read: a cell without one leaves its paths, and the ports behind
# it, out of the model without an error. A kit that drops cells (the update
# bans some) therefore stops here for a database that still holds them.
proc views::check_liberty_cells {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {![report::is_physical $inst]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  set missing {}
  foreach master [lsort [dict keys $masters]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend missing $master
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] cells of the layout have no timing view in the libraries read: $missing"
  }
  puts "timing views found for all [dict size $masters] cells of the layout"
}

# --- Headers ------------------------------------------------------------------

# Puts lines in front of a file without reading it whole.
proc views::prepend {file lines} {
  set temp $file.part
  set out [open $temp w]
  fconfigure $out -translation binary
  foreach line $lines {
    puts -nonewline $out "$line\n"
  }
  set in [open $file r]
  fconfigure $in -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $temp $file
}

# A Liberty file gets the text as a comment line and as the library's comment.
proc views::stamp_liberty {file text} {
  set channel [open $file r]
  set content [read $channel]
  close $channel
  if {![regsub {\n(\s*)comment : "[^"]*";} $content "\n\\1comment : \"$text\";" content]} {
    error "no library comment in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel "/* $text */\n$content"
  close $channel
}

# Writes the block's leakage at the corner loaded, from the timer's power
# report in watts, into the cell of a timing model as cell_leakage_power, in
# the model's leakage unit of 1 pW, after the cell's area.
proc views::add_leakage {file cell} {
  with_output_to_variable text {report_power -digits 9}
  if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts] || ![string is double -strict $watts]} {
    error "no total leakage in the power report"
  }
  set channel [open $file r]
  set content [read $channel]
  close $channel
  if {![regexp {leakage_power_unit : 1pW;} $content]} {
    error "the leakage unit of $file is not 1 pW"
  }
  set value [format "%.1f" [expr {$watts * 1e12}]]
  set head  [string first "cell (\"$cell\")" $content]
  set area  [string first "area :" $content $head]
  set end   [string first ";" $content $area]
  if {$head < 0 || $area < 0 || $end < 0} {
    error "no cell $cell with an area in $file"
  }
  set line_start [expr {[string last "\n" $content $area] + 1}]
  set indent [string range $content $line_start [expr {$area - 1}]]
  set content [string replace $content $end $end ";\n${indent}cell_leakage_power : $value;"]
  set channel [open $file w]
  puts -nonewline $channel $content
  close $channel
  return $value
}

# --- Parasitics ---------------------------------------------------------------

# The kit's rules file is named on each call: set_wire_rc and setRC.tcl set
# only the estimates, and extraction has one model of the rules whatever
# corner is asked, so the SPEF is the same for every corner of one kit.
# The timer takes the file as written, read back.
proc views::extract_spef {file header} {
  extract_parasitics -ext_model_file [kit::rcx_file]
  write_spef $file
  prepend $file [lmap line $header {string cat "// " $line}]
  read_spef $file
}

# --- Constraints for the timing model -----------------------------------------

# The commands of an SDC text, each with its continuation lines.
proc views::sdc_commands {text} {
  set commands {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      lappend commands $command
      set command ""
    }
  }
  if {[string trim $command] ne ""} {
    lappend commands $command
  }
  return $commands
}

# Port names of the [get_ports ...] arguments of one command.
proc views::sdc_ports {command} {
  set ports {}
  foreach {- argument} [regexp -all -inline {\[get_ports\s+([^\]]*)\]} $command] {
    lappend ports {*}[string map {"{" "" "}" ""} $argument]
  }
  return $ports
}

# write_timing_model would count a clock port's driving cell into every arc,
# and the top times its own clock drivers. The copy of the SDC leaves out each
# set_driving_cell on clock ports only, that is, ports of a create_clock; a
# command that mixes clock and data ports stops it, and so does an SDC that
# has no such command to leave out.
proc views::write_model_sdc {in out script} {
  set channel [open $in r]
  set text [read $channel]
  close $channel

  set commands [sdc_commands $text]
  set clock_ports {}
  foreach command $commands {
    if {[regexp {^\s*create_clock\M} $command]} {
      lappend clock_ports {*}[sdc_ports $command]
    }
  }
  if {[llength $clock_ports] == 0} {
    error "$in creates no clock on a port"
  }

  set kept {}
  set dropped 0
  foreach command $commands {
    if {[regexp {^\s*set_driving_cell\M} $command]} {
      set ports [sdc_ports $command]
      set clocks {}
      foreach port $ports {
        if {$port in $clock_ports} {
          lappend clocks $port
        }
      }
      if {[llength $clocks] > 0 && [llength $clocks] == [llength $ports]} {
        append kept "# left out for the timing model: [string trim $command]\n"
        incr dropped
        continue
      }
      if {[llength $clocks] > 0} {
        error "$in: a set_driving_cell names clock ports $clocks with data ports; give the clock ports their own"
      }
    }
    append kept $command
  }
  if {$dropped == 0} {
    error "$in sets no driving cell on its clock ports [lsort -unique $clock_ports]; check what the timing model should leave out"
  }

  set channel [open $out w]
  puts $channel "# generated by $script from $in for write_timing_model:"
  puts $channel "# the clock ports' driving cell is left out, since the top times its own"
  puts -nonewline $channel $kept
  close $channel
}

# --- Netlists and abstract ----------------------------------------------------

# Masters of the physical-only instances (taps, fill, decap) of the block.
proc views::physical_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[report::is_physical $inst]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $masters]
}

# Physical-only instances are left out; with supplies, their connections too.
proc views::write_netlist {block file supplies header} {
  set physical [physical_masters $block]
  puts "netlist $file leaves out [llength $physical] physical masters: $physical"
  if {$supplies} {
    write_verilog -include_pwr_gnd -remove_cells $physical $file
  } else {
    write_verilog -remove_cells $physical $file
  }
  prepend $file [lmap line $header {string cat "// " $line}]
}

# A supply that is a special net without a port would be declared a wire by
# write_verilog: each such net gets a port in this session only, for the
# netlist with supplies; the database is not written. The abstract must come
# before: write_abstract_lef takes a supply pin's shapes from the special
# wiring only while the net has no port.
proc views::add_supply_ports {block} {
  set names {}
  set supplies 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![$net isSpecial]} {
      continue
    }
    incr supplies
    if {[$block findBTerm [$net getName]] ne "NULL"} {
      continue
    }
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType $type
    lappend names [$net getName]
  }
  if {$supplies == 0} {
    error "the layout has no supply net"
  }
  if {[llength $names] > 0} {
    puts "supply ports added for the netlist: $names"
  }
  return $names
}

# The abstract's supply pins are the supply straps of the top layer alone,
# where the chip's bumps land: each supply net gets a port in this session,
# with a pin over each of its straps on that layer. Without it the abstract
# would carry the whole grid, every layer and via, as pin shapes.
proc views::add_top_supply_pins {block layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no layer $layer"
  }
  set pinned 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set bpin [odb::dbBPin_create $bterm]
    set boxes 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        odb::dbBox_create $bpin $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr boxes
      }
    }
    if {$boxes == 0} {
      error "supply net [$net getName] has no strap on $layer"
    }
    $bpin setPlacementStatus FIRM
    incr pinned
  }
  if {$pinned == 0} {
    error "the layout has no supply net"
  }
}

proc views::write_abstract {file header} {
  write_abstract_lef -bloat_occupied_layers $file
  prepend $file [lmap line $header {string cat "# " $line}]
}

# --- Constraints of a mode ----------------------------------------------------

# With several corners loaded, write_sdc names the first corner's library in
# each set_driving_cell. The cell has the same name in every corner's
# library, so the name is dropped, as the constraints have it.
proc views::write_mode_sdc {file header} {
  write_sdc $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  set channel [open $file w]
  foreach line $header {
    puts $channel "# $line"
  }
  puts -nonewline $channel $text
  close $channel
  puts "$file: library names taken off $count set_driving_cell commands"
}

# --- Timing -------------------------------------------------------------------

# Worst setup and hold slack of the session's one scene, for the log.
proc views::slack_summary {} {
  return [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
