// =============================================================================
// acq_dump.sv - Group register chains from the lanes to the combiner
// =============================================================================

module acq_dump #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic [LANES*384-1:0] lane_sums,

  input  logic                 dmp_valid,
  input  logic                 dmp_clear,
  input  logic [4:0]           dmp_lane,
  input  logic                 dmp_first,
  input  logic                 dmp_last,
  input  logic                 dmp_final,
  input  logic [6:0]           dmp_pass,
  input  logic                 dmp_end,

  output logic                 comb_valid,
  output logic [4:0]           comb_lane,
  output logic                 comb_first,
  output logic                 comb_last,
  output logic                 comb_final,
  output logic [6:0]           comb_pass,
  output logic                 comb_end,
  output logic [383:0]         comb_sums
);

  // ---------------------------------------------------------------------------
  // Sizes and tag fields
  // ---------------------------------------------------------------------------

  localparam int GROUPS    = LANES / 4;
  localparam int WORD      = 384;
  localparam int TAG       = 16;

  localparam int TAG_LANE  = 0;
  localparam int TAG_FIRST = 5;
  localparam int TAG_LAST  = 6;
  localparam int TAG_FINAL = 7;
  localparam int TAG_PASS  = 8;
  localparam int TAG_END   = 15;

  logic [TAG-1:0] dump_tag;

  assign dump_tag = {dmp_end, dmp_pass, dmp_final, dmp_last, dmp_first, dmp_lane};

  // ---------------------------------------------------------------------------
  // Group registers
  // ---------------------------------------------------------------------------

  // Even groups form the north chain and odd groups the south chain. Group g
  // takes its own lane in that lane's stall cycle, else the word of group g+2.
  logic            group_valid [GROUPS];
  logic [TAG-1:0]  group_tag   [GROUPS];
  logic [WORD-1:0] group_sums  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic            own_load;
    logic            beyond_valid;
    logic [TAG-1:0]  beyond_tag;
    logic [WORD-1:0] beyond_sums;
    logic [WORD-1:0] lane_word;
    logic [3:0]      lane_hit;
    logic            enable;
    logic            group_clock;
    logic            valid;
    logic [TAG-1:0]  tag;
    logic [WORD-1:0] word;

    assign own_load = dmp_valid && !dmp_clear && (dmp_lane[4:2] == 3'(g));

    if (g + 2 < GROUPS) begin : g_beyond
      assign beyond_valid = group_valid[g+2];
      assign beyond_tag   = group_tag[g+2];
      assign beyond_sums  = group_sums[g+2];
    end else begin : g_outermost
      assign beyond_valid = 1'b0;
      assign beyond_tag   = '0;
      assign beyond_sums  = '0;
    end

    // The first three lanes form one kept part, held inverted, so that a bit
    // of the word is one six-input and one five-input cell and never one of
    // the four-input AOI and OAI cells that the kit update bans.
    (* keep *) logic [WORD-1:0] lower_inverted;

    for (genvar k = 0; k < 4; k++) begin : g_lane_hit
      assign lane_hit[k] = own_load && (dmp_lane[1:0] == 2'(k));
    end

    always_comb begin
      lower_inverted = '1;
      for (int k = 0; k < 3; k++) begin
        lower_inverted = lower_inverted & ~(lane_sums[WORD*(4*g + k) +: WORD] & {WORD{lane_hit[k]}});
      end
    end

    assign lane_word = ~lower_inverted | (lane_sums[WORD*(4*g + 3) +: WORD] & {WORD{lane_hit[3]}});
    assign enable    = own_load || beyond_valid;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (group_clock)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= enable;
      end
    end

    always_ff @(posedge group_clock) begin
      if (own_load) begin
        tag <= dump_tag;
      end else begin
        tag <= beyond_tag;
      end
    end

    always_ff @(posedge group_clock) begin
      word <= lane_word | (beyond_sums & {WORD{!own_load}});
    end

    assign group_valid[g] = valid;
    assign group_tag[g]   = tag;
    assign group_sums[g]  = word;

    a_one_source: assert property (@(posedge clk) disable iff (rst)
      !(own_load && beyond_valid));
  end

  // ---------------------------------------------------------------------------
  // Combiner input register
  // ---------------------------------------------------------------------------

  logic            head_valid;
  logic            comb_clock;
  logic [TAG-1:0]  comb_tag;

  // The south head is kept as an inverted term, so that a bit takes two small
  // cells in place of one four-input OAI cell that the kit update bans
  (* keep *) logic [WORD-1:0] south_inverted;

  assign south_inverted = ~(group_sums[1] & {WORD{!group_valid[0]}});

  assign head_valid = group_valid[0] || group_valid[1];

  acq_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (test_enable),
    .gclk        (comb_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= head_valid;
    end
  end

  always_ff @(posedge comb_clock) begin
    if (group_valid[0]) begin
      comb_tag <= group_tag[0];
    end else begin
      comb_tag <= group_tag[1];
    end
  end

  always_ff @(posedge comb_clock) begin
    comb_sums <= (group_sums[0] & {WORD{group_valid[0]}}) | ~south_inverted;
  end

  assign comb_lane  = comb_tag[TAG_LANE +: 5];
  assign comb_first = comb_tag[TAG_FIRST];
  assign comb_last  = comb_tag[TAG_LAST];
  assign comb_final = comb_tag[TAG_FINAL];
  assign comb_pass  = comb_tag[TAG_PASS +: 7];
  assign comb_end   = comb_tag[TAG_END];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_one_head: assert property (@(posedge clk) disable iff (rst)
    !(group_valid[0] && group_valid[1]));

  a_lane_range: assert property (@(posedge clk) disable iff (rst)
    dmp_valid |-> (dmp_lane < 5'(LANES)));

endmodule
