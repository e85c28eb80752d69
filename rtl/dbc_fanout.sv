// Four-way fan-out of the FIFO head onto the spine, and the acknowledgment capture.
// We keep one credit per free elastic-buffer entry of each partition and send the head, in
// the same cycle to every partition in its die mask, once each of them has a credit. A
// credit returned in this cycle already counts. These are the top's spine-side registers.
module dbc_fanout
  import dbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            head_valid,
  input  logic [WORD_W-1:0]               head_word,
  input  logic [DIES-1:0]                 head_dies,
  output logic                            head_take,

  output logic [DIES-1:0]                 spine_valid,
  output logic [WORD_W-1:0]               spine_delta,
  input  logic [DIES-1:0]                 spine_credit,
  input  logic [DIES-1:0]                 spine_ack_valid,
  input  logic [DIES-1:0][VERSION_W-1:0]  spine_ack_version,

  output logic [DIES-1:0][VERSION_W-1:0]  ack_version
);

  localparam int CREDIT_W = $clog2(ELASTIC_DEPTH + 1);

  logic [DIES-1:0][CREDIT_W-1:0] credits;
  logic [DIES-1:0]               credit_ready;
  logic                          send;

  // Send decision
  // A head with an empty die mask is taken without sending.
  always_comb begin
    for (int n = 0; n < DIES; n++) begin
      credit_ready[n] = ~head_dies[n] | (credits[n] != '0) | spine_credit[n];
    end
  end

  assign send = head_valid & (&credit_ready);
  assign head_take = send;

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < DIES; n++) begin
        credits[n] <= CREDIT_W'(ELASTIC_DEPTH);
      end
    end else begin
      for (int n = 0; n < DIES; n++) begin
        credits[n] <= credits[n] + CREDIT_W'(spine_credit[n]) - CREDIT_W'(send & head_dies[n]);
      end
    end
  end

  // Fan-out register
  // The bus loads every cycle, because a partition only takes it with its own valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= {DIES{send}} & head_dies;
    end
  end

  always_ff @(posedge clk) begin
    spine_delta <= head_word;
  end

  // Acknowledgment capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_version <= '0;
    end else begin
      for (int n = 0; n < DIES; n++) begin
        if (spine_ack_valid[n]) begin
          ack_version[n] <= spine_ack_version[n];
        end
      end
    end
  end

endmodule
