// ============================================================================
// acq_env.sv: register access, loading, dwell and capture checks
// ============================================================================
`timescale 1ns/1ps

package acq_env_pkg;
  import acq_tb_pkg::*;
  import acq_axi_pkg::*;

  // --------------------------------------------------------------------------
  // Dwell configuration registers
  // --------------------------------------------------------------------------
  localparam int CONFIG_COUNT = 9;

  localparam logic [15:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    ADDR_DWELL_MODE, ADDR_PASSES, ADDR_CODE_STEPS, ADDR_CODE_LENGTH, ADDR_CODE_START,
    ADDR_CODE_RATE, ADDR_LANE_SPACING, ADDR_DOPPLER_START, ADDR_DOPPLER_STEP
  };
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0001, 32'h0000_03FF, 32'h0000_0000,
    32'h0001_0000, 32'h0008_0000, 32'h0000_0000, 32'h0000_0000
  };
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_0F17, 32'h0000_007F, 32'h0000_007F, 32'h0000_1FFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
  };

  class acq_env;

    // ------------------------------------------------------------------------
    // Connections and state
    // ------------------------------------------------------------------------
    virtual acq_clock_if  clocks;
    virtual acq_axi_if    bus;
    virtual acq_result_if results;
    virtual acq_fe_if     fe;
    acq_axi_master        axi;

    string       test_name;
    bit          capture_loads;
    int          checks;
    int          failures;
    int          lanes;
    int          dwell_count;

    logic [31:0] snap_shadow [2][SNAP_WORDS];
    bit          snap_known  [2][SNAP_WORDS];
    logic [63:0] rep_shadow  [2][REP_WORDS];
    bit          rep_known   [2][REP_WORDS];

    function new(virtual acq_clock_if clock_interface, virtual acq_axi_if bus_interface,
                 virtual acq_result_if result_interface, virtual acq_fe_if fe_interface,
                 string name);
      clocks      = clock_interface;
      bus         = bus_interface;
      results     = result_interface;
      fe          = fe_interface;
      axi         = new(bus_interface);
      test_name   = name;
      capture_loads = 1'b0;
      checks      = 0;
      failures    = 0;
      lanes       = 16;
      dwell_count = 0;
      forget_memories();
    endfunction

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------
    function void fail(string message);
      failures++;
      if (failures <= 200)
        $display("BENCH FAIL: [%0t] %s: %s", $realtime, test_name, message);
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    function int total_failures();
      return failures + bus.errors + results.errors;
    endfunction

    static function string response_name(logic [1:0] response);
      case (response)
        RESP_OKAY:   return "OKAY";
        RESP_SLVERR: return "SLVERR";
        RESP_DECERR: return "DECERR";
        default:     return $sformatf("%b (none)", response);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------
    task wait_cfg_cycles(int count);
      repeat (count) @(bus.cb);
    endtask

    task wait_core_cycles(int count);
      repeat (count) @(results.cb);
    endtask

    function int core_cycles_between(realtime first, realtime second);
      return int'((second - first) / clocks.core_period_ns);
    endfunction

    function int pass_length();
      return SEGMENTS * (SEGMENT_LENGTH + lanes);
    endfunction

    function int max_passes();
      return 1024 / lanes;
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    task reg_write(input logic [15:0] address,
                   input logic [31:0] value,
                   input logic [1:0]  expected = RESP_OKAY,
                   input string       what = "");
      logic [1:0] response;
      axi.write(address, value, 4'hF, response);
      if (response !== expected)
        fail($sformatf("write 0x%04h = 0x%08h %s: response %s, expected %s",
                       address, value, what, response_name(response), response_name(expected)));
      checks++;
    endtask

    task reg_write_strobe(input logic [15:0] address,
                          input logic [31:0] value,
                          input logic [3:0]  strobe,
                          input logic [1:0]  expected,
                          input string       what = "");
      logic [1:0] response;
      axi.write(address, value, strobe, response);
      if (response !== expected)
        fail($sformatf("write 0x%04h strobe %h %s: response %s, expected %s",
                       address, strobe, what, response_name(response), response_name(expected)));
      checks++;
    endtask

    task reg_read(input  logic [15:0] address,
                  output logic [31:0] value,
                  input  logic [1:0]  expected = RESP_OKAY,
                  input  string       what = "");
      logic [1:0] response;
      axi.read(address, value, response);
      if (response !== expected)
        fail($sformatf("read 0x%04h %s: response %s, expected %s",
                       address, what, response_name(response), response_name(expected)));
      checks++;
    endtask

    task expect_register(input logic [15:0] address,
                         input logic [31:0] expected,
                         input logic [31:0] mask = 32'hFFFF_FFFF,
                         input string       what = "");
      logic [31:0] value;
      reg_read(address, value, RESP_OKAY, what);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h (mask 0x%08h)",
                       address, what, value, expected, mask));
      checks++;
    endtask

    task expect_status(input logic [31:0] expected,
                       input logic [31:0] mask,
                       input string       what);
      expect_register(ADDR_STATUS, expected, mask, {"STATUS ", what});
    endtask

    task clear_interrupts();
      reg_write(ADDR_IRQ_STATUS, 32'h3F);
    endtask

    task expect_irq(bit expected, string what);
      wait_cfg_cycles(3);
      check(bus.cb.irq === expected, $sformatf("irq %0d, expected %0d: %s", bus.cb.irq, expected, what));
    endtask

    static function logic [15:0] snap_base(int snapshot);
      return (snapshot == 0) ? BASE_SNAP0 : BASE_SNAP1;
    endfunction

    static function logic [15:0] rep_base(int bank);
      return (bank == 0) ? BASE_REP0 : BASE_REP1;
    endfunction

    static function logic [15:0] nc_base(int memory);
      return (memory == 0) ? BASE_NC0 : BASE_NC1;
    endfunction

    // ------------------------------------------------------------------------
    // Identity and reset
    // ------------------------------------------------------------------------
    function void forget_memories();
      for (int memory = 0; memory < 2; memory++) begin
        for (int a = 0; a < SNAP_WORDS; a++)
          snap_known[memory][a] = 1'b0;
        for (int w = 0; w < REP_WORDS; w++)
          rep_known[memory][w] = 1'b0;
      end
    endfunction

    function void clear_results();
      results.records.delete();
      results.lasts.delete();
      results.accepted = 0;
    endfunction

    task read_identity();
      logic [31:0] value;
      reg_read(ADDR_ID, value, RESP_OKAY, "ID");
      check(value[31:16] == 16'h4441 && value[15:8] == 8'h01,
            $sformatf("ID 0x%08h, expected 0x4441_01xx", value));
      lanes = int'(value[7:0]);
      check(lanes == 12 || lanes == 16 || lanes == 20, $sformatf("ID reports %0d lanes", lanes));
      if (!(lanes == 12 || lanes == 16 || lanes == 20))
        lanes = 16;
    endtask

    // Requests in flight are dropped; the memories have no reset and keep
    // their contents
    task apply_reset(int cfg_cycles);
      @(bus.cb);
      clocks.rst_n <= #DRIVE_DELAY 1'b0;
      bus.abort = 1'b1;
      axi.release_bus();
      repeat (cfg_cycles) @(bus.cb);
      bus.abort = 1'b0;
      clocks.rst_n <= #DRIVE_DELAY 1'b1;
      after_reset();
      wait_cfg_cycles(4);
    endtask

    function void after_reset();
      dwell_count = 0;
      clear_results();
    endfunction

    // Ends a reset pulse at the pin at once and presents a register write at
    // the same time. AWVALID and WVALID reach the pins at the next falling
    // edge of clk_cfg, while clk_cfg logic is still in reset (it leaves reset
    // on its third or fourth edge after rst_n rises), so the write is taken
    // in the first clk_cfg cycle after reset. A channel already ready when
    // the write reached the pins fails the check.
    task release_reset_with_write(input  logic [15:0] address,
                                  input  logic [31:0] value,
                                  output logic [1:0]  response,
                                  input  string       what);
      bit ready_early;

      clocks.set_reset(1'b1);
      after_reset();
      fork
        axi.write(address, value, 4'hF, response);
        begin
          wait (bus.awvalid_pin === 1'b1 && bus.wvalid_pin === 1'b1);
          ready_early = (bus.awready !== 1'b0) || (bus.wready !== 1'b0);
        end
      join
      check(!ready_early, $sformatf("write 0x%04h = 0x%08h %s: AWREADY or WREADY already high when the write reached the pins",
                                    address, value, what));
      check(response === RESP_OKAY, $sformatf("write 0x%04h = 0x%08h %s in the first clk_cfg cycle after reset: response %s",
                                              address, value, what, response_name(response)));
    endtask

    // ------------------------------------------------------------------------
    // Test cases
    // ------------------------------------------------------------------------
    function acq_case load_case(string name);
      acq_case loaded;
      string   problem;

      loaded  = new(name);
      problem = loaded.load($sformatf("tests/cases/lanes%0d/%s", lanes, name));
      check(problem == "", $sformatf("test case %s: %s", name, problem));
      if (problem != "")
        return null;
      check(loaded.passes >= 1 && loaded.passes <= max_passes(),
            $sformatf("test case %s: PASSES %0d out of range", name, loaded.passes));
      $display("[%0t] case %s: %0d passes, dual %0d, coherent log2 %0d, %0d registers",
               $realtime, name, loaded.passes, loaded.dual, loaded.coh_log2,
               loaded.register_address.size());
      return loaded;
    endfunction

    // ------------------------------------------------------------------------
    // Memory loading
    // ------------------------------------------------------------------------
    function void check_sequence(logic [1:0] responses [$], int count, logic [1:0] expected, string what);
      int wrong;
      wrong = 0;
      foreach (responses[i])
        if (responses[i] !== expected)
          wrong++;
      check(responses.size() == count && wrong == 0,
            $sformatf("%s: %0d of %0d responses, %0d not %s", what, responses.size(), count,
                      wrong, response_name(expected)));
    endfunction

    function int missing_snapshot_words(acq_case c, int snapshot);
      int count;
      count = 0;
      for (int a = 0; a < SNAP_WORDS; a++)
        if (!snap_known[snapshot][a] || snap_shadow[snapshot][a] !== c.snapshot[a])
          count++;
      return count;
    endfunction

    function int missing_words(acq_case c, int snapshot, int bank);
      int count;
      count = missing_snapshot_words(c, snapshot);
      for (int w = 0; w < REP_WORDS; w++)
        if (!rep_known[bank][w] || rep_shadow[bank][w] !== c.replica[w])
          count++;
      return count;
    endfunction

    task load_snapshot(acq_case c, int snapshot);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0]  responses [$];
      realtime     times [$];
      int          words [$];

      for (int a = 0; a < SNAP_WORDS; a++) begin
        if (!snap_known[snapshot][a] || snap_shadow[snapshot][a] !== c.snapshot[a]) begin
          addresses.push_back(snap_base(snapshot) + 16'(4 * a));
          values.push_back(c.snapshot[a]);
          words.push_back(a);
        end
      end
      if (addresses.size() == 0)
        return;

      axi.write_sequence(addresses, values, responses, times);
      check_sequence(responses, addresses.size(), RESP_OKAY,
                     $sformatf("snapshot %0d load of case %s", snapshot, c.name));
      foreach (words[i]) begin
        snap_shadow[snapshot][words[i]] = values[i];
        snap_known[snapshot][words[i]]  = (i < responses.size()) && (responses[i] === RESP_OKAY);
      end
    endtask

    // With low_elsewhere set, each low half goes to another word of the
    // other bank: the high-half write must still take the low half written
    // last.
    task load_replica(acq_case c, int bank, bit low_elsewhere = 1'b0);
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0]  responses [$];
      realtime     times [$];
      int          words [$];
      logic [15:0] low_address;

      for (int w = 0; w < REP_WORDS; w++) begin
        if (!rep_known[bank][w] || rep_shadow[bank][w] !== c.replica[w]) begin
          low_address = low_elsewhere ? rep_base(1 - bank) + 16'(8 * ((w + 37) % REP_WORDS))
                                      : rep_base(bank) + 16'(8 * w);
          addresses.push_back(low_address);
          values.push_back(c.replica[w][31:0]);
          addresses.push_back(rep_base(bank) + 16'(8 * w + 4));
          values.push_back(c.replica[w][63:32]);
          words.push_back(w);
        end
      end
      if (addresses.size() == 0)
        return;

      axi.write_sequence(addresses, values, responses, times);
      check_sequence(responses, addresses.size(), RESP_OKAY,
                     $sformatf("replica bank %0d load of case %s", bank, c.name));
      foreach (words[i]) begin
        rep_shadow[bank][words[i]] = c.replica[words[i]];
        rep_known[bank][words[i]]  = (2 * i + 1 < responses.size()) &&
                                     (responses[2 * i] === RESP_OKAY) && (responses[2 * i + 1] === RESP_OKAY);
      end
    endtask

    // Registers a case leaves out go back to their reset values first, so no
    // case depends on the one before it
    task write_configuration(acq_case c);
      logic [31:0] expected [CONFIG_COUNT];
      bit          is_config;

      for (int i = 0; i < CONFIG_COUNT; i++)
        expected[i] = CONFIG_RESET[i];
      foreach (c.register_address[k])
        for (int i = 0; i < CONFIG_COUNT; i++)
          if (c.register_address[k] == CONFIG_ADDRESS[i])
            expected[i] = c.register_value[k];

      for (int i = 0; i < CONFIG_COUNT; i++)
        reg_write(CONFIG_ADDRESS[i], expected[i], RESP_OKAY, "configuration");
      foreach (c.register_address[k]) begin
        is_config = 1'b0;
        for (int i = 0; i < CONFIG_COUNT; i++)
          if (c.register_address[k] == CONFIG_ADDRESS[i])
            is_config = 1'b1;
        if (!is_config)
          reg_write(c.register_address[k], c.register_value[k], RESP_OKAY, "case register");
      end

      for (int i = 0; i < CONFIG_COUNT; i++)
        expect_register(CONFIG_ADDRESS[i], expected[i], CONFIG_MASK[i], "configuration read-back");
    endtask

    // The snapshot comes through the front end at a fast clk_fe when
    // capture_loads is set, with the replica written meanwhile. No valid
    // sample is offered until FE_RUNNING shows the run level in the clk_fe
    // domain, so the capture starts with the case's first sample.
    task load_data(acq_case c, int pair, bit low_elsewhere = 1'b0);
      logic [31:0] value;
      real         period;
      longint      ignored;
      bit          running;

      // A few damaged words are cheaper to write than a capture
      if (!capture_loads || missing_snapshot_words(c, pair) <= 512) begin
        load_snapshot(c, pair);
        load_replica(c, pair, low_elsewhere);
        return;
      end

      for (int a = 0; a < SNAP_WORDS; a++)
        for (int k = 0; k < 8; k++)
          fe.stream[8 * a + k] = c.snapshot[a][4 * k +: 4];
      period           = fe.period_ns;
      fe.drive_samples = 1'b0;
      fe.period_ns     = 1.1;
      fe.valid_percent = 100;
      reg_write(ADDR_IRQ_STATUS, (32'h1 << IRQ_CAPTURE_DONE) | (32'h1 << IRQ_OVERRUN));
      capture_command(CAPTURE_CODE_START | (32'(pair[0]) << 4), RESP_OKAY, ignored,
                      {"capture of case ", c.name});
      running = 1'b0;
      for (int poll = 0; poll < 50 && !running; poll++) begin
        reg_read(ADDR_STATUS, value);
        running = value[STATUS_FE_RUNNING];
      end
      check(running, {"FE_RUNNING not seen after the capture start for case ", c.name});
      restart_samples(PATTERN_STREAM);
      fe.drive_samples = 1'b1;

      load_replica(c, pair, low_elsewhere);
      wait_irq_status(IRQ_CAPTURE_DONE, int'(real'(SNAP_SAMPLES) * 1.1 / clocks.core_period_ns) + 4000,
                      {"capture of case ", c.name});
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_OVERRUN, {"no overrun in the capture of ", c.name});
      expect_status(32'h1 << (STATUS_SNAP0_VALID + pair), 32'h1 << (STATUS_SNAP0_VALID + pair),
                    {"snapshot valid after the capture of ", c.name});
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_CAPTURE_DONE);
      fe.drive_samples = 1'b0;
      fe.period_ns     = period;
      for (int a = 0; a < SNAP_WORDS; a++) begin
        snap_shadow[pair][a] = c.snapshot[a];
        snap_known[pair][a]  = 1'b1;
      end
    endtask

    task load_case_into(acq_case c, int pair);
      load_data(c, pair);
      write_configuration(c);
    endtask

    // ------------------------------------------------------------------------
    // Dwell control
    // ------------------------------------------------------------------------
    task start_dwell(input int snapshot, input int bank, output realtime response_time);
      logic [1:0]  response;
      logic [31:0] expected_status;

      axi.write(ADDR_DWELL_START, {30'h0, bank[0], snapshot[0]}, 4'hF, response);
      response_time = axi.write_response_time;
      check(response === RESP_OKAY,
            $sformatf("DWELL_START snapshot %0d bank %0d refused (%s)", snapshot, bank, response_name(response)));
      if (response !== RESP_OKAY)
        return;
      dwell_count++;

      expected_status = (32'h1 << STATUS_DWELL_BUSY) |
                        (32'(snapshot[0]) << STATUS_DWELL_SNAP) | (32'(bank[0]) << STATUS_DWELL_REP);
      expect_status(expected_status,
                    (32'h1 << STATUS_DWELL_BUSY) | (32'h1 << STATUS_RESULTS_PENDING) |
                    (32'h1 << STATUS_DWELL_SNAP) | (32'h1 << STATUS_DWELL_REP),
                    "after an accepted start");
      expect_register(ADDR_DWELL_COUNT, 32'(dwell_count % 256), 32'hFFFF_FFFF, "DWELL_COUNT after a start");
    endtask

    function int dwell_timeout(acq_case c);
      return c.passes * pass_length() + 4 * lanes + 4000;
    endfunction

    task wait_irq(input int core_timeout, input string what, output realtime seen_time, output bit seen);
      seen      = 1'b0;
      seen_time = 0;
      for (int cycle = 0; cycle < core_timeout / 2; cycle++) begin
        @(bus.cb);
        if (bus.cb.irq) begin
          seen      = 1'b1;
          seen_time = $realtime;
          return;
        end
      end
      fail($sformatf("no irq for %s within %0d cycles", what, core_timeout));
    endtask

    task wait_irq_status(input int bit_index, input int core_timeout, input string what);
      logic [31:0] value;
      int          polls;
      polls = core_timeout / 200 + 1;
      for (int i = 0; i < polls; i++) begin
        reg_read(ADDR_IRQ_STATUS, value);
        if (value[bit_index])
          return;
        wait_core_cycles(200);
      end
      fail($sformatf("IRQ_STATUS bit %0d (%s) not set within %0d cycles", bit_index, what, core_timeout));
    endtask

    // ------------------------------------------------------------------------
    // Result checks
    // ------------------------------------------------------------------------
    task wait_records(int count, int core_timeout, string what);
      for (int cycle = 0; cycle < core_timeout; cycle++) begin
        if (results.records.size() >= count)
          return;
        @(results.cb);
      end
      fail($sformatf("%s: %0d of %0d records within %0d cycles", what, results.records.size(), count, core_timeout));
    endtask

    task check_records(acq_case c, int snapshot, int bank, int number,
                       int ecc_single = 0, int ecc_double = 0, int core_timeout = 20000);
      logic [63:0] expected;
      logic [63:0] received;
      int          wrong;

      wait_records(RECORD_COUNT, core_timeout, {"records of ", c.name});
      wrong = 0;
      for (int r = 0; r < RECORD_COUNT && r < results.records.size(); r++) begin
        expected = (r == 0) ? patch_header(c.records[0], number, snapshot, bank, ecc_single, ecc_double)
                            : c.records[r];
        received = results.records[r];
        if (received !== expected || results.lasts[r] !== (r == RECORD_COUNT - 1)) begin
          wrong++;
          fail($sformatf("case %s record %0d: got 0x%016h last %0d (%s), expected 0x%016h last %0d (%s)",
                         c.name, r, received, results.lasts[r], describe_record(received),
                         expected, (r == RECORD_COUNT - 1), describe_record(expected)));
        end
      end
      check(wrong == 0 && results.records.size() >= RECORD_COUNT,
            $sformatf("case %s: %0d records differ", c.name, wrong));

      wait_core_cycles(64);
      check(results.records.size() == RECORD_COUNT,
            $sformatf("case %s: %0d records after the dwell, expected %0d",
                      c.name, results.records.size(), RECORD_COUNT));
      clear_results();
    endtask

    task check_noncoherent(acq_case c);
      logic [31:0] value;
      logic [31:0] expected;
      int          words;
      int          wrong;

      words = c.cells(lanes) / 4;
      wrong = 0;
      for (int a = 0; a < words; a++) begin
        for (int memory = 0; memory < 2; memory++) begin
          for (int part = 0; part < 4; part++) begin
            reg_read(nc_base(memory) + 16'(16 * a + 4 * part), value, RESP_OKAY, "noncoherent cells");
            expected = c.noncoherent[memory][a][32 * part +: 32];
            if (value !== expected) begin
              wrong++;
              if (wrong <= 10)
                $display("BENCH FAIL: [%0t] %s: case %s NC%0d word %0d part %0d: got 0x%08h, expected 0x%08h",
                         $realtime, test_name, c.name, memory, a, part, value, expected);
            end
          end
        end
      end
      check(wrong == 0, $sformatf("case %s: %0d of %0d noncoherent parts differ", c.name, wrong, words * 8));
    endtask

    // Closing status of a dwell
    task check_dwell_closed(string what);
      expect_register(ADDR_IRQ_STATUS, 32'h3, 32'h3, {what, ": DWELL_DONE and RESULTS_SENT"});
      expect_status(32'h0, 32'h3, {what, ": idle after the last record"});
    endtask

    // End of a started dwell
    task finish_dwell(input acq_case c, input int snapshot, input int bank, input realtime started,
                      input bit check_cells, output int cycles);
      realtime done;
      bit      seen;

      cycles = 0;
      wait_irq(dwell_timeout(c), {"DWELL_DONE of ", c.name}, done, seen);
      if (!seen)
        return;
      // The rise is recorded at the edge that shows it, so look one edge later
      wait_cfg_cycles(1);
      check(bus.irq_rise_time > started, $sformatf("%s: irq rise before the start", c.name));
      cycles = core_cycles_between(started, bus.irq_rise_time);
      $display("[%0t] case %s: %0d cycles from the start's response to DWELL_DONE", $realtime, c.name, cycles);

      check_records(c, snapshot, bank, dwell_count);
      check_dwell_closed(c.name);
      clear_interrupts();
      expect_irq(1'b0, "after IRQ_STATUS was cleared");
      if (check_cells)
        check_noncoherent(c);
    endtask

    // Dwells one after another, snapshot n with replica bank n; while one
    // runs, the next case is loaded into the other pair unless the pair in
    // use holds it already
    task run_cases(input acq_case list [$], input bit check_cells, output int cycles [$]);
      realtime started;
      int      pair;
      int      next_pair;
      int      count;

      cycles.delete();
      foreach (list[i])
        if (list[i] == null)
          return;

      pair = (missing_words(list[0], 0, 0) <= missing_words(list[0], 1, 1)) ? 0 : 1;
      load_data(list[0], pair);
      foreach (list[i]) begin
        write_configuration(list[i]);
        clear_interrupts();
        reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
        start_dwell(pair, pair, started);

        next_pair = pair;
        if (i + 1 < list.size() && missing_words(list[i + 1], pair, pair) != 0) begin
          next_pair = 1 - pair;
          load_data(list[i + 1], next_pair);
        end

        finish_dwell(list[i], pair, pair, started, check_cells, count);
        cycles.push_back(count);
        pair = next_pair;
      end
    endtask

    task run_case(input acq_case c, input bit check_cells);
      int cycles [$];
      run_cases('{c}, check_cells, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    function void restart_samples(pattern_t pattern);
      fe.pattern      = pattern;
      fe.sample_count = 0;
    endfunction

    task capture_command(input logic [31:0] value, input logic [1:0] expected,
                         output longint sample_index, input string what);
      reg_write(ADDR_CAPTURE, value, expected, what);
      sample_index = fe.sample_count;
      if (value[1:0] == 2'b01)
        for (int a = 0; a < SNAP_WORDS; a++)
          snap_known[value[4]][a] = 1'b0;
    endtask

    task wait_samples(longint count, int core_timeout, string what);
      for (int cycle = 0; cycle < core_timeout; cycle++) begin
        if (fe.sample_count >= count)
          return;
        @(results.cb);
      end
      fail($sformatf("%s: sample %0d not reached in %0d cycles", what, count, core_timeout));
    endtask

    // Waits up to timeout_ns for the design's capture run level to rise, as
    // the fe_reset probe reports it through fe.run_rise_count
    task wait_run_rise(input realtime timeout_ns, output bit risen);
      realtime limit;
      limit = $realtime + timeout_ns;
      risen = (fe.run_rise_count >= 0);
      while (!risen && $realtime < limit) begin
        @(results.cb);
        risen = (fe.run_rise_count >= 0);
      end
    endtask

    // The first captured sample must lie in [lowest, highest] of the
    // driver's sequence, and every later sample must follow it in order.
    // SNAP_ECC is read for the first 64 words and every check_stride-th
    // word after them.
    task check_captured_words(int snapshot, int word_count, pattern_t pattern,
                              longint lowest, longint highest, string what,
                              int check_stride = 1);
      logic [31:0] words [$];
      logic [6:0]  check_bits [$];
      logic [31:0] value;
      logic [31:0] expected;
      logic [38:0] encoded;
      longint      first;
      bit          found;
      int          wrong;

      for (int a = 0; a < word_count; a++) begin
        reg_read(snap_base(snapshot) + 16'(4 * a), value, RESP_OKAY, "captured word");
        words.push_back(value);
        if (a < 64 || a % check_stride == 0) begin
          reg_read(ADDR_SNAP_ECC, value, RESP_OKAY, "SNAP_ECC");
          check_bits.push_back(value[6:0]);
          if (value[31:7] != 0)
            fail($sformatf("SNAP_ECC 0x%08h has unused bits set", value));
        end else begin
          check_bits.push_back(7'h0);
        end
      end

      found = 1'b0;
      first = lowest;
      for (longint start = lowest; start <= highest && !found; start++) begin
        for (int k = 0; k < 8; k++)
          expected[4 * k +: 4] = pattern_sample(pattern, start + longint'(k));
        if (expected == words[0]) begin
          found = 1'b1;
          first = start;
        end
      end
      check(found, $sformatf("%s: first word 0x%08h is not the sequence from any sample %0d to %0d",
                             what, words[0], lowest, highest));
      if (!found)
        return;

      wrong = 0;
      for (int a = 0; a < word_count; a++) begin
        for (int k = 0; k < 8; k++)
          expected[4 * k +: 4] = pattern_sample(pattern, first + 8 * longint'(a) + longint'(k));
        encoded = secded_encode(expected);
        if (!(a < 64 || a % check_stride == 0))
          encoded[38:32] = 7'h0;
        if (words[a] !== expected || check_bits[a] !== encoded[38:32]) begin
          wrong++;
          if (wrong <= 10)
            $display("BENCH FAIL: [%0t] %s: %s word %0d: got 0x%08h check 0x%02h, expected 0x%08h check 0x%02h",
                     $realtime, test_name, what, a, words[a], check_bits[a], expected, encoded[38:32]);
        end
      end
      check(wrong == 0, $sformatf("%s: %0d of %0d captured words differ (first sample %0d)",
                                  what, wrong, word_count, first));
      $display("[%0t] %s: %0d words in order from sample %0d", $realtime, what, word_count, first);
    endtask

    // ------------------------------------------------------------------------
    // Snapshot words by test access
    // ------------------------------------------------------------------------
    task expect_stored_word(int snapshot, int address, logic [38:0] stored, string what);
      logic [31:0] value;
      reg_read(snap_base(snapshot) + 16'(4 * address), value, RESP_OKAY, what);
      check(value === stored[31:0], $sformatf("%s: data 0x%08h, expected 0x%08h", what, value, stored[31:0]));
      reg_read(ADDR_SNAP_ECC, value, RESP_OKAY, what);
      check(value === {25'h0, stored[38:32]},
            $sformatf("%s: SNAP_ECC 0x%02h, expected 0x%02h", what, value, stored[38:32]));
    endtask

  endclass

endpackage
