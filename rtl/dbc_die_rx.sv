// Credit and return input registers at the die edge
module dbc_die_rx
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 die_tx_credit,
  input  logic                 die_rx_valid,
  input  logic [VERSION_W-1:0] die_rx_version,
  input  logic                 die_rx_nak,
  output logic                 credit,
  output logic                 return_valid,
  output logic [VERSION_W-1:0] return_version,
  output logic                 return_nak
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      return_valid <= 1'b0;
      return_nak <= 1'b0;
    end else begin
      credit <= die_tx_credit;
      return_valid <= die_rx_valid;
      return_nak <= die_rx_valid & die_rx_nak;
    end
  end

  always_ff @(posedge clk) begin
    return_version <= die_rx_version;
  end

endmodule
