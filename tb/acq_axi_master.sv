// ============================================================================
// acq_axi_master.sv: AXI4-Lite master transactions
// ============================================================================
`timescale 1ns/1ps

package acq_axi_pkg;
  import acq_tb_pkg::*;

  class acq_axi_master;

    // ------------------------------------------------------------------------
    // Settings and results
    // ------------------------------------------------------------------------
    virtual acq_axi_if bus;
    int unsigned       ready_delay_max;
    int unsigned       timeout_cycles;
    realtime           write_response_time;

    function new(virtual acq_axi_if bus_interface);
      bus             = bus_interface;
      ready_delay_max = 0;
      timeout_cycles  = 20000;
    endfunction

    // Drops every request at once; used when the slave is reset mid-transfer
    task release_bus();
      bus.awvalid <= #DRIVE_DELAY 1'b0;
      bus.wvalid  <= #DRIVE_DELAY 1'b0;
      bus.bready  <= #DRIVE_DELAY 1'b0;
      bus.arvalid <= #DRIVE_DELAY 1'b0;
      bus.rready  <= #DRIVE_DELAY 1'b0;
      bus.writes_outstanding = 0;
      bus.reads_outstanding  = 0;
    endtask

    // ------------------------------------------------------------------------
    // Single write
    // ------------------------------------------------------------------------
    // address_delay and data_delay hold back AWVALID or WVALID by that many
    // cycles, so the slave can be seen waiting for both channels.
    task write(input  logic [15:0] address,
               input  logic [31:0] data,
               input  logic [3:0]  strobe,
               output logic [1:0]  response,
               input  int          address_delay = 0,
               input  int          data_delay    = 0);
      bit address_done;
      bit data_done;
      bit response_seen;
      int cycle;
      int ready_delay;

      address_done  = 1'b0;
      data_done     = 1'b0;
      response_seen = 1'b0;
      response      = 2'b01;
      bus.awaddr <= #DRIVE_DELAY address;
      bus.wdata  <= #DRIVE_DELAY data;
      bus.wstrb  <= #DRIVE_DELAY strobe;
      if (address_delay == 0)
        bus.awvalid <= #DRIVE_DELAY 1'b1;
      if (data_delay == 0)
        bus.wvalid <= #DRIVE_DELAY 1'b1;

      cycle = 0;
      while (!(address_done && data_done)) begin
        @(bus.cb);
        if (bus.abort)
          return;
        if (bus.cb.awvalid && bus.cb.awready) begin
          address_done = 1'b1;
          bus.writes_outstanding++;
          bus.awvalid <= #DRIVE_DELAY 1'b0;
        end
        if (bus.cb.wvalid && bus.cb.wready) begin
          data_done = 1'b1;
          bus.wvalid <= #DRIVE_DELAY 1'b0;
        end
        cycle++;
        if (cycle == address_delay && !address_done)
          bus.awvalid <= #DRIVE_DELAY 1'b1;
        if (cycle == data_delay && !data_done)
          bus.wvalid <= #DRIVE_DELAY 1'b1;
        if (cycle > timeout_cycles) begin
          bus.report_error($sformatf("write 0x%04h: no AWREADY/WREADY", address));
          bus.awvalid <= #DRIVE_DELAY 1'b0;
          bus.wvalid  <= #DRIVE_DELAY 1'b0;
          return;
        end
      end

      ready_delay = (ready_delay_max == 0) ? 0 : int'($urandom_range(ready_delay_max, 0));
      bus.bready <= #DRIVE_DELAY (ready_delay == 0);
      cycle = 0;
      forever begin
        @(bus.cb);
        if (bus.abort)
          return;
        if (bus.cb.bvalid && !response_seen) begin
          response_seen       = 1'b1;
          write_response_time = $realtime;
        end
        if (bus.cb.bvalid && bus.cb.bready) begin
          response = bus.cb.bresp;
          bus.bready <= #DRIVE_DELAY 1'b0;
          return;
        end
        if (response_seen) begin
          if (ready_delay > 0)
            ready_delay--;
          if (ready_delay == 0)
            bus.bready <= #DRIVE_DELAY 1'b1;
        end
        cycle++;
        if (cycle > timeout_cycles) begin
          bus.report_error($sformatf("write 0x%04h: no BVALID", address));
          bus.bready <= #DRIVE_DELAY 1'b0;
          return;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Back-to-back writes
    // ------------------------------------------------------------------------
    // AWVALID and WVALID stay high from one write to the next: the next
    // address and data are presented in the cycle after each handshake, and
    // BREADY is held high throughout.
    task write_sequence(input  logic [15:0] addresses [$],
                        input  logic [31:0] values    [$],
                        output logic [1:0]  responses [$],
                        output realtime     response_times [$]);
      int address_index;
      int data_index;
      int cycle;
      int count;

      count = addresses.size();
      responses.delete();
      response_times.delete();
      if (count == 0)
        return;

      address_index = 0;
      data_index    = 0;
      bus.awaddr  <= #DRIVE_DELAY addresses[0];
      bus.wdata   <= #DRIVE_DELAY values[0];
      bus.wstrb   <= #DRIVE_DELAY 4'hF;
      bus.awvalid <= #DRIVE_DELAY 1'b1;
      bus.wvalid  <= #DRIVE_DELAY 1'b1;
      bus.bready  <= #DRIVE_DELAY 1'b1;

      cycle = 0;
      while (responses.size() < count) begin
        @(bus.cb);
        if (bus.abort)
          return;
        if (bus.cb.awvalid && bus.cb.awready) begin
          address_index++;
          bus.writes_outstanding++;
          if (address_index < count)
            bus.awaddr <= #DRIVE_DELAY addresses[address_index];
          else
            bus.awvalid <= #DRIVE_DELAY 1'b0;
        end
        if (bus.cb.wvalid && bus.cb.wready) begin
          data_index++;
          if (data_index < count)
            bus.wdata <= #DRIVE_DELAY values[data_index];
          else
            bus.wvalid <= #DRIVE_DELAY 1'b0;
        end
        if (bus.cb.bvalid && bus.cb.bready) begin
          responses.push_back(bus.cb.bresp);
          response_times.push_back($realtime);
          cycle = 0;
        end
        cycle++;
        if (cycle > timeout_cycles) begin
          bus.report_error($sformatf("write sequence stalled after %0d of %0d responses",
                                     responses.size(), count));
          bus.awvalid <= #DRIVE_DELAY 1'b0;
          bus.wvalid  <= #DRIVE_DELAY 1'b0;
          bus.bready  <= #DRIVE_DELAY 1'b0;
          return;
        end
      end
      bus.bready <= #DRIVE_DELAY 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Single read
    // ------------------------------------------------------------------------
    task read(input  logic [15:0] address,
              output logic [31:0] data,
              output logic [1:0]  response);
      int cycle;
      int ready_delay;

      data     = 32'hDEAD_DEAD;
      response = 2'b01;
      bus.araddr  <= #DRIVE_DELAY address;
      bus.arvalid <= #DRIVE_DELAY 1'b1;

      cycle = 0;
      forever begin
        @(bus.cb);
        if (bus.abort)
          return;
        if (bus.cb.arvalid && bus.cb.arready) begin
          bus.arvalid <= #DRIVE_DELAY 1'b0;
          bus.reads_outstanding++;
          break;
        end
        cycle++;
        if (cycle > timeout_cycles) begin
          bus.report_error($sformatf("read 0x%04h: no ARREADY", address));
          bus.arvalid <= #DRIVE_DELAY 1'b0;
          return;
        end
      end

      ready_delay = (ready_delay_max == 0) ? 0 : int'($urandom_range(ready_delay_max, 0));
      bus.rready <= #DRIVE_DELAY (ready_delay == 0);
      cycle = 0;
      forever begin
        @(bus.cb);
        if (bus.abort)
          return;
        if (bus.cb.rvalid && bus.cb.rready) begin
          data     = bus.cb.rdata;
          response = bus.cb.rresp;
          bus.rready <= #DRIVE_DELAY 1'b0;
          return;
        end
        if (bus.cb.rvalid) begin
          if (ready_delay > 0)
            ready_delay--;
          if (ready_delay == 0)
            bus.rready <= #DRIVE_DELAY 1'b1;
        end
        cycle++;
        if (cycle > timeout_cycles) begin
          bus.report_error($sformatf("read 0x%04h: no RVALID", address));
          bus.rready <= #DRIVE_DELAY 1'b0;
          return;
        end
      end
    endtask

  endclass

endpackage
