// Input elastic buffer of the partition, loaded straight from the spine pins.
// Every entry is a 360-bit register behind its own clock gate, so the entries
// are the partition's port registers. Head and tail are one-hot rings, and the
// head word is selected by an AND-OR mux for the send-path decoder.
module dbc_elastic_buffer
  import dbc_pkg::*;
#(
  parameter int DEPTH = ELASTIC_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              load,
  input  logic [WORD_W-1:0] load_word,
  input  logic              pop,
  output logic              head_valid,
  output logic [WORD_W-1:0] head_word
);

  logic [DEPTH-1:0]  tail;
  logic [DEPTH-1:0]  head;
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_clk;
  logic [WORD_W-1:0] selected [DEPTH];

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_W-1:0] word_q;

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & tail[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word_q <= load_word;
    end

    assign selected[i] = word_q & {WORD_W{head[i]}};
  end

  // Pointers and entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (load) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~({DEPTH{pop}} & head)) | ({DEPTH{load}} & tail);
    end
  end

  // Head select
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | selected[i];
    end
  end

  assign head_valid = |(entry_valid & head);

endmodule
