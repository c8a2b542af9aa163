// ============================================================================
// acq_axi_if.sv: AXI4-Lite signals, interrupt and their checks
// ============================================================================
`timescale 1ns/1ps

interface acq_axi_if (
  input logic clk,
  input logic rst_n
);
  import acq_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  logic [15:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        irq;

  // --------------------------------------------------------------------------
  // Sampling and driving
  // --------------------------------------------------------------------------
  // Signals are read as sampled just before the clk_cfg edge, and driven
  // DRIVE_DELAY after it. Read at the edge itself, a design output may show
  // its value before or after the edge, depending on the simulator's order of
  // events, and that order differs between RTL and netlists.
  clocking cb @(posedge clk);
    default input #1step;
    input awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid, irq, rst_n;
    input awaddr, awvalid, wdata, wstrb, wvalid, bready, araddr, arvalid, rready;
  endclocking

  // --------------------------------------------------------------------------
  // Pins toward the design
  // --------------------------------------------------------------------------
  // The master is class code and writes the channel variables through a
  // virtual interface. Verilator does not always re-evaluate netlist gates
  // that read such a variable, so a process of this interface copies them to
  // the pins at the falling edge, half a clk_cfg period before the design
  // samples them.
  logic [15:0] awaddr_pin  = '0;
  logic        awvalid_pin = 1'b0;
  logic [31:0] wdata_pin   = '0;
  logic [3:0]  wstrb_pin   = 4'h0;
  logic        wvalid_pin  = 1'b0;
  logic        bready_pin  = 1'b0;
  logic [15:0] araddr_pin  = '0;
  logic        arvalid_pin = 1'b0;
  logic        rready_pin  = 1'b0;

  always @(negedge clk) begin
    awaddr_pin  <= awaddr;
    awvalid_pin <= awvalid;
    wdata_pin   <= wdata;
    wstrb_pin   <= wstrb;
    wvalid_pin  <= wvalid;
    bready_pin  <= bready;
    araddr_pin  <= araddr;
    arvalid_pin <= arvalid;
    rready_pin  <= rready;
  end

  // --------------------------------------------------------------------------
  // Master state shared with the checks
  // --------------------------------------------------------------------------
  bit      abort              = 1'b0;
  int      writes_outstanding = 0;
  int      reads_outstanding  = 0;
  int      errors             = 0;
  realtime irq_rise_time      = 0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = 4'h0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic void report_error(string message);
    errors++;
    $display("BENCH FAIL: [%0t] axi: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Response channel rules
  // --------------------------------------------------------------------------
  logic        bvalid_waiting = 1'b0;
  logic [1:0]  bresp_held;
  logic        rvalid_waiting = 1'b0;
  logic [1:0]  rresp_held;
  logic [31:0] rdata_held;

  // rst_n sampled low three edges ago has reached the synchronized reset by
  // the previous edge, so no READY, response VALID or irq may be high now
  logic [3:0] reset_history = 4'b0000;

  always @(cb) begin
    if (reset_history[2]) begin
      if (cb.awready || cb.wready || cb.arready)
        report_error("READY high while clk_cfg logic is in reset");
      if (cb.bvalid || cb.rvalid)
        report_error("response VALID high while clk_cfg logic is in reset");
      if (cb.irq)
        report_error("irq high while clk_cfg logic is in reset");
    end
    reset_history <= {reset_history[2:0], !cb.rst_n};
  end

  // Rising edge of irq, kept while the bench is busy elsewhere
  logic irq_previous = 1'b0;

  always @(cb) begin
    if (cb.irq && !irq_previous)
      irq_rise_time = $realtime;
    irq_previous <= cb.irq;
  end

  always @(cb) begin
    if (cb.rst_n && !abort) begin
      if (bvalid_waiting && !cb.bvalid)
        report_error("BVALID dropped before BREADY");
      if (bvalid_waiting && cb.bvalid && cb.bresp !== bresp_held)
        report_error("BRESP changed while waiting for BREADY");
      if (rvalid_waiting && !cb.rvalid)
        report_error("RVALID dropped before RREADY");
      if (rvalid_waiting && cb.rvalid && (cb.rresp !== rresp_held || cb.rdata !== rdata_held))
        report_error("RRESP or RDATA changed while waiting for RREADY");
      if (cb.bvalid && writes_outstanding == 0)
        report_error("BVALID without an outstanding write");
      if (cb.rvalid && reads_outstanding == 0)
        report_error("RVALID without an outstanding read");
      if (cb.rvalid && cb.rready && cb.rresp != 2'b00 && cb.rdata != 32'h0)
        report_error($sformatf("read data 0x%08h with error response %b", cb.rdata, cb.rresp));
      if (cb.bvalid && cb.bready && writes_outstanding > 0)
        writes_outstanding--;
      if (cb.rvalid && cb.rready && reads_outstanding > 0)
        reads_outstanding--;
    end
    bvalid_waiting <= cb.rst_n && cb.bvalid && !cb.bready;
    bresp_held     <= cb.bresp;
    rvalid_waiting <= cb.rst_n && cb.rvalid && !cb.rready;
    rresp_held     <= cb.rresp;
    rdata_held     <= cb.rdata;
  end

endinterface
