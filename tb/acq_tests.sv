// ============================================================================
// acq_tests.sv: bench runs, one task per run
// ============================================================================
`timescale 1ns/1ps

package acq_tests_pkg;
  import acq_tb_pkg::*;
  import acq_axi_pkg::*;
  import acq_env_pkg::*;

  class acq_tests extends acq_env;

    function new(virtual acq_clock_if clock_interface, virtual acq_axi_if bus_interface,
                 virtual acq_result_if result_interface, virtual acq_fe_if fe_interface,
                 string name);
      super.new(clock_interface, bus_interface, result_interface, fe_interface, name);
    endfunction

    // ------------------------------------------------------------------------
    // workload: sustained dwells and the pass length
    // ------------------------------------------------------------------------
    function bit same_but_passes(acq_case first, acq_case second);
      if (first.register_address.size() != second.register_address.size())
        return 1'b0;
      foreach (first.register_address[k])
        if (first.register_address[k] != second.register_address[k] ||
            (first.register_address[k] != ADDR_PASSES && first.register_value[k] != second.register_value[k]))
          return 1'b0;
      for (int a = 0; a < SNAP_WORDS; a++)
        if (first.snapshot[a] != second.snapshot[a])
          return 1'b0;
      for (int w = 0; w < REP_WORDS; w++)
        if (first.replica[w] != second.replica[w])
          return 1'b0;
      return 1'b1;
    endfunction

    task test_workload();
      acq_case list [$];
      int      cycles [$];
      int      pass_cycles;

      list = '{load_case("workload"), load_case("short"), load_case("short2")};
      foreach (list[i])
        if (list[i] == null)
          return;
      check(list[1].passes == 1 && list[2].passes == 2,
            $sformatf("cases short and short2 have %0d and %0d passes, expected 1 and 2",
                      list[1].passes, list[2].passes));
      check(same_but_passes(list[1], list[2]), "cases short and short2 differ in more than PASSES");

      run_cases(list, 1'b1, cycles);
      if (cycles.size() != 3 || cycles[1] == 0 || cycles[2] == 0)
        return;

      // Both cases differ in PASSES alone, so the difference is one pass
      pass_cycles = cycles[2] - cycles[1];
      $display("FIGURE pass_cycles %0d", pass_cycles);
      $display("FIGURE lanes %0d", lanes);
      checks++;
      assert (pass_cycles == pass_length())
        else fail($sformatf("pass takes %0d cycles, expected 64 x (256 + %0d) = %0d",
                            pass_cycles, lanes, pass_length()));
    endtask

    // ------------------------------------------------------------------------
    // capture: full snapshot through the FIFO, overrun
    // ------------------------------------------------------------------------
    task test_capture();
      longint  started;
      longint  ignored;
      realtime done;
      bit      seen;
      int      capture_timeout;

      // Overrun: samples arrive faster than the core drains them
      clear_interrupts();
      fe.period_ns     = 0.7;
      fe.valid_percent = 100;
      restart_samples(PATTERN_HASH);
      fe.drive_samples = 1'b1;
      capture_command(CAPTURE_CODE_START, RESP_OKAY, started, "capture start into snapshot 0");
      wait_core_cycles(400);
      expect_status(32'h1 << STATUS_OVERRUN, 32'h1 << STATUS_OVERRUN, "overrun flag with a 0.7 ns front end");
      expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERRUN, 32'h1 << IRQ_OVERRUN, "OVERRUN interrupt");
      // The flag stays high while the capture runs, so it does not rise
      // again and the cleared OVERRUN bit stays clear
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_OVERRUN);
      wait_core_cycles(40);
      expect_status((32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_CAPTURE_ACTIVE),
                    (32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_CAPTURE_ACTIVE),
                    "overrun flag still high in the running capture");
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1 << IRQ_OVERRUN, "OVERRUN clear with the flag held high");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "capture stop");
      expect_status(32'h1 << STATUS_OVERRUN, (32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_CAPTURE_ACTIVE),
                    "overrun flag sticky after the stop");
      clear_interrupts();

      // Full capture with idle front-end cycles
      fe.period_ns     = 1.3;
      fe.valid_percent = 90;
      wait_core_cycles(100);
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_CAPTURE_DONE);
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, started, "capture start into snapshot 1");
      expect_status((32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_CAPTURE_TARGET),
                    (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_CAPTURE_TARGET) |
                    (32'h1 << STATUS_SNAP1_VALID), "capture into snapshot 1 running");
      wait_core_cycles(200);
      expect_status(32'h1 << STATUS_FE_RUNNING, (32'h1 << STATUS_FE_RUNNING) | (32'h1 << STATUS_OVERRUN),
                    "front end running, overrun flag cleared by the new run");

      capture_timeout = int'(real'(SNAP_SAMPLES) * fe.period_ns * 1.4 / clocks.core_period_ns) + 2000;
      wait_irq(capture_timeout, "CAPTURE_DONE", done, seen);
      if (!seen)
        return;
      expect_register(ADDR_IRQ_STATUS, 32'h1 << IRQ_CAPTURE_DONE, 32'h3F, "CAPTURE_DONE alone");
      expect_status((32'h1 << STATUS_SNAP1_VALID) | (32'h1 << STATUS_CAPTURE_TARGET),
                    (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_SNAP0_VALID) |
                    (32'h1 << STATUS_SNAP1_VALID) | (32'h1 << STATUS_OVERRUN) | (32'h1 << STATUS_CAPTURE_TARGET),
                    "snapshot 1 valid after the capture");
      clear_interrupts();
      expect_irq(1'b0, "after CAPTURE_DONE was cleared");

      check_captured_words(1, SNAP_WORDS, PATTERN_HASH, started, started + 32, "full capture", 32);

      wait_core_cycles(200);
      expect_status(32'h0, 32'h1 << STATUS_FE_RUNNING, "front end stopped after the capture");
      fe.drive_samples = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // fe_real: the front end at its own period, stop and quick restart
    // ------------------------------------------------------------------------
    task test_fe_real();
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0]  responses [$];
      realtime     times [$];
      logic [31:0] value;
      longint      started;
      longint      ignored;
      real         restart_gap_ns;

      clear_interrupts();
      fe.valid_percent = 100;
      restart_samples(PATTERN_COUNT_UPPER);
      fe.drive_samples = 1'b1;
      capture_command(CAPTURE_CODE_START, RESP_OKAY, started, "first capture into snapshot 0");
      wait_samples(started + 300, 40000, "first capture");
      expect_status((32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_FE_RUNNING),
                    (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_FE_RUNNING) | (32'h1 << STATUS_OVERRUN),
                    "first capture running");
      reg_read(snap_base(0), value, RESP_SLVERR, "snapshot 0 while it is the capture target");

      // Marker samples until the restart, counting samples from it on
      fe.pattern = PATTERN_MARK;
      addresses = '{ADDR_CAPTURE, ADDR_CAPTURE};
      values    = '{CAPTURE_CODE_STOP, CAPTURE_CODE_START};
      axi.write_sequence(addresses, values, responses, times);
      restart_samples(PATTERN_COUNT);
      check_sequence(responses, 2, RESP_OKAY, "capture stop and restart");
      if (times.size() == 2) begin
        restart_gap_ns = times[1] - times[0];
        $display("[%0t] restart %0.1f ns after the stop", $realtime, restart_gap_ns);
        check(restart_gap_ns <= 20.0, $sformatf("restart came %0.1f ns after the stop", restart_gap_ns));
      end

      wait_samples(200, 40000, "restarted capture");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "capture stop");
      expect_status(32'h0, (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_SNAP0_VALID) |
                    (32'h1 << STATUS_OVERRUN), "capture stopped, snapshot 0 not valid");
      expect_register(ADDR_IRQ_STATUS, 32'h0, (32'h1 << IRQ_CAPTURE_DONE) | (32'h1 << IRQ_OVERRUN),
                      "no CAPTURE_DONE or OVERRUN from stopped captures");
      check_captured_words(0, 16, PATTERN_COUNT, 0, 24, "restarted capture");
      fe.drive_samples = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // nco: dual-Doppler mode
    // ------------------------------------------------------------------------
    // Value a case writes to a register, X if it writes none
    function logic [31:0] case_register(acq_case c, logic [15:0] address);
      case_register = 'x;
      foreach (c.register_address[k])
        if (c.register_address[k] == address)
          case_register = c.register_value[k];
    endfunction

    task test_nco();
      acq_case     dual;
      logic [31:0] code_length;
      logic [31:0] code_rate;
      logic [31:0] lane_spacing;

      dual = load_case("dual");
      if (dual == null)
        return;
      check(dual.dual == 1, "case dual does not set DWELL_MODE.DUAL");

      // A code longer than 2048 chips uses bit 11 of the chip index, and low
      // fraction bits in LANE_SPACING and CODE_RATE make the code steps and
      // the sample phases other than whole sixteenths of a chip
      code_length  = case_register(dual, ADDR_CODE_LENGTH);
      code_rate    = case_register(dual, ADDR_CODE_RATE);
      lane_spacing = case_register(dual, ADDR_LANE_SPACING);
      check(!$isunknown(code_length) && code_length > 32'd2048,
            $sformatf("case dual has CODE_LENGTH %0d, expected above 2048", code_length));
      check(!$isunknown(lane_spacing) && lane_spacing[15:0] != 16'h0,
            $sformatf("case dual has LANE_SPACING 0x%08h, expected low fraction bits set", lane_spacing));
      check(!$isunknown(code_rate) && code_rate[15:0] != 16'h0,
            $sformatf("case dual has CODE_RATE 0x%08h, expected low fraction bits set", code_rate));

      // Low halves of the replica go through the other bank's addresses
      load_data(dual, 1, 1'b1);
      results.mode           = READY_RANDOM;
      results.random_percent = 60;
      run_case(dual, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // coherent: shortest and longest coherent blocks
    // ------------------------------------------------------------------------
    task test_coherent();
      acq_case list [$];
      int      cycles [$];

      list = '{load_case("coherent1"), load_case("coherent64")};
      if (list[0] != null)
        check(list[0].coh_log2 == 0, "case coherent1 has COH_LOG2 other than 0");
      if (list[1] != null)
        check(list[1].coh_log2 == 6, "case coherent64 has COH_LOG2 other than 6");

      results.mode           = READY_RANDOM;
      results.random_percent = 70;
      run_cases(list, 1'b1, cycles);
    endtask

    // ------------------------------------------------------------------------
    // secded: error injection, correction and counts
    // ------------------------------------------------------------------------
    localparam int SINGLE_WORDS = 300;
    localparam int DOUBLE_WORDS = 20;
    localparam int ERROR_FIRST  = 64;

    function logic [31:0] inject_value(int position_a, int position_b, bit enable_a, bit enable_b);
      return {14'h0, enable_b, enable_a, 2'b00, 6'(position_b), 2'b00, 6'(position_a)};
    endfunction

    task expect_stored_word(int snapshot, int address, logic [38:0] stored, string what);
      logic [31:0] value;
      reg_read(snap_base(snapshot) + 16'(4 * address), value, RESP_OKAY, what);
      check(value === stored[31:0], $sformatf("%s: data 0x%08h, expected 0x%08h", what, value, stored[31:0]));
      reg_read(ADDR_SNAP_ECC, value, RESP_OKAY, what);
      check(value === {25'h0, stored[38:32]},
            $sformatf("%s: SNAP_ECC 0x%02h, expected 0x%02h", what, value, stored[38:32]));
    endtask

    // Error injection on the capture path: bit A steps through every
    // position while a capture runs. Each stored word must carry exactly the
    // flip that ERR_INJECT held when it was written, so the flipped positions
    // rise in word order, no word between two flipped words is clean, every
    // position 0 to 38 appears and positions above 38 flip no bit.
    localparam int INJECT_HOLD_CYCLES = 12;

    task check_capture_injection();
      logic [31:0] words [$];
      logic [6:0]  check_bits [$];
      int          positions [$];
      logic [31:0] value;
      logic [31:0] expected;
      logic [38:0] difference;
      longint      issued;
      longint      started;
      longint      stopped;
      longint      first;
      real         period;
      int          word_count;
      int          position;
      int          first_error;
      int          last_error;
      int          unordered;
      int          clean_inside;
      int          missing;
      bit          found;
      bit          seen [39];

      period           = fe.period_ns;
      fe.period_ns     = 1.3;
      fe.valid_percent = 100;
      restart_samples(PATTERN_HASH);
      fe.drive_samples = 1'b1;
      reg_write(ADDR_ERR_INJECT, 32'h0);
      // The run level rises only after the start is accepted, so no sample
      // offered before the write is issued can be captured
      issued = fe.sample_count;
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, started, "capture start for error injection");
      wait_samples(started + 64, 4000, "clean words before error injection");
      for (int p = 0; p < 39; p++) begin
        reg_write(ADDR_ERR_INJECT, inject_value(p, 0, 1'b1, 1'b0));
        wait_core_cycles(INJECT_HOLD_CYCLES);
      end
      reg_write(ADDR_ERR_INJECT, inject_value(39, 0, 1'b1, 1'b0));
      wait_core_cycles(INJECT_HOLD_CYCLES);
      // Held longer, so that clean words follow the last flipped word within
      // the words read back
      reg_write(ADDR_ERR_INJECT, inject_value(63, 0, 1'b1, 1'b0));
      wait_core_cycles(8 * INJECT_HOLD_CYCLES);
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, stopped, "capture stop after error injection");
      reg_write(ADDR_ERR_INJECT, 32'h0);
      fe.drive_samples = 1'b0;
      fe.period_ns     = period;

      // Words whose samples all left the FIFO before the stop: the first
      // sample lies within 32 of the start, and the last three words offered
      // may still be in the FIFO or the packer
      word_count = int'((stopped - started - 32) / 8) - 3;
      check(word_count > 41, $sformatf("injection capture: only %0d words captured", word_count));
      if (word_count <= 41)
        return;
      for (int a = 0; a < word_count; a++) begin
        reg_read(snap_base(1) + 16'(4 * a), value, RESP_OKAY, "word captured with error injection");
        words.push_back(value);
        reg_read(ADDR_SNAP_ECC, value, RESP_OKAY, "SNAP_ECC of a word captured with error injection");
        check_bits.push_back(value[6:0]);
      end

      found = 1'b0;
      first = issued;
      for (longint start = issued; start <= started + 32 && !found; start++) begin
        for (int k = 0; k < 8; k++)
          expected[4 * k +: 4] = pattern_sample(PATTERN_HASH, start + longint'(k));
        if (secded_encode(expected) === {check_bits[0], words[0]}) begin
          found = 1'b1;
          first = start;
        end
      end
      check(found, $sformatf("injection capture: first word 0x%08h is not a clean word of the samples from %0d to %0d",
                             words[0], issued, started + 32));
      if (!found)
        return;

      // Flipped position of each word: -1 for none, 39 for more than one bit
      foreach (seen[p])
        seen[p] = 1'b0;
      first_error = -1;
      last_error  = -1;
      for (int a = 0; a < word_count; a++) begin
        for (int k = 0; k < 8; k++)
          expected[4 * k +: 4] = pattern_sample(PATTERN_HASH, first + 8 * longint'(a) + longint'(k));
        difference = {check_bits[a], words[a]} ^ secded_encode(expected);
        position   = 39;
        if (difference === 39'h0) begin
          position = -1;
        end else if (!$isunknown(difference) && $onehot(difference)) begin
          for (int p = 0; p < 39; p++)
            if (difference[p])
              position = p;
          seen[position] = 1'b1;
          if (first_error < 0)
            first_error = a;
          last_error = a;
        end
        check(position != 39, $sformatf("injection capture: word %0d differs in bits 0x%010h, not in one known bit",
                                        a, difference));
        positions.push_back(position);
      end

      unordered    = 0;
      clean_inside = 0;
      for (int a = first_error + 1; a <= last_error && first_error >= 0; a++) begin
        if (positions[a] < 0)
          clean_inside++;
        else if (positions[a] < positions[a - 1])
          unordered++;
      end
      missing = 0;
      foreach (seen[p])
        if (!seen[p])
          missing++;
      check(unordered == 0, $sformatf("injection capture: %0d words flip a lower position than the word before",
                                      unordered));
      check(clean_inside == 0, $sformatf("injection capture: %0d clean words between flipped words, with bit A enabled",
                                         clean_inside));
      check(missing == 0, $sformatf("injection capture: %0d of the 39 positions never flipped", missing));
      foreach (seen[p])
        if (!seen[p])
          $display("BENCH FAIL: [%0t] %s: injection capture: no word flipped at bit %0d", $realtime, test_name, p);
      check(last_error >= 0 && last_error < word_count - 1,
            $sformatf("injection capture: no clean word after the last flipped word %0d of %0d (positions 39 and 63)",
                      last_error, word_count));
      $display("[%0t] injection capture: %0d words from sample %0d, flipped words %0d to %0d",
               $realtime, word_count, first, first_error, last_error);
      if (last_error >= 0)
        $display("[%0t] injection capture: last flipped word at bit %0d", $realtime, positions[last_error]);
    endtask

    task test_secded();
      acq_case     dwell_case;
      logic [31:0] data;
      logic [38:0] stored;
      int          position_a;
      int          position_b;
      int          address;
      realtime     started;
      realtime     done;
      bit          seen;

      dwell_case = load_case("short");
      if (dwell_case == null)
        return;
      check(dwell_case.passes == 1, "case short must have one pass for the error counts");
      load_case_into(dwell_case, 0);
      check_capture_injection();

      // Clean words and their check bits
      for (int k = 0; k < 8; k++) begin
        data = $urandom;
        reg_write(snap_base(1) + 16'(4 * k), data);
        expect_stored_word(1, k, secded_encode(data), "clean word");
      end

      // Single errors at every position, read back raw
      for (int position = 0; position < 39; position++) begin
        reg_write(ADDR_ERR_INJECT, inject_value(position, 0, 1'b1, 1'b0));
        data = $urandom;
        reg_write(snap_base(1) + 16'(4 * (100 + position)), data);
        stored = secded_encode(data) ^ (39'h1 << position);
        expect_stored_word(1, 100 + position, stored, $sformatf("single error at bit %0d", position));
      end

      // Double errors, and bit B alone
      for (int k = 0; k < 12; k++) begin
        position_a = int'($urandom_range(38, 0));
        position_b = (position_a + 1 + int'($urandom_range(37, 0))) % 39;
        reg_write(ADDR_ERR_INJECT, inject_value(position_a, position_b, 1'b1, 1'b1));
        expect_register(ADDR_ERR_INJECT, inject_value(position_a, position_b, 1'b1, 1'b1), 32'hFFFF_FFFF,
                        "ERR_INJECT read-back");
        data = $urandom;
        reg_write(snap_base(1) + 16'(4 * (200 + k)), data);
        stored = secded_encode(data) ^ (39'h1 << position_a) ^ (39'h1 << position_b);
        expect_stored_word(1, 200 + k, stored, $sformatf("double error at bits %0d and %0d", position_a, position_b));
      end
      reg_write(ADDR_ERR_INJECT, inject_value(0, 37, 1'b0, 1'b1));
      data = $urandom;
      reg_write(snap_base(1) + 16'(4 * 230), data);
      expect_stored_word(1, 230, secded_encode(data) ^ (39'h1 << 37), "bit B alone at 37");
      reg_write(ADDR_ERR_INJECT, 32'hFFFF_FFFF);
      expect_register(ADDR_ERR_INJECT, 32'h0003_3F3F, 32'hFFFF_FFFF, "ERR_INJECT unused bits");

      // Errors in the dwell's snapshot: singles anywhere, doubles in check bits
      // only, so the corrected data and hence the records stay the model's
      for (int position = 0; position < 39; position++) begin
        reg_write(ADDR_ERR_INJECT, inject_value(position, 0, 1'b1, 1'b0));
        for (int k = position; k < SINGLE_WORDS; k += 39) begin
          address = ERROR_FIRST + k;
          reg_write(snap_base(0) + 16'(4 * address), dwell_case.snapshot[address]);
          snap_known[0][address] = 1'b0;
        end
      end
      for (int k = 0; k < DOUBLE_WORDS; k++) begin
        position_a = 32 + (k % 7);
        position_b = 32 + ((k % 7) + 1 + (k / 7) % 6) % 7;
        reg_write(ADDR_ERR_INJECT, inject_value(position_a, position_b, 1'b1, 1'b1));
        address = ERROR_FIRST + SINGLE_WORDS + k;
        reg_write(snap_base(0) + 16'(4 * address), dwell_case.snapshot[address]);
        snap_known[0][address] = 1'b0;
        if (k < 3)
          expect_stored_word(0, address,
                             secded_encode(dwell_case.snapshot[address]) ^ (39'h1 << position_a) ^ (39'h1 << position_b),
                             "double error in check bits");
      end
      reg_write(ADDR_ERR_INJECT, 32'h0);
      expect_stored_word(0, ERROR_FIRST + 5,
                         secded_encode(dwell_case.snapshot[ERROR_FIRST + 5]) ^ (39'h1 << 5), "single error at bit 5");

      // Dwell over the damaged snapshot
      clear_interrupts();
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
      start_dwell(0, 0, started);
      wait_irq(dwell_timeout(dwell_case), "DWELL_DONE with ECC errors", done, seen);
      if (!seen)
        return;
      check_records(dwell_case, 0, 0, dwell_count, SINGLE_WORDS, DOUBLE_WORDS);
      check_noncoherent(dwell_case);
      expect_register(ADDR_ECC_COUNT, {16'(DOUBLE_WORDS), 16'(SINGLE_WORDS)}, 32'hFFFF_FFFF, "ECC_COUNT");
      expect_register(ADDR_IRQ_STATUS, (32'h1 << IRQ_ECC_SINGLE) | (32'h1 << IRQ_ECC_DOUBLE),
                      (32'h1 << IRQ_ECC_SINGLE) | (32'h1 << IRQ_ECC_DOUBLE), "ECC interrupts");

      reg_write(ADDR_IRQ_STATUS, 32'h3);
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_ECC_SINGLE);
      expect_irq(1'b1, "with ECC_SINGLE set and enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_ECC_SINGLE);
      expect_irq(1'b0, "after ECC_SINGLE was cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_ECC_DOUBLE);
      expect_irq(1'b1, "with ECC_DOUBLE set and enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_ECC_DOUBLE);
      expect_irq(1'b0, "after ECC_DOUBLE was cleared");

      // Clean start clears the counts; reset then ends the dwell
      load_snapshot(dwell_case, 0);
      start_dwell(0, 0, started);
      expect_register(ADDR_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT cleared by the start");
      apply_reset(4);
    endtask

    // ------------------------------------------------------------------------
    // axi: response rules, access rules, interrupts
    // ------------------------------------------------------------------------
    task test_axi();
      acq_case     dwell_case;
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0]  responses [$];
      realtime     times [$];
      logic [15:0] unmapped [$];
      logic [15:0] read_only [$];
      logic [31:0] bad_config [$];
      logic [15:0] bad_address [$];
      logic [15:0] limit_address [$];
      logic [31:0] limit_value [$];
      longint      ignored;
      int          wrong;

      // Reset values
      expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
      expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
      expect_register(ADDR_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT reset value");
      expect_register(ADDR_SNAP_ECC, 32'h0, 32'hFFFF_FFFF, "SNAP_ECC reset value");
      expect_register(ADDR_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT reset value");
      expect_register(ADDR_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, "DWELL_COUNT reset value");
      for (int i = 0; i < CONFIG_COUNT; i++)
        expect_register(CONFIG_ADDRESS[i], CONFIG_RESET[i], 32'hFFFF_FFFF, "reset value");
      expect_register(ADDR_DWELL_START, 32'h0, 32'hFFFF_FFFF, "DWELL_START reads 0");
      expect_register(ADDR_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE reads 0");

      // Writable fields and unused bits
      for (int i = 0; i < CONFIG_COUNT; i++) begin
        reg_write(CONFIG_ADDRESS[i], 32'hFFFF_FFFF);
        expect_register(CONFIG_ADDRESS[i], CONFIG_MASK[i], 32'hFFFF_FFFF, "all ones written");
        value = $urandom;
        reg_write(CONFIG_ADDRESS[i], value);
        expect_register(CONFIG_ADDRESS[i], value & CONFIG_MASK[i], 32'hFFFF_FFFF, "random value written");
        reg_write(CONFIG_ADDRESS[i], CONFIG_RESET[i]);
      end
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(ADDR_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE unused bits");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // A write waits for both channels
      axi.write(ADDR_DOPPLER_STEP, 32'h1234_5678, 4'hF, write_response, 0, 4);
      check(write_response === RESP_OKAY, "write with WVALID four cycles after AWVALID");
      axi.write(ADDR_DOPPLER_START, 32'h8765_4321, 4'hF, write_response, 5, 0);
      check(write_response === RESP_OKAY, "write with AWVALID five cycles after WVALID");
      expect_register(ADDR_DOPPLER_STEP, 32'h1234_5678, 32'hFFFF_FFFF, "write with late WVALID");
      expect_register(ADDR_DOPPLER_START, 32'h8765_4321, 32'hFFFF_FFFF, "write with late AWVALID");

      // A read waiting with a write is served after it
      fork
        axi.write(ADDR_CODE_START, 32'h0123_4567, 4'hF, write_response);
        axi.read(ADDR_CODE_START, value, read_response);
      join
      check(write_response === RESP_OKAY && read_response === RESP_OKAY && value === 32'h0123_4567,
            $sformatf("simultaneous write and read of CODE_START: %s/%s, read 0x%08h",
                      response_name(write_response), response_name(read_response), value));
      reg_write(ADDR_CODE_START, 32'h0);
      reg_write(ADDR_DOPPLER_STEP, 32'h0);
      reg_write(ADDR_DOPPLER_START, 32'h0);

      // Random response-channel back-pressure from here on
      axi.ready_delay_max = 3;

      // Unmapped addresses
      unmapped = '{16'h004C, 16'h0050, 16'h0100, 16'h1000, 16'h1FFC, 16'h3000, 16'h3FFC,
                   16'hA000, 16'hBFFC, 16'hC000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value, RESP_DECERR, "unmapped");
        reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR, "unmapped");
      end

      // Read-only registers and windows
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SNAP_ECC, ADDR_ECC_COUNT, ADDR_DWELL_COUNT,
                    BASE_NC0, 16'h8FFC, BASE_NC1, 16'h9FF0};
      foreach (read_only[i])
        reg_write(read_only[i], 32'hFFFF_FFFF, RESP_SLVERR, "read-only");
      expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after refused writes");
      expect_register(ADDR_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, "DWELL_COUNT after refused writes");
      expect_register(ADDR_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after refused writes");
      expect_register(ADDR_SNAP_ECC, 32'h0, 32'hFFFF_FFFF, "SNAP_ECC after refused writes");
      reg_read(BASE_REP0, value, RESP_SLVERR, "replica window read");
      reg_read(BASE_REP0 + 16'h4, value, RESP_SLVERR, "replica window read");
      reg_read(BASE_REP1 + 16'h7FC, value, RESP_SLVERR, "replica window read");

      // Byte strobes other than 4'hF
      reg_write_strobe(ADDR_DWELL_MODE, 32'h0000_0F17, 4'h1, RESP_SLVERR, "DWELL_MODE");
      reg_write_strobe(ADDR_DWELL_MODE, 32'h0000_0F17, 4'h7, RESP_SLVERR, "DWELL_MODE");
      reg_write_strobe(ADDR_DWELL_MODE, 32'h0000_0F17, 4'h0, RESP_SLVERR, "DWELL_MODE");
      expect_register(ADDR_DWELL_MODE, 32'h0, 32'hFFFF_FFFF, "DWELL_MODE after refused strobes");
      reg_write(snap_base(1) + 16'h40, 32'hCAFE_0001);
      reg_write_strobe(snap_base(1) + 16'h40, 32'h1111_1111, 4'hE, RESP_SLVERR, "snapshot word");
      expect_register(snap_base(1) + 16'h40, 32'hCAFE_0001, 32'hFFFF_FFFF, "snapshot word after a refused strobe");
      reg_write_strobe(BASE_REP0, 32'h0, 4'h3, RESP_SLVERR, "replica low half");
      reg_write_strobe(ADDR_DWELL_START, 32'h0, 4'h1, RESP_SLVERR, "DWELL_START");
      expect_register(ADDR_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, "no dwell from a refused start");

      // Capture command codes
      reg_write(ADDR_CAPTURE, 32'h0, RESP_SLVERR, "capture code 0");
      reg_write(ADDR_CAPTURE, 32'h3, RESP_SLVERR, "capture code 3");
      reg_write(ADDR_CAPTURE, CAPTURE_CODE_STOP, RESP_OKAY, "capture stop while idle");

      // Back-to-back snapshot writes, each read back
      addresses.delete();
      values.delete();
      for (int a = 0; a < 64; a++) begin
        addresses.push_back(snap_base(1) + 16'(4 * (512 + a)));
        values.push_back($urandom);
      end
      addresses.push_back(ADDR_CODE_RATE);
      values.push_back(32'h0002_0000);
      addresses.push_back(snap_base(0) + 16'(4 * 1000));
      values.push_back(32'h5A5A_A5A5);
      axi.write_sequence(addresses, values, responses, times);
      check_sequence(responses, addresses.size(), RESP_OKAY, "back-to-back writes");
      wrong = 0;
      for (int a = 0; a < 64; a++) begin
        reg_read(addresses[a], value);
        if (value !== values[a])
          wrong++;
      end
      check(wrong == 0, $sformatf("back-to-back snapshot writes: %0d of 64 words differ", wrong));
      expect_register(ADDR_CODE_RATE, 32'h0002_0000, 32'hFFFF_FFFF, "register after back-to-back writes");
      expect_register(snap_base(0) + 16'(4 * 1000), 32'h5A5A_A5A5, 32'hFFFF_FFFF, "snapshot 0 after back-to-back writes");
      forget_memories();

      // Invalid configurations
      dwell_case = load_case("short");
      if (dwell_case == null)
        return;
      bad_address = '{ADDR_PASSES, ADDR_PASSES, ADDR_CODE_STEPS, ADDR_CODE_LENGTH, ADDR_CODE_LENGTH,
                      ADDR_CODE_START, ADDR_CODE_RATE, ADDR_LANE_SPACING, ADDR_DWELL_MODE};
      bad_config  = '{32'h0, 32'(max_passes() + 1), 32'h0, 32'd63, 32'd4097,
                      32'h3FF0_0000, 32'h0004_0001, 32'h0010_0001, 32'h7};
      foreach (bad_address[i]) begin
        write_configuration(dwell_case);
        if (bad_address[i] == ADDR_CODE_START)
          reg_write(ADDR_CODE_LENGTH, 32'd1023);
        reg_write(bad_address[i], bad_config[i]);
        reg_write(ADDR_DWELL_START, 32'h0, RESP_SLVERR,
                  $sformatf("start with 0x%04h = 0x%08h", bad_address[i], bad_config[i]));
      end
      expect_register(ADDR_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, "no dwell from invalid configurations");
      expect_status(32'h0, 32'h3, "idle after refused starts");

      // Limits of the valid range are accepted; reset ends each dwell
      limit_address = '{ADDR_PASSES, ADDR_CODE_LENGTH, ADDR_CODE_LENGTH, ADDR_CODE_START,
                        ADDR_CODE_RATE, ADDR_LANE_SPACING, ADDR_DWELL_MODE};
      limit_value   = '{32'(max_passes()), 32'd64, 32'd4096, 32'h3FE0_0000,
                        32'h0004_0000, 32'h0010_0000, 32'h0000_0F16};
      foreach (limit_address[i]) begin
        write_configuration(dwell_case);
        if (limit_address[i] == ADDR_CODE_LENGTH)
          reg_write(ADDR_CODE_START, 32'h0000_0000);
        reg_write(limit_address[i], limit_value[i]);
        reg_write(ADDR_DWELL_START, 32'h0, RESP_OKAY,
                  $sformatf("start with 0x%04h = 0x%08h", limit_address[i], limit_value[i]));
        expect_status(32'h1, 32'h1, "busy after a start at a limit");
        apply_reset(4);
      end

      // Capture target rules, with the front end stopped so it stays active
      fe.running = 1'b0;
      wait_core_cycles(200);
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, ignored, "capture start into snapshot 1");
      expect_status((32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_CAPTURE_TARGET),
                    (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_CAPTURE_TARGET), "capture into snapshot 1");
      reg_read(snap_base(1), value, RESP_SLVERR, "snapshot 1 during its capture");
      reg_write(snap_base(1), 32'h0, RESP_SLVERR, "snapshot 1 during its capture");
      reg_read(snap_base(0) + 16'(4 * 1000), value, RESP_OKAY, "snapshot 0 during a capture into 1");
      reg_write(ADDR_CAPTURE, CAPTURE_CODE_START, RESP_SLVERR, "capture start while a capture runs");
      write_configuration(dwell_case);
      reg_write(ADDR_DWELL_START, 32'h1, RESP_SLVERR, "dwell on snapshot 1 during its capture");
      reg_write(ADDR_CAPTURE, CAPTURE_CODE_STOP, RESP_OKAY, "capture stop");
      expect_status(32'h0, (32'h1 << STATUS_CAPTURE_ACTIVE) | (32'h1 << STATUS_SNAP1_VALID), "capture stopped");
      reg_write(snap_base(1), 32'h0, RESP_OKAY, "snapshot 1 after the stop");
      fe.running = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // backpressure: results held longer than a pass while the next dwell waits
    // ------------------------------------------------------------------------
    task test_backpressure();
      acq_case     first;
      acq_case     second;
      logic [31:0] value;
      realtime     started;
      realtime     done;
      realtime     hold_start;
      bit          seen;
      longint      ignored;
      int          first_number;
      int          pair;

      first = load_case("short");
      second = load_case("short2");
      if (first == null || second == null)
        return;

      load_case_into(first, 0);
      clear_interrupts();
      results.mode         = READY_LIMIT;
      results.accept_limit = 3;
      start_dwell(0, 0, started);
      first_number = dwell_count;

      // Access rules while busy
      reg_write(ADDR_DWELL_START, 32'h2, RESP_SLVERR, "start while busy");
      reg_read(snap_base(0), value, RESP_SLVERR, "dwell's snapshot while busy");
      reg_write(snap_base(0), 32'h0, RESP_SLVERR, "dwell's snapshot while busy");
      reg_read(snap_base(1), value, RESP_OKAY, "other snapshot while busy");
      reg_write(snap_base(1), 32'h0, RESP_OKAY, "other snapshot while busy");
      snap_known[1][0] = 1'b0;
      reg_write(BASE_REP0 + 16'h8, 32'hFFFF_FFFF, RESP_SLVERR, "dwell's replica bank while busy");
      reg_write(BASE_REP0 + 16'hC, 32'hFFFF_FFFF, RESP_SLVERR, "dwell's replica bank while busy");
      reg_write(BASE_REP1 + 16'h8, 32'h0, RESP_OKAY, "other replica bank while busy");
      reg_write(BASE_REP1 + 16'hC, 32'h0, RESP_OKAY, "other replica bank while busy");
      rep_known[1][1] = 1'b0;
      reg_read(BASE_NC0, value, RESP_SLVERR, "NC0 while busy");
      reg_read(BASE_NC1 + 16'h10, value, RESP_SLVERR, "NC1 while busy");
      reg_write(ADDR_CAPTURE, CAPTURE_CODE_START, RESP_SLVERR, "capture into the dwell's snapshot");
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, ignored, "capture into the other snapshot");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "capture stop");
      reg_write(ADDR_PASSES, 32'h2, RESP_OKAY, "configuration write while busy");

      // DWELL_DONE with the interrupt masked, then enabled
      wait_irq_status(IRQ_DWELL_DONE, dwell_timeout(first), "DWELL_DONE");
      check(bus.cb.irq == 1'b0, "irq high with IRQ_ENABLE clear");
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
      expect_irq(1'b1, "with DWELL_DONE set and enabled");
      wait_records(3, 2000, "first three records");

      // Access rules with results pending
      expect_status(32'h1 << STATUS_RESULTS_PENDING, 32'h3, "results pending");
      reg_read(BASE_NC0, value, RESP_OKAY, "NC0 while results are pending");
      reg_read(snap_base(0), value, RESP_OKAY, "snapshot 0 after the dwell");

      // Write-one-to-clear
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h3F, "IRQ_STATUS after writing zero");
      reg_write(ADDR_IRQ_STATUS, 32'h3E);
      expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h3F, "IRQ_STATUS after clearing other bits");
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS after clearing DWELL_DONE");
      expect_irq(1'b0, "after DWELL_DONE was cleared");

      // Next dwell requested while the stream is held
      pair = (missing_words(second, 0, 0) == 0) ? 0 : 1;
      load_data(second, pair);
      write_configuration(second);
      hold_start = $realtime;
      while (($realtime - hold_start) / clocks.core_period_ns < real'(pass_length() + 1000)) begin
        reg_write(ADDR_DWELL_START, {30'h0, pair[0], pair[0]}, RESP_SLVERR, "start while results are pending");
        expect_status(32'h1 << STATUS_RESULTS_PENDING, 32'h3, "results pending under back-pressure");
        check(results.cb.res_valid == 1'b1, "res_valid low while the fourth record waits");
        wait_core_cycles(3000);
      end
      check(results.records.size() == 3,
            $sformatf("%0d records accepted while res_ready was held low", results.records.size()));
      expect_register(ADDR_DWELL_COUNT, 32'(first_number), 32'hFF, "DWELL_COUNT after refused starts");

      // Release; the refused writes changed nothing in the records
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_RESULTS_SENT);
      results.mode           = READY_RANDOM;
      results.random_percent = 50;
      check_records(first, 0, 0, first_number);
      expect_irq(1'b1, "with RESULTS_SENT set and enabled");
      expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h3F, "RESULTS_SENT");
      expect_status(32'h0, 32'h3, "idle after the results");

      // Next dwell started on RESULTS_SENT
      clear_interrupts();
      expect_irq(1'b0, "after RESULTS_SENT was cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
      start_dwell(pair, pair, started);
      wait_irq(dwell_timeout(second), "DWELL_DONE of the second dwell", done, seen);
      if (!seen)
        return;
      check_records(second, pair, pair, dwell_count);
      check_dwell_closed("second dwell");
      check_noncoherent(second);
      clear_interrupts();
      results.mode = READY_ALWAYS;
    endtask

    // ------------------------------------------------------------------------
    // reset: reset in mid-traffic, first access after reset, missed clk_fe reset
    // ------------------------------------------------------------------------
    task expect_reset_values(string what);
      expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FDFF, {"STATUS after ", what});
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after ", what});
      expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {"IRQ_ENABLE after ", what});
      expect_register(ADDR_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, {"ERR_INJECT after ", what});
      expect_register(ADDR_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, {"ECC_COUNT after ", what});
      expect_register(ADDR_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, {"DWELL_COUNT after ", what});
      expect_register(ADDR_PASSES, 32'h1, 32'hFFFF_FFFF, {"PASSES after ", what});
      expect_register(ADDR_CODE_LENGTH, 32'd1023, 32'hFFFF_FFFF, {"CODE_LENGTH after ", what});
      expect_register(ADDR_LANE_SPACING, 32'h0008_0000, 32'hFFFF_FFFF, {"LANE_SPACING after ", what});
    endtask

    task test_reset();
      acq_case     one_pass;
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      realtime     started;
      realtime     done;
      bit          seen;
      longint      capture_started;
      longint      ignored;
      int          done_cycles;

      one_pass = load_case("short");
      if (one_pass == null)
        return;

      // Reset in the middle of a dwell with a write in flight
      load_case_into(one_pass, 0);
      clear_interrupts();
      start_dwell(0, 0, started);
      wait_core_cycles(pass_length() * 3 / 4);
      fork
        axi.write(snap_base(1) + 16'h50, 32'hA5A5_5A5A, 4'hF, write_response);
      join_none
      do
        @(bus.cb);
      while (!(bus.cb.awvalid && bus.cb.awready));
      clocks.rst_n <= #DRIVE_DELAY 1'b0;
      bus.abort = 1'b1;
      axi.release_bus();
      wait_cfg_cycles(5);
      bus.abort = 1'b0;

      // Write and read waiting before reset ends
      fork
        axi.write(ADDR_CODE_STEPS, 32'h5, 4'hF, write_response);
        axi.read(ADDR_CODE_STEPS, value, read_response);
        begin
          wait_cfg_cycles(4);
          clocks.rst_n <= #DRIVE_DELAY 1'b1;
        end
      join
      after_reset();
      snap_known[1][20] = 1'b0;
      check(write_response === RESP_OKAY && read_response === RESP_OKAY && value === 32'h5,
            $sformatf("access waiting through reset: %s/%s, read 0x%08h (expected 5)",
                      response_name(write_response), response_name(read_response), value));
      expect_reset_values("a reset during a dwell");
      wait_core_cycles(pass_length() + 1000 - core_cycles_between(started, $realtime));
      check(results.records.size() == 0, "records from a dwell cut by reset");

      // Reset of minimum width while results wait for res_ready
      load_case_into(one_pass, 0);
      clear_interrupts();
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
      results.mode         = READY_LIMIT;
      results.accept_limit = 3;
      start_dwell(0, 0, started);
      wait_irq(dwell_timeout(one_pass), "DWELL_DONE before the result reset", done, seen);
      wait_records(3, 2000, "records before the result reset");
      wait_core_cycles(20);
      check(results.cb.res_valid == 1'b1, "res_valid low while the fourth record waits");
      apply_reset(3);
      results.mode = READY_ALWAYS;
      wait_core_cycles(200);
      check(results.records.size() == 0 && results.cb.res_valid == 1'b0, "records offered after a reset");
      expect_reset_values("a reset during the results");

      // Reset of minimum width 27 cycles before the same dwell's DWELL_DONE,
      // while its last cells are formed: the dwell stops and no record or
      // DWELL_DONE follows the reset
      done_cycles = core_cycles_between(started, done);
      load_case_into(one_pass, 0);
      clear_interrupts();
      start_dwell(0, 0, started);
      wait_core_cycles(done_cycles - 27 - core_cycles_between(started, $realtime));
      apply_reset(3);
      wait_core_cycles(200);
      check(results.records.size() == 0 && results.cb.res_valid == 1'b0, "records offered after a reset at the dwell's end");
      expect_reset_values("a reset at the dwell's end");

      // Reset during a capture, with the front end running
      fe.period_ns     = 7.3;
      fe.valid_percent = 100;
      restart_samples(PATTERN_COUNT_UPPER);
      fe.drive_samples = 1'b1;
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, capture_started, "capture before a reset");
      wait_samples(capture_started + 100, 10000, "capture before a reset");
      apply_reset(20);
      expect_reset_values("a reset during a capture");
      wait_core_cycles(100);
      expect_status(32'h0, 32'h1 << STATUS_FE_RUNNING, "front end stopped after a reset during a capture");

      // Reset with clk_fe stopped: its domain keeps its FIFO entries
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, capture_started, "capture before a missed reset");
      wait_samples(capture_started + 100, 10000, "capture before a missed reset");
      fe.pattern = PATTERN_MARK;
      wait_core_cycles(20);
      fe.running = 1'b0;
      wait_core_cycles(20);
      apply_reset(8);
      expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FCFF, "STATUS after a reset that clk_fe missed");
      fe.running = 1'b1;
      wait_core_cycles(100);
      capture_command(CAPTURE_CODE_START | 32'h10, RESP_OKAY, ignored, "capture after a missed reset");
      restart_samples(PATTERN_COUNT);
      wait_samples(300, 10000, "capture after a missed reset");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "capture stop");
      check_captured_words(1, 32, PATTERN_COUNT, 0, 24, "capture after a missed reset");
      fe.drive_samples = 1'b0;
      fe.period_ns     = 61.095;

      // Complete dwell after all that, on the data loaded before the resets
      run_case(one_pass, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // dwell2: two dwells back to back, second loaded during the first
    // ------------------------------------------------------------------------
    task test_dwell2();
      acq_case first;
      acq_case second;
      realtime started;
      realtime done;
      bit      seen;
      int      first_number;

      first = load_case("workload");
      second = load_case("second");
      if (first == null || second == null)
        return;

      load_case_into(first, 0);
      clear_interrupts();
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_DWELL_DONE);
      start_dwell(0, 0, started);
      first_number = dwell_count;

      // The second's configuration replaces the first's registers while it
      // runs, and its data go into the idle snapshot and bank
      write_configuration(second);
      expect_status(32'h1, 32'h1, "first dwell busy while the next configuration is written");
      load_data(second, 1);

      wait_irq(dwell_timeout(first), "DWELL_DONE of the first dwell", done, seen);
      if (!seen)
        return;
      check_records(first, 0, 0, first_number);
      check_dwell_closed("first dwell");
      check_noncoherent(first);
      clear_interrupts();

      start_dwell(1, 1, started);
      wait_irq(dwell_timeout(second), "DWELL_DONE of the second dwell", done, seen);
      if (!seen)
        return;
      check_records(second, 1, 1, dwell_count);
      check_dwell_closed("second dwell");
      check_noncoherent(second);
      clear_interrupts();
    endtask

    // ------------------------------------------------------------------------
    // fe_reset: clk_fe logic that misses its reset or takes it late
    // ------------------------------------------------------------------------
    // Not a sign-off run: it needs tests/fe_reset_probe.sv bound into the
    // bench and a random two-state start of the design, which
    // tests/fe_reset.sh gives. +form=NAME selects the case; +seed=N draws its
    // settings:
    //   power_up_clock_at_reset
    //       the clk_fe side is not reset: clk_fe is stopped through a reset of
    //       6 to 26 ns from time 0 and starts at its end; CAPTURE is written
    //       in the first clk_cfg cycle after reset
    //   power_up_clock_after_start
    //       the same, with clk_fe started 2 us after the capture start
    //   power_up_clock_before_start
    //       the same, with clk_fe started at the end of the reset and running
    //       200 periods before the capture start
    //   sync_asserted_clock_at_reset, sync_asserted_clock_after_start
    //       as the power_up forms, with stage0, stage1 or both of the clk_fe
    //       reset synchronizer 0 at time 0, so that the clk_fe side is reset
    //       by its first edges
    //   reset_across_edge
    //       all three domains reset by a long reset; a capture of 50 to 550
    //       samples is stopped, then rst_n is low for 6 to 10 ns across one
    //       rising clk_fe edge, and CAPTURE is written in the first clk_cfg
    //       cycle after it
    //   reset_across_edge_clock_stopped
    //       the same, with clk_fe stopped after that edge and started again
    //       2 to 22 us after the capture start
    // clk_fe runs at 61.095 ns with fe_valid high at every edge. The capture's
    // run level must rise, not before clk_fe runs again where it was stopped;
    // the snapshot must hold consecutive samples from one of the first five
    // offered after that rise; STATUS.OVERRUN and IRQ_STATUS.OVERRUN must be
    // 0 after the capture is stopped.
    typedef enum int {
      FE_CLOCK_AT_RESET,
      FE_CLOCK_AFTER_START,
      FE_CLOCK_BEFORE_START
    } fe_clock_start_t;

    localparam int      FE_RESET_WORDS  = 24;
    localparam int      FE_RESET_WINDOW = 4;
    localparam realtime FE_RESET_RUN_NS = 10000.0;

    function logic [31:0] hash_word(longint first_sample);
      logic [31:0] word;
      for (int k = 0; k < 8; k++)
        word[4 * k +: 4] = pattern_sample(PATTERN_HASH, first_sample + longint'(k));
      return word;
    endfunction

    // Asks the probe at time 0 to set the clk_fe synchronizer stages that
    // clear selects to 0
    task fe_reset_connect(input bit [1:0] clear, output bit connected);
      fe.fe_sync_clear   = clear;
      fe.fe_sync_request = 1'b1;
      for (int step = 0; step < 100 && !(fe.probe_bound && fe.fe_sync_done); step++)
        #0.001;
      connected = fe.probe_bound && fe.fe_sync_done;
      check(connected, "no answer from the probe of the capture run level and the clk_fe reset synchronizer: tests/fe_reset_probe.sv is not bound into the bench");
    endtask

    // Capture started into snapshot target; restart_edge is the first clk_fe
    // edge after clk_fe was started again, 0 where it ran. Waits for the run
    // level, lets the samples of FE_RESET_WORDS words pass, stops the capture
    // and checks the words and the overrun flags.
    task fe_reset_capture(input int target, input realtime restart_edge);
      logic [31:0] words [$];
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] irq_status;
      logic [31:0] expected;
      longint      lowest;
      longint      highest;
      longint      last_sample;
      longint      first;
      longint      origin;
      longint      ignored;
      string       source;
      bit          risen;
      bit          found;
      int          failures_before;
      int          differing;
      int          aligned;
      int          wrong;

      failures_before = failures;
      if (restart_edge > 0)
        check(fe.run_rise_count < 0,
              $sformatf("snapshot %0d: run level rose at %0t while clk_fe was stopped (its first edge after the restart at %0t); the capture must stay in FLUSH until clk_fe runs",
                        target, fe.run_rise_time, restart_edge));
      wait_run_rise(FE_RESET_RUN_NS, risen);
      if (!risen) begin
        reg_read(ADDR_STATUS, status, RESP_OKAY, "STATUS with the run level low");
        fail($sformatf("snapshot %0d: run level still low %0.0f ns after the capture start with clk_fe running: the capture does not leave FLUSH (STATUS 0x%08h)",
                       target, FE_RESET_RUN_NS, status));
        return;
      end
      check(fe.run_quiet_cycles >= 4,
            $sformatf("snapshot %0d: run level rose at %0t after %0d clk_core cycles in FLUSH with the third flush answer in and the FIFO empty and stopped; the capture leaves FLUSH only after four",
                      target, fe.run_rise_time, fe.run_quiet_cycles));

      // Sample lowest is on the pins at the first clk_fe edge after the rise
      lowest      = (fe.run_rise_count > 0) ? fe.run_rise_count - 1 : 0;
      highest     = lowest + FE_RESET_WINDOW;
      last_sample = highest + 8 * FE_RESET_WORDS + 24;
      wait_samples(last_sample, int'(real'(last_sample - fe.sample_count) * fe.period_ns * 1.5 / clocks.core_period_ns) + 2000,
                   "samples of the capture");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "capture stop");
      reg_read(ADDR_STATUS, status, RESP_OKAY, "STATUS after the capture");
      reg_read(ADDR_IRQ_STATUS, irq_status, RESP_OKAY, "IRQ_STATUS after the capture");
      check(status[STATUS_OVERRUN] == 1'b0 && irq_status[IRQ_OVERRUN] == 1'b0,
            $sformatf("snapshot %0d: STATUS.OVERRUN %0d and IRQ_STATUS.OVERRUN %0d after the capture, expected 0 and 0 (STATUS 0x%08h, IRQ_STATUS 0x%08h)",
                      target, status[STATUS_OVERRUN], irq_status[IRQ_OVERRUN], status, irq_status));

      for (int a = 0; a < FE_RESET_WORDS; a++) begin
        reg_read(snap_base(target) + 16'(4 * a), value, RESP_OKAY, "captured word");
        words.push_back(value);
      end

      found   = 1'b0;
      first   = lowest;
      aligned = 0;
      for (longint start = lowest; start <= highest && !found; start++) begin
        if (hash_word(start) === words[0]) begin
          found = 1'b1;
          first = start;
        end
      end
      if (!found) begin
        // Where word 0 came from; else the first of words 1 to 4 that is
        // eight consecutive samples places the samples expected before it
        origin = -1;
        for (longint start = 0; start <= last_sample && origin < 0; start++)
          if (hash_word(start) === words[0])
            origin = start;
        if (origin >= 0) begin
          first  = origin;
          source = $sformatf("the word read holds samples %0d to %0d, offered %s the run level rose",
                             origin, origin + 7, (origin < lowest) ? "before" : "after");
        end else begin
          for (int a = 1; a <= 4 && origin < 0; a++) begin
            for (longint start = 0; start <= last_sample && origin < 0; start++) begin
              if (hash_word(start) === words[a]) begin
                origin  = start;
                aligned = a;
              end
            end
          end
          if (origin >= 0) begin
            first     = origin - 8 * aligned;
            differing = 0;
            for (int a = 0; a < aligned; a++) begin
              expected = hash_word(first + 8 * longint'(a));
              for (int k = 0; k < 8; k++)
                if (words[a][4 * k +: 4] !== expected[4 * k +: 4])
                  differing++;
            end
            source = $sformatf("word %0d holds samples %0d to %0d, and %0d of the %0d entries before it differ from the samples that precede those",
                               aligned, origin, origin + 7, differing, 8 * aligned);
          end else begin
            source = "none of words 0 to 4 is eight consecutive samples of this run";
          end
        end
        fail($sformatf("snapshot %0d word 0: read 0x%08h, expected 0x%08h (samples %0d to %0d, the first offered after the run level rose at %0t) or a start up to sample %0d; %s",
                       target, words[0], hash_word(lowest), lowest, lowest + 7, fe.run_rise_time, highest, source));
      end

      wrong = 0;
      for (int a = aligned + 1; a < FE_RESET_WORDS; a++) begin
        expected = hash_word(first + 8 * longint'(a));
        if (words[a] !== expected) begin
          wrong++;
          if (wrong <= 3)
            $display("BENCH FAIL: [%0t] %s: snapshot %0d word %0d: read 0x%08h, expected 0x%08h (samples %0d to %0d)",
                     $realtime, test_name, target, a, words[a], expected, first + 8 * a, first + 8 * a + 7);
        end
      end
      check(wrong == 0, $sformatf("snapshot %0d: %0d of words %0d to %0d are not the samples that follow word %0d (from sample %0d): samples missing or out of order",
                                  target, wrong, aligned + 1, FE_RESET_WORDS - 1, aligned, first + 8 * aligned));
      if (failures == failures_before)
        $display("[%0t] %s: snapshot %0d holds %0d words from sample %0d; the run level rose at %0t with sample %0d next at the pins; OVERRUN 0",
                 $realtime, test_name, target, FE_RESET_WORDS, first, fe.run_rise_time, lowest);
    endtask

    // Power-up with the clk_fe side not reset; clear selects the stages of
    // the clk_fe reset synchronizer set to 0 at time 0
    task fe_reset_power_up(input bit [1:0] clear, input fe_clock_start_t clock_start);
      logic [31:0] code;
      logic [1:0]  response;
      logic [1:0]  stages;
      longint      ignored;
      realtime     width;
      realtime     restart_edge;
      bit          connected;
      int          target;

      fe.period_ns     = 61.095;
      fe.running       = 1'b0;
      fe.valid_percent = 100;
      restart_samples(PATTERN_HASH);
      fe.drive_samples = 1'b1;
      fe_reset_connect(clear, connected);
      if (!connected)
        return;

      stages = fe.fe_sync_power_up & ~clear;
      $display("[%0t] %s: clk_fe reset synchronizer at power-up stage1 %b stage0 %b, after the deposit stage1 %b stage0 %b; run level %b",
               $realtime, test_name, fe.fe_sync_power_up[1], fe.fe_sync_power_up[0],
               fe.fe_sync_stages[1], fe.fe_sync_stages[0], fe.capture_run);
      check(!$isunknown(fe.fe_sync_power_up) && !$isunknown(fe.capture_run),
            "the clk_fe reset synchronizer or the run level is X at power-up: the design did not start from a random two-state start");
      check(fe.fe_sync_stages === stages,
            $sformatf("clk_fe reset synchronizer stage1 %b stage0 %b after the deposit, expected %b %b",
                      fe.fe_sync_stages[1], fe.fe_sync_stages[0], stages[1], stages[0]));

      width  = real'($urandom_range(25, 6)) + 0.25;
      target = $urandom_range(1, 0);
      code   = CAPTURE_CODE_START | (32'(target) << 4);
      $display("[%0t] %s: rst_n low for %0.2f ns from time 0, CAPTURE 0x%02h", $realtime, test_name, width, code);

      #(width - $realtime);
      check(fe.fe_sync_stages === stages,
            $sformatf("clk_fe reset synchronizer stage1 %b stage0 %b at the end of the reset, expected %b %b with clk_fe stopped",
                      fe.fe_sync_stages[1], fe.fe_sync_stages[0], stages[1], stages[0]));
      fe.run_rise_count = -1;
      if (clock_start != FE_CLOCK_AFTER_START) begin
        fe.offer_first_sample();
        fe.running = 1'b1;
      end
      if (clock_start == FE_CLOCK_BEFORE_START) begin
        clocks.set_reset(1'b1);
        after_reset();
        repeat (200) @(posedge fe.clk_fe);
        @(bus.cb);
        capture_command(code, RESP_OKAY, ignored, "capture start after 200 clk_fe periods");
      end else begin
        release_reset_with_write(ADDR_CAPTURE, code, response, "capture start");
      end

      restart_edge = 0;
      if (clock_start == FE_CLOCK_AFTER_START) begin
        #2000.0;
        fe.offer_first_sample();
        fe.running = 1'b1;
        @(posedge fe.clk_fe);
        restart_edge = $realtime;
      end
      fe_reset_capture(target, restart_edge);
    endtask

    // A reset pulse across one rising clk_fe edge after a stopped capture
    task fe_reset_across_edge(input bit stop_clock);
      logic [31:0] code;
      logic [1:0]  response;
      longint      started;
      longint      ignored;
      realtime     before_edge;
      realtime     after_edge;
      realtime     edge0;
      realtime     restart_delay;
      realtime     restart_edge;
      bit          connected;
      int          first_target;
      int          length;
      int          target;

      fe.period_ns     = 61.095;
      fe.valid_percent = 100;
      restart_samples(PATTERN_HASH);
      fe.drive_samples = 1'b1;
      fe.running       = 1'b1;
      fe_reset_connect(2'b00, connected);
      if (!connected)
        return;

      first_target  = $urandom_range(1, 0);
      length        = $urandom_range(550, 50);
      target        = $urandom_range(1, 0);
      before_edge   = real'($urandom_range(5000, 3000)) / 1000.0;
      after_edge    = real'($urandom_range(5000, 3000)) / 1000.0;
      restart_delay = real'($urandom_range(22000, 2000)) + 0.3;
      code          = CAPTURE_CODE_START | (32'(target) << 4);

      // Reset long enough for five clk_fe edges, as in the other runs
      #(5.0 * fe.period_ns + 20.0 - $realtime);
      @(bus.cb);
      clocks.rst_n <= #DRIVE_DELAY 1'b1;
      wait_cfg_cycles(4);

      capture_command(CAPTURE_CODE_START | (32'(first_target) << 4), RESP_OKAY, started,
                      "first capture");
      wait_samples(started + length, int'(real'(length) * fe.period_ns * 1.5 / clocks.core_period_ns) + 2000,
                   "first capture");
      capture_command(CAPTURE_CODE_STOP, RESP_OKAY, ignored, "first capture stop");
      repeat (4) @(posedge fe.clk_fe);

      @(negedge fe.clk_fe);
      edge0 = $realtime + fe.period_ns / 2.0;
      $display("[%0t] %s: first capture of %0d samples into snapshot %0d stopped; rst_n low from %0.3f ns before to %0.3f ns after the clk_fe edge at %0t, then CAPTURE 0x%02h%s",
               $realtime, test_name, length, first_target, before_edge, after_edge, edge0, code,
               stop_clock ? $sformatf(", clk_fe stopped after that edge until %0.1f ns after the capture start", restart_delay) : "");
      #(fe.period_ns / 2.0 - before_edge);
      clocks.set_reset(1'b0);
      #(before_edge + 1.0);
      if (stop_clock)
        fe.running = 1'b0;
      #(after_edge - 1.0);
      fe.run_rise_count = -1;
      release_reset_with_write(ADDR_CAPTURE, code, response, "capture start after the reset pulse");

      restart_edge = 0;
      if (stop_clock) begin
        #(restart_delay);
        fe.running = 1'b1;
        @(posedge fe.clk_fe);
        restart_edge = $realtime;
      end
      fe_reset_capture(target, restart_edge);
    endtask

    task test_fe_reset();
      string form;
      int    seed;

      if (!$value$plusargs("form=%s", form))
        form = "";
      if (!$value$plusargs("seed=%d", seed))
        seed = 0;
      test_name = $sformatf("fe_reset form %s seed %0d", form, seed);
      case (form)
        "power_up_clock_at_reset":         fe_reset_power_up(2'b00, FE_CLOCK_AT_RESET);
        "power_up_clock_after_start":      fe_reset_power_up(2'b00, FE_CLOCK_AFTER_START);
        "power_up_clock_before_start":     fe_reset_power_up(2'b00, FE_CLOCK_BEFORE_START);
        "sync_asserted_clock_at_reset":    fe_reset_power_up(2'($urandom_range(3, 1)), FE_CLOCK_AT_RESET);
        "sync_asserted_clock_after_start": fe_reset_power_up(2'($urandom_range(3, 1)), FE_CLOCK_AFTER_START);
        "reset_across_edge":               fe_reset_across_edge(1'b0);
        "reset_across_edge_clock_stopped": fe_reset_across_edge(1'b1);
        default:                           fail($sformatf("unknown form '%s'", form));
      endcase
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------
    task run();
      // The fe_reset run drives the clocks and the reset itself from time 0
      if (test_name == "fe_reset") begin
        test_fe_reset();
        wait_cfg_cycles(10);
        return;
      end

      // Fast front end where a run captures, the real period elsewhere; the
      // workload run loads its snapshots through the window, the others
      // capture them
      fe.period_ns  = (test_name == "capture" || test_name == "reset") ? 7.3 : 61.095;
      fe.running    = 1'b1;
      capture_loads = (test_name != "workload");

      // Reset long enough for five clk_fe edges
      #(5.0 * fe.period_ns + 20.0);
      @(bus.cb);
      clocks.rst_n <= #DRIVE_DELAY 1'b1;
      wait_cfg_cycles(4);

      read_identity();
      $display("[%0t] run %s with %0d lanes, core period %0.3f ns",
               $realtime, test_name, lanes, clocks.core_period_ns);

      case (test_name)
        "workload":     test_workload();
        "capture":      test_capture();
        "fe_real":      test_fe_real();
        "nco":          test_nco();
        "coherent":     test_coherent();
        "secded":       test_secded();
        "axi":          test_axi();
        "backpressure": test_backpressure();
        "reset":        test_reset();
        "dwell2":       test_dwell2();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cfg_cycles(10);
    endtask

    function void report();
      if (total_failures() == 0 && checks > 0) begin
        $display("%0d checks passed", checks);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures in %0d checks (axi %0d, result stream %0d)",
                 total_failures(), checks, bus.errors, results.errors);
      end
    endfunction

  endclass

endpackage
