# ==============================================================================
# dawson_acq_g11.toml  Sign-off configuration of the 1.1 GHz speed grade
# ==============================================================================
# The grade (make g11, flow/dawson_acq/g11.tcl) is the block built from
# synthesis on the updated kit, a copy of the installed one that make kit
# writes under build/kit/asap7_update, at clk_core 0.908 ns in the outline of
# release 1.0. Its RTL is release 1.0's with the define ACQ_G11, which
# design_g11.json sets.

include = ["signoff/dawson_acq_g11.limits.toml", "signoff/dawson_acq.common.toml",
           "signoff/dawson_acq.supply.toml"]
name    = "dawson_acq_g11"

design = "design_g11.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g11/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g11/shift.sdc"]

[vars]
layout = "build/dawson_acq_g11"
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
# make g11-views writes them from the grade's final database with the updated
# kit; the copies under views/g11/ are committed and must equal the ones just
# built.
[[rebuilt]]
committed = "views/g11/dawson_acq.lef"
built     = "$layout/views/dawson_acq.lef"

[[rebuilt]]
committed = "views/g11/dawson_acq_*.lib"
built     = "$layout/views/dawson_acq_*.lib"

[[rebuilt]]
committed = "views/g11/dawson_acq_*.sdc"
built     = "$layout/views/dawson_acq_*.sdc"
