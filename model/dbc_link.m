-- Die link of one partition, message by message
--
-- Sizes: versions modulo 8, a stream of 5 deltas that starts at version 6 so
-- that it wraps, 4 replay-buffer slots in place of 256, a die buffer of 2, at
-- most 2 returns in flight and at most 3 NAKs from the die in one run. With at
-- most 4 versions unacknowledged, the compare modulo 8 behaves as the 16-bit
-- compare does. Left out: cycle timing (see the send pipeline model), errors
-- in stored words, and the top's fan-out, which is reduced to a stamp counter.

const
  VERSIONS: 8;
  FIRST: 6;
  DELTAS: 5;
  SLOTS: 4;
  DEPTH: 2;
  RETURNS: 2;
  NAKS: 3;

type
  version_t: 0 .. VERSIONS - 1;
  position_t: 0 .. VERSIONS - 1;
  count_t: 0 .. DELTAS;
  slot_t: 0 .. SLOTS - 1;
  credit_t: 0 .. 63;
  held_t: 0 .. DEPTH;
  choice_t: enum { TAKE, REJECT, CORRUPT };

  delta_t: record
    version: version_t;
    data: count_t;
  end;

  return_t: record
    version: version_t;
    nak: boolean;
  end;

var
  -- top: die enable, stamp and spine_enable
  die_enable: boolean;
  locked: boolean;
  stamped: count_t;
  spine_enable: boolean;

  -- partition
  popped: count_t;
  N: version_t;
  K: version_t;
  C: credit_t;
  R: boolean;
  P: version_t;
  E: version_t;
  buffer: array [slot_t] of count_t;

  -- link, in flight both ways
  deltas: array [0 .. DEPTH - 1] of delta_t;
  delta_count: 0 .. DEPTH;
  returns: array [0 .. RETURNS - 1] of return_t;
  return_count: 0 .. RETURNS;
  credits: held_t;

  -- die
  die_last: version_t;
  die_discard: boolean;
  die_reported: version_t;
  die_held: held_t;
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

-- Position in the stream: 0 is the version acknowledged at the start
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

-- Link queues

procedure send_to_die(d: delta_t);
begin
  assert delta_count < DEPTH "more deltas in flight than die buffer entries";
  deltas[delta_count] := d;
  delta_count := delta_count + 1;
end;

procedure drop_first_delta();
begin
  for i: 0 .. DEPTH - 2 do
    deltas[i] := deltas[i + 1];
  end;
  undefine deltas[DEPTH - 1];
  delta_count := delta_count - 1;
end;

procedure return_to_partition(v: version_t; nak: boolean);
begin
  returns[return_count].version := v;
  returns[return_count].nak := nak;
  return_count := return_count + 1;
end;

procedure drop_first_return();
begin
  for i: 0 .. RETURNS - 2 do
    returns[i] := returns[i + 1];
  end;
  undefine returns[RETURNS - 1];
  return_count := return_count - 1;
end;

-- Partition: use of a return

procedure use_return(a: version_t; nak: boolean);
var s: version_t;
begin
  s := newest_sent();
  if spine_enable & in_window(a) then
    K := a;
    if nak & a = s then
      cover "NAK with A = S taken as an acknowledgment" true;
    end;
    if nak & a != s then
      if R then
        cover "NAK during a replay" true;
      end;
      R := true;
      P := after(a);
      E := s;
    end;
  end;
end;

startstate "reset"
begin
  die_enable := false;
  locked := false;
  stamped := 0;
  spine_enable := false;

  popped := 0;
  N := FIRST;
  K := (FIRST + VERSIONS - 1) % VERSIONS;
  C := 0;
  R := false;
  undefine P;
  undefine E;
  undefine buffer;

  undefine deltas;
  delta_count := 0;
  undefine returns;
  return_count := 0;
  credits := DEPTH;

  die_last := K;
  die_discard := false;
  die_reported := K;
  die_held := 0;
  die_naks := 0;
end;

-- Top

rule "DIE_ENABLE set"
  !die_enable & !locked
==>
begin
  die_enable := true;
  spine_enable := true;
end;

rule "DIE_ENABLE cleared"
  die_enable
==>
begin
  die_enable := false;
end;

rule "stamp for this die"
  die_enable & stamped < DELTAS
==>
begin
  stamped := stamped + 1;
  locked := true;
end;

rule "stamp for other dies only"
  !locked
==>
begin
  locked := true;
