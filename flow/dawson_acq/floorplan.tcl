# ------------------------------------------------------------------------------
# floorplan.tcl - outline, memories, pins, taps and power grid
# ------------------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl

stage::begin floorplan

kit::read $setup_corner $flavours $memory_masters
read_verilog [file join [stage::dir synth] synth.v]
link_design [stage::setting DESIGN]

set block [ord::get_db_block]
set db    [ord::get_db]

# --- Scan flops ---------------------------------------------------------------

# The constraints are read after the swap, which would drop exceptions that
# name pins of the replaced registers.
source flow/dawson_acq/scan_swap.tcl
read_sdc [stage::setting SDC_FILE]

# --- Outline ------------------------------------------------------------------

# Standard-cell area with the scan flops over the core less the memories.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    set macro_area [expr {$macro_area + [report::area_um2 $inst]}]
  } else {
    set cell_area [expr {$cell_area + [report::area_um2 $inst]}]
  }
}

set site        [[$db findMaster [kit::cell TAPCELL $primary_flavour]] getSite]
set site_width  [query::um [$site getWidth]]
set row_height  [query::um [$site getHeight]]

# The west column stacks a snapshot memory, the front-end band and a replica
# memory, which sets the least core height; a small netlist gets a narrower
# core rather than a shorter one.
foreach role {snapshot replica} {
  lassign [dict get $memory_roles $role] master
  set master_db [$db findMaster $master]
  dict set size $role [list [query::um [$master_db getWidth]] [query::um [$master_db getHeight]]]
}
set least_height [expr {[lindex [dict get $size snapshot] 1] + $front_end_band + [lindex [dict get $size replica] 1]}]

# Width on two sites, so that the M1 tracks keep their place in every row;
# height on two rows, so that both edges end on a ground rail.
set core_area   [expr {$cell_area / $utilization + $macro_area}]
set x_step      [expr {2 * $site_width}]
set y_step      [expr {2 * $row_height}]
set core_height [expr {max(sqrt($core_area * $aspect_ratio), $least_height)}]
set core_height [expr {ceil($core_height / $y_step - 1e-6) * $y_step}]
set core_width  [expr {round($core_area / $core_height / $x_step) * $x_step}]
# A fixed outline (release 1.0's from its freeze, kept by the grade and the
# revision, or the derivative's own) replaces the computed one.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit::site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [kit::tracks_file]

set outline [format "%-36s %10.1f um2" "standard cells with scan flops" $cell_area]
append outline "\n" [format "%-36s %10.1f um2" "memories" $macro_area]
append outline "\n" [format "%-36s %10.3f" "utilization target" $utilization]
append outline "\n" [format "%-36s %10.3f um" "least core height" $least_height]
append outline "\n" [format "%-36s %10.3f x %.3f um" "core" $core_width $core_height]
append outline "\n" [format "%-36s %10.3f x %.3f um" "die" $die_width $die_height]
append outline "\n" [format "%-36s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
append outline "\n" [format "%-36s %10.4f" "utilization reached" \
  [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]
stage::report_file outline.rpt $outline

# --- Memories -----------------------------------------------------------------

lassign [query::box [$block getCoreArea]] x0 y0 x1 y1

dict for {role entry} $memory_roles {
  lassign $entry master owner count
  set master_db [$db findMaster $master]
  dict set size $role [list [query::um [$master_db getWidth]] [query::um [$master_db getHeight]]]
  dict set found $role [query::macros $master $owner $count]
}

# Memory pins sit on the west edge in R0: MY turns them east.
lassign [dict get $size snapshot] snap_w snap_h
lassign [dict get $found snapshot] snap0 snap1
set snap1_x [expr {$x0 + $snap_w + $snapshot_channel}]
set west_x  [expr {$snap1_x + $snap_w}]
set snap_top [expr {$y0 + $snap_h}]
place_macro -macro_name [$snap0 getName] -location [list $x0 $y0]      -orientation MY
place_macro -macro_name [$snap1 getName] -location [list $snap1_x $y0] -orientation R0

# Replica memories at the north edge, facing each other over the code unit.
lassign [dict get $size replica] rep_w rep_h
lassign [dict get $found replica] rep0 rep1
place_macro -macro_name [$rep0 getName] -location [list $x0 [expr {$y1 - $rep_h}]]                 -orientation MY
place_macro -macro_name [$rep1 getName] -location [list [expr {$west_x - $rep_w}] [expr {$y1 - $rep_h}]] -orientation R0

# Noncoherent memories flush east, pins west, with the result stream between.
lassign [dict get $size noncoherent] nc_w nc_h
lassign [dict get $found noncoherent] nc0 nc1
set nc_x [expr {$x1 - $nc_w}]
set nc0_y [expr {$y0 + $nc_h + $result_gap}]
place_macro -macro_name [$nc1 getName] -location [list $nc_x $y0]     -orientation R0
place_macro -macro_name [$nc0 getName] -location [list $nc_x $nc0_y]  -orientation R0

# --- Regions ------------------------------------------------------------------

# Planned area of each region from the units of its cells.
set units [report::cell_units $block]
set planned [dict create]
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    continue
  }
  set region [query::first_match [dict get $units [$inst getName]] $region_units other]
  dict set planned $region [expr {[report::dict_value $planned $region] + [report::area_um2 $inst]}]
}

