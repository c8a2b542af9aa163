# ------------------------------------------------------------------------------
# query.tcl - finding macros and measuring boxes in microns
# ------------------------------------------------------------------------------

namespace eval query {}

proc query::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc query::um {value} {
  return [expr {double($value) / [dbu]}]
}

# Instances of a master under an owner pattern, in name order; the count must
# match, so a renamed hierarchy stops the flow instead of misplacing a macro.
proc query::macros {master owner count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $owner $name]} {
      lappend found [list $name $inst]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master under $owner, expected $count"
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Key of the first entry of a {key patterns ..} table whose pattern matches.
proc query::first_match {name table default} {
  foreach {key patterns} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $key
      }
    }
  }
  return $default
}

# Box of an instance, core or region as {x0 y0 x1 y1} in microns.
proc query::box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc query::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc query::grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Signal nets driven from one unit that reach another: from and to are lists
# of unit names (report::cell_units gives each instance its unit).
proc query::unit_nets {block units from to} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_unit ""
    set load_units {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $units $name]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver_unit [dict get $units $name]
      } else {
        lappend load_units [dict get $units $name]
      }
    }
    if {$driver_unit ni $from} {
      continue
    }
    foreach unit $load_units {
      if {$unit in $to} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