end;

rule "spine_enable falls"
  spine_enable & !die_enable & position(K) = stamped
==>
begin
  spine_enable := false;
end;

-- Partition

rule "send new delta"
  !R & C > 0 & popped < stamped & distance(K, newest_sent()) < SLOTS
==>
var d: delta_t;
begin
  popped := popped + 1;
  assert position(N) = popped "version field disagrees with N";
  d.version := N;
  d.data := popped;
  buffer[N % SLOTS] := popped;
  send_to_die(d);
  C := C - 1;
  N := after(N);
end;

rule "replay delta"
  R & C > 0
==>
var d: delta_t;
begin
  d.version := P;
  d.data := buffer[P % SLOTS];
  send_to_die(d);
  C := C - 1;
  if P = E then
    R := false;
    undefine P;
    undefine E;
  else
    P := after(P);
  end;
end;

rule "credit reaches partition"
  credits > 0
==>
begin
  credits := credits - 1;
  if !spine_enable then
    cover "credit counted while spine_enable is low" true;
  end;
  if C < 63 then
    C := C + 1;
  end;
end;

rule "return reaches partition"
  return_count > 0
==>
var a: version_t;
    nak: boolean;
begin
  a := returns[0].version;
  nak := returns[0].nak;
  drop_first_return();
  if spine_enable then
    assert in_window(a) "die return outside [K, S]";
  else
    cover "die return while spine_enable is low" true;
  end;
  use_return(a, nak);
end;

-- A die that breaks the rules, or a wire error, can raise any return
ruleset a: version_t; nak: boolean do
  rule "stray return"
    !spine_enable | distance(K, a) > distance(K, newest_sent())
  ==>
  begin
    if nak & spine_enable & distance(K, a) <= VERSIONS / 2 then
      cover "NAK for a version not yet sent ignored" true;
    end;
    if nak & spine_enable & distance(K, a) > VERSIONS / 2 then
      cover "NAK for a version already acknowledged ignored" true;
    end;
    use_return(a, nak);
  end;
end;

-- Die

ruleset choice: choice_t do
  rule "delta reaches die"
    delta_count > 0
    & (choice = TAKE | die_naks < NAKS & return_count < RETURNS)
    & (choice != REJECT | deltas[0].version = after(die_last))
  ==>
  var d: delta_t;
  begin
    d := deltas[0];
    drop_first_delta();
    assert die_held < DEPTH "delta without a free die buffer entry";

    if choice != TAKE then
      credits := credits + 1;
      die_naks := die_naks + 1;
      die_discard := true;
      die_reported := die_last;
      return_to_partition(die_last, true);
    elsif d.version = after(die_last) then
      assert d.data = position(d.version) "delta carries another version's data";
      die_last := d.version;
      die_discard := false;
      die_held := die_held + 1;
    else
      if !die_discard & distance(after(die_last), d.version) < VERSIONS / 2 then
        error "die receives a version ahead of the one it expects";
      end;
      credits := credits + 1;
    end;
  end;
end;

rule "die frees an entry"
  die_held > 0
==>
begin
  die_held := die_held - 1;
  credits := credits + 1;
end;

rule "die acknowledges"
  die_last != die_reported & return_count < RETURNS
==>
begin
  die_reported := die_last;
  return_to_partition(die_last, false);
end;

-- Checks

invariant "credits conserved"
  C + credits + delta_count + die_held = DEPTH;

invariant "K never passes the die"
  position(K) <= position(die_last);

invariant "die takes only what was sent"
  position(die_last) < position(N);

invariant "replay buffer holds at most its size"
  distance(K, newest_sent()) <= SLOTS;

invariant "unacknowledged deltas held in their own slots"
  forall v: version_t do
    (distance(K, v) >= 1 & distance(K, v) <= distance(K, newest_sent()))
    -> buffer[v % SLOTS] = position(v)
  end;

invariant "replay stays within the sent deltas"
  R -> (E = newest_sent() & position(P) >= 1 & position(P) <= position(E));

cover "replay buffer full"
  !R & C > 0 & popped < stamped & distance(K, newest_sent()) = SLOTS;

cover "replay running after spine_enable falls"
  R & !spine_enable & locked;

cover "disable with deltas outstanding"
  !die_enable & position(die_last) < stamped & locked;

liveness "stream can complete"
  locked & (stamped = DELTAS | !die_enable) & !R
  & position(die_last) = stamped & position(K) = stamped;
