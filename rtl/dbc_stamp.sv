// Version stamp, SEC-DED encode and draw version.
// A write from the filter stage takes the next version and the die enables in force, and
// leaves this stage as a protected word. We keep the next version in its own register so
// that the encoder never waits for the increment. A draw records the version counter after
// this stage's write, which orders a write and a draw accepted together write first, and for
// each die whether that version was stamped for it, which tells the gate what to wait for.
module dbc_stamp
  import dbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            filtered_valid,
  input  logic [DATA_W-1:0]               filtered_data,
  input  logic [MASK_W-1:0]               filtered_mask,
  input  logic [ADDR_W-1:0]               filtered_addr,
  input  logic                            filtered_draw_valid,
  input  logic [DRAW_ID_W-1:0]            filtered_draw_id,
  input  logic [DIES-1:0]                 filtered_draw_dies,
  input  logic [DIES-1:0]                 die_enable,

  output logic                            stamp_valid,
  output logic [WORD_W-1:0]               stamp_word,
  output logic [DIES-1:0]                 stamp_dies,
  output logic                            draw_valid,
  output logic [DRAW_ID_W-1:0]            draw_id,
  output logic [DIES-1:0]                 draw_dies,
  output logic [VERSION_W-1:0]            draw_version,
  output logic [DIES-1:0]                 draw_live,

  output logic                            stamp_now,
  output logic                            stamped,
  output logic [VERSION_W-1:0]            last_version,
  output logic [DIES-1:0][VERSION_W-1:0]  last_die_version
);

  logic [VERSION_W-1:0] next_version;
  logic [DIES-1:0]      last_live;

  assign stamp_now = filtered_valid;

  // Version counter and last version per die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_version <= VERSION_W'(1);
      last_version <= '0;
      stamped <= 1'b0;
      last_die_version <= '0;
      last_live <= '1;
    end else if (filtered_valid) begin
      last_live <= die_enable;
      next_version <= next_version + VERSION_W'(1);
      last_version <= next_version;
      stamped <= 1'b1;
      for (int n = 0; n < DIES; n++) begin
        if (die_enable[n]) begin
          last_die_version[n] <= next_version;
        end
      end
    end
  end

  // Protected word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= filtered_valid;
    end
  end

  always_ff @(posedge clk) begin
    stamp_word <= encode_delta(filtered_data, filtered_mask, filtered_addr, next_version);
    stamp_dies <= die_enable;
  end

  // Draw version
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_valid <= 1'b0;
    end else begin
      draw_valid <= filtered_draw_valid;
    end
  end

  always_ff @(posedge clk) begin
    draw_id <= filtered_draw_id;
    draw_dies <= filtered_draw_dies;
    draw_version <= filtered_valid ? next_version : last_version;
    draw_live <= filtered_valid ? die_enable : last_live;
  end

endmodule
