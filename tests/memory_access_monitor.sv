// =============================================================================
// memory_access_monitor.sv - per-port access counts of the ten memories
// =============================================================================
//
// Used by tools/memory_access.sh; not part of the design or the locked bench.
// The monitor is bound into the bench's top, dawson_acq_tb, and reaches the
// memories by hierarchical reference from there, so no file under tb/ or
// rtl/ changes. It counts, per memory clock pin:
//   cycles     rising edges of clk_core (the wrapper's clk) over the whole run
//   accessed   clk_core cycles in which the port is accessed: ce sampled high
//              at the edge for the SRAMs, ren (read pin rclk) and wen (write
//              pin wclk) for the register files
//   pin_edges  rising edges seen on the macro's own clock pin: every clk_core
//              cycle in release 1.0, the cycles its clock gate lets through
//              in the low-power revision (ACQ_LP)
// and prints one line a pin at the end of the run:
//   missed     accessed cycles with no rising edge at the pin in the same time
//              step as clk_core's (must be 0)
//   MEMORY_ACCESS <label> <cell> <macro instance> <pin> <cycles> <accessed> <pin_edges> <missed> <end time in ps>
//
// The paths are the RTL's, which the netlist keeps (u_replay.g_snap[0].u_sram.
// u_macro and so on); a wrong path stops the Verilator build.

// The counter keeps time in ps, so that $time is exact at the bench's half-ns edges
`timescale 1ps/1ps

module memory_access_port_counter #(
  parameter string LABEL    = "",
  parameter string CELL     = "",
  parameter string INSTANCE = "",
  parameter string PIN      = ""
) (
  input logic clk,
  input logic access,
  input logic pin_clk
);

  longint unsigned cycles    = 0;
  longint unsigned accessed  = 0;
  longint unsigned pin_edges = 0;
  longint unsigned missed    = 0;
  time             clk_edge_at = 0;
  time             pin_edge_at = 1;
  bit              was_access  = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (access === 1'b1) accessed <= accessed + 1;
    clk_edge_at = $time;
    was_access  = (access === 1'b1);
  end

  always @(posedge pin_clk) begin
    pin_edges   <= pin_edges + 1;
    pin_edge_at  = $time;
  end

  // An access needs an edge at the pin in the same time step as clk_core's
  // (a gate's output rises with its input): a monitor on another clock, or a
  // gate that drops an access, shows here
  always @(negedge clk) begin
    if (was_access && pin_edge_at != clk_edge_at) missed <= missed + 1;
  end

  final begin
    $display("MEMORY_ACCESS %s %s %s %s %0d %0d %0d %0d %0d", LABEL, CELL, INSTANCE, PIN, cycles, accessed, pin_edges,
             missed, $time);
  end

endmodule

`timescale 1ns/1ps

