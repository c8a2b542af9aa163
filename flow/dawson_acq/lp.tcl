# ------------------------------------------------------------------------------
# lp.tcl - settings of the low-power revision
# ------------------------------------------------------------------------------

# Sourced at the end of setup.tcl when GRADE is lp. The revision is release
# 1.0's block at 20 lanes with each memory clock pin behind a clock gate of
# its own, built from synthesis on the updated kit (PLATFORM_DIR) at release
# 1.0's clocks, in the outline of release 1.0.

# --- Cells not to use ---------------------------------------------------------

foreach pattern $banned_by_update {
  dict set dont_use $pattern "banned by the kit update, on which the low-power revision is built"
}

# --- RTL ----------------------------------------------------------------------

# The revision's RTL: a clock gate in each memory wrapper, one per clock pin.
set rtl_defines {ACQ_LP=1}

# --- Repair -------------------------------------------------------------------

# The routed repair's hold margin by class of end, in ps at FF: 10 ps at
# sign-off plus the largest drop from the flow's extraction to sign-off's
# that the class showed (doc/plan.rst, "Hold margins of the low-power
# revision"). Registers and output ports: 12.8 ps, from the register ends
# next to the floor in runs lp-rec (2.0 ps) and lp-hold1 (2.8 ps). The
# memories whose gated clock hangs far from its net's driver (COH1, REP0,
# REP1) read 5 to 8 ps lower at sign-off on every input: 18.0 ps. The other
# memories, up to 4.5 ps lower: 14.5 ps.
set eco_hold_below 12.8
set eco_hold_classes {
  {COH1 inputs}    18.0
  {REP0 inputs}    18.0
  {REP1 inputs}    18.0
  {COH0 inputs}    14.5
  {COH2 inputs}    14.5
  {COH3 inputs}    14.5
  {NC0 inputs}     14.5
  {NC1 inputs}     14.5
  {SNAP0 inputs}   14.5
  {SNAP1 inputs}   14.5
}

# The first round's buffers are judged on estimated wires, and routed they
# left ends up to 3 ps below the margin in lp-rec (COH0's inputs at 12.0 ps
# against 15.0): a second round repairs on the routed, extracted wires.
set eco_hold_rounds 2

# The hold repairs behind the tree and after global route keep 100 ps of
# setup slack at each end they pad, as the derivative's do (its run l16-rec2
# against l16-rec): a short path then gets its buffers on its own branch,
# not on the part that it shares with a long one.
set hold_setup_margin 100.0

# --- Outline ------------------------------------------------------------------

# Core of the released 115.992 x 230.580 um die, inside the same margin; the
# revision's few added cells keep starting utilization within 57% and every
# region within release 1.0's 65%.
set fixed_core           {113.832 228.420}
set utilization          0.57
set utilization_bound    max

# --- Views --------------------------------------------------------------------

# The revision's point is its power, so each corner's timing model also
# carries the block's leakage at that corner (cell_leakage_power).
set views_leakage 1
