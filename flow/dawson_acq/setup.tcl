# ------------------------------------------------------------------------------
# setup.tcl - dawson_acq settings shared by every stage
# ------------------------------------------------------------------------------

# --- Libraries ----------------------------------------------------------------

# The first flavour gives the registers, taps and tie cells.
set flavours          {LVT RVT SLVT}
set primary_flavour   [lindex $flavours 0]
set setup_corner      SS
set hold_corner       FF
set slvt_share_limit  0.25

# --- Memories -----------------------------------------------------------------

# role            master              owner pattern     count
set memory_roles {
  snapshot        {fakeram7_2048x39   *replay*          2}
  replica         {fakeram_256x64     *code*            2}
  coherent        {fakeregfile_32x46  *coherent*        4}
  noncoherent     {fakeram_256x128    *noncoherent*     2}
}
set memory_masters {}
dict for {role entry} $memory_roles {
  lappend memory_masters [lindex $entry 0]
}

# --- Cells not to use ---------------------------------------------------------

# pattern                      reason
set dont_use {
  DFFHQx4_ASAP7_75t_*          "Q-output flop without a scan twin: registers must map to DFFHQN, which swaps to SDFH"
  DFFASRHQNx1_ASAP7_75t_*      "asynchronous set and reset without a scan twin; every reset of the design is synchronous"
  HB*xp67_ASAP7_75t_*          "delay cells, kept for hold repair after the clock tree; as buffers they only slow paths"
}
foreach flavour [lrange $flavours 1 end] {
  foreach register {DFFHQN SDFH} {
    dict set dont_use ${register}*_ASAP7_75t_[kit::tag $flavour] \
      "registers stay in the primary flavour, so clock-to-output and hold are alike for the tree"
  }
}

# Scan flops come from the swap after the floorplan, never from synthesis.
set dont_use_synthesis {
  SDFH*_ASAP7_75t_*            "scan flops are placed by the swap; synthesis would use them as enable flops"
  SDFL*_ASAP7_75t_*            "falling-edge scan flops; the design has no falling-edge registers"
}

# The platform's own list bars every xp strength. Here only the HB delay cells
# among them are barred: INV, NAND, NOR, XOR, XNOR, HA, MAJI and every AOI and
# OAI at xp strength stay usable. That includes the xp33 AOI22, AOI31, OAI22,
# OAI31, A2O1A1I and O2A1O1I, which the kit update bans: the update's change
# replaces them, and the reports count them.
set banned_by_update {
  AOI22xp33_ASAP7_75t_*  AOI31xp33_ASAP7_75t_*  OAI22xp33_ASAP7_75t_*
  OAI31xp33_ASAP7_75t_*  A2O1A1Ixp33_ASAP7_75t_*  O2A1O1Ixp33_ASAP7_75t_*
}

# --- Scan ---------------------------------------------------------------------

# DFFHQNxN and SDFHxN both drive QN, so the swap keeps each register's polarity.
set scan_swap {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
}
set scan_enable_port  scan_en

# Chains are stitched by location after placement, one clock domain each.
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_clocks       {clk_core clk_cfg clk_fe}
set spare_chain_clock clk_core
set chain_length      400
set scan_port_buffer  BUFx2

# The scan enable's leaf buffers, one for each tile of this size: a tile
# holds about 60 scan flops where the lanes are densest.
set scan_enable_leaf_buffer BUFx4
set scan_enable_tile        7.0

# Flops kept off both ends of a chain. A first stage at the end would also
# drive a scan output, which the crossing rules forbid; a FIFO entry there
# would put the scan output under the entries' bound of one clk_core period.
set chain_end_exclusions {
  *sync*.stage0*
  *.u_fifo.entries*
}

# --- Outline ------------------------------------------------------------------

# The outline is fixed at RTL freeze: the core that this utilization gave
# for the frozen RTL at 20 lanes, inside the die of 115.992 x 230.580 um that
# the specification's limits name. Release 1.0 keeps its starting
# utilization within 0.01 of this target (bound: target); a grade in the
# same outline stays below its own (bound: max).
set fixed_core        {113.832 228.420}
set utilization       0.56
set utilization_bound target
set aspect_ratio      2.0
set core_margin       1.08
set macro_halo_x      0.54
set macro_halo_y      0.27
set tap_distance      25

