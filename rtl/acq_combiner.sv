// =============================================================================
// acq_combiner.sv - Four correlations by sign from sixteen group sums
// =============================================================================

// The partial sums are combined as in "Fast Time-Recursive Block Correlators
// for Pseudorandom Sequences", Section II-A: bit p of the group index gives
// the sign of a group for PRN p (0 adds, 1 subtracts).
module acq_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         comb_valid,
  input  logic [4:0]   comb_lane,
  input  logic         comb_first,
  input  logic         comb_last,
  input  logic         comb_final,
  input  logic [6:0]   comb_pass,
  input  logic         comb_end,
  input  logic [383:0] comb_sums,

  output logic         corr_valid,
  output logic [4:0]   corr_lane,
  output logic         corr_first,
  output logic         corr_last,
  output logic         corr_final,
  output logic [6:0]   corr_pass,
  output logic         corr_end,
  output logic [47:0]  corr_i,
  output logic [47:0]  corr_q
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Every signed combination of the sums of one segment is bounded by 256
  // samples of magnitude 6, so 12-bit arithmetic never wraps.
  localparam int WIDTH = 12;
  localparam int TAG   = 16;

  typedef logic signed [WIDTH-1:0] value_t;

`ifdef ACQ_G11
  // ---------------------------------------------------------------------------
  // Four-term sums
  // ---------------------------------------------------------------------------

  // A sum of four terms in one stage: two rows of full adders reduce the terms
  // to two words, and a parallel-prefix carry network (Kogge-Stone) adds them.
  // The shifted carry rows leave bits 0 free, which take the ones of the two
  // subtractions that a term may carry (ones = 0, 1 or 2). The network is
  // written out as logic, so that synthesis keeps its depth of four levels
  // where a ripple carry would take eleven.
  function automatic value_t sum4(value_t a, value_t b, value_t c, value_t d, int ones);
    logic [WIDTH-1:0] sum1;
    logic [WIDTH-1:0] carry1;
    logic [WIDTH-1:0] sum2;
    logic [WIDTH-1:0] carry2;
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    logic [WIDTH-1:0] half_sum;

    sum1   = a ^ b ^ c;
    carry1 = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), ones >= 1};
    sum2   = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[WIDTH-2:0] & carry1[WIDTH-2:0]) | (sum1[WIDTH-2:0] & d[WIDTH-2:0]) | (carry1[WIDTH-2:0] & d[WIDTH-2:0]), ones >= 2};

    half_sum       = sum2 ^ carry2;
    generate_bits  = sum2 & carry2;
    propagate_bits = half_sum;
    for (int span = 1; span < WIDTH; span = 2 * span) begin
      next_generate  = generate_bits;
      next_propagate = propagate_bits;
      for (int bit_index = span; bit_index < WIDTH; bit_index++) begin
        next_generate[bit_index]  = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
      generate_bits  = next_generate;
      propagate_bits = next_propagate;
    end

    return half_sum ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Stage 1: pairs and quads
  // ---------------------------------------------------------------------------

  value_t sum_i       [16];
  value_t sum_q       [16];
`ifndef ACQ_G11
  value_t pair_sum_i  [8];
  value_t pair_sum_q  [8];
  value_t pair_diff_i [8];
  value_t pair_diff_q [8];
`endif

  for (genvar g = 0; g < 16; g++) begin : g_unpack
    assign sum_i[g] = comb_sums[24*g      +: WIDTH];
    assign sum_q[g] = comb_sums[24*g + 12 +: WIDTH];
  end

`ifndef ACQ_G11
  // Pair h joins groups 2h and 2h+1, which differ in bit 0 (PRN 0)
  for (genvar h = 0; h < 8; h++) begin : g_pair
    assign pair_sum_i[h]  = sum_i[2*h] + sum_i[2*h+1];
    assign pair_sum_q[h]  = sum_q[2*h] + sum_q[2*h+1];
    assign pair_diff_i[h] = sum_i[2*h] - sum_i[2*h+1];
    assign pair_diff_q[h] = sum_q[2*h] - sum_q[2*h+1];
  end
