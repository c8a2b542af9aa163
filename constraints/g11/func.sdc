# ==============================================================================
# func.sdc  Functional mode timing constraints of the 1.1 GHz grade
# ==============================================================================
# Units: ps and fF, as in the standard-cell libraries

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 908   -waveform {0 454}     [get_ports clk_core]

# The chip's clock unit divides clk_cfg from clk_core, so its rising edges
# coincide with every other clk_core edge. Both start at time zero and are
# timed together: paths between them get one clk_core period.
create_clock -name clk_cfg  -period 1816  -waveform {0 908}     [get_ports clk_cfg]

create_clock -name clk_fe   -period 61095 -waveform {0 30547.5} [get_ports clk_fe]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg clk_fe}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_cfg clk_fe}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so their delays get twice the margin.
set memory_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late  1.10 $memory_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds the scan enable low, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Chip clock unit
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg clk_fe}]

# Neighbouring blocks
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Front end (clk_fe)
# ------------------------------------------------------------------------------
# The front end launches the samples with clk_fe, which arrives at the pin
# together with them, so the budget counts from the clock pin.
set fe_inputs [get_ports {fe_valid fe_i* fe_q*}]
set_input_delay -clock clk_fe -min 0     $fe_inputs
set_input_delay -clock clk_fe -max 24000 $fe_inputs

# ------------------------------------------------------------------------------
# AXI4-Lite and interrupt (clk_cfg)
# ------------------------------------------------------------------------------
set cfg_edge    [at_mean_arrival clk_cfg]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay  {*}$cfg_edge -min 0   $axi_inputs
set_input_delay  {*}$cfg_edge -max 900 $axi_inputs
set_output_delay {*}$cfg_edge -min 0   $axi_outputs
set_output_delay {*}$cfg_edge -max 900 $axi_outputs

# ------------------------------------------------------------------------------
# Result stream (clk_core)
# ------------------------------------------------------------------------------
set core_edge    [at_mean_arrival clk_core]
set core_inputs  [get_ports {res_ready scan_en}]
set core_outputs [get_ports {res_valid res_data* res_last}]
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_input_delay  {*}$core_edge -max 450 $core_inputs
set_output_delay {*}$core_edge -min 0   $core_outputs
set_output_delay {*}$core_edge -max 450 $core_outputs

# ------------------------------------------------------------------------------
# Scan ports (clock of each chain)
# ------------------------------------------------------------------------------
# Every chain stays in one clock domain, so its ports take that domain's
# clock: a scan input goes with the register it feeds, a scan output with the
# register that drives it. Ports of unstitched chains go with clk_core.
proc scan_port_clocks {} {
  set clock_of [dict create]
  foreach clock {clk_core clk_cfg clk_fe} {
    foreach register [all_registers -clock $clock] {
      dict set clock_of [get_full_name $register] $clock
    }
  }

  set ports [dict create clk_core {} clk_cfg {} clk_fe {}]
  foreach {pattern way} {scan_in* fanout scan_out* fanin} {
    foreach port [get_ports $pattern] {
      if {$way eq "fanout"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      set clock clk_core
      foreach pin $pins {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_of $register]} {
          set clock [dict get $clock_of $register]
          break
        }
      }
      dict lappend ports $clock [get_full_name $port]
    }
  }
  return $ports
}

dict for {clock names} [scan_port_clocks] {
  set chain_edge    [at_mean_arrival $clock]
  set chain_inputs  [lsearch -all -inline -glob $names scan_in*]
  set chain_outputs [lsearch -all -inline -glob $names scan_out*]
  if {[llength $chain_inputs]} {
    set_input_delay  {*}$chain_edge -min 0   [get_ports $chain_inputs]
    set_input_delay  {*}$chain_edge -max 450 [get_ports $chain_inputs]
  }
  if {[llength $chain_outputs]} {
    set_output_delay {*}$chain_edge -min 0   [get_ports $chain_outputs]
    set_output_delay {*}$chain_edge -max 450 [get_ports $chain_outputs]
  }
}

# ------------------------------------------------------------------------------
# Crossings between clk_fe and clk_core
# ------------------------------------------------------------------------------
set fifo               u_capture.u_fifo
set write_pointer_sync [get_pins $fifo.g_write_sync*.u_sync.stage0*/D]
set read_pointer_sync  [get_pins $fifo.g_read_sync*.u_sync.stage0*/D]
set run_sync           [get_pins [list $fifo.u_run_sync.stage0*/D $fifo.u_flush_sync.stage0*/D]]
set status_sync        [get_pins [list $fifo.u_acknowledge_sync.stage0*/D $fifo.u_overrun_sync.stage0*/D \
                                   $fifo.u_flush_answer_sync.stage0*/D]]
set fifo_entries       [get_pins $fifo.entries*/CLK]

# Gray write pointer into its clk_core synchronizers. One bit changes per
# write, and a skew of at most one clk_core period between the bits keeps
# every sampled value one that the pointer held. Hold has no meaning between
# unrelated clocks.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_fe] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_fe] -to $write_pointer_sync

# Gray read pointer into its clk_fe synchronizers. It steps at most once per
# clk_core cycle, so a bound of one clk_core period keeps every value that
# clk_fe samples one that the pointer held, and the full test errs only
# toward full. Hold has no meaning between unrelated clocks.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_core] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync

# Capture run level and flush request into their clk_fe synchronizers. Each
# level holds for at least one clk_fe period, so only its delay is bounded
# and hold is not checked.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_core] -to $run_sync
set_false_path -hold -from [get_clocks clk_core] -to $run_sync

# Run acknowledge, overrun level and flush answer into their clk_core
# synchronizers. All are levels of the clk_fe side, so only their delay is
# bounded.
set_max_delay 908 -ignore_clock_latency -from [get_clocks clk_fe] -to $status_sync
set_false_path -hold -from [get_clocks clk_fe] -to $status_sync

# FIFO entries read by the core through the read pointer's multiplexer. An
# entry is written before its pointer update starts to cross, so bounding it
# like the pointer keeps it stable by the time the core reads it.
set_max_delay 908 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
set reset_sync [get_pins {u_reset_sync_core.stage0*/D u_reset_sync_cfg.stage0*/D u_reset_sync_fe.stage0*/D}]

# rst_n is asynchronous to all three clocks and reaches only the first stage
# of each domain's reset synchronizer. Its delay is bounded by one clk_core
# period; hold has no meaning for an asynchronous input.
set_max_delay 908 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
set_false_path -hold -from [get_ports rst_n] -to $reset_sync
