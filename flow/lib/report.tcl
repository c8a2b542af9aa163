# ------------------------------------------------------------------------------
# report.tcl - cell attribution, area and threshold mix
# ------------------------------------------------------------------------------

namespace eval report {}

# --- Cell classes -------------------------------------------------------------

proc report::is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc report::is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc report::area_um2 {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Threshold flavour of a standard cell from its name suffix.
proc report::flavour {inst} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return ""
}

# --- Units --------------------------------------------------------------------

# First level of a flat name without indexes: g_lane[3].u_lane.sum gives g_lane.
proc report::unit_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[string first . $name] < 0} {
    return top
  }
  regsub {\[[^]]*\]} [lindex [split $name .] 0] {} unit
  return $unit
}

# Synthesis names registers, memories and instantiated cells after the RTL and
# numbers the logic (_123_). Each logic cell is given the unit of the nearest
# named cell that it feeds, by a breadth-first search back from those cells.
proc report::cell_units {block} {
  set driver [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        dict set driver [$net getName] $inst
      }
    }
  }

  set units [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^_[0-9]+_$} $name]} {
      dict set units $name [unit_of_name $name]
      lappend front $inst
    }
  }

  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set unit [dict get $units [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set net_name [$net getName]
        if {![dict exists $driver $net_name]} {
          continue
        }
        set source [dict get $driver $net_name]
        set source_name [$source getName]
        if {![dict exists $units $source_name]} {
          dict set units $source_name $unit
          lappend next $source
        }
      }
    }
    set front $next
  }

  foreach inst [$block getInsts] {
    if {![is_physical $inst] && ![dict exists $units [$inst getName]]} {
      dict set units [$inst getName] top
    }
  }
  return $units
}

# --- Tables -------------------------------------------------------------------

proc report::units_table {block units} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $units $name]} {
      continue
    }
    set unit [dict get $units $name]
    dict incr rows $unit.cells
    if {[is_macro $inst]} {
      dict incr rows $unit.macros
    } else {
      dict set rows $unit.area [expr {[dict_value $rows $unit.area] + [area_um2 $inst]}]
      if {[[$inst getMaster] isSequential]} {
        dict incr rows $unit.registers
      }
    }
    dict set seen $unit 1
  }
  set text [format "%-20s %8s %10s %7s %12s" unit cells registers macros "area um2"]
  set total_cells 0
  set total_area 0.0
  foreach unit [lsort [dict keys $seen]] {
    set cells [dict_value $rows $unit.cells]
    set area  [dict_value $rows $unit.area]
    append text "\n" [format "%-20s %8d %10d %7d %12.1f" $unit $cells \
      [dict_value $rows $unit.registers] [dict_value $rows $unit.macros] $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
  append text "\n" [format "%-20s %8d %10s %7s %12.1f" total $total_cells "" "" $total_area]
  return $text
}

proc report::dict_value {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0
}

# Standard cells by flavour, without taps and fill; the share counts cells.
proc report::flavour_table {block banned_patterns} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set banned 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical $inst]} {
      continue
    }
    incr cells
    set flavour [flavour $inst]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
    foreach pattern $banned_patterns {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr banned
        break
      }
    }
  }
  set text [format "%-28s %8s %8s" flavour cells share]
  foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    append text "\n" [format "%-28s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  append text "\n" [format "%-28s %8d %7.1f%%" "banned by the kit update" $banned [expr {100.0 * $banned / max($cells, 1)}]]
  append text "\n" [format "%-28s %8d" "standard cells" $cells]
  return [list $text [expr {double([dict get $counts SLVT]) / max($cells, 1)}]]
}

# --- Timing -------------------------------------------------------------------

# Worst and total slack of setup and hold in each scene, in ps.
proc report::scene_slacks {} {
  set text [format "%-10s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [lsort [lmap scene [sta::scenes] {$scene name}]] {
    append text "\n" [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  return $text
}
