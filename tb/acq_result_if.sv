// ============================================================================
// acq_result_if.sv: result stream receiver and handshake checks
// ============================================================================
`timescale 1ns/1ps

interface acq_result_if (
  input logic clk,
  input logic rst_n
);
  import acq_tb_pkg::*;

  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  // --------------------------------------------------------------------------
  // Sampling and driving
  // --------------------------------------------------------------------------
  // Read as sampled just before the clk_core edge and driven DRIVE_DELAY
  // after it, so the simulator's order of events within the edge's time step
  // does not matter
  clocking cb @(posedge clk);
    default input #1step;
    input res_valid, res_data, res_last, res_ready, rst_n;
  endclocking

  // --------------------------------------------------------------------------
  // Ready control and received records
  // --------------------------------------------------------------------------
  ready_mode_t mode           = READY_ALWAYS;
  int unsigned random_percent = 50;
  int          accept_limit   = 0;

  logic [63:0] records [$];
  bit          lasts   [$];
  int          accepted = 0;
  int          errors   = 0;

  function automatic void report_error(string message);
    errors++;
    $display("BENCH FAIL: [%0t] result stream: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Handshake and reset rules
  // --------------------------------------------------------------------------
  logic        waiting       = 1'b0;
  logic [63:0] data_held;
  logic        last_held;
  logic [3:0]  reset_history = 4'b0000;

  initial res_ready = 1'b0;

  always @(cb) begin
    logic ready_next;

    // rst_n sampled three edges ago reached the reset synchronizer's output
    // by the previous edge, so res_valid must be low now
    if (reset_history[2] && cb.res_valid)
      report_error("res_valid high while the core is in reset");

    if (cb.rst_n && !reset_history[2]) begin
      if (waiting && !cb.res_valid)
        report_error("res_valid dropped before res_ready");
      if (waiting && cb.res_valid && (cb.res_data !== data_held || cb.res_last !== last_held))
        report_error($sformatf("res_data or res_last changed under back-pressure: 0x%016h -> 0x%016h",
                               data_held, cb.res_data));
      if (cb.res_valid && cb.res_ready) begin
        records.push_back(cb.res_data);
        lasts.push_back(cb.res_last);
        accepted++;
      end
    end

    waiting       <= cb.rst_n && cb.res_valid && !cb.res_ready;
    data_held     <= cb.res_data;
    last_held     <= cb.res_last;
    reset_history <= {reset_history[2:0], !cb.rst_n};

    case (mode)
      READY_ALWAYS: ready_next = 1'b1;
      READY_RANDOM: ready_next = ($urandom_range(99, 0) < random_percent);
      READY_LIMIT:  ready_next = (accepted < accept_limit);
      default:      ready_next = 1'b0;
    endcase
    // Drives only on a change, so steady cycles add no time steps
    if (ready_next !== res_ready)
      res_ready <= #DRIVE_DELAY ready_next;
  end

endinterface
