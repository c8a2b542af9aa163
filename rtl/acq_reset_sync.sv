// =============================================================================
// acq_reset_sync.sv - Reset synchronizer, active-high synchronous output
// =============================================================================

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= rst_n;
    stage1 <= stage0;
  end

  assign rst = ~stage1;

endmodule
