// =============================================================================
// four_state_tb.sv - control outputs stay known after reset
// =============================================================================
`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  localparam realtime CORE_PERIOD      = 1.0;
  localparam realtime FE_PERIOD        = 61.095;
  localparam realtime FE_OFFSET        = 1.3;
  localparam realtime RESET_MINIMUM    = 6.0;
  localparam realtime RESET_DEFAULT    = 8.0;
  localparam realtime FE_RESTART_DELAY = 100.0;
  localparam int      RUN_CYCLES       = 4000;
  localparam int      TIMEOUT_CYCLES   = 2000;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_UNMAPPED   = 16'h0100;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_DECERR     = 2'b11;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------
  logic        clk_core;
  logic        clk_cfg;
  logic        clk_fe;
  logic        rst_n;
  logic        fe_valid;
  logic [1:0]  fe_i;
  logic [1:0]  fe_q;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  // Scan ports are tied by width-free literals, so the RTL and a netlist fit alike
  dawson_acq dut (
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
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  realtime reset_ns;
  bit      fe_stopped;
  bit      fe_enable;
  bit      checking;
  int      checks;
  int      failures;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = RESET_DEFAULT;
    fe_stopped = $test$plusargs("fe_stopped");
    fe_enable  = !fe_stopped;
    checking   = 1'b0;
    checks     = 0;
    failures   = 0;
    if (reset_ns < RESET_MINIMUM)
      $fatal(1, "reset of %0.1f ns is shorter than the %0.1f ns minimum", reset_ns, RESET_MINIMUM);
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // clk_cfg toggles on every clk_core rising edge in the same time step, so
  // the two rise together with no delta between them.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        clk_cfg = ~clk_cfg;
    end
  end

  // A stopped clk_fe rests low
  initial begin
    clk_fe = 1'b0;
    #(FE_OFFSET);
    forever begin
      clk_fe = fe_enable ? ~clk_fe : 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp))   names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp))   names = {names, " s_axi_rresp"};
    if ($isunknown(irq))           names = {names, " irq"};
    if ($isunknown(res_valid))     names = {names, " res_valid"};
    if ($isunknown(res_last))      names = {names, " res_last"};
    return names;
  endfunction

  // Sampled in the middle of every clk_core cycle, once reset has acted
  always @(negedge clk_core) begin
    string names;
    if (checking) begin
      checks++;
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= 10)
          $error("%0.3f ns: unknown control outputs:%s", $realtime, names);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite accesses
  // ---------------------------------------------------------------------------
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected);
    bit address_done;
    bit data_done;
    int cycle;

    address_done = 1'b0;
    data_done    = 1'b0;
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;

    cycle = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES) begin
        failures++;
        $error("write 0x%04h: no AWREADY and WREADY", address);
        return;
      end
    end

    s_axi_bready <= 1'b1;
    cycle = 0;
    do begin
      @(posedge clk_cfg);
      cycle++;
      if (cycle > TIMEOUT_CYCLES) begin
        failures++;
        $error("write 0x%04h: no BVALID", address);
        s_axi_bready <= 1'b0;
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
    s_axi_bready <= 1'b0;

    if (s_axi_bresp !== expected) begin
      failures++;
      $error("write 0x%04h: response %b, expected %b", address, s_axi_bresp, expected);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [1:0] expected,
                          output logic [31:0] data);
    int cycle;

    data = 'x;
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;

    cycle = 0;
    do begin
      @(posedge clk_cfg);
      cycle++;
      if (cycle > TIMEOUT_CYCLES) begin
        failures++;
        $error("read 0x%04h: no ARREADY", address);
        s_axi_arvalid <= 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;

    s_axi_rready <= 1'b1;
    cycle = 0;
    do begin
      @(posedge clk_cfg);
      cycle++;
      if (cycle > TIMEOUT_CYCLES) begin
        failures++;
        $error("read 0x%04h: no RVALID", address);
        s_axi_rready <= 1'b0;
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    s_axi_rready <= 1'b0;

    data = s_axi_rdata;
    if (s_axi_rresp !== expected) begin
      failures++;
      $error("read 0x%04h: response %b, expected %b", address, s_axi_rresp, expected);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] data;

    rst_n         = 1'b0;
    fe_valid      = 1'b0;
    fe_i          = 2'b00;
    fe_q          = 2'b00;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = 4'h0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    res_ready     = 1'b1;

    // Reset with clk_core and clk_cfg running. The design's assertions see
    // unknown resets until reset has acted, so they start with the checks.
    $assertoff(0, dut);
    #(RESET_MINIMUM);
    $asserton(0, dut);
    checking = 1'b1;
    #(reset_ns - RESET_MINIMUM);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns, clk_fe %s", $realtime,
             fe_stopped ? "stopped" : "running");

    fork
      begin
        if (fe_stopped) begin
          #(FE_RESTART_DELAY);
          fe_enable = 1'b1;
          $display("clk_fe started at %0.3f ns", $realtime);
        end
      end
    join_none

    // First access in the first clk_cfg cycle after release
    axi_read(ADDR_ID, RESP_OKAY, data);
    if (data[31:8] !== 24'h4441_01) begin
      failures++;
      $error("ID reads 0x%08h", data);
    end

    // Interrupts enabled, so that irq follows every status bit
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_003F, RESP_OKAY);
    axi_write(ADDR_IRQ_STATUS, 32'h0000_003F, RESP_OKAY);
    axi_read(ADDR_IRQ_ENABLE, RESP_OKAY, data);
    if (data !== 32'h0000_003F) begin
      failures++;
      $error("IRQ_ENABLE reads 0x%08h", data);
    end
    axi_read(ADDR_STATUS, RESP_OKAY, data);
    axi_read(ADDR_UNMAPPED, RESP_DECERR, data);
    axi_write(ADDR_UNMAPPED, 32'h0, RESP_DECERR);

    repeat (RUN_CYCLES) @(posedge clk_core);

    if (checks == 0) begin
      failures++;
      $error("no cycle was checked");
    end
    if (failures != 0)
      $error("FOUR-STATE FAIL: %0d failures in %0d cycles", failures, checks);
    else
      $display("FOUR-STATE PASS: %0d cycles checked", checks);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    wait (rst_n === 1'b1);
    #(FE_RESTART_DELAY + CORE_PERIOD * (RUN_CYCLES + 12 * TIMEOUT_CYCLES));
    $fatal(1, "FOUR-STATE FAIL: watchdog expired");
  end

endmodule
