# ==============================================================================
# dawson_acq.common.toml  Design settings that every sign-off configuration of
# dawson_acq shares: memories, inserted scan, crossings and supplies
# ==============================================================================
# Included by dawson_acq.toml (the frozen database), dawson_acq_eco.toml (the
# kit update's ECO of it), dawson_acq_g11.toml (the 1.1 GHz grade),
# dawson_acq_l16.toml (the 16-lane derivative) and dawson_acq_lp.toml (the
# low-power revision). The design file and the
# modes' constraints follow the clock, and the supply source points the die,
# so each configuration names its own.

related_clocks = [["clk_core", "clk_cfg"]]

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
from   = ["u_capture.run*", "u_capture.flush_request*"]
reason = "capture run level and flush request toggle into clk_fe"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.acknowledge*", "u_capture.u_fifo.overrun_fe*",
          "u_capture.u_fifo.u_flush_sync.stage1*"]
reason = "run acknowledge, overrun level and flush answer, levels of clk_fe, into clk_core"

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
