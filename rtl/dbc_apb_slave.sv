// APB3 slave on pclk and the pclk side of the crossing to the configuration registers.
// A mapped access raises a request with its address and data held in registers, and ends
// once the synchronized acknowledge comes back, taking the read value then. A new request
// waits until the acknowledge of the last one has fallen. Unmapped addresses, and accesses
// that meet a core reset, end with an error and never reach the clk side.
module dbc_apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic [9:0] index;
  logic       mapped;

  dbc_sync u_sync_acknowledge (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Address map
  assign index = apb_paddr[11:2];
  assign mapped = (index <= 10'd11) | ((index >= 10'd16) & (index <= 10'd33)) | (index == 10'd36);

  // Transfer
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (!apb_core_rst_n || !mapped) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (!acknowledge_sync) begin
              state <= WAIT;
              request <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (!apb_core_rst_n) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? '0 : acknowledge_rdata;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            state <= IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields, held from the start of a request until the next one
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[15:0];
    end
  end

endmodule
