// =============================================================================
// acq_lane.sv - Sixteen complex partial sums of one lane
// =============================================================================

module acq_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              dual,
  input  logic              smp_valid,
  input  logic signed [3:0] nco0_i,
  input  logic signed [3:0] nco0_q,
  input  logic signed [3:0] nco1_i,
  input  logic signed [3:0] nco1_q,
  input  logic        [3:0] group,

  input  logic              dmp_valid,
  input  logic        [4:0] dmp_lane,

  output logic      [383:0] sums
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int GROUPS = 16;
  localparam int WIDTH  = 12;
  localparam int PARTS  = (GROUPS + 2) / 3;

  // ---------------------------------------------------------------------------
  // Sample select
  // ---------------------------------------------------------------------------

  logic              use_nco1;
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;

  if (LANE % 2 == 1) begin : g_odd
    assign use_nco1 = dual;
  end else begin : g_even
    assign use_nco1 = 1'b0;
  end

  assign sample_i = use_nco1 ? nco1_i : nco0_i;
  assign sample_q = use_nco1 ? nco1_q : nco0_q;

  // ---------------------------------------------------------------------------
  // Read, add, write select
  // ---------------------------------------------------------------------------

  logic                    clear;
  logic                    load_zero;
  logic signed [WIDTH-1:0] stored_i [GROUPS];
  logic signed [WIDTH-1:0] stored_q [GROUPS];
  logic signed [WIDTH-1:0] selected_i;
  logic signed [WIDTH-1:0] selected_q;
  logic signed [WIDTH-1:0] next_i;
  logic signed [WIDTH-1:0] next_q;
  logic [GROUPS-1:0]       hit;
  logic [2*WIDTH-1:0]      merged;

  // Each part of three sums is kept as a net, so that synthesis builds a bit
  // of it as one six-input AND-OR cell. Merged freely, the read falls into the
  // four-input AOI and OAI cells that the kit update bans.
  (* keep *) logic [2*WIDTH-1:0] part [PARTS];

  assign clear     = dmp_valid && (dmp_lane == 5'(LANE));
  assign load_zero = clear || rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_hit
    assign hit[g] = group == 4'(g);
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    always_comb begin
      part[p] = '0;
      for (int g = 3 * p; g < 3 * p + 3 && g < GROUPS; g++) begin
        part[p] = part[p] | ({stored_q[g], stored_i[g]} & {(2*WIDTH){hit[g]}});
      end
    end
  end

  always_comb begin
    merged = '0;
    for (int p = 0; p < PARTS; p++) begin
      merged = merged | part[p];
    end
  end

  assign selected_i = merged[WIDTH-1:0];
  assign selected_q = merged[2*WIDTH-1:WIDTH];

  assign next_i = load_zero ? '0 : selected_i + {{(WIDTH-4){sample_i[3]}}, sample_i};
  assign next_q = load_zero ? '0 : selected_q + {{(WIDTH-4){sample_q[3]}}, sample_q};

  // ---------------------------------------------------------------------------
  // Partial sum registers
  // ---------------------------------------------------------------------------

  // Each sum has its own gate, so the write select is the gate enable.
  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    logic               enable;
    logic               sum_clock;
    logic [2*WIDTH-1:0] value;

    assign enable = (smp_valid && (group == 4'(g))) || load_zero;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      value <= {next_q, next_i};
    end

    assign stored_i[g]                = value[WIDTH-1:0];
    assign stored_q[g]                = value[2*WIDTH-1:WIDTH];
    assign sums[2*WIDTH*g +: 2*WIDTH] = value;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Written from the ports alone, apart from the logic above
  logic              check_clear;
  logic signed [3:0] check_i;
  logic signed [3:0] check_q;

  assign check_clear = (dmp_valid && (dmp_lane == 5'(LANE))) || rst;
  assign check_i     = ((LANE % 2 == 1) && dual) ? nco1_i : nco0_i;
  assign check_q     = ((LANE % 2 == 1) && dual) ? nco1_q : nco0_q;

  a_sample_or_dump: assert property (@(posedge clk) disable iff (rst)
    !(smp_valid && dmp_valid));

  a_clear: assert property (@(posedge clk)
    check_clear |=> (sums == '0));

  a_dump_hold: assert property (@(posedge clk)
    (dmp_valid && !check_clear) |=> $stable(sums));

  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    a_add: assert property (@(posedge clk)
      (smp_valid && (group == 4'(g)) && !check_clear)
      |=> (stored_i[g] == WIDTH'($past(stored_i[g]) + $past(check_i)))
       && (stored_q[g] == WIDTH'($past(stored_q[g]) + $past(check_q))));

    a_hold: assert property (@(posedge clk)
      (!(smp_valid && (group == 4'(g))) && !check_clear)
      |=> $stable(g_sum[g].value));
  end

endmodule
