// =============================================================================
// acq_sram_2048x39.sv - Wrapper of the 2048x39 single-port SRAM
// =============================================================================
// With ACQ_LP, the low-power revision, the memory's clock pin is fed by a
// clock gate of its own, enabled by clock_enable and opened by test_enable in
// scan shift; the port must never be accessed while its gate is disabled.

module acq_sram_2048x39 (
  input  logic        clk,
`ifdef ACQ_LP
  input  logic        clock_enable,
  input  logic        test_enable,
`endif
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

`ifdef ACQ_LP
  logic gated_clk;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // An access needs the clock edge that the gate lets through.
  a_access_gated: assert property (@(posedge clk)
    ce |-> clock_enable);
`endif

  fakeram7_2048x39 u_macro (
`ifdef ACQ_LP
    .clk     (gated_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
