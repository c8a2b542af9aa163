// ============================================================================
// dawson_acq_tb.sv: self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module dawson_acq_tb;
  import acq_tests_pkg::*;

  // --------------------------------------------------------------------------
  // Bench interfaces
  // --------------------------------------------------------------------------
  acq_clock_if clocks ();

  acq_axi_if axi_bus (
    .clk   (clocks.clk_cfg),
    .rst_n (clocks.rst_n)
  );

  acq_result_if results (
    .clk   (clocks.clk_core),
    .rst_n (clocks.rst_n)
  );

  acq_fe_if fe ();

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  dawson_acq dut (
    .clk_core      (clocks.clk_core),
    .clk_cfg       (clocks.clk_cfg),
    .clk_fe        (fe.clk_fe),
    .rst_n         (clocks.rst_n_pin),
    .fe_valid      (fe.fe_valid),
    .fe_i          (fe.fe_i),
    .fe_q          (fe.fe_q),
    .s_axi_awaddr  (axi_bus.awaddr_pin),
    .s_axi_awvalid (axi_bus.awvalid_pin),
    .s_axi_awready (axi_bus.awready),
    .s_axi_wdata   (axi_bus.wdata_pin),
    .s_axi_wstrb   (axi_bus.wstrb_pin),
    .s_axi_wvalid  (axi_bus.wvalid_pin),
    .s_axi_wready  (axi_bus.wready),
    .s_axi_bresp   (axi_bus.bresp),
    .s_axi_bvalid  (axi_bus.bvalid),
    .s_axi_bready  (axi_bus.bready_pin),
    .s_axi_araddr  (axi_bus.araddr_pin),
    .s_axi_arvalid (axi_bus.arvalid_pin),
    .s_axi_arready (axi_bus.arready),
    .s_axi_rdata   (axi_bus.rdata),
    .s_axi_rresp   (axi_bus.rresp),
    .s_axi_rvalid  (axi_bus.rvalid),
    .s_axi_rready  (axi_bus.rready_pin),
    .irq           (axi_bus.irq),
    .res_valid     (results.res_valid),
    .res_ready     (results.res_ready),
    .res_data      (results.res_data),
    .res_last      (results.res_last),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  // Run and watchdog
  // --------------------------------------------------------------------------
  acq_tests tests;

  initial begin
    string test_name;
    int    seed;
    real   watchdog_us;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 3000.0;

    tests = new(clocks, axi_bus, results, fe, test_name);
    fork
      tests.run();
      begin
        #(watchdog_us * 1000.0);
        tests.fail($sformatf("watchdog: run exceeded %0.0f us of simulated time", watchdog_us));
      end
    join_any
    tests.report();
    $finish;
  end

endmodule
