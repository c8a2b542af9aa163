# ==============================================================================
# dawson_acq_eco.toml  Sign-off configuration of the kit update's ECO
# ==============================================================================
# The ECO (make eco, flow/dawson_acq/eco.tcl with ECO_ROUND=kit) starts from
# the frozen routed database and moves it to the updated kit, a copy of the
# installed one that make kit writes under build/kit/asap7_update
# (flow/scripts/kit_update.py). Every target of the specification holds
# under the updated kit: the same locked limits, the same design settings,
# and the corners below, whose Liberty and extraction rules are the copy's.

# What the ECO keeps of the frozen database, the [frozen] table, is in
# dawson_acq_eco.frozen.toml, whose list of registers is generated.
include = ["signoff/dawson_acq.limits.toml", "signoff/dawson_acq.common.toml",
           "signoff/dawson_acq.supply.toml", "signoff/dawson_acq_eco.frozen.toml"]
name    = "dawson_acq-eco"

design = "design.json"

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
frozen = "build/dawson_acq"
layout = "build/dawson_acq_eco"
kit    = "build/kit/asap7_update"

# Equivalence is to the frozen routed netlist, not to a new synthesis.
[files]
synth = "$frozen/finish/finish.v"
def   = "$layout/finish/finish.def"
gds   = "$layout/finish/finish.gds"

# ------------------------------------------------------------------------------
# Corners of the updated kit
# ------------------------------------------------------------------------------
# The banned cells' own Liberty views (lib/banned, marked dont_use) are read
# only so that the frozen netlist, which holds them, has a function for
# equivalence; the ECO's netlist holds none (make eco counts them: 0).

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
extra_lib = ["$kit/lib/banned/asap7sc7p5t_*VT_SS_nldm_211120_banned.lib"]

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
extra_lib = ["$kit/lib/banned/asap7sc7p5t_*VT_TT_nldm_211120_banned.lib"]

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
extra_lib = ["$kit/lib/banned/asap7sc7p5t_*VT_FF_nldm_211120_banned.lib"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make eco-views writes them from the ECO's final database with the updated
# kit; the copies under views/eco/ are committed and must equal the ones just
# built.
[[rebuilt]]
committed = "views/eco/dawson_acq.lef"
built     = "$layout/views/dawson_acq.lef"

[[rebuilt]]
committed = "views/eco/dawson_acq_*.lib"
built     = "$layout/views/dawson_acq_*.lib"

[[rebuilt]]
committed = "views/eco/dawson_acq_*.sdc"
built     = "$layout/views/dawson_acq_*.sdc"
