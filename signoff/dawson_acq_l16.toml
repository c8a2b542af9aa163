# ==============================================================================
# dawson_acq_l16.toml  Sign-off configuration of the 16-lane derivative
# ==============================================================================
# The derivative (make l16, flow/dawson_acq/l16.tcl) is release 1.0's RTL at
# 16 lanes and 34 scan chains, chosen by the defines that design_l16.json
# sets, built from synthesis on the updated kit, a copy of the installed one
# that make kit writes under build/kit/asap7_update, at release 1.0's clocks
# and constraints in an outline of its own.

include = ["signoff/dawson_acq_l16.limits.toml", "signoff/dawson_acq.common.toml",
           "signoff/dawson_acq_l16.supply.toml"]
name    = "dawson_acq_l16"

design = "design_l16.json"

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
layout = "build/dawson_acq_l16"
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
# make l16-views writes them from the derivative's final database with the
# updated kit; the copies under views/l16/ are committed and must equal the
# ones just built.
[[rebuilt]]
committed = "views/l16/dawson_acq.lef"
built     = "$layout/views/dawson_acq.lef"

[[rebuilt]]
committed = "views/l16/dawson_acq_*.lib"
built     = "$layout/views/dawson_acq_*.lib"

[[rebuilt]]
committed = "views/l16/dawson_acq_*.sdc"
built     = "$layout/views/dawson_acq_*.sdc"
