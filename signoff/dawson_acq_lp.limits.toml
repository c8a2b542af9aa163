# Dawson-ACQ low-power revision: the specification's limits.
# The level is the whole block, dawson_acq_lp, implemented flat: release 1.0's
# function at 20 lanes with each memory clock pin behind its own clock gate,
# on the updated kit, in the released outline. Clocks, modes, ports, memory
# loads and layers are release 1.0's; what it adds is a ceiling on power.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard-cell instances

[limits]
ir_drop_pct = 3                # static drop per rail, with the memory loads below

[timing]
max_delay_ns = 1.0             # Gray-coded FIFO pointers and the reset input: one clk_core period

# Clocks. The first entry that matches binds, so each functional clock names its mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0                # 500 MHz, divided from clk_core outside the block, synchronous
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 61.095             # 16.368 MHz from the front end, asynchronous
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock port
uncertainty_ns = [0.010, 0.030]

# Port budgets, from the mean clock arrival at the registers unless 'against' says otherwise.
# For each key the first matching entry binds: budgets by mode first, drivers and loads last.
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 24.0]         # sample input, launched by the front end on clk_fe
against = "pin"                # clk_fe arrives at the pin together with the samples

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]          # AXI4-Lite on clk_cfg
output_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]         # interrupt, beside the AXI4-Lite interface on clk_cfg

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]         # result stream on clk_core
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]         # no functional data: held to the clk_core interface budget
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]          # every port at the tester's 100 MHz
output_ns = [0.0, 4.0]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"   # the chip's clock unit

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"   # a neighbouring block's output buffer
load_ff = 4.0                  # a neighbouring block's input pin and wire

[power]
# Estimated memory loads for power and static IR drop, per instance.
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 1.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

# Throughput: a pass over the snapshot takes 16,384 x (256 + lanes) / 256 cycles.
# The bench's workload run prints 'FIGURE pass_cycles N' and 'FIGURE lanes N'.
[[goal]]
figure = "pass_cycles_over_plan"
value = "bench_pass_cycles - 64 * (256 + bench_lanes)"
max = 0

# The revision's point, at 20 lanes: a pass of 17,664 cycles in at most 17.664 us.
[[goal]]
figure = "bench_lanes"
min = 20
max = 20

[[goal]]
figure = "pass_time_ns"
value = "bench_pass_cycles * period_ns"
max = 17664

# Power of the final netlist on the bench's workload run, with the memory loads
# above: release 1.0's ECO database gives 73.58 mW on the updated kit, 37.66 mW
# of it the memories' clock pins, charged on every clock edge accessed or not.
[[goal]]
figure = "power_mw"
max = 42.0

# Outline of release 1.0, fixed at its RTL freeze: 115.992 x 230.580 um die.
[[goal]]
figure = "die_area_um2"
min = 26740
max = 26750

[[goal]]
figure = "die_width_um"
min = 115.98
max = 116.00

[[goal]]
figure = "die_height_um"
min = 230.57
max = 230.59
