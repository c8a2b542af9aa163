// =============================================================================
// acq_nco.sv - Carrier NCO and wipe-off of one sample
// =============================================================================

module acq_nco (
  input  logic              clk,

  input  logic [31:0]       frequency,
  input  logic              smp_valid,
  input  logic              smp_first,
  input  logic signed [2:0] smp_i,
  input  logic signed [2:0] smp_q,

  output logic signed [3:0] wiped_i,
  output logic signed [3:0] wiped_q
);

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  // The phase restarts at 0 on the first sample of every pass, so it needs no
  // reset.
  logic [31:0] phase;
  logic [31:0] current;

  assign current = smp_first ? 32'd0 : phase;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      phase <= current + frequency;
    end
  end

  // ---------------------------------------------------------------------------
  // Wipe-off
  // ---------------------------------------------------------------------------

  logic        [2:0] octant;
  logic signed [3:0] in_i;
  logic signed [3:0] in_q;
  logic signed [3:0] next_i;
  logic signed [3:0] next_q;

  assign octant = current[31:29];
  assign in_i   = {smp_i[2], smp_i};
  assign in_q   = {smp_q[2], smp_q};

  // out_I = I c + Q s
  always_comb begin
    case (octant)
      3'd0:    next_i = in_i + in_i;
      3'd1:    next_i = in_i + in_q;
      3'd2:    next_i = in_q + in_q;
      3'd3:    next_i = in_q - in_i;
      3'd4:    next_i = -(in_i + in_i);
      3'd5:    next_i = -(in_i + in_q);
      3'd6:    next_i = -(in_q + in_q);
      default: next_i = in_i - in_q;
    endcase
  end

  // out_Q = Q c - I s
  always_comb begin
    case (octant)
      3'd0:    next_q = in_q + in_q;
      3'd1:    next_q = in_q - in_i;
      3'd2:    next_q = -(in_i + in_i);
      3'd3:    next_q = -(in_q + in_i);
      3'd4:    next_q = -(in_q + in_q);
      3'd5:    next_q = in_i - in_q;
      3'd6:    next_q = in_i + in_i;
      default: next_q = in_q + in_i;
    endcase
  end

  always_ff @(posedge clk) begin
    wiped_i <= next_i;
    wiped_q <= next_q;
  end

endmodule