module memory_access_monitor;

  // Single-port SRAMs: one clock pin, accessed when ce is high
  memory_access_port_counter #(.LABEL("SNAP0"), .CELL("fakeram7_2048x39"), .INSTANCE("u_replay.g_snap[0].u_sram.u_macro"), .PIN("clk")) u_snap0 (
    .clk(dut.u_replay.g_snap[0].u_sram.clk), .access(dut.u_replay.g_snap[0].u_sram.ce),
    .pin_clk(dut.u_replay.g_snap[0].u_sram.u_macro.clk));
  memory_access_port_counter #(.LABEL("SNAP1"), .CELL("fakeram7_2048x39"), .INSTANCE("u_replay.g_snap[1].u_sram.u_macro"), .PIN("clk")) u_snap1 (
    .clk(dut.u_replay.g_snap[1].u_sram.clk), .access(dut.u_replay.g_snap[1].u_sram.ce),
    .pin_clk(dut.u_replay.g_snap[1].u_sram.u_macro.clk));
  memory_access_port_counter #(.LABEL("REP0"), .CELL("fakeram_256x64"), .INSTANCE("u_code.g_rep[0].u_sram.u_macro"), .PIN("clk")) u_rep0 (
    .clk(dut.u_code.g_rep[0].u_sram.clk), .access(dut.u_code.g_rep[0].u_sram.ce),
    .pin_clk(dut.u_code.g_rep[0].u_sram.u_macro.clk));
  memory_access_port_counter #(.LABEL("REP1"), .CELL("fakeram_256x64"), .INSTANCE("u_code.g_rep[1].u_sram.u_macro"), .PIN("clk")) u_rep1 (
    .clk(dut.u_code.g_rep[1].u_sram.clk), .access(dut.u_code.g_rep[1].u_sram.ce),
    .pin_clk(dut.u_code.g_rep[1].u_sram.u_macro.clk));
  memory_access_port_counter #(.LABEL("NC0"), .CELL("fakeram_256x128"), .INSTANCE("u_noncoherent.g_memory[0].u_memory.u_macro"), .PIN("clk")) u_nc0 (
    .clk(dut.u_noncoherent.g_memory[0].u_memory.clk), .access(dut.u_noncoherent.g_memory[0].u_memory.ce),
    .pin_clk(dut.u_noncoherent.g_memory[0].u_memory.u_macro.clk));
  memory_access_port_counter #(.LABEL("NC1"), .CELL("fakeram_256x128"), .INSTANCE("u_noncoherent.g_memory[1].u_memory.u_macro"), .PIN("clk")) u_nc1 (
    .clk(dut.u_noncoherent.g_memory[1].u_memory.clk), .access(dut.u_noncoherent.g_memory[1].u_memory.ce),
    .pin_clk(dut.u_noncoherent.g_memory[1].u_memory.u_macro.clk));

  // Register files: the read pin rclk by ren, the write pin wclk by wen
  memory_access_port_counter #(.LABEL("COH0"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[0].u_memory.u_macro"), .PIN("rclk")) u_coh0_read (
    .clk(dut.u_coherent.g_memory[0].u_memory.clk), .access(dut.u_coherent.g_memory[0].u_memory.ren),
    .pin_clk(dut.u_coherent.g_memory[0].u_memory.u_macro.rclk));
  memory_access_port_counter #(.LABEL("COH0"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[0].u_memory.u_macro"), .PIN("wclk")) u_coh0_write (
    .clk(dut.u_coherent.g_memory[0].u_memory.clk), .access(dut.u_coherent.g_memory[0].u_memory.wen),
    .pin_clk(dut.u_coherent.g_memory[0].u_memory.u_macro.wclk));
  memory_access_port_counter #(.LABEL("COH1"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[1].u_memory.u_macro"), .PIN("rclk")) u_coh1_read (
    .clk(dut.u_coherent.g_memory[1].u_memory.clk), .access(dut.u_coherent.g_memory[1].u_memory.ren),
    .pin_clk(dut.u_coherent.g_memory[1].u_memory.u_macro.rclk));
  memory_access_port_counter #(.LABEL("COH1"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[1].u_memory.u_macro"), .PIN("wclk")) u_coh1_write (
    .clk(dut.u_coherent.g_memory[1].u_memory.clk), .access(dut.u_coherent.g_memory[1].u_memory.wen),
    .pin_clk(dut.u_coherent.g_memory[1].u_memory.u_macro.wclk));
  memory_access_port_counter #(.LABEL("COH2"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[2].u_memory.u_macro"), .PIN("rclk")) u_coh2_read (
    .clk(dut.u_coherent.g_memory[2].u_memory.clk), .access(dut.u_coherent.g_memory[2].u_memory.ren),
    .pin_clk(dut.u_coherent.g_memory[2].u_memory.u_macro.rclk));
  memory_access_port_counter #(.LABEL("COH2"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[2].u_memory.u_macro"), .PIN("wclk")) u_coh2_write (
    .clk(dut.u_coherent.g_memory[2].u_memory.clk), .access(dut.u_coherent.g_memory[2].u_memory.wen),
    .pin_clk(dut.u_coherent.g_memory[2].u_memory.u_macro.wclk));
  memory_access_port_counter #(.LABEL("COH3"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[3].u_memory.u_macro"), .PIN("rclk")) u_coh3_read (
    .clk(dut.u_coherent.g_memory[3].u_memory.clk), .access(dut.u_coherent.g_memory[3].u_memory.ren),
    .pin_clk(dut.u_coherent.g_memory[3].u_memory.u_macro.rclk));
  memory_access_port_counter #(.LABEL("COH3"), .CELL("fakeregfile_32x46"), .INSTANCE("u_coherent.g_memory[3].u_memory.u_macro"), .PIN("wclk")) u_coh3_write (
    .clk(dut.u_coherent.g_memory[3].u_memory.clk), .access(dut.u_coherent.g_memory[3].u_memory.wen),
    .pin_clk(dut.u_coherent.g_memory[3].u_memory.u_macro.wclk));

endmodule

bind dawson_acq_tb memory_access_monitor u_memory_access_monitor ();
