// ============================================================================
// acq_tb_pkg.sv: testbench constants, SECDED encoder and test cases
// ============================================================================
`timescale 1ns/1ps

package acq_tb_pkg;

  // --------------------------------------------------------------------------
  // Drive timing
  // --------------------------------------------------------------------------
  // Design inputs change this long (ns) after the clock edge that launches
  // them, never at the edge itself, where the order of a netlist's clock-tree
  // events and the bench's assignments depends on the simulator
  localparam realtime DRIVE_DELAY = 0.1;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] ADDR_DWELL_START   = 16'h0010;
  localparam logic [15:0] ADDR_CAPTURE       = 16'h0014;
  localparam logic [15:0] ADDR_ERR_INJECT    = 16'h0018;
  localparam logic [15:0] ADDR_SNAP_ECC      = 16'h001C;
  localparam logic [15:0] ADDR_DWELL_MODE    = 16'h0020;
  localparam logic [15:0] ADDR_PASSES        = 16'h0024;
  localparam logic [15:0] ADDR_CODE_STEPS    = 16'h0028;
  localparam logic [15:0] ADDR_CODE_LENGTH   = 16'h002C;
  localparam logic [15:0] ADDR_CODE_START    = 16'h0030;
  localparam logic [15:0] ADDR_CODE_RATE     = 16'h0034;
  localparam logic [15:0] ADDR_LANE_SPACING  = 16'h0038;
  localparam logic [15:0] ADDR_DOPPLER_START = 16'h003C;
  localparam logic [15:0] ADDR_DOPPLER_STEP  = 16'h0040;
  localparam logic [15:0] ADDR_ECC_COUNT     = 16'h0044;
  localparam logic [15:0] ADDR_DWELL_COUNT   = 16'h0048;

  localparam logic [15:0] BASE_REP0          = 16'h2000;
  localparam logic [15:0] BASE_REP1          = 16'h2800;
  localparam logic [15:0] BASE_SNAP0         = 16'h4000;
  localparam logic [15:0] BASE_SNAP1         = 16'h6000;
  localparam logic [15:0] BASE_NC0           = 16'h8000;
  localparam logic [15:0] BASE_NC1           = 16'h9000;

  // --------------------------------------------------------------------------
  // Responses and field positions
  // --------------------------------------------------------------------------
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int STATUS_DWELL_BUSY      = 0;
  localparam int STATUS_RESULTS_PENDING = 1;
  localparam int STATUS_CAPTURE_ACTIVE  = 2;
  localparam int STATUS_CAPTURE_TARGET  = 3;
  localparam int STATUS_SNAP0_VALID     = 4;
  localparam int STATUS_SNAP1_VALID     = 5;
  localparam int STATUS_DWELL_SNAP      = 6;
  localparam int STATUS_DWELL_REP       = 7;
  localparam int STATUS_OVERRUN         = 8;
  localparam int STATUS_FE_RUNNING      = 9;

  localparam int IRQ_DWELL_DONE   = 0;
  localparam int IRQ_RESULTS_SENT = 1;
  localparam int IRQ_CAPTURE_DONE = 2;
  localparam int IRQ_ECC_SINGLE   = 3;
  localparam int IRQ_ECC_DOUBLE   = 4;
  localparam int IRQ_OVERRUN      = 5;

  localparam logic [31:0] CAPTURE_CODE_START = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_CODE_STOP  = 32'h0000_0002;

  localparam int SNAP_WORDS     = 2048;
  localparam int REP_WORDS      = 256;
  localparam int NC_WORDS       = 256;
  localparam int RECORD_COUNT   = 21;
  localparam int SNAP_SAMPLES   = 16384;
  localparam int SEGMENTS       = 64;
  localparam int SEGMENT_LENGTH = 256;

  // --------------------------------------------------------------------------
  // Front-end sample patterns
  // --------------------------------------------------------------------------
  // The two counting patterns and the marker never share a value, so a sample
  // left over from an earlier stream cannot pass for a new one. A stream is
  // a test case's snapshot, sent once.
  typedef enum int {
    PATTERN_COUNT,
    PATTERN_COUNT_UPPER,
    PATTERN_MARK,
    PATTERN_HASH,
    PATTERN_STREAM
  } pattern_t;

  function automatic logic [3:0] pattern_sample(pattern_t pattern, longint index);
    logic [31:0] mix;
    case (pattern)
      PATTERN_COUNT:       return {1'b0, index[2:0]};
      PATTERN_COUNT_UPPER: return {1'b1, index[2:0]};
      PATTERN_HASH: begin
        mix = index[31:0] * 32'h9E37_79B1;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h85EB_CA77;
        mix = mix ^ (mix >> 13);
        return mix[3:0];
      end
      default:             return 4'hF;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Result stream ready modes
  // --------------------------------------------------------------------------
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LIMIT
  } ready_mode_t;

  // --------------------------------------------------------------------------
  // SECDED (39,32) encoder
  // --------------------------------------------------------------------------
  // Codeword positions 1..38; data bits fill the positions that are not
  // powers of two in ascending order, check bit k covers positions with bit k
  // set, and bit 38 of the stored word is the overall parity.
  function automatic logic [38:0] secded_encode(logic [31:0] data);
    logic [38:0] codeword;
    logic [6:0]  check;
    int          data_index;

    codeword   = '0;
    data_index = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[data_index];
        data_index++;
      end
    end

    check = '0;
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position <= 38; position++) begin
        if (((position & (position - 1)) != 0) && ((position >> k) & 1) == 1)
          check[k] = check[k] ^ codeword[position];
      end
    end
    check[6] = (^data) ^ (^check[5:0]);

    return {check, data};
  endfunction

  // --------------------------------------------------------------------------
  // Result records
  // --------------------------------------------------------------------------
  function automatic logic [63:0] patch_header(logic [63:0] header, int dwell_number,
                                               int snapshot, int bank,
                                               int ecc_single, int ecc_double);
    logic [63:0] patched;
    patched        = header;
    patched[55:48] = dwell_number[7:0];
    patched[30]    = snapshot[0];
    patched[29]    = bank[0];
    patched[15:8]  = (ecc_single > 255) ? 8'd255 : ecc_single[7:0];
    patched[7:0]   = (ecc_double > 255) ? 8'd255 : ecc_double[7:0];
    return patched;
  endfunction

  function automatic string describe_record(logic [63:0] record);
    case (record[63:60])
      4'h1: return $sformatf("header dwell %0d passes %0d lanes %0d dual %0d snap %0d rep %0d coh %0d ecc %0d/%0d",
                             record[55:48], record[47:40], record[39:32], record[31], record[30],
                             record[29], record[28:26], record[15:8], record[7:0]);
      4'h2: return $sformatf("peak prn %0d rank %0d cell %0d value %0d",
                             record[57:56], record[53:52], record[41:32], record[15:0]);
      4'h3: return $sformatf("sum prn %0d value %0d", record[57:56], record[25:0]);
      default: return "unknown record type";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Hex files
  // --------------------------------------------------------------------------
  // One value a line, with // comments allowed; returns 0 when the file
  // cannot be opened
  function automatic bit read_hex_file(string path, output logic [127:0] values [$]);
    int           handle;
    string        line;
    logic [127:0] value;

    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      for (int i = 0; i + 1 < line.len(); i++) begin
        if (line[i] == "/" && line[i + 1] == "/") begin
          line = (i == 0) ? "" : line.substr(0, i - 1);
          break;
        end
      end
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Test case from tests/cases
  // --------------------------------------------------------------------------
  class acq_case;
    string        name;
    logic [31:0]  snapshot [SNAP_WORDS];
    logic [63:0]  replica  [REP_WORDS];
    logic [15:0]  register_address [$];
    logic [31:0]  register_value   [$];
    logic [63:0]  records  [RECORD_COUNT];
    logic [127:0] noncoherent [2][NC_WORDS];
    int           passes;
    int           dual;
    int           coh_log2;

    function new(string case_name);
      name     = case_name;
      passes   = 1;
      dual     = 0;
      coh_log2 = 0;
    endfunction

    // Returns an empty string, or what is wrong with the folder's files
    function string load(string folder);
      logic [127:0] values [$];
      int           index;

      if (!read_hex_file({folder, "/snap.hex"}, values))
        return {folder, "/snap.hex is missing"};
      if (values.size() < SNAP_WORDS)
        return $sformatf("%s/snap.hex has %0d of %0d words", folder, values.size(), SNAP_WORDS);
      for (int a = 0; a < SNAP_WORDS; a++)
        snapshot[a] = values[a][31:0];

      if (!read_hex_file({folder, "/rep.hex"}, values))
        return {folder, "/rep.hex is missing"};
      if (values.size() < REP_WORDS)
        return $sformatf("%s/rep.hex has %0d of %0d words", folder, values.size(), REP_WORDS);
      for (int w = 0; w < REP_WORDS; w++)
        replica[w] = values[w][63:0];

      if (!read_hex_file({folder, "/records.hex"}, values))
        return {folder, "/records.hex is missing"};
      if (values.size() < RECORD_COUNT)
        return $sformatf("%s/records.hex has %0d of %0d records", folder, values.size(), RECORD_COUNT);
      for (int r = 0; r < RECORD_COUNT; r++)
        records[r] = values[r][63:0];

      for (int memory = 0; memory < 2; memory++) begin
        if (!read_hex_file($sformatf("%s/nc%0d.hex", folder, memory), values))
          return $sformatf("%s/nc%0d.hex is missing", folder, memory);
        if (values.size() < NC_WORDS)
          return $sformatf("%s/nc%0d.hex has %0d of %0d words", folder, memory, values.size(), NC_WORDS);
        for (int a = 0; a < NC_WORDS; a++)
          noncoherent[memory][a] = values[a];
      end

      // The bench issues DWELL_START itself, so a start line is not replayed
      if (!read_hex_file({folder, "/regs.hex"}, values))
        return {folder, "/regs.hex is missing"};
      index = 0;
      while (index < values.size() && values[index][47:0] != 48'h0) begin
        if (values[index][47:32] != ADDR_DWELL_START)
          add_register(values[index][47:32], values[index][31:0]);
        index++;
      end
      if (index == values.size())
        return {folder, "/regs.hex has no closing all-zero line"};
      return "";
    endfunction

    function void add_register(logic [15:0] address, logic [31:0] value);
      register_address.push_back(address);
      register_value.push_back(value);
      if (address == ADDR_PASSES)
        passes = int'(value[6:0]);
      if (address == ADDR_DWELL_MODE) begin
        coh_log2 = int'(value[2:0]);
        dual     = int'(value[4]);
      end
    endfunction

    function int cells(int lanes);
      return passes * lanes;
    endfunction
  endclass

endpackage
