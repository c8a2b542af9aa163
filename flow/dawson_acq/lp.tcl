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

# On the updated kit, sign-off extraction read hold at a replica memory's data
# input 6 ps below the flow's (the 1.1 GHz grade's run g11_try1), and in the
# revision's first pass (run lp-pass1) at a coherent memory's write data 6.5
# ps below (+4.5 ps against the flow's +11.0 ps at FF), where the memory's
# gated clock arrives up to 30 ps after its registers. The routed repair
# brings every end below 15 ps at FF up to 15 ps.
set eco_hold_below 15.0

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
