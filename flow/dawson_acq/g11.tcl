# ------------------------------------------------------------------------------
# g11.tcl - settings of the 1.1 GHz speed grade
# ------------------------------------------------------------------------------

# Sourced at the end of setup.tcl when GRADE is g11. The grade is built from
# synthesis on the updated kit (PLATFORM_DIR) at clk_core 0.908 ns, in the
# outline of release 1.0.

# --- Cells not to use ---------------------------------------------------------

foreach pattern $banned_by_update {
  dict set dont_use $pattern "banned by the kit update, on which the grade is built"
}

# --- RTL ----------------------------------------------------------------------

# The grade's RTL: parallel-prefix carries in both combiner stages.
set rtl_defines {ACQ_G11=1}

# --- Repair -------------------------------------------------------------------

# Sign-off extraction read hold at a replica memory's data input 6 ps below
# the flow's (-0.7 ps against +5.6 ps, run g11_try1), so the routed repair
# brings every end below 10 ps at FF up to 10 ps.
set eco_hold_below 10.0

# --- Outline ------------------------------------------------------------------

# Core of the released 115.992 x 230.580 um die, inside the same margin.
set fixed_core           {113.832 228.420}
set utilization          0.60
set utilization_bound    max
set region_density_limit 0.68
