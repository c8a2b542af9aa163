// =============================================================================
// acq_rf_32x46.sv - Wrapper of the 32x46 1R1W register file
// =============================================================================
// With ACQ_LP, the low-power revision, each clock pin of the register file is
// fed by a clock gate of its own, enabled by read_clock_enable and
// write_clock_enable and opened by test_enable in scan shift; neither port
// may be accessed while its gate is disabled.

module acq_rf_32x46 (
  input  logic        clk,
`ifdef ACQ_LP
  input  logic        read_clock_enable,
  input  logic        write_clock_enable,
  input  logic        test_enable,
`endif
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

`ifdef ACQ_LP
  logic read_clk;
  logic write_clk;

  acq_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  acq_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  // An access needs the clock edge that its port's gate lets through.
  a_read_gated: assert property (@(posedge clk)
    ren |-> read_clock_enable);
  a_write_gated: assert property (@(posedge clk)
    wen |-> write_clock_enable);
`endif

  // Whole-word writes only
  fakeregfile_32x46 u_macro (
`ifdef ACQ_LP
    .rclk      (read_clk),
`else
    .rclk      (clk),
`endif
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
`ifdef ACQ_LP
    .wclk      (write_clk),
`else
    .wclk      (clk),
`endif
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
