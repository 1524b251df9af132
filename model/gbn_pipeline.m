const
  MODULUS: 4;                     -- N(S) and N(R) count modulo this
  WINDOW: 2;                      -- store slots
  FRAME_WORDS: 4;                 -- F, also the shortest strobe spacing
  READ_EDGE: 5;                   -- replay reads store word k at edge READ_EDGE + k
  WRITE_EDGE: 8;                  -- new frame writes store word k at edge WRITE_EDGE + k
  WRITE_DELAY: true;              -- one-word delay register for writes that meet a read
  FLIGHTS: 3;                     -- frames with store work still to do

  LAST_READ: READ_EDGE + FRAME_WORDS - 1;
  LAST_WRITE: WRITE_EDGE + FRAME_WORDS - 1;
  ROWS: WINDOW * FRAME_WORDS / 2;
  REPORTS: 2 * WINDOW + 2;        -- no report, or N(R) = V(A) + 0 .. WINDOW with and without retransmit

type
  FrameNumber: 0..2 * MODULUS - 1;
  Sequence: 0..MODULUS - 1;
  Slot: 0..WINDOW - 1;
  WordIndex: 0..FRAME_WORDS - 1;
  Macro: 0..1;
  Row: 0..ROWS - 1;
  Age: 0..LAST_WRITE + 1;
  Spacing: 0..FRAME_WORDS - 1;
  FlightIndex: 0..FLIGHTS - 1;
  FlightCount: 0..FLIGHTS;
  ReportChoice: 0..REPORTS;

  Kind: enum { NEW_FRAME, REPLAY_FRAME, OTHER_FRAME };

  Flight: record
    kind: Kind;
    frame: FrameNumber;
    age: Age;                     -- edges since its strobe
    delayed: boolean;             -- writes pass through the delay register
  end;

  StoredWord: record
    frame: FrameNumber;
    word: WordIndex;
  end;

var
  -- SLOT TABLE AND POINTERS
  vs: FrameNumber;
  va: FrameNumber;
  replaying: boolean;
  replay_pointer: FrameNumber;    -- R

  -- FRAME CONTROLLER
  pull_sampled: boolean;          -- strobe taken at the last edge, latch at this one
  choice_kind: Kind;              -- scheduler choice taken by that strobe
  choice_frame: FrameNumber;
  since_strobe: Spacing;          -- saturates, so that every spacing from F up is one state
  flights: array [FlightIndex] of Flight;
  flight_count: FlightCount;

  -- STORE
  store: array [Macro] of array [Row] of StoredWord;
  delay_register: StoredWord;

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

function slot_of(n: FrameNumber): Slot;
begin
  return wrap(n) % WINDOW;
end;

function row_of(n: FrameNumber; k: WordIndex): Row;
begin
  return slot_of(n) * (FRAME_WORDS / 2) + k / 2;
end;

function report_advance(choice: ReportChoice): FrameNumber;
begin
  return (choice - 1) / 2;
end;

function report_retransmit(choice: ReportChoice): boolean;
begin
  return (choice - 1) % 2 = 1;
end;

function last_age(f: Flight): Age;
begin
  if f.kind = REPLAY_FRAME then
    return LAST_READ;
  elsif f.delayed then
    return LAST_WRITE + 1;
  else
    return LAST_WRITE;
  end;
end;

-- A replay latched behind a new frame of the same number, spacing strobes apart
function replay_behind_write(spacing: Age): boolean;
begin
  return exists i: FlightIndex do
    exists j: FlightIndex do
      i < flight_count & j < flight_count
      & flights[i].kind = NEW_FRAME & flights[j].kind = REPLAY_FRAME
      & flights[i].frame = flights[j].frame
      & flights[j].age = 1 & flights[i].age = 1 + spacing
    end
  end;
end;

procedure add_flight(kind: Kind; n: FrameNumber);
begin
  assert flight_count < FLIGHTS "more frames in flight than the model holds";
  flights[flight_count].kind := kind;
  flights[flight_count].frame := n;
  flights[flight_count].age := 1;
  flights[flight_count].delayed := false;
  flight_count := flight_count + 1;
