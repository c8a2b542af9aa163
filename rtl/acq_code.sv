// =============================================================================
// acq_code.sv - Replica memories, code phases and lane group indices
// =============================================================================

module acq_code
  import acq_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
`ifdef ACQ_LP
  input  logic               test_enable,
`endif

  // Dwell
  input  logic               dwell_start,
  input  logic               dwell_rep,
  input  logic [12:0]        cfg_code_length,
  input  logic [31:0]        cfg_code_start,
  input  logic               dual,
  input  logic [12:0]        code_length,
  input  logic [31:0]        code_rate,
  input  logic [31:0]        lane_spacing,
  input  logic [31:0]        code_start_next,
  input  logic               code_more,

  // Slot stream at the sequencer
  input  logic               slot_sample,
  input  logic               slot_first,

  // Replica writes
  input  logic               rep_wr,
  input  logic               rep_wr_bank,
  input  logic [7:0]         rep_wr_addr,
  input  logic [63:0]        rep_wr_data,

  // Group indices at the lanes' inputs
  output logic [LANES*4-1:0] lane_group
);

  // Lane 0 leads and lane L trails it by m x LANE_SPACING, at most LANES - 1
  // chips. With lane 0 at chip c and phase fraction f, lane L sits at chip
  // c - d (modulo the code length), where d = floor(m S) + (f < frac(m S)).
  // So a lane needs only lane 0's phase and a window of the chips lane 0 has
  // entered. The window holds the groups of the last LANES chips in the order
  // lane 0 entered them, which covers the code wrap and a partial last word
  // (the four or five words around the wrap) without a special case.
  //
  // A walker feeds the window one chip at a time from two replica words, the
  // current one and the next in code order. Lane 0 enters at most one chip per
  // four samples (CODE_RATE is at most a quarter chip), and a walker reads its
  // following word within three cycles of a word change, so the next word is
  // in place even when the last word of the code holds a single chip.
  //
  // One walker serves lane 0 during a pass while the other fills a second
  // window for the next pass. They change roles at the first sample, when the
  // filled window is copied into the live one. The first pass of a dwell is
  // filled by both walkers, each taking half of the window, inside the
  // clearing stall.

  localparam int HALF        = LANES / 2;
  localparam int INPUT_DELAY = SLOT_LATENCY - 3;

  // Chip index back by a number of chips, modulo the code length
  function automatic logic [11:0] chip_back(input logic [11:0] chip,
                                            input int          back,
                                            input logic [12:0] length);
    logic [12:0] wrapped;
    wrapped = ({1'b0, chip} >= 13'(back)) ? {1'b0, chip} - 13'(back)
                                          : {1'b0, chip} + length - 13'(back);
    return wrapped[11:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Slot delay
  // ---------------------------------------------------------------------------

  logic [INPUT_DELAY-1:0] delayed_sample;
  logic [INPUT_DELAY-1:0] delayed_first;
  logic                   sample_in;
  logic                   first_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_sample <= '0;
    end else begin
      delayed_sample <= {delayed_sample[INPUT_DELAY-2:0], slot_sample};
    end
  end

  always_ff @(posedge clk) begin
    delayed_first <= {delayed_first[INPUT_DELAY-2:0], slot_first};
  end

  assign sample_in = delayed_sample[INPUT_DELAY-1];
  assign first_in  = delayed_first[INPUT_DELAY-1];

  // ---------------------------------------------------------------------------
  // Lane offsets
  // ---------------------------------------------------------------------------

  // m x LANE_SPACING for each lane, one lane per cycle after the start
  logic        offset_active;
  logic [4:0]  offset_index;
  logic [24:0] offset_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_active <= 1'b0;
    end else if (dwell_start) begin
      offset_active <= 1'b1;
      offset_index  <= '0;
      offset_sum    <= '0;
    end else if (offset_active) begin
      offset_index <= offset_index + 5'd1;
      if (!dual || offset_index[0]) begin
        offset_sum <= offset_sum + 25'(lane_spacing[20:0]);
      end
      if (offset_index == 5'(LANES - 1)) begin
        offset_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane 0 phase
  // ---------------------------------------------------------------------------

  logic [11:0] last_chip;
  logic [7:0]  last_word;
  logic [31:0] start_phase;
  logic [31:0] lead_phase;
  logic        pending_advance;
  logic [31:0] base;
  logic [20:0] fraction_sum;
  logic [11:0] chip_next;
  logic        lead_valid;
  logic        lead_first;
  logic        lead_advance;
  logic [19:0] lead_fraction;

  // Taken from the configuration in the start cycle, when the shadow is loaded
  always_ff @(posedge clk) begin
    last_chip <= 12'((dwell_start ? cfg_code_length : code_length) - 13'd1);
  end

  assign last_word = last_chip[11:4];

  // CODE_RATE is at most a quarter chip, so the chip advances by at most one
  assign base         = first_in ? start_phase : lead_phase;
  assign fraction_sum = {1'b0, base[19:0]} + {1'b0, code_rate[19:0]};
  assign chip_next    = !fraction_sum[20]           ? base[31:20]
                      : (base[31:20] == last_chip)  ? 12'd0
                      :                               base[31:20] + 12'd1;

  always_ff @(posedge clk) begin
    if (sample_in) begin
      lead_phase      <= {chip_next, fraction_sum[19:0]};
      pending_advance <= fraction_sum[20];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= sample_in;
    end
  end

  always_ff @(posedge clk) begin
    lead_first    <= first_in;
    lead_advance  <= !first_in && pending_advance;
    lead_fraction <= base[19:0];
  end

  // ---------------------------------------------------------------------------
  // Roles and fill starts
  // ---------------------------------------------------------------------------

  logic        live;
  logic        split;
  logic        swap;
  logic [1:0]  swap_delayed;
  logic        serial_go;
  logic [11:0] split_lower;
  logic [11:0] split_upper;
  logic [11:0] serial_position;

  assign swap      = lead_valid && lead_first;
  assign serial_go = swap_delayed[1] && code_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      live         <= 1'b1;
      split        <= 1'b0;
      swap_delayed <= '0;
    end else begin
      swap_delayed <= {swap_delayed[0], swap};
      if (dwell_start) begin
        live  <= 1'b1;
        split <= 1'b1;
      end else if (swap) begin
        live  <= !live;
        split <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      start_phase <= cfg_code_start;
    end else if (serial_go) begin
      start_phase <= code_start_next;
    end
  end

  // Walkers start one chip before the first chip they fill
  assign split_lower = chip_back(cfg_code_start[31:20], HALF, cfg_code_length);
  assign split_upper = chip_back(cfg_code_start[31:20], LANES, cfg_code_length);

  always_ff @(posedge clk) begin
    serial_position <= chip_back(code_start_next[31:20], LANES, code_length);
  end

  // ---------------------------------------------------------------------------
  // Replica read arbitration
  // ---------------------------------------------------------------------------

  logic [1:0]  want_current;
  logic [1:0]  want_next;
  logic [7:0]  fetch_address [2];
  logic        request;
  logic        request_walker;
  logic        request_next;
  logic [7:0]  request_address;
  logic [7:0]  following_address;
  logic        returned;
  logic        returned_walker;
  logic        returned_next;
  logic [63:0] return_word;

  // The live walker goes first, and each walker's current word before its next
  always_comb begin
    request        = 1'b1;
    request_walker = live;
    request_next   = 1'b0;
    if (want_current[live]) begin
      request_next = 1'b0;
    end else if (want_next[live]) begin
      request_next = 1'b1;
    end else if (want_current[!live]) begin
      request_walker = !live;
    end else if (want_next[!live]) begin
      request_walker = !live;
      request_next   = 1'b1;
    end else begin
      request = 1'b0;
    end
  end

  assign request_address   = fetch_address[request_walker];
  assign following_address = (request_address == last_word) ? 8'd0 : request_address + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= request;
    end
  end

  always_ff @(posedge clk) begin
    returned_walker <= request_walker;
    returned_next   <= request_next;
  end

  // ---------------------------------------------------------------------------
  // Replica memories
  // ---------------------------------------------------------------------------

  // Replica writes reach only the bank that no dwell is reading
  logic [63:0] rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_rep
    logic       write_hit;
    logic       read_hit;
    logic       ce;
    logic [7:0] addr;

    assign write_hit = rep_wr && (rep_wr_bank == 1'(bank));
    assign read_hit  = request && (dwell_rep == 1'(bank));
    assign ce        = write_hit || read_hit;
    assign addr      = write_hit ? rep_wr_addr : request_address;

    acq_sram_256x64 u_sram (
      .clk   (clk),
`ifdef ACQ_LP
      .clock_enable (ce),
      .test_enable  (test_enable),
`endif
      .ce    (ce),
      .we    (write_hit),
      .addr  (addr),
      .wdata (rep_wr_data),
      .rdata (rdata[bank])
    );
  end

  assign return_word = rdata[dwell_rep];

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------

  logic [1:0] current_ok;
  logic [1:0] next_ok;
  logic [1:0] filling;
  logic [1:0] ready;
  logic [1:0] fill_step;
  logic [3:0] emit [2];

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    logic [11:0] position;
    logic [63:0] word_current;
    logic [63:0] word_next;
    logic [4:0]  remaining;
    logic [11:0] advanced;
    logic        crossing;
    logic        live_step;
    logic        step;
    logic        init;
    logic        requested;
    logic        filled;
    logic [11:0] init_position;

    // Chip after the current one, in code order
    assign advanced = (position == last_chip) ? 12'd0 : position + 12'd1;
    assign crossing = advanced[3:0] == 4'd0;

    assign ready[walker]     = crossing ? next_ok[walker] : current_ok[walker];
    assign emit[walker]      = crossing ? word_next[3:0] : word_current[4 * advanced[3:0] +: 4];
    assign fill_step[walker] = filling[walker] && ready[walker];
    assign live_step         = (live == 1'(walker)) && lead_valid && lead_advance;
    assign step              = fill_step[walker] || live_step;
    assign requested         = request && (request_walker == 1'(walker));
    assign filled            = returned && (returned_walker == 1'(walker));

    assign init          = dwell_start || (serial_go && (live != 1'(walker)));
    assign init_position = !dwell_start ? serial_position
                         : (walker == 0) ? split_lower
                         :                 split_upper;

    always_ff @(posedge clk) begin
      if (rst) begin
        current_ok[walker]   <= 1'b0;
        next_ok[walker]      <= 1'b0;
        want_current[walker] <= 1'b0;
        want_next[walker]    <= 1'b0;
        filling[walker]      <= 1'b0;
      end else if (init) begin
        current_ok[walker]   <= 1'b0;
        next_ok[walker]      <= 1'b0;
        want_current[walker] <= 1'b1;
        want_next[walker]    <= 1'b1;
        filling[walker]      <= 1'b1;
      end else begin
        if (step && crossing) begin
          current_ok[walker] <= 1'b1;
          next_ok[walker]    <= 1'b0;
          want_next[walker]  <= 1'b1;
        end
        if (fill_step[walker] && (remaining == 5'd1)) begin
          filling[walker] <= 1'b0;
        end
        if (requested) begin
          if (request_next) begin
            want_next[walker] <= 1'b0;
          end else begin
            want_current[walker] <= 1'b0;
          end
        end
        if (filled) begin
          if (returned_next) begin
            next_ok[walker] <= 1'b1;
          end else begin
            current_ok[walker] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (init) begin
        position               <= init_position;
        fetch_address[walker]  <= init_position[11:4];
        remaining              <= dwell_start ? 5'(HALF) : 5'(LANES);
      end else begin
        if (step) begin
          position <= advanced;
        end
        if (step && crossing) begin
          word_current <= word_next;
        end
        if (fill_step[walker]) begin
          remaining <= remaining - 5'd1;
        end
        if (requested) begin
          fetch_address[walker] <= following_address;
        end
        if (filled) begin
          if (returned_next) begin
            word_next <= return_word;
          end else begin
            word_current <= return_word;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  // Index j holds the chip j chips behind the walker's position
  logic [3:0] fill_window [LANES];
  logic [3:0] window      [LANES];
  logic       lower_shift;
  logic       upper_shift;
  logic [3:0] lower_in;
  logic [3:0] upper_in;

  // In the split fill walker 0 fills the lower half and walker 1 the upper
  assign lower_shift = split ? fill_step[0] : (fill_step[0] || fill_step[1]);
  assign lower_in    = (split || fill_step[0]) ? emit[0] : emit[1];
  assign upper_shift = split ? fill_step[1] : lower_shift;
  assign upper_in    = split ? emit[1] : fill_window[HALF-1];

  always_ff @(posedge clk) begin
    if (lower_shift) begin
      fill_window[0] <= lower_in;
      for (int index = 1; index < HALF; index++) begin
        fill_window[index] <= fill_window[index - 1];
      end
    end
    if (upper_shift) begin
      fill_window[HALF] <= upper_in;
      for (int index = HALF + 1; index < LANES; index++) begin
        fill_window[index] <= fill_window[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      window <= fill_window;
    end else if (lead_valid && lead_advance) begin
      window[0] <= emit[live];
      for (int index = 1; index < LANES; index++) begin
        window[index] <= window[index - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] group;

    if (lane == 0) begin : g_lead
      always_ff @(posedge clk) begin
        group <= window[0];
      end
    end else begin : g_trail
      // The lane trails lane 0 by at most its own number of chips
      localparam int REACH_BITS = index_bits(lane + 1);

      logic [REACH_BITS-1:0] chips;
      logic [19:0]           fraction;
      logic                  below;
      logic [REACH_BITS-1:0] distance;
      logic [3:0]            reach [2 ** REACH_BITS];

      always_ff @(posedge clk) begin
        if (offset_active && (offset_index == 5'(lane))) begin
          chips    <= offset_sum[20 +: REACH_BITS];
          fraction <= offset_sum[19:0];
        end
      end

      // lead_fraction < fraction is the carry out of fraction + ~lead_fraction.
      // The path has time to spare, so the carry ripples through kept majority
      // gates, which keeps the compare out of the cells that the kit update bans.
      (* keep *) logic [20:1] carry;

      assign carry[1] = fraction[0] && !lead_fraction[0];

      for (genvar b = 1; b < 20; b++) begin : g_carry
        assign carry[b+1] = (fraction[b] && !lead_fraction[b]) || (fraction[b] && carry[b]) || (!lead_fraction[b] && carry[b]);
      end

      always_ff @(posedge clk) begin
        below <= carry[20];
      end

      // Entries beyond the lane's reach repeat its last one
      for (genvar index = 0; index < 2 ** REACH_BITS; index++) begin : g_reach
        assign reach[index] = window[(index <= lane) ? index : lane];
      end

      assign distance = chips + REACH_BITS'(below);

      // Read in kept parts of three entries, one six-input cell per bit
      localparam int ENTRIES = 2 ** REACH_BITS;
      localparam int PARTS   = (ENTRIES + 2) / 3;

      logic [ENTRIES-1:0] hit;
      logic [3:0]         merged;

      (* keep *) logic [3:0] part [PARTS];

      for (genvar index = 0; index < ENTRIES; index++) begin : g_hit
        assign hit[index] = distance == REACH_BITS'(index);
      end

      for (genvar p = 0; p < PARTS; p++) begin : g_part
        always_comb begin
          part[p] = '0;
          for (int index = 3 * p; index < 3 * p + 3 && index < ENTRIES; index++) begin
            part[p] = part[p] | (reach[index] & {4{hit[index]}});
          end
        end
      end

      always_comb begin
        merged = '0;
        for (int p = 0; p < PARTS; p++) begin
          merged = merged | part[p];
        end
      end

      always_ff @(posedge clk) begin
        group <= merged;
      end
    end

    assign lane_group[4 * lane +: 4] = group;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The filled window and its walker are complete at the first sample
  assert property (@(posedge clk) disable iff (rst)
    swap |-> (filling == 2'b00) && current_ok[!live] && next_ok[!live]);

  // Lane 0 never waits for a replica word
  assert property (@(posedge clk) disable iff (rst)
    lead_valid && lead_advance |-> ready[live]);

endmodule
