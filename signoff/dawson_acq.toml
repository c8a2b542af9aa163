# ==============================================================================
# dawson_acq.toml  Sign-off configuration of the flat block, frozen database
# ==============================================================================

include = ["signoff/dawson_acq.limits.toml", "signoff/dawson_acq.common.toml",
           "signoff/dawson_acq.supply.toml"]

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

# The flow's build folder; -D layout=FOLDER judges another build of it
[vars]
layout = "build/dawson_acq"

[files]
synth = "$layout/synth/synth.v"
def   = "$layout/finish/finish.def"
gds   = "$layout/finish/finish.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views writes them from the final database (flow/views.mk); the copies
# under views/frozen/ are committed and must equal the ones just built.
[[rebuilt]]
committed = "views/frozen/dawson_acq.lef"
built     = "$layout/views/dawson_acq.lef"

[[rebuilt]]
committed = "views/frozen/dawson_acq_*.lib"
built     = "$layout/views/dawson_acq_*.lib"

[[rebuilt]]
committed = "views/frozen/dawson_acq_*.sdc"
built     = "$layout/views/dawson_acq_*.sdc"
