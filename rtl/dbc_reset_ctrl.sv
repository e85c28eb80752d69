// Core and APB reset synchronizers with the core reset distribution registers.
// The core reset passes two synchronizer stages and a distribution register, one for the
// top and one beside each partition. The partition adds its own register, and the top's
// core takes a matching fourth stage, so every core flip-flop leaves reset at the same edge.
// In test mode every stage is bypassed so that scan controls the resets.
module dbc_reset_ctrl
  import dbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pclk,
  input  logic            presetn,
  input  logic            test_mode,
  output logic            core_rst_n,
  output logic            ready_rst_n,
  output logic [DIES-1:0] die_port_rst_n,
  output logic            apb_rst_n,
  output logic            apb_core_rst_n
);

  logic            core_sync;
  logic            apb_sync;
  logic            apb_core_sync;

  logic            top_distribution;
  logic            top_match;
  logic [DIES-1:0] die_port_distribution;

  // Core reset
  dbc_sync u_sync_core (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync)
  );

  // The distribution registers all load the same level. They are kept apart so that
  // synthesis can't merge them, because each one is placed beside the logic it resets.
  (* keep *)
  always_ff @(posedge clk) begin
    top_distribution <= core_sync;
  end

  for (genvar n = 0; n < DIES; n++) begin : g_die_port
    (* keep *)
    always_ff @(posedge clk) begin
      die_port_distribution[n] <= core_sync;
    end
  end

  always_ff @(posedge clk) begin
    top_match <= top_distribution;
  end

  assign core_rst_n = test_mode ? rst_n : top_match;

  // The port ready flags enter reset one edge ahead of the core, so that no transfer is
  // accepted at the edge where the registers behind them take their reset values, and
  // leave it with the core.
  assign ready_rst_n = test_mode ? rst_n : top_distribution & top_match;
  assign die_port_rst_n = test_mode ? {DIES{rst_n}} : die_port_distribution;

  // APB reset
  dbc_sync u_sync_apb (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_sync)
  );

  assign apb_rst_n = test_mode ? presetn : apb_sync;

  // The APB side watches the core reset after the matching stage rather than the pin, so it
  // can't raise a request before the clk side of the crossing has left reset and seen it low.
  dbc_sync u_sync_core_to_apb (
    .clk      (pclk),
    .async_in (top_match),
    .sync_out (apb_core_sync)
  );

  assign apb_core_rst_n = test_mode ? rst_n : apb_core_sync;

endmodule
