# Dawson-ACQ 16-lane derivative: the specification's limits.
# The level is the whole block, dawson_acq_l16, implemented flat: the frozen
# function at 16 lanes, on the updated kit, in its own outline at the
# specification's starting utilization. Clocks, modes, ports, memory loads
# and layers are release 1.0's.
kind = "block"
kit = "asap7"
cells = 80000                  # ceiling: twice the planned 40,000 instances (37,515 synthesized at 16 lanes)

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

# The derivative's part: 16 lanes, so a pass of 17,408 cycles in at most 17.408 us.
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

[[goal]]
figure = "pass_time_ns"
value = "bench_pass_cycles * period_ns"
max = 17408

# Outline, fixed at the derivative's freeze: 110.808 x 223.020 um die, the 56%
# starting utilization of its first synthesis at 16 lanes, whose least core
# height (snapshot memory, front-end band and replica memory) binds.
[[goal]]
figure = "die_area_um2"
min = 24707
max = 24717

[[goal]]
figure = "die_width_um"
min = 110.80
max = 110.82

[[goal]]
figure = "die_height_um"
min = 223.01
max = 223.03
