// ============================================================================
// acq_clock_if.sv: core and configuration clocks, reset
// ============================================================================
`timescale 1ns/1ps

interface acq_clock_if;

  real  core_period_ns = 1.0;
  logic clk_core;
  logic clk_cfg;
  logic rst_n;

  // clk_cfg toggles on every rising edge of clk_core in the same process, so
  // both clocks rise in the same time step with no delta order between them
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    rst_n    = 1'b0;
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Reset pin toward the design
  // Class code writes rst_n through a virtual interface, so this process
  // copies it to the pin at the falling edge of clk_core, for the same
  // reason as the AXI4-Lite pins.
  logic rst_n_pin = 1'b0;

  always @(negedge clk_core)
    rst_n_pin <= rst_n;

  // Sets rst_n and its pin in the current time step, at any time, for a
  // pulse placed against another clock's edge; the copy at the falling edge
  // keeps the same level
  task automatic set_reset(logic level);
    rst_n     <= level;
    rst_n_pin <= level;
  endtask

endinterface
