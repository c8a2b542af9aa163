# ==============================================================================
# dawson_acq.toml  Sign-off configuration of the flat block, frozen database
# ==============================================================================

include = ["signoff/dawson_acq.limits.toml", "signoff/dawson_acq.common.toml"]

# The flow's build folder; -D layout=FOLDER judges another build of it
[vars]
layout = "build/dawson_acq"

[files]
synth = "$layout/synth/synth.v"
def   = "$layout/finish/finish.def"
gds   = "$layout/finish/finish.gds"
