// =============================================================================
// acq_regs.sv - AXI4-Lite slave and register file
// =============================================================================

module acq_regs #(
  parameter int LANES = 16
) (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg,
  input  logic        rst_core,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Dwell configuration
  output logic [2:0]  cfg_coh_log2,
  output logic        cfg_dual,
  output logic [3:0]  cfg_nc_shift,
  output logic [6:0]  cfg_passes,
  output logic [6:0]  cfg_code_steps,
  output logic [12:0] cfg_code_length,
  output logic [31:0] cfg_code_start,
  output logic [31:0] cfg_code_rate,
  output logic [31:0] cfg_lane_spacing,
  output logic [31:0] cfg_doppler_start,
  output logic [31:0] cfg_doppler_step,
  output logic [17:0] cfg_err_inject,

  // Dwell control
  output logic        dwell_start,
  output logic        dwell_snap,
  output logic        dwell_rep,
  output logic [7:0]  dwell_count,

  // Capture control
  output logic        cap_start,
  output logic        cap_target,
  output logic        cap_stop,

  // Replica writes
  output logic        rep_wr,
  output logic        rep_wr_bank,
  output logic [7:0]  rep_wr_addr,
  output logic [63:0] rep_wr_data,

  // Snapshot test access
  output logic        snap_req,
  output logic        snap_req_write,
  output logic        snap_req_bank,
  output logic [10:0] snap_req_addr,
  output logic [31:0] snap_req_wdata,
  input  logic        snap_rsp,
  input  logic [38:0] snap_rsp_data,

  // Noncoherent test access
  output logic        nc_req,
  output logic        nc_req_bank,
  output logic [9:0]  nc_req_addr,
  input  logic        nc_rsp,
  input  logic [31:0] nc_rsp_data,

  // Engine status
  input  logic        dwell_busy,
  input  logic        results_pending,
  input  logic        cap_active,
  input  logic        cap_target_now,
  input  logic [1:0]  snap_valid,
  input  logic        fe_overrun,
  input  logic        fe_running,
  input  logic [15:0] ecc_single_count,
  input  logic [15:0] ecc_double_count,

  // Engine events
  input  logic        evt_dwell_done,
  input  logic        evt_results_sent,
  input  logic        evt_capture_done,
  input  logic        evt_ecc_single,
  input  logic        evt_ecc_double
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  localparam logic [4:0]  REG_ID            = 5'd0;
  localparam logic [4:0]  REG_STATUS        = 5'd1;
  localparam logic [4:0]  REG_IRQ_STATUS    = 5'd2;
  localparam logic [4:0]  REG_IRQ_ENABLE    = 5'd3;
  localparam logic [4:0]  REG_DWELL_START   = 5'd4;
  localparam logic [4:0]  REG_CAPTURE       = 5'd5;
  localparam logic [4:0]  REG_ERR_INJECT    = 5'd6;
  localparam logic [4:0]  REG_SNAP_ECC      = 5'd7;
  localparam logic [4:0]  REG_DWELL_MODE    = 5'd8;
  localparam logic [4:0]  REG_PASSES        = 5'd9;
  localparam logic [4:0]  REG_CODE_STEPS    = 5'd10;
  localparam logic [4:0]  REG_CODE_LENGTH   = 5'd11;
  localparam logic [4:0]  REG_CODE_START    = 5'd12;
  localparam logic [4:0]  REG_CODE_RATE     = 5'd13;
  localparam logic [4:0]  REG_LANE_SPACING  = 5'd14;
  localparam logic [4:0]  REG_DOPPLER_START = 5'd15;
  localparam logic [4:0]  REG_DOPPLER_STEP  = 5'd16;
  localparam logic [4:0]  REG_ECC_COUNT     = 5'd17;
  localparam logic [4:0]  REG_DWELL_COUNT   = 5'd18;

  localparam logic [31:0] ID_VALUE          = {16'h4441, 8'h01, 8'(LANES)};
  localparam logic [6:0]  PASSES_MAX        = 7'(1024 / LANES);
  localparam logic [31:0] CODE_RATE_MAX     = 32'h0004_0000;
  localparam logic [31:0] LANE_SPACING_MAX  = 32'h0010_0000;

  typedef enum logic [2:0] {
    KIND_DWELL_START,
    KIND_CAPTURE_START,
    KIND_CAPTURE_STOP,
    KIND_REPLICA_LOW,
    KIND_REPLICA_HIGH,
    KIND_SNAP_WRITE,
    KIND_SNAP_READ,
    KIND_NC_READ
  } request_kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_READY,
    STATE_READ_READY,
    STATE_DECODE,
    STATE_WAIT_CORE,
    STATE_ANSWER,
    STATE_RESPOND
  } access_state_t;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both halves stay in reset while either domain is, so that the request,
  // answer and event toggles of the two sides restart from the same values.
  logic unit_reset;

  assign unit_reset = rst_cfg | rst_core;

  // ---------------------------------------------------------------------------
  // clk_cfg: access state
  // ---------------------------------------------------------------------------

  access_state_t state;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic          access_strobe_full;
  request_kind_t request_kind;
  logic          request_toggle;
  logic          answer_seen;
  logic          answer_arrived;
  logic [1:0]    response_code;
  logic [31:0]   response_data;

  // Core answer, registered on the clk_core side
  logic          answer_toggle;
  logic          answer_error;
  logic [38:0]   answer_data;

  assign answer_arrived = answer_toggle ^ answer_seen;

  // ---------------------------------------------------------------------------
  // clk_cfg: address decode
  // ---------------------------------------------------------------------------

  logic       address_aligned;
  logic [4:0] register_index;
  logic       select_register;
  logic       select_replica;
  logic       select_snap;
  logic       select_nc;

  assign address_aligned = access_address[1:0] == 2'b00;
  assign register_index  = access_address[6:2];
  assign select_register = address_aligned & (access_address[15:7] == 9'd0)
                         & (register_index <= REG_DWELL_COUNT);
  assign select_replica  = address_aligned & (access_address[15:12] == 4'h2);
  assign select_snap     = address_aligned & (access_address[15:14] == 2'b01);
  assign select_nc       = address_aligned & (access_address[15:13] == 3'b100);

  // ---------------------------------------------------------------------------
  // clk_cfg: configuration registers
  // ---------------------------------------------------------------------------

  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [5:0]  err_bit_a;
  logic [5:0]  err_bit_b;
  logic [1:0]  err_enable;
  logic [6:0]  snap_ecc;
  logic [31:0] replica_low;
  logic        register_write;

  assign register_write = (state == STATE_DECODE) & access_write & access_strobe_full
                        & select_register;

  always_ff @(posedge clk_cfg) begin
    if (unit_reset) begin
      irq_enable        <= '0;
      err_bit_a         <= '0;
      err_bit_b         <= '0;
      err_enable        <= '0;
      cfg_coh_log2      <= '0;
      cfg_dual          <= 1'b0;
      cfg_nc_shift      <= '0;
      cfg_passes        <= 7'd1;
      cfg_code_steps    <= 7'd1;
      cfg_code_length   <= 13'd1023;
      cfg_code_start    <= '0;
      cfg_code_rate     <= 32'h0001_0000;
      cfg_lane_spacing  <= 32'h0008_0000;
      cfg_doppler_start <= '0;
      cfg_doppler_step  <= '0;
    end else if (register_write) begin
      case (register_index)
        REG_IRQ_ENABLE: begin
          irq_enable <= access_data[5:0];
        end
        REG_ERR_INJECT: begin
          err_bit_a  <= access_data[5:0];
          err_bit_b  <= access_data[13:8];
          err_enable <= access_data[17:16];
        end
        REG_DWELL_MODE: begin
          cfg_coh_log2 <= access_data[2:0];
          cfg_dual     <= access_data[4];
          cfg_nc_shift <= access_data[11:8];
        end
        REG_PASSES:        cfg_passes        <= access_data[6:0];
        REG_CODE_STEPS:    cfg_code_steps    <= access_data[6:0];
        REG_CODE_LENGTH:   cfg_code_length   <= access_data[12:0];
        REG_CODE_START:    cfg_code_start    <= access_data;
        REG_CODE_RATE:     cfg_code_rate     <= access_data;
        REG_LANE_SPACING:  cfg_lane_spacing  <= access_data;
        REG_DOPPLER_START: cfg_doppler_start <= access_data;
        REG_DOPPLER_STEP:  cfg_doppler_step  <= access_data;
        default: ;
      endcase
    end
  end

  assign cfg_err_inject = {err_enable, 2'b00, err_bit_b, 2'b00, err_bit_a};

  // ---------------------------------------------------------------------------
  // clk_cfg: register read data
  // ---------------------------------------------------------------------------

  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = '0;
    case (register_index)
      REG_ID:            register_read_data = ID_VALUE;
      REG_STATUS:        register_read_data = {22'd0, fe_running, fe_overrun, dwell_rep, dwell_snap,
                                               snap_valid, cap_target_now, cap_active, results_pending,
                                               dwell_busy};
      REG_IRQ_STATUS:    register_read_data = {26'd0, irq_status};
      REG_IRQ_ENABLE:    register_read_data = {26'd0, irq_enable};
      REG_ERR_INJECT:    register_read_data = {14'd0, cfg_err_inject};
      REG_SNAP_ECC:      register_read_data = {25'd0, snap_ecc};
      REG_DWELL_MODE:    register_read_data = {20'd0, cfg_nc_shift, 3'd0, cfg_dual, 1'b0,
                                               cfg_coh_log2};
      REG_PASSES:        register_read_data = {25'd0, cfg_passes};
      REG_CODE_STEPS:    register_read_data = {25'd0, cfg_code_steps};
      REG_CODE_LENGTH:   register_read_data = {19'd0, cfg_code_length};
      REG_CODE_START:    register_read_data = cfg_code_start;
      REG_CODE_RATE:     register_read_data = cfg_code_rate;
      REG_LANE_SPACING:  register_read_data = cfg_lane_spacing;
      REG_DOPPLER_START: register_read_data = cfg_doppler_start;
      REG_DOPPLER_STEP:  register_read_data = cfg_doppler_step;
      REG_ECC_COUNT:     register_read_data = {ecc_double_count, ecc_single_count};
      REG_DWELL_COUNT:   register_read_data = {24'd0, dwell_count};
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // clk_cfg: access decision
  // ---------------------------------------------------------------------------

  logic          decode_local;
  request_kind_t decode_kind;
  logic [1:0]    decode_code;
  logic [31:0]   decode_data;

  always_comb begin
    decode_local = 1'b1;
    decode_kind  = KIND_DWELL_START;
    decode_code  = RESP_OKAY;
    decode_data  = '0;

    if (!(select_register | select_replica | select_snap | select_nc)) begin
      decode_code = RESP_DECERR;
    end else if (access_write) begin
      if (!access_strobe_full) begin
        decode_code = RESP_SLVERR;
      end else if (select_replica) begin
        decode_local = 1'b0;
        decode_kind  = access_address[2] ? KIND_REPLICA_HIGH : KIND_REPLICA_LOW;
      end else if (select_snap) begin
        decode_local = 1'b0;
        decode_kind  = KIND_SNAP_WRITE;
      end else if (select_nc) begin
        decode_code = RESP_SLVERR;
      end else begin
        case (register_index)
          REG_DWELL_START: begin
            decode_local = 1'b0;
            decode_kind  = KIND_DWELL_START;
          end
          REG_CAPTURE: begin
            if (access_data[1:0] == 2'b01) begin
              decode_local = 1'b0;
              decode_kind  = KIND_CAPTURE_START;
            end else if (access_data[1:0] == 2'b10) begin
              decode_local = 1'b0;
              decode_kind  = KIND_CAPTURE_STOP;
            end else begin
              decode_code = RESP_SLVERR;
            end
          end
          REG_ID, REG_STATUS, REG_SNAP_ECC, REG_ECC_COUNT, REG_DWELL_COUNT: begin
            decode_code = RESP_SLVERR;
          end
          default: ;
        endcase
      end
    end else begin
      if (select_replica) begin
        decode_code = RESP_SLVERR;
      end else if (select_snap) begin
        decode_local = 1'b0;
        decode_kind  = KIND_SNAP_READ;
      end else if (select_nc) begin
        decode_local = 1'b0;
        decode_kind  = KIND_NC_READ;
      end else begin
        decode_data = register_read_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk_cfg: access sequence
  // ---------------------------------------------------------------------------

  // One access at a time, a write before a waiting read. READY comes from
  // the state register, and the input ports reach only the next-state logic.
  always_ff @(posedge clk_cfg) begin
    if (unit_reset) begin
      state          <= STATE_IDLE;
      access_write   <= 1'b0;
      request_kind   <= KIND_DWELL_START;
      request_toggle <= 1'b0;
      answer_seen    <= 1'b0;
      response_code  <= RESP_OKAY;
    end else begin
      answer_seen <= answer_toggle;

      case (state)
        STATE_IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            state <= STATE_WRITE_READY;
          end else if (s_axi_arvalid) begin
            state <= STATE_READ_READY;
          end
        end

        STATE_WRITE_READY: begin
          access_write <= 1'b1;
          state        <= STATE_DECODE;
        end

        STATE_READ_READY: begin
          access_write <= 1'b0;
          state        <= STATE_DECODE;
        end

        STATE_DECODE: begin
          if (decode_local) begin
            response_code <= decode_code;
            state         <= STATE_RESPOND;
          end else begin
            request_kind   <= decode_kind;
            request_toggle <= ~request_toggle;
            state          <= STATE_WAIT_CORE;
          end
        end

        STATE_WAIT_CORE: begin
          if (answer_arrived) begin
            state <= STATE_ANSWER;
          end
        end

        // The answer is taken a clk_cfg cycle after its toggle is seen, so
        // the clk_core answer registers reach only data inputs here.
        STATE_ANSWER: begin
          response_code <= answer_error ? RESP_SLVERR : RESP_OKAY;
          state         <= STATE_RESPOND;
        end

        STATE_RESPOND: begin
          if (access_write ? s_axi_bready : s_axi_rready) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Address and data of the access, held until the next access
  always_ff @(posedge clk_cfg) begin
    if (state == STATE_WRITE_READY) begin
      access_address     <= s_axi_awaddr;
      access_data        <= s_axi_wdata;
      access_strobe_full <= s_axi_wstrb == 4'hF;
    end else if (state == STATE_READ_READY) begin
      access_address     <= s_axi_araddr;
    end
  end

  // Read data, zero with every error response
  always_ff @(posedge clk_cfg) begin
    if (state == STATE_DECODE && decode_local) begin
      response_data <= decode_data;
    end else if (state == STATE_ANSWER) begin
      response_data <= answer_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // clk_cfg: values loaded by core answers
  // ---------------------------------------------------------------------------

  logic answer_accepted;

  assign answer_accepted = (state == STATE_ANSWER) & ~answer_error;

  always_ff @(posedge clk_cfg) begin
    if (unit_reset) begin
      replica_low <= '0;
      snap_ecc    <= '0;
    end else if (answer_accepted) begin
      if (request_kind == KIND_REPLICA_LOW) begin
        replica_low <= access_data;
      end
      if (request_kind == KIND_SNAP_READ) begin
        snap_ecc <= answer_data[38:32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk_cfg: interrupt
  // ---------------------------------------------------------------------------

  logic [5:0] event_toggle;
  logic [5:0] event_seen;

  assign irq_set   = event_toggle ^ event_seen;
  assign irq_clear = (register_write && register_index == REG_IRQ_STATUS) ? access_data[5:0] : 6'd0;

  // A status bit set in the cycle of its clear stays set.
  always_ff @(posedge clk_cfg) begin
    if (unit_reset) begin
      event_seen <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      event_seen <= event_toggle;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // clk_cfg: AXI4-Lite outputs
  // ---------------------------------------------------------------------------

  // rst_cfg masks the handshakes in its first cycle, before the state has
  // been cleared. rst_core is taken at the next clk_cfg edge instead, because
  // a path from a clk_core register to these ports cannot meet the port budget.
  assign s_axi_awready = (state == STATE_WRITE_READY) & ~rst_cfg;
  assign s_axi_wready  = (state == STATE_WRITE_READY) & ~rst_cfg;
  assign s_axi_arready = (state == STATE_READ_READY) & ~rst_cfg;
  assign s_axi_bvalid  = (state == STATE_RESPOND) & access_write & ~rst_cfg;
  assign s_axi_rvalid  = (state == STATE_RESPOND) & ~access_write & ~rst_cfg;
  assign s_axi_bresp   = response_code;
  assign s_axi_rresp   = response_code;
  assign s_axi_rdata   = response_data;

  // ---------------------------------------------------------------------------
  // Request fields, held by clk_cfg from the request to the next access
  // ---------------------------------------------------------------------------

  assign rep_wr_bank    = access_address[11];
  assign rep_wr_addr    = access_address[10:3];
  assign rep_wr_data    = {access_data, replica_low};
  assign snap_req_write = request_kind == KIND_SNAP_WRITE;
  assign snap_req_bank  = access_address[13];
  assign snap_req_addr  = access_address[12:2];
  assign snap_req_wdata = access_data;
  assign nc_req_bank    = access_address[12];
  assign nc_req_addr    = access_address[11:2];

  // ---------------------------------------------------------------------------
  // clk_core: configuration check
  // ---------------------------------------------------------------------------

  logic config_valid;

  always_ff @(posedge clk_core) begin
    if (unit_reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= (cfg_passes != 7'd0) & (cfg_passes <= PASSES_MAX)
                    & (cfg_code_steps != 7'd0)
                    & (cfg_code_length >= 13'd64) & (cfg_code_length <= 13'd4096)
                    & ({1'b0, cfg_code_start[31:20]} < cfg_code_length)
                    & (cfg_code_rate <= CODE_RATE_MAX)
                    & (cfg_lane_spacing <= LANE_SPACING_MAX)
                    & (cfg_coh_log2 != 3'd7);
    end
  end

  // ---------------------------------------------------------------------------
  // clk_core: request decision
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic request_new;
  logic answer_wait;
  logic request_snap_bank;
  logic snap_in_use;
  logic start_snap;
  logic capture_target;
  logic refuse;
  logic answer_now;
  logic response_arrived;

  assign request_new       = request_toggle ^ request_seen;
  assign request_snap_bank = access_address[13];
  assign start_snap        = access_data[0];
  assign capture_target    = access_data[4];
  assign snap_in_use       = (cap_active & (cap_target_now == request_snap_bank))
                           | (dwell_busy & (dwell_snap == request_snap_bank));

  always_comb begin
    refuse     = 1'b0;
    answer_now = 1'b1;
    case (request_kind)
      KIND_DWELL_START: begin
        refuse = dwell_busy | results_pending | ~config_valid
               | (cap_active & (cap_target_now == start_snap));
      end
      KIND_CAPTURE_START: begin
        refuse = cap_active | (dwell_busy & (dwell_snap == capture_target));
      end
      KIND_CAPTURE_STOP: begin
        refuse = 1'b0;
      end
      KIND_REPLICA_LOW, KIND_REPLICA_HIGH: begin
        refuse = dwell_busy & (dwell_rep == access_address[11]);
      end
      KIND_SNAP_WRITE, KIND_SNAP_READ: begin
        refuse     = snap_in_use;
        answer_now = snap_in_use;
      end
      KIND_NC_READ: begin
        refuse     = dwell_busy;
        answer_now = dwell_busy;
      end
      default: ;
    endcase
  end

  // Snapshot writes and reads end with the memory's answer
  assign response_arrived = answer_wait & (request_kind == KIND_NC_READ ? nc_rsp : snap_rsp);

  always_ff @(posedge clk_core) begin
    if (unit_reset) begin
      request_seen  <= 1'b0;
      answer_wait   <= 1'b0;
      answer_toggle <= 1'b0;
      answer_error  <= 1'b0;
      dwell_start   <= 1'b0;
      dwell_snap    <= 1'b0;
      dwell_rep     <= 1'b0;
      dwell_count   <= '0;
      cap_start     <= 1'b0;
      cap_target    <= 1'b0;
      cap_stop      <= 1'b0;
      rep_wr        <= 1'b0;
      snap_req      <= 1'b0;
      nc_req        <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      dwell_start  <= request_new & (request_kind == KIND_DWELL_START) & ~refuse;
      cap_start    <= request_new & (request_kind == KIND_CAPTURE_START) & ~refuse;
      cap_stop     <= request_new & (request_kind == KIND_CAPTURE_STOP);
      rep_wr       <= request_new & (request_kind == KIND_REPLICA_HIGH) & ~refuse;
      snap_req     <= request_new & ~refuse
                    & ((request_kind == KIND_SNAP_WRITE) | (request_kind == KIND_SNAP_READ));
      nc_req       <= request_new & (request_kind == KIND_NC_READ) & ~refuse;

      if (request_new && request_kind == KIND_DWELL_START && !refuse) begin
        dwell_snap  <= start_snap;
        dwell_rep   <= access_data[1];
        dwell_count <= dwell_count + 8'd1;
      end

      if (request_new && request_kind == KIND_CAPTURE_START && !refuse) begin
        cap_target <= capture_target;
      end

      if (request_new && answer_now) begin
        answer_toggle <= ~answer_toggle;
        answer_error  <= refuse;
      end else if (request_new) begin
        answer_wait <= 1'b1;
      end else if (response_arrived) begin
        answer_wait   <= 1'b0;
        answer_toggle <= ~answer_toggle;
        answer_error  <= 1'b0;
      end
    end
  end

  // Read answer data, zero with a refusal
  always_ff @(posedge clk_core) begin
    if (request_new && answer_now) begin
      answer_data <= '0;
    end else if (response_arrived) begin
      answer_data <= (request_kind == KIND_NC_READ) ? {7'd0, nc_rsp_data} : snap_rsp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_core: events to clk_cfg
  // ---------------------------------------------------------------------------

  // A toggle may flip only every other clk_core cycle: two flips inside one
  // clk_cfg period would cancel. An event in the cycle after a flip is held
  // and flips the toggle one cycle later.
  logic [5:0] event_pulse;
  logic [5:0] event_pending;
  logic [5:0] event_flipped;
  logic [5:0] event_flip;
  logic       overrun_previous;
  logic       overrun_rise;

  // The flag can rise only while a capture runs and the front end answers.
  // Gating the rise with both keeps the flag of a clk_fe domain that missed
  // the reset, unknown until its first run, out of the interrupt state.
  assign overrun_rise = fe_overrun & ~overrun_previous & cap_active & fe_running;

  assign event_pulse = {overrun_rise, evt_ecc_double, evt_ecc_single,
                        evt_capture_done, evt_results_sent, evt_dwell_done};
  assign event_flip  = (event_pulse | event_pending) & ~event_flipped;

  always_ff @(posedge clk_core) begin
    overrun_previous <= fe_overrun;
  end

  always_ff @(posedge clk_core) begin
    if (unit_reset) begin
      event_toggle  <= '0;
      event_pending <= '0;
      event_flipped <= '0;
    end else begin
      event_toggle  <= event_toggle ^ event_flip;
      event_pending <= (event_pulse | event_pending) & ~event_flip;
      event_flipped <= event_flip;
    end
  end

endmodule
