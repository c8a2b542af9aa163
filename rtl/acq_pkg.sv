// =============================================================================
// acq_pkg.sv - Common constants, SECDED and sample codes
// =============================================================================

package acq_pkg;

  // ---------------------------------------------------------------------------
  // Pass geometry
  // ---------------------------------------------------------------------------

  localparam int SEGMENT_SAMPLES = 256;
  localparam int PASS_SEGMENTS   = 64;

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  // Register stages from the sequencer's slot to the lanes' inputs: replay
  // request, memory, read register, decode, unpack and wipe-off.
  localparam int SLOT_LATENCY = 6;

  // ---------------------------------------------------------------------------
  // SECDED (39,32)
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic        single_error;
    logic        double_error;
  } secded_result_t;

  // Codeword position of data bit index
  function automatic logic [5:0] secded_position(input int index);
    logic [5:0] result;
    int         count;
    result = '0;
    count  = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = 6'(position);
        end
        count++;
      end
    end
    return result;
  endfunction

  // Check bits c0 to c5
  function automatic logic [5:0] secded_checks(input logic [31:0] data);
    logic [5:0] checks;
    logic [5:0] position;
    checks = '0;
    for (int index = 0; index < 32; index++) begin
      position = secded_position(index);
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (position[bit_index]) begin
          checks[bit_index] = checks[bit_index] ^ data[index];
        end
      end
    end
    return checks;
  endfunction

  function automatic logic [38:0] secded_encode(input logic [31:0] data);
    logic [5:0] checks;
    checks = secded_checks(data);
    return {(^data) ^ (^checks), checks, data};
  endfunction

  function automatic secded_result_t secded_decode(input logic [38:0] word);
    secded_result_t result;
    logic [5:0]     syndrome;
    logic           parity;
    syndrome = word[37:32] ^ secded_checks(word[31:0]);
    parity   = ^word;
    result.data = word[31:0];
    for (int index = 0; index < 32; index++) begin
      if (parity && (syndrome == secded_position(index))) begin
        result.data[index] = ~word[index];
      end
    end
    result.single_error = parity && (syndrome <= 6'd38);
    result.double_error = parity ? (syndrome > 6'd38) : (syndrome != 6'd0);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------

  // ERR_INJECT: [5:0] bit A, [13:8] bit B, [16] enable A, [17] enable B
  function automatic logic [38:0] error_mask(input logic [17:0] inject);
    logic [38:0] mask;
    for (int position = 0; position < 39; position++) begin
      mask[position] = (inject[16] && (inject[5:0] == 6'(position)))
                     ^ (inject[17] && (inject[13:8] == 6'(position)));
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Index width
  // ---------------------------------------------------------------------------

  // Bits of an index into count entries, at least one
  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample code and Gray code
  // ---------------------------------------------------------------------------

  // Two-bit code to -3, -1, +1 or +3
  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    return code[1] ? (code[0] ? -3'sd3 : -3'sd1) : (code[0] ? 3'sd3 : 3'sd1);
  endfunction

  function automatic logic [3:0] gray_encode(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_decode(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

endpackage
