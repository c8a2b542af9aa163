// =============================================================================
// memory_access_monitor.sv - per-port access counts of the ten memories
// =============================================================================
//
// Used by tools/memory_access.sh; not part of the design or the locked bench.
// Bound into the bench's top, dawson_acq_tb, it holds one counter
// (tests/memory_access_port_counter.sv) per memory clock pin, which reaches the
// memory by hierarchical reference, so no file under tb/ or rtl/ changes.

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
