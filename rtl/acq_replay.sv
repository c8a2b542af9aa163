// =============================================================================
// acq_replay.sv - Snapshot memories, test access and sample replay
// =============================================================================

module acq_replay
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
`ifdef ACQ_LP
  input  logic              test_enable,
`endif

  // Dwell
  input  logic              dwell_start,
  input  logic              dwell_snap,
  input  logic [17:0]       cfg_err_inject,

  // Capture writes
  input  logic              cap_wr,
  input  logic              cap_wr_bank,
  input  logic [10:0]       cap_wr_addr,
  input  logic [38:0]       cap_wr_data,

  // Test access
  input  logic              snap_req,
  input  logic              snap_req_write,
  input  logic              snap_req_bank,
  input  logic [10:0]       snap_req_addr,
  input  logic [31:0]       snap_req_wdata,
  output logic              snap_rsp,
  output logic [38:0]       snap_rsp_data,

  // Slots
  input  logic              slot_sample,
  input  logic              slot_first,
  input  logic [13:0]       slot_index,

  // Samples
  output logic              smp_valid,
  output logic              smp_first,
  output logic signed [2:0] smp_i,
  output logic signed [2:0] smp_q,

  // ECC
  output logic [15:0]       ecc_single_count,
  output logic [15:0]       ecc_double_count,
  output logic              evt_ecc_single,
  output logic              evt_ecc_double
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic        fetch;
  logic [10:0] fetch_addr;
  logic        test;
  logic        test_write;
  logic        test_bank;
  logic [10:0] test_addr;
  logic [38:0] test_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
      test  <= 1'b0;
    end else begin
      fetch <= slot_sample && (slot_index[2:0] == 3'd0);
      test  <= snap_req;
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr <= slot_index[13:3];
    if (snap_req) begin
      test_write <= snap_req_write;
      test_bank  <= snap_req_bank;
      test_addr  <= snap_req_addr;
      test_word  <= secded_encode(snap_req_wdata) ^ error_mask(cfg_err_inject);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot memories
  // ---------------------------------------------------------------------------

  // The access rules give each memory one owner at a time: a capture's
  // target, the dwell's snapshot, or else test access.
  logic [38:0] rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_snap
    logic        capture_hit;
    logic        test_hit;
    logic        fetch_hit;
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic [38:0] wdata;

    assign capture_hit = cap_wr && (cap_wr_bank == 1'(bank));
    assign test_hit    = test && (test_bank == 1'(bank));
    assign fetch_hit   = fetch && (dwell_snap == 1'(bank));

    assign ce    = capture_hit || test_hit || fetch_hit;
    assign we    = capture_hit || (test_hit && test_write);
    assign addr  = capture_hit ? cap_wr_addr : (test_hit ? test_addr : fetch_addr);
    assign wdata = capture_hit ? cap_wr_data : test_word;

    acq_sram_2048x39 u_sram (
      .clk   (clk),
`ifdef ACQ_LP
      .clock_enable (ce),
      .test_enable  (test_enable),
`endif
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  logic        fetched;
  logic        tested;
  logic        tested_read;
  logic        tested_bank;
  logic        word_loaded;
  logic [38:0] fetched_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched     <= 1'b0;
      tested      <= 1'b0;
      word_loaded <= 1'b0;
      snap_rsp    <= 1'b0;
    end else begin
      fetched     <= fetch;
      tested      <= test;
      word_loaded <= fetched;
      snap_rsp    <= tested;
    end
  end

  always_ff @(posedge clk) begin
    tested_read <= test && !test_write;
    tested_bank <= test_bank;
    if (fetched) begin
      fetched_word <= rdata[dwell_snap];
    end
    if (tested_read) begin
      snap_rsp_data <= rdata[tested_bank];
    end
  end

  // ---------------------------------------------------------------------------
  // SECDED decode
  // ---------------------------------------------------------------------------

  secded_result_t decoded;
  logic [31:0]    data_word;
  logic           single_found;
  logic           double_found;

  assign decoded = secded_decode(fetched_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      single_found <= 1'b0;
      double_found <= 1'b0;
    end else begin
      single_found <= word_loaded && decoded.single_error;
      double_found <= word_loaded && decoded.double_error;
    end
  end

  always_ff @(posedge clk) begin
    if (word_loaded) begin
      data_word <= decoded.data;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || dwell_start) begin
      ecc_single_count <= '0;
      ecc_double_count <= '0;
    end else begin
      if (single_found && (ecc_single_count != 16'hFFFF)) begin
        ecc_single_count <= ecc_single_count + 16'd1;
      end
      if (double_found && (ecc_double_count != 16'hFFFF)) begin
        ecc_double_count <= ecc_double_count + 16'd1;
      end
    end
  end

  assign evt_ecc_single = single_found;
  assign evt_ecc_double = double_found;

  // ---------------------------------------------------------------------------
  // Slot delay and unpack
  // ---------------------------------------------------------------------------

  // Four stages: request, memory, read register, decode
  localparam int UNPACK_DELAY = 4;

  logic [UNPACK_DELAY-1:0] delayed_sample;
  logic [UNPACK_DELAY-1:0] delayed_first;
  logic [2:0]              delayed_nibble [UNPACK_DELAY];
  logic [3:0]              nibble;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_sample <= '0;
    end else begin
      delayed_sample <= {delayed_sample[UNPACK_DELAY-2:0], slot_sample};
    end
  end

  always_ff @(posedge clk) begin
    delayed_first     <= {delayed_first[UNPACK_DELAY-2:0], slot_first};
    delayed_nibble[0] <= slot_index[2:0];
    for (int stage = 1; stage < UNPACK_DELAY; stage++) begin
      delayed_nibble[stage] <= delayed_nibble[stage - 1];
    end
  end

  assign nibble = data_word[4 * delayed_nibble[UNPACK_DELAY-1] +: 4];

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= delayed_sample[UNPACK_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    smp_first <= delayed_first[UNPACK_DELAY-1];
    smp_i     <= sample_value(nibble[3:2]);
    smp_q     <= sample_value(nibble[1:0]);
  end

endmodule
