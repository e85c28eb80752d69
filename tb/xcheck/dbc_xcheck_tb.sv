// Four-state reset check of dbc_top: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module dbc_xcheck_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 10.0;
  localparam integer RESET_CYCLES = 96;
  localparam integer SETTLE_CYCLES = 64;
  localparam integer RUN_CYCLES = 96;
  localparam integer CORE_OUT_OF_RESET_EDGE = 6;
  localparam integer CONTROLS = 8 + 48 + 24;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Inputs, every one at a known level
  reg         cp_wr_valid = 1'b0;
  reg [255:0] cp_wr_data = {8{32'h5a5a_c3c3}};
  reg [31:0]  cp_wr_mask = 32'hffff_ffff;
  reg [15:0]  cp_wr_addr = 16'h8010;
  reg         cp_draw_valid = 1'b0;
  reg [15:0]  cp_draw_id = 16'h0001;
  reg [3:0]   cp_draw_dies = 4'hf;
  reg [3:0]   die_tx_credit = 4'h0;
  reg [3:0]   die_rx_valid = 4'h0;
  reg [15:0]  die_rx_version = 16'h0000;
  reg [3:0]   die_rx_nak = 4'h0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg [11:0]  apb_paddr = 12'h000;
  reg [31:0]  apb_pwdata = 32'h0000_0000;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg [17:0]  scan_in = 18'h2_a5a5;

  wire         cp_wr_ready;
  wire         cp_draw_ready;
  wire         disp_grant_valid;
  wire [15:0]  disp_grant_id;
  wire [3:0]   die_tx_valid;
  wire [255:0] die_tx_data [0:3];
  wire [31:0]  die_tx_mask [0:3];
  wire [15:0]  die_tx_addr [0:3];
  wire [15:0]  die_tx_version [0:3];
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [47:0]  scan_out;

  dbc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cp_wr_valid      (cp_wr_valid),
    .cp_wr_ready      (cp_wr_ready),
    .cp_wr_data       (cp_wr_data),
    .cp_wr_mask       (cp_wr_mask),
    .cp_wr_addr       (cp_wr_addr),
    .cp_draw_valid    (cp_draw_valid),
    .cp_draw_ready    (cp_draw_ready),
    .cp_draw_id       (cp_draw_id),
    .cp_draw_dies     (cp_draw_dies),
    .disp_grant_valid (disp_grant_valid),
    .disp_grant_id    (disp_grant_id),
    .die0_tx_valid    (die_tx_valid[0]),
    .die0_tx_data     (die_tx_data[0]),
    .die0_tx_mask     (die_tx_mask[0]),
    .die0_tx_addr     (die_tx_addr[0]),
    .die0_tx_version  (die_tx_version[0]),
    .die0_tx_credit   (die_tx_credit[0]),
    .die0_rx_valid    (die_rx_valid[0]),
    .die0_rx_version  (die_rx_version),
    .die0_rx_nak      (die_rx_nak[0]),
    .die1_tx_valid    (die_tx_valid[1]),
    .die1_tx_data     (die_tx_data[1]),
    .die1_tx_mask     (die_tx_mask[1]),
    .die1_tx_addr     (die_tx_addr[1]),
    .die1_tx_version  (die_tx_version[1]),
    .die1_tx_credit   (die_tx_credit[1]),
    .die1_rx_valid    (die_rx_valid[1]),
    .die1_rx_version  (die_rx_version),
    .die1_rx_nak      (die_rx_nak[1]),
    .die2_tx_valid    (die_tx_valid[2]),
    .die2_tx_data     (die_tx_data[2]),
    .die2_tx_mask     (die_tx_mask[2]),
    .die2_tx_addr     (die_tx_addr[2]),
    .die2_tx_version  (die_tx_version[2]),
    .die2_tx_credit   (die_tx_credit[2]),
    .die2_rx_valid    (die_rx_valid[2]),
    .die2_rx_version  (die_rx_version),
    .die2_rx_nak      (die_rx_nak[2]),
    .die3_tx_valid    (die_tx_valid[3]),
    .die3_tx_data     (die_tx_data[3]),
    .die3_tx_mask     (die_tx_mask[3]),
    .die3_tx_addr     (die_tx_addr[3]),
    .die3_tx_version  (die_tx_version[3]),
    .die3_tx_credit   (die_tx_credit[3]),
    .die3_rx_valid    (die_rx_valid[3]),
    .die3_rx_version  (die_rx_version),
    .die3_rx_nak      (die_rx_nak[3]),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Control outputs, and the partitions' spine outputs toward the top
  wire [CONTROLS-1:0] controls = {
    dut.u_die_port3.spine_credit, dut.u_die_port3.spine_ack_valid,
    dut.u_die_port3.spine_err_corrected, dut.u_die_port3.spine_err_uncorrected,
    dut.u_die_port2.spine_credit, dut.u_die_port2.spine_ack_valid,
    dut.u_die_port2.spine_err_corrected, dut.u_die_port2.spine_err_uncorrected,
    dut.u_die_port1.spine_credit, dut.u_die_port1.spine_ack_valid,
    dut.u_die_port1.spine_err_corrected, dut.u_die_port1.spine_err_uncorrected,
    dut.u_die_port0.spine_credit, dut.u_die_port0.spine_ack_valid,
    dut.u_die_port0.spine_err_corrected, dut.u_die_port0.spine_err_uncorrected,
    scan_out,
    apb_pslverr, apb_pready, die_tx_valid, disp_grant_valid, cp_draw_ready, cp_wr_ready
  };

  function string control_name(input integer index);
    integer partition;
    integer bit_index;
    begin
      if (index == 0) control_name = "cp_wr_ready";
      else if (index == 1) control_name = "cp_draw_ready";
      else if (index == 2) control_name = "disp_grant_valid";
      else if (index < 7) control_name = $sformatf("die%0d_tx_valid", index - 3);
      else if (index == 7) control_name = "apb_pready";
      else if (index == 8) control_name = "apb_pslverr";
      else if (index < 57) control_name = $sformatf("scan_out[%0d]", index - 9);
      else begin
        partition = (index - 57) / 6;
        bit_index = (index - 57) % 6;
        case (bit_index)
          0: control_name = $sformatf("u_die_port%0d.spine_err_uncorrected[0]", partition);
          1: control_name = $sformatf("u_die_port%0d.spine_err_uncorrected[1]", partition);
          2: control_name = $sformatf("u_die_port%0d.spine_err_corrected[0]", partition);
          3: control_name = $sformatf("u_die_port%0d.spine_err_corrected[1]", partition);
          4: control_name = $sformatf("u_die_port%0d.spine_ack_valid", partition);
          default: control_name = $sformatf("u_die_port%0d.spine_credit", partition);
        endcase
      end
    end
  endfunction

  // Count of unknown bits in a data bus
  function integer unknown_bits(input [255:0] value, input integer width);
    integer i;
    begin
      unknown_bits = 0;
      for (i = 0; i < width; i = i + 1) begin
        if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  integer edge_count = 0;
  integer release_edge = -1;
  integer samples = 0;
  integer failures = 0;
  reg [CONTROLS-1:0] reported = {CONTROLS{1'b0}};
  reg checking = 1'b0;
  integer i;
  integer die;
  integer data_unknown;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Sample half a cycle after each clk edge
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      for (i = 0; i < CONTROLS; i = i + 1) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1 && !reported[i]) begin
          reported[i] = 1'b1;
          failures = failures + 1;
          if (release_edge < 0) begin
            $display("XCHECK unknown %0s = %b at %0t ps, clk edge %0d of the reset",
                     control_name(i), controls[i], $time, edge_count);
          end
          else begin
            $display("XCHECK unknown %0s = %b at %0t ps, clk edge %0d after rst_n rose",
                     control_name(i), controls[i], $time, edge_count - release_edge);
          end
        end
      end
    end
  end

  initial begin
    $display("XCHECK resets held for %0d clk cycles, checked from clk edge %0d of the reset",
             RESET_CYCLES, SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);

    // Release both resets away from the clk edges
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_edge = edge_count;
    $display("XCHECK rst_n and presetn rose at %0t ps; the core leaves reset at clk edge 5 or %0d",
             $time, CORE_OUT_OF_RESET_EDGE);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    data_unknown = unknown_bits(disp_grant_id, 16) + unknown_bits(apb_prdata, 32);
    for (die = 0; die < 4; die = die + 1) begin
      data_unknown = data_unknown + unknown_bits(die_tx_data[die], 256) + unknown_bits(die_tx_mask[die], 32)
                   + unknown_bits(die_tx_addr[die], 16) + unknown_bits(die_tx_version[die], 16);
    end
    $display("XCHECK note: %0d of 1328 data output bits unknown at the end (not judged)", data_unknown);
    $display("XCHECK %0d control bits, %0d samples, %0d clk edges after release, %0d unknown",
             CONTROLS, samples, RUN_CYCLES, failures);
    if (failures == 0 && samples > RUN_CYCLES) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + RUN_CYCLES + 64));
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
