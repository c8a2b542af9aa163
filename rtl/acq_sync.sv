// =============================================================================
// acq_sync.sv - Two-flop synchronizer for one bit
// =============================================================================

module acq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
