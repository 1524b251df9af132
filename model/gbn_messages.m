const
  MODULUS: 4;                     -- N(S) and N(R) count modulo this
  WINDOW: 2;                      -- store slots
  TIMEOUT_SLOTS: 2;               -- T, 0 turns the timeout off
  EVERY_REPORT_MOVES_POINTER: true;
  LINK_DEPTH: 2;

type
  -- Frame numbers are kept over two laps of the sequence space so that the
  -- checks can tell a frame from the one MODULUS frames earlier. The protocol
  -- itself only ever looks at them modulo MODULUS.
  FrameNumber: 0..2 * MODULUS - 1;
  Sequence: 0..MODULUS - 1;
  Slot: 0..WINDOW - 1;
  LinkIndex: 0..LINK_DEPTH - 1;
  LinkCount: 0..LINK_DEPTH;

  Report: record
    number: Sequence;             -- N(R)
    retransmit: boolean;
    lockout: boolean;
    wait: boolean;
  end;

var
  -- SENDER
  vs: FrameNumber;
  va: FrameNumber;
  replaying: boolean;
  replay_pointer: FrameNumber;    -- R
  timer: 0..TIMEOUT_SLOTS;
  held_wait: boolean;             -- flags of the last accepted report
  held_lockout: boolean;
  store: array [Slot] of FrameNumber;

  -- LINKS
  downlink: array [LinkIndex] of FrameNumber;
  downlink_count: LinkCount;
  uplink: array [LinkIndex] of Report;
  uplink_count: LinkCount;

  -- RECEIVER
  vr: FrameNumber;
  retransmit_flag: boolean;
  wait_flag: boolean;
  lockout_flag: boolean;

-- FUNCTIONS

function wrap(n: FrameNumber): Sequence;
begin
  return n % MODULUS;
end;

function later(n: FrameNumber; steps: FrameNumber): FrameNumber;
begin
  return (n + steps) % (2 * MODULUS);
end;

function ahead(origin: FrameNumber; target: FrameNumber): FrameNumber;
begin
  return (target + 2 * MODULUS - origin) % (2 * MODULUS);
end;

-- (target - origin) mod M, the only distance the hardware computes
function distance(origin: Sequence; target: Sequence): Sequence;
begin
  return (target + MODULUS - origin) % MODULUS;
end;

function outstanding(): FrameNumber;
begin
  return ahead(va, vs);
end;

function unacknowledged(n: FrameNumber): boolean;
begin
  return ahead(va, n) < outstanding();
end;

function offset_from_vr(n: FrameNumber): FrameNumber;
begin
  return ahead(vr, n);
end;

function in_receive_window(n: FrameNumber): boolean;
begin
  return offset_from_vr(n) < WINDOW | offset_from_vr(n) >= 2 * MODULUS - WINDOW;
end;

function acceptable(r: Report): boolean;
begin
  return distance(wrap(va), r.number)
         <= distance(wrap(va), wrap(vs));
end;

procedure transmit(n: FrameNumber);
begin
  -- A frame offered to a full link is lost.
  if downlink_count < LINK_DEPTH then
    downlink[downlink_count] := n;
    downlink_count := downlink_count + 1;
  end;
end;

procedure pop_downlink();
begin
  for i: LinkIndex do
    if i + 1 < downlink_count then
      downlink[i] := downlink[i + 1];
    end;
  end;
  downlink_count := downlink_count - 1;
  undefine downlink[downlink_count];
end;

procedure pop_uplink();
begin
  for i: LinkIndex do
    if i + 1 < uplink_count then
      uplink[i] := uplink[i + 1];
    end;
  end;
  uplink_count := uplink_count - 1;
  undefine uplink[uplink_count];
end;

procedure start_replay(first: FrameNumber);
begin
  replaying := true;
  replay_pointer := first;
end;

procedure end_replay();
begin
  replaying := false;
  undefine replay_pointer;
end;

-- START

startstate "empty store"
begin
  vs := 0;
  va := 0;
  end_replay();
  timer := 0;
  held_wait := false;
  held_lockout := false;
  undefine store;

  undefine downlink;
  downlink_count := 0;
  undefine uplink;
  uplink_count := 0;

  vr := 0;
  retransmit_flag := false;
  wait_flag := false;
  lockout_flag := false;
end;

-- SENDER: ONE FRAME SLOT

-- has_data is offered only where a new frame could go, so that no step is
-- explored twice.
ruleset has_data: boolean do
  rule "frame slot"
    has_data ->
      !(replaying | held_wait | held_lockout | outstanding() = WINDOW)
  ==>
  var
    slot: Slot;
  begin
    if replaying & !held_wait & !held_lockout then
      -- Replay
      assert unacknowledged(replay_pointer) "replay of an acknowledged frame";
      slot := wrap(replay_pointer) % WINDOW;
      assert !isundefined(store[slot]) & store[slot] = replay_pointer
        "replay reads a slot that does not hold its frame";
      transmit(store[slot]);
      replay_pointer := later(replay_pointer, 1);
      if wrap(replay_pointer) = wrap(vs) then
        end_replay();
      end;
      timer := 0;

    elsif has_data then
      -- New frame
      slot := wrap(vs) % WINDOW;
      assert isundefined(store[slot]) "slot overwritten while its frame is unacknowledged";
      store[slot] := vs;
      transmit(vs);
      vs := later(vs, 1);
      timer := 0;

    elsif TIMEOUT_SLOTS > 0 & outstanding() > 0 then
      -- Another VC or idle. The replay that the timeout starts goes in the
      -- next slot.
      if timer < TIMEOUT_SLOTS then
        timer := timer + 1;
      end;
      if timer = TIMEOUT_SLOTS & !replaying then
        start_replay(va);
        timer := 0;
      end;
    end;
  end;
