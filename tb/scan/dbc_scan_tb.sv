// Scan shift and capture through every chain of dbc_top, on the gate-level netlists
`timescale 1ns/1ps

module dbc_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam integer MAX_CHAINS = 64;
  localparam integer MAX_CYCLES = 2048;
  localparam integer SCAN_INS = 18;
  localparam integer SCAN_OUTS = 48;
  localparam integer PARTITIONS = 4;
  localparam integer PARTITION_CHAINS = 10;

  integer chain_in [0:MAX_CHAINS-1];
  integer chain_out [0:MAX_CHAINS-1];
  integer chain_length [0:MAX_CHAINS-1];
  integer chain_inverted [0:MAX_CHAINS-1];

  // CHAINS, LONGEST and the chain table, traced from the netlists
  `include "dbc_scan_chains.vh"

  localparam integer FLUSH_CYCLES = 2 * LONGEST + 16;

  // Both clocks run at the shift period, in phase
  reg clock = 1'b0;
  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
  reg [17:0]  scan_in = 18'h0;
  wire [47:0] scan_out;

  // Functional inputs, with each die port's return inputs its own
  reg         cp_wr_valid = 1'b1;
  reg [255:0] cp_wr_data = {8{32'h3c96_a55a}};
  reg [31:0]  cp_wr_mask = 32'h0f0f_f0f0;
  reg [15:0]  cp_wr_addr = 16'h8123;
  reg         cp_draw_valid = 1'b1;
  reg [15:0]  cp_draw_id = 16'h4d21;
  reg [3:0]   cp_draw_dies = 4'b1010;
  reg [3:0]   die_tx_credit = 4'b0110;
  reg [3:0]   die_rx_valid = 4'b1111;
  reg [3:0]   die_rx_nak = 4'b0101;
  reg [15:0]  die_rx_version [0:3];
  reg         apb_psel = 1'b1;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b1;
  reg [11:0]  apb_paddr = 12'h010;
  reg [31:0]  apb_pwdata = 32'h0000_000f;

  initial begin
    die_rx_version[0] = 16'h1111;
    die_rx_version[1] = 16'h2222;
    die_rx_version[2] = 16'h4444;
    die_rx_version[3] = 16'h8888;
  end

  dbc_top dut (
    .clk              (clock),
    .rst_n            (rst_n),
    .cp_wr_valid      (cp_wr_valid),
    .cp_wr_ready      (),
    .cp_wr_data       (cp_wr_data),
    .cp_wr_mask       (cp_wr_mask),
    .cp_wr_addr       (cp_wr_addr),
    .cp_draw_valid    (cp_draw_valid),
    .cp_draw_ready    (),
    .cp_draw_id       (cp_draw_id),
    .cp_draw_dies     (cp_draw_dies),
    .disp_grant_valid (),
    .disp_grant_id    (),
    .die0_tx_valid    (),
    .die0_tx_data     (),
    .die0_tx_mask     (),
    .die0_tx_addr     (),
    .die0_tx_version  (),
    .die0_tx_credit   (die_tx_credit[0]),
    .die0_rx_valid    (die_rx_valid[0]),
    .die0_rx_version  (die_rx_version[0]),
    .die0_rx_nak      (die_rx_nak[0]),
    .die1_tx_valid    (),
    .die1_tx_data     (),
    .die1_tx_mask     (),
    .die1_tx_addr     (),
    .die1_tx_version  (),
    .die1_tx_credit   (die_tx_credit[1]),
    .die1_rx_valid    (die_rx_valid[1]),
    .die1_rx_version  (die_rx_version[1]),
    .die1_rx_nak      (die_rx_nak[1]),
    .die2_tx_valid    (),
    .die2_tx_data     (),
    .die2_tx_mask     (),
    .die2_tx_addr     (),
    .die2_tx_version  (),
    .die2_tx_credit   (die_tx_credit[2]),
    .die2_rx_valid    (die_rx_valid[2]),
    .die2_rx_version  (die_rx_version[2]),
    .die2_rx_nak      (die_rx_nak[2]),
    .die3_tx_valid    (),
    .die3_tx_data     (),
    .die3_tx_mask     (),
    .die3_tx_addr     (),
    .die3_tx_version  (),
    .die3_tx_credit   (die_tx_credit[3]),
    .die3_rx_valid    (die_rx_valid[3]),
    .die3_rx_version  (die_rx_version[3]),
    .die3_rx_nak      (die_rx_nak[3]),
    .pclk             (clock),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // One 16-bit LFSR for each scan input, so broadcast chains share a stream
  reg [15:0] lfsr [0:SCAN_INS-1];
  reg [MAX_CYCLES-1:0] applied [0:SCAN_INS-1];
  reg [MAX_CYCLES-1:0] unloaded [0:SCAN_OUTS-1];

  task next_pattern(input integer cycle);
    integer k;
    begin
      for (k = 0; k < SCAN_INS; k = k + 1) begin
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        applied[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
    end
  endtask

  integer cycle;
  integer c;
  integer k;
  integer n;
  integer m;
  integer u;
  integer compared [0:MAX_CHAINS-1];
  integer mismatches [0:MAX_CHAINS-1];
  integer failures = 0;
  integer ones;
  integer unknown;
  integer apart;
  integer pair_apart;
  integer chain_of [0:SCAN_OUTS-1];
  reg expected;
  reg observed;
  reg group_distinct;
  reg [8*80-1:0] line;

  initial begin
    if (CHAINS > MAX_CHAINS || FLUSH_CYCLES > MAX_CYCLES) begin
      $display("SHIFT FAIL: %0d chains or %0d cycles exceed the bench's arrays", CHAINS, FLUSH_CYCLES);
      $finish;
    end
    for (k = 0; k < SCAN_INS; k = k + 1) lfsr[k] = 16'h1d0f + 16'h2f17 * k;
    for (k = 0; k < SCAN_OUTS; k = k + 1) chain_of[k] = -1;
    #1;
    for (c = 0; c < CHAINS; c = c + 1) begin
      compared[c] = 0;
      mismatches[c] = 0;
      chain_of[chain_out[c]] = c;
    end

    // Flush: every value must reach its scan-out after the chain's length
    $display("SHIFT flush of %0d cycles at %0.1f ns, scan_en = 1, test_mode = 1", FLUSH_CYCLES, SHIFT_PERIOD);
    for (cycle = 0; cycle < FLUSH_CYCLES; cycle = cycle + 1) begin
      next_pattern(cycle);
      @(posedge clock);
      @(negedge clock);
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (cycle >= chain_length[c] - 1) begin
          expected = applied[chain_in[c]][cycle - chain_length[c] + 1] ^ (chain_inverted[c] % 2 == 1);
          observed = scan_out[chain_out[c]];
          compared[c] = compared[c] + 1;
          if (observed !== expected) begin
            if (mismatches[c] == 0) begin
              $display("SHIFT mismatch scan_out[%0d] after shift %0d: %b, expected %b", chain_out[c], cycle,
                       observed, expected);
            end
            mismatches[c] = mismatches[c] + 1;
          end
        end
      end
    end

    $display("SHIFT chain  scan_in  scan_out  length  inverted  compared  mismatches");
    for (c = 0; c < CHAINS; c = c + 1) begin
      $display("SHIFT %5d  %7d  %8d  %6d  %8d  %8d  %10d", c, chain_in[c], chain_out[c], chain_length[c],
               chain_inverted[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < chain_length[c]) failures = failures + 1;
    end

    // Load, one capture cycle with scan_en = 0, unload
    for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
      next_pattern(cycle);
      @(posedge clock);
      @(negedge clock);
    end
    scan_en = 1'b0;
    @(posedge clock);
    @(negedge clock);
    scan_en = 1'b1;
    scan_in = 18'h0;
    for (u = 0; u < LONGEST; u = u + 1) begin
      for (k = 0; k < SCAN_OUTS; k = k + 1) unloaded[k][u] = scan_out[k];
      @(posedge clock);
      @(negedge clock);
    end

    // Broadcast chains: the four partitions' unloads side by side
    $display("SHIFT capture with die_rx_version 1111, 2222, 4444, 8888 at die ports 0 to 3");
    $display("SHIFT chain  length  port0 ones/x  port1 ones/x apart  port2 ones/x apart  port3 ones/x apart");
    for (k = 0; k < PARTITION_CHAINS; k = k + 1) begin
      line = "";
      group_distinct = 1'b0;
      for (n = 0; n < PARTITIONS; n = n + 1) begin
        c = chain_of[10 * n + k];
        ones = 0;
        unknown = 0;
        apart = 0;
        for (u = 0; u < chain_length[c]; u = u + 1) begin
          if (unloaded[10 * n + k][u] === 1'b1) ones = ones + 1;
          if (unloaded[10 * n + k][u] !== 1'b0 && unloaded[10 * n + k][u] !== 1'b1) unknown = unknown + 1;
          if ((unloaded[10 * n + k][u] === 1'b0 && unloaded[k][u] === 1'b1) ||
              (unloaded[10 * n + k][u] === 1'b1 && unloaded[k][u] === 1'b0)) apart = apart + 1;
        end
        if (apart > 0) group_distinct = 1'b1;
        if (n == 0) $sformat(line, "%0d/%0d", ones, unknown);
        else $sformat(line, "%0s  %0d/%0d %0d", line, ones, unknown, apart);
      end
      $display("SHIFT %5d  %6d  %0s%0s", k, chain_length[chain_of[k]], line, group_distinct ? "  differ" : "");
    end

    // Every pair of partitions must differ in some known bit
    for (n = 0; n < PARTITIONS; n = n + 1) begin
      for (m = n + 1; m < PARTITIONS; m = m + 1) begin
        pair_apart = 0;
        for (k = 0; k < PARTITION_CHAINS; k = k + 1) begin
          for (u = 0; u < chain_length[chain_of[10 * n + k]]; u = u + 1) begin
            if ((unloaded[10 * n + k][u] === 1'b0 && unloaded[10 * m + k][u] === 1'b1) ||
                (unloaded[10 * n + k][u] === 1'b1 && unloaded[10 * m + k][u] === 1'b0)) pair_apart = pair_apart + 1;
          end
        end
        $display("SHIFT ports %0d and %0d unload %0d known bits apart", n, m, pair_apart);
        if (pair_apart == 0) failures = failures + 1;
      end
    end

    if (failures == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL: %0d chains or partition pairs failed", failures);
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (FLUSH_CYCLES + 2 * MAX_CYCLES + 16));
    $display("SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
