// Dispatch gate: the two oldest draws, the per-die comparison and the grant.
// Slot 0 holds the oldest draw and slot 1 the next. A new draw loads a free slot directly
// when the epoch table is empty, and goes into the table otherwise. Each cycle we register
// whether every die in slot 0's mask is satisfied, and grant slot 0 on that flag a cycle
// later, so a granted draw is replaced by slot 1 with its flag computed in the same cycle.
// Draws wait in the table while any number of versions is stamped, so a few per-die counts
// over the waiting draws, oldest first, keep every comparison by sign short.
module dbc_dispatch_gate
  import dbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            draw_valid,
  input  logic [DRAW_ID_W-1:0]            draw_id,
  input  logic [DIES-1:0]                 draw_dies,
  input  logic [VERSION_W-1:0]            draw_version,
  input  logic [DIES-1:0]                 draw_live,

  input  logic                            table_head_valid,
  input  logic [DRAW_ID_W-1:0]            table_head_id,
  input  logic [DIES-1:0]                 table_head_dies,
  input  logic [VERSION_W-1:0]            table_head_version,
  output logic                            table_head_take,
  input  logic                            table_empty,
  output logic                            table_push,

  input  logic [DIES-1:0][VERSION_W-1:0]  ack_version,
  input  logic [DIES-1:0][VERSION_W-1:0]  last_die_version,
  input  logic [DIES-1:0]                 die_enable,
  output logic [DIES-1:0]                 spine_enable,

  output logic                            grant,
  output logic                            disp_grant_valid,
  output logic [DRAW_ID_W-1:0]            disp_grant_id
);

  localparam int ENTRY_W = DRAW_ID_W + DIES + VERSION_W;

  logic [1:0]              slot_valid;
  logic [1:0][ENTRY_W-1:0] slot_entry;
  logic                    slot_satisfied;

  logic [ENTRY_W-1:0]      draw_entry;
  logic [ENTRY_W-1:0]      table_entry;
  logic [1:0]              slot_ready;
  logic                    keep_valid;
  logic [ENTRY_W-1:0]      keep_entry;
  logic                    keep_ready;
  logic                    second_valid;
  logic                    slot_free;
  logic                    load_direct;
  logic                    fill_valid;
  logic [ENTRY_W-1:0]      fill_entry;

  logic [DIES-1:0][5:0]          live_count;
  logic [DIES-1:0][5:0]          passed_count;
  logic [DIES-1:0][VERSION_W-1:0] live_newest;

  assign draw_entry = {draw_version, draw_dies, draw_id};
  assign table_entry = {table_head_version, table_head_dies, table_head_id};

  // Waiting draws per die
  // A draw stamped while die N still took the stream waits for it up to the draw's own
  // version. One stamped after N was disabled waits up to L[N], which is frozen, so it is
  // satisfied exactly when N has acknowledged L[N]. Enables are never set after the first
  // stamp, so for each die the first kind are the oldest draws: live_count counts them.
  // passed_count counts the oldest of them that N has acknowledged. It takes all of them
  // whenever N's acknowledgment reaches the newest one's version, and that happens before
  // the acknowledgment can pass any uncounted draw by 32,768, since at most 31 draws follow
  // a waiting one and each is stamped within the die's 340 versions in flight of the last.
  for (genvar n = 0; n < DIES; n++) begin : g_count
    logic live_take;
    logic passed_take;
    logic all_passed;

    assign live_take = grant & (live_count[n] != '0);
    assign passed_take = grant & (passed_count[n] != '0);
    assign all_passed = ~version_before(ack_version[n], live_newest[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_count[n] <= '0;
        passed_count[n] <= '0;
        live_newest[n] <= '0;
      end else begin
        live_count[n] <= live_count[n] - 6'(live_take) + 6'(draw_valid & draw_live[n]);
        passed_count[n] <= all_passed ? live_count[n] - 6'(live_take)
                                      : passed_count[n] - 6'(passed_take);
        if (draw_valid && draw_live[n]) begin
          live_newest[n] <= draw_version;
        end
      end
    end
  end

  // Per-die comparison
  // The acknowledgment is compared by sign with the draw's version only for a draw that
  // waits up to its version and that the counts don't already clear. Equality with the
  // last version stamped for the die clears a draw of either kind, and a die never enabled.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [VERSION_W-1:0] version;
    logic [DIES-1:0]      dies;
    logic [DIES-1:0]      die_satisfied;

    assign version = slot_entry[s][DRAW_ID_W + DIES +: VERSION_W];
    assign dies = slot_entry[s][DRAW_ID_W +: DIES];

    for (genvar n = 0; n < DIES; n++) begin : g_die
      logic live;
      logic passed;

      assign live = live_count[n] > 6'(s);
      assign passed = passed_count[n] > 6'(s);
      assign die_satisfied[n] = ~dies[n]
                              | (ack_version[n] == last_die_version[n])
                              | (live & (passed | ~version_before(ack_version[n], version)));
    end

    assign slot_ready[s] = &die_satisfied;
  end

  // Grant
  assign grant = slot_valid[0] & slot_satisfied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_grant_valid <= 1'b0;
      disp_grant_id <= '0;
    end else begin
      disp_grant_valid <= grant;
      if (grant) begin
        disp_grant_id <= slot_entry[0][0 +: DRAW_ID_W];
      end
    end
  end

  // Slot refill
  // The oldest draw left after a grant stays or moves to slot 0. The table head, or else a
  // new draw that finds the table empty, fills the first free slot.
  assign keep_valid = grant ? slot_valid[1] : slot_valid[0];
  assign keep_entry = grant ? slot_entry[1] : slot_entry[0];
  assign keep_ready = grant ? slot_ready[1] : slot_ready[0];
  assign second_valid = ~grant & slot_valid[1];
  assign slot_free = ~keep_valid | ~second_valid;

  assign load_direct = draw_valid & table_empty & slot_free;
  assign table_push = draw_valid & ~load_direct;
  assign table_head_take = table_head_valid & slot_free;
  assign fill_valid = table_head_valid | load_direct;
  assign fill_entry = table_head_valid ? table_entry : draw_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_satisfied <= 1'b0;
    end else begin
      if (keep_valid) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= second_valid | fill_valid;
      end else begin
        slot_valid[0] <= fill_valid;
        slot_valid[1] <= 1'b0;
      end
      slot_satisfied <= keep_valid & keep_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_valid) begin
      slot_entry[0] <= keep_entry;
      if (!second_valid) begin
        slot_entry[1] <= fill_entry;
      end
    end else begin
      slot_entry[0] <= fill_entry;
    end
  end

  // Spine enables
  // A disabled die keeps its returns until it has acknowledged the last version stamped for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_enable <= '0;
    end else begin
      for (int n = 0; n < DIES; n++) begin
        spine_enable[n] <= die_enable[n] | (ack_version[n] != last_die_version[n]);
      end
    end
  end

endmodule
