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

endinterface
