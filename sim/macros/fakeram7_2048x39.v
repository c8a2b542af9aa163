// =============================================================================
// fakeram7_2048x39.v - Behavioural model of the 2048x39 SRAM macro
// =============================================================================

// A write stores wd_in, and a read in the same cycle returns the old word.
// Read data holds while ce_in is low.
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg        [38:0] memory [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
