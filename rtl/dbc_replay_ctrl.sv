// Credit, acknowledgment and replay control of one die link.
// Each cycle starts at most one operation, a new send from the elastic-buffer head
// or a replay read from the replay buffer, and each takes one die credit. A used NAK
// restarts the replay from its version plus one and wins over a replay read issued
// at the same edge, so a NAK that meets the read of the last version is never lost.
module dbc_replay_ctrl
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Elastic buffer and send path
  input  logic                 head_valid,
  output logic                 pop,
  output logic                 spine_credit,
  output logic                 send_valid,
  output logic [VERSION_W-1:0] send_version,

  // Die returns
  input  logic                 credit,
  input  logic                 return_valid,
  input  logic [VERSION_W-1:0] return_version,
  input  logic                 return_nak,
  input  logic                 spine_enable,

  // Replay buffer and replay path
  input  logic                 sent_new,
  output logic                 read_enable,
  output logic [7:0]           read_address,
  output logic                 read_capture,
  output logic                 replay_valid,
  output logic [VERSION_W-1:0] replay_version,

  // Acknowledged version
  output logic                 spine_ack_valid,
  output logic [VERSION_W-1:0] spine_ack_version
);

  localparam int CREDIT_W = 6;
  localparam logic [CREDIT_W-1:0] CREDIT_MAX = '1;

  // We keep the newest version sent (S) rather than the next one (N = S + 1). While a
  // replay runs no new delta is sent, so S is also the last version to replay.
  logic [VERSION_W-1:0] newest;
  logic [VERSION_W-1:0] acknowledged;
  logic [CREDIT_W-1:0]  credits;
  logic                 replaying;
  logic [VERSION_W-1:0] replay_next;
  logic [VERSION_W-1:0] read_version;

  logic                 have_credit;
  logic [VERSION_W-1:0] outstanding;
  logic                 room;
  logic                 issue;
  logic [VERSION_W-1:0] return_offset;
  logic                 return_used;
  logic                 restart;
  logic                 read_last;
  logic [CREDIT_W:0]    credit_sum;

  // Issue
  assign have_credit = (credits != '0);
  assign outstanding = newest - acknowledged;
  assign room = (outstanding < VERSION_W'(REPLAY_DEPTH));

  // A send waits for a NAK in the return register, so that S at the NAK covers every
  // delta that can reach the die port ahead of the replay
  assign pop = head_valid & have_credit & !replaying & room & !return_nak & !read_capture;
  assign read_enable = replaying & have_credit & !sent_new;
  assign read_address = replay_next[7:0];
  assign issue = pop | read_enable;

  // Returns
  assign return_offset = return_version - acknowledged;
  assign return_used = return_valid & spine_enable & (return_offset <= outstanding);
  assign restart = return_used & return_nak & (return_version != newest);
  assign read_last = read_enable & (replay_next == newest);

  // Credits
  always_comb begin
    credit_sum = {1'b0, credits} + {{CREDIT_W{1'b0}}, credit} - {{CREDIT_W{1'b0}}, issue};
    if (credit_sum > {1'b0, CREDIT_MAX}) begin
      credit_sum = {1'b0, CREDIT_MAX};
    end
  end

  // Link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '0;
      acknowledged <= '0;
      credits <= '0;
      replaying <= 1'b0;
      spine_ack_valid <= 1'b0;
    end else begin
      credits <= credit_sum[CREDIT_W-1:0];
      if (pop) begin
        newest <= newest + 1'b1;
      end
      if (return_used) begin
        acknowledged <= return_version;
      end
      spine_ack_valid <= return_used & (return_offset != '0);
      if (restart) begin
        replaying <= 1'b1;
      end else if (read_last) begin
        replaying <= 1'b0;
      end
    end
  end

  // Replay pointer
  always_ff @(posedge clk) begin
    if (restart) begin
      replay_next <= return_version + 1'b1;
    end else if (read_enable) begin
      replay_next <= replay_next + 1'b1;
    end
  end

  // Pipeline flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      read_capture <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      send_valid <= pop;
      read_capture <= read_enable;
      replay_valid <= read_capture;
    end
  end

  // Version of the replayed delta, one register per stage
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_version <= replay_next;
    end
    if (read_capture) begin
      replay_version <= read_version;
    end
  end

  // The pop that fills the correction register also frees its elastic-buffer entry
  assign spine_credit = send_valid;
  assign send_version = newest;
  assign spine_ack_version = acknowledged;

endmodule
