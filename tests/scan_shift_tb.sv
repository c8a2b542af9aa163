// =============================================================================
// scan_shift_tb.sv - scan shift through every chain of a netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 39
);

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // Each scan input gets 32 alternating bits, 32 bits in pairs, then
  // pseudo-random bits of its own, for the longest chain's length plus the
  // pattern, so that every chain returns the whole pattern at its output.
  localparam realtime PERIOD             = 10.0;
  localparam int      ALTERNATING_CYCLES = 32;
  localparam int      PAIRED_CYCLES      = 32;
  localparam int      RANDOM_CYCLES      = 128;
  localparam int      PATTERN_CYCLES     = ALTERNATING_CYCLES + PAIRED_CYCLES + RANDOM_CYCLES;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------
  logic              clock;
  logic              scan_en;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: one clock waveform on all three clock ports
  dawson_acq device (
    .clk_core      (clock),
    .clk_cfg       (clock),
    .clk_fe        (clock),
    .rst_n         (rst_n),
    .fe_valid      (1'b0),
    .fe_i          (2'b00),
    .fe_q          (2'b00),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .res_ready     (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  // One line a chain: index, length, output parity, clock domain
  int    length [CHAINS];
  bit    parity [CHAINS];
  string domain [CHAINS];
  bit    listed [CHAINS];
  int    longest;

  task automatic read_table(input string path);
    int    file;
    int    index;
    int    chain_length;
    int    chain_parity;
    int    rows;
    string chain_domain;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain table %s", path);
    rows    = 0;
    longest = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d %s", index, chain_length, chain_parity, chain_domain) != 4)
        $fatal(1, "%s: unreadable line '%s'", path, line);
      if (index < 0 || index >= CHAINS || listed[index])
        $fatal(1, "%s: chain %0d is out of range or listed twice", path, index);
      if (chain_length < 1 || !(chain_parity inside {0, 1}))
        $fatal(1, "%s: chain %0d has length %0d and parity %0d", path, index, chain_length, chain_parity);
      listed[index] = 1'b1;
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      domain[index] = chain_domain;
      if (chain_length > longest)
        longest = chain_length;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "%s: %0d chains, expected %0d", path, rows, CHAINS);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int   checked     [CHAINS];
  int   wrong       [CHAINS];
  int   first_cycle [CHAINS];
  logic first_want  [CHAINS];
  logic first_got   [CHAINS];

  // The bit sent at cycle C leaves a chain of length L at cycle C + L.
  logic [CHAINS-1:0] sent [];

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < ALTERNATING_CYCLES)
        bits[chain] = cycle[0];
      else if (cycle < ALTERNATING_CYCLES + PAIRED_CYCLES)
        bits[chain] = cycle[1];
      else
        bits[chain] = $urandom_range(1, 0);
    end
    return bits;
  endfunction

  task automatic compare(input int cycle);
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain] && cycle - length[chain] < sent.size()) begin
        want = sent[cycle - length[chain]][chain] ^ parity[chain];
        checked[chain]++;
        if (scan_out[chain] !== want) begin
          if (wrong[chain] == 0) begin
            first_cycle[chain] = cycle;
            first_want[chain]  = want;
            first_got[chain]   = scan_out[chain];
          end
          wrong[chain]++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, half a period
  // from the rising edges that shift.
  initial begin
    string path;
    int    cycles;
    int    failed;

    scan_en = 1'b1;
    rst_n   = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_table(path);
    cycles = longest + PATTERN_CYCLES;
    sent   = new[cycles];

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      compare(cycle);
      if (cycle < cycles) begin
        sent[cycle] = pattern(cycle);
        scan_in     = sent[cycle];
        @(negedge clock);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= PATTERN_CYCLES) begin
        $display("SCAN-SHIFT PASS  chain %2d  %8s  length %3d  parity %0d  %0d bits", chain,
                 domain[chain], length[chain], parity[chain], checked[chain]);
      end else begin
        failed++;
        $display("SCAN-SHIFT FAIL  chain %2d  %8s  length %3d  parity %0d  %0d of %0d bits wrong, first at cycle %0d: expected %b, got %b",
                 chain, domain[chain], length[chain], parity[chain], wrong[chain], checked[chain],
                 first_cycle[chain], first_want[chain], first_got[chain]);
      end
    end
    $display("SCAN-SHIFT END  %0d cycles shifted", cycles);
    if (failed != 0)
      $error("%0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
