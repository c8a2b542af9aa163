# ==============================================================================
# dawson_acq.toml  Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/dawson_acq.limits.toml"
design  = "design.json"

related_clocks = [["clk_core", "clk_cfg"]]

# The flow's build folder; -D layout=FOLDER judges another build of it
[vars]
layout = "build/dawson_acq"

[files]
synth = "$layout/synth/synth.v"
def   = "$layout/finish/finish.def"
gds   = "$layout/finish/finish.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# The kit's models OR new data into a word, and its register file model has
# the wrong ports, so every memory runs on the project's own model.
[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.write_gray*"]
reason = "Gray write pointer of the sample FIFO, one two-flop synchronizer per bit into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.read_gray*"]
reason = "Gray read pointer of the sample FIFO, one two-flop synchronizer per bit into clk_fe"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.run*"]
reason = "capture run level into clk_fe"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.acknowledge*", "u_capture.u_fifo.overrun_fe*"]
reason = "run acknowledge and sticky overrun flag, levels of clk_fe, into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_fifo.entries*"]
reason = "FIFO entries, read by clk_core only once the synchronized write pointer shows them"

# The reset entry is for functional mode alone. Shift mode holds every scan
# flop's enable high, so its paths are only the chains, which hold no crossing.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input into one two-flop reset synchronizer per clock"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Flip-chip bumps are the only supply sources. Each rail has one bump on a
# 50 um pitch, a 16 um pad on the M9 straps, and the two rails interleave by
# half a pitch:
#   VDD bump centre   (25 + 50 i, 25 + 50 j) um
#   VSS bump centre   (50 + 50 i, 50 + 50 j) um
# for every i, j >= 0 whose pad lies wholly on the die (centre at least 8 um
# from each edge). A pad feeds each vertical M9 strap of its net whose centre
# line lies within the pad, at three points: y - 6, y and y + 6 um.
# M9 straps are 1.6 um wide on a 10.8 um pitch, VSS first with its centre
# 4.0 um inside the core, which starts 1.08 um inside the die:
#   VSS strap centre  5.08 + 10.8 k um
#   VDD strap centre  7.88 + 10.8 k um
# The points below are for a 115 x 230 um die, and hold for any die 108 to
# 132 um wide and 208 to 232 um tall: VDD bumps in columns 25 and 75 um, VSS
# bumps in columns 50 and 100 um, four rows each.
[power]
workload = "test=workload"

[power.sources]
VDD = [
    ["M9",  18.68,  19.0], ["M9",  18.68,  25.0], ["M9",  18.68,  31.0],
    ["M9",  29.48,  19.0], ["M9",  29.48,  25.0], ["M9",  29.48,  31.0],
    ["M9",  18.68,  69.0], ["M9",  18.68,  75.0], ["M9",  18.68,  81.0],
    ["M9",  29.48,  69.0], ["M9",  29.48,  75.0], ["M9",  29.48,  81.0],
    ["M9",  18.68, 119.0], ["M9",  18.68, 125.0], ["M9",  18.68, 131.0],
    ["M9",  29.48, 119.0], ["M9",  29.48, 125.0], ["M9",  29.48, 131.0],
    ["M9",  18.68, 169.0], ["M9",  18.68, 175.0], ["M9",  18.68, 181.0],
    ["M9",  29.48, 169.0], ["M9",  29.48, 175.0], ["M9",  29.48, 181.0],
    ["M9",  72.68,  19.0], ["M9",  72.68,  25.0], ["M9",  72.68,  31.0],
    ["M9",  72.68,  69.0], ["M9",  72.68,  75.0], ["M9",  72.68,  81.0],
    ["M9",  72.68, 119.0], ["M9",  72.68, 125.0], ["M9",  72.68, 131.0],
    ["M9",  72.68, 169.0], ["M9",  72.68, 175.0], ["M9",  72.68, 181.0],
]
VSS = [
    ["M9",  48.28,  44.0], ["M9",  48.28,  50.0], ["M9",  48.28,  56.0],
    ["M9",  48.28,  94.0], ["M9",  48.28, 100.0], ["M9",  48.28, 106.0],
    ["M9",  48.28, 144.0], ["M9",  48.28, 150.0], ["M9",  48.28, 156.0],
    ["M9",  48.28, 194.0], ["M9",  48.28, 200.0], ["M9",  48.28, 206.0],
    ["M9", 102.28,  44.0], ["M9", 102.28,  50.0], ["M9", 102.28,  56.0],
    ["M9", 102.28,  94.0], ["M9", 102.28, 100.0], ["M9", 102.28, 106.0],
    ["M9", 102.28, 144.0], ["M9", 102.28, 150.0], ["M9", 102.28, 156.0],
    ["M9", 102.28, 194.0], ["M9", 102.28, 200.0], ["M9", 102.28, 206.0],
]
