# ------------------------------------------------------------------------------
# timing.tcl - flow additions to the constraints of each mode
# ------------------------------------------------------------------------------

# The constraints time every scan port against clk_core. The clk_fe chain's
# ports then form paths between clk_core and clk_fe in functional mode, where
# they carry no data. The sign-off timer finds no common period of the two
# clocks and leaves such paths untimed; this timer would take the nearest
# edges, which no repair can meet. Shift mode times them.
set_mode func
set_false_path -from [get_ports scan_in*] -to [get_clocks clk_fe]
set_false_path -from [get_clocks clk_fe] -to [get_ports scan_out*]

# Clock pins keep the slew that sign-off asks of them, in both modes.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition -clock_path $::clock_sink_slew [all_clocks]
}
