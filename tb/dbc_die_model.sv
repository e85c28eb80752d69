// Compute-die end of one Dampel-DBC link
package dbc_die_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;
  import dbc_tb_pkg::*;

  class dbc_die_model;
    int index;

    // Behaviour, set by the test
    int depth;
    int initial_credits;
    int credit_delay;
    int ack_delay;
    bit hold_credits;
    bit hold_acks;
    int reject_per_mille;
    int repeat_per_mille;
    int spontaneous_per_mille;
    int stale_per_mille;
    int idle_nak_per_mille;
    bit credit_with_nak;
    bit reject_next;
    bit nak_now;

    // Scripted behaviour: credits released one by one while held, credits beyond
    // those owed, rejects of given versions, a NAK on a given copy of a version,
    // and returns forced onto the wires
    int credit_allow;
    int credit_extra;
    int reject_count [int];
    int nak_arrival_version;
    int nak_arrival_copy;
    int nak_arrival_value;
    int copies [int];
    logic [15:0] forced_version [$];
    bit forced_nak [$];
    bit forced_credit [$];

    // Link state
    bit active;
    int credit_start;
    int initial_left;
    int next_version;
    int reported;
    bit rejecting;
    bit nak_due;
    int nak_fixed;
    int ack_due;
    int credit_due [$];

    // Counts
    int received;
    int accepted;
    int discarded;
    int naks;
    int stale_returns;
    int credits_returned;
    int idle_naks;
    int idle_naks_outstanding;

    function new(int index);
      this.index = index;
      depth = 16;
      initial_credits = -1;
      credit_delay = 1;
      ack_delay = 3;
      prompt();
      halt();
    endfunction

    // Credits and acknowledgments without holds or NAKs
    function void prompt();
      hold_credits = 0;
      hold_acks = 0;
      reject_per_mille = 0;
      repeat_per_mille = 0;
      spontaneous_per_mille = 0;
      stale_per_mille = 0;
      idle_nak_per_mille = 0;
      credit_with_nak = 0;
      reject_next = 0;
      nak_now = 0;
      credit_allow = 0;
      credit_extra = 0;
      reject_count.delete();
      nak_arrival_version = -1;
      nak_arrival_copy = 0;
      nak_arrival_value = 0;
      forced_version.delete();
      forced_nak.delete();
      forced_credit.delete();
    endfunction

    function void naks_off();
      reject_per_mille = 0;
      repeat_per_mille = 0;
      spontaneous_per_mille = 0;
      stale_per_mille = 0;
    endfunction

    // rst_n low: the die drops its link state
    function void halt();
      active = 0;
      credit_due.delete();
      nak_due = 0;
      rejecting = 0;
      ack_due = -1;
    endfunction

    // rst_n high: credits may go back from edge first_credit on
    function void start(int first_credit);
      active = 1;
      credit_start = first_credit;
      initial_left = (initial_credits < 0) ? depth : initial_credits;
      next_version = 1;
      reported = 0;
      rejecting = 0;
      nak_due = 0;
      nak_fixed = -1;
      ack_due = -1;
      credit_due.delete();
      copies.delete();
      received = 0;
      accepted = 0;
      discarded = 0;
      naks = 0;
      stale_returns = 0;
      credits_returned = 0;
      idle_naks = 0;
      idle_naks_outstanding = 0;
    endfunction

    // A delta on the port; returns 1 when the die takes it into its stream
    function bit receive(int version, int now);
      received++;
      credit_due.push_back(now + random_between(0, credit_delay));
      copies[version] = copies.exists(version) ? copies[version] + 1 : 1;
      if (version == nak_arrival_version && copies[version] == nak_arrival_copy) begin
        nak_due = 1;
        nak_fixed = nak_arrival_value;
        nak_arrival_version = -1;
      end
      if (version != next_version) begin
        discarded++;
        return 0;
      end
      if (reject_next || chance_per_mille(reject_per_mille)
          || (reject_count.exists(version) && reject_count[version] > 0)) begin
        if (reject_count.exists(version) && reject_count[version] > 0) begin
          reject_count[version]--;
        end
        reject_next = 0;
        rejecting = 1;
        nak_due = 1;
        nak_fixed = -1;
        discarded++;
        return 0;
      end
      rejecting = 0;
      next_version++;
      accepted++;
      if (ack_due < 0) begin
        ack_due = now + random_between(0, ack_delay);
      end
      return 1;
    endfunction

    // Credit and return for the next edge
    function void drive(int next_edge, int newest_seen, output logic credit, output logic rx_valid,
                        output logic [15:0] rx_version, output logic rx_nak);
      bit forced_now;
      bit forced_credit_now;
      forced_now = 0;
      forced_credit_now = 0;
      credit = 1'b0;
      rx_valid = 1'b0;
      rx_version = '0;
      rx_nak = 1'b0;
      if (!active) begin
        return;
      end

      // Return
      if (forced_version.size() > 0) begin
        rx_valid = 1'b1;
        rx_version = forced_version.pop_front();
        rx_nak = forced_nak.pop_front();
        forced_credit_now = forced_credit.pop_front();
        forced_now = 1;
        stale_returns++;
      end else if (!hold_acks && (nak_due || nak_now)) begin
        send_nak((nak_due && nak_fixed >= 0) ? nak_fixed : next_version - 1, rx_valid, rx_version, rx_nak);
        nak_due = 0;
        nak_now = 0;
        nak_fixed = -1;
      end else if (!hold_acks && rejecting && chance_per_mille(repeat_per_mille)) begin
        send_nak(next_version - 1, rx_valid, rx_version, rx_nak);
      end else if (!hold_acks && !rejecting && chance_per_mille(spontaneous_per_mille)) begin
        rejecting = 1;
        send_nak(next_version - 1, rx_valid, rx_version, rx_nak);
      end else if (reported > 0 && chance_per_mille(stale_per_mille)) begin
        rx_valid = 1'b1;
        rx_nak = 1'($urandom_range(1, 0));
        if (chance(50)) begin
          rx_version = low16(reported - random_between(1, 40));
        end else begin
          rx_version = low16(newest_seen + random_between(20, 200));
        end
        stale_returns++;
      end else if (!hold_acks && next_version - 1 > reported && (ack_due < 0 || next_edge >= ack_due)) begin
        rx_valid = 1'b1;
        rx_version = low16(next_version - 1);
        reported = next_version - 1;
        ack_due = -1;
      end

      // Levels without a return
      if (!rx_valid && idle_nak_per_mille > 0) begin
        rx_version = 16'($urandom());
        rx_nak = chance_per_mille(idle_nak_per_mille);
        if (rx_nak) begin
          idle_naks++;
          if (newest_seen > reported) begin
            idle_naks_outstanding++;
          end
        end
      end

      // Credit
      if (next_edge >= credit_start && initial_left > 0) begin
        credit = 1'b1;
        initial_left--;
      end else if (forced_now) begin
        if (forced_credit_now && credit_due.size() > 0) begin
          credit = 1'b1;
          void'(credit_due.pop_front());
        end
      end else if (credit_due.size() > 0 && credit_with_nak && rx_valid && rx_nak) begin
        credit = 1'b1;
        void'(credit_due.pop_front());
      end else if (credit_due.size() > 0 && !hold_credits && credit_due[0] <= next_edge) begin
        credit = 1'b1;
        void'(credit_due.pop_front());
      end else if (credit_due.size() > 0 && hold_credits && credit_allow > 0) begin
        credit = 1'b1;
        void'(credit_due.pop_front());
        credit_allow--;
      end else if (credit_extra > 0) begin
        credit = 1'b1;
        credit_extra--;
      end
      if (credit) begin
        credits_returned++;
      end
    endfunction

    function void send_nak(int version, output logic rx_valid, output logic [15:0] rx_version, output logic rx_nak);
      rx_valid = 1'b1;
      rx_nak = 1'b1;
      rx_version = low16(version);
      reported = version;
      ack_due = -1;
      naks++;
    endfunction

    // Credits the die still owes for deltas it received
    function int credits_owed();
      return credit_due.size();
    endfunction

    // A return driven for one cycle as given, whatever the link state
    function void force_return(int version, bit nak, bit with_credit);
      forced_version.push_back(low16(version));
      forced_nak.push_back(nak);
      forced_credit.push_back(with_credit);
    endfunction

  endclass

endpackage
