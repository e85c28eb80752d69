// Top-level testbench of Dampel-DBC
module dbc_tb;
  import dbc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks; pclk is asynchronous to clk
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk_period_ns = period_ns;
    forever #(bus.clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  dbc_tb_if bus (
    .clk  (clk),
    .pclk (pclk)
  );

  // Inputs at the pins
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic cp_wr_valid = 1'b0;
  logic [255:0] cp_wr_data = '0;
  logic [31:0] cp_wr_mask = '0;
  logic [15:0] cp_wr_addr = '0;
  logic cp_draw_valid = 1'b0;
  logic [15:0] cp_draw_id = '0;
  logic [3:0] cp_draw_dies = '0;
  logic tx_credit [4] = '{4{1'b0}};
  logic rx_valid [4] = '{4{1'b0}};
  logic [15:0] rx_version [4] = '{4{16'h0000}};
  logic rx_nak [4] = '{4{1'b0}};
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // The bench writes its inputs through a virtual interface, and Verilator can miss such a
  // write in the continuous logic of a netlist. This module copies them to the pins after
  // every bench write: clk inputs at three quarters of the period, rst_n at the phase that
  // the bench sets, APB inputs 4 ns after the pclk edge.
  always @(posedge clk) begin
    #(bus.reset_phase * bus.clk_period_ns);
    rst_n = bus.rst_n;
  end

  always @(posedge clk) begin
    #(0.75 * bus.clk_period_ns);
    test_mode = bus.test_mode;
    cp_wr_valid = bus.cp_wr_valid;
    cp_wr_data = bus.cp_wr_data;
    cp_wr_mask = bus.cp_wr_mask;
    cp_wr_addr = bus.cp_wr_addr;
    cp_draw_valid = bus.cp_draw_valid;
    cp_draw_id = bus.cp_draw_id;
    cp_draw_dies = bus.cp_draw_dies;
    for (int n = 0; n < 4; n++) begin
      tx_credit[n] = bus.tx_credit[n];
      rx_valid[n] = bus.rx_valid[n];
      rx_version[n] = bus.rx_version[n];
      rx_nak[n] = bus.rx_nak[n];
    end
  end

  always @(posedge pclk) begin
    #4.0;
    presetn = bus.presetn;
    apb_psel = bus.apb_psel;
    apb_penable = bus.apb_penable;
    apb_pwrite = bus.apb_pwrite;
    apb_paddr = bus.apb_paddr;
    apb_pwdata = bus.apb_pwdata;
  end

  // Scan shift is held off; test_mode comes from the bench with the core inputs
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [47:0] scan_out;

  dbc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cp_wr_valid      (cp_wr_valid),
    .cp_wr_ready      (bus.cp_wr_ready),
    .cp_wr_data       (cp_wr_data),
    .cp_wr_mask       (cp_wr_mask),
    .cp_wr_addr       (cp_wr_addr),
    .cp_draw_valid    (cp_draw_valid),
    .cp_draw_ready    (bus.cp_draw_ready),
    .cp_draw_id       (cp_draw_id),
    .cp_draw_dies     (cp_draw_dies),
    .disp_grant_valid (bus.disp_grant_valid),
    .disp_grant_id    (bus.disp_grant_id),
    .die0_tx_valid    (bus.tx_valid[0]),
    .die0_tx_data     (bus.tx_data[0]),
    .die0_tx_mask     (bus.tx_mask[0]),
    .die0_tx_addr     (bus.tx_addr[0]),
    .die0_tx_version  (bus.tx_version[0]),
    .die0_tx_credit   (tx_credit[0]),
    .die0_rx_valid    (rx_valid[0]),
    .die0_rx_version  (rx_version[0]),
    .die0_rx_nak      (rx_nak[0]),
    .die1_tx_valid    (bus.tx_valid[1]),
    .die1_tx_data     (bus.tx_data[1]),
    .die1_tx_mask     (bus.tx_mask[1]),
    .die1_tx_addr     (bus.tx_addr[1]),
    .die1_tx_version  (bus.tx_version[1]),
    .die1_tx_credit   (tx_credit[1]),
    .die1_rx_valid    (rx_valid[1]),
    .die1_rx_version  (rx_version[1]),
    .die1_rx_nak      (rx_nak[1]),
    .die2_tx_valid    (bus.tx_valid[2]),
    .die2_tx_data     (bus.tx_data[2]),
    .die2_tx_mask     (bus.tx_mask[2]),
    .die2_tx_addr     (bus.tx_addr[2]),
    .die2_tx_version  (bus.tx_version[2]),
    .die2_tx_credit   (tx_credit[2]),
    .die2_rx_valid    (rx_valid[2]),
    .die2_rx_version  (rx_version[2]),
    .die2_rx_nak      (rx_nak[2]),
    .die3_tx_valid    (bus.tx_valid[3]),
    .die3_tx_data     (bus.tx_data[3]),
    .die3_tx_mask     (bus.tx_mask[3]),
    .die3_tx_addr     (bus.tx_addr[3]),
    .die3_tx_version  (bus.tx_version[3]),
    .die3_tx_credit   (tx_credit[3]),
    .die3_rx_valid    (rx_valid[3]),
    .die3_rx_version  (rx_version[3]),
    .die3_rx_nak      (rx_nak[3]),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (bus.apb_prdata),
    .apb_pready       (bus.apb_pready),
    .apb_pslverr      (bus.apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  dbc_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(bus, period_ns);
    bench.run();
  end

  always @(posedge clk) begin
    if (bench != null) begin
      bench.on_clk_rise();
    end
  end

  always @(negedge clk) begin
    if (bench != null) begin
      bench.on_clk_fall();
    end
  end

  always @(posedge pclk) begin
    if (bench != null) begin
      bench.on_pclk_rise();
    end
  end

  always @(negedge pclk) begin
    if (bench != null) begin
      bench.on_pclk_fall();
    end
  end

endmodule
