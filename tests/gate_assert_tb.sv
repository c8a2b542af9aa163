// =============================================================================
// gate_assert_tb.sv - memory wrappers of the low-power revision behind their
//                     clock gates
// =============================================================================
// Built with ACQ_LP and one of the defines GATE_ASSERT_SRAM_2048X39,
// GATE_ASSERT_SRAM_256X64, GATE_ASSERT_SRAM_256X128 or GATE_ASSERT_RF_32X46,
// which picks the wrapper under test. +scenario=NAME picks the scenario:
//   good   random writes and reads whose gate enables equal the accesses, first
//          with test_enable low, then with test_enable high as in scan shift.
//          Read data is checked against a reference array, the rising edges
//          at the memory's clock pins are counted against the cycles whose
//          gate is enabled or opened by test_enable, and an idle cycle with
//          the gates disabled must leave read data unchanged. Ends with
//          GATE-ASSERT PASS.
//   wrong  one access in a cycle whose gate enable is low, with test_enable
//          low (+port=read or +port=write picks the register file's port).
//          The wrapper's assertion must fire; the bench checks that the
//          disabled gate passed no edge, that the access did not reach the
//          memory, and ends with GATE-ASSERT END.
// Every mismatch prints GATE-ASSERT FAIL through $error. Inputs change on the
// falling edge of clk, while the gates' latches are transparent.
`timescale 1ns/1ps

module gate_assert_tb;

  // ---------------------------------------------------------------------------
  // Wrapper under test
  // ---------------------------------------------------------------------------
`ifdef GATE_ASSERT_SRAM_2048X39
  localparam string WRAPPER     = "acq_sram_2048x39";
  localparam int    ADDR_BITS   = 11;
  localparam int    DATA_BITS   = 39;
  localparam bit    SINGLE_PORT = 1'b1;
`elsif GATE_ASSERT_SRAM_256X64
  localparam string WRAPPER     = "acq_sram_256x64";
  localparam int    ADDR_BITS   = 8;
  localparam int    DATA_BITS   = 64;
  localparam bit    SINGLE_PORT = 1'b1;
`elsif GATE_ASSERT_SRAM_256X128
  localparam string WRAPPER     = "acq_sram_256x128";
  localparam int    ADDR_BITS   = 8;
  localparam int    DATA_BITS   = 128;
  localparam bit    SINGLE_PORT = 1'b1;
`elsif GATE_ASSERT_RF_32X46
  localparam string WRAPPER     = "acq_rf_32x46";
  localparam int    ADDR_BITS   = 5;
  localparam int    DATA_BITS   = 46;
  localparam bit    SINGLE_PORT = 1'b0;
`else
  $error("gate_assert_tb: define one of GATE_ASSERT_SRAM_2048X39, GATE_ASSERT_SRAM_256X64, GATE_ASSERT_SRAM_256X128, GATE_ASSERT_RF_32X46");
`endif

`ifndef ACQ_LP
  $error("gate_assert_tb: the wrappers need ACQ_LP for their clock gates");
`endif

  localparam int      DEPTH             = 1 << ADDR_BITS;
  localparam realtime PERIOD            = 1.0;
  localparam int      NORMAL_OPERATIONS = 64;
  localparam int      SHIFT_OPERATIONS  = 16;

  // ---------------------------------------------------------------------------
  // Wrapper ports
  // ---------------------------------------------------------------------------
  // The register file has a read and a write port with a gate each; a
  // single-port SRAM takes either a read or a write a cycle through one gate,
  // which the bench drives as its read gate.
  logic                 clk;
  logic                 test_enable;
  logic                 read_clock_enable;
  logic                 write_clock_enable;
  logic                 read_access;
  logic [ADDR_BITS-1:0] read_address;
  logic                 write_access;
  logic [ADDR_BITS-1:0] write_address;
  logic [DATA_BITS-1:0] write_data;
  logic [DATA_BITS-1:0] read_data;
  logic                 read_clk;
  logic                 write_clk;

`ifdef GATE_ASSERT_RF_32X46
  acq_rf_32x46 dut (
    .clk                (clk),
    .read_clock_enable  (read_clock_enable),
    .write_clock_enable (write_clock_enable),
    .test_enable        (test_enable),
    .ren                (read_access),
    .raddr              (read_address),
    .rdata              (read_data),
    .wen                (write_access),
    .waddr              (write_address),
    .wdata              (write_data)
  );

  assign read_clk = dut.u_macro.rclk;
  assign write_clk = dut.u_macro.wclk;
