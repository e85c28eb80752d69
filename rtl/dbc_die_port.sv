// Die-port partition: one die's elastic buffer, send and replay paths and link control.
// Deltas arrive from the spine into the elastic buffer, are corrected on their way
// to the die port register and are stored, re-encoded, in the replay buffer. A NAK
// from the die replays the stored deltas through their own decoder.
module dbc_die_port #(
  parameter int ELASTIC_DEPTH = dbc_pkg::ELASTIC_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Spine edge
  input  logic                                spine_valid,
  input  logic [dbc_pkg::WORD_W-1:0]          spine_delta,
  output logic                                spine_credit,
  input  logic                                spine_enable,
  input  logic [2:0]                          spine_err_inject,
  output logic                                spine_ack_valid,
  output logic [dbc_pkg::VERSION_W-1:0]       spine_ack_version,
  output logic [1:0]                          spine_err_corrected,
  output logic [1:0]                          spine_err_uncorrected,

  // Die edge
  output logic                                die_tx_valid,
  output logic [dbc_pkg::DATA_W-1:0]          die_tx_data,
  output logic [dbc_pkg::MASK_W-1:0]          die_tx_mask,
  output logic [dbc_pkg::ADDR_W-1:0]          die_tx_addr,
  output logic [dbc_pkg::VERSION_W-1:0]       die_tx_version,
  input  logic                                die_tx_credit,
  input  logic                                die_rx_valid,
  input  logic [dbc_pkg::VERSION_W-1:0]       die_rx_version,
  input  logic                                die_rx_nak,

  // Scan
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [9:0]                          scan_in,
  output logic [9:0]                          scan_out
);

  import dbc_pkg::*;

  localparam int DELTA_W = GRANULES * 64;
  localparam int FIELDS_W = DATA_W + MASK_W + ADDR_W;
  localparam int VERSION_LSB = 4 * 64 + G4_VERSION_LSB;

  logic                 reset_n_q;
  logic                 core_rst_n;

  logic                 head_valid;
  logic [WORD_W-1:0]    head_word;
  logic                 pop;

  logic [DELTA_W-1:0]   send_decoded;
  logic                 send_decoded_corrected;
  logic                 send_decoded_uncorrectable;
  logic [DELTA_W-1:0]   send_delta;
  logic                 send_corrected;
  logic                 send_uncorrectable;
  logic                 send_valid;
  logic [VERSION_W-1:0] send_version;

  logic                 credit;
  logic                 return_valid;
  logic [VERSION_W-1:0] return_version;
  logic                 return_nak;

  logic                 sent_new;
  logic                 read_enable;
  logic [7:0]           read_address;
  logic                 read_capture;
  logic [WORD_W-1:0]    read_word;
  logic                 replay_valid;
  logic [VERSION_W-1:0] replay_version;
  logic [DELTA_W-1:0]   replay_delta;
  logic                 replay_corrected;
  logic                 replay_uncorrectable;

  // Partition reset register, bypassed in test mode so that scan controls the reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : reset_n_q;

  // Elastic buffer
  dbc_elastic_buffer #(
    .DEPTH (ELASTIC_DEPTH)
  ) u_elastic_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .load       (spine_valid),
    .load_word  (spine_delta),
    .pop        (pop),
    .head_valid (head_valid),
    .head_word  (head_word)
  );

  // Send-path correction
  dbc_secded_dec u_send_dec (
    .word          (head_word),
    .data          (send_decoded),
    .corrected     (send_decoded_corrected),
    .uncorrectable (send_decoded_uncorrectable)
  );

  // The correction register loads the head at every edge, and send_valid marks a pop
  always_ff @(posedge clk) begin
    send_delta <= send_decoded;
    send_corrected <= send_decoded_corrected;
    send_uncorrectable <= send_decoded_uncorrectable;
  end

  // Link control
  dbc_replay_ctrl u_replay_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .pop               (pop),
    .spine_credit      (spine_credit),
    .send_valid        (send_valid),
    .send_version      (send_version),
    .credit            (credit),
    .return_valid      (return_valid),
    .return_version    (return_version),
    .return_nak        (return_nak),
    .spine_enable      (spine_enable),
    .sent_new          (sent_new),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_capture      (read_capture),
    .replay_valid      (replay_valid),
    .replay_version    (replay_version),
    .spine_ack_valid   (spine_ack_valid),
    .spine_ack_version (spine_ack_version)
  );

  // Replay buffer, written from the die port register
  dbc_replay_buffer u_replay_buffer (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (sent_new),
    .write_data    (die_tx_data),
    .write_mask    (die_tx_mask),
    .write_addr    (die_tx_addr),
    .write_version (die_tx_version),
    .err_inject    (spine_err_inject),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .read_word     (read_word)
  );

  // Replay-path correction
  dbc_secded_dec u_replay_dec (
    .word          (read_word),
    .data          (replay_delta),
    .corrected     (replay_corrected),
    .uncorrectable (replay_uncorrectable)
  );

  // Die port
  dbc_die_tx u_die_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .send_valid     (send_valid),
    .send_fields    (send_delta[FIELDS_W-1:0]),
    .send_version   (send_version),
    .replay_valid   (replay_valid),
    .replay_fields  (replay_delta[FIELDS_W-1:0]),
    .replay_version (replay_version),
    .sent_new       (sent_new),
    .die_tx_valid   (die_tx_valid),
    .die_tx_data    (die_tx_data),
    .die_tx_mask    (die_tx_mask),
    .die_tx_addr    (die_tx_addr),
    .die_tx_version (die_tx_version)
  );

  dbc_die_rx u_die_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .die_tx_credit  (die_tx_credit),
    .die_rx_valid   (die_rx_valid),
    .die_rx_version (die_rx_version),
    .die_rx_nak     (die_rx_nak),
    .credit         (credit),
    .return_valid   (return_valid),
    .return_version (return_version),
    .return_nak     (return_nak)
  );

  // Error pulses, one per delta on each path. A version field that disagrees with
  // the partition's own version counts as uncorrectable.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spine_err_corrected <= '0;
      spine_err_uncorrected <= '0;
    end else begin
      spine_err_corrected[0] <= send_valid & send_corrected;
      spine_err_uncorrected[0] <= send_valid & (send_uncorrectable | (send_delta[VERSION_LSB +: VERSION_W] != send_version));
      spine_err_corrected[1] <= replay_valid & replay_corrected;
      spine_err_uncorrected[1] <= replay_valid & (replay_uncorrectable | (replay_delta[VERSION_LSB +: VERSION_W] != replay_version));
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
