// =============================================================================
// acq_coherent.sv - Coherent sums of every lane and PRN
// =============================================================================

module acq_coherent #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         dmp_valid,
  input  logic         dmp_clear,
  input  logic [4:0]   dmp_lane,

  input  logic         comb_valid,
  input  logic [4:0]   comb_lane,
  input  logic         comb_first,

  input  logic         corr_valid,
  input  logic [4:0]   corr_lane,
  input  logic         corr_first,
  input  logic         corr_last,
  input  logic         corr_final,
  input  logic [6:0]   corr_pass,
  input  logic         corr_end,
  input  logic [47:0]  corr_i,
  input  logic [47:0]  corr_q,

  input  logic         nc_read,
  input  logic [4:0]   nc_read_lane,
  output logic [183:0] read_data,

  output logic         block_done,
  output logic [6:0]   block_pass,
  output logic         block_final,
  output logic         block_end
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SEGMENT = 12;
  localparam int WIDTH   = 23;
  localparam int ENTRY   = 2 * WIDTH;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // The dump reads in the cycles after each segment. The noncoherent unit
  // reads only between the last write of a block and the next dump.
  logic       dump_read;
  logic       read_enable;
  logic [4:0] read_address;
  logic       read_pending;
  logic       read_clock;

  assign dump_read    = comb_valid && !comb_first;
  assign read_enable  = dump_read || nc_read;
  assign read_address = dump_read ? comb_lane : nc_read_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  // ---------------------------------------------------------------------------
  // Memories, one per PRN
  // ---------------------------------------------------------------------------

  logic             write_enable;
  logic [4:0]       write_address;
  logic [ENTRY-1:0] write_data [4];
  logic [ENTRY-1:0] macro_data [4];

  for (genvar p = 0; p < 4; p++) begin : g_memory
    acq_rf_32x46 u_memory (
      .clk   (clk),
`ifdef ACQ_LP
      .read_clock_enable  (read_enable),
      .write_clock_enable (write_enable),
      .test_enable        (test_enable),
`endif
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (macro_data[p]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[p])
    );

    always_ff @(posedge read_clock) begin
      read_data[ENTRY*p +: ENTRY] <= macro_data[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Add register
  // ---------------------------------------------------------------------------

  logic                    add_valid;
  logic                    add_clock;
  logic [4:0]              add_lane;
  logic                    add_last;
  logic                    add_final;
  logic [6:0]              add_pass;
  logic                    add_end;
  logic signed [WIDTH-1:0] add_i [4];
  logic signed [WIDTH-1:0] add_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= corr_valid;
    end
  end

  acq_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (corr_valid),
    .test_enable (test_enable),
    .gclk        (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_lane  <= corr_lane;
    add_last  <= corr_last;
    add_final <= corr_final;
    add_pass  <= corr_pass;
    add_end   <= corr_end;
  end

  // First segment of a block starts the sum
  for (genvar p = 0; p < 4; p++) begin : g_add
    logic signed [SEGMENT-1:0] segment_i;
    logic signed [SEGMENT-1:0] segment_q;
    logic signed [WIDTH-1:0]   old_i;
    logic signed [WIDTH-1:0]   old_q;

    assign segment_i = corr_i[SEGMENT*p +: SEGMENT];
    assign segment_q = corr_q[SEGMENT*p +: SEGMENT];
    assign old_i     = read_data[ENTRY*p         +: WIDTH];
    assign old_q     = read_data[ENTRY*p + WIDTH +: WIDTH];

    always_ff @(posedge add_clock) begin
      if (corr_first) begin
        add_i[p] <= WIDTH'(segment_i);
        add_q[p] <= WIDTH'(segment_q);
      end else begin
        add_i[p] <= old_i + WIDTH'(segment_i);
        add_q[p] <= old_q + WIDTH'(segment_q);
      end
    end

    assign write_data[p] = {add_q[p], add_i[p]};
  end

  // ---------------------------------------------------------------------------
  // Write port and block end
  // ---------------------------------------------------------------------------

  assign write_enable  = add_valid;
  assign write_address = add_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= add_valid && add_last && (add_lane == 5'(LANES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      block_pass  <= add_pass;
      block_final <= add_final;
      block_end   <= add_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_read_owner: assert property (@(posedge clk) disable iff (rst)
    !(dump_read && nc_read));

  // Lane 0 is dumped in the cycle after edge 0, the edge that adds the
  // segment's last sample, and its write must reach the memory by edge 7. The
  // synchronized reset lasts six cycles or more, so a reset that flushes the
  // pipeline is still high at the deadline.
  logic lane0_dump;
  logic lane0_write;

  assign lane0_dump  = dmp_valid && !dmp_clear && (dmp_lane == 5'd0);
  assign lane0_write = write_enable && (write_address == 5'd0);

  a_lane0_write: assert property (@(posedge clk) disable iff (rst)
    $past(lane0_dump && !rst, 6)
    |-> (lane0_write || $past(lane0_write, 1) || $past(lane0_write, 2)
      || $past(lane0_write, 3) || $past(lane0_write, 4) || $past(lane0_write, 5)));

endmodule
