// =============================================================================
// acq_peaks.sv - Peak lists, cell sums and result records
// =============================================================================

module acq_peaks #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        dwell_start,
  input  logic        offer_valid,
  input  logic [9:0]  offer_cell,
  input  logic [63:0] offer_value,
  input  logic        dwell_complete,

  input  logic [7:0]  dwell_number,
  input  logic [6:0]  passes,
  input  logic        dual,
  input  logic        dwell_snap,
  input  logic        dwell_rep,
  input  logic [2:0]  coh_log2,
  input  logic [15:0] ecc_single_count,
  input  logic [15:0] ecc_double_count,

  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,

  output logic        results_pending,
  output logic        evt_results_sent,
  output logic        last_cell_final
);

  // ---------------------------------------------------------------------------
  // Sizes and record kinds
  // ---------------------------------------------------------------------------

  localparam int         CELL        = 16;
  localparam int         SUM         = 26;
  localparam int         RECORDS     = 21;
  localparam int         ENTRY       = 10 + CELL;
  localparam logic [3:0] KIND_HEADER = 4'h1;
  localparam logic [3:0] KIND_PEAK   = 4'h2;
  localparam logic [3:0] KIND_SUM    = 4'h3;

  // ---------------------------------------------------------------------------
  // Peak lists
  // ---------------------------------------------------------------------------

  // Entries stay sorted by value, largest first, with the empty ones last. A
  // cell enters below every entry of equal value, so of equal values the
  // earlier offer (the lower cell) ranks first.
  logic            list_clock;
  logic            entry_valid [4][4];
  logic [CELL-1:0] entry_value [4][4];
  logic [9:0]      entry_cell  [4][4];

  acq_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (offer_valid),
    .test_enable (test_enable),
    .gclk        (list_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_list
    logic [CELL-1:0] value;
    logic [3:0]      keep;
    logic [3:0]      take_offer;
    logic [3:0]      take_above;
    logic            above_valid [4];
    logic [CELL-1:0] above_value [4];
    logic [9:0]      above_cell  [4];

    assign value = offer_value[CELL*p +: CELL];

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign keep[k] = entry_valid[p][k] && (entry_value[p][k] >= value);

      if (k == 0) begin : g_top
        assign take_offer[k]  = !keep[k];
        assign take_above[k]  = 1'b0;
        assign above_valid[k] = 1'b0;
        assign above_value[k] = '0;
        assign above_cell[k]  = '0;
      end else begin : g_lower
        assign take_offer[k]  = !keep[k] && keep[k-1];
        assign take_above[k]  = !keep[k] && !keep[k-1];
        assign above_valid[k] = entry_valid[p][k-1];
        assign above_value[k] = entry_value[p][k-1];
        assign above_cell[k]  = entry_cell[p][k-1];
      end

      always_ff @(posedge clk) begin
        if (rst || dwell_start) begin
          entry_valid[p][k] <= 1'b0;
        end else if (offer_valid && take_offer[k]) begin
          entry_valid[p][k] <= 1'b1;
        end else if (offer_valid && take_above[k]) begin
          entry_valid[p][k] <= above_valid[k];
        end
      end

      always_ff @(posedge list_clock) begin
        if (take_offer[k]) begin
          entry_value[p][k] <= value;
          entry_cell[p][k]  <= offer_cell;
        end else if (take_above[k]) begin
          entry_value[p][k] <= above_value[k];
          entry_cell[p][k]  <= above_cell[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cell sums
  // ---------------------------------------------------------------------------

  logic           sum_enable;
  logic           sum_clock;
  logic [SUM-1:0] cell_sum [4];

  assign sum_enable = offer_valid || dwell_start;

  acq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gclk        (sum_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_sum
    always_ff @(posedge sum_clock) begin
      if (dwell_start) begin
        cell_sum[p] <= '0;
      end else begin
        cell_sum[p] <= cell_sum[p] + SUM'(offer_value[CELL*p +: CELL]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record builder
  // ---------------------------------------------------------------------------

  logic [4:0]  record_index;
  logic [4:0]  next_index;
  logic [63:0] next_record;
  logic [7:0]  single_saturated;
  logic [7:0]  double_saturated;
  logic [3:0]  peak_number;
  logic [1:0]  sum_prn;

  logic [15:0]      entry_hit;
  logic [ENTRY-1:0] entry_read;

  // The sixteen list entries are read in kept parts of three, one six-input
  // cell per bit, and not in the four-input cells that the kit update bans
  (* keep *) logic [ENTRY-1:0] entry_part [6];

  assign single_saturated = (ecc_single_count[15:8] != '0) ? 8'hFF : ecc_single_count[7:0];
  assign double_saturated = (ecc_double_count[15:8] != '0) ? 8'hFF : ecc_double_count[7:0];

  assign next_index  = dwell_complete ? 5'd0 : record_index + 5'd1;
  assign peak_number = 4'(next_index - 5'd1);
  assign sum_prn     = 2'(next_index - 5'd17);

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry_hit
    assign entry_hit[entry] = peak_number == 4'(entry);
  end

  for (genvar p = 0; p < 6; p++) begin : g_entry_part
    always_comb begin
      entry_part[p] = '0;
      for (int entry = 3 * p; entry < 3 * p + 3 && entry < 16; entry++) begin
        entry_part[p] = entry_part[p] | ({entry_cell[entry / 4][entry % 4], entry_value[entry / 4][entry % 4]} & {ENTRY{entry_hit[entry]}});
      end
    end
  end

  always_comb begin
    entry_read = '0;
    for (int p = 0; p < 6; p++) begin
      entry_read = entry_read | entry_part[p];
    end
  end

  always_comb begin
    next_record = '0;
    if (next_index == 5'd0) begin
      next_record[63:60] = KIND_HEADER;
      next_record[55:48] = dwell_number;
      next_record[47:40] = {1'b0, passes};
      next_record[39:32] = 8'(LANES);
      next_record[31]    = dual;
      next_record[30]    = dwell_snap;
      next_record[29]    = dwell_rep;
      next_record[28:26] = coh_log2;
      next_record[15:8]  = single_saturated;
      next_record[7:0]   = double_saturated;
    end else if (next_index <= 5'd16) begin
      next_record[63:60] = KIND_PEAK;
      next_record[57:56] = peak_number[3:2];
      next_record[53:52] = peak_number[1:0];
      next_record[41:32] = entry_read[ENTRY-1:CELL];
      next_record[15:0]  = entry_read[CELL-1:0];
    end else begin
      next_record[63:60] = KIND_SUM;
      next_record[57:56] = sum_prn;
      next_record[25:0]  = cell_sum[sum_prn];
    end
  end

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------

  logic advance;
  logic load;

  assign advance = res_valid && res_ready;
  assign load    = dwell_complete || (advance && !res_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid        <= 1'b0;
      res_last         <= 1'b0;
      evt_results_sent <= 1'b0;
      last_cell_final  <= 1'b0;
    end else begin
      evt_results_sent <= advance && res_last;
      last_cell_final  <= dwell_complete;
      if (dwell_complete) begin
        res_valid <= 1'b1;
        res_last  <= 1'b0;
      end else if (advance) begin
        res_valid <= !res_last;
        res_last  <= (record_index == 5'(RECORDS - 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      record_index <= next_index;
      res_data     <= next_record;
    end
  end

  assign results_pending = res_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_results_hold: assert property (@(posedge clk) disable iff (rst)
    (res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_last)));

  a_no_offer_while_sending: assert property (@(posedge clk) disable iff (rst)
    res_valid |-> !offer_valid && !dwell_start);

endmodule
