-- Send and replay pipeline of one partition, edge by edge
--
-- Sizes: versions modulo 8, a stream of 5 deltas that starts at version 6 so
-- that it wraps, 4 replay-buffer slots in place of 256 (the send limit becomes
-- S - K < 4), a die buffer of 2 and at most 3 NAKs from the die in one run.
-- The elastic buffer is reduced to its head entry, which any later entry can
-- refill at any edge. Left out: spine_enable (held high), errors in stored
-- words, and the fan-out side of the credit loop.

const
  VERSIONS: 8;
  FIRST: 6;
  DELTAS: 5;
  SLOTS: 4;
  DEPTH: 2;
  NAKS: 3;

type
  version_t: 0 .. VERSIONS - 1;
  position_t: 0 .. VERSIONS - 1;
  count_t: 0 .. DELTAS;
  slot_t: 0 .. SLOTS - 1;
  credit_t: 0 .. 63;
  held_t: 0 .. DEPTH;
  choice_t: enum { TAKE, REJECT, CORRUPT };
  reply_t: enum { QUIET, ACK, NAK };

  stage_t: record
    valid: boolean;
    version: version_t;
    data: count_t;
  end;

  port_t: record
    valid: boolean;
    replay: boolean;
    version: version_t;
    data: count_t;
  end;

  return_t: record
    valid: boolean;
    nak: boolean;
    version: version_t;
  end;

var
  -- elastic buffer head, holding delta popped + 1
  head_valid: boolean;
  popped: count_t;

  -- send path
  send_reg: stage_t;
  port: port_t;

  -- replay path: macro_out is the read in the macros between r and r + 1
  macro_out: stage_t;
  read_reg: stage_t;
  buffer: array [slot_t] of count_t;

  -- return path
  rx: return_t;
  credit_in: boolean;

  -- dbc_replay_ctrl
  N: version_t;
  K: version_t;
  C: credit_t;
  R: boolean;
  P: version_t;
  E: version_t;

  -- die
  die_last: version_t;
  die_discard: boolean;
  die_nak_pending: boolean;
  die_reported: version_t;
  die_held: held_t;
  die_credits: held_t;
  die_naks: 0 .. NAKS;

-- Version arithmetic

