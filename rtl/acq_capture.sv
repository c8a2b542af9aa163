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
  logic       flush_request;
  logic       flush_answer;
  logic       pop;
  logic       empty;
  logic [3:0] pop_data;
  logic       overrun_level;

  acq_fe_fifo u_fifo (
    .clk_fe        (clk_fe),
    .rst_fe        (rst_fe),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .run           (run),
    .flush_request (flush_request),
    .pop           (pop),
    .empty         (empty),
    .pop_data      (pop_data),
    .flush_answer  (flush_answer),
    .running       (fe_running),
    .overrun       (overrun_level)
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
  logic [2:0]  flush_step;
  logic        answered;
  logic [1:0]  quiet_cycles;
  logic [14:0] count;
  logic [31:0] packer;
  logic        word_ready;
  logic        quiet;

  // count[14] marks all 16,384 samples taken
  assign pop   = !empty && ((state == FLUSH) || ((state == RUN) && !count[14]));
  assign quiet = !fe_running && empty;

  // FLUSH sends three flush requests, each a toggle of flush_request, and
  // waits for each answer: flush_step 0 and 1 are the two cycles after the
  // start, in which the answer synchronizer still holds values from before
  // it, and 2, 3 and 4 wait for the first, second and third answer. Values
  // that the clk_fe side held at the start can make up at most two answers,
  // so the third is an answer to a request sent after the start, taken by
  // clk_fe edges after the start.
  assign answered = flush_step == 3'd5;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state            <= IDLE;
      run              <= 1'b0;
      flush_request    <= 1'b0;
      flush_step       <= 3'd0;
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
        flush_request          <= !flush_request;
        flush_step             <= 3'd0;
        quiet_cycles           <= '0;
      end else begin
        case (state)
          FLUSH: begin
            if (flush_step < 3'd2) begin
              flush_step <= flush_step + 3'd1;
            end else if (!answered && (flush_answer == flush_request)) begin
              flush_step <= flush_step + 3'd1;
              if (flush_step != 3'd4) begin
                flush_request <= !flush_request;
              end
            end

            if (!answered || !quiet) begin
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
  // Overrun flag
  // ---------------------------------------------------------------------------

  // Sticky until the next capture start. It is set only in RUN once the run
  // acknowledge has returned, so it takes the clk_fe side's overrun level
  // only after that side has cleared it with the run level low.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fe_overrun <= 1'b0;
    end else if (cap_start && !cap_stop) begin
      fe_overrun <= 1'b0;
    end else if ((state == RUN) && fe_running && overrun_level) begin
      fe_overrun <= 1'b1;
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