end;

procedure end_replay();
begin
  replaying := false;
  undefine replay_pointer;
end;

procedure apply_report(choice: ReportChoice);
var
  number: Sequence;
  advance: Sequence;
  pointer_offset: Sequence;
begin
  number := (wrap(va) + report_advance(choice)) % MODULUS;
  advance := distance(wrap(va), number);
  if replaying then
    pointer_offset := distance(wrap(va), wrap(replay_pointer));
  end;
  va := later(va, advance);

  if replaying then
    if advance > pointer_offset then
      replay_pointer := va;
    end;
    if wrap(replay_pointer) = wrap(vs) then
      end_replay();
    end;
  elsif report_retransmit(choice) & number != wrap(vs) then
    replaying := true;
    replay_pointer := va;
  end;
end;

-- START

startstate "idle"
begin
  vs := 0;
  va := 0;
  end_replay();
  pull_sampled := false;
  undefine choice_kind;
  undefine choice_frame;
  since_strobe := FRAME_WORDS - 1;
  undefine flights;
  flight_count := 0;
  undefine store;
  undefine delay_register;
end;

-- ONE CORE EDGE

-- pull: the terminal strobes at this edge. A strobe sooner than F after the
-- last one is ignored, so it is left out. send: the scheduler's choice for
-- that strobe is VC 0 rather than another VC or idle. report: a CLCW for
-- VC 0 takes effect at this edge.
ruleset pull: boolean; send: boolean; report: ReportChoice do
  rule "core edge"
    (pull -> since_strobe = FRAME_WORDS - 1)
    & (!pull -> !send)
    & (send -> (replaying | outstanding() < WINDOW))
    & (report != 0 ->
         (report_advance(report) <= outstanding()
          | (pull_sampled & choice_kind = NEW_FRAME
             & report_advance(report) = outstanding() + 1)))
  ==>
  var
    next_kind: Kind;
    next_frame: FrameNumber;
    reading: boolean;
    read_macro: Macro;
    read_row: Row;
    writing: boolean;
    write_macro: Macro;
    write_row: Row;
    write_word: StoredWord;
    incoming: boolean;
    incoming_word: StoredWord;
    k: WordIndex;
    kept: FlightCount;
  begin
    -- Choice registered from the state before this edge
    if send & replaying then
      next_kind := REPLAY_FRAME;
      next_frame := replay_pointer;
    elsif send then
      next_kind := NEW_FRAME;
      next_frame := vs;
    else
      next_kind := OTHER_FRAME;
    end;

    for i: FlightIndex do
      if i < flight_count then
        flights[i].age := flights[i].age + 1;
      end;
    end;

    -- Latch
    if pull_sampled then
      if choice_kind = REPLAY_FRAME then
        add_flight(REPLAY_FRAME, choice_frame);
        -- A report since the choice may have moved the pointer past this
        -- frame, and then the pointer stays where the report put it.
        if replaying & slot_of(replay_pointer) = slot_of(choice_frame) then
          replay_pointer := later(replay_pointer, 1);
          if wrap(replay_pointer) = wrap(vs) then
            end_replay();
          end;
        end;
      elsif choice_kind = NEW_FRAME then
        assert choice_frame = vs "new frame number changed between choice and latch";
        add_flight(NEW_FRAME, vs);
        vs := later(vs, 1);
      end;
      pull_sampled := false;
      undefine choice_kind;
      undefine choice_frame;
    end;

    -- Report, after the latched frame
    if report != 0 then
      apply_report(report);
    end;

    -- Replay read
    reading := false;
    for i: FlightIndex do
      if i < flight_count then
        if flights[i].kind = REPLAY_FRAME
           & flights[i].age >= READ_EDGE & flights[i].age <= LAST_READ then
          assert !reading "two replay reads in one cycle";
          reading := true;
          k := flights[i].age - READ_EDGE;
          read_macro := k % 2;
          read_row := row_of(flights[i].frame, k);
          assert !isundefined(store[read_macro][read_row].frame)
                 & store[read_macro][read_row].frame = flights[i].frame
                 & store[read_macro][read_row].word = k
            "replay reads a word that was not written for its frame";
        end;
      end;
    end;

    -- New frame write, direct or through the delay register
    writing := false;
    incoming := false;
    for i: FlightIndex do
      if i < flight_count then
        if flights[i].kind = NEW_FRAME
           & flights[i].age >= WRITE_EDGE & flights[i].age <= last_age(flights[i]) then
          assert !writing & !incoming "two frames write the store in one cycle";
          if flights[i].age <= LAST_WRITE then
            k := flights[i].age - WRITE_EDGE;
            if WRITE_DELAY & !flights[i].delayed & reading & k % 2 = read_macro then
              flights[i].delayed := true;
            end;
            if flights[i].delayed then
              incoming := true;
              incoming_word.frame := flights[i].frame;
              incoming_word.word := k;
            else
              writing := true;
              write_word.frame := flights[i].frame;
              write_word.word := k;
            end;
          end;
        end;
      end;
    end;
    if !isundefined(delay_register.frame) then
      -- The held word must leave now, or the register would need a second one.
      assert !writing "delay register would hold two words";
      assert !(reading & read_macro = delay_register.word % 2)
        "delay register would hold two words";
      writing := true;
      write_word := delay_register;
      undefine delay_register;
    end;
    if incoming then
      delay_register := incoming_word;
    end;

    if writing then
      write_macro := write_word.word % 2;
      write_row := row_of(write_word.frame, write_word.word);
      assert !(reading & read_macro = write_macro)
        "store macro read and written in one cycle";
      if !isundefined(store[write_macro][write_row].frame)
         & store[write_macro][write_row].frame != write_word.frame then
        assert !unacknowledged(store[write_macro][write_row].frame)
          "slot rewritten while its frame is unacknowledged";
        for i: FlightIndex do
          if i < flight_count then
            assert !(flights[i].kind = REPLAY_FRAME
                     & flights[i].frame = store[write_macro][write_row].frame)
              "slot rewritten while it is being replayed";
          end;
        end;
      end;
      store[write_macro][write_row] := write_word;
    end;

    -- Retire
    kept := 0;
    for i: FlightIndex do
      if i < flight_count then
        if flights[i].age < last_age(flights[i]) then
          flights[kept] := flights[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i: FlightIndex do
      if i >= kept then
        undefine flights[i];
      end;
    end;
    flight_count := kept;

    -- Strobe
    if pull then
      pull_sampled := true;
      choice_kind := next_kind;
      if next_kind != OTHER_FRAME then
        choice_frame := next_frame;
      end;
      since_strobe := 0;
    elsif since_strobe < FRAME_WORDS - 1 then
      since_strobe := since_strobe + 1;
    end;
  end;
end;

-- SAFETY

invariant "store holds at most WINDOW frames"
  outstanding() <= WINDOW;

invariant "replay pointer within the unacknowledged frames"
  replaying -> unacknowledged(replay_pointer);

-- COVERAGE

cover "replay pulled F after the frame it replays"
  replay_behind_write(FRAME_WORDS);

cover "replay pulled F + 1 after the frame it replays"
  replay_behind_write(FRAME_WORDS + 1);

cover "replay pulled F + 2 after the frame it replays"
  replay_behind_write(FRAME_WORDS + 2);

cover "replay pulled F + 3 after the frame it replays"
  replay_behind_write(FRAME_WORDS + 3);

cover "replay pulled F + 4 after the frame it replays"
  replay_behind_write(FRAME_WORDS + 4);

cover "replay pulled F + 5 after the frame it replays"
  replay_behind_write(FRAME_WORDS + 5);

cover "replay latched after a report acknowledged its frame"
  pull_sampled & choice_kind = REPLAY_FRAME & !unacknowledged(choice_frame);

cover "write delay register in use"
  !isundefined(delay_register.frame);

cover "store full"
  outstanding() = WINDOW;