function after(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

function distance(base: version_t; v: version_t): position_t;
begin
  return (v + VERSIONS - base) % VERSIONS;
end;

function position(v: version_t): position_t;
begin
  return distance((FIRST + VERSIONS - 1) % VERSIONS, v);
end;

function newest_sent(): version_t;
begin
  return (N + VERSIONS - 1) % VERSIONS;
end;

function in_window(a: version_t): boolean;
begin
  return distance(K, a) <= distance(K, newest_sent());
end;

-- Issue rules

function write_now(): boolean;
begin
  return port.valid & !port.replay;
end;

function nak_waiting(): boolean;
begin
  return rx.valid & rx.nak;
end;

function send_issue(): boolean;
begin
  return head_valid & C > 0 & !R & distance(K, newest_sent()) < SLOTS
         & !nak_waiting() & !macro_out.valid;
end;

function replay_issue(): boolean;
begin
  return R & C > 0 & !write_now();
end;

function held_count(): 0 .. 4;
begin
  return (send_reg.valid ? 1 : 0) + (macro_out.valid ? 1 : 0)
         + (read_reg.valid ? 1 : 0) + (port.valid ? 1 : 0);
end;

startstate "reset"
begin
  head_valid := false;
  popped := 0;

  send_reg.valid := false;
  undefine send_reg.version;
  undefine send_reg.data;
  port.valid := false;
  undefine port.replay;
  undefine port.version;
  undefine port.data;

  macro_out.valid := false;
  undefine macro_out.version;
  undefine macro_out.data;
  read_reg.valid := false;
  undefine read_reg.version;
  undefine read_reg.data;
  undefine buffer;

  rx.valid := false;
  undefine rx.nak;
  undefine rx.version;
  credit_in := false;

  N := FIRST;
  K := (FIRST + VERSIONS - 1) % VERSIONS;
  C := 0;
  R := false;
  undefine P;
  undefine E;

  die_last := K;
  die_discard := false;
  die_nak_pending := false;
  die_reported := K;
  die_held := 0;
  die_credits := DEPTH;
  die_naks := 0;
end;

-- One clock edge. The partition is deterministic, so every choice below
-- belongs to the elastic buffer or to the die.
ruleset arrive: boolean;
        action: choice_t;
        reply: reply_t;
        credit: boolean;
        free: boolean do
  rule "edge"
    (!arrive | popped + (head_valid ? 1 : 0) < DELTAS & (!head_valid | send_issue()))
    & (action = TAKE | port.valid & die_naks < NAKS & !die_nak_pending)
    & (action != REJECT | port.valid & port.version = after(die_last))
    & (reply != ACK | die_last != die_reported)
    & (reply != NAK | die_nak_pending)
    & (!credit | die_credits > 0)
    & (!free | die_held > 0)
  ==>
  var s: version_t;
      used: boolean;
      restart: boolean;
      write: boolean;
      send: boolean;
      replay: boolean;
      next_port: port_t;
      next_macro: stage_t;
      next_send: stage_t;
      next_rx: return_t;
      next_C: 0 .. 64;
  begin
    s := newest_sent();
    used := rx.valid & in_window(rx.version);
    restart := used & rx.nak & rx.version != s;
    write := write_now();
    send := send_issue();
    replay := replay_issue();

    -- Collisions
    assert !(send & replay) "send and replay read issued together";
    assert !(write & replay) "replay buffer read and written at one edge";
    assert !(send_reg.valid & read_reg.valid) "die port register loaded twice";

    -- Reached cases
    if R & C > 0 & write then
      cover "replay read held for a buffer write" true;
    end;
    if head_valid & C > 0 & !R & distance(K, s) < SLOTS & !nak_waiting() & macro_out.valid then
      cover "send held after a replay read" true;
    end;
    if head_valid & C > 0 & !R & distance(K, s) = SLOTS then
      cover "send held by a full replay buffer" true;
    end;
    if restart & R then
      cover "NAK during a replay" true;
    end;
    if restart & R & replay & P = E then
      cover "NAK at the edge that issues E" true;
    end;
    if restart & !R & (send_reg.valid | write) then
      cover "NAK with sends in flight" true;
    end;
    if used & rx.nak & rx.version = s then
      cover "NAK with A = S" true;
    end;
    if credit_in & used & rx.nak then
      cover "credit and NAK at one edge" true;
    end;

    -- Die: return and credit wires, sampled at this edge
    next_rx.valid := reply != QUIET;
    if reply = QUIET then
      undefine next_rx.nak;
      undefine next_rx.version;
    else
      next_rx.nak := reply = NAK;
      next_rx.version := die_last;
      die_reported := die_last;
      if reply = NAK then
        die_nak_pending := false;
      end;
    end;
    if credit then
      die_credits := die_credits - 1;
    end;
    if free then
      die_held := die_held - 1;
      die_credits := die_credits + 1;
    end;

    -- Die: the delta in the die port register
    if port.valid then
      assert die_held < DEPTH "delta without a free die buffer entry";
      if action != TAKE then
        die_naks := die_naks + 1;
        die_nak_pending := true;
        die_discard := true;
        die_credits := die_credits + 1;
      elsif !die_nak_pending & port.version = after(die_last) then
        assert port.data = position(port.version) "delta carries another version's data";
        die_last := port.version;
        die_discard := false;
        die_held := die_held + 1;
      else
        if !die_discard & distance(after(die_last), port.version) < VERSIONS / 2 then
          error "die receives a version ahead of the one it expects";
        end;
        die_credits := die_credits + 1;
      end;
    end;

    -- Die port register
    if send_reg.valid then
      next_port.valid := true;
      next_port.replay := false;
      next_port.version := send_reg.version;
      next_port.data := send_reg.data;
    elsif read_reg.valid then
      next_port.valid := true;
      next_port.replay := true;
      next_port.version := read_reg.version;
      next_port.data := read_reg.data;
    else
      next_port.valid := false;
      undefine next_port.replay;
      undefine next_port.version;
      undefine next_port.data;
    end;

    -- Replay buffer write, two edges after the send
    if write then
      if !isundefined(buffer[port.version % SLOTS]) then
        assert buffer[port.version % SLOTS] <= position(K)
          "replay buffer write over an unacknowledged delta";
      end;
      buffer[port.version % SLOTS] := port.data;
    end;

    -- Replay read
    read_reg := macro_out;
    if replay then
      assert !isundefined(buffer[P % SLOTS]) "replay reads a slot never written";
      assert buffer[P % SLOTS] = position(P) "replay reads a slot that does not hold P";
      next_macro.valid := true;
      next_macro.version := P;
      next_macro.data := buffer[P % SLOTS];
    else
      next_macro.valid := false;
      undefine next_macro.version;
      undefine next_macro.data;
    end;

    -- New send
    if send then
      popped := popped + 1;
      assert position(N) = popped "version field disagrees with N";
      next_send.valid := true;
      next_send.version := N;
      next_send.data := popped;
      N := after(N);
    else
      next_send.valid := false;
      undefine next_send.version;
      undefine next_send.data;
    end;
    head_valid := (head_valid & !send) | arrive;

    -- Credits
    next_C := C + (credit_in ? 1 : 0);
    if send | replay then
      next_C := next_C - 1;
    end;
    if next_C > 63 then
      next_C := 63;
    end;
    C := next_C;

    -- Acknowledgment, NAK and the replay pointer
    if used then
      K := rx.version;
    end;
    if replay then
      if P = E then
        R := false;
        undefine P;
        undefine E;
      else
        P := after(P);
      end;
    end;
    -- A NAK wins over the read of E issued at the same edge. If the replay
    -- ended there, the die would wait for A + 1 for good.
    if restart then
      R := true;
      P := after(rx.version);
      E := s;
    end;

    port := next_port;
    macro_out := next_macro;
    send_reg := next_send;
    rx := next_rx;
    credit_in := credit;
  end;
end;

-- Checks

invariant "credits conserved"
  C + (credit_in ? 1 : 0) + die_credits + die_held + held_count() = DEPTH;

invariant "K never passes the die"
  position(K) <= position(die_last);

invariant "die takes only what was sent"
  position(die_last) < position(N);

invariant "replay buffer holds at most its size"
  distance(K, newest_sent()) <= SLOTS;

invariant "replay stays within the sent deltas"
  R -> (E = newest_sent() & position(P) >= 1 & position(P) <= position(E));

liveness "stream can complete"
  position(die_last) = DELTAS & position(K) = DELTAS;
