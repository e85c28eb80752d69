// Sizes, register map and common functions of the Dampel-DBC testbench
package dbc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes seen at the ports
  localparam int DIES = 4;
  localparam int VERSION_SLOTS = 65536;
  localparam int FIFO_ENTRIES = 64;
  localparam int DRAW_ENTRIES = 32;
  localparam int REPLAY_ENTRIES = 256;
  localparam int CREDIT_LIMIT = 63;
  localparam int COUNTER_LIMIT = 65535;

  // Latencies in clk edges
  localparam int INGEST_EDGES = 8;
  localparam int INGEST_BOUND = 12;
  localparam int GRANT_ACK_EDGES = 4;
  localparam int GRANT_ACCEPT_EDGES = 5;
  localparam int GRANT_BOUND = 7;

  // Credit loop between the fan-out and an elastic buffer, from a pop to the refill of
  // its slot. A shallower buffer caps the rate at depth / loop.
  localparam int CREDIT_LOOP_EDGES = 3;

  // A NAK sampled at edge e moves the replay pointer at e + 1, so the first replay
  // read that uses it is issued at e + 2 and its delta is on the pins after e + 4.
  localparam int REPLAY_FIRST_SAMPLE = 5;

  // Core reset release, in edges after rst_n rises
  localparam int FIRST_COUNTED_EDGE = 5;
  localparam int FIRST_ACCEPT_EDGE = 6;

  // Core reset entry, in edges after the first edge that samples rst_n low: both readies
  // are low from the ready edge on, and the die and grant valids from the quiet edge
  localparam int ENTRY_READY_EDGE = 4;
  localparam int ENTRY_QUIET_EDGE = 5;

  // Test mode bypasses every reset stage, so the core leaves reset at edge 1. The entry
  // edges have one edge of margin because test_mode reaches its pin with the other inputs.
  localparam int TEST_FIRST_COUNTED_EDGE = 1;
  localparam int TEST_FIRST_ACCEPT_EDGE = 2;
  localparam int TEST_ENTRY_READY_EDGE = 2;
  localparam int TEST_ENTRY_QUIET_EDGE = 2;

  // Register map
  localparam logic [11:0] REG_DIE_ENABLE = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_VERSION = 12'h008;
  localparam logic [11:0] REG_WINDOW_ENABLE = 12'h00C;
  localparam logic [11:0] REG_WINDOW_BASE = 12'h010;
  localparam logic [11:0] REG_WINDOW_LIMIT = 12'h014;
  localparam logic [11:0] REG_CORR_SEND = 12'h040;
  localparam logic [11:0] REG_CORR_REPLAY = 12'h044;
  localparam logic [11:0] REG_UNCORR_SEND = 12'h060;
  localparam logic [11:0] REG_UNCORR_REPLAY = 12'h064;
  localparam logic [11:0] REG_CORR_EPOCH = 12'h080;
  localparam logic [11:0] REG_UNCORR_EPOCH = 12'h084;
  localparam logic [11:0] REG_ERR_INJECT = 12'h090;

  // ERR_INJECT targets
  localparam int TARGET_OFF = 0;
  localparam int TARGET_FIFO = 1;
  localparam int TARGET_EPOCH = 2;
  localparam int TARGET_REPLAY = 3;

  // Kinds of injected error, as the decoders see them
  localparam int FLIP_NONE = 0;
  localparam int FLIP_SINGLE = 1;
  localparam int FLIP_DOUBLE = 2;

  function automatic logic [31:0] inject_word(int target, bit double_error, bit version_field,
                                              int granule, bit continuous, logic [3:0] parts);
    logic [31:0] word;
    word = '0;
    word[1:0] = target[1:0];
    word[2] = double_error;
    word[3] = version_field;
    word[6:4] = granule[2:0];
    word[7] = continuous;
    word[11:8] = parts;
    return word;
  endfunction

  // Protected word
  localparam int GRANULES = 5;
  localparam int GRANULE_BITS = 72;
  localparam int WORD_BITS = GRANULES * GRANULE_BITS;
  localparam int PARITY_BIT = 71;
  localparam int VERSION_BIT = 48;

  // Codeword position of data bit i: the i-th integer from 3 up that is not a power of two
  function automatic int code_position(int index);
    int position;
    int seen;
    position = 2;
    seen = -1;
    while (seen < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        seen++;
      end
    end
    return position;
  endfunction

  // Syndrome that one flipped bit of a granule gives: data bits their position, check
  // bit j its weight, and the overall parity bit none
  function automatic int flip_syndrome(int bit_index);
    if (bit_index < 64) begin
      return code_position(bit_index);
    end else if (bit_index < PARITY_BIT) begin
      return 1 << (bit_index - 64);
    end
    return 0;
  endfunction

  function automatic logic [71:0] granule_encode(logic [63:0] data);
    logic [71:0] granule;
    int position;
    granule = '0;
    granule[63:0] = data;
    for (int i = 0; i < 64; i++) begin
      position = code_position(i);
      for (int j = 0; j < 7; j++) begin
        if (position[j]) begin
          granule[64 + j] ^= data[i];
        end
      end
    end
    granule[PARITY_BIT] = ^granule[70:0];
    return granule;
  endfunction

  function automatic logic [WORD_BITS-1:0] word_encode(logic [255:0] data, logic [31:0] mask, logic [15:0] addr,
                                                       logic [15:0] version);
    logic [WORD_BITS-1:0] word;
    for (int g = 0; g < 4; g++) begin
      word[GRANULE_BITS*g +: GRANULE_BITS] = granule_encode(data[64*g +: 64]);
    end
    word[GRANULE_BITS*4 +: GRANULE_BITS] = granule_encode({version, addr, mask});
    return word;
  endfunction

  function automatic logic [11:0] window_base_address(int window);
    return REG_WINDOW_BASE + 12'(8 * window);
  endfunction

  function automatic logic [11:0] window_limit_address(int window);
    return REG_WINDOW_LIMIT + 12'(8 * window);
  endfunction

  // Absolute version nearest a reference that has the given low 16 bits
  function automatic int unwrap(int reference, logic [15:0] version);
    logic [15:0] offset;
    offset = version - reference[15:0];
    return reference + int'($signed(offset));
  endfunction

  function automatic logic [15:0] low16(int value);
    return value[15:0];
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Random stimulus
  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic bit chance_per_mille(int per_mille);
    return int'($urandom_range(999, 0)) < per_mille;
  endfunction

endpackage
