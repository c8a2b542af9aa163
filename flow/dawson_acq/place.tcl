# ------------------------------------------------------------------------------
# place.tcl - timing-driven placement at the slow corner
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl

stage::begin place

kit::read $setup_corner $flavours $memory_masters
stage::load floorplan
source [kit::rc_file]
set_dont_use [dict keys $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --- Ports --------------------------------------------------------------------

buffer_ports -inputs -outputs

# Repair of the reset's maximum delay would otherwise buffer around rst_n's
# port buffer and leave a reset synchronizer on the bare port.
set_dont_touch [get_nets rst_n]

# --- Placement guide ----------------------------------------------------------

# A configuration may hold some units to a box around the coherent memories,
# across the lanes and spine column, during a first global placement only.
if {[info exists guide_units]} {
  set units [report::cell_units $block]

  set guide_box {}
  foreach inst [$block getInsts] {
    if {[report::is_macro $inst] && [string match $guide_memories [$inst getName]]} {
      set box [query::box [$inst getBBox]]
      if {$guide_box eq ""} {
        set guide_box $box
      } else {
        lassign $guide_box gx0 gy0 gx1 gy1
        lassign $box bx0 by0 bx1 by1
        set guide_box [list [expr {min($gx0, $bx0)}] [expr {min($gy0, $by0)}] \
          [expr {max($gx1, $bx1)}] [expr {max($gy1, $by1)}]]
      }
    }
  }
  lassign [query::box [lindex [[$block findRegion lanes_spine] getBoundaries] 0]] spine_x0 - spine_x1
  lassign $guide_box - gy0 - gy1
  set guide_mid [expr {($gy0 + $gy1) / 2.0}]
  set guide_box [list $spine_x0 [expr {$guide_mid - $guide_height / 2.0}] \
    $spine_x1 [expr {$guide_mid + $guide_height / 2.0}]]

  set guide_region [odb::dbRegion_create $block guide]
  $guide_region setRegionType EXCLUSIVE
  odb::dbBox_create $guide_region {*}[lmap value $guide_box {ord::microns_to_dbu $value}]
  set guide_group [odb::dbGroup_create $guide_region guide]
  set guide_cells 0
  set guide_area  0.0
  foreach inst [$block getInsts] {
    if {[report::is_macro $inst] || [report::is_physical $inst]} {
      continue
    }
    set name [$inst getName]
    if {[dict get $units $name] in $guide_units || [query::first_match $name [list guide $guide_registers] ""] ne ""} {
      $guide_group addInst $inst
      incr guide_cells
      set guide_area [expr {$guide_area + [report::area_um2 $inst]}]
    }
  }
  stage::report_file guide.rpt [format "%-24s %s um\n%-24s %d, %.1f um2" \
    "box" [format "%.2f %.2f %.2f %.2f" {*}$guide_box] "cells held" $guide_cells $guide_area]
}

# --- Global placement ---------------------------------------------------------

global_placement -timing_driven -density $place_density

# The guide's box is a blockage to the other cells, which a second, incremental
# global placement from these places lets back in.
if {[info exists guide_units]} {
  odb::dbGroup_destroy $guide_group
  odb::dbRegion_destroy $guide_region
  global_placement -timing_driven -incremental -density $place_density
}

# --- Electrical repair --------------------------------------------------------

estimate_parasitics -placement
repair_design

# --- Detailed placement -------------------------------------------------------

detailed_placement
improve_placement

# Legalizing lengthens some wires past the slew limits: repair once more.
estimate_parasitics -placement
repair_design
detailed_placement -incremental
check_placement -verbose
estimate_parasitics -placement

# --- Reports ------------------------------------------------------------------

set paths_file [file join [stage::dir place] paths.rpt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $paths_file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > [file join [stage::dir place] endpoints.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join [stage::dir place] electrical.rpt]

set summary [format "%-28s %10.3f ps" "worst setup slack" [sta::worst_slack -max]]
append summary "\n" [format "%-28s %10.3f ps" "total negative slack" [sta::total_negative_slack -max]]
stage::report_file timing.rpt $summary

lassign [report::flavour_table $block $banned_by_update] flavour_text slvt_share
stage::report_file flavours.rpt $flavour_text

source flow/scripts/utilization.tcl
source flow/dawson_acq/report_density.tcl

stage::save
