// =============================================================================
// fe_reset_probe.sv - design signals for the bench's fe_reset run
// =============================================================================
// Bound into dawson_acq_tb by the bind statement at the end of this file;
// tests/fe_reset.sh adds this file to the bench's files. The bench's own
// files name nothing inside the design, since the sign-off also runs them on
// netlists. This module names signals of the RTL:
//   dut.u_reset_sync_fe.stage0, stage1   the clk_fe reset synchronizer
//   dut.u_capture.run                    the capture run level
//   dut.u_capture.state, answered, quiet, cap_start, cap_stop, clk_core
//                                        the capture's state, its third flush
//                                        answer, the FIFO empty and stopped,
//                                        the start and stop, its clock
// and passes them to the run through the bench's fe interface (acq_fe_if.sv):
//   fe.fe_sync_power_up   {stage1, stage0} at time 0, as the simulator's
//                         start state left them
//   fe.fe_sync_stages     {stage1, stage0}, copied on every change
//   fe.capture_run        the run level, copied on every change
//   fe.run_quiet_cycles   at each rise of the run level, the number of
//                         clk_core edges just before it, the raising edge
//                         included, at which the capture stood in FLUSH
//                         with the third answer in, the FIFO quiet and no
//                         start or stop (the plan asks for four)
//   fe.probe_bound        set at time 0
// When the run sets fe.fe_sync_request at time 0, the stages that
// fe.fe_sync_clear selects (bit 0 stage0, bit 1 stage1) are set to 0 by force
// and release, which leaves the value in the register until its next clock
// edge, and fe.fe_sync_done is set. The request is taken after the
// simulator's start state is in place, which it is before any initial
// procedure runs.
// The design's assertions are off from time 0 until rst_n first rises at
// the pin: before reset acts, its registers hold the start state, which need
// not be a reachable state.
`timescale 1ns/1ps

module fe_reset_probe;

  initial begin
    $assertoff(0, dawson_acq_tb.dut);
    dawson_acq_tb.fe.fe_sync_power_up = {dawson_acq_tb.dut.u_reset_sync_fe.stage1,
                                         dawson_acq_tb.dut.u_reset_sync_fe.stage0};
    dawson_acq_tb.fe.probe_bound = 1'b1;
    wait (dawson_acq_tb.fe.fe_sync_request);
    if (dawson_acq_tb.fe.fe_sync_clear[0]) begin
      force dawson_acq_tb.dut.u_reset_sync_fe.stage0 = 1'b0;
      release dawson_acq_tb.dut.u_reset_sync_fe.stage0;
    end
    if (dawson_acq_tb.fe.fe_sync_clear[1]) begin
      force dawson_acq_tb.dut.u_reset_sync_fe.stage1 = 1'b0;
      release dawson_acq_tb.dut.u_reset_sync_fe.stage1;
    end
    dawson_acq_tb.fe.fe_sync_done = 1'b1;
  end

  initial begin
    @(posedge dawson_acq_tb.clocks.rst_n_pin);
    $asserton(0, dawson_acq_tb.dut);
  end

  initial begin
    forever begin
      dawson_acq_tb.fe.fe_sync_stages = {dawson_acq_tb.dut.u_reset_sync_fe.stage1,
                                         dawson_acq_tb.dut.u_reset_sync_fe.stage0};
      @(dawson_acq_tb.dut.u_reset_sync_fe.stage0 or dawson_acq_tb.dut.u_reset_sync_fe.stage1);
    end
  end

  initial begin
    forever begin
      dawson_acq_tb.fe.capture_run = dawson_acq_tb.dut.u_capture.run;
      @(dawson_acq_tb.dut.u_capture.run);
    end
  end

  // Values before each clk_core edge: the design's registers take their next
  // values in the nonblocking region, after this block has read them
  int quiet_edges = 0;
  always @(posedge dawson_acq_tb.dut.u_capture.clk_core) begin
    if (dawson_acq_tb.dut.u_capture.state == 2'd1 &&
        dawson_acq_tb.dut.u_capture.answered &&
        dawson_acq_tb.dut.u_capture.quiet &&
        !dawson_acq_tb.dut.u_capture.cap_start &&
        !dawson_acq_tb.dut.u_capture.cap_stop)
      quiet_edges = quiet_edges + 1;
    else
      quiet_edges = 0;
  end

  always @(posedge dawson_acq_tb.dut.u_capture.run) begin
    dawson_acq_tb.fe.run_quiet_cycles = quiet_edges;
  end

endmodule

bind dawson_acq_tb fe_reset_probe u_fe_reset_probe ();
