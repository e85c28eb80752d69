// Dampel-DBC top level: shared ingest, fan-out, dispatch gate and configuration, with
// the four die-port partitions.
module dbc_top
  import dbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cp_wr_valid,
  output logic         cp_wr_ready,
  input  logic [255:0] cp_wr_data,
  input  logic [31:0]  cp_wr_mask,
  input  logic [15:0]  cp_wr_addr,
  input  logic         cp_draw_valid,
  output logic         cp_draw_ready,
  input  logic [15:0]  cp_draw_id,
  input  logic [3:0]   cp_draw_dies,
  output logic         disp_grant_valid,
  output logic [15:0]  disp_grant_id,

  output logic         die0_tx_valid,
  output logic [255:0] die0_tx_data,
  output logic [31:0]  die0_tx_mask,
  output logic [15:0]  die0_tx_addr,
  output logic [15:0]  die0_tx_version,
  input  logic         die0_tx_credit,
  input  logic         die0_rx_valid,
  input  logic [15:0]  die0_rx_version,
  input  logic         die0_rx_nak,

  output logic         die1_tx_valid,
  output logic [255:0] die1_tx_data,
  output logic [31:0]  die1_tx_mask,
  output logic [15:0]  die1_tx_addr,
  output logic [15:0]  die1_tx_version,
  input  logic         die1_tx_credit,
  input  logic         die1_rx_valid,
  input  logic [15:0]  die1_rx_version,
  input  logic         die1_rx_nak,

  output logic         die2_tx_valid,
  output logic [255:0] die2_tx_data,
  output logic [31:0]  die2_tx_mask,
  output logic [15:0]  die2_tx_addr,
  output logic [15:0]  die2_tx_version,
  input  logic         die2_tx_credit,
  input  logic         die2_rx_valid,
  input  logic [15:0]  die2_rx_version,
  input  logic         die2_rx_nak,

  output logic         die3_tx_valid,
  output logic [255:0] die3_tx_data,
  output logic [31:0]  die3_tx_mask,
  output logic [15:0]  die3_tx_addr,
  output logic [15:0]  die3_tx_version,
  input  logic         die3_tx_credit,
  input  logic         die3_rx_valid,
  input  logic [15:0]  die3_rx_version,
  input  logic         die3_rx_nak,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [47:0]  scan_out
);

  // Resets
  logic                           core_rst_n;
  logic                           ready_rst_n;
  logic [DIES-1:0]                die_port_rst_n;
  logic                           apb_rst_n;
  logic                           apb_core_rst_n;

  // Ingest and stamp
  logic                           fifo_read;
  logic                           grant;
  logic                           filtered_valid;
  logic [DATA_W-1:0]              filtered_data;
  logic [MASK_W-1:0]              filtered_mask;
  logic [ADDR_W-1:0]              filtered_addr;
  logic                           filtered_draw_valid;
  logic [DRAW_ID_W-1:0]           filtered_draw_id;
  logic [DIES-1:0]                filtered_draw_dies;
  logic                           stamp_valid;
  logic [WORD_W-1:0]              stamp_word;
  logic [DIES-1:0]                stamp_dies;
  logic                           draw_valid;
  logic [DRAW_ID_W-1:0]           draw_id;
  logic [DIES-1:0]                draw_dies;
  logic [VERSION_W-1:0]           draw_version;
  logic [DIES-1:0]                draw_live;
  logic                           stamp_now;
  logic                           stamped;
  logic [VERSION_W-1:0]           last_version;
  logic [DIES-1:0][VERSION_W-1:0] last_die_version;

  // FIFO and fan-out
  logic                           head_valid;
  logic [WORD_W-1:0]              head_word;
  logic [DIES-1:0]                head_dies;
  logic                           head_take;
  logic [DIES-1:0]                spine_valid;
  logic [WORD_W-1:0]              spine_delta;
  logic [DIES-1:0]                spine_credit;
  logic [DIES-1:0]                spine_ack_valid;
  logic [DIES-1:0][VERSION_W-1:0] spine_ack_version;
  logic [DIES-1:0][VERSION_W-1:0] ack_version;

  // Epoch table and gate
  logic                           table_push;
  logic                           table_head_valid;
  logic [DRAW_ID_W-1:0]           table_head_id;
  logic [DIES-1:0]                table_head_dies;
  logic [VERSION_W-1:0]           table_head_version;
  logic                           table_head_take;
  logic                           table_empty;
  logic                           epoch_err_corrected;
  logic                           epoch_err_uncorrected;
  logic [DIES-1:0]                spine_enable;

  // Configuration
  logic [DIES-1:0]                die_enable;
  logic [3:0]                     window_enable;
  logic [3:0][ADDR_W-1:0]         window_base;
  logic [3:0][ADDR_W-1:0]         window_limit;
  logic                           inject_fifo;
  logic                           inject_epoch;
  logic                           inject_double;
  logic                           inject_version;
  logic [2:0]                     inject_granule;
  logic [DIES-1:0][2:0]           spine_err_inject;
  logic [DIES-1:0][1:0]           spine_err_corrected;
  logic [DIES-1:0][1:0]           spine_err_uncorrected;
  logic                           apb_request;
  logic [11:2]                    apb_request_address;
  logic                           apb_request_write;
  logic [15:0]                    apb_request_wdata;
  logic                           apb_acknowledge;
  logic [31:0]                    apb_acknowledge_rdata;

  dbc_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ready_rst_n    (ready_rst_n),
    .die_port_rst_n (die_port_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n)
  );

  dbc_ingest u_ingest (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ready_rst_n         (ready_rst_n),
    .cp_wr_valid         (cp_wr_valid),
    .cp_wr_ready         (cp_wr_ready),
    .cp_wr_data          (cp_wr_data),
    .cp_wr_mask          (cp_wr_mask),
    .cp_wr_addr          (cp_wr_addr),
    .cp_draw_valid       (cp_draw_valid),
    .cp_draw_ready       (cp_draw_ready),
    .cp_draw_id          (cp_draw_id),
    .cp_draw_dies        (cp_draw_dies),
    .window_enable       (window_enable),
    .window_base         (window_base),
    .window_limit        (window_limit),
    .fifo_read           (fifo_read),
    .draw_granted        (grant),
    .filtered_valid      (filtered_valid),
    .filtered_data       (filtered_data),
    .filtered_mask       (filtered_mask),
    .filtered_addr       (filtered_addr),
    .filtered_draw_valid (filtered_draw_valid),
    .filtered_draw_id    (filtered_draw_id),
    .filtered_draw_dies  (filtered_draw_dies)
  );

  dbc_stamp u_stamp (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .filtered_valid      (filtered_valid),
    .filtered_data       (filtered_data),
    .filtered_mask       (filtered_mask),
    .filtered_addr       (filtered_addr),
    .filtered_draw_valid (filtered_draw_valid),
    .filtered_draw_id    (filtered_draw_id),
    .filtered_draw_dies  (filtered_draw_dies),
    .die_enable          (die_enable),
    .stamp_valid         (stamp_valid),
    .stamp_word          (stamp_word),
    .stamp_dies          (stamp_dies),
    .draw_valid          (draw_valid),
    .draw_id             (draw_id),
    .draw_dies           (draw_dies),
    .draw_version        (draw_version),
    .draw_live           (draw_live),
    .stamp_now           (stamp_now),
    .stamped             (stamped),
    .last_version        (last_version),
    .last_die_version    (last_die_version)
  );

  dbc_ingest_fifo u_ingest_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_valid    (stamp_valid),
    .write_word     (stamp_word),
    .write_dies     (stamp_dies),
    .inject_enable  (inject_fifo),
    .inject_double  (inject_double),
    .inject_version (inject_version),
    .inject_granule (inject_granule),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_dies      (head_dies),
    .head_take      (head_take),
    .fifo_read      (fifo_read)
  );

  dbc_fanout u_fanout (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .head_dies         (head_dies),
    .head_take         (head_take),
    .spine_valid       (spine_valid),
    .spine_delta       (spine_delta),
    .spine_credit      (spine_credit),
    .spine_ack_valid   (spine_ack_valid),
    .spine_ack_version (spine_ack_version),
    .ack_version       (ack_version)
  );

  dbc_epoch_table u_epoch_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .push            (table_push),
    .push_id         (draw_id),
    .push_dies       (draw_dies),
    .push_version    (draw_version),
    .inject_enable   (inject_epoch),
    .inject_double   (inject_double),
    .head_valid      (table_head_valid),
    .head_id         (table_head_id),
    .head_dies       (table_head_dies),
    .head_version    (table_head_version),
    .head_take       (table_head_take),
    .empty           (table_empty),
    .err_corrected   (epoch_err_corrected),
    .err_uncorrected (epoch_err_uncorrected)
  );

  dbc_dispatch_gate u_dispatch_gate (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .draw_valid         (draw_valid),
    .draw_id            (draw_id),
    .draw_dies          (draw_dies),
    .draw_version       (draw_version),
    .draw_live          (draw_live),
    .table_head_valid   (table_head_valid),
    .table_head_id      (table_head_id),
    .table_head_dies    (table_head_dies),
    .table_head_version (table_head_version),
    .table_head_take    (table_head_take),
    .table_empty        (table_empty),
    .table_push         (table_push),
    .ack_version        (ack_version),
    .last_die_version   (last_die_version),
    .die_enable         (die_enable),
    .spine_enable       (spine_enable),
    .grant              (grant),
    .disp_grant_valid   (disp_grant_valid),
    .disp_grant_id      (disp_grant_id)
  );

  dbc_config u_config (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .apb_request           (apb_request),
    .apb_address           (apb_request_address),
    .apb_write             (apb_request_write),
    .apb_wdata             (apb_request_wdata),
    .apb_acknowledge       (apb_acknowledge),
    .apb_rdata             (apb_acknowledge_rdata),
    .die_enable            (die_enable),
    .window_enable         (window_enable),
    .window_base           (window_base),
    .window_limit          (window_limit),
    .inject_fifo           (inject_fifo),
    .inject_epoch          (inject_epoch),
    .inject_double         (inject_double),
    .inject_version        (inject_version),
    .inject_granule        (inject_granule),
    .spine_err_inject      (spine_err_inject),
    .fifo_write            (stamp_valid),
    .epoch_write           (table_push),
    .stamp_now             (stamp_now),
    .stamped               (stamped),
    .last_version          (last_version),
    .spine_enable          (spine_enable),
    .spine_err_corrected   (spine_err_corrected),
    .spine_err_uncorrected (spine_err_uncorrected),
    .epoch_err_corrected   (epoch_err_corrected),
    .epoch_err_uncorrected (epoch_err_uncorrected)
  );

  dbc_apb_slave u_apb_slave (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_core_rst_n    (apb_core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (apb_request),
    .request_address   (apb_request_address),
    .request_write     (apb_request_write),
    .request_wdata     (apb_request_wdata),
    .acknowledge       (apb_acknowledge),
    .acknowledge_rdata (apb_acknowledge_rdata)
  );

  // Partitions
  // The four partitions share scan_in[9:0] by broadcast and keep their own scan outputs.

  dbc_die_port u_die_port0 (
    .clk                   (clk),
    .rst_n                 (die_port_rst_n[0]),
    .spine_valid           (spine_valid[0]),
    .spine_delta           (spine_delta),
    .spine_credit          (spine_credit[0]),
    .spine_enable          (spine_enable[0]),
    .spine_err_inject      (spine_err_inject[0]),
    .spine_ack_valid       (spine_ack_valid[0]),
    .spine_ack_version     (spine_ack_version[0]),
    .spine_err_corrected   (spine_err_corrected[0]),
    .spine_err_uncorrected (spine_err_uncorrected[0]),
    .die_tx_valid          (die0_tx_valid),
    .die_tx_data           (die0_tx_data),
    .die_tx_mask           (die0_tx_mask),
    .die_tx_addr           (die0_tx_addr),
    .die_tx_version        (die0_tx_version),
    .die_tx_credit         (die0_tx_credit),
    .die_rx_valid          (die0_rx_valid),
    .die_rx_version        (die0_rx_version),
    .die_rx_nak            (die0_rx_nak),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[9:0]),
    .scan_out              (scan_out[9:0])
  );

  dbc_die_port u_die_port1 (
    .clk                   (clk),
    .rst_n                 (die_port_rst_n[1]),
    .spine_valid           (spine_valid[1]),
    .spine_delta           (spine_delta),
    .spine_credit          (spine_credit[1]),
    .spine_enable          (spine_enable[1]),
    .spine_err_inject      (spine_err_inject[1]),
    .spine_ack_valid       (spine_ack_valid[1]),
    .spine_ack_version     (spine_ack_version[1]),
    .spine_err_corrected   (spine_err_corrected[1]),
    .spine_err_uncorrected (spine_err_uncorrected[1]),
    .die_tx_valid          (die1_tx_valid),
    .die_tx_data           (die1_tx_data),
    .die_tx_mask           (die1_tx_mask),
    .die_tx_addr           (die1_tx_addr),
    .die_tx_version        (die1_tx_version),
    .die_tx_credit         (die1_tx_credit),
    .die_rx_valid          (die1_rx_valid),
    .die_rx_version        (die1_rx_version),
    .die_rx_nak            (die1_rx_nak),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[9:0]),
    .scan_out              (scan_out[19:10])
  );

  dbc_die_port u_die_port2 (
    .clk                   (clk),
    .rst_n                 (die_port_rst_n[2]),
    .spine_valid           (spine_valid[2]),
    .spine_delta           (spine_delta),
    .spine_credit          (spine_credit[2]),
    .spine_enable          (spine_enable[2]),
    .spine_err_inject      (spine_err_inject[2]),
    .spine_ack_valid       (spine_ack_valid[2]),
    .spine_ack_version     (spine_ack_version[2]),
    .spine_err_corrected   (spine_err_corrected[2]),
    .spine_err_uncorrected (spine_err_uncorrected[2]),
    .die_tx_valid          (die2_tx_valid),
    .die_tx_data           (die2_tx_data),
    .die_tx_mask           (die2_tx_mask),
    .die_tx_addr           (die2_tx_addr),
    .die_tx_version        (die2_tx_version),
    .die_tx_credit         (die2_tx_credit),
    .die_rx_valid          (die2_rx_valid),
    .die_rx_version        (die2_rx_version),
    .die_rx_nak            (die2_rx_nak),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[9:0]),
    .scan_out              (scan_out[29:20])
  );

  dbc_die_port u_die_port3 (
    .clk                   (clk),
    .rst_n                 (die_port_rst_n[3]),
    .spine_valid           (spine_valid[3]),
    .spine_delta           (spine_delta),
    .spine_credit          (spine_credit[3]),
    .spine_enable          (spine_enable[3]),
    .spine_err_inject      (spine_err_inject[3]),
    .spine_ack_valid       (spine_ack_valid[3]),
    .spine_ack_version     (spine_ack_version[3]),
    .spine_err_corrected   (spine_err_corrected[3]),
    .spine_err_uncorrected (spine_err_uncorrected[3]),
    .die_tx_valid          (die3_tx_valid),
    .die_tx_data           (die3_tx_data),
    .die_tx_mask           (die3_tx_mask),
    .die_tx_addr           (die3_tx_addr),
    .die_tx_version        (die3_tx_version),
    .die_tx_credit         (die3_tx_credit),
    .die_rx_valid          (die3_rx_valid),
    .die_rx_version        (die3_rx_version),
    .die_rx_nak            (die3_rx_nak),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[9:0]),
    .scan_out              (scan_out[39:30])
  );

  // The top's own chains are stitched by the scan stage of the flow.
  assign scan_out[47:40] = '0;

endmodule
