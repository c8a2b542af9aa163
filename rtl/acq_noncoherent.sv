// =============================================================================
// acq_noncoherent.sv - Noncoherent cells of every pass, lane and PRN
// =============================================================================

module acq_noncoherent #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         dwell_start,
  input  logic [3:0]   nc_shift,

  input  logic         block_done,
  input  logic [6:0]   block_pass,
  input  logic         block_final,
  input  logic         block_end,

  output logic         coh_read,
  output logic [4:0]   coh_read_lane,
  input  logic [183:0] coh_read_data,

  output logic         offer_valid,
  output logic [9:0]   offer_cell,
  output logic [63:0]  offer_value,
  output logic         dwell_complete,

  input  logic         nc_req,
  input  logic         nc_req_bank,
  input  logic [9:0]   nc_req_addr,
  output logic         nc_rsp,
  output logic [31:0]  nc_rsp_data
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int WORDS     = LANES / 4;
  localparam int WIDTH     = 23;
  localparam int ENTRY     = 2 * WIDTH;
  localparam int MAGNITUDE = 24;
  localparam int CELL      = 16;

  // ---------------------------------------------------------------------------
  // Sweep schedule
  // ---------------------------------------------------------------------------

  // One memory word holds four lanes. Word w takes seven cycles: coherent
  // reads of its lanes in phases 0 to 3, the write of word w-1 in phase 2 and
  // the read of word w in phase 3. Each lane reaches the word buffer six
  // cycles after its coherent read, so the buffer is free for the next read
  // only after the write. A last step (word WORDS) only writes.
  logic       pass_first_block;
  logic       sweep_active;
  logic [2:0] sweep_phase;
  logic [2:0] sweep_word;
  logic       sweep_first;
  logic       sweep_final;
  logic       sweep_end;
  logic [7:0] sweep_base;
  logic [7:0] cell_word;
  logic [7:0] write_address;
  logic       last_step;
  logic       sweep_read;
  logic       sweep_write;

  assign last_step   = sweep_active && (sweep_word == 3'(WORDS)) && (sweep_phase == 3'd2);
  assign coh_read    = sweep_active && (sweep_word != 3'(WORDS)) && !sweep_phase[2];
  assign sweep_read  = sweep_active && (sweep_word != 3'(WORDS)) && (sweep_phase == 3'd3)
                       && !sweep_first;
  assign sweep_write = sweep_active && (sweep_word != 3'd0) && (sweep_phase == 3'd2);

  assign coh_read_lane = {sweep_word[2:0], sweep_phase[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (block_done) begin
      sweep_active <= 1'b1;
    end else if (last_step) begin
      sweep_active <= 1'b0;
    end
  end

  // First block of a pass writes without the add
  always_ff @(posedge clk) begin
    if (rst || dwell_start) begin
      pass_first_block <= 1'b1;
    end else if (block_done) begin
      pass_first_block <= block_final;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      sweep_phase <= '0;
      sweep_word  <= '0;
      sweep_first <= pass_first_block;
      sweep_final <= block_final;
      sweep_end   <= block_end;
      sweep_base  <= 8'(block_pass) * 8'(WORDS);
      cell_word   <= 8'(block_pass) * 8'(WORDS);
    end else if (sweep_active) begin
      if (sweep_phase == 3'd6) begin
        sweep_phase <= '0;
        sweep_word  <= sweep_word + 3'd1;
        cell_word   <= cell_word + 8'd1;
      end else begin
        sweep_phase <= sweep_phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active && (sweep_phase == 3'd3)) begin
      write_address <= cell_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_complete <= 1'b0;
    end else begin
      dwell_complete <= last_step && sweep_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane tags along the magnitude pipeline
  // ---------------------------------------------------------------------------

  logic       read_valid;
  logic       data_valid;
  logic       abs_valid;
  logic       magnitude_valid;
  logic       cell_valid;
  logic [4:0] read_lane;
  logic [4:0] data_lane;
  logic [4:0] abs_lane;
  logic [4:0] magnitude_lane;
  logic [4:0] cell_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      data_valid      <= 1'b0;
      abs_valid       <= 1'b0;
      magnitude_valid <= 1'b0;
      cell_valid      <= 1'b0;
    end else begin
      read_valid      <= coh_read;
      data_valid      <= read_valid;
      abs_valid       <= data_valid;
      magnitude_valid <= abs_valid;
      cell_valid      <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_lane      <= coh_read_lane;
    data_lane      <= read_lane;
    abs_lane       <= data_lane;
    magnitude_lane <= abs_lane;
    cell_lane      <= magnitude_lane;
  end

  // ---------------------------------------------------------------------------
  // Magnitude, shift and saturation
  // ---------------------------------------------------------------------------

  logic                 abs_clock;
  logic                 magnitude_clock;
  logic                 cell_clock;
  logic [WIDTH-1:0]     abs_i      [4];
  logic [WIDTH-1:0]     abs_q      [4];
  logic [MAGNITUDE-1:0] magnitude  [4];
  logic [CELL-1:0]      cell_value [4];

  acq_clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .gclk        (abs_clock)
  );

  acq_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (abs_valid),
    .test_enable (test_enable),
    .gclk        (magnitude_clock)
  );

  acq_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (test_enable),
    .gclk        (cell_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_magnitude
    logic signed [WIDTH-1:0]     coherent_i;
    logic signed [WIDTH-1:0]     coherent_q;
    logic        [WIDTH-1:0]     larger;
    logic        [WIDTH-1:0]     smaller;
    logic        [MAGNITUDE-1:0] scaled;

    assign coherent_i = coh_read_data[ENTRY*p         +: WIDTH];
    assign coherent_q = coh_read_data[ENTRY*p + WIDTH +: WIDTH];

    // |-2^22| is 2^22, which fits the unsigned 23-bit result
    always_ff @(posedge abs_clock) begin
      abs_i[p] <= coherent_i[WIDTH-1] ? WIDTH'(-coherent_i) : coherent_i;
      abs_q[p] <= coherent_q[WIDTH-1] ? WIDTH'(-coherent_q) : coherent_q;
    end

    assign larger  = (abs_i[p] > abs_q[p]) ? abs_i[p] : abs_q[p];
    assign smaller = (abs_i[p] > abs_q[p]) ? abs_q[p] : abs_i[p];

    always_ff @(posedge magnitude_clock) begin
      magnitude[p] <= MAGNITUDE'(larger) + MAGNITUDE'(smaller >> 1);
    end

    assign scaled = magnitude[p] >> nc_shift;

    always_ff @(posedge cell_clock) begin
      cell_value[p] <= (scaled[MAGNITUDE-1:CELL] != '0) ? {CELL{1'b1}} : scaled[CELL-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Noncoherent memories
  // ---------------------------------------------------------------------------

  // NC0 holds PRNs 0 and 1, NC1 PRNs 2 and 3. Cell j of a word, PRN 2n+q, sits
  // in NCn at bits 32j+16q+15:32j+16q.
  logic         test_read;
  logic         test_bank;
  logic [9:0]   test_address;
  logic         load_pending;
  logic         memory_access;
  logic [7:0]   memory_address;
  logic [127:0] memory_rdata [2];
  logic [127:0] buffer       [2];

  assign memory_access  = sweep_read || sweep_write;
  assign memory_address = sweep_write ? write_address :
                          sweep_read  ? cell_word     :
                                        test_address[9:2];

  for (genvar n = 0; n < 2; n++) begin : g_memory
    acq_sram_256x128 u_memory (
      .clk   (clk),
`ifdef ACQ_LP
      .clock_enable (memory_access || (test_read && (test_bank == 1'(n)))),
      .test_enable  (test_enable),
`endif
      .ce    (memory_access || (test_read && (test_bank == 1'(n)))),
      .we    (sweep_write),
      .addr  (memory_address),
      .wdata (buffer[n]),
      .rdata (memory_rdata[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------

  logic            buffer_enable;
  logic            buffer_clock;
  logic [1:0]      slot;
  logic [CELL-1:0] updated [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= sweep_read;
    end
  end

  assign buffer_enable = load_pending || cell_valid;
  assign slot          = cell_lane[1:0];

  acq_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (test_enable),
    .gclk        (buffer_clock)
  );

  // Saturating add, or the new value in the first block of a pass
  for (genvar p = 0; p < 4; p++) begin : g_update
    logic [CELL-1:0] previous;
    logic [CELL:0]   total;

    assign previous   = buffer[p/2][32*slot + 16*(p%2) +: CELL];
    assign total      = {1'b0, previous} + {1'b0, cell_value[p]};
    assign updated[p] = sweep_first ? cell_value[p] :
                        total[CELL] ? {CELL{1'b1}} : total[CELL-1:0];
  end

  for (genvar n = 0; n < 2; n++) begin : g_buffer
    for (genvar j = 0; j < 4; j++) begin : g_slot
      for (genvar q = 0; q < 2; q++) begin : g_prn
        always_ff @(posedge buffer_clock) begin
          if (load_pending) begin
            buffer[n][32*j + 16*q +: CELL] <= memory_rdata[n][32*j + 16*q +: CELL];
          end else if (slot == 2'(j)) begin
            buffer[n][32*j + 16*q +: CELL] <= updated[2*n + q];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final cells to the peak lists
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= cell_valid && sweep_final;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid && sweep_final) begin
      offer_cell  <= {sweep_base, 2'b00} + 10'(cell_lane);
      offer_value <= {updated[3], updated[2], updated[1], updated[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Test reads
  // ---------------------------------------------------------------------------

  logic       response_pending;
  logic       response_bank;
  logic [1:0] response_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_read        <= 1'b0;
      response_pending <= 1'b0;
      nc_rsp           <= 1'b0;
    end else begin
      test_read        <= nc_req;
      response_pending <= test_read;
      nc_rsp           <= response_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (nc_req) begin
      test_bank    <= nc_req_bank;
      test_address <= nc_req_addr;
    end
    if (test_read) begin
      response_bank <= test_bank;
      response_part <= test_address[1:0];
    end
    if (response_pending) begin
      nc_rsp_data <= memory_rdata[response_bank][32*response_part +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_one_sweep: assert property (@(posedge clk) disable iff (rst)
    block_done |-> !sweep_active);

  a_test_idle: assert property (@(posedge clk) disable iff (rst)
    test_read |-> !sweep_active);

  a_buffer_order: assert property (@(posedge clk) disable iff (rst)
    !(load_pending && cell_valid));

endmodule
