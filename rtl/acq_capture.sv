// =============================================================================
// acq_capture.sv - Snapshot capture with FIFO, packer and SECDED writer
// =============================================================================

module acq_capture
  import acq_pkg::*;
(
  // clk_fe side
  input  logic        clk_fe,
  input  logic        rst_fe,
  input  logic        fe_valid,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,

  // clk_core side
  input  logic        clk_core,
  input  logic        rst_core,

  // Requests
  input  logic        cap_start,
  input  logic        cap_target,
  input  logic        cap_stop,
  input  logic [17:0] cfg_err_inject,

  // Snapshot writes
  output logic        cap_wr,
  output logic        cap_wr_bank,
  output logic [10:0] cap_wr_addr,
  output logic [38:0] cap_wr_data,

  // Status
  output logic        cap_active,
  output logic        cap_target_now,
  output logic [1:0]  snap_valid,
  output logic        fe_overrun,
  output logic        fe_running,
  output logic        evt_capture_done
);

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic       run;
  logic       pop;
  logic       empty;
  logic [3:0] pop_data;

  acq_fe_fifo u_fifo (
    .clk_fe   (clk_fe),
    .rst_fe   (rst_fe),
    .fe_valid (fe_valid),
    .fe_i     (fe_i),
    .fe_q     (fe_q),
    .clk_core (clk_core),
    .rst_core (rst_core),
    .run      (run),
    .pop      (pop),
    .empty    (empty),
    .pop_data (pop_data),
    .running  (fe_running),
    .overrun  (fe_overrun)
  );

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    FLUSH = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t      state;
  logic        target;
  logic [1:0]  quiet_cycles;
  logic [14:0] count;
  logic [31:0] packer;
  logic        word_ready;
  logic        quiet;

  // count[14] marks all 16,384 samples taken
  assign pop   = !empty && ((state == FLUSH) || ((state == RUN) && !count[14]));
  assign quiet = !fe_running && empty;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state            <= IDLE;
      run              <= 1'b0;
      target           <= 1'b0;
      snap_valid       <= 2'b00;
      word_ready       <= 1'b0;
      cap_wr           <= 1'b0;
      evt_capture_done <= 1'b0;
    end else begin
      cap_wr           <= 1'b0;
      evt_capture_done <= 1'b0;

      // The target's valid bit is already clear in FLUSH and RUN
      if (cap_stop) begin
        state <= IDLE;
        run   <= 1'b0;
      end else if (cap_start) begin
        state                  <= FLUSH;
        target                 <= cap_target;
        snap_valid[cap_target] <= 1'b0;
        quiet_cycles           <= '0;
      end else begin
        case (state)
          FLUSH: begin
            if (!quiet) begin
              quiet_cycles <= '0;
            end else if (quiet_cycles == 2'd3) begin
              state      <= RUN;
              run        <= 1'b1;
              word_ready <= 1'b0;
            end else begin
              quiet_cycles <= quiet_cycles + 2'd1;
            end
          end

          RUN: begin
            word_ready <= pop && (count[2:0] == 3'd7);

            if (word_ready) begin
              cap_wr      <= 1'b1;
              cap_wr_data <= secded_encode(packer) ^ error_mask(cfg_err_inject);
            end

            if (word_ready && count[14]) begin
              state              <= IDLE;
              run                <= 1'b0;
              snap_valid[target] <= 1'b1;
              evt_capture_done   <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample counter and packer
  // ---------------------------------------------------------------------------

  // Sample 8a + k lands in nibble k once eight samples have been shifted in
  always_ff @(posedge clk_core) begin
    if (state == FLUSH) begin
      count <= '0;
    end else if ((state == RUN) && pop) begin
      count  <= count + 15'd1;
      packer <= {pop_data, packer[31:4]};
      if (count[2:0] == 3'd7) begin
        cap_wr_addr <= count[13:3];
      end
    end
  end

  assign cap_wr_bank    = target;
  assign cap_active     = state != IDLE;
  assign cap_target_now = target;

endmodule
