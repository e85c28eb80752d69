// Replay buffer: 256 protected deltas on six 256x64 macros with a clock-gated read register.
// A write re-encodes the delta from the die port register, and the error injection
// flips stored bits on their way in. A read is captured one edge after its address.
module dbc_replay_buffer
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 write_enable,
  input  logic [DATA_W-1:0]    write_data,
  input  logic [MASK_W-1:0]    write_mask,
  input  logic [ADDR_W-1:0]    write_addr,
  input  logic [VERSION_W-1:0] write_version,
  input  logic [2:0]           err_inject,
  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  input  logic                 read_capture,
  output logic [WORD_W-1:0]    read_word
);

  localparam int BANKS = REPLAY_W / 64;
  localparam int FLIP_LOW = 0;
  localparam int FLIP_VERSION = 4 * GRANULE_W + G4_VERSION_LSB;

  logic [WORD_W-1:0]   encoded;
  logic [1:0]          flip_bits;
  logic [WORD_W-1:0]   flip;
  logic [REPLAY_W-1:0] stored;
  logic [7:0]          address;
  logic [REPLAY_W-1:0] macro_out;
  logic [BANKS-1:0]    read_clk;

  // Encode and inject
  assign encoded = encode_delta(write_data, write_mask, write_addr, write_version);

  assign flip_bits = {err_inject[0] & err_inject[1], err_inject[0]};
  assign flip = err_inject[2] ? (WORD_W'(flip_bits) << FLIP_VERSION) : (WORD_W'(flip_bits) << FLIP_LOW);

  // The 24 spare bits of the last bank are written as zero and never read
  assign stored = {{(REPLAY_W - WORD_W){1'b0}}, encoded ^ flip};

  // Writes and reads never meet, because the replay issue waits for the write
  assign address = write_enable ? write_version[7:0] : read_address;

  // Macros and read register, one clock gate per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LSB = b * 64;
    localparam int WIDTH = (WORD_W - LSB < 64) ? WORD_W - LSB : 64;

    dbc_ram_256x64 u_ram (
      .clk          (clk),
      .chip_enable  (write_enable | read_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (stored[LSB +: 64]),
      .read_data    (macro_out[LSB +: 64])
    );

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_capture),
      .test_enable (test_mode),
      .gated_clk   (read_clk[b])
    );

    logic [WIDTH-1:0] read_q;

    always_ff @(posedge read_clk[b]) begin
      read_q <= macro_out[LSB +: WIDTH];
    end

    assign read_word[LSB +: WIDTH] = read_q;
  end

endmodule
