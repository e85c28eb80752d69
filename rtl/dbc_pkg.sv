// Shared widths, word layouts and the SEC-DED code of Dampel-DBC
package dbc_pkg;

  // Elastic-buffer depth, shared by the fan-out credit counters and every partition
  localparam int ELASTIC_DEPTH = 5;

  // Delta fields
  localparam int DATA_W = 256;
  localparam int MASK_W = 32;
  localparam int ADDR_W = 16;
  localparam int VERSION_W = 16;
  localparam int DIES = 4;

  // Protected word: five (72,64) granules
  localparam int GRANULES = 5;
  localparam int GRANULE_W = 72;
  localparam int WORD_W = GRANULES * GRANULE_W;

  // Granule 4 holds {version, address, byte mask}
  localparam int G4_MASK_LSB = 0;
  localparam int G4_ADDR_LSB = 32;
  localparam int G4_VERSION_LSB = 48;

  // Ingest FIFO entry: protected word, then three copies of the die mask
  localparam int FIFO_W = 384;
  localparam int FIFO_MASK_LSB = WORD_W;

  // Replay buffer entry
  localparam int REPLAY_W = 384;
  localparam int REPLAY_DEPTH = 256;

  // Epoch table entry: {version, die mask, draw ID} and seven check bits
  localparam int DRAW_ID_W = 16;
  localparam int EPOCH_DATA_W = 36;
  localparam int EPOCH_W = 46;

  // Codeword position of data bit i: the i-th integer from 3 up that is not a power of two
  function automatic int secded_position(input int index);
    int position;
    int seen;
    position = 2;
    seen = -1;
    while (seen < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        seen = seen + 1;
      end
    end
    return position;
  endfunction

  // Hamming check bits over up to 64 data bits; unused upper data bits must be zero
  function automatic logic [6:0] hamming_check(input logic [63:0] data);
    logic [6:0] check;
    int position;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      position = secded_position(i);
      for (int j = 0; j < 7; j++) begin
        if (position[j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  // (72,64) granule: {overall parity, check[6:0], data}
  function automatic logic [71:0] secded64_encode(input logic [63:0] data);
    logic [6:0] check;
    logic parity;
    check = hamming_check(data);
    parity = ^{data, check};
    return {parity, check, data};
  endfunction

  // (43,36) epoch entry: {overall parity, check[5:0], data}
  function automatic logic [42:0] secded36_encode(input logic [35:0] data);
    logic [6:0] check;
    logic parity;
    check = hamming_check({28'b0, data});
    parity = ^{data, check[5:0]};
    return {parity, check[5:0], data};
  endfunction

  // Encode a delta into the 360-bit protected word
  function automatic logic [WORD_W-1:0] encode_delta(input logic [DATA_W-1:0] data,
                                                     input logic [MASK_W-1:0] mask,
                                                     input logic [ADDR_W-1:0] addr,
                                                     input logic [VERSION_W-1:0] version);
    logic [WORD_W-1:0] word;
    for (int g = 0; g < 4; g++) begin
      word[g*GRANULE_W +: GRANULE_W] = secded64_encode(data[g*64 +: 64]);
    end
    word[4*GRANULE_W +: GRANULE_W] = secded64_encode({version, addr, mask});
    return word;
  endfunction

  // Majority of three stored copies of the die mask
  function automatic logic [DIES-1:0] vote_mask(input logic [3*DIES-1:0] copies);
    logic [DIES-1:0] a;
    logic [DIES-1:0] b;
    logic [DIES-1:0] c;
    a = copies[0 +: DIES];
    b = copies[DIES +: DIES];
    c = copies[2*DIES +: DIES];
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Modulo-2^16 order: true when a comes strictly before b
  function automatic logic version_before(input logic [VERSION_W-1:0] a, input logic [VERSION_W-1:0] b);
    logic [VERSION_W-1:0] difference;
    difference = a - b;
    return difference[VERSION_W-1];
  endfunction

endpackage
