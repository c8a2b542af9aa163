// ============================================================================
// acq_fe_if.sv: front-end clock and sample source
// ============================================================================
`timescale 1ns/1ps

interface acq_fe_if;
  import acq_tb_pkg::*;

  logic       clk_fe;
  logic       fe_valid;
  logic [1:0] fe_i;
  logic [1:0] fe_q;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  real         period_ns     = 61.095;
  bit          running       = 1'b0;
  bit          drive_samples = 1'b0;
  pattern_t    pattern       = PATTERN_HASH;
  int unsigned valid_percent = 100;
  longint      sample_count  = 0;
  logic [3:0]  stream [SNAP_SAMPLES];

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  // The clock stops low while running is clear; its edges keep an offset
  // that is not a multiple of the core period.
  initial begin
    clk_fe = 1'b0;
    #3.317;
    forever begin
      if (!running)
        wait (running);
      #(period_ns / 2.0);
      clk_fe = 1'b1;
      #(period_ns / 2.0);
      clk_fe = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------
  // Samples are launched by the rising edge, as the front end does, and
  // change DRIVE_DELAY after it; idle cycles carry random codes that must
  // never be captured.
  initial begin
    fe_valid = 1'b0;
    fe_i     = 2'b00;
    fe_q     = 2'b00;
  end

  always @(posedge clk_fe) begin
    logic [3:0] nibble;
    bit         offer;
    offer = drive_samples && !(pattern == PATTERN_STREAM && sample_count >= SNAP_SAMPLES) &&
            $urandom_range(99, 0) < valid_percent;
    if (offer) begin
      nibble = (pattern == PATTERN_STREAM) ? stream[sample_count[13:0]] : pattern_sample(pattern, sample_count);
      fe_valid <= #DRIVE_DELAY 1'b1;
      sample_count++;
    end else begin
      nibble = 4'($urandom);
      fe_valid <= #DRIVE_DELAY 1'b0;
    end
    fe_i <= #DRIVE_DELAY nibble[3:2];
    fe_q <= #DRIVE_DELAY nibble[1:0];
  end

  // Offers the next sample of a counting, marker or hash pattern while the
  // clock is stopped, so that fe_valid is high at its first rising edge
  task automatic offer_first_sample();
    logic [3:0] nibble;
    nibble = pattern_sample(pattern, sample_count);
    sample_count++;
    fe_valid <= #DRIVE_DELAY 1'b1;
    fe_i     <= #DRIVE_DELAY nibble[3:2];
    fe_q     <= #DRIVE_DELAY nibble[1:0];
  endtask

  // --------------------------------------------------------------------------
  // Design signals for the fe_reset run
  // --------------------------------------------------------------------------
  // The bench's files name nothing inside the design. tests/fe_reset_probe.sv,
  // bound into the bench by tests/fe_reset.sh, sets probe_bound and copies
  // into this interface:
  //   capture_run       the capture run level of the design
  //   fe_sync_stages    stage1 and stage0 of the clk_fe reset synchronizer
  //   fe_sync_power_up  their values at time 0, before any deposit
  // When fe_sync_request is set at time 0, it sets the stages that
  // fe_sync_clear selects (bit 0 stage0, bit 1 stage1) to 0 and sets
  // fe_sync_done. run_rise_count holds the sample count at the last rise of
  // capture_run (-1 for none since it was last cleared), run_rise_time its
  // time. run_quiet_cycles is the number of clk_core edges, up to and
  // including the one that raised capture_run last, at which the capture
  // stood in FLUSH with its third flush answer in, the FIFO empty and
  // stopped, and no start or stop (-1 for no rise yet).
  bit         probe_bound      = 1'b0;
  logic       capture_run      = 1'bx;
  logic [1:0] fe_sync_stages   = 2'bxx;
  logic [1:0] fe_sync_power_up = 2'bxx;
  bit   [1:0] fe_sync_clear    = 2'b00;
  bit         fe_sync_request  = 1'b0;
  bit         fe_sync_done     = 1'b0;
  longint     run_rise_count   = -1;
  realtime    run_rise_time    = 0;
  int         run_quiet_cycles = -1;

  always @(posedge capture_run) begin
    run_rise_count = sample_count;
    run_rise_time  = $realtime;
  end

endinterface
