// =============================================================================
// acq_fe_fifo.sv - Front-end sample register and asynchronous FIFO
// =============================================================================

module acq_fe_fifo
  import acq_pkg::*;
(
  // clk_fe side
  input  logic       clk_fe,
  input  logic       rst_fe,
  input  logic       fe_valid,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,

  // clk_core side
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       run,
  input  logic       flush_request,
  input  logic       pop,
  output logic       empty,
  output logic [3:0] pop_data,
  output logic       flush_answer,
  output logic       running,
  output logic       overrun
);

  // ---------------------------------------------------------------------------
  // clk_fe: sample register
  // ---------------------------------------------------------------------------

  logic       sample_valid;
  logic [3:0] sample;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    sample <= {fe_i, fe_q};
  end

  // ---------------------------------------------------------------------------
  // clk_fe: run level, acknowledge and flush answer
  // ---------------------------------------------------------------------------

  logic run_fe;
  logic acknowledge;
  logic flush_fe;

  acq_sync u_run_sync (
    .clk (clk_fe),
    .d   (run),
    .q   (run_fe)
  );

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= run_fe;
    end
  end

  // The flush request toggles on the clk_core side and returns through this
  // synchronizer and one on the clk_core side. Each change of the answer
  // after the first two that the core sees took clk_fe edges after the
  // request changed: the same edges shift the reset synchronizer, the run
  // synchronizer and the read pointer's synchronizers.
  acq_sync u_flush_sync (
    .clk (clk_fe),
    .d   (flush_request),
    .q   (flush_fe)
  );

  // ---------------------------------------------------------------------------
  // clk_fe: write side
  // ---------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] read_gray_fe;
  logic [3:0] read_binary_fe;
  logic [3:0] write_gray;
  logic [3:0] write_binary;
  logic [3:0] fill;
  logic       full;
  logic       push;
  logic       accept;
  logic       overrun_fe;
  logic [3:0] entries [8];

  for (genvar index = 0; index < 4; index++) begin : g_read_sync
    acq_sync u_sync (
      .clk (clk_fe),
      .d   (read_gray[index]),
      .q   (read_gray_fe[index])
    );
  end

  // The write pointer is one Gray register, and its binary value is decoded
  // from it, so every value it holds, from reset or from power-up, is one
  // pointer. The core drains the FIFO up to that pointer in FLUSH, so the
  // fill is 0 when the run level rises. A fill of eight or more counts as
  // full.
  assign write_binary   = gray_decode(write_gray);
  assign read_binary_fe = gray_decode(read_gray_fe);
  assign fill           = write_binary - read_binary_fe;
  assign full           = fill[3];
  assign push           = run_fe && sample_valid;
  assign accept         = push && !full;

  // The overrun level is set by a sample dropped while run_fe is high and
  // cleared while run_fe is low; the clk_core side keeps the sticky flag.
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      write_gray <= '0;
      overrun_fe <= 1'b0;
    end else begin
      if (accept) begin
        write_gray <= gray_encode(write_binary + 4'd1);
      end
      overrun_fe <= run_fe && (overrun_fe || (push && full));
    end
  end

  always_ff @(posedge clk_fe) begin
    if (accept) begin
      entries[write_binary[2:0]] <= sample;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_core: read side
  // ---------------------------------------------------------------------------

  logic [3:0] write_gray_core;
  logic [3:0] write_binary_core;
  logic [3:0] read_binary;

  for (genvar index = 0; index < 4; index++) begin : g_write_sync
    acq_sync u_sync (
      .clk (clk_core),
      .d   (write_gray[index]),
      .q   (write_gray_core[index])
    );
  end

  acq_sync u_flush_answer_sync (
    .clk (clk_core),
    .d   (flush_fe),
    .q   (flush_answer)
  );

  acq_sync u_acknowledge_sync (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (running)
  );

  acq_sync u_overrun_sync (
    .clk (clk_core),
    .d   (overrun_fe),
    .q   (overrun)
  );

  assign write_binary_core = gray_decode(write_gray_core);
  assign empty             = read_binary == write_binary_core;

  // Entry read across domains, qualified by the synchronized write pointer
  assign pop_data = entries[read_binary[2:0]];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_binary + 4'd1;
      read_gray   <= gray_encode(read_binary + 4'd1);
    end
  end

endmodule
