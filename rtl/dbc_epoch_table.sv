// Epoch table: draws waiting behind the gate, in arrival order, on one two-port 32x46.
// An entry is {version, die mask, draw ID} with seven SEC-DED check bits. As in the ingest
// FIFO, the macro's read output holds between reads and is the head of the queue, which
// is read again only once the gate takes it. The head is corrected on its way to the gate,
// and the error flags are counted once per read.
module dbc_epoch_table
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [DRAW_ID_W-1:0] push_id,
  input  logic [DIES-1:0]      push_dies,
  input  logic [VERSION_W-1:0] push_version,
  input  logic                 inject_enable,
  input  logic                 inject_double,

  output logic                 head_valid,
  output logic [DRAW_ID_W-1:0] head_id,
  output logic [DIES-1:0]      head_dies,
  output logic [VERSION_W-1:0] head_version,
  input  logic                 head_take,
  output logic                 empty,

  output logic                 err_corrected,
  output logic                 err_uncorrected
);

  localparam int CODE_W = EPOCH_DATA_W + 7;

  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;
  logic                    stored;
  logic                    table_read;
  logic                    fresh;
  logic [CODE_W-1:0]       write_code;
  logic [CODE_W-1:0]       flip;
  logic [EPOCH_W-1:0]      read_entry;
  logic [CODE_W-1:0]       read_code;
  logic [EPOCH_DATA_W-1:0] read_data;
  logic [6:0]              read_check;
  logic [5:0]              syndrome;
  logic                    parity_error;
  logic                    position_valid;
  logic [EPOCH_DATA_W-1:0] correction;
  logic [EPOCH_DATA_W-1:0] head_data;
  logic                    single_error;
  logic                    multiple_error;

  // Write with error injection on the draw ID bits
  assign write_code = secded36_encode({push_version, push_dies, push_id});
  assign flip = {{(CODE_W - 2){1'b0}}, inject_enable & inject_double, inject_enable};

  dbc_regfile_32x46 u_regfile (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_pointer[4:0]),
    .write_data    ({{(EPOCH_W - CODE_W){1'b0}}, write_code ^ flip}),
    .read_enable   (table_read),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_entry)
  );

  // Pointers and head
  // The gate's ready count keeps 32 or fewer draws outstanding, so the table can't overflow.
  assign stored = write_pointer != read_pointer;
  assign table_read = stored & (~head_valid | head_take);
  assign empty = ~stored & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (table_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      head_valid <= table_read | (head_valid & ~head_take);
      fresh <= table_read;
    end
  end

  // Syndrome
  assign read_code = read_entry[CODE_W-1:0];
  assign read_data = read_code[EPOCH_DATA_W-1:0];
  assign read_check = hamming_check({28'd0, read_data});
  assign syndrome = read_check[5:0] ^ read_code[EPOCH_DATA_W +: 6];
  assign parity_error = ^read_code;

  // Correction
  // A syndrome above the last used position can only come from several flipped bits.
  always_comb begin
    correction = '0;
    for (int i = 0; i < EPOCH_DATA_W; i++) begin
      correction[i] = parity_error & (syndrome == 6'(secded_position(i)));
    end
  end

  assign position_valid = syndrome <= 6'(secded_position(EPOCH_DATA_W - 1));
  assign single_error = parity_error & position_valid;
  assign multiple_error = (parity_error & ~position_valid) | (~parity_error & (syndrome != 6'd0));
  assign head_data = read_data ^ correction;

  assign head_id = head_data[0 +: DRAW_ID_W];
  assign head_dies = head_data[DRAW_ID_W +: DIES];
  assign head_version = head_data[DRAW_ID_W + DIES +: VERSION_W];

  // Error flags, once per read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= 1'b0;
      err_uncorrected <= 1'b0;
    end else begin
      err_corrected <= fresh & single_error;
      err_uncorrected <= fresh & multiple_error;
    end
  end

endmodule
