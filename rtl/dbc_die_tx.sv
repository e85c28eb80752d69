// Die port output registers, fed by the send path or the replay path
module dbc_die_tx
  import dbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              send_valid,
  input  logic [DATA_W+MASK_W+ADDR_W-1:0]   send_fields,
  input  logic [VERSION_W-1:0]              send_version,
  input  logic                              replay_valid,
  input  logic [DATA_W+MASK_W+ADDR_W-1:0]   replay_fields,
  input  logic [VERSION_W-1:0]              replay_version,
  output logic                              sent_new,
  output logic                              die_tx_valid,
  output logic [DATA_W-1:0]                 die_tx_data,
  output logic [MASK_W-1:0]                 die_tx_mask,
  output logic [ADDR_W-1:0]                 die_tx_addr,
  output logic [VERSION_W-1:0]              die_tx_version
);

  // Fields in the order of the corrected word: data, then granule 4's mask and address
  localparam int MASK_LSB = DATA_W + G4_MASK_LSB;
  localparam int ADDR_LSB = DATA_W + G4_ADDR_LSB;

  // Flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_tx_valid <= 1'b0;
      sent_new <= 1'b0;
    end else begin
      die_tx_valid <= send_valid | replay_valid;
      sent_new <= send_valid;
    end
  end

  // Delta fields load at every edge, so the send flag drives only a few loads and can
  // also serve as the spine credit. The paths never carry a delta in the same cycle.
  always_ff @(posedge clk) begin
    if (replay_valid) begin
      die_tx_data <= replay_fields[0 +: DATA_W];
      die_tx_mask <= replay_fields[MASK_LSB +: MASK_W];
      die_tx_addr <= replay_fields[ADDR_LSB +: ADDR_W];
      die_tx_version <= replay_version;
    end else begin
      die_tx_data <= send_fields[0 +: DATA_W];
      die_tx_mask <= send_fields[MASK_LSB +: MASK_W];
      die_tx_addr <= send_fields[ADDR_LSB +: ADDR_W];
      die_tx_version <= send_version;
    end
  end

endmodule