# Free area of a box: less the memories, as for the utilization target.
proc free_area {box memories} {
  lassign $box bx0 by0 bx1 by1
  set area [expr {($bx1 - $bx0) * ($by1 - $by0)}]
  foreach memory $memories {
    set area [expr {$area - [query::overlap $box $memory]}]
  }
  return $area
}

set placed_memories {}
foreach inst [$block getInsts] {
  if {[report::is_macro $inst] && [$inst isPlaced]} {
    lappend placed_memories [query::box [$inst getBBox]]
  }
}

# The lanes and spine column and the east column share what lies between the
# west column and the east edge; the boundary evens out their densities. The
# coherent memories, placed after, are counted in the lanes column.
lassign [dict get $size coherent] coh_w coh_h
set coh_area   [expr {4 * $coh_w * $coh_h}]
set lanes_area [report::dict_value $planned lanes_spine]
set east_area  [report::dict_value $planned east]
set best       ""
for {set east_x [expr {$west_x + 10.0}]} {$east_x < $nc_x - 2.0} {set east_x [expr {$east_x + $x_step}]} {
  set lanes_free [expr {[free_area [list $west_x $y0 $east_x $y1] $placed_memories] - $coh_area}]
  set east_free  [free_area [list $east_x $y0 $x1 $y1] $placed_memories]
  set spread     [expr {abs($lanes_area / $lanes_free - $east_area / $east_free)}]
  if {$best eq "" || $spread < $best} {
    set best     $spread
    set boundary $east_x
  }
}
set east_x $boundary

set region_boxes [dict create \
  snapshot_channel [list [expr {$x0 + $snap_w}] $y0 $snap1_x $snap_top] \
  north_west       [list $x0 $snap_top $west_x $y1] \
  lanes_spine      [list $west_x $y0 $east_x $y1] \
  east             [list $east_x $y0 $x1 $y1]]

dict for {region box} $region_boxes {
  set region_db [odb::dbRegion_create $block $region]
  lassign $box bx0 by0 bx1 by1
  odb::dbBox_create $region_db [ord::microns_to_dbu $bx0] [ord::microns_to_dbu $by0] \
    [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $by1]
}

# --- Coherent memories --------------------------------------------------------

# Beside the combiner at mid-height, either side of the spine's middle: PRNs 0
# and 1 north, toward NC0, and 2 and 3 south, toward NC1.
set spine_x [expr {($west_x + $east_x) / 2.0}]
set mid_y   [expr {($y0 + $y1) / 2.0}]
set west_coh_x [expr {$spine_x - $coherent_gap / 2.0 - $coh_w}]
set east_coh_x [expr {$spine_x + $coherent_gap / 2.0}]
set north_y [expr {$mid_y + $macro_halo_y}]
set south_y [expr {$mid_y - $macro_halo_y - $coh_h}]
lassign [dict get $found coherent] coh0 coh1 coh2 coh3
place_macro -macro_name [$coh0 getName] -location [list $west_coh_x $north_y] -orientation MY
place_macro -macro_name [$coh1 getName] -location [list $east_coh_x $north_y] -orientation R0
place_macro -macro_name [$coh2 getName] -location [list $west_coh_x $south_y] -orientation MY
place_macro -macro_name [$coh3 getName] -location [list $east_coh_x $south_y] -orientation R0

foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# --- Taps ---------------------------------------------------------------------

set tap [kit::cell TAPCELL $primary_flavour]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# --- Pins ---------------------------------------------------------------------

set die_x1 $die_width
set rep_y0 [lindex [query::box [$rep0 getBBox]] 1]
set nc0_y0 [lindex [query::box [$nc0 getBBox]] 1]

set pin_ranges [dict create \
  west         [format "left:%.2f-%.2f"   [expr {$snap_top + $macro_halo_y}] [expr {$rep_y0 - $macro_halo_y}]] \
  north_middle [format "top:%.2f-%.2f"    [expr {$die_x1 / 2.0 - 3.0}] [expr {$die_x1 / 2.0 + 3.0}]] \
  north_east   [format "top:%.2f-%.2f"    $east_x [expr {$die_x1 - 2.0}]] \
  east         [format "right:%.2f-%.2f"  [expr {$y0 + $nc_h + $macro_halo_y}] [expr {$nc0_y0 - $macro_halo_y}]] \
  south        [format "bottom:%.2f-%.2f" [expr {$west_x + $macro_halo_x}] [expr {$nc_x - $macro_halo_x}]]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [query::first_match [$bterm getName] $pin_sides ""]
  if {$side eq ""} {
    lappend unplaced [$bterm getName]
  } else {
    dict lappend side_pins $side [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
dict for {side names} $side_pins {
  set_io_pin_constraint -pin_names $names -region [dict get $pin_ranges $side]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# --- Power grid ---------------------------------------------------------------

source flow/dawson_acq/pdn.tcl

# --- Starting density ---------------------------------------------------------

source flow/dawson_acq/report_density.tcl

stage::save
