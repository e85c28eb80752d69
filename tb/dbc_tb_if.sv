// Port values as the Dampel-DBC testbench drives and samples them
interface dbc_tb_if (
  input logic clk,
  input logic pclk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  // clk period in force; a run may slow clk down for a while
  real clk_period_ns = 0.943;

  // Where in the clk period rst_n reaches its pin, as a fraction after the rising edge. Keep
  // it off 0.5: a copy that landed on the falling edge stopped Verilator from running the
  // bench's falling-edge process from then on.
  real reset_phase = 0.75;

  // Command processor and dispatch
  logic cp_wr_valid = 1'b0;
  logic cp_wr_ready;
  logic [255:0] cp_wr_data = '0;
  logic [31:0] cp_wr_mask = '0;
  logic [15:0] cp_wr_addr = '0;
  logic cp_draw_valid = 1'b0;
  logic cp_draw_ready;
  logic [15:0] cp_draw_id = '0;
  logic [3:0] cp_draw_dies = '0;
  logic disp_grant_valid;
  logic [15:0] disp_grant_id;

  // Dies
  logic tx_valid [4];
  logic [255:0] tx_data [4];
  logic [31:0] tx_mask [4];
  logic [15:0] tx_addr [4];
  logic [15:0] tx_version [4];
  logic tx_credit [4] = '{4{1'b0}};
  logic rx_valid [4] = '{4{1'b0}};
  logic [15:0] rx_version [4] = '{4{16'h0000}};
  logic rx_nak [4] = '{4{1'b0}};

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

endinterface