`else
  logic                 access;
  logic [ADDR_BITS-1:0] address;

  assign access = read_access | write_access;
  assign address = write_access ? write_address : read_address;

`ifdef GATE_ASSERT_SRAM_2048X39
  acq_sram_2048x39 dut (
`elsif GATE_ASSERT_SRAM_256X64
  acq_sram_256x64 dut (
`else
  acq_sram_256x128 dut (
`endif
    .clk          (clk),
    .clock_enable (read_clock_enable),
    .test_enable  (test_enable),
    .ce           (access),
    .we           (write_access),
    .addr         (address),
    .wdata        (write_data),
    .rdata        (read_data)
  );

  assign read_clk = dut.u_macro.clk;
  assign write_clk = dut.u_macro.clk;
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Gated clock edges
  // ---------------------------------------------------------------------------
  // Rising edges at the memory's clock pins
  int read_edges;
  int write_edges;

  initial begin
    read_edges = 0;
    forever begin
      @(posedge read_clk);
      read_edges++;
    end
  end

  initial begin
    write_edges = 0;
    forever begin
      @(posedge write_clk);
      write_edges++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------
  // Words start unknown, as in the memory models; a read returns the word
  // before a write of the same edge, and a single-port write returns the old
  // word at its address too.
  logic [DATA_BITS-1:0] reference [DEPTH];
  logic [DATA_BITS-1:0] expected_read_data;
  bit                   written [DEPTH];
  int                   errors;
  int                   writes;
  int                   reads;
  int                   idle_checks;
  int                   expected_read_edges;
  int                   expected_write_edges;

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [127:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    return word[DATA_BITS-1:0];
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_written_address();
    int chosen;
    int count;
    count = 0;
    foreach (written[index]) begin
      if (written[index]) begin
        count++;
      end
    end
    chosen = $urandom_range(count - 1);
    foreach (written[index]) begin
      if (written[index]) begin
        if (chosen == 0) begin
          return ADDR_BITS'(index);
        end
        chosen--;
      end
    end
    return '0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("GATE-ASSERT FAIL: %s: %s at %0t", WRAPPER, message, $realtime);
  endtask

  // One cycle: the inputs are driven on the falling edge, the wrapper samples
  // them on the next rising edge, and the results are checked on the falling
  // edge after it. The gate enables are the accesses unless a gate is held
  // off.
  task automatic cycle(input bit                   do_read,
                       input logic [ADDR_BITS-1:0] raddr,
                       input bit                   do_write,
                       input logic [ADDR_BITS-1:0] waddr,
                       input logic [DATA_BITS-1:0] wdata,
                       input bit                   read_gate_off,
                       input bit                   write_gate_off);
    logic [DATA_BITS-1:0] previous_read_data;
    int                   previous_read_edges;
    int                   previous_write_edges;
    bit                   read_gate_open;
    bit                   write_gate_open;
    bit                   read_reaches;
    bit                   write_reaches;

    read_access = do_read;
    read_address = raddr;
    write_access = do_write;
    write_address = waddr;
    write_data = wdata;
    if (SINGLE_PORT) begin
      read_clock_enable = (do_read | do_write) & ~(read_gate_off | write_gate_off);
      write_clock_enable = 1'b0;
    end else begin
      read_clock_enable = do_read & ~read_gate_off;
      write_clock_enable = do_write & ~write_gate_off;
    end
    previous_read_data = read_data;
    previous_read_edges = read_edges;
    previous_write_edges = write_edges;

    @(negedge clk);

    // Edges the gates should have passed, and the accesses they carry
    read_gate_open = read_clock_enable | test_enable;
    write_gate_open = SINGLE_PORT ? read_gate_open : (write_clock_enable | test_enable);
    read_reaches = do_read & read_gate_open;
    write_reaches = do_write & write_gate_open;
    expected_read_edges += read_gate_open;
    expected_write_edges += write_gate_open;
    if (read_edges - previous_read_edges != int'(read_gate_open)) begin
      fail($sformatf("%0d rising edges at the memory's %s in a cycle, expected %0d",
                     read_edges - previous_read_edges, SINGLE_PORT ? "clock pin" : "read clock pin",
                     int'(read_gate_open)));
    end
    if (!SINGLE_PORT && write_edges - previous_write_edges != int'(write_gate_open)) begin
      fail($sformatf("%0d rising edges at the memory's write clock pin in a cycle, expected %0d",
                     write_edges - previous_write_edges, int'(write_gate_open)));
    end

    // Read data
    if (SINGLE_PORT && (read_reaches || write_reaches)) begin
      expected_read_data = reference[write_reaches ? waddr : raddr];
    end else if (!SINGLE_PORT && read_reaches) begin
      expected_read_data = reference[raddr];
    end else begin
      expected_read_data = previous_read_data;
    end
    if (read_data !== expected_read_data) begin
      fail($sformatf("read data %h, expected %h", read_data, expected_read_data));
    end
    if (do_read) begin
      reads++;
    end
    if (!do_read && !do_write) begin
      idle_checks++;
    end

    // Write
    if (write_reaches) begin
      reference[waddr] = wdata;
      written[waddr] = 1'b1;
    end
    if (do_write) begin
      writes++;
    end
  endtask

  task automatic idle();
    cycle(1'b0, '0, 1'b0, '0, '0, 1'b0, 1'b0);
  endtask

  task automatic write(input logic [ADDR_BITS-1:0] waddr, input logic [DATA_BITS-1:0] wdata);
    cycle(1'b0, '0, 1'b1, waddr, wdata, 1'b0, 1'b0);
  endtask

  task automatic read(input logic [ADDR_BITS-1:0] raddr);
    cycle(1'b1, raddr, 1'b0, '0, '0, 1'b0, 1'b0);
  endtask

  // A random operation: a write, or a read of a written word followed by an
  // idle cycle; the register file also reads and writes in one cycle.
  task automatic random_operation();
    int choice;
    if (written.sum() with (int'(item)) == 0) begin
      choice = 0;
    end else begin
      choice = $urandom_range(SINGLE_PORT ? 1 : 2);
    end
    case (choice)
      0: begin
        write(random_address(), random_word());
      end
      1: begin
        read(random_written_address());
        idle();
      end
      default: begin
        cycle(1'b1, random_written_address(), 1'b1, random_address(), random_word(), 1'b0, 1'b0);
        idle();
      end
    endcase
  endtask

  // Addresses of the good scenario come from a window of 16 words, so that
  // reads of written words and writes over them both occur.
  logic [ADDR_BITS-1:0] window_base;

  function automatic logic [ADDR_BITS-1:0] random_address();
    return window_base + ADDR_BITS'($urandom_range(15));
  endfunction

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  task automatic scenario_good();
    window_base = ADDR_BITS'($urandom_range(DEPTH - 16));
    $display("gate_assert_tb: %s, scenario good, addresses %0d to %0d", WRAPPER, window_base,
             window_base + 15);
    test_enable = 1'b0;
    for (int operation = 0; operation < NORMAL_OPERATIONS; operation++) begin
      random_operation();
    end
    // Scan shift opens the gates whatever their enables
    test_enable = 1'b1;
    idle();
    for (int operation = 0; operation < SHIFT_OPERATIONS; operation++) begin
      random_operation();
    end
    test_enable = 1'b0;
    idle();
    for (int operation = 0; operation < SHIFT_OPERATIONS; operation++) begin
      random_operation();
    end
    if (read_edges != expected_read_edges || write_edges != expected_write_edges) begin
      fail($sformatf("%0d and %0d gated clock edges in all, expected %0d and %0d", read_edges,
                     write_edges, expected_read_edges, expected_write_edges));
    end
    if (reads == 0 || writes == 0) begin
      fail($sformatf("%0d writes and %0d reads, expected both", writes, reads));
    end
    if (errors == 0 && SINGLE_PORT) begin
      $display("GATE-ASSERT PASS: %s, %0d writes, %0d reads, %0d idle cycles checked, %0d gated clock edges",
               WRAPPER, writes, reads, idle_checks, read_edges);
    end
    if (errors == 0 && !SINGLE_PORT) begin
      $display("GATE-ASSERT PASS: %s, %0d writes, %0d reads, %0d idle cycles checked, %0d read and %0d write gated clock edges",
               WRAPPER, writes, reads, idle_checks, read_edges, write_edges);
    end
  endtask

  // One access with its gate disabled: the assertion fires, the gate passes
  // no edge, and the memory keeps its word and its read data.
  task automatic scenario_wrong(input string port);
    logic [ADDR_BITS-1:0] address_a;
    logic [ADDR_BITS-1:0] address_b;
    logic [DATA_BITS-1:0] word_a;
    logic [DATA_BITS-1:0] word_b;

    address_a = ADDR_BITS'($urandom_range(DEPTH - 1));
    address_b = address_a + 1'b1;
    word_a = random_word();
    word_b = ~word_a;
    test_enable = 1'b0;
    window_base = address_a;
    write(address_a, word_a);
    write(address_b, word_a);
    read(address_a);
    if (port == "write") begin
      $display("gate_assert_tb: %s, scenario wrong, a write with its gate disabled at %0t",
               WRAPPER, $realtime + PERIOD / 2.0);
      cycle(1'b0, '0, 1'b1, address_a, word_b, 1'b0, 1'b1);
      read(address_b);
      read(address_a);
      if (read_data !== word_a) begin
        fail("the write with its gate disabled reached the memory");
      end
    end else begin
      write(address_b, word_b);
      $display("gate_assert_tb: %s, scenario wrong, a read with its gate disabled at %0t",
               WRAPPER, $realtime + PERIOD / 2.0);
      cycle(1'b1, address_b, 1'b0, '0, '0, 1'b1, 1'b0);
      if (read_data !== word_a) begin
        fail("the read with its gate disabled changed read data");
      end
      read(address_b);
    end
    idle();
    $display("GATE-ASSERT END: %s, scenario wrong, %s port, %0d errors of the bench", WRAPPER, port,
             errors);
  endtask

  initial begin
    string scenario;
    string port;

    errors = 0;
    writes = 0;
    reads = 0;
    idle_checks = 0;
    expected_read_edges = 0;
    expected_write_edges = 0;
    test_enable = 1'b0;
    read_clock_enable = 1'b0;
    write_clock_enable = 1'b0;
    read_access = 1'b0;
    read_address = '0;
    write_access = 1'b0;
    write_address = '0;
    write_data = '0;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "good";
    end
    if (!$value$plusargs("port=%s", port) || SINGLE_PORT) begin
      port = "write";
    end

    @(negedge clk);
    idle();
    case (scenario)
      "good": begin
        scenario_good();
      end
      "wrong": begin
        if (port != "read" && port != "write") begin
          fail($sformatf("unknown port %s", port));
        end else begin
          scenario_wrong(port);
        end
      end
      default: begin
        fail($sformatf("unknown scenario %s", scenario));
      end
    endcase
    $finish;
  end

endmodule
