// Configuration and status registers, error counters and the clk side of the APB crossing.
// An APB access arrives as a request level with its address and data held stable by the
// APB side. We perform it once, keep the read value in a holding register and raise the
// acknowledge, which falls again after the request does. After a core reset a request is
// served only once it has been seen low, so an access that met the reset is never done late.
module dbc_config
  import dbc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           apb_request,
  input  logic [11:2]                    apb_address,
  input  logic                           apb_write,
  input  logic [15:0]                    apb_wdata,
  output logic                           apb_acknowledge,
  output logic [31:0]                    apb_rdata,

  output logic [DIES-1:0]                die_enable,
  output logic [3:0]                     window_enable,
  output logic [3:0][ADDR_W-1:0]         window_base,
  output logic [3:0][ADDR_W-1:0]         window_limit,

  output logic                           inject_fifo,
  output logic                           inject_epoch,
  output logic                           inject_double,
  output logic                           inject_version,
  output logic [2:0]                     inject_granule,
  output logic [DIES-1:0][2:0]           spine_err_inject,
  input  logic                           fifo_write,
  input  logic                           epoch_write,

  input  logic                           stamp_now,
  input  logic                           stamped,
  input  logic [VERSION_W-1:0]           last_version,
  input  logic [DIES-1:0]                spine_enable,

  input  logic [DIES-1:0][1:0]           spine_err_corrected,
  input  logic [DIES-1:0][1:0]           spine_err_uncorrected,
  input  logic                           epoch_err_corrected,
  input  logic                           epoch_err_uncorrected
);

  localparam int COUNTERS = 18;
  localparam int COUNTER_INDEX = 16;
  localparam int INJECT_INDEX = 36;

  logic                             request_sync;
  logic                             armed;
  logic                             access;
  logic                             write_access;
  logic [9:0]                       index;
  logic [31:0]                      read_value;

  logic [1:0]                       inject_target;
  logic                             inject_continuous;
  logic [DIES-1:0]                  inject_parts;
  logic                             inject_used;

  logic [COUNTERS-1:0]              error_event;
  logic [COUNTERS-1:0][15:0]        error_count;

  // Crossing
  dbc_sync u_sync_request (
    .clk      (clk),
    .async_in (apb_request),
    .sync_out (request_sync)
  );

  assign access = armed & request_sync & ~apb_acknowledge;
  assign write_access = access & apb_write;
  assign index = apb_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      apb_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        apb_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        apb_acknowledge <= 1'b0;
      end
    end
  end

  // The read holding register has no reset. A core reset that starts while the
  // acknowledge is crossing to pclk must not change the value the slave takes.
  always_ff @(posedge clk) begin
    if (access) begin
      apb_rdata <= read_value;
    end
  end

  // Die enables
  // A set is refused once a version has been stamped, and also when the first stamp
  // happens at this edge, because that delta already carries the old mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_enable <= '0;
    end else if (write_access && index == 10'd0) begin
      if (stamped || stamp_now) begin
        die_enable <= die_enable & apb_wdata[DIES-1:0];
      end else begin
        die_enable <= apb_wdata[DIES-1:0];
      end
    end
  end

  // Windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= '0;
      window_base <= '0;
      window_limit <= '0;
    end else if (write_access) begin
      if (index == 10'd3) begin
        window_enable <= apb_wdata[3:0];
      end
      for (int w = 0; w < 4; w++) begin
        if (index == 10'(4 + 2 * w)) begin
          window_base[w] <= apb_wdata[ADDR_W-1:0];
        end
        if (index == 10'(5 + 2 * w)) begin
          window_limit[w] <= apb_wdata[ADDR_W-1:0];
        end
      end
    end
  end

  // Error injection
  // A one-shot injection returns TARGET to 0 after the write that it flipped. An APB
  // write at the same edge wins.
  assign inject_fifo = inject_target == 2'd1;
  assign inject_epoch = inject_target == 2'd2;
  assign inject_used = (inject_fifo & fifo_write) | (inject_epoch & epoch_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_target <= '0;
      inject_double <= 1'b0;
      inject_version <= 1'b0;
      inject_granule <= '0;
      inject_continuous <= 1'b0;
      inject_parts <= '0;
    end else if (write_access && index == 10'(INJECT_INDEX)) begin
      inject_target <= apb_wdata[1:0];
      inject_double <= apb_wdata[2];
      inject_version <= apb_wdata[3];
      inject_granule <= apb_wdata[6:4];
      inject_continuous <= apb_wdata[7];
      inject_parts <= apb_wdata[11:8];
    end else if (inject_used && !inject_continuous) begin
      inject_target <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_err_inject <= '0;
    end else begin
      for (int n = 0; n < DIES; n++) begin
        if (inject_target == 2'd3 && inject_parts[n]) begin
          spine_err_inject[n] <= {inject_version, inject_double, 1'b1};
        end else begin
          spine_err_inject[n] <= '0;
        end
      end
    end
  end

  // Error counters
  // Events are registered first, since the partitions' flags cross the whole top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= '0;
    end else begin
      for (int n = 0; n < DIES; n++) begin
        error_event[2 * n +: 2] <= spine_err_corrected[n];
        error_event[2 * DIES + 2 * n +: 2] <= spine_err_uncorrected[n];
      end
      error_event[4 * DIES] <= epoch_err_corrected;
      error_event[4 * DIES + 1] <= epoch_err_uncorrected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (write_access && index == 10'(COUNTER_INDEX + k)) begin
          error_count[k] <= {15'd0, error_event[k]};
        end else if (error_event[k] && error_count[k] != 16'hFFFF) begin
          error_count[k] <= error_count[k] + 16'd1;
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (index)
      10'd0: read_value[DIES-1:0] = die_enable;
      10'd1: read_value[DIES:0] = {stamped, spine_enable};
      10'd2: read_value[VERSION_W-1:0] = last_version;
      10'd3: read_value[3:0] = window_enable;
      10'(INJECT_INDEX): read_value[11:0] = {inject_parts, inject_continuous, inject_granule,
                                             inject_version, inject_double, inject_target};
      default: begin
        for (int w = 0; w < 4; w++) begin
          if (index == 10'(4 + 2 * w)) begin
            read_value[ADDR_W-1:0] = window_base[w];
          end
          if (index == 10'(5 + 2 * w)) begin
            read_value[ADDR_W-1:0] = window_limit[w];
          end
        end
        for (int k = 0; k < COUNTERS; k++) begin
          if (index == 10'(COUNTER_INDEX + k)) begin
            read_value[15:0] = error_count[k];
          end
        end
      end
    endcase
  end

endmodule