`endif

  logic           stage1_valid;
  logic           stage1_clock;
  logic [TAG-1:0] stage1_tag;
  value_t         prn0_part_i [4];
  value_t         prn0_part_q [4];
  value_t         prn1_part_i [4];
  value_t         prn1_part_q [4];
  value_t         quad_sum_i  [4];
  value_t         quad_sum_q  [4];

  acq_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (comb_valid),
    .test_enable (test_enable),
    .gclk        (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= comb_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_tag <= {comb_end, comb_pass, comb_final, comb_last, comb_first, comb_lane};
  end

  // Quad k joins pairs 2k and 2k+1, which differ in bit 1 (PRN 1)
`ifdef ACQ_G11
  for (genvar k = 0; k < 4; k++) begin : g_quad
    always_ff @(posedge stage1_clock) begin
      prn0_part_i[k] <= sum4(sum_i[4*k], ~sum_i[4*k+1], sum_i[4*k+2], ~sum_i[4*k+3], 2);
      prn0_part_q[k] <= sum4(sum_q[4*k], ~sum_q[4*k+1], sum_q[4*k+2], ~sum_q[4*k+3], 2);
      prn1_part_i[k] <= sum4(sum_i[4*k], sum_i[4*k+1], ~sum_i[4*k+2], ~sum_i[4*k+3], 2);
      prn1_part_q[k] <= sum4(sum_q[4*k], sum_q[4*k+1], ~sum_q[4*k+2], ~sum_q[4*k+3], 2);
      quad_sum_i[k]  <= sum4(sum_i[4*k], sum_i[4*k+1], sum_i[4*k+2], sum_i[4*k+3], 0);
      quad_sum_q[k]  <= sum4(sum_q[4*k], sum_q[4*k+1], sum_q[4*k+2], sum_q[4*k+3], 0);
    end
  end
`else
  for (genvar k = 0; k < 4; k++) begin : g_quad
    always_ff @(posedge stage1_clock) begin
      prn0_part_i[k] <= pair_diff_i[2*k] + pair_diff_i[2*k+1];
      prn0_part_q[k] <= pair_diff_q[2*k] + pair_diff_q[2*k+1];
      prn1_part_i[k] <= pair_sum_i[2*k]  - pair_sum_i[2*k+1];
      prn1_part_q[k] <= pair_sum_q[2*k]  - pair_sum_q[2*k+1];
      quad_sum_i[k]  <= pair_sum_i[2*k]  + pair_sum_i[2*k+1];
      quad_sum_q[k]  <= pair_sum_q[2*k]  + pair_sum_q[2*k+1];
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Stage 2: correlations
  // ---------------------------------------------------------------------------

  // Quad k holds groups with bits 3:2 equal to k: bit 0 of k is PRN 2, bit 1
  // is PRN 3.
  logic           stage2_clock;
  logic [TAG-1:0] result_tag;
  value_t         result_i [4];
  value_t         result_q [4];

  acq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gclk        (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    result_tag  <= stage1_tag;
`ifdef ACQ_G11
    result_i[0] <= sum4(prn0_part_i[0], prn0_part_i[1], prn0_part_i[2], prn0_part_i[3], 0);
    result_q[0] <= sum4(prn0_part_q[0], prn0_part_q[1], prn0_part_q[2], prn0_part_q[3], 0);
    result_i[1] <= sum4(prn1_part_i[0], prn1_part_i[1], prn1_part_i[2], prn1_part_i[3], 0);
    result_q[1] <= sum4(prn1_part_q[0], prn1_part_q[1], prn1_part_q[2], prn1_part_q[3], 0);
    result_i[2] <= sum4(quad_sum_i[0], ~quad_sum_i[1], quad_sum_i[2], ~quad_sum_i[3], 2);
    result_q[2] <= sum4(quad_sum_q[0], ~quad_sum_q[1], quad_sum_q[2], ~quad_sum_q[3], 2);
    result_i[3] <= sum4(quad_sum_i[0], quad_sum_i[1], ~quad_sum_i[2], ~quad_sum_i[3], 2);
    result_q[3] <= sum4(quad_sum_q[0], quad_sum_q[1], ~quad_sum_q[2], ~quad_sum_q[3], 2);
`else
    result_i[0] <= (prn0_part_i[0] + prn0_part_i[1]) + (prn0_part_i[2] + prn0_part_i[3]);
    result_q[0] <= (prn0_part_q[0] + prn0_part_q[1]) + (prn0_part_q[2] + prn0_part_q[3]);
    result_i[1] <= (prn1_part_i[0] + prn1_part_i[1]) + (prn1_part_i[2] + prn1_part_i[3]);
    result_q[1] <= (prn1_part_q[0] + prn1_part_q[1]) + (prn1_part_q[2] + prn1_part_q[3]);
    result_i[2] <= (quad_sum_i[0] - quad_sum_i[1]) + (quad_sum_i[2] - quad_sum_i[3]);
    result_q[2] <= (quad_sum_q[0] - quad_sum_q[1]) + (quad_sum_q[2] - quad_sum_q[3]);
    result_i[3] <= (quad_sum_i[0] + quad_sum_i[1]) - (quad_sum_i[2] + quad_sum_i[3]);
    result_q[3] <= (quad_sum_q[0] + quad_sum_q[1]) - (quad_sum_q[2] + quad_sum_q[3]);
`endif
  end

  for (genvar p = 0; p < 4; p++) begin : g_out
    assign corr_i[WIDTH*p +: WIDTH] = result_i[p];
    assign corr_q[WIDTH*p +: WIDTH] = result_q[p];
  end

  assign corr_lane  = result_tag[4:0];
  assign corr_first = result_tag[5];
  assign corr_last  = result_tag[6];
  assign corr_final = result_tag[7];
  assign corr_pass  = result_tag[14:8];
  assign corr_end   = result_tag[15];

endmodule
