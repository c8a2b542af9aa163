// =============================================================================
// dawson_acq.sv - GNSS acquisition correlator bank, top level
// =============================================================================

// A derivative sets its lane and scan chain counts by define, and the
// low-power revision sets ACQ_LP, which puts each memory clock pin behind a
// clock gate of its own; without the defines the block is release 1.0's.
module dawson_acq #(
`ifdef ACQ_LANES
  parameter int LANES       = `ACQ_LANES,
`else
  parameter int LANES       = 20,
`endif
`ifdef ACQ_SCAN_CHAINS
  parameter int SCAN_CHAINS = `ACQ_SCAN_CHAINS
`else
  parameter int SCAN_CHAINS = 39
`endif
) (
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   clk_fe,
  input  logic                   rst_n,

  // Front end
  input  logic                   fe_valid,
  input  logic [1:0]             fe_i,
  input  logic [1:0]             fe_q,

  // AXI4-Lite slave
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,

  // Result stream
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  output logic                   res_last,

  // Scan, chains stitched after placement
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Lane count
  // ---------------------------------------------------------------------------

  // The dump groups, the dual-Doppler pairs and the four-cell noncoherent
  // words need a multiple of four lanes. The check runs in a constant
  // function, so that elaboration stops even where warnings are not fatal.
  function automatic int legal_lanes(input int lanes);
    if (lanes != 12 && lanes != 16 && lanes != 20) begin
      $fatal(1, "dawson_acq: LANES must be 12, 16 or 20");
    end
    return lanes;
  endfunction

  localparam int LANE_COUNT = legal_lanes(LANES);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chain outputs, connected when the chains are stitched
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_core;
  logic rst_cfg;
  logic rst_fe;

  acq_reset_sync u_reset_sync_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (rst_core)
  );

  acq_reset_sync u_reset_sync_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_n),
    .rst   (rst_cfg)
  );

  acq_reset_sync u_reset_sync_fe (
    .clk   (clk_fe),
    .rst_n (rst_n),
    .rst   (rst_fe)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [2:0]  cfg_coh_log2;
  logic        cfg_dual;
  logic [3:0]  cfg_nc_shift;
  logic [6:0]  cfg_passes;
  logic [6:0]  cfg_code_steps;
  logic [12:0] cfg_code_length;
  logic [31:0] cfg_code_start;
  logic [31:0] cfg_code_rate;
  logic [31:0] cfg_lane_spacing;
  logic [31:0] cfg_doppler_start;
  logic [31:0] cfg_doppler_step;
  logic [17:0] cfg_err_inject;

  logic        dwell_start;
  logic        dwell_snap;
  logic        dwell_rep;
  logic [7:0]  dwell_count;
  logic        dwell_busy;
  logic        results_pending;

  logic        cap_start;
  logic        cap_target;
  logic        cap_stop;
  logic        cap_active;
  logic        cap_target_now;
  logic [1:0]  snap_valid;
  logic        fe_overrun;
  logic        fe_running;
  logic        evt_capture_done;

  logic        rep_wr;
  logic        rep_wr_bank;
  logic [7:0]  rep_wr_addr;
  logic [63:0] rep_wr_data;

  logic        snap_req;
  logic        snap_req_write;
  logic        snap_req_bank;
  logic [10:0] snap_req_addr;
  logic [31:0] snap_req_wdata;
  logic        snap_rsp;
  logic [38:0] snap_rsp_data;

  logic        nc_req;
  logic        nc_req_bank;
  logic [9:0]  nc_req_addr;
  logic        nc_rsp;
  logic [31:0] nc_rsp_data;

  logic [15:0] ecc_single_count;
  logic [15:0] ecc_double_count;
  logic        evt_ecc_single;
  logic        evt_ecc_double;
  logic        evt_results_sent;
  logic        last_cell_final;

  acq_regs #(
    .LANES (LANE_COUNT)
  ) u_regs (
    .clk_cfg           (clk_cfg),
    .clk_core          (clk_core),
    .rst_cfg           (rst_cfg),
    .rst_core          (rst_core),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .cfg_coh_log2      (cfg_coh_log2),
    .cfg_dual          (cfg_dual),
    .cfg_nc_shift      (cfg_nc_shift),
    .cfg_passes        (cfg_passes),
    .cfg_code_steps    (cfg_code_steps),
    .cfg_code_length   (cfg_code_length),
    .cfg_code_start    (cfg_code_start),
    .cfg_code_rate     (cfg_code_rate),
    .cfg_lane_spacing  (cfg_lane_spacing),
    .cfg_doppler_start (cfg_doppler_start),
    .cfg_doppler_step  (cfg_doppler_step),
    .cfg_err_inject    (cfg_err_inject),
    .dwell_start       (dwell_start),
    .dwell_snap        (dwell_snap),
    .dwell_rep         (dwell_rep),
    .dwell_count       (dwell_count),
    .cap_start         (cap_start),
    .cap_target        (cap_target),
    .cap_stop          (cap_stop),
    .rep_wr            (rep_wr),
    .rep_wr_bank       (rep_wr_bank),
    .rep_wr_addr       (rep_wr_addr),
    .rep_wr_data       (rep_wr_data),
    .snap_req          (snap_req),
    .snap_req_write    (snap_req_write),
    .snap_req_bank     (snap_req_bank),
    .snap_req_addr     (snap_req_addr),
    .snap_req_wdata    (snap_req_wdata),
    .snap_rsp          (snap_rsp),
    .snap_rsp_data     (snap_rsp_data),
    .nc_req            (nc_req),
    .nc_req_bank       (nc_req_bank),
    .nc_req_addr       (nc_req_addr),
    .nc_rsp            (nc_rsp),
    .nc_rsp_data       (nc_rsp_data),
    .dwell_busy        (dwell_busy),
    .results_pending   (results_pending),
    .cap_active        (cap_active),
    .cap_target_now    (cap_target_now),
    .snap_valid        (snap_valid),
    .fe_overrun        (fe_overrun),
    .fe_running        (fe_running),
    .ecc_single_count  (ecc_single_count),
    .ecc_double_count  (ecc_double_count),
    .evt_dwell_done    (last_cell_final),
    .evt_results_sent  (evt_results_sent),
    .evt_capture_done  (evt_capture_done),
    .evt_ecc_single    (evt_ecc_single),
    .evt_ecc_double    (evt_ecc_double)
  );

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  logic        cap_wr;
  logic        cap_wr_bank;
  logic [10:0] cap_wr_addr;
  logic [38:0] cap_wr_data;

  acq_capture u_capture (
    .clk_fe           (clk_fe),
    .rst_fe           (rst_fe),
    .fe_valid         (fe_valid),
    .fe_i             (fe_i),
    .fe_q             (fe_q),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .cap_start        (cap_start),
    .cap_target       (cap_target),
    .cap_stop         (cap_stop),
    .cfg_err_inject   (cfg_err_inject),
    .cap_wr           (cap_wr),
    .cap_wr_bank      (cap_wr_bank),
    .cap_wr_addr      (cap_wr_addr),
    .cap_wr_data      (cap_wr_data),
    .cap_active       (cap_active),
    .cap_target_now   (cap_target_now),
    .snap_valid       (snap_valid),
    .fe_overrun       (fe_overrun),
    .fe_running       (fe_running),
    .evt_capture_done (evt_capture_done)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [2:0]  shadow_coh_log2;
  logic        shadow_dual;
  logic [3:0]  shadow_nc_shift;
  logic [6:0]  shadow_passes;
  logic [12:0] shadow_code_length;
  logic [31:0] shadow_code_rate;
  logic [31:0] shadow_lane_spacing;

  logic        slot_sample;
  logic        slot_first;
  logic [13:0] slot_index;
  logic [31:0] code_start_next;
  logic        code_more;
  logic [31:0] nco0_frequency;
  logic [31:0] nco1_frequency;

  logic        smp_valid;
  logic        dmp_valid;
  logic [4:0]  dmp_lane;
  logic        dmp_clear;
  logic        dmp_first;
  logic        dmp_last;
  logic        dmp_final;
  logic [6:0]  dmp_pass;
  logic        dmp_end;

  acq_sequencer #(
    .LANES (LANE_COUNT)
  ) u_sequencer (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .dwell_start         (dwell_start),
    .cfg_coh_log2        (cfg_coh_log2),
    .cfg_dual            (cfg_dual),
    .cfg_nc_shift        (cfg_nc_shift),
    .cfg_passes          (cfg_passes),
    .cfg_code_steps      (cfg_code_steps),
    .cfg_code_length     (cfg_code_length),
    .cfg_code_start      (cfg_code_start),
    .cfg_code_rate       (cfg_code_rate),
    .cfg_lane_spacing    (cfg_lane_spacing),
    .cfg_doppler_start   (cfg_doppler_start),
    .cfg_doppler_step    (cfg_doppler_step),
    .last_cell_final     (last_cell_final),
    .dwell_busy          (dwell_busy),
    .shadow_coh_log2     (shadow_coh_log2),
    .shadow_dual         (shadow_dual),
    .shadow_nc_shift     (shadow_nc_shift),
    .shadow_passes       (shadow_passes),
    .shadow_code_length  (shadow_code_length),
    .shadow_code_rate    (shadow_code_rate),
    .shadow_lane_spacing (shadow_lane_spacing),
    .slot_sample         (slot_sample),
    .slot_first          (slot_first),
    .slot_index          (slot_index),
    .code_start_next     (code_start_next),
    .code_more           (code_more),
    .nco0_frequency      (nco0_frequency),
    .nco1_frequency      (nco1_frequency),
    .smp_valid           (smp_valid),
    .dmp_valid           (dmp_valid),
    .dmp_lane            (dmp_lane),
    .dmp_clear           (dmp_clear),
    .dmp_first           (dmp_first),
    .dmp_last            (dmp_last),
    .dmp_final           (dmp_final),
    .dmp_pass            (dmp_pass),
    .dmp_end             (dmp_end)
  );

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------

  logic              replay_valid;
  logic              replay_first;
  logic signed [2:0] replay_i;
  logic signed [2:0] replay_q;

  acq_replay u_replay (
    .clk              (clk_core),
    .rst              (rst_core),
`ifdef ACQ_LP
    .test_enable      (scan_en),
`endif
    .dwell_start      (dwell_start),
    .dwell_snap       (dwell_snap),
    .cfg_err_inject   (cfg_err_inject),
    .cap_wr           (cap_wr),
    .cap_wr_bank      (cap_wr_bank),
    .cap_wr_addr      (cap_wr_addr),
    .cap_wr_data      (cap_wr_data),
    .snap_req         (snap_req),
    .snap_req_write   (snap_req_write),
    .snap_req_bank    (snap_req_bank),
    .snap_req_addr    (snap_req_addr),
    .snap_req_wdata   (snap_req_wdata),
    .snap_rsp         (snap_rsp),
    .snap_rsp_data    (snap_rsp_data),
    .slot_sample      (slot_sample),
    .slot_first       (slot_first),
    .slot_index       (slot_index),
    .smp_valid        (replay_valid),
    .smp_first        (replay_first),
    .smp_i            (replay_i),
    .smp_q            (replay_q),
    .ecc_single_count (ecc_single_count),
    .ecc_double_count (ecc_double_count),
    .evt_ecc_single   (evt_ecc_single),
    .evt_ecc_double   (evt_ecc_double)
  );

  // ---------------------------------------------------------------------------
  // Carrier NCOs
  // ---------------------------------------------------------------------------

  logic signed [3:0] nco0_i;
  logic signed [3:0] nco0_q;
  logic signed [3:0] nco1_i;
  logic signed [3:0] nco1_q;

  acq_nco u_nco0 (
    .clk       (clk_core),
    .frequency (nco0_frequency),
    .smp_valid (replay_valid),
    .smp_first (replay_first),
    .smp_i     (replay_i),
    .smp_q     (replay_q),
    .wiped_i   (nco0_i),
    .wiped_q   (nco0_q)
  );

  acq_nco u_nco1 (
    .clk       (clk_core),
    .frequency (nco1_frequency),
    .smp_valid (replay_valid),
    .smp_first (replay_first),
    .smp_i     (replay_i),
    .smp_q     (replay_q),
    .wiped_i   (nco1_i),
    .wiped_q   (nco1_q)
  );

  // ---------------------------------------------------------------------------
  // Code unit
  // ---------------------------------------------------------------------------

  logic [LANE_COUNT*4-1:0] lane_group;

  acq_code #(
    .LANES (LANE_COUNT)
  ) u_code (
    .clk             (clk_core),
    .rst             (rst_core),
`ifdef ACQ_LP
    .test_enable     (scan_en),
`endif
    .dwell_start     (dwell_start),
    .dwell_rep       (dwell_rep),
    .cfg_code_length (cfg_code_length),
    .cfg_code_start  (cfg_code_start),
    .dual            (shadow_dual),
    .code_length     (shadow_code_length),
    .code_rate       (shadow_code_rate),
    .lane_spacing    (shadow_lane_spacing),
    .code_start_next (code_start_next),
    .code_more       (code_more),
    .slot_sample     (slot_sample),
    .slot_first      (slot_first),
    .rep_wr          (rep_wr),
    .rep_wr_bank     (rep_wr_bank),
    .rep_wr_addr     (rep_wr_addr),
    .rep_wr_data     (rep_wr_data),
    .lane_group      (lane_group)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANE_COUNT*384-1:0] lane_sums;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    acq_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk_core),
      .rst         (rst_core),
      .test_enable (scan_en),
      .dual        (shadow_dual),
      .smp_valid   (smp_valid),
      .nco0_i      (nco0_i),
      .nco0_q      (nco0_q),
      .nco1_i      (nco1_i),
      .nco1_q      (nco1_q),
      .group       (lane_group[4*lane +: 4]),
      .dmp_valid   (dmp_valid),
      .dmp_lane    (dmp_lane),
      .sums        (lane_sums[384*lane +: 384])
    );
  end

  // ---------------------------------------------------------------------------
  // Dump chains
  // ---------------------------------------------------------------------------

  logic         comb_valid;
  logic [4:0]   comb_lane;
  logic         comb_first;
  logic         comb_last;
  logic         comb_final;
  logic [6:0]   comb_pass;
  logic         comb_end;
  logic [383:0] comb_sums;

  acq_dump #(
    .LANES (LANE_COUNT)
  ) u_dump (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_enable (scan_en),
    .lane_sums   (lane_sums),
    .dmp_valid   (dmp_valid),
    .dmp_clear   (dmp_clear),
    .dmp_lane    (dmp_lane),
    .dmp_first   (dmp_first),
    .dmp_last    (dmp_last),
    .dmp_final   (dmp_final),
    .dmp_pass    (dmp_pass),
    .dmp_end     (dmp_end),
    .comb_valid  (comb_valid),
    .comb_lane   (comb_lane),
    .comb_first  (comb_first),
    .comb_last   (comb_last),
    .comb_final  (comb_final),
    .comb_pass   (comb_pass),
    .comb_end    (comb_end),
    .comb_sums   (comb_sums)
  );

  // ---------------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------------

  logic        corr_valid;
  logic [4:0]  corr_lane;
  logic        corr_first;
  logic        corr_last;
  logic        corr_final;
  logic [6:0]  corr_pass;
  logic        corr_end;
  logic [47:0] corr_i;
  logic [47:0] corr_q;

  acq_combiner u_combiner (
    .clk         (clk_core),
    .rst         (rst_core),
    .test_enable (scan_en),
    .comb_valid  (comb_valid),
    .comb_lane   (comb_lane),
    .comb_first  (comb_first),
    .comb_last   (comb_last),
    .comb_final  (comb_final),
    .comb_pass   (comb_pass),
    .comb_end    (comb_end),
    .comb_sums   (comb_sums),
    .corr_valid  (corr_valid),
    .corr_lane   (corr_lane),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .corr_final  (corr_final),
    .corr_pass   (corr_pass),
    .corr_end    (corr_end),
    .corr_i      (corr_i),
    .corr_q      (corr_q)
  );

  // ---------------------------------------------------------------------------
  // Coherent accumulation
  // ---------------------------------------------------------------------------

  logic         coh_read;
  logic [4:0]   coh_read_lane;
  logic [183:0] coh_read_data;
  logic         block_done;
  logic [6:0]   block_pass;
  logic         block_final;
  logic         block_end;

  acq_coherent #(
    .LANES (LANE_COUNT)
  ) u_coherent (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_enable  (scan_en),
    .dmp_valid    (dmp_valid),
    .dmp_clear    (dmp_clear),
    .dmp_lane     (dmp_lane),
    .comb_valid   (comb_valid),
    .comb_lane    (comb_lane),
    .comb_first   (comb_first),
    .corr_valid   (corr_valid),
    .corr_lane    (corr_lane),
    .corr_first   (corr_first),
    .corr_last    (corr_last),
    .corr_final   (corr_final),
    .corr_pass    (corr_pass),
    .corr_end     (corr_end),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .nc_read      (coh_read),
    .nc_read_lane (coh_read_lane),
    .read_data    (coh_read_data),
    .block_done   (block_done),
    .block_pass   (block_pass),
    .block_final  (block_final),
    .block_end    (block_end)
  );

  // ---------------------------------------------------------------------------
  // Noncoherent accumulation
  // ---------------------------------------------------------------------------

  logic        offer_valid;
  logic [9:0]  offer_cell;
  logic [63:0] offer_value;
  logic        dwell_complete;

  acq_noncoherent #(
    .LANES (LANE_COUNT)
  ) u_noncoherent (
    .clk            (clk_core),
    .rst            (rst_core),
    .test_enable    (scan_en),
    .dwell_start    (dwell_start),
    .nc_shift       (shadow_nc_shift),
    .block_done     (block_done),
    .block_pass     (block_pass),
    .block_final    (block_final),
    .block_end      (block_end),
    .coh_read       (coh_read),
    .coh_read_lane  (coh_read_lane),
    .coh_read_data  (coh_read_data),
    .offer_valid    (offer_valid),
    .offer_cell     (offer_cell),
    .offer_value    (offer_value),
    .dwell_complete (dwell_complete),
    .nc_req         (nc_req),
    .nc_req_bank    (nc_req_bank),
    .nc_req_addr    (nc_req_addr),
    .nc_rsp         (nc_rsp),
    .nc_rsp_data    (nc_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Peaks and result stream
  // ---------------------------------------------------------------------------

  acq_peaks #(
    .LANES (LANE_COUNT)
  ) u_peaks (
    .clk              (clk_core),
    .rst              (rst_core),
    .test_enable      (scan_en),
    .dwell_start      (dwell_start),
    .offer_valid      (offer_valid),
    .offer_cell       (offer_cell),
    .offer_value      (offer_value),
    .dwell_complete   (dwell_complete),
    .dwell_number     (dwell_count),
    .passes           (shadow_passes),
    .dual             (shadow_dual),
    .dwell_snap       (dwell_snap),
    .dwell_rep        (dwell_rep),
    .coh_log2         (shadow_coh_log2),
    .ecc_single_count (ecc_single_count),
    .ecc_double_count (ecc_double_count),
    .res_ready        (res_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .results_pending  (results_pending),
    .evt_results_sent (evt_results_sent),
    .last_cell_final  (last_cell_final)
  );

endmodule
