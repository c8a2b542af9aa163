# ------------------------------------------------------------------------------
# l16.tcl - settings of the 16-lane derivative
# ------------------------------------------------------------------------------

# Sourced at the end of setup.tcl when GRADE is l16. The derivative is built
# from synthesis on the updated kit (PLATFORM_DIR) at release 1.0's clocks, in
# its own outline at the specification's starting utilization.

# --- Cells not to use ---------------------------------------------------------

foreach pattern $banned_by_update {
  dict set dont_use $pattern "banned by the kit update, on which the derivative is built"
}

# --- RTL ----------------------------------------------------------------------

# Lane and scan chain counts of the derivative; make passes the same values.
set rtl_defines {ACQ_LANES=16 ACQ_SCAN_CHAINS=34}

# --- Repair -------------------------------------------------------------------

# On the updated kit, sign-off extraction read hold at a replica memory's data
# input 6 ps below the flow's (the 1.1 GHz grade's run g11_try1), so the
# routed repair brings every end below 10 ps at FF up to 10 ps.
set eco_hold_below 10.0

# The hold repairs behind the tree and after global route pad a short path
# where it ends. In l16-rec they padded u_sequencer.doppler_next[23] behind
# the cell where the load of cfg_doppler_start[23] joins the sequencer's long
# path, so that the long path carried three hold buffers (113 ps at SS) and
# its class was the worst (+24.4 ps). With a setup margin of 100 ps they add
# no delay where an end would keep less setup slack than that, so the short
# path gets its buffers on its own branch, where some 700 ps are free; the
# few ends that this leaves below the hold margin behind the tree are
# brought up after global route and by the routed repair.
set hold_setup_margin 100.0

# --- Placement guide ----------------------------------------------------------

# In the first placement a third of the combiner's cells went into the
# snapshot channel, and a carry chain of its first stage crossed SNAP1 (+33.5
# ps at SS, the worst class). Global placement holds the combiner, its input
# register and the coherent adders to a box across the spine, 54 um high
# around the coherent memories: about 50% of its free area.
set guide_units     {u_combiner u_coherent}
set guide_registers {u_dump.comb_*}
set guide_memories  {u_coherent.*}
set guide_height    54.0

# --- Outline ------------------------------------------------------------------

# Fixed at the derivative's freeze: the core that the utilization rule gave for
# its first synthesis (7,061.9 um2 of cells with scan flops at 56%), whose
# least height binds. Die 110.808 x 223.020 um.
set fixed_core {108.648 220.860}
