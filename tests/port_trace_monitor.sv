// =============================================================================
// port_trace_monitor.sv - trace of the ports of dawson_acq, one line an edge
// =============================================================================
// Bound into every instance of dawson_acq by the bind statement at the end of
// this file, so that the bench itself is not edited; tests/lp_port_trace.sh
// adds this file to the bench's files. With +port_trace=PREFIX it writes two
// files:
//   PREFIX.core   at every rising edge of clk_core: the edge's number (1 for
//                 the first), its time in ps and every input and output port
//   PREFIX.fe     at every rising edge of clk_fe: the same for the front-end
//                 ports clk_fe, rst_n, fe_valid, fe_i and fe_q
// Each file opens with a line '#' and the names of its columns. Values are
// sampled as they were just before the edge (input #1step), which are the
// values the design's flip-flops take at that edge, whatever the
// simulator's order of events within the edge's time step. clk_cfg rises on
// every other rising edge of clk_core, in the same time step, so the core
// file holds the clk_cfg ports at every clk_cfg edge. The two files are kept
// apart because a clk_fe edge may fall in the time step of a clk_core edge,
// where the order of two lines in one file would depend on the simulator.
// Values are written in hexadecimal; an unknown bit shows as x or z. The
// module's time unit is 1 ps, so that $time is the time in ps.
`timescale 1ps/1ps

module port_trace_monitor #(
  parameter int SCAN_CHAINS = 39
) (
  input logic                   clk_core,
  input logic                   clk_cfg,
  input logic                   clk_fe,
  input logic                   rst_n,
  input logic                   fe_valid,
  input logic [1:0]             fe_i,
  input logic [1:0]             fe_q,
  input logic [15:0]            s_axi_awaddr,
  input logic                   s_axi_awvalid,
  input logic                   s_axi_awready,
  input logic [31:0]            s_axi_wdata,
  input logic [3:0]             s_axi_wstrb,
  input logic                   s_axi_wvalid,
  input logic                   s_axi_wready,
  input logic [1:0]             s_axi_bresp,
  input logic                   s_axi_bvalid,
  input logic                   s_axi_bready,
  input logic [15:0]            s_axi_araddr,
  input logic                   s_axi_arvalid,
  input logic                   s_axi_arready,
  input logic [31:0]            s_axi_rdata,
  input logic [1:0]             s_axi_rresp,
  input logic                   s_axi_rvalid,
  input logic                   s_axi_rready,
  input logic                   irq,
  input logic                   res_valid,
  input logic                   res_ready,
  input logic [63:0]            res_data,
  input logic                   res_last,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Files
  // ---------------------------------------------------------------------------
  string  prefix;
  int     core_file = 0;
  int     fe_file   = 0;
  longint core_edge = 0;
  longint fe_edge   = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", prefix)) begin
      core_file = $fopen({prefix, ".core"}, "w");
      fe_file   = $fopen({prefix, ".fe"}, "w");
      if (core_file == 0 || fe_file == 0)
        $fatal(1, "port_trace_monitor: cannot open %s.core or %s.fe", prefix, prefix);
      $fwrite(core_file, "# edge time_ps clk_core clk_cfg clk_fe rst_n fe_valid fe_i fe_q");
      $fwrite(core_file, " s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb");
      $fwrite(core_file, " s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready");
      $fwrite(core_file, " s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp");
      $fwrite(core_file, " s_axi_rvalid s_axi_rready irq res_valid res_ready res_data res_last");
      $fwrite(core_file, " scan_en scan_in scan_out\n");
      $fwrite(fe_file, "# edge time_ps clk_fe rst_n fe_valid fe_i fe_q\n");
    end
  end

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  clocking core_cb @(posedge clk_core);
    default input #1step;
    input clk_core, clk_cfg, clk_fe, rst_n, fe_valid, fe_i, fe_q;
    input s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb;
    input s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready;
    input s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp;
    input s_axi_rvalid, s_axi_rready, irq, res_valid, res_ready, res_data, res_last;
    input scan_en, scan_in, scan_out;
  endclocking

  clocking fe_cb @(posedge clk_fe);
    default input #1step;
    input clk_fe, rst_n, fe_valid, fe_i, fe_q;
  endclocking

  always @(core_cb) begin
    core_edge++;
    if (core_file != 0) begin
      $fwrite(core_file, "%0d %0d %h %h %h %h %h %h %h", core_edge, $time,
              core_cb.clk_core, core_cb.clk_cfg, core_cb.clk_fe, core_cb.rst_n,
              core_cb.fe_valid, core_cb.fe_i, core_cb.fe_q);
      $fwrite(core_file, " %h %h %h %h %h", core_cb.s_axi_awaddr, core_cb.s_axi_awvalid,
              core_cb.s_axi_awready, core_cb.s_axi_wdata, core_cb.s_axi_wstrb);
      $fwrite(core_file, " %h %h %h %h %h", core_cb.s_axi_wvalid, core_cb.s_axi_wready,
              core_cb.s_axi_bresp, core_cb.s_axi_bvalid, core_cb.s_axi_bready);
      $fwrite(core_file, " %h %h %h %h %h", core_cb.s_axi_araddr, core_cb.s_axi_arvalid,
              core_cb.s_axi_arready, core_cb.s_axi_rdata, core_cb.s_axi_rresp);
      $fwrite(core_file, " %h %h %h %h %h %h %h", core_cb.s_axi_rvalid, core_cb.s_axi_rready,
              core_cb.irq, core_cb.res_valid, core_cb.res_ready, core_cb.res_data,
              core_cb.res_last);
      $fwrite(core_file, " %h %h %h\n", core_cb.scan_en, core_cb.scan_in, core_cb.scan_out);
    end
  end

  always @(fe_cb) begin
    fe_edge++;
    if (fe_file != 0) begin
      $fwrite(fe_file, "%0d %0d %h %h %h %h %h\n", fe_edge, $time,
              fe_cb.clk_fe, fe_cb.rst_n, fe_cb.fe_valid, fe_cb.fe_i, fe_cb.fe_q);
    end
  end

  final begin
    if (core_file != 0)
      $fclose(core_file);
    if (fe_file != 0)
      $fclose(fe_file);
  end

endmodule

bind dawson_acq port_trace_monitor #(
  .SCAN_CHAINS (SCAN_CHAINS)
) u_port_trace (
  .clk_core      (clk_core),
  .clk_cfg       (clk_cfg),
  .clk_fe        (clk_fe),
  .rst_n         (rst_n),
  .fe_valid      (fe_valid),
  .fe_i          (fe_i),
  .fe_q          (fe_q),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .irq           (irq),
  .res_valid     (res_valid),
  .res_ready     (res_ready),
  .res_data      (res_data),
  .res_last      (res_last),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
