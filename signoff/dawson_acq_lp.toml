# ==============================================================================
# dawson_acq_lp.toml  Sign-off configuration of the low-power revision
# ==============================================================================
# The low-power revision (make lp, flow/dawson_acq/lp.tcl) is release 1.0's
# block at 20 lanes and 39 scan chains with each memory clock pin behind a
# clock gate of its own, built from synthesis on the updated kit, a copy of
# the installed one that make kit writes under build/kit/asap7_update, at
# release 1.0's clocks and constraints in release 1.0's outline. Its RTL is
# release 1.0's with the define ACQ_LP, which design_lp.json sets.

include = ["signoff/dawson_acq_lp.limits.toml", "signoff/dawson_acq.common.toml",
           "signoff/dawson_acq.supply.toml"]
name    = "dawson_acq_lp"

design = "design_lp.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[vars]
layout = "build/dawson_acq_lp"
kit    = "build/kit/asap7_update"

[files]
synth = "$layout/synth/synth.v"
def   = "$layout/finish/finish.def"
gds   = "$layout/finish/finish.gds"

# ------------------------------------------------------------------------------
# Corners of the updated kit
# ------------------------------------------------------------------------------
[[corner]]
name      = "SS"
role      = "slow"
rcx       = "$kit/rcx_patterns.rules"
lib       = [
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
]

[[corner]]
name      = "TT"
role      = "typical"
rcx       = "$kit/rcx_patterns.rules"
lib       = [
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
]

[[corner]]
name      = "FF"
role      = "fast"
rcx       = "$kit/rcx_patterns.rules"
lib       = [
    "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
    "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make lp-views writes them from the revision's final database with the
# updated kit; the copies under views/lp/ are committed and must equal the
# ones just built.
[[rebuilt]]
committed = "views/lp/dawson_acq.lef"
built     = "$layout/views/dawson_acq.lef"

[[rebuilt]]
committed = "views/lp/dawson_acq_*.lib"
built     = "$layout/views/dawson_acq_*.lib"

[[rebuilt]]
committed = "views/lp/dawson_acq_*.sdc"
built     = "$layout/views/dawson_acq_*.sdc"