end;

-- RETURN LINK INTO THE SENDER

rule "report lost"
  uplink_count > 0
==>
begin
  pop_uplink();
end;

rule "report outside the window"
  uplink_count > 0 & !acceptable(uplink[0])
==>
begin
  error "sender receives a report outside its window";
end;

rule "report accepted"
  uplink_count > 0 & acceptable(uplink[0])
==>
var
  report: Report;
  advance: Sequence;
  pointer_offset: Sequence;
  asks_replay: boolean;
  released: Sequence;
begin
  report := uplink[0];
  pop_uplink();
  advance := distance(wrap(va), report.number);
  if replaying then
    pointer_offset := distance(wrap(va), wrap(replay_pointer));
  end;

  -- Release
  released := 0;
  while released < advance do
    undefine store[wrap(va) % WINDOW];
    va := later(va, 1);
    released := released + 1;
    timer := 0;
  end;
  held_wait := report.wait;
  held_lockout := report.lockout;

  -- Replay pointer
  asks_replay := report.retransmit & report.number != wrap(vs);
  if replaying then
    if (asks_replay | EVERY_REPORT_MOVES_POINTER) & advance > pointer_offset then
      replay_pointer := va;
    end;
    if wrap(replay_pointer) = wrap(vs) then
      end_replay();
    end;
  elsif asks_replay then
    start_replay(va);
  end;
end;

-- DOWNLINK INTO THE RECEIVER

rule "frame lost"
  downlink_count > 0
==>
begin
  pop_downlink();
end;

-- The receiver's window is WINDOW frames either side of V(R). At M = 4 that
-- is the whole sequence space and a stray frame would alias instead of
-- locking the receiver out, so the window is also checked on the unwrapped
-- frame numbers.
rule "frame outside the receive window"
  downlink_count > 0 & !in_receive_window(downlink[0])
==>
begin
  error "frame reaches the receiver outside its window";
end;

rule "frame received"
  downlink_count > 0
==>
var
  frame: FrameNumber;
  offset: Sequence;
begin
  frame := downlink[0];
  pop_downlink();
  offset := distance(wrap(vr), wrap(frame));

  -- FARM-1, positive and negative windows of WINDOW frames each
  if offset = 0 & !wait_flag then
    assert frame = vr "receiver accepts the wrong frame";
    vr := later(vr, 1);
    retransmit_flag := false;
  elsif offset = 0 then
    -- No buffer, so FARM-1 discards the frame and asks for it again.
    retransmit_flag := true;
  elsif offset < WINDOW then
    retransmit_flag := true;
  elsif offset < MODULUS - WINDOW then
    lockout_flag := true;
  end;
end;

-- RECEIVER

rule "receiver reports"
  uplink_count < LINK_DEPTH
==>
begin
  uplink[uplink_count].number := wrap(vr);
  uplink[uplink_count].retransmit := retransmit_flag;
  uplink[uplink_count].lockout := lockout_flag;
  uplink[uplink_count].wait := wait_flag;
  uplink_count := uplink_count + 1;
end;

rule "receiver buffer full"
  !wait_flag
==>
begin
  wait_flag := true;
end;

rule "receiver buffer free"
  wait_flag
==>
begin
  wait_flag := false;
end;

-- SAFETY

invariant "store holds at most WINDOW frames"
  outstanding() <= WINDOW;

invariant "every unacknowledged frame is in its slot"
  forall i: FrameNumber do
    i < outstanding() ->
      (!isundefined(store[wrap(later(va, i)) % WINDOW])
       & store[wrap(later(va, i)) % WINDOW] = later(va, i))
  end;

invariant "V(R) lies between V(A) and V(S)"
  ahead(va, vr) <= outstanding();

invariant "receiver never locks out"
  !lockout_flag;

-- PROGRESS

-- From every reachable state the receiver must be able to reach a state in
-- which it takes the next frame in sequence.
liveness "VC 0 keeps moving"
  downlink_count > 0 & wrap(downlink[0]) = wrap(vr) & !wait_flag;

-- COVERAGE

cover "store full"
  outstanding() = WINDOW;

cover "replay from beyond V(A)"
  replaying & replay_pointer != va;

cover "duplicate at the back of the window"
  downlink_count > 0 & offset_from_vr(downlink[0]) = 2 * MODULUS - WINDOW;

cover "sender held by wait"
  held_wait & outstanding() > 0;

cover "receiver asks for a replay"
  retransmit_flag;
