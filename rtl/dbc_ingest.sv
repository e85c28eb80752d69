// Write and draw input registers, the window filter and the port ready flags.
// Every command-processor input is registered at the port, and the next stage keeps only
// the writes that hit an enabled window. Each ready flag is a register that counts the
// transfer accepted at the same edge, so the port valids pass only a multiplexer.
module dbc_ingest
  import dbc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ready_rst_n,

  input  logic                             cp_wr_valid,
  output logic                             cp_wr_ready,
  input  logic [DATA_W-1:0]                cp_wr_data,
  input  logic [MASK_W-1:0]                cp_wr_mask,
  input  logic [ADDR_W-1:0]                cp_wr_addr,
  input  logic                             cp_draw_valid,
  output logic                             cp_draw_ready,
  input  logic [DRAW_ID_W-1:0]             cp_draw_id,
  input  logic [DIES-1:0]                  cp_draw_dies,

  input  logic [3:0]                       window_enable,
  input  logic [3:0][ADDR_W-1:0]           window_base,
  input  logic [3:0][ADDR_W-1:0]           window_limit,
  input  logic                             fifo_read,
  input  logic                             draw_granted,

  output logic                             filtered_valid,
  output logic [DATA_W-1:0]                filtered_data,
  output logic [MASK_W-1:0]                filtered_mask,
  output logic [ADDR_W-1:0]                filtered_addr,
  output logic                             filtered_draw_valid,
  output logic [DRAW_ID_W-1:0]             filtered_draw_id,
  output logic [DIES-1:0]                  filtered_draw_dies
);

  logic                 input_valid;
  logic [DATA_W-1:0]    input_data;
  logic [MASK_W-1:0]    input_mask;
  logic [ADDR_W-1:0]    input_addr;
  logic                 input_draw_valid;
  logic [DRAW_ID_W-1:0] input_draw_id;
  logic [DIES-1:0]      input_draw_dies;

  logic                 write_accept;
  logic                 draw_accept;
  logic [3:0]           window_hit;
  logic                 address_hit;
  logic                 write_drop;
  logic [6:0]           write_count;
  logic [6:0]           write_count_up;
  logic [6:0]           write_count_down;
  logic [6:0]           write_count_down_two;
  logic [6:0]           write_next_if_accept;
  logic [6:0]           write_next_if_idle;
  logic                 write_ready_if_accept;
  logic                 write_ready_if_idle;
  logic [5:0]           draw_count;
  logic [5:0]           draw_base;
  logic                 draw_ready_if_accept;
  logic                 draw_ready_if_idle;

  // Input registers
  assign write_accept = cp_wr_valid & cp_wr_ready;
  assign draw_accept = cp_draw_valid & cp_draw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_draw_valid <= 1'b0;
    end else begin
      input_valid <= write_accept;
      input_draw_valid <= draw_accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= cp_wr_data;
    input_mask <= cp_wr_mask;
    input_addr <= cp_wr_addr;
    input_draw_id <= cp_draw_id;
    input_draw_dies <= cp_draw_dies;
  end

  // Window filter
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      window_hit[w] = window_enable[w] & (input_addr >= window_base[w]) & (input_addr <= window_limit[w]);
    end
  end

  assign address_hit = |window_hit;
  assign write_drop = input_valid & ~address_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filtered_valid <= 1'b0;
      filtered_draw_valid <= 1'b0;
    end else begin
      filtered_valid <= input_valid & address_hit;
      filtered_draw_valid <= input_draw_valid;
    end
  end

  always_ff @(posedge clk) begin
    filtered_data <= input_data;
    filtered_mask <= input_mask;
    filtered_addr <= input_addr;
    filtered_draw_id <= input_draw_id;
    filtered_draw_dies <= input_draw_dies;
  end

  // Write ready
  // A write counts from its acceptance until its entry is read from the FIFO macros, or
  // until the filter drops it. The drop decision and the port valid arrive late, so every
  // count they can lead to is prepared from the register and they only select one.
  assign write_count_up = write_count + 7'd1;
  assign write_count_down = write_count - 7'd1;
  assign write_count_down_two = write_count - 7'd2;

  always_comb begin
    case ({write_drop, fifo_read})
      2'b00: begin
        write_next_if_idle = write_count;
        write_next_if_accept = write_count_up;
        write_ready_if_idle = write_count < 7'd64;
        write_ready_if_accept = write_count_up < 7'd64;
      end
      2'b11: begin
        write_next_if_idle = write_count_down_two;
        write_next_if_accept = write_count_down;
        write_ready_if_idle = write_count_down_two < 7'd64;
        write_ready_if_accept = write_count_down < 7'd64;
      end
      default: begin
        write_next_if_idle = write_count_down;
        write_next_if_accept = write_count;
        write_ready_if_idle = write_count_down < 7'd64;
        write_ready_if_accept = write_count < 7'd64;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_accept ? write_next_if_accept : write_next_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      cp_wr_ready <= 1'b0;
    end else begin
      cp_wr_ready <= write_accept ? write_ready_if_accept : write_ready_if_idle;
    end
  end

  // Draw ready
  assign draw_base = draw_count - {5'd0, draw_granted};
  assign draw_ready_if_accept = draw_base < 6'd31;
  assign draw_ready_if_idle = draw_base < 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_count <= '0;
    end else begin
      draw_count <= draw_base + {5'd0, draw_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      cp_draw_ready <= 1'b0;
    end else begin
      cp_draw_ready <= draw_accept ? draw_ready_if_accept : draw_ready_if_idle;
    end
  end

endmodule
