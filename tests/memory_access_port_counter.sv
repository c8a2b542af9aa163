// =============================================================================
// memory_access_port_counter.sv - access and clock-edge counts of one memory port
// =============================================================================
//
// Used by tools/memory_access.sh, with tests/memory_access_monitor.sv, which
// holds one counter per memory clock pin; not part of the design or the
// locked bench.
// The monitor, bound into the bench's top, dawson_acq_tb, connects each
// counter to its memory by hierarchical reference, so no file under tb/ or
// rtl/ changes. A counter counts, for its memory clock pin:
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
