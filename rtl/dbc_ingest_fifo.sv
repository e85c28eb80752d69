// Ingest FIFO of 64 protected deltas on six two-port 64x64 register files.
// Each entry holds the 360-bit word and three copies of the die mask, voted at the output.
// The macros' read outputs hold between reads and act as the head of the queue. We read
// ahead whenever the skid register is free, and the skid register takes the old head when
// a read replaces one the fan-out did not take, so one entry leaves every cycle.
module dbc_ingest_fifo
  import dbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [WORD_W-1:0] write_word,
  input  logic [DIES-1:0]   write_dies,

  input  logic              inject_enable,
  input  logic              inject_double,
  input  logic              inject_version,
  input  logic [2:0]        inject_granule,

  output logic              head_valid,
  output logic [WORD_W-1:0] head_word,
  output logic [DIES-1:0]   head_dies,
  input  logic              head_take,

  output logic              fifo_read
);

  localparam int MACROS = FIFO_W / 64;
  localparam int STORED_W = WORD_W + 3 * DIES;

  logic [6:0]          write_pointer;
  logic [6:0]          read_pointer;
  logic [WORD_W-1:0]   flip;
  logic [DIES-1:0]     mask_flip;
  logic [FIFO_W-1:0]   write_entry;
  logic [FIFO_W-1:0]   read_entry;
  logic                read_valid;
  logic                skid_valid;
  logic [STORED_W-1:0] skid_entry;
  logic [STORED_W-1:0] head_entry;

  // Error injection
  always_comb begin
    flip = '0;
    mask_flip = '0;
    if (inject_enable) begin
      if (inject_version) begin
        flip[4 * GRANULE_W + G4_VERSION_LSB] = 1'b1;
        flip[4 * GRANULE_W + G4_VERSION_LSB + 1] = inject_double;
      end else if (inject_granule >= 3'd5) begin
        mask_flip[0] = 1'b1;
        mask_flip[1] = inject_double;
      end else if (inject_granule == 3'd4) begin
        flip[4 * GRANULE_W] = 1'b1;
        flip[4 * GRANULE_W + 1] = inject_double;
      end else begin
        for (int g = 0; g < 4; g++) begin
          if (inject_granule == 3'(g)) begin
            flip[g * GRANULE_W] = 1'b1;
            flip[g * GRANULE_W + 1] = inject_double;
          end
        end
      end
    end
  end

  assign write_entry = {{(FIFO_W - STORED_W){1'b0}}, write_dies, write_dies, write_dies ^ mask_flip, write_word ^ flip};

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dbc_regfile_64x64 u_regfile (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_pointer[5:0]),
      .write_data    (write_entry[m * 64 +: 64]),
      .read_enable   (fifo_read),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_entry[m * 64 +: 64])
    );
  end

  // Pointers
  // The port's ready flag keeps the entries in use at 64 or fewer, so the write side
  // needs no full check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // Read ahead and skid register
  assign fifo_read = (write_pointer != read_pointer) & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~head_take;
    end else begin
      read_valid <= fifo_read | (read_valid & ~head_take);
      skid_valid <= fifo_read & read_valid & ~head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_entry <= read_entry[STORED_W-1:0];
    end
  end

  // Head of the queue
  assign head_valid = skid_valid | read_valid;
  assign head_entry = skid_valid ? skid_entry : read_entry[STORED_W-1:0];
  assign head_word = head_entry[WORD_W-1:0];
  assign head_dies = vote_mask(head_entry[FIFO_MASK_LSB +: 3 * DIES]);

endmodule
