// =============================================================================
// acq_sequencer.sv - Dwell shadows, slot stream and per-pass steps
// =============================================================================

module acq_sequencer
  import acq_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst,

  // Dwell start and configuration
  input  logic        dwell_start,
  input  logic [2:0]  cfg_coh_log2,
  input  logic        cfg_dual,
  input  logic [3:0]  cfg_nc_shift,
  input  logic [6:0]  cfg_passes,
  input  logic [6:0]  cfg_code_steps,
  input  logic [12:0] cfg_code_length,
  input  logic [31:0] cfg_code_start,
  input  logic [31:0] cfg_code_rate,
  input  logic [31:0] cfg_lane_spacing,
  input  logic [31:0] cfg_doppler_start,
  input  logic [31:0] cfg_doppler_step,

  // Dwell end
  input  logic        last_cell_final,
  output logic        dwell_busy,

  // Shadows
  output logic [2:0]  shadow_coh_log2,
  output logic        shadow_dual,
  output logic [3:0]  shadow_nc_shift,
  output logic [6:0]  shadow_passes,
  output logic [12:0] shadow_code_length,
  output logic [31:0] shadow_code_rate,
  output logic [31:0] shadow_lane_spacing,

  // Slot stream at the sequencer
  output logic        slot_sample,
  output logic        slot_first,
  output logic [13:0] slot_index,

  // Pass steps
  output logic [31:0] code_start_next,
  output logic        code_more,
  output logic [31:0] nco0_frequency,
  output logic [31:0] nco1_frequency,

  // Slot stream at the lanes' inputs
  output logic        smp_valid,
  output logic        dmp_valid,
  output logic [4:0]  dmp_lane,
  output logic        dmp_clear,
  output logic        dmp_first,
  output logic        dmp_last,
  output logic        dmp_final,
  output logic [6:0]  dmp_pass,
  output logic        dmp_end
);

  // ---------------------------------------------------------------------------
  // Shadows
  // ---------------------------------------------------------------------------

  logic [6:0]  shadow_code_steps;
  logic [31:0] shadow_code_start;
  logic [18:0] shadow_rate;
  logic [20:0] shadow_spacing;
  logic [31:0] shadow_doppler_step;

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      shadow_coh_log2     <= cfg_coh_log2;
      shadow_dual         <= cfg_dual;
      shadow_nc_shift     <= cfg_nc_shift;
      shadow_passes       <= cfg_passes;
      shadow_code_steps   <= cfg_code_steps;
      shadow_code_length  <= cfg_code_length;
      shadow_code_start   <= cfg_code_start;
      shadow_rate         <= cfg_code_rate[18:0];
      shadow_spacing      <= cfg_lane_spacing[20:0];
      shadow_doppler_step <= cfg_doppler_step;
    end
  end

  // A start is accepted only with CODE_RATE at most a quarter chip and
  // LANE_SPACING at most one chip, so their upper bits are zero.
  assign shadow_code_rate    = {13'd0, shadow_rate};
  assign shadow_lane_spacing = {11'd0, shadow_spacing};

  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_busy <= 1'b0;
    end else if (dwell_start) begin
      dwell_busy <= 1'b1;
    end else if (last_cell_final) begin
      dwell_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot counters
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    CLEAR  = 2'd1,
    SAMPLE = 2'd2,
    STALL  = 2'd3
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic [5:0] segment;
  logic [6:0] pass;
  logic       last_stall;
  logic       last_pass;

  assign last_stall = count == 8'(LANES - 1);
  assign last_pass  = pass == shadow_passes - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (dwell_start) begin
      state   <= CLEAR;
      count   <= '0;
      segment <= '0;
      pass    <= '0;
    end else begin
      case (state)
        CLEAR: begin
          count <= last_stall ? 8'd0 : count + 8'd1;
          if (last_stall) begin
            state <= SAMPLE;
          end
        end

        SAMPLE: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= STALL;
          end
        end

        STALL: begin
          count <= last_stall ? 8'd0 : count + 8'd1;
          if (last_stall) begin
            segment <= segment + 6'd1;
            if (segment != 6'd63) begin
              state <= SAMPLE;
            end else if (last_pass) begin
              state <= IDLE;
            end else begin
              state <= SAMPLE;
              pass  <= pass + 7'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign slot_sample = state == SAMPLE;
  assign slot_first  = slot_sample && (count == 8'd0) && (segment == 6'd0);
  assign slot_index  = {segment, count};

  // ---------------------------------------------------------------------------
  // Pass steps
  // ---------------------------------------------------------------------------

  // Code step span G x LANE_SPACING, at most 20 chips
  logic [24:0] code_span;
  logic [33:0] code_back;
  logic [31:0] code_stepped;
  logic [6:0]  code_step;
  logic [31:0] doppler_next;
  logic [31:0] doppler_stride;

  always_ff @(posedge clk) begin
    code_span <= shadow_dual ? 25'((shadow_spacing * LANES) >> 1)
                             : 25'(shadow_spacing * LANES);
  end

  assign code_back      = {2'b00, code_start_next} - {9'd0, code_span};
  assign code_stepped   = code_back[33] ? 32'(code_back + {1'b0, shadow_code_length, 20'd0})
                                        : code_back[31:0];
  assign doppler_stride = shadow_dual ? {shadow_doppler_step[30:0], 1'b0} : shadow_doppler_step;

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      code_start_next <= cfg_code_start;
      code_step       <= '0;
      code_more       <= 1'b1;
      doppler_next    <= cfg_doppler_start;
    end else if (slot_first) begin
      nco0_frequency <= doppler_next;
      nco1_frequency <= doppler_next + shadow_doppler_step;
      code_more      <= !last_pass;
      if (code_step == shadow_code_steps - 7'd1) begin
        code_step       <= '0;
        code_start_next <= shadow_code_start;
        doppler_next    <= doppler_next + doppler_stride;
      end else begin
        code_step       <= code_step + 7'd1;
        code_start_next <= code_stepped;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot stream at the lanes
  // ---------------------------------------------------------------------------

  // Valid bits travel down the pipeline. A stall's flags are loaded when the
  // stall begins here and hold until it has left the pipeline, since the next
  // stall begins 256 + LANES cycles later.
  logic [SLOT_LATENCY-1:0] delayed_sample;
  logic [SLOT_LATENCY-1:0] delayed_dump;
  logic                    dump_slot;
  logic [5:0]              block_mask;
  logic [5:0]              block_segment;
  logic                    dump_clear;
  logic                    dump_first;
  logic                    dump_last;
  logic                    dump_final;
  logic                    dump_end;

  assign dump_slot     = (state == STALL) || (state == CLEAR);
  assign block_mask    = 6'((7'd1 << shadow_coh_log2) - 7'd1);
  assign block_segment = segment & block_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_sample <= '0;
      delayed_dump   <= '0;
    end else begin
      delayed_sample <= {delayed_sample[SLOT_LATENCY-2:0], slot_sample};
      delayed_dump   <= {delayed_dump[SLOT_LATENCY-2:0], dump_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (dump_slot && (count == 8'd0)) begin
      dump_clear <= state == CLEAR;
      dump_first <= (state == STALL) && (block_segment == 6'd0);
      dump_last  <= (state == STALL) && (block_segment == block_mask);
      dump_final <= (state == STALL) && (segment == 6'd63);
      dump_end   <= (state == STALL) && (segment == 6'd63) && last_pass;
      dmp_pass   <= pass;
    end
  end

  // Stall cycle k dumps lane k
  always_ff @(posedge clk) begin
    dmp_lane <= dmp_valid ? dmp_lane + 5'd1 : 5'd0;
  end

  assign smp_valid = delayed_sample[SLOT_LATENCY-1];
  assign dmp_valid = delayed_dump[SLOT_LATENCY-1];
  assign dmp_clear = dmp_valid && dump_clear;
  assign dmp_first = dmp_valid && dump_first;
  assign dmp_last  = dmp_valid && dump_last;
  assign dmp_final = dmp_valid && dump_final;
  assign dmp_end   = dmp_valid && dump_end;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  localparam int PASS_CYCLES = PASS_SEGMENTS * (SEGMENT_SAMPLES + LANES);

`ifndef SYNTHESIS
  // Cycles since the previous first sample of the dwell
  logic        since_valid;
  logic        since_more;
  logic [15:0] since_first;

  always_ff @(posedge clk) begin
    if (rst || dwell_start) begin
      since_valid <= 1'b0;
    end else if (slot_first) begin
      since_valid <= 1'b1;
      since_more  <= !last_pass;
      since_first <= 16'd1;
    end else begin
      since_first <= since_first + 16'd1;
    end
  end

  // First samples of consecutive passes, and none between them
  assert property (@(posedge clk) disable iff (rst)
    slot_first && since_valid |-> since_first == 16'(PASS_CYCLES));

  assert property (@(posedge clk) disable iff (rst)
    since_valid && since_more && (since_first == 16'(PASS_CYCLES)) |-> slot_first);
`endif

endmodule