# --- Macro placement ----------------------------------------------------------

set snapshot_channel  11.0
set front_end_band    12.0
set result_gap        12.0
set coherent_gap      10.0

# --- Units and regions --------------------------------------------------------

# Units are the top-level instances, indexes dropped; the first pattern that
# matches names the region.
# region            unit patterns
set region_units {
  snapshot_channel  {*capture* *replay* *sequencer*}
  north_west        {*code*}
  east              {*noncoherent* *peaks* *regs*}
  lanes_spine       {*lane* *dump* *combiner* *coherent* *nco*}
}
set region_density_limit 0.65

# --- Pins ---------------------------------------------------------------------

# side              port patterns
set pin_sides {
  west              {fe_* clk_fe}
  north_middle      {clk_core clk_cfg rst_n}
  north_east        {s_axi_* irq}
  east              {res_*}
  south             {scan_*}
}
set pin_hor_layer     M4
set pin_ver_layer     M5

# --- Clock trees --------------------------------------------------------------

# A buffer at the clk_core pin drives the trunk down the spine to a buffer at
# mid-height, between the coherent memories, where the tree builder starts.
# Nets that reach no register pin, trunk and upper levels, route on M6 and M7
# with double width and spacing.
set trunk_buffer      BUFx16f
set trunk_layers      M6-M7
set trunk_rule        clock_trunk
set clock_buffers     {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_root_buffer BUFx24

# Sign-off holds clock pins to 60 ps of slew at the typical corner; the flow
# checks 60 ps at the slow corner, memory clock pins included, and builds the
# tree to 50 ps there because routing added up to 8 ps over the tree's
# estimate on some leaves. A
# memory's clock pin takes 25 fF, fifty times a flop's, so each memory gets
# a strong leaf buffer of its own.
set clock_sink_slew   50.0
set clock_slew_limit  60.0
set memory_buffer     BUFx16f

# clk_cfg's small tree is delayed at its root, a buffer at a time, until its
# mean latency meets clk_core's; the two are timed together.
set matched_clocks    {clk_core clk_cfg}
set latency_match     20.0
set delay_buffer      BUFx4

# --- Repair -------------------------------------------------------------------

# Hold margins against the sign-off extraction: larger on estimated wires.
set hold_margin       10.0
set routed_hold_margin 5.0

# Setup slack, in ps, that the hold repairs behind the tree and after global
# route leave at each end they pad (stage::repair_hold); 0 spends it all.
set hold_setup_margin  0.0

# The routed repair (eco.tcl) repairs hold where an end's slack lies below
# this, in ps, up to the larger of it and routed_hold_margin.
set eco_hold_below    0.0

# Classes of ends (flow/lib/end_classes.tcl; memory inputs only, such as
# {COH1 inputs}) whose routed repair margin lies above eco_hold_below, with
# that margin in ps; none by default.
set eco_hold_classes  {}

# Rounds of the routed hold repair: each after the first repairs again on
# the wires that the round before routed and extracted.
set eco_hold_rounds   1

# Slew and load targets on estimated wires, in percent of each limit kept in
# hand: the routed wires of the scan enable's tree added up to 9 ps over the
# 320 ps limit at SS where the tree had been built with no margin.
set placed_slew_margin 20
set placed_cap_margin  20

# --- Routing ------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# The dump bus: nets from the lanes into the dump and combiner units, on the
# layers that the kit update raises least.
set dump_bus_from     {g_lane}
set dump_bus_to       {u_dump u_combiner}
set dump_bus_layers   M4-M7

# --- Finish -------------------------------------------------------------------

# The kit has no layouts of its memories, so they stay empty cells in the GDS
# and sign-off takes them as black boxes by their LEF.
set filler_cells      {FILLERxp5 FILLER}
set gds_allow_empty   {fake.*}

# --- Placement ----------------------------------------------------------------

set place_density     0.62

# --- Synthesis ----------------------------------------------------------------

# RTL defines and layout estimate figures of synthesis; a speed grade sets its own.
set rtl_defines       {}
set synthesis_figures {pin_price 0}

# --- Speed grade --------------------------------------------------------------

# A speed grade's settings follow, from flow/dawson_acq/GRADE.tcl.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join flow dawson_acq $::env(GRADE).tcl]
}
