// Reference model of Dampel-DBC: stamping, die streams, the grant rule and the registers
package dbc_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;
  import dbc_tb_pkg::*;

  typedef struct {
    logic [15:0] id;
    logic [3:0] dies;
    int version;
    int accept_edge;
    logic [15:0] grant_id;
    bit alone;
  } draw_t;

  class dbc_ref_model;

    // Windows in force
    logic [15:0] window_base [4];
    logic [15:0] window_limit [4];
    logic [3:0] window_enable;

    // Window setting of an APB write still in progress
    bit window_change_open;
    logic [15:0] next_base [4];
    logic [15:0] next_limit [4];
    logic [3:0] next_enable;

    // Die enables
    logic [3:0] die_enable;
    logic [3:0] ever_enabled;
    logic [3:0] clear_open;
    bit locked;

    // Version stamp. Versions are kept unwrapped; the ports carry the low 16 bits.
    int version;
    int last_stamp [DIES];

    // Deltas stamped while a die's enable was being cleared may or may not carry
    // that die, so they stay open until its stream shows where the cut fell.
    int open_first [DIES];
    int open_last [DIES];

    // Deltas by the low 16 bits of their version
    int slot_version [VERSION_SLOTS];
    logic [255:0] delta_data [VERSION_SLOTS];
    logic [31:0] delta_mask [VERSION_SLOTS];
    logic [15:0] delta_addr [VERSION_SLOTS];
    logic [3:0] delta_dies [VERSION_SLOTS];
    int delta_accept [VERSION_SLOTS];

    // Ingest FIFO error injection and its effect on each delta
    bit fifo_inject_on;
    bit fifo_inject_continuous;
    bit fifo_inject_double;
    bit fifo_inject_version;
    int fifo_inject_granule;
    int fifo_flip_kind [int];
    logic [255:0] fifo_flip_data [int];
    logic [31:0] fifo_flip_mask [int];

    // Acknowledgments as the partitions use them
    int acked [DIES];
    int ack_edge [DIES][VERSION_SLOTS];

    // Draws accepted and not yet granted, oldest first
    draw_t draws [$];

    // Registers
    logic [11:0] inject;
    int corrected_send [DIES];
    int corrected_replay [DIES];
    int uncorrected_send [DIES];
    int uncorrected_replay [DIES];
    int corrected_epoch;
    int uncorrected_epoch;

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      for (int w = 0; w < 4; w++) begin
        window_base[w] = '0;
        window_limit[w] = '0;
        next_base[w] = '0;
        next_limit[w] = '0;
      end
      window_enable = '0;
      next_enable = '0;
      window_change_open = 0;
      die_enable = '0;
      ever_enabled = '0;
      clear_open = '0;
      locked = 0;
      version = 0;
      for (int n = 0; n < DIES; n++) begin
        last_stamp[n] = 0;
        open_first[n] = 0;
        open_last[n] = 0;
        acked[n] = 0;
        corrected_send[n] = 0;
        corrected_replay[n] = 0;
        uncorrected_send[n] = 0;
        uncorrected_replay[n] = 0;
      end
      slot_version[0] = 0;
      fifo_inject_on = 0;
      fifo_flip_kind.delete();
      fifo_flip_data.delete();
      fifo_flip_mask.delete();
      draws.delete();
      inject = '0;
      corrected_epoch = 0;
      uncorrected_epoch = 0;
    endfunction

    // Window filter
    function bit hits(logic [15:0] address);
      for (int w = 0; w < 4; w++) begin
        if (window_enable[w] && address >= window_base[w] && address <= window_limit[w]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit hits_next(logic [15:0] address);
      for (int w = 0; w < 4; w++) begin
        if (next_enable[w] && address >= next_base[w] && address <= next_limit[w]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A write accepted at an edge; returns its version, or -1 when the filter drops it
    function int stamp_write(logic [15:0] address, logic [255:0] data, logic [31:0] mask, int edge_index);
      int slot;
      if (!hits(address)) begin
        return -1;
      end
      version++;
      slot = version & 16'hFFFF;
      slot_version[slot] = version;
      delta_data[slot] = data;
      delta_mask[slot] = mask;
      delta_addr[slot] = address;
      delta_dies[slot] = die_enable;
      delta_accept[slot] = edge_index;
      for (int n = 0; n < DIES; n++) begin
        if (die_enable[n] && clear_open[n]) begin
          if (open_first[n] == 0) begin
            open_first[n] = version;
          end
          open_last[n] = version;
        end else if (die_enable[n]) begin
          last_stamp[n] = version;
        end
      end
      locked = 1;
      if (fifo_inject_on) begin
        flip_fifo_word(version);
      end
      return version;
    endfunction

    // What an ERR_INJECT flip on the FIFO write does to a delta at the die port
    function void flip_fifo_word(int flipped);
      logic [255:0] data_flip;
      logic [31:0] mask_flip;
      int granule;
      data_flip = '0;
      mask_flip = '0;
      granule = fifo_inject_granule;
      if (!fifo_inject_version && granule > 4) begin
        // First stored copy of the die mask: the other two copies outvote it, and no decoder sees it
      end else if (fifo_inject_double) begin
        fifo_flip_kind[flipped] = FLIP_DOUBLE;
        if (!fifo_inject_version) begin
          if (granule < 4) begin
            data_flip[64*granule +: 2] = 2'b11;
          end else begin
            mask_flip[1:0] = 2'b11;
          end
        end
      end else begin
        fifo_flip_kind[flipped] = FLIP_SINGLE;
      end
      if (fifo_flip_kind.exists(flipped)) begin
        fifo_flip_data[flipped] = data_flip;
        fifo_flip_mask[flipped] = mask_flip;
      end
      if (!fifo_inject_continuous) begin
        fifo_inject_on = 0;
        inject[1:0] = 2'(TARGET_OFF);
      end
    endfunction

    // A draw accepted at an edge records the version after any write of the same edge
    function void record_draw(logic [15:0] id, logic [3:0] dies, int edge_index, logic [15:0] grant_id);
      draw_t draw;
      draw.id = id;
      draw.dies = dies;
      draw.version = version;
      draw.accept_edge = edge_index;
      draw.grant_id = grant_id;
      draw.alone = (draws.size() == 0);
      draws.push_back(draw);
    endfunction

    function void acknowledge(int die, int ack_version, int edge_index);
      for (int v = acked[die] + 1; v <= ack_version; v++) begin
        ack_edge[die][v & 16'hFFFF] = edge_index;
      end
      if (ack_version > acked[die]) begin
        acked[die] = ack_version;
      end
    endfunction

    function int ack_since(int die, int needed);
      return (needed == 0) ? 0 : ack_edge[die][needed & 16'hFFFF];
    endfunction

    function bit settled(int die);
      return open_first[die] == 0;
    endfunction

    // Close a die's open deltas once its stream ends at cut; 0 when cut is impossible
    function bit settle(int die, int cut);
      if (open_first[die] == 0) begin
        return 1;
      end
      if (cut < open_first[die] - 1 || cut > open_last[die]) begin
        return 0;
      end
      for (int v = cut + 1; v <= open_last[die]; v++) begin
        delta_dies[v & 16'hFFFF][die] = 1'b0;
      end
      if (cut >= open_first[die]) begin
        last_stamp[die] = cut;
      end
      open_first[die] = 0;
      open_last[die] = 0;
      return 1;
    endfunction

    function bit delta_has_die(int delta_version, int die);
      return delta_dies[delta_version & 16'hFFFF][die];
    endfunction

    // Grant rule for one die of a draw, and the edge from which it held.
    // The model compares unwrapped versions, where the disabled-and-complete rule
    // and min(V, L[N]) agree; the design needs the former where the 16-bit compare
    // of min(V, L[N]) fails, which the wrap run drives.
    function bit die_satisfied(draw_t draw, int die, output int since, output bit open);
      int needed;
      since = 0;
      open = 0;
      if (!ever_enabled[die]) begin
        return 1;
      end
      if (open_first[die] != 0 && draw.version >= open_first[die]) begin
        open = 1;
        return 0;
      end
      needed = min2(draw.version, last_stamp[die]);
      if (!die_enable[die] && acked[die] == last_stamp[die]) begin
        since = ack_since(die, needed);
        return 1;
      end
      if (acked[die] >= needed) begin
        since = ack_since(die, needed);
        return 1;
      end
      return 0;
    endfunction

    function bit spine_enable(int die);
      if (die_enable[die] || open_first[die] != 0) begin
        return 1;
      end
      return ever_enabled[die] && acked[die] != last_stamp[die];
    endfunction

    // APB write in progress: the setting it brings may already apply
    function void announce(logic [11:0] address, logic [31:0] value);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_DIE_ENABLE) begin
        clear_open = locked ? (die_enable & ~value[3:0]) : 4'b0000;
      end else if (word == REG_WINDOW_ENABLE || (word >= 12'h010 && word <= 12'h02C)) begin
        for (int w = 0; w < 4; w++) begin
          next_base[w] = window_base[w];
          next_limit[w] = window_limit[w];
        end
        next_enable = window_enable;
        window_change_open = 1;
        if (word == REG_WINDOW_ENABLE) begin
          next_enable = value[3:0];
        end else if (word[2]) begin
          next_limit[(word - 12'h010) >> 3] = value[15:0];
        end else begin
          next_base[(word - 12'h010) >> 3] = value[15:0];
        end
      end
    endfunction

    function void close_announce();
      window_change_open = 0;
      clear_open = '0;
    endfunction

    // Register write in force
    function void write_register(logic [11:0] address, logic [31:0] value);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_DIE_ENABLE) begin
        if (!locked) begin
          die_enable = value[3:0];
          ever_enabled = ever_enabled | value[3:0];
        end else begin
          die_enable = die_enable & value[3:0];
        end
      end else if (word == REG_WINDOW_ENABLE) begin
        window_enable = value[3:0];
      end else if (word >= 12'h010 && word <= 12'h02C) begin
        if (word[2]) begin
          window_limit[(word - 12'h010) >> 3] = value[15:0];
        end else begin
          window_base[(word - 12'h010) >> 3] = value[15:0];
        end
      end else if (word >= 12'h040 && word <= 12'h07C) begin
        clear_counter(word);
      end else if (word == REG_CORR_EPOCH) begin
        corrected_epoch = 0;
      end else if (word == REG_UNCORR_EPOCH) begin
        uncorrected_epoch = 0;
      end else if (word == REG_ERR_INJECT) begin
        inject = value[11:0];
        fifo_inject_on = (value[1:0] == 2'(TARGET_FIFO));
        fifo_inject_double = value[2];
        fifo_inject_version = value[3];
        fifo_inject_granule = int'(value[6:4]);
        fifo_inject_continuous = value[7];
      end
    endfunction

    function void clear_counter(logic [11:0] word);
      int die;
      die = int'(word[4:3]);
      case ({word[5], word[2]})
        2'b00: corrected_send[die] = 0;
        2'b01: corrected_replay[die] = 0;
        2'b10: uncorrected_send[die] = 0;
        default: uncorrected_replay[die] = 0;
      endcase
    endfunction

    function logic [31:0] counter_value(int count);
      return 32'(min2(count, COUNTER_LIMIT));
    endfunction

    function logic [31:0] read_register(logic [11:0] address, output bit error);
      logic [11:0] word;
      logic [3:0] spine;
      int die;
      word = {address[11:2], 2'b00};
      error = 0;
      for (int n = 0; n < DIES; n++) begin
        spine[n] = spine_enable(n);
      end
      if (word == REG_DIE_ENABLE) begin
        return {28'b0, die_enable};
      end else if (word == REG_STATUS) begin
        return {27'b0, locked, spine};
      end else if (word == REG_VERSION) begin
        return {16'b0, version[15:0]};
      end else if (word == REG_WINDOW_ENABLE) begin
        return {28'b0, window_enable};
      end else if (word >= 12'h010 && word <= 12'h02C) begin
        if (word[2]) begin
          return {16'b0, window_limit[(word - 12'h010) >> 3]};
        end
        return {16'b0, window_base[(word - 12'h010) >> 3]};
      end else if (word >= 12'h040 && word <= 12'h07C) begin
        die = int'(word[4:3]);
        case ({word[5], word[2]})
          2'b00: return counter_value(corrected_send[die]);
          2'b01: return counter_value(corrected_replay[die]);
          2'b10: return counter_value(uncorrected_send[die]);
          default: return counter_value(uncorrected_replay[die]);
        endcase
      end else if (word == REG_CORR_EPOCH) begin
        return counter_value(corrected_epoch);
      end else if (word == REG_UNCORR_EPOCH) begin
        return counter_value(uncorrected_epoch);
      end else if (word == REG_ERR_INJECT) begin
        return {20'b0, inject};
      end
      error = 1;
      return '0;
    endfunction

    // Decoder events, one per delta or epoch-table read
    function void count_send(int die, int kind);
      if (kind == FLIP_SINGLE) begin
        corrected_send[die]++;
      end else if (kind == FLIP_DOUBLE) begin
        uncorrected_send[die]++;
      end
    endfunction

    function void count_replay(int die, int kind);
      if (kind == FLIP_SINGLE) begin
        corrected_replay[die]++;
      end else if (kind == FLIP_DOUBLE) begin
        uncorrected_replay[die]++;
      end
    endfunction

    function void count_epoch(int kind);
      if (kind == FLIP_SINGLE) begin
        corrected_epoch++;
      end else if (kind == FLIP_DOUBLE) begin
        uncorrected_epoch++;
      end
      if (!inject[7]) begin
        inject[1:0] = 2'(TARGET_OFF);
      end
    endfunction

  endclass

endpackage
