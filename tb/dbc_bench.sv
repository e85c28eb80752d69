// Checkers, stimulus and runs of the Dampel-DBC testbench
package dbc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;
  import dbc_tb_pkg::*;
  import dbc_ref_model_pkg::*;
  import dbc_die_model_pkg::*;

  class dbc_bench;

    // Design parameter, read and never overridden. With a die port stalled, the
    // skid register, the fan-out register and the elastic buffer hold deltas that
    // have left the FIFO but not reached the port.
    localparam int ELASTIC_DEPTH = dbc_pkg::ELASTIC_DEPTH;
    localparam int STALLED_FILL = FIFO_ENTRIES + 2 + ELASTIC_DEPTH;

    // Builds at another depth print their figures under their own names, so that
    // the sign-off goals read only the planned depth's
    string figure_suffix = "";
    int credit_loop_edges = CREDIT_LOOP_EDGES;

    virtual dbc_tb_if bus;
    real period_ns;

    // Outputs as sampled at the last falling edge of their clock. A process woken by a
    // rising edge can see an output before or after that edge updates it, depending on
    // the simulator and on how the design is elaborated, so outputs are never read there.
    typedef struct {
      logic cp_wr_ready;
      logic cp_draw_ready;
      logic disp_grant_valid;
      logic [15:0] disp_grant_id;
      logic tx_valid [DIES];
      logic [255:0] tx_data [DIES];
      logic [31:0] tx_mask [DIES];
      logic [15:0] tx_addr [DIES];
      logic [15:0] tx_version [DIES];
    } core_sample_t;

    typedef struct {
      logic [31:0] prdata;
      logic pready;
      logic pslverr;
    } apb_sample_t;

    core_sample_t sampled;
    apb_sample_t apb_sampled;

    // Models
    dbc_ref_model ref_model;
    dbc_die_model die_model [DIES];

    // Run state
    string test_name = "workload";
    int seed = 1;
    int cycle = 0;
    int errors = 0;
    int max_cycles = 0;
    bit stopped = 0;

    // Core reset, as clk edge counts: edge k after a change is cycle == change + k. The
    // entry edge is the first that samples rst_n low at its pin.
    int fall_cycle = 0;
    int rise_cycle = 0;
    int entry_cycle = 1;
    real last_rise_ns = 0.0;

    // APB reset, as pclk edge counts
    int pclk_count = 0;
    int apb_fall_pclk = 0;
    int apb_rise_pclk = 1 << 30;

    // Release edges in force, which test mode shortens
    int first_counted_edge = FIRST_COUNTED_EDGE;
    int first_accept_edge = FIRST_ACCEPT_EDGE;
    int entry_ready_edge = ENTRY_READY_EDGE;
    int entry_quiet_edge = ENTRY_QUIET_EDGE;

    // Die ports
    typedef struct {
      int restart;
      int edge_index;
      int required;
    } restart_t;

    int port_last [DIES];
    int port_newest [DIES];
    int port_quiet_since [DIES];
    int port_new_count [DIES];
    int port_replay_count [DIES];
    int credit_model [DIES];
    restart_t restarts [DIES][$];
    int nak_edges [DIES][$];
    int delivered_upto = 0;
    int last_miss_cycle = -10;
    int stray_credit_die = -1;

    // Replay-buffer injection, by version * 4 + die
    bit replay_inject_on [DIES];
    int replay_inject_kind = FLIP_NONE;
    bit replay_inject_data = 0;
    int replay_flip_kind [int];
    bit replay_flip_data [int];

    // Grants
    typedef struct {
      draw_t draw;
      int grant_edge;
      int previous;
    } deferred_t;

    deferred_t deferred [$];
    int last_grant_edge = -1000;
    int grants = 0;

    // Figures
    bit ingest_window = 0;
    int ingest_window_start = 0;
    int ingest_max = 0;
    int ingest_samples = 0;
    int grant_max = 0;
    int grant_samples = 0;
    int rate_start = 1 << 30;
    int rate_cycles = 0;
    int rate_count [DIES];
    bit fifo_full_check = 0;
    int fifo_fill_seen = -1;
    int version_before_edge = 0;
    bit apb_busy = 0;
    int paired_edges = 0;

    // Command-processor model
    typedef struct {
      logic [3:0] dies;
      int version;
      bit pair;
      int epoch_kind;
    } draw_request_t;

    int write_budget = 0;
    int write_pct = 0;
    int hit_pct = 100;
    int draw_budget = 0;
    int draw_pct = 0;
    int pair_pct = 0;
    logic [3:0] draw_dies_choice = 4'hF;
    bit write_offered = 0;
    bit draw_offered = 0;
    int offered_epoch_kind = FLIP_NONE;
    logic [15:0] offered_grant_id = '0;
    logic [15:0] write_script [$];
    draw_request_t draw_script [$];
    logic [15:0] next_draw_id = '0;
    int writes_accepted = 0;
    int writes_dropped = 0;
    int draws_accepted = 0;
    int last_write_edge = -10;
    int last_draw_edge = -10;
    bit offer_in_reset = 0;

    // Errors
    function void fail(string text);
      if (stopped) begin
        return;
      end
      errors++;
      $display("BENCH ERROR [%s] edge %0d: %s", test_name, cycle, text);
      if (errors >= 4) begin
        stop("BENCH FAIL");
      end
    endfunction

    function void stop(string verdict);
      if (!stopped) begin
        stopped = 1;
        $display("%s", verdict);
        $finish;
      end
    endfunction

    // Monitor: each clk edge is judged on the inputs that it takes and on the outputs
    // sampled at the falling edge before it
    function void on_clk_rise();
      if (stopped) begin
        return;
      end
      cycle = cycle + 1;
      last_rise_ns = $realtime;
      monitor();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d edges", max_cycles));
        stop("BENCH FAIL");
      end
    endfunction

    function void monitor();
      int after_rise;
      after_rise = cycle - rise_cycle;

      // Core reset and release
      if (!bus.rst_n || after_rise <= first_counted_edge) begin
        if (cycle - entry_cycle >= entry_ready_edge) begin
          check_quiet(cycle - entry_cycle);
        end
        if (bus.rst_n && after_rise == first_counted_edge) begin
          sample_returns();
        end
        return;
      end
      if (after_rise == first_accept_edge && (sampled.cp_wr_ready !== 1'b1 || sampled.cp_draw_ready !== 1'b1)) begin
        fail($sformatf("ready low at edge %0d after rst_n rose (write %b, draw %b)", first_accept_edge,
                       sampled.cp_wr_ready, sampled.cp_draw_ready));
      end

      sample_grant();
      check_ready();
      version_before_edge = ref_model.version;
      sample_accept();
      for (int n = 0; n < DIES; n++) begin
        if (sampled.tx_valid[n] === 1'b1) begin
          port_delta(n);
        end else if (sampled.tx_valid[n] !== 1'b0) begin
          fail($sformatf("die %0d valid unknown", n));
        end
      end
      sample_returns();
      decide_restarts();
      watch_windows();
      check_fill();
    endfunction

    function void check_quiet(int since);
      if (since >= entry_quiet_edge) begin
        for (int n = 0; n < DIES; n++) begin
          if (sampled.tx_valid[n] !== 1'b0) begin
            fail($sformatf("die %0d valid during core reset, edge %0d after rst_n was sampled low", n, since));
          end
        end
        if (sampled.disp_grant_valid !== 1'b0) begin
          fail($sformatf("grant during core reset, edge %0d after rst_n was sampled low", since));
        end
      end
      if (sampled.cp_wr_ready !== 1'b0 || sampled.cp_draw_ready !== 1'b0) begin
        fail($sformatf("ready during core reset, edge %0d after rst_n was sampled low (write ready %b valid %b, draw ready %b valid %b)",
                       since, sampled.cp_wr_ready, bus.cp_wr_valid, sampled.cp_draw_ready, bus.cp_draw_valid));
      end
    endfunction

    // Grants
    function void sample_grant();
      draw_t draw;
      if (sampled.disp_grant_valid === 1'b1) begin
        if (ref_model.draws.size() == 0) begin
          fail($sformatf("grant of %h with no draw waiting", sampled.disp_grant_id));
          return;
        end
        draw = ref_model.draws.pop_front();
        if (sampled.disp_grant_id !== draw.grant_id) begin
          fail($sformatf("grant ID %h, expected %h (draw accepted at %0d)", sampled.disp_grant_id, draw.grant_id,
                         draw.accept_edge));
        end
        check_grant(draw, cycle - 1, last_grant_edge);
        last_grant_edge = cycle - 1;
        grants++;
      end else if (sampled.disp_grant_valid !== 1'b0) begin
        fail("grant valid unknown");
      end
    endfunction

    function void check_grant(draw_t draw, int grant_edge, int previous);
      int since;
      int die_since;
      bit open;
      bit die_open;
      since = 0;
      open = 0;
      for (int n = 0; n < DIES; n++) begin
        if (draw.dies[n]) begin
          if (ref_model.die_satisfied(draw, n, die_since, die_open)) begin
            since = max2(since, die_since);
          end else if (die_open) begin
            open = 1;
          end else begin
            fail($sformatf("draw %h (version %0d, dies %b) granted at %0d before die %0d acknowledged %0d (has %0d)",
                           draw.id, draw.version, draw.dies, grant_edge, n,
                           min2(draw.version, ref_model.last_stamp[n]), ref_model.acked[n]));
            return;
          end
        end
      end
      if (open) begin
        deferred.push_back('{draw, grant_edge, previous});
        return;
      end
      grant_timing(draw, grant_edge, previous, since);
    endfunction

    function void grant_timing(draw_t draw, int grant_edge, int previous, int since);
      int earliest;
      int stated;
      int latency;
      stated = max2(since + GRANT_ACK_EDGES, draw.accept_edge + GRANT_ACCEPT_EDGES);
      earliest = max2(stated, previous + 1);
      if (grant_edge < earliest) begin
        fail($sformatf("draw %h granted at %0d, earliest %0d (accepted %0d, last needed ack %0d)",
                       draw.id, grant_edge, earliest, draw.accept_edge, since));
        return;
      end
      latency = grant_edge - max2(max2(since, draw.accept_edge), previous + 1);
      if (latency > GRANT_BOUND) begin
        fail($sformatf("draw %h granted %0d edges late (accepted %0d, last needed ack %0d, previous grant %0d)",
                       draw.id, latency, draw.accept_edge, since, previous));
      end
      if (draw.alone && grant_edge != stated) begin
        fail($sformatf("draw %h alone in the gate granted at %0d, expected %0d (accepted %0d, last needed ack %0d)",
                       draw.id, grant_edge, stated, draw.accept_edge, since));
      end
      grant_max = max2(grant_max, latency);
      grant_samples++;
    endfunction

    function void recheck_deferred();
      deferred_t waiting [$];
      waiting = deferred;
      deferred.delete();
      foreach (waiting[i]) begin
        check_grant(waiting[i].draw, waiting[i].grant_edge, waiting[i].previous);
      end
    endfunction

    // Ready outputs
    function int slowest_newest();
      int slowest;
      slowest = 1 << 30;
      for (int n = 0; n < DIES; n++) begin
        if (ref_model.die_enable[n]) begin
          slowest = min2(slowest, port_newest[n]);
        end
      end
      return slowest;
    endfunction

    function void check_ready();
      bit expected;
      int upper;
      expected = ref_model.draws.size() < DRAW_ENTRIES;
      if (sampled.cp_draw_ready !== expected) begin
        fail($sformatf("cp_draw_ready %b with %0d draws not granted", sampled.cp_draw_ready, ref_model.draws.size()));
      end

      // The FIFO holds at most the stamped deltas that no port has shown yet
      upper = ref_model.version - delivered_upto + ((last_miss_cycle == cycle - 1) ? 1 : 0);
      if (upper < FIFO_ENTRIES && sampled.cp_wr_ready !== 1'b1) begin
        fail($sformatf("cp_wr_ready low with at most %0d writes in the FIFO", upper));
      end
    endfunction

    // With the broadcast stalled, cp_wr_ready falls exactly when the FIFO holds 64
    function void check_fill();
      int past;
      int stalled;
      if (!fifo_full_check) begin
        return;
      end
      stalled = 1 << 30;
      for (int n = 0; n < DIES; n++) begin
        if (ref_model.die_enable[n]) begin
          stalled = min2(stalled, cycle - port_quiet_since[n]);
        end
      end
      past = version_before_edge - slowest_newest();
      if (sampled.cp_wr_ready === 1'b0 && fifo_fill_seen < 0) begin
        fifo_fill_seen = past;
      end
      if (stalled > 12 && (sampled.cp_wr_ready === 1'b1) != (past < STALLED_FILL)) begin
        fail($sformatf("cp_wr_ready %b with %0d writes past the stalled die ports, limit %0d", sampled.cp_wr_ready,
                       past, STALLED_FILL));
      end
    endfunction

    // Command-processor transfers
    function void sample_accept();
      int version;
      bit write_now;
      write_now = 0;
      if (bus.cp_wr_valid === 1'b1 && sampled.cp_wr_ready === 1'b1) begin
        if (ref_model.window_change_open && ref_model.hits(bus.cp_wr_addr) != ref_model.hits_next(bus.cp_wr_addr)) begin
          fail($sformatf("bench: write to %h meets a window change", bus.cp_wr_addr));
        end
        version = ref_model.stamp_write(bus.cp_wr_addr, bus.cp_wr_data, bus.cp_wr_mask, cycle);
        if (version < 0) begin
          last_miss_cycle = cycle;
          writes_dropped++;
        end
        write_offered = 0;
        writes_accepted++;
        last_write_edge = cycle;
        write_now = 1;
      end
      if (bus.cp_draw_valid === 1'b1 && sampled.cp_draw_ready === 1'b1) begin
        ref_model.record_draw(bus.cp_draw_id, bus.cp_draw_dies, cycle, offered_grant_id);
        if (offered_epoch_kind != FLIP_NONE) begin
          ref_model.count_epoch(offered_epoch_kind);
        end
        draw_offered = 0;
        draws_accepted++;
        last_draw_edge = cycle;
        if (write_now) begin
          paired_edges++;
        end
      end
    endfunction

    // One delta on a die port
    function void port_delta(int n);
      int version;
      int slot;
      int key;
      bit replay;
      bit satisfied;
      logic [255:0] data;
      logic [31:0] mask;
      string kind;
      restart_t kept [$];

      version = unwrap(port_last[n] + 1, sampled.tx_version[n]);
      port_quiet_since[n] = cycle;

      // Credits
      credit_model[n]--;
      if (credit_model[n] < 0) begin
        fail($sformatf("die %0d got version %0d with no credit left", n, version));
        credit_model[n] = 0;
      end

      // Order: the next version, or the restart of a replay after a NAK
      satisfied = 0;
      foreach (restarts[n][i]) begin
        if (restarts[n][i].restart == version && restarts[n][i].edge_index <= cycle - REPLAY_FIRST_SAMPLE) begin
          satisfied = 1;
        end
      end
      if (version != port_last[n] + 1 && !satisfied) begin
        fail($sformatf("die %0d got version %0d after %0d", n, version, port_last[n]));
      end
      foreach (restarts[n][i]) begin
        if (restarts[n][i].edge_index <= cycle - REPLAY_FIRST_SAMPLE
            && (satisfied && restarts[n][i].restart <= version)) begin
          continue;
        end
        if (restarts[n][i].edge_index <= cycle - REPLAY_FIRST_SAMPLE && restarts[n][i].required == 1) begin
          fail($sformatf("die %0d: NAK of %0d at edge %0d not followed by a replay from %0d (got %0d)", n,
                         restarts[n][i].restart - 1, restarts[n][i].edge_index, restarts[n][i].restart, version));
          continue;
        end
        kept.push_back(restarts[n][i]);
      end
      restarts[n] = kept;
      if (version > port_newest[n] + 1) begin
        fail($sformatf("die %0d got version %0d, newest sent %0d", n, version, port_newest[n]));
      end

      replay = version <= port_newest[n];
      port_last[n] = version;
      slot = version & 16'hFFFF;
      key = version * 4 + n;
      if (ref_model.slot_version[slot] != version || version > ref_model.version) begin
        fail($sformatf("die %0d got version %0d, never stamped", n, version));
        return;
      end

      if (!replay) begin
        // A NAK in the return register blocks a new send, and a replay it starts blocks the next
        foreach (nak_edges[n][i]) begin
          if (nak_edges[n][i] == cycle - 3) begin
            fail($sformatf("die %0d got new version %0d sent at the edge that used a NAK", n, version));
          end
        end
        foreach (restarts[n][i]) begin
          if (restarts[n][i].required == 1 && restarts[n][i].edge_index == cycle - 4) begin
            fail($sformatf("die %0d got new version %0d sent while a replay from %0d was starting", n, version,
                           restarts[n][i].restart));
          end
        end
        port_newest[n] = version;
        port_new_count[n]++;
        if (!ref_model.delta_has_die(version, n)) begin
          fail($sformatf("die %0d got version %0d stamped without it", n, version));
        end
        delivered_upto = max2(delivered_upto, version);
        first_send(n, version, slot, key);
      end else begin
        port_replay_count[n]++;
        if (replay_flip_kind.exists(key)) begin
          ref_model.count_replay(n, replay_flip_kind[key]);
        end
      end

      // Content
      data = ref_model.delta_data[slot];
      mask = ref_model.delta_mask[slot];
      if (ref_model.fifo_flip_data.exists(version)) begin
        data = data ^ ref_model.fifo_flip_data[version];
        mask = mask ^ ref_model.fifo_flip_mask[version];
      end
      if (replay && replay_flip_data.exists(key) && replay_flip_data[key]) begin
        data[1:0] = data[1:0] ^ 2'b11;
      end
      if (sampled.tx_data[n] !== data || sampled.tx_mask[n] !== mask || sampled.tx_addr[n] !== ref_model.delta_addr[slot]) begin
        kind = replay ? "replayed" : "new";
        fail($sformatf("die %0d %s version %0d differs (addr %h/%h, mask %h/%h, data[63:0] %h/%h)", n, kind,
                       version, sampled.tx_addr[n], ref_model.delta_addr[slot], sampled.tx_mask[n], mask,
                       sampled.tx_data[n][63:0], data[63:0]));
      end

      if (cycle >= rate_start && cycle < rate_start + rate_cycles) begin
        rate_count[n]++;
        if (credit_model[n] == 0) begin
          fail($sformatf("bench: die %0d ran out of credits in the rate window", n));
        end
      end

      void'(die_model[n].receive(version, cycle));
    endfunction

    function void first_send(int n, int version, int slot, int key);
      int latency;
      latency = cycle - 1 - ref_model.delta_accept[slot];
      if (ingest_window && ref_model.delta_accept[slot] >= ingest_window_start) begin
        if (latency != INGEST_EDGES) begin
          fail($sformatf("die %0d version %0d on the port %0d edges after acceptance, expected %0d", n, version,
                         latency, INGEST_EDGES));
        end
        ingest_max = max2(ingest_max, latency);
        ingest_samples++;
      end
      if (ref_model.fifo_flip_kind.exists(version)) begin
        ref_model.count_send(n, ref_model.fifo_flip_kind[version]);
      end
      if (replay_inject_on[n]) begin
        replay_flip_kind[key] = replay_inject_kind;
        replay_flip_data[key] = replay_inject_data;
      end
    endfunction

    // Credits and returns taken by the partitions at this edge
    function void sample_returns();
      for (int n = 0; n < DIES; n++) begin
        if (bus.rx_valid[n] === 1'b1) begin
          take_return(n);
        end
        if (bus.tx_credit[n] === 1'b1) begin
          credit_model[n] = min2(CREDIT_LIMIT, credit_model[n] + 1);
        end
      end
    endfunction

    // A return is used when its version lies between the acknowledged and the newest sent
    function void take_return(int n);
      int known;
      int offset;
      int span;
      int version;
      known = ref_model.acked[n];
      offset = int'(16'(bus.rx_version[n] - low16(known)));
      span = port_newest[n] - known;
      if (bus.rx_nak[n]) begin
        nak_edges[n].push_back(cycle);
        if (nak_edges[n].size() > 4) begin
          void'(nak_edges[n].pop_front());
        end
      end
      if (bus.rx_nak[n] && ingest_window) begin
        stop_ingest_window($sformatf("NAK from die %0d", n));
      end
      if (!ref_model.spine_enable(n)) begin
        return;
      end
      if (offset <= span) begin
        version = known + offset;
        ref_model.acknowledge(n, version, cycle);
        if (bus.rx_nak[n]) begin
          restarts[n].push_back('{version + 1, cycle, -1});
        end
      end else if (offset <= span + 2 && credit_model[n] > 0) begin
        fail($sformatf("bench: die %0d returned %0d while a delta after %0d may be on its way", n, known + offset,
                       port_newest[n]));
      end
    endfunction

    // A NAK needs a replay when deltas after it had been sent; that is known two edges later
    function void decide_restarts();
      restart_t kept [$];
      for (int n = 0; n < DIES; n++) begin
        kept.delete();
        foreach (restarts[n][i]) begin
          if (restarts[n][i].required < 0 && cycle >= restarts[n][i].edge_index + 2) begin
            restarts[n][i].required = (restarts[n][i].restart - 1 < port_newest[n]) ? 1 : 0;
          end
          if (restarts[n][i].required != 0) begin
            kept.push_back(restarts[n][i]);
          end
        end
        restarts[n] = kept;
      end
    endfunction

    function void stop_ingest_window(string reason);
      if (ingest_window) begin
        $display("note [%s] edge %0d: ingest latency window closed (%s)", test_name, cycle, reason);
      end
      ingest_window = 0;
    endfunction

    function void watch_windows();
      if (!ingest_window) begin
        return;
      end
      for (int n = 0; n < DIES; n++) begin
        if (ref_model.die_enable[n]) begin
          if (credit_model[n] <= 1 || die_model[n].hold_credits) begin
            stop_ingest_window($sformatf("die %0d short of credits", n));
          end else if (die_model[n].hold_acks || port_newest[n] - ref_model.acked[n] >= REPLAY_ENTRIES - 16) begin
            stop_ingest_window($sformatf("die %0d near a full replay buffer", n));
          end
        end
      end
    endfunction

    // Outputs are sampled, and the inputs for the next edge set, at the falling clk edge
    function void on_clk_fall();
      if (stopped) begin
        return;
      end
      sample_core();
      drive_command();
      drive_dies();
    endfunction

    function void sample_core();
      sampled.cp_wr_ready = bus.cp_wr_ready;
      sampled.cp_draw_ready = bus.cp_draw_ready;
      sampled.disp_grant_valid = bus.disp_grant_valid;
      sampled.disp_grant_id = bus.disp_grant_id;
      for (int n = 0; n < DIES; n++) begin
        sampled.tx_valid[n] = bus.tx_valid[n];
        sampled.tx_data[n] = bus.tx_data[n];
        sampled.tx_mask[n] = bus.tx_mask[n];
        sampled.tx_addr[n] = bus.tx_addr[n];
        sampled.tx_version[n] = bus.tx_version[n];
      end
    endfunction

    function void drive_dies();
      logic credit;
      logic valid;
      logic [15:0] version;
      logic nak;
      for (int n = 0; n < DIES; n++) begin
        die_model[n].drive(cycle + 1, port_newest[n], credit, valid, version, nak);
        if (n == stray_credit_die && bus.rst_n && cycle + 1 == rise_cycle + first_counted_edge - 1) begin
          credit = 1'b1;
        end
        bus.tx_credit[n] = credit;
        bus.rx_valid[n] = valid;
        bus.rx_version[n] = version;
        bus.rx_nak[n] = nak;
      end
    endfunction

    function bit writes_blocked();
      return draw_script.size() > 0 && draw_script[0].version >= 0 && ref_model.version >= draw_script[0].version;
    endfunction

    function void drive_command();
      logic [15:0] address;
      draw_request_t request;
      bit head_waits;
      if (!bus.rst_n && !offer_in_reset) begin
        write_offered = 0;
        draw_offered = 0;
        bus.cp_wr_valid = 1'b0;
        bus.cp_draw_valid = 1'b0;
        return;
      end

      // Writes
      if (!write_offered && !writes_blocked()) begin
        if (write_script.size() > 0) begin
          offer_write(write_script.pop_front());
        end else if (write_budget > 0 && chance(write_pct)) begin
          if (pick_address(chance(hit_pct), address)) begin
            offer_write(address);
            write_budget--;
          end
        end
      end
      bus.cp_wr_valid = write_offered;

      // Draws
      if (!draw_offered) begin
        head_waits = 0;
        if (draw_script.size() > 0) begin
          request = draw_script[0];
          if (request.version >= 0) begin
            if (ref_model.version > request.version) begin
              fail($sformatf("bench: draw target %0d passed", request.version));
              void'(draw_script.pop_front());
            end else if (ref_model.version == request.version && !write_offered) begin
              offer_draw(request);
              void'(draw_script.pop_front());
            end else begin
              head_waits = ref_model.version < request.version - 1;
            end
          end else if (request.pair) begin
            if (write_offered && sampled.cp_wr_ready === 1'b1 && sampled.cp_draw_ready === 1'b1) begin
              offer_draw(request);
              void'(draw_script.pop_front());
            end
          end else begin
            offer_draw(request);
            void'(draw_script.pop_front());
          end
        end
        if ((draw_script.size() == 0 || head_waits) && !draw_offered && draw_budget > 0 && chance(draw_pct)) begin
          request.dies = 4'($urandom()) & draw_dies_choice;
          request.version = -1;
          request.pair = chance(pair_pct);
          request.epoch_kind = FLIP_NONE;
          if (!request.pair || (write_offered && sampled.cp_wr_ready === 1'b1 && sampled.cp_draw_ready === 1'b1)) begin
            offer_draw(request);
            draw_budget--;
          end
        end
      end
      bus.cp_draw_valid = draw_offered;
    endfunction

    function void offer_write(logic [15:0] address);
      bus.cp_wr_addr = address;
      bus.cp_wr_data = random_data();
      bus.cp_wr_mask = $urandom();
      write_offered = 1;
    endfunction

    function void offer_draw(draw_request_t request);
      bus.cp_draw_id = next_draw_id;
      bus.cp_draw_dies = request.dies;
      offered_epoch_kind = request.epoch_kind;
      offered_grant_id = (request.epoch_kind == FLIP_DOUBLE) ? (next_draw_id ^ 16'h0003) : next_draw_id;
      next_draw_id = next_draw_id + 16'd1;
      draw_offered = 1;
    endfunction

    // An address that hits or misses under the windows in force and under any change in progress
    function bit pick_address(bit hit, output logic [15:0] address);
      int window;
      address = '0;
      for (int attempt = 0; attempt < 32; attempt++) begin
        window = random_between(0, 3);
        if (hit && ref_model.window_enable != 4'b0000) begin
          while (!ref_model.window_enable[window]) begin
            window = random_between(0, 3);
          end
          address = ref_model.window_base[window]
                    + 16'(random_between(0, int'(ref_model.window_limit[window]) - int'(ref_model.window_base[window])));
          if (chance(25)) begin
            address = chance(50) ? ref_model.window_base[window] : ref_model.window_limit[window];
          end
        end else if (chance(25)) begin
          // Just outside a window
          address = chance(50) ? ref_model.window_base[window] - 16'd1 : ref_model.window_limit[window] + 16'd1;
        end else begin
          address = 16'($urandom());
        end
        if (ref_model.hits(address) == hit && (!ref_model.window_change_open || ref_model.hits_next(address) == hit)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void on_pclk_fall();
      apb_sampled.prdata = bus.apb_prdata;
      apb_sampled.pready = bus.apb_pready;
      apb_sampled.pslverr = bus.apb_pslverr;
    endfunction

    // APB reset checks: no transfer ends while the slave is in reset
    function void on_pclk_rise();
      pclk_count = pclk_count + 1;
      if (pclk_count - apb_fall_pclk >= 4 && (!bus.presetn || pclk_count - apb_rise_pclk <= 3)) begin
        if (apb_sampled.pready !== 1'b0) begin
          fail("apb_pready high while the APB slave is in reset");
        end
      end
    endfunction

    // Test steps run just after a rising clk edge
    task step(int count);
      repeat (count) @(posedge bus.clk);
      #(period_ns / 4.0);
    endtask

    // APB master
    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, input bit at_once = 0);
      int waited;
      while (apb_busy) begin
        @(posedge bus.pclk);
        #1.0;
      end
      apb_busy = 1;
      if (!at_once) begin
        @(posedge bus.pclk);
        #1.0;
      end
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = data;
      @(posedge bus.pclk);
      #1.0;
      bus.apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge bus.pclk);
        // apb_pready as it was before this edge
        if (apb_sampled.pready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB access to %h never ended", address));
          break;
        end
      end
      read_data = apb_sampled.prdata;
      error = apb_sampled.pslverr;
      #1.0;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      apb_busy = 0;
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, bit at_once = 0);
      logic [31:0] read_data;
      bit error;
      apb_transfer(1'b1, address, data, read_data, error, at_once);
      if (error != expect_error) begin
        fail($sformatf("APB write to %h ended with pslverr %b", address, error));
      end
    endtask

    // Read a register and compare it with the model at the end of the access
    task apb_check(logic [11:0] address, bit at_once = 0);
      logic [31:0] read_data;
      logic [31:0] expected;
      bit error;
      bit expected_error;
      apb_transfer(1'b0, address, '0, read_data, error, at_once);
      expected = ref_model.read_register(address, expected_error);
      if (error != expected_error) begin
        fail($sformatf("APB read of %h ended with pslverr %b", address, error));
      end else if (!error && read_data !== expected) begin
        fail($sformatf("APB read of %h gave %h, expected %h", address, read_data, expected));
      end
    endtask

    // Configuration write: traffic keeps to addresses that the change does not move
    task config_write(logic [11:0] address, logic [31:0] value);
      ref_model.announce(address, value);
      step(4);
      apb_write(address, value);
      step(4);
      ref_model.write_register(address, value);
      ref_model.close_announce();
    endtask

    task check_counters();
      for (int n = 0; n < DIES; n++) begin
        apb_check(REG_CORR_SEND + 12'(8 * n));
        apb_check(REG_CORR_REPLAY + 12'(8 * n));
        apb_check(REG_UNCORR_SEND + 12'(8 * n));
        apb_check(REG_UNCORR_REPLAY + 12'(8 * n));
      end
      apb_check(REG_CORR_EPOCH);
      apb_check(REG_UNCORR_EPOCH);
      apb_check(REG_ERR_INJECT);
    endtask

    task check_registers();
      apb_check(REG_DIE_ENABLE);
      apb_check(REG_STATUS);
      apb_check(REG_VERSION);
      apb_check(REG_WINDOW_ENABLE);
      for (int w = 0; w < 4; w++) begin
        apb_check(window_base_address(w));
        apb_check(window_limit_address(w));
      end
      check_counters();
    endtask

    // Core reset
    function void clear_link_state();
      ref_model.reset();
      for (int n = 0; n < DIES; n++) begin
        port_last[n] = 0;
        port_newest[n] = 0;
        port_quiet_since[n] = cycle;
        credit_model[n] = 0;
        restarts[n].delete();
        nak_edges[n].delete();
        replay_inject_on[n] = 0;
      end
      replay_flip_kind.delete();
      replay_flip_data.delete();
      deferred.delete();
      delivered_upto = 0;
      last_miss_cycle = -10;
      last_grant_edge = -1000;
      write_budget = 0;
      draw_budget = 0;
      write_script.delete();
      draw_script.delete();
      write_offered = 0;
      draw_offered = 0;
      stop_ingest_window("core reset");
    endfunction

    // The last clk edge before a level written to bus.rst_n now reaches the pin
    function int edge_before_pin();
      return ($realtime - last_rise_ns < bus.reset_phase * bus.clk_period_ns) ? cycle : cycle + 1;
    endfunction

    task core_reset_assert();
      bus.rst_n = 1'b0;
      fall_cycle = cycle;
      entry_cycle = edge_before_pin() + 1;
      for (int n = 0; n < DIES; n++) begin
        die_model[n].halt();
      end
      clear_link_state();
    endtask

    task core_reset_release(int extra_credit_edges);
      rise_cycle = edge_before_pin();
      for (int n = 0; n < DIES; n++) begin
        die_model[n].start(rise_cycle + first_accept_edge + random_between(0, extra_credit_edges));
      end
      bus.rst_n = 1'b1;
    endtask

    task power_on();
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      step(80);
      @(posedge bus.pclk);
      #2.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      step(2);
      core_reset_release(0);
      step(60);
    endtask

    // Four windows, two of them overlapping; window 3 starts disabled
    task configure(logic [3:0] dies);
      config_write(REG_DIE_ENABLE, {28'b0, dies});
      config_write(window_base_address(0), 32'h0000);
      config_write(window_limit_address(0), 32'h3FFF);
      config_write(window_base_address(1), 32'h8000);
      config_write(window_limit_address(1), 32'hBFFF);
      config_write(window_base_address(2), 32'h3F00);
      config_write(window_limit_address(2), 32'h40FF);
      config_write(window_base_address(3), 32'hC000);
      config_write(window_limit_address(3), 32'hC0FF);
      config_write(REG_WINDOW_ENABLE, 32'h7);
    endtask

    // Traffic
    task traffic(int writes, int write_percent, int hit_percent, int draws, int draw_percent,
                           int pair_percent, logic [3:0] dies);
      write_budget = writes;
      write_pct = write_percent;
      hit_pct = hit_percent;
      draw_budget = draws;
      draw_pct = draw_percent;
      pair_pct = pair_percent;
      draw_dies_choice = dies;
    endtask

    function bit command_idle();
      return write_budget == 0 && draw_budget == 0 && write_script.size() == 0 && draw_script.size() == 0
             && !write_offered && !draw_offered;
    endfunction

    task wait_traffic(int limit = 100000);
      int waited;
      waited = 0;
      while (!command_idle()) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("command traffic not accepted after %0d edges (writes %0d, draws %0d left)", limit,
                         write_budget, draw_budget));
          return;
        end
      end
    endtask

    function void script_write();
      logic [15:0] address;
      if (!pick_address(1, address)) begin
        fail("bench: no window to write to");
      end
      write_script.push_back(address);
    endfunction

    function void script_draw(logic [3:0] dies, bit pair = 0, int version = -1,
                                        int epoch_kind = FLIP_NONE);
      draw_request_t request;
      request.dies = dies;
      request.pair = pair;
      request.version = version;
      request.epoch_kind = epoch_kind;
      draw_script.push_back(request);
    endfunction

    // Drain: every die has its stream and acknowledged it, and every draw is granted
    function bit drained();
      if (ref_model.draws.size() > 0 || !command_idle()) begin
        return 0;
      end
      for (int n = 0; n < DIES; n++) begin
        if (!ref_model.settled(n)) begin
          return 0;
        end
        if (die_model[n].next_version - 1 != ref_model.last_stamp[n] || ref_model.acked[n] != ref_model.last_stamp[n]) begin
          return 0;
        end
        if (restarts[n].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A die whose enable was cleared in traffic ends its stream where the cut fell
    function void settle_dies();
      int cut;
      for (int n = 0; n < DIES; n++) begin
        if (!ref_model.settled(n) && !die_model[n].hold_acks && !die_model[n].hold_credits
            && ref_model.version >= ref_model.open_last[n] && cycle - port_quiet_since[n] > 400
            && die_model[n].reported == die_model[n].next_version - 1 && restarts[n].size() == 0) begin
          cut = die_model[n].next_version - 1;
          if (!ref_model.settle(n, cut)) begin
            fail($sformatf("die %0d stream ends at %0d, outside %0d to %0d", n, cut, ref_model.open_first[n] - 1,
                           ref_model.open_last[n]));
          end
          $display("note [%s] edge %0d: die %0d left the stream after version %0d", test_name, cycle, n, cut);
          recheck_deferred();
        end
      end
    endfunction

    task drain(int limit = 12000);
      int waited;
      wait_traffic();
      waited = 0;
      while (!drained()) begin
        step(1);
        settle_dies();
        waited++;
        if (waited > limit) begin
          fail($sformatf("not drained after %0d edges (draws waiting %0d, version %0d)", limit,
                         ref_model.draws.size(), ref_model.version));
          for (int n = 0; n < DIES; n++) begin
            $display("  die %0d: accepted to %0d, acked %0d, stamped %0d, port newest %0d, credits %0d, restarts %0d",
                     n, die_model[n].next_version - 1, ref_model.acked[n], ref_model.last_stamp[n], port_newest[n],
                     credit_model[n], restarts[n].size());
          end
          return;
        end
      end
    endtask

    function void ingest_window_begin();
      ingest_window = 1;
      ingest_window_start = cycle;
    endfunction

    task end_run(bit latency_figures, bit rate_figure);
      int slowest;
      drain();
      step(80);
      if (deferred.size() > 0) begin
        fail($sformatf("%0d grants never checked", deferred.size()));
      end
      for (int n = 0; n < DIES; n++) begin
        $display("note [%s] die %0d: %0d deltas, %0d replayed, %0d discarded, %0d NAKs, %0d stale returns", test_name,
                 n, port_new_count[n], port_replay_count[n], die_model[n].discarded, die_model[n].naks,
                 die_model[n].stale_returns);
      end
      $display("note [%s] %0d writes (%0d dropped), %0d draws, %0d grants, %0d write and draw pairs, %0d edges",
               test_name, writes_accepted, writes_dropped, draws_accepted, grants, paired_edges, cycle);
      if (latency_figures) begin
        if (ingest_samples == 0 || grant_samples == 0) begin
          fail("no latency measured");
        end
        $display("FIGURE ingest_latency_cycles%s %0d", figure_suffix, ingest_max);
        $display("FIGURE grant_latency_cycles%s %0d", figure_suffix, grant_max);
      end
      if (rate_figure) begin
        slowest = rate_count[0];
        for (int n = 1; n < DIES; n++) begin
          slowest = min2(slowest, rate_count[n]);
        end
        $display("FIGURE delta_rate_pct%s %0d", figure_suffix, (100 * slowest) / rate_cycles);
        check_rate(slowest);
      end
      stop(errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    endtask

    // Full rate from a depth of one credit loop up; below it, depth deltas per loop
    function void check_rate(int slowest);
      int expected;
      if (ELASTIC_DEPTH >= credit_loop_edges) begin
        if (slowest < rate_cycles) begin
          fail($sformatf("slowest die received %0d deltas in %0d edges at depth %0d", slowest, rate_cycles,
                         ELASTIC_DEPTH));
        end
        return;
      end
      expected = (rate_cycles * ELASTIC_DEPTH) / credit_loop_edges;
      $display("note [%s] depth %0d under a %0d-edge credit loop: %0d deltas in %0d edges, expected %0d", test_name,
               ELASTIC_DEPTH, credit_loop_edges, slowest, rate_cycles, expected);
      if (slowest < expected - 1 || slowest > expected + 1) begin
        fail($sformatf("slowest die received %0d deltas in %0d edges at depth %0d, expected %0d", slowest, rate_cycles,
                       ELASTIC_DEPTH, expected));
      end
    endfunction

    task prompt_dies(int ack_delay = 4, int credit_delay = 1);
      for (int n = 0; n < DIES; n++) begin
        die_model[n].prompt();
        die_model[n].ack_delay = ack_delay;
        die_model[n].credit_delay = credit_delay;
      end
    endtask

    task wait_until_quiet(int die, int quiet, int limit);
      int waited;
      waited = 0;
      while (cycle - port_quiet_since[die] < quiet) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("die %0d port never went quiet", die));
          return;
        end
      end
    endtask

    // Sustained writes with all four dies and prompt credits; prints the rate and both latencies
    task test_workload();
      bit latency_figures;
      power_on();
      configure(4'hF);
      prompt_dies(4, 1);

      // Below one credit loop the fan-out runs short of elastic-buffer credits, writes
      // queue in the FIFO, and the stated latencies do not apply
      latency_figures = ELASTIC_DEPTH >= credit_loop_edges;
      if (!latency_figures) begin
        $display("note [%s] depth %0d: no latency measured", test_name, ELASTIC_DEPTH);
      end

      // Misses, overlapping windows and window changes in traffic
      if (latency_figures) begin
        ingest_window_begin();
      end
      traffic(500, 70, 85, 60, 8, 25, 4'hF);
      step(150);
      config_write(REG_WINDOW_ENABLE, 32'hF);
      step(50);
      config_write(window_limit_address(2), 32'h41FF);
      wait_traffic();
      drain();

      // One write per edge
      if (latency_figures) begin
        ingest_window_begin();
      end
      traffic(3200, 100, 100, 400, 12, 25, 4'hF);
      step(60);
      rate_start = cycle + 1;
      rate_cycles = 2500;
      wait_traffic();
      drain();
      if (cycle < rate_start + rate_cycles) begin
        fail("rate window not complete");
      end
      check_registers();
      end_run(latency_figures, 1);
    endtask

    // Isolated writes and draws, draws after their acknowledgments, and a full epoch table
    task test_latency();
      power_on();
      configure(4'b0111);
      prompt_dies(8, 1);
      ingest_window_begin();

      // Draws before any delta, one naming only the die that was never enabled
      script_draw(4'b0111);
      step(20);
      script_draw(4'b1000);
      step(20);
      script_draw(4'b0000);
      step(20);

      // Isolated writes, some with a draw on the same edge
      repeat (16) begin
        script_write();
        if (chance(60)) begin
          script_draw(4'($urandom()) | 4'b0001, 1);
        end
        step(random_between(25, 45));
      end

      // Draws after the acknowledgments they need
      repeat (8) begin
        script_write();
        step(40);
        script_draw(4'($urandom()));
        step(30);
      end

      // Bursts of draws and writes
      traffic(400, 60, 100, 160, 35, 30, 4'hF);
      wait_traffic();
      drain();

      // 32 draws waiting on die 0 fill the epoch table
      die_model[0].hold_acks = 1;
      script_write();
      step(30);
      repeat (40) begin
        script_draw(4'b0001 | (4'($urandom()) & 4'b1110));
      end
      step(200);
      if (ref_model.draws.size() != DRAW_ENTRIES || sampled.cp_draw_ready !== 1'b0) begin
        fail($sformatf("%0d draws waiting with cp_draw_ready %b", ref_model.draws.size(), sampled.cp_draw_ready));
      end
      die_model[0].hold_acks = 0;
      wait_traffic();
      drain();
      end_run(1, 0);
    endtask

    // NAK and replay storms
    task test_nak();
      power_on();
      configure(4'hF);
      prompt_dies(5, 3);
      idle_nak_levels();
      for (int n = 0; n < DIES; n++) begin
        die_model[n].reject_per_mille = 25;
        die_model[n].repeat_per_mille = 150;
        die_model[n].spontaneous_per_mille = 4;
        die_model[n].stale_per_mille = 8;
        die_model[n].idle_nak_per_mille = 100;
        die_model[n].credit_with_nak = 1;
      end
      traffic(1500, 85, 95, 150, 8, 20, 4'hF);
      wait_traffic();

      // Storm on dies 1 and 2
      for (int n = 1; n <= 2; n++) begin
        die_model[n].reject_per_mille = 200;
        die_model[n].repeat_per_mille = 300;
      end
      traffic(800, 100, 100, 80, 8, 20, 4'hF);
      wait_traffic();
      for (int n = 0; n < DIES; n++) begin
        die_model[n].naks_off();
      end
      drain();

      // A NAK of the newest version sent acknowledges it and resends nothing
      for (int n = 0; n < DIES; n++) begin
        die_model[n].nak_now = 1;
      end
      step(80);
      drain();

      // A rejected delta whose credit goes back with the NAK, then repeated NAKs
      for (int n = 0; n < DIES; n++) begin
        die_model[n].reject_next = 1;
        die_model[n].repeat_per_mille = 500;
      end
      repeat (24) begin
        script_write();
      end
      wait_traffic();
      step(40);
      for (int n = 0; n < DIES; n++) begin
        die_model[n].naks_off();
      end
      drain();

      // Stale returns alone: acknowledged versions and versions not yet sent
      for (int n = 0; n < DIES; n++) begin
        die_model[n].stale_per_mille = 300;
      end
      traffic(300, 60, 100, 40, 10, 0, 4'hF);
      wait_traffic();
      for (int n = 0; n < DIES; n++) begin
        die_model[n].naks_off();
      end
      drain();
      stray_returns();

      // Nothing was injected, so the replays counted no errors
      check_counters();

      // Protocol model counterexamples, each from a core reset
      nak_at_replay_end(1);
      nak_at_replay_end(0);
      nak_at_replay_end(2);
      nak_single_replay();
      nak_full_rate();
      replay_buffer_full();
      nak_during_replay();
      disable_during_replay();

      // The stream starts again from version 1
      restart_core(16, -1);
      traffic(100, 80, 100, 20, 10, 0, 4'hF);
      wait_traffic();
      drain();
      end_run(0, 0);
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] read_data);
      bit error;
      apb_transfer(1'b0, address, '0, read_data, error);
      if (error) begin
        fail($sformatf("APB read of %h ended with pslverr", address));
      end
    endtask

    task wait_received(int die, int count, int limit = 3000);
      int waited;
      waited = 0;
      while (die_model[die].received < count) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("die %0d got %0d deltas, waiting for %0d", die, die_model[die].received, count));
          return;
        end
      end
    endtask

    task wait_newest(int die, int version, int limit = 5000);
      int waited;
      waited = 0;
      while (port_newest[die] < version) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("die %0d newest version %0d, waiting for %0d", die, port_newest[die], version));
          return;
        end
      end
    endtask

    task wait_acked(int die, int version, int limit = 5000);
      int waited;
      waited = 0;
      while (ref_model.acked[die] < version) begin
        step(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("die %0d acknowledged %0d, waiting for %0d", die, ref_model.acked[die], version));
          return;
        end
      end
    endtask

    // Core reset between scenarios; die 0 may get a smaller buffer or fewer initial credits
    task restart_core(int depth0, int initial0);
      drain();
      core_reset_assert();
      step(80);
      prompt_dies(4, 1);
      for (int n = 0; n < DIES; n++) begin
        die_model[n].depth = 16;
        die_model[n].initial_credits = -1;
      end
      die_model[0].depth = depth0;
      die_model[0].initial_credits = initial0;
      core_reset_release(2);
      step(60);
      configure(4'hF);
    endtask

    // Returns outside [K, S] with die 0 out of credits, so that S is the newest version on its port
    task stray_returns();
      dbc_die_model die;
      int newest;
      int known;
      int received_before;
      die = die_model[0];
      die.prompt();
      die.hold_acks = 1;
      traffic(200, 100, 100, 0, 0, 0, 4'hF);
      step(30);
      die.hold_credits = 1;
      while (credit_model[0] > 0 || cycle - port_quiet_since[0] < 8) begin
        step(1);
      end
      newest = port_newest[0];
      known = ref_model.acked[0];
      if (newest - known < 4) begin
        fail("bench: too few deltas outstanding for the stray returns");
      end
      script_draw(4'b0001);
      step(4);
      received_before = die.received;
      die.force_return(newest + 2, 0, 0);
      die.force_return(newest + 2, 1, 1);
      die.force_return(known - 3, 1, 0);
      step(12);
      if (die.received != received_before + 1) begin
        fail($sformatf("die 0 got %0d deltas on one credit after stray returns", die.received - received_before));
      end
      die.hold_acks = 0;
      die.hold_credits = 0;
      wait_traffic();
      drain();
    endtask

    // NAK levels and arbitrary versions with rx_valid low, in traffic at full rate. The
    // latency window stays open throughout, so a level taken as a NAK, which holds back
    // the next send, fails the exact ingest latency check.
    task idle_nak_levels();
      int replayed [DIES];
      int discarded [DIES];
      int naks [DIES];
      int sent [DIES];
      int samples;
      int expected;
      for (int n = 0; n < DIES; n++) begin
        replayed[n] = port_replay_count[n];
        discarded[n] = die_model[n].discarded;
        naks[n] = die_model[n].naks;
        sent[n] = port_new_count[n];
        die_model[n].idle_naks = 0;
        die_model[n].idle_naks_outstanding = 0;
        die_model[n].idle_nak_per_mille = 250;
      end
      samples = ingest_samples;
      ingest_window_begin();
      traffic(800, 100, 100, 80, 10, 25, 4'hF);
      wait_traffic();
      drain();
      if (!ingest_window) begin
        fail("bench: latency window closed during NAK levels without returns");
      end
      stop_ingest_window("NAK levels without returns done");

      // Checks
      expected = 0;
      for (int n = 0; n < DIES; n++) begin
        die_model[n].idle_nak_per_mille = 0;
        expected += port_new_count[n] - sent[n];
        $display("note [%s] die %0d: %0d NAK levels without a return, %0d with deltas outstanding", test_name, n,
                 die_model[n].idle_naks, die_model[n].idle_naks_outstanding);
        if (die_model[n].idle_naks_outstanding < 50) begin
          fail($sformatf("bench: die %0d drove %0d NAK levels with deltas outstanding", n,
                         die_model[n].idle_naks_outstanding));
        end
        if (port_replay_count[n] != replayed[n] || die_model[n].discarded != discarded[n]
            || die_model[n].naks != naks[n]) begin
          fail($sformatf("die %0d: %0d replayed, %0d discarded and %0d NAKs after NAK levels without returns", n,
                         port_replay_count[n] - replayed[n], die_model[n].discarded - discarded[n],
                         die_model[n].naks - naks[n]));
        end
      end
      if (ingest_samples - samples != expected) begin
        fail($sformatf("%0d of %0d deltas timed after NAK levels without returns", ingest_samples - samples, expected));
      end
    endtask

    // A NAK used at the edge that issues the last replay read; the NAK comes offset edges after a credit
    task nak_at_replay_end(int offset);
      dbc_die_model die;
      restart_core(4, -1);
      die = die_model[0];
      die.hold_credits = 1;
      die.hold_acks = 1;
      die.reject_count[1] = 1;
      die.reject_count[3] = 1;
      repeat (4) begin
        script_write();
      end
      script_draw(4'b0001, 0, 4);
      wait_newest(0, 4);
      step(3);
      die.hold_acks = 0;
      step(2);
      die.hold_acks = 1;
      for (int i = 1; i <= 3; i++) begin
        die.credit_allow = 1;
        wait_received(0, 4 + i);
      end
      step(6);
      if (die.received != 7) begin
        fail($sformatf("die 0 got %0d deltas on 7 credits", die.received));
      end
      die.credit_allow = 1;
      step(offset);
      die.hold_acks = 0;
      step(3);
      die.hold_credits = 0;
      drain();
      // The read of 4 goes out as a stale copy unless the NAK is used before it issues
      if (die.copies[3] != 3 || die.copies[4] != ((offset == 0) ? 2 : 3)) begin
        fail($sformatf("NAK %0d edges after the credit: die 0 saw version 3 %0d times and 4 %0d times", offset,
                       die.copies[3], die.copies[4]));
      end
    endtask

    // A NAK together with a credit, and a send waiting behind the single-read replay
    task nak_single_replay();
      dbc_die_model die;
      int waited;
      restart_core(2, 1);
      die = die_model[0];
      die.hold_credits = 1;
      die.credit_with_nak = 1;
      die.reject_count[1] = 1;
      repeat (2) begin
        script_write();
      end
      waited = 0;
      while (die.naks == 0 && waited < 2000) begin
        step(1);
        waited++;
      end
      die.credit_extra = 1;
      step(4);
      die.hold_credits = 0;
      drain();
    endtask

    // NAKs at full rate, so that sends are in flight at every NAK and the first replay read waits for a write
    task nak_full_rate();
      int versions [20] = '{300, 320, 321, 340, 342, 360, 363, 380, 384, 400, 405, 420, 426, 440, 447, 460, 468,
                            480, 489, 500};
      restart_core(16, -1);
      foreach (versions[i]) begin
        die_model[0].reject_count[versions[i]] = 1;
      end
      traffic(520, 100, 100, 40, 5, 0, 4'hF);
      wait_traffic();
      drain();
      if (die_model[0].naks < 20) begin
        fail($sformatf("die 0 sent %0d NAKs, expected 20", die_model[0].naks));
      end
    endtask

    // Die 0 rejects version 1 and holds its NAK: exactly 256 are sent, then all are replayed
    task replay_buffer_full();
      restart_core(16, -1);
      die_model[0].reject_count[1] = 1;
      die_model[0].hold_acks = 1;
      traffic(300, 100, 100, 0, 0, 0, 4'hF);
      wait_newest(0, REPLAY_ENTRIES);
      wait_until_quiet(0, 20, 2000);
      // The fan-out stalls once die 0's elastic buffer is full
      for (int n = 0; n < DIES; n++) begin
        if (port_newest[n] != REPLAY_ENTRIES + ((n == 0) ? 0 : ELASTIC_DEPTH)) begin
          fail($sformatf("die %0d newest version %0d with die 0's replay buffer full", n, port_newest[n]));
        end
      end
      die_model[0].hold_acks = 0;
      wait_traffic();
      drain();
    endtask

    // The replayed delta is rejected again while the replay still runs
    task nak_during_replay();
      restart_core(2, -1);
      die_model[0].reject_count[3] = 2;
      die_model[0].credit_with_nak = 1;
      die_model[0].credit_delay = 0;
      repeat (5) begin
        script_write();
      end
      drain();
      if (die_model[0].copies[3] < 3) begin
        fail($sformatf("die 0 saw version 3 %0d times, expected 3", die_model[0].copies[3]));
      end
    endtask

    // A second replay still pending when die 0's spine_enable falls runs on later credits
    task disable_during_replay();
      dbc_die_model die;
      logic [31:0] status;
      int received_before;
      int reads;
      restart_core(2, -1);
      die = die_model[0];
      die.credit_delay = 0;
      die.reject_count[1] = 1;
      die.nak_arrival_version = 1;
      die.nak_arrival_copy = 2;
      die.nak_arrival_value = 0;
      repeat (2) begin
        script_write();
      end
      script_draw(4'b0001, 0, 2);
      wait_received(0, 2);
      while (die.credits_owed() > 0) begin
        step(1);
      end
      die.hold_credits = 1;
      config_write(REG_DIE_ENABLE, 32'hE);
      status = 32'h1;
      reads = 0;
      while (status[0] && reads < 50) begin
        apb_read(REG_STATUS, status);
        reads++;
      end
      if (status[0]) begin
        fail("STATUS bit 0 never fell after die 0 acknowledged its last version");
      end
      if (die.copies[1] != 2 || die.copies[2] != 2) begin
        fail($sformatf("die 0 saw version 1 %0d and 2 %0d times before its spine_enable fell", die.copies[1],
                       die.copies[2]));
      end
      received_before = die.received;
      die.hold_credits = 0;
      traffic(100, 80, 100, 20, 10, 0, 4'hF);
      wait_traffic();
      drain();
      if (die.received != received_before + 2) begin
        fail($sformatf("die 0 got %0d deltas after spine_enable fell, expected the 2 of the second replay",
                       die.received - received_before));
      end
    endtask

    // Credit saturation, a full FIFO, a full replay buffer and credit starvation
    task test_backpressure();
      int waited;
      int holding;
      die_model[3].depth = 80;
      power_on();
      configure(4'hF);
      prompt_dies(4, 1);

      // Die 3 returns 80 credits and then holds them: the partition may use 63
      die_model[3].hold_credits = 1;
      fifo_full_check = 1;
      traffic(400, 100, 100, 0, 0, 0, 4'hF);
      step(200);
      wait_until_quiet(3, 200, 4000);
      if (die_model[3].received != CREDIT_LIMIT) begin
        fail($sformatf("die 3 got %0d deltas on 80 credits, expected %0d", die_model[3].received, CREDIT_LIMIT));
      end
      if (sampled.cp_wr_ready !== 1'b0) begin
        fail("cp_wr_ready high with the broadcast stalled");
      end
      if (fifo_fill_seen != STALLED_FILL) begin
        fail($sformatf("cp_wr_ready fell with %0d writes past the stalled die port, expected %0d", fifo_fill_seen,
                       STALLED_FILL));
      end

      // A write and a draw accepted at the same edge into a full FIFO
      write_budget = 0;
      holding = paired_edges;
      script_draw(4'hF, 1);
      step(20);
      die_model[3].credit_delay = 0;
      for (int i = 0; i < 3 && paired_edges == holding; i++) begin
        die_model[3].hold_credits = 0;
        step(1);
        die_model[3].hold_credits = 1;
        step(30);
      end
      if (paired_edges == holding) begin
        fail("no write and draw pair accepted into the full FIFO");
      end
      step(30);
      die_model[3].hold_credits = 0;
      fifo_full_check = 0;
      wait_traffic();
      drain();

      // Die 2 acknowledges nothing until 256 deltas are outstanding
      die_model[2].hold_acks = 1;
      traffic(600, 100, 100, 40, 5, 0, 4'hF);
      waited = 0;
      while (port_newest[2] - ref_model.acked[2] < REPLAY_ENTRIES && waited < 5000) begin
        step(10);
        waited += 10;
      end
      wait_until_quiet(2, 200, 2000);
      if (port_newest[2] - ref_model.acked[2] != REPLAY_ENTRIES) begin
        fail($sformatf("die 2 has %0d deltas outstanding, expected %0d", port_newest[2] - ref_model.acked[2],
                       REPLAY_ENTRIES));
      end
      die_model[2].hold_acks = 0;
      wait_traffic();
      drain();

      // Die 2 rejects a delta and holds its NAK until the buffer is full, so all 256 are replayed
      die_model[2].hold_acks = 1;
      die_model[2].reject_next = 1;
      traffic(500, 100, 100, 0, 0, 0, 4'hF);
      waited = 0;
      while (port_newest[2] - ref_model.acked[2] < REPLAY_ENTRIES && waited < 5000) begin
        step(10);
        waited += 10;
      end
      wait_until_quiet(2, 200, 2000);
      if (port_newest[2] - ref_model.acked[2] != REPLAY_ENTRIES) begin
        fail($sformatf("die 2 has %0d deltas outstanding, expected %0d", port_newest[2] - ref_model.acked[2],
                       REPLAY_ENTRIES));
      end
      die_model[2].hold_acks = 0;
      wait_traffic();
      drain();

      // Die 1 holds its credits back in bursts
      die_model[1].credit_delay = 30;
      traffic(1500, 90, 95, 150, 8, 20, 4'hF);
      repeat (10) begin
        die_model[1].hold_credits = 1;
        step(random_between(50, 150));
        die_model[1].hold_credits = 0;
        step(random_between(50, 100));
      end
      wait_traffic();
      drain();
      end_run(0, 0);
    endtask

    // One FIFO write with an injected error
    task inject_fifo_once(bit double_error, bit version_field, int granule);
      config_write(REG_ERR_INJECT, inject_word(TARGET_FIFO, double_error, version_field, granule, 0, 4'b0000));
      apb_check(REG_ERR_INJECT);
      script_write();
      repeat (3) begin
        script_write();
      end
      drain();
      apb_check(REG_ERR_INJECT);
    endtask

    // Replay-buffer injection on some partitions, with NAKs from their dies to read it back
    task inject_replay(logic [3:0] parts, bit double_error, bit version_field);
      int replays;
      config_write(REG_ERR_INJECT, inject_word(TARGET_REPLAY, double_error, version_field, 0, 0, parts));
      apb_check(REG_ERR_INJECT);
      replay_inject_kind = double_error ? FLIP_DOUBLE : FLIP_SINGLE;
      replay_inject_data = double_error && !version_field;
      replays = 0;
      for (int n = 0; n < DIES; n++) begin
        replay_inject_on[n] = parts[n];
        replays += port_replay_count[n];
        if (parts[n]) begin
          die_model[n].reject_per_mille = 80;
          die_model[n].repeat_per_mille = 100;
        end
      end
      traffic(160, 90, 100, 20, 5, 0, 4'hF);
      wait_traffic();
      for (int n = 0; n < DIES; n++) begin
        die_model[n].naks_off();
      end
      drain();
      for (int n = 0; n < DIES; n++) begin
        replay_inject_on[n] = 0;
        replays -= port_replay_count[n];
      end
      if (replays == 0) begin
        fail("no replays while the replay buffer was injected");
      end
      config_write(REG_ERR_INJECT, 32'h0);
    endtask

    // Two draws fill the gate, so the third goes through the epoch table with an injected error
    task inject_epoch(int kind);
      die_model[0].hold_acks = 1;
      script_write();
      step(30);
      script_draw(4'b0001);
      script_draw(4'b0011);
      step(20);
      config_write(REG_ERR_INJECT, inject_word(TARGET_EPOCH, kind == FLIP_DOUBLE, 0, 0, 0, 4'b0000));
      script_draw(4'b0001, 0, -1, kind);
      script_draw(4'b0101);
      step(40);
      apb_check(REG_ERR_INJECT);
      die_model[0].hold_acks = 0;
      drain();
    endtask

    task check_register_map();
      logic [31:0] value;
      logic [11:0] unmapped [8] = '{12'h030, 12'h03C, 12'h088, 12'h08C, 12'h094, 12'h100, 12'h400, 12'hFFC};

      // Read-write fields keep what is written; reserved bits read 0
      config_write(REG_DIE_ENABLE, $urandom());
      apb_check(REG_DIE_ENABLE);
      config_write(REG_WINDOW_ENABLE, $urandom());
      apb_check(REG_WINDOW_ENABLE);
      for (int w = 0; w < 4; w++) begin
        config_write(window_base_address(w), $urandom());
        apb_check(window_base_address(w));
        config_write(window_limit_address(w), $urandom());
        apb_check(window_limit_address(w));
      end
      value = $urandom();
      value[1:0] = 2'(TARGET_OFF);
      config_write(REG_ERR_INJECT, value);
      apb_check(REG_ERR_INJECT);
      config_write(REG_ERR_INJECT, 32'h0);

      // Addresses outside the map fail; read-only registers ignore writes
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], $urandom(), 1);
        apb_check(unmapped[i]);
      end
      apb_write(REG_STATUS, 32'hFFFF_FFFF);
      apb_check(REG_STATUS);
      apb_write(REG_VERSION, 32'hFFFF_FFFF);
      apb_check(REG_VERSION);

      // Byte-address bits 1:0 are ignored
      config_write(REG_WINDOW_ENABLE | 12'h003, 32'h5);
      apb_check(REG_WINDOW_ENABLE | 12'h002);
      config_write(REG_DIE_ENABLE, 32'hF);
    endtask

    // SEC-DED injection on every path, counters read back exactly
    task test_errors();
      int granules [7] = '{0, 1, 2, 3, 4, 5, 7};
      power_on();
      prompt_dies(4, 1);
      check_register_map();
      configure(4'hF);

      // One single and one double error in each FIFO granule, in the version field,
      // and in the first stored copy of the die mask
      foreach (granules[i]) begin
        inject_fifo_once(0, 0, granules[i]);
      end
      inject_fifo_once(0, 1, 0);
      foreach (granules[i]) begin
        inject_fifo_once(1, 0, granules[i]);
      end
      inject_fifo_once(1, 1, 0);
      check_counters();

      // Any write clears a counter
      for (int n = 0; n < DIES; n++) begin
        config_write(REG_CORR_SEND + 12'(8 * n), $urandom());
        config_write(REG_UNCORR_SEND + 12'(8 * n), $urandom());
      end
      check_counters();

      // A single error on every delta, with the counters read back exactly
      config_write(REG_ERR_INJECT, inject_word(TARGET_FIFO, 0, 0, 2, 1, 4'b0000));
      traffic(300, 100, 100, 30, 5, 0, 4'hF);
      wait_traffic();
      drain();
      config_write(REG_ERR_INJECT, 32'h0);
      check_counters();

      // Both low bits of the first die-mask copy flipped on every delta: the vote hides them
      config_write(REG_ERR_INJECT, inject_word(TARGET_FIFO, 1, 0, 6, 1, 4'b0000));
      traffic(120, 100, 100, 10, 5, 0, 4'hF);
      wait_traffic();
      drain();
      config_write(REG_ERR_INJECT, 32'h0);
      check_counters();

      // Replay buffer: single and double errors in data and in the version field, each
      // kind in every partition, with the partitions left out checked for no error
      inject_replay(4'b0101, 0, 0);
      inject_replay(4'b1010, 0, 0);
      inject_replay(4'b0110, 1, 0);
      inject_replay(4'b1001, 1, 0);
      inject_replay(4'b0011, 0, 1);
      inject_replay(4'b1100, 0, 1);
      inject_replay(4'b1111, 1, 1);
      check_counters();

      // Epoch table
      inject_epoch(FLIP_SINGLE);
      inject_epoch(FLIP_DOUBLE);
      check_counters();
      end_run(0, 0);
    endtask

    // Enables: locked at the first stamp, a disable in traffic, draws on the disabled die
    task test_enables();
      power_on();
      prompt_dies(4, 1);

      // Credits come back while every die is still disabled
      step(200);
      configure(4'b0111);
      apb_check(REG_STATUS);

      // The first write and a draw on the same edge
      script_write();
      script_draw(4'b0111, 1);
      wait_traffic();
      traffic(300, 80, 90, 40, 10, 20, 4'hF);
      wait_traffic();
      drain();

      // A set written after the first stamp is refused
      config_write(REG_DIE_ENABLE, 32'hF);
      apb_check(REG_DIE_ENABLE);
      apb_check(REG_STATUS);
      traffic(200, 80, 100, 30, 10, 0, 4'hF);
      wait_traffic();
      drain();

      // Die 2 lags and is disabled in traffic while draws wait for it
      die_model[2].hold_acks = 1;
      die_model[2].credit_delay = 20;
      traffic(1200, 90, 95, 150, 10, 20, 4'hF);
      step(300);
      config_write(REG_DIE_ENABLE, 32'h3);
      step(300);
      die_model[2].hold_acks = 0;
      die_model[2].credit_delay = 1;
      wait_traffic();
      drain();
      apb_check(REG_DIE_ENABLE);
      apb_check(REG_STATUS);

      // Draws naming the disabled die
      traffic(200, 80, 100, 60, 20, 0, 4'hF);
      wait_traffic();
      drain();

      // No re-enable before the next core reset
      config_write(REG_DIE_ENABLE, 32'h7);
      apb_check(REG_DIE_ENABLE);
      traffic(150, 80, 100, 30, 10, 10, 4'hF);
      wait_traffic();
      drain();
      check_registers();
      end_run(0, 0);
    endtask

    // Core reset alone in traffic, and the edges after it ends
    task test_core_reset();
      power_on();
      configure(4'hF);
      prompt_dies(10, 2);
      traffic(3000, 90, 95, 300, 10, 20, 4'hF);
      step(700);
      die_model[1].hold_acks = 1;
      step(100);

      core_reset_assert();
      step(60);

      // Accesses during the core reset end with an error and have no effect
      apb_write(REG_DIE_ENABLE, 32'hF, 1);
      apb_write(REG_WINDOW_ENABLE, 32'hF, 1);
      begin
        logic [31:0] read_data;
        bit error;
        apb_transfer(1'b0, REG_WINDOW_ENABLE, '0, read_data, error);
        if (!error) begin
          fail("APB read during the core reset ended without pslverr");
        end
      end
      while (cycle - fall_cycle < 260) begin
        step(1);
      end

      // A write and a draw offered before the release are taken at the first accepting edge;
      // a stray credit from die 0 at edge 4 must be ignored
      prompt_dies(4, 1);
      stray_credit_die = 0;
      die_model[0].hold_credits = 1;
      write_script.push_back(16'($urandom()));
      script_draw(4'hF);

      // Release early in a pclk cycle, so that the access below reaches the pins in the
      // cycle in which rst_n rises
      @(posedge bus.pclk);
      #1.0;
      step(1);
      core_reset_release(2);

      // An APB access in the first pclk cycle after rst_n rises still meets the core reset
      fork
        apb_write(REG_WINDOW_ENABLE, 32'hF, 1, 1);
      join_none
      step(FIRST_ACCEPT_EDGE);
      if (last_write_edge != rise_cycle + FIRST_ACCEPT_EDGE || last_draw_edge != rise_cycle + FIRST_ACCEPT_EDGE) begin
        fail($sformatf("first write at %0d and draw at %0d, expected edge %0d after the release",
                       last_write_edge - rise_cycle, last_draw_edge - rise_cycle, FIRST_ACCEPT_EDGE));
      end
      step(30);
      if (ref_model.draws.size() != 0 || ref_model.version != 0) begin
        fail("draw of version 0 not granted after the core reset");
      end

      // Registers are back at reset, so the write during the reset was not performed late
      check_registers();

      // Die 0 holds back all but its buffer depth of credits
      configure(4'hF);
      traffic(300, 100, 100, 20, 5, 0, 4'hF);
      while (die_model[0].received < die_model[0].depth) begin
        step(1);
      end
      wait_until_quiet(0, 100, 2000);
      if (die_model[0].received != die_model[0].depth) begin
        fail($sformatf("die 0 got %0d deltas on %0d credits", die_model[0].received, die_model[0].depth));
      end
      die_model[0].hold_credits = 0;
      wait_traffic();
      drain();

      // Reset entry at several points of the clk period, and release at others
      reset_entry(0.10, 0.60);
      reset_entry(0.35, 0.97);
      reset_entry(0.60, 0.10);
      reset_entry(0.97, 0.35);
      end_run(0, 0);
    endtask

    // Dies enabled and one window over every address
    task configure_one_window(logic [3:0] dies);
      config_write(REG_DIE_ENABLE, {28'b0, dies});
      config_write(window_base_address(0), 32'h0000);
      config_write(window_limit_address(0), 32'hFFFF);
      config_write(REG_WINDOW_ENABLE, 32'h1);
    endtask

    // Core reset with a write and a draw offered at every edge. rst_n reaches its pin at
    // fall_phase of the clk period and rises at rise_phase. Transfers taken before the ready
    // edge are lost in the reset, so the model does not follow them, and the offers stay up
    // through the reset, so the first accepting edge after the release takes a write and a draw.
    task reset_entry(real fall_phase, real rise_phase);
      configure_one_window(4'hF);
      traffic(2000, 100, 100, 2000, 100, 0, 4'hF);
      bus.reset_phase = fall_phase;
      step(random_between(60, 90));

      offer_in_reset = 1;
      core_reset_assert();
      write_script.push_back(16'($urandom()));
      script_draw(4'hF);
      while (cycle - fall_cycle < 80) begin
        step(1);
      end

      bus.reset_phase = rise_phase;
      step(1);
      core_reset_release(2);
      while (cycle < rise_cycle + first_accept_edge) begin
        step(1);
      end
      if (last_write_edge != rise_cycle + first_accept_edge || last_draw_edge != rise_cycle + first_accept_edge) begin
        fail($sformatf("reset at phases %0.2f and %0.2f: first write at %0d and draw at %0d, expected edge %0d after the release",
                       fall_phase, rise_phase, last_write_edge - rise_cycle, last_draw_edge - rise_cycle,
                       first_accept_edge));
      end
      offer_in_reset = 0;
      bus.reset_phase = 0.75;
      step(1);
      drain();
    endtask

    // APB reset alone in traffic with draws waiting
    task test_apb_reset();
      power_on();
      configure(4'hF);
      prompt_dies(4, 1);
      traffic(2500, 85, 95, 250, 10, 20, 4'hF);
      step(400);
      die_model[1].hold_acks = 1;
      step(200);

      // An access begun while presetn is low ends only after the slave leaves reset
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      apb_fall_pclk = pclk_count;
      repeat (2) @(posedge bus.pclk);
      #3.0;
      fork
        apb_check(REG_WINDOW_ENABLE, 1);
      join_none
      repeat (12) @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      step(1);
      while (apb_busy) begin
        step(1);
      end

      // An access in the first cycle after presetn rises is served, with the configuration kept
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      apb_fall_pclk = pclk_count;
      repeat (6) @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      apb_check(REG_DIE_ENABLE, 1);
      die_model[1].hold_acks = 0;
      apb_check(REG_WINDOW_ENABLE);
      for (int w = 0; w < 4; w++) begin
        apb_check(window_base_address(w));
        apb_check(window_limit_address(w));
      end

      // presetn falls while the slave holds a response: a write, a read and an unmapped access
      apb_reset_in_response(1'b1, window_base_address(3), 2);
      apb_reset_in_response(1'b0, REG_WINDOW_ENABLE, 3);
      apb_reset_in_response(1'b1, 12'h100, 6);

      // Window change in traffic after the reset
      config_write(window_limit_address(1), 32'hB0FF);
      wait_traffic();
      drain();
      check_registers();
      end_run(0, 0);
    endtask

    // presetn falls in a cycle in which the slave holds apb_pready high. The master is reset
    // with it and drops psel and penable at once, while the slave sees its own reset only two
    // pclk edges later. Window 3 is disabled, so its base can change under traffic.
    task apb_reset_in_response(bit write, logic [11:0] address, int low_cycles);
      logic [31:0] value;
      logic [31:0] expected;
      bit expected_error;
      int waited;
      while (apb_busy) begin
        @(posedge bus.pclk);
        #1.0;
      end
      apb_busy = 1;
      value = $urandom();
      @(posedge bus.pclk);
      #1.0;
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = value;
      @(posedge bus.pclk);
      #1.0;
      bus.apb_penable = 1'b1;

      // apb_pready is read just after the edge that raises it, before the master's inputs
      // for the next edge reach the pins. An unmapped address has it high from the setup edge.
      waited = 0;
      while (bus.apb_pready !== 1'b1 && waited <= 200) begin
        @(posedge bus.pclk);
        #1.0;
        waited++;
      end
      expected = ref_model.read_register(address, expected_error);
      if (waited > 200) begin
        fail($sformatf("APB access to %h never ended", address));
      end else if (bus.apb_pslverr !== expected_error) begin
        fail($sformatf("APB %s of %h ended with pslverr %b", write ? "write" : "read", address, bus.apb_pslverr));
      end else if (!write && !expected_error && bus.apb_prdata !== expected) begin
        fail($sformatf("APB read of %h gave %h, expected %h", address, bus.apb_prdata, expected));
      end
      if (write && !expected_error) begin
        ref_model.write_register(address, value);
      end

      bus.presetn = 1'b0;
      apb_fall_pclk = pclk_count;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      repeat (low_cycles) @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      apb_busy = 0;

      // A write in the first cycle after presetn rises, and its read back
      value = $urandom();
      apb_write(window_base_address(3), value, 0, 1);
      ref_model.write_register(window_base_address(3), value);
      apb_check(window_base_address(3));
    endtask

    // Versions wrap past 65,535; disabled and never-enabled dies across half the version space
    task test_wrap();
      int left;
      int targets [$];
      power_on();
      config_write(REG_DIE_ENABLE, 32'h7);
      config_write(window_base_address(0), 32'h0000);
      config_write(window_limit_address(0), 32'hFFFF);
      config_write(REG_WINDOW_ENABLE, 32'h1);
      prompt_dies(3, 1);

      // A single error on every delta: the send counters saturate
      config_write(REG_ERR_INJECT, inject_word(TARGET_FIFO, 0, 0, 3, 1, 4'b0000));
      traffic(300, 100, 100, 30, 10, 0, 4'hF);
      wait_traffic();
      drain();

      // Die 2 leaves the stream; die 3 was never enabled
      config_write(REG_DIE_ENABLE, 32'h3);
      left = ref_model.last_stamp[2];

      // Draws where the 16-bit compare of min(V, L[N]) changes sign
      script_draw(4'b1000, 0, 32767);
      script_draw(4'b1001, 0, 32768);
      script_draw(4'b1000, 0, 32769);
      script_draw(4'b0100, 0, left + 32767);
      script_draw(4'b0101, 0, left + 32768);
      script_draw(4'b0100, 0, left + 32769);
      script_draw(4'b0011, 0, 65535);
      script_draw(4'b0001, 0, 65536);
      script_draw(4'b0111, 0, 65537);
      script_draw(4'b1101, 0, left + 65536);
      traffic(66000, 100, 100, 600, 1, 0, 4'hF);

      // Die 0 holds its acknowledgments across the wrap, so the draw of version 0 waits for it
      while (ref_model.version < 65528) begin
        step(16);
      end
      die_model[0].hold_acks = 1;
      while (ref_model.version < 65545) begin
        step(1);
      end
      step(20);
      die_model[0].hold_acks = 0;
      wait_traffic();
      drain();
      config_write(REG_ERR_INJECT, 32'h0);
      check_registers();
      end_run(0, 0);
    endtask

    // Dies 0 and 1 take versions 1 to 10 at one write per edge. Die 0 holds its
    // acknowledgment and die 1 acknowledges each version at once. Die 0 is then disabled,
    // so its last stamped version is 10.
    task gate_start();
      prompt_dies(0, 1);
      die_model[0].hold_acks = 1;
      configure_one_window(4'b0011);
      repeat (10) begin
        script_write();
      end
      wait_traffic();
      wait_newest(0, 10);
      wait_newest(1, 10);
      while (ref_model.acked[1] < 10) begin
        step(1);
      end
      config_write(REG_DIE_ENABLE, 32'h2);
      if (ref_model.last_stamp[0] != 10 || ref_model.acked[0] != 0) begin
        fail($sformatf("bench: die 0 stopped at %0d with %0d acknowledged", ref_model.last_stamp[0], ref_model.acked[0]));
      end
    endtask

    // A draw for both dies after more than half the version space has gone to die 1 alone.
    // It needs die 0's version 10, which lies 33,000 versions behind the draw's.
    task gate_disabled_stall();
      gate_start();
      traffic(33000, 100, 100, 0, 0, 0, 4'hF);
      wait_traffic();
      script_draw(4'b0011);
      while (draw_offered || draw_script.size() > 0) begin
        step(1);
      end
      if (ref_model.draws.size() != 1 || ref_model.draws[0].version != 33010) begin
        fail("bench: the draw did not record version 33010");
      end

      // Granted only once die 0 acknowledges 10
      step(300);
      die_model[0].hold_acks = 0;
      drain();
    endtask

    // Draws wait behind die 0 while die 1 takes over half the version space. Once die 0
    // acknowledges, every waiting draw must be granted while writes still flow.
    task gate_long_wait();
      int release_edge;
      int limit;
      gate_start();
      repeat (2) begin
        script_draw(4'b0001);
      end
      repeat (6) begin
        script_draw(4'b0010);
      end
      traffic(36000, 100, 100, 0, 0, 0, 4'hF);
      wait_newest(1, 34010, 60000);
      if (ref_model.draws.size() != 8) begin
        fail($sformatf("%0d draws waiting before die 0 acknowledged, expected 8", ref_model.draws.size()));
      end

      // The acknowledgment reaches the pins within two edges, and each grant may then take the bound
      release_edge = cycle;
      limit = 2 + 8 * (GRANT_BOUND + 1);
      die_model[0].hold_acks = 0;
      while (ref_model.draws.size() > 0 && cycle - release_edge < limit) begin
        step(1);
      end
      if (ref_model.draws.size() > 0) begin
        fail($sformatf("%0d draws not granted %0d edges after die 0 was released, with die 1 at version %0d",
                       ref_model.draws.size(), limit, port_newest[1]));
      end
      if (write_budget == 0) begin
        fail("bench: the writes ended before the grants");
      end
      wait_traffic();
      drain();
    endtask

    // Each die in turn leaves the stream with its last versions unacknowledged. Every L[N]
    // has bits 0 to 8 set and the dies differ in the bits above, so a draw that waits for a
    // wrong L[N] is either granted early or never.
    task gate_disable_each();
      int last_versions [DIES] = '{511, 1023, 1535, 2047};
      prompt_dies(0, 1);
      configure_one_window(4'hF);
      for (int n = 0; n < DIES; n++) begin
        gate_disable_one(n, last_versions[n]);
      end
      drain();
    endtask

    // Die N stops acknowledging four versions short of last, takes the rest and is disabled,
    // so L[N] is last. Draws naming it wait while writes go on for the other dies and while
    // it acknowledges all but L[N], and are granted once it acknowledges L[N].
    task gate_disable_one(int die, int last);
      int held;
      int release_edge;
      int limit;
      held = 4;

      // Acknowledged up to a few versions short of L[N]
      traffic(last - held - ref_model.version, 100, 100, 0, 0, 0, 4'hF);
      wait_traffic();
      wait_acked(die, last - held);
      die_model[die].hold_acks = 1;
      traffic(held, 100, 100, 0, 0, 0, 4'hF);
      wait_traffic();
      wait_newest(die, last);

      // Disable with L[N] stamped and not acknowledged
      config_write(REG_DIE_ENABLE, {28'b0, ref_model.die_enable & ~(4'b0001 << die)});
      if (ref_model.last_stamp[die] != last || ref_model.acked[die] != last - held) begin
        fail($sformatf("bench: die %0d stopped at %0d with %0d acknowledged", die, ref_model.last_stamp[die],
                       ref_model.acked[die]));
      end
      apb_check(REG_STATUS);

      // Draws stamped after the disable, one for the die alone and one for every die
      traffic(200, 100, 100, 0, 0, 0, 4'hF);
      script_draw(4'b0001 << die);
      script_draw(4'hF);
      step(20);

      // Partial acknowledgments grant nothing
      die_model[die].force_return(last - 2, 0, 0);
      step(GRANT_BOUND + 4);
      die_model[die].force_return(last - 1, 0, 0);
      step(GRANT_BOUND + 4);
      if (ref_model.acked[die] != last - 1 || ref_model.draws.size() != 2) begin
        fail($sformatf("die %0d at %0d of %0d acknowledged with %0d draws waiting, expected 2", die,
                       ref_model.acked[die], last, ref_model.draws.size()));
      end

      // The acknowledgment reaches the pins within two edges, and each grant may then take the bound
      release_edge = cycle;
      limit = 2 + 2 * (GRANT_BOUND + 1);
      die_model[die].hold_acks = 0;
      while (ref_model.draws.size() > 0 && cycle - release_edge < limit) begin
        step(1);
      end
      if (ref_model.draws.size() > 0) begin
        fail($sformatf("%0d draws not granted %0d edges after die %0d acknowledged %0d", ref_model.draws.size(),
                       limit, die, last));
      end
      if (write_budget == 0) begin
        fail("bench: the writes ended before the grants");
      end
      apb_check(REG_STATUS);
      wait_traffic();
    endtask

    // Core reset between cases, with nothing in flight
    task core_restart();
      core_reset_assert();
      step(80);
      core_reset_release(0);
      step(60);
    endtask

    // Each gate case from its own core reset
    task test_gate(bit stall, bit long_wait, bit disable_each);
      power_on();
      if (stall) begin
        gate_disabled_stall();
      end
      if (long_wait) begin
        if (stall) begin
          core_restart();
        end
        gate_long_wait();
      end
      if (disable_each) begin
        if (stall || long_wait) begin
          core_restart();
        end
        gate_disable_each();
      end
      end_run(0, 0);
    endtask

    // APB accesses with no idle cycle between them: each setup phase starts in the cycle after
    // the previous access ends, and every result is compared with the model as it ends
    task apb_back_to_back(logic [11:0] addresses [$], bit writes [$], logic [31:0] values [$]);
      logic [31:0] expected;
      bit expected_error;
      int waited;
      while (apb_busy) begin
        @(posedge bus.pclk);
        #1.0;
      end
      apb_busy = 1;
      @(posedge bus.pclk);
      #1.0;
      foreach (addresses[i]) begin
        bus.apb_psel = 1'b1;
        bus.apb_penable = 1'b0;
        bus.apb_pwrite = writes[i];
        bus.apb_paddr = addresses[i];
        bus.apb_pwdata = values[i];
        @(posedge bus.pclk);
        #1.0;
        bus.apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge bus.pclk);
          if (apb_sampled.pready === 1'b1) begin
            break;
          end
          waited++;
          if (waited > 200) begin
            fail($sformatf("APB access to %h never ended", addresses[i]));
            break;
          end
        end
        expected = ref_model.read_register(addresses[i], expected_error);
        if (apb_sampled.pslverr !== expected_error) begin
          fail($sformatf("back-to-back APB %s of %h ended with pslverr %b", writes[i] ? "write" : "read",
                         addresses[i], apb_sampled.pslverr));
        end else if (!writes[i] && !expected_error && apb_sampled.prdata !== expected) begin
          fail($sformatf("back-to-back APB read of %h gave %h, expected %h", addresses[i], apb_sampled.prdata,
                         expected));
        end
        if (writes[i] && !expected_error) begin
          ref_model.write_register(addresses[i], values[i]);
        end
        #1.0;
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = 1'b0;
      apb_busy = 0;
    endtask

    // Registers that traffic leaves alone once the enables are locked. Window 3 is disabled,
    // so its base and limit can change under traffic.
    task apb_random_sequence(int length);
      logic [11:0] addresses [$];
      bit writes [$];
      logic [31:0] values [$];
      logic [11:0] address;
      logic [31:0] value;
      bit write;
      repeat (length) begin
        write = 0;
        value = $urandom();
        case (random_between(0, 9))
          0: begin
            address = window_base_address(3);
            write = chance(60);
          end
          1: begin
            address = window_limit_address(3);
            write = chance(60);
          end
          2: address = REG_DIE_ENABLE;
          3: address = REG_WINDOW_ENABLE;
          4: address = REG_STATUS;
          5: address = window_base_address(random_between(0, 2));
          6: address = REG_CORR_SEND + 12'(8 * random_between(0, 3));
          7: begin
            address = REG_ERR_INJECT;
            write = chance(50);
            value[1:0] = 2'(TARGET_OFF);
          end
          8: begin
            address = 12'h100 + 12'(4 * random_between(0, 60));
            write = chance(50);
          end
          default: address = window_limit_address(3) | 12'(random_between(1, 3));
        endcase
        addresses.push_back(address);
        writes.push_back(write);
        values.push_back(value);
      end
      apb_back_to_back(addresses, writes, values);
    endtask

    // A core reset that meets an APB access. rst_n falls at the pin offset_ns from the pclk
    // edge that takes the access's setup phase.
    task apb_meets_core_reset(real offset_ns, bit write);
      logic [31:0] previous;
      logic [31:0] read_data;
      bit error;
      real setup_edge;
      config_write(REG_WINDOW_ENABLE, 32'(random_between(1, 15)));
      previous = {28'b0, ref_model.window_enable};
      @(posedge bus.pclk);
      setup_edge = $realtime + 40.0;
      fork
        begin
          #31.0;
          apb_transfer(write, REG_WINDOW_ENABLE, {28'b0, ~previous[3:0]}, read_data, error, 1);
        end
        begin
          // The pin follows bus.rst_n within one clk period
          #(setup_edge + offset_ns - period_ns - $realtime);
          core_reset_assert();
        end
      join
      if (offset_ns <= 0.0 && !error) begin
        fail($sformatf("APB %s with rst_n falling %0.1f ns from its setup edge ended without pslverr",
                       write ? "write" : "read", offset_ns));
      end
      if (!write && !error && read_data !== previous) begin
        fail($sformatf("APB read with rst_n falling %0.1f ns from its setup edge ended without pslverr, reading %h for %h",
                       offset_ns, read_data, previous));
      end
      while (cycle - fall_cycle < 80) begin
        step(1);
      end
      core_reset_release(2);
      step(60);

      // Nothing of the access is performed after the reset
      apb_check(REG_WINDOW_ENABLE);
      apb_check(REG_DIE_ENABLE);
    endtask

    // Back-to-back APB accesses in traffic, and core resets that meet an access. Up to its
    // setup edge the reset must end the access with pslverr, and 32 ns after it the read
    // has long been served.
    task test_apb_access();
      real offsets [5] = '{-36.0, -12.0, -4.0, 0.0, 32.0};
      power_on();
      prompt_dies(4, 1);

      foreach (offsets[i]) begin
        apb_meets_core_reset(offsets[i], (i % 2) == 1);
      end

      // Reads whose clk side is done, or nearly, when rst_n falls. Each must end with
      // pslverr or return the value that it read.
      for (int offset = 2; offset <= 26; offset += 4) begin
        apb_meets_core_reset(real'(offset), 0);
      end

      configure(4'b0111);
      traffic(800, 80, 95, 80, 10, 20, 4'hF);
      step(100);
      repeat (8) begin
        apb_random_sequence(6);
        step(random_between(0, 20));
      end
      wait_traffic();
      drain();

      // With clk as slow as pclk, as in shift mode, the acknowledge of one access has not
      // fallen at the pclk side when the next setup phase comes
      bus.clk_period_ns = 10.0;
      step(2);
      repeat (4) begin
        apb_random_sequence(6);
      end
      bus.clk_period_ns = period_ns;
      step(2);
      check_registers();
      end_run(0, 0);
    endtask

    // Test mode with scan shift off. Every reset stage is bypassed, so the core leaves reset
    // at edge 1 and the APB side sees rst_n directly. Test mode also opens the clock gates,
    // so the elastic-buffer entries load the spine at every edge and no delta is written here.
    task test_test_mode();
      logic [31:0] read_data;
      bit error;
      bus.test_mode = 1'b1;
      first_counted_edge = TEST_FIRST_COUNTED_EDGE;
      first_accept_edge = TEST_FIRST_ACCEPT_EDGE;
      entry_ready_edge = TEST_ENTRY_READY_EDGE;
      entry_quiet_edge = TEST_ENTRY_QUIET_EDGE;
      power_on();
      prompt_dies(4, 1);
      config_write(REG_DIE_ENABLE, 32'hF);
      apb_check(REG_DIE_ENABLE);
      apb_check(REG_STATUS);

      // Draws alone, all of version 0
      traffic(0, 0, 100, 40, 30, 0, 4'hF);
      wait_traffic();
      drain();

      // Core reset alone: accesses fail at once, and a draw offered before the release is
      // accepted at edge 2
      core_reset_assert();
      step(70);
      apb_write(REG_WINDOW_ENABLE, 32'hF, 1);
      apb_transfer(1'b0, REG_DIE_ENABLE, '0, read_data, error);
      if (!error) begin
        fail("APB read during a core reset in test mode ended without pslverr");
      end
      script_draw(4'hF);
      step(1);
      core_reset_release(0);
      step(first_accept_edge);
      if (last_draw_edge != rise_cycle + first_accept_edge) begin
        fail($sformatf("first draw at edge %0d after the release in test mode, expected %0d",
                       last_draw_edge - rise_cycle, first_accept_edge));
      end

      // An access in the first pclk cycle after rst_n rises finds the core out of reset
      @(posedge bus.pclk);
      apb_check(REG_DIE_ENABLE, 1);
      apb_check(REG_STATUS);
      config_write(REG_DIE_ENABLE, 32'h5);
      traffic(0, 0, 100, 20, 30, 0, 4'hF);
      wait_traffic();
      drain();

      // APB reset alone: an access begun during it is served once the slave leaves reset,
      // and the configuration is kept
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      apb_fall_pclk = pclk_count;
      repeat (2) @(posedge bus.pclk);
      #3.0;
      fork
        apb_check(REG_DIE_ENABLE, 1);
      join_none
      repeat (6) @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      step(1);
      while (apb_busy) begin
        step(1);
      end
      apb_check(REG_DIE_ENABLE);

      // Back to functional mode while both resets are held
      core_reset_assert();
      @(posedge bus.pclk);
      #3.0;
      bus.presetn = 1'b0;
      apb_fall_pclk = pclk_count;
      repeat (4) @(posedge bus.pclk);
      bus.test_mode = 1'b0;
      first_counted_edge = FIRST_COUNTED_EDGE;
      first_accept_edge = FIRST_ACCEPT_EDGE;
      entry_ready_edge = ENTRY_READY_EDGE;
      entry_quiet_edge = ENTRY_QUIET_EDGE;
      step(80);
      @(posedge bus.pclk);
      #2.0;
      bus.presetn = 1'b1;
      apb_rise_pclk = pclk_count;
      step(2);
      core_reset_release(2);
      step(60);
      configure(4'hF);
      traffic(300, 90, 95, 30, 10, 20, 4'hF);
      wait_traffic();
      drain();
      check_registers();
      end_run(0, 0);
    endtask

    function new(virtual dbc_tb_if bus, real period_ns);
      this.bus = bus;
      this.period_ns = period_ns;
      ref_model = new();
      for (int n = 0; n < DIES; n++) begin
        die_model[n] = new(n);
        port_last[n] = 0;
        port_newest[n] = 0;
        port_quiet_since[n] = 0;
        port_new_count[n] = 0;
        port_replay_count[n] = 0;
        credit_model[n] = 0;
        rate_count[n] = 0;
        replay_inject_on[n] = 0;
      end
    endfunction

    // Run selection
    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("figure_suffix=%s", figure_suffix));
      void'($value$plusargs("credit_loop_edges=%d", credit_loop_edges));
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end else begin
        seed = 0;
      end
      next_draw_id = 16'($urandom());
      $display("note: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      // Watchdogs at about twice each run's length
      case (test_name)
        "workload": begin
          max_cycles = 15000;
          test_workload();
        end
        "latency": begin
          max_cycles = 8000;
          test_latency();
        end
        "nak": begin
          max_cycles = 35000;
          test_nak();
        end
        "backpressure": begin
          max_cycles = 15000;
          test_backpressure();
        end
        "errors": begin
          max_cycles = 35000;
          test_errors();
        end
        "enables": begin
          max_cycles = 15000;
          test_enables();
        end
        "core_reset": begin
          max_cycles = 15000;
          test_core_reset();
        end
        "apb_reset": begin
          max_cycles = 12000;
          test_apb_reset();
        end
        "wrap": begin
          max_cycles = 100000;
          test_wrap();
        end
        "apb_access": begin
          max_cycles = 22000;
          test_apb_access();
        end
        "gate": begin
          max_cycles = 160000;
          test_gate(1, 1, 1);
        end
        "gate_disabled_stall": begin
          max_cycles = 80000;
          test_gate(1, 0, 0);
        end
        "gate_long_wait": begin
          max_cycles = 80000;
          test_gate(0, 1, 0);
        end
        "gate_disable_each": begin
          max_cycles = 7000;
          test_gate(0, 0, 1);
        end
        "test_mode": begin
          max_cycles = 8000;
          test_test_mode();
        end
        default: begin
          $display("BENCH ERROR: unknown test %s", test_name);
          stop("BENCH FAIL");
        end
      endcase
    endtask

  endclass

endpackage
