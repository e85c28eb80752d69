// SEC-DED correction of the five granules of a protected word
module dbc_secded_dec
  import dbc_pkg::*;
(
  input  logic [WORD_W-1:0]      word,
  output logic [GRANULES*64-1:0] data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  // Highest codeword position that holds a data bit
  localparam int LAST_POSITION = secded_position(63);

  logic [GRANULES-1:0] granule_corrected;
  logic [GRANULES-1:0] granule_uncorrectable;

  for (genvar g = 0; g < GRANULES; g++) begin : g_granule
    logic [63:0] stored_data;
    logic [6:0]  stored_check;
    logic [6:0]  syndrome;
    logic        parity_error;
    logic        syndrome_valid;
    logic [63:0] flip;

    assign stored_data = word[g*GRANULE_W +: 64];
    assign stored_check = word[g*GRANULE_W+64 +: 7];

    // Syndrome and overall parity
    assign syndrome = hamming_check(stored_data) ^ stored_check;
    assign parity_error = ^word[g*GRANULE_W +: GRANULE_W];
    assign syndrome_valid = (syndrome <= 7'(LAST_POSITION));

    // Single-bit correction
    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam int POSITION = secded_position(i);
      assign flip[i] = parity_error & (syndrome == 7'(POSITION));
    end

    assign data[g*64 +: 64] = stored_data ^ flip;

    // An odd parity with a syndrome that names no position means three or more flips
    assign granule_corrected[g] = parity_error & syndrome_valid;
    assign granule_uncorrectable[g] = parity_error ? !syndrome_valid : (syndrome != '0);
  end

  assign corrected = |granule_corrected;
  assign uncorrectable = |granule_uncorrectable;

endmodule
