-- Slot and stream protocol
--
-- Follows the rules of rtl/bru_scheduler.sv, rtl/bru_slot_control.sv and
-- the input buffers of rtl/bru_stream_in.sv.  Sizes: two slots, a step of
-- one polynomial of four beats, four load and unload words a slot, two
-- macros (one a half).  The digit path is taken as one cycle, and reset,
-- the register port, the ERROR bits and product tag errors are left out.

const
  SLOTS: 2;
  BEATS: 4;
  WORDS: 4;
  MACROS: 2;
  DIGIT_DEPTH: 2;
  UNLOAD_DEPTH: 2;
  BUFFER_DEPTH: 2;

  -- Bad variants for the negative runs of the run script
  VARIANT: 0;
  READY_AT_LAST_PRODUCT: 1;
  UPDATE_STALL: 2;
  NO_PARITY: 3;
  NO_DRAIN: 4;
  LOAD_STATE_ONLY: 5;
  BUSY_LOAD: 6;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  word_t: 0..WORDS-1;
  macro_t: 0..MACROS-1;
  issue_t: 0..BEATS;
  count_t: 0..4;

  state_t: enum {IDLE, LOADING, READY, ROTATING, AWAITING, UPDATING, UNLOADING};
  data_t: enum {STALE, CURRENT, ROTATED, WRITING};
  front_t: enum {FREE, LOADED};

  -- A beat of a step, or a word of a slot
  tag_t: record
    slot: slot_t;
    index: word_t;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_t;
    index: word_t;
  end;

  rotation_entry_t: record
    slot: slot_t;
    last: boolean;
  end;

  load_buffer_t: array [0..BUFFER_DEPTH-1] of slot_t;
  rotation_buffer_t: array [0..BUFFER_DEPTH-1] of rotation_entry_t;

  event_t: record
    valid: boolean;
    slot: slot_t;
  end;

  -- Only the first and the last word of a load step the slot state
  written_t: record
    valid: boolean;
    slot: slot_t;
    last: boolean;
  end;

var
  -- Slots and store
  state: array [slot_t] of state_t;
  ending: array [slot_t] of boolean;
  loaded: array [slot_t] of 0..WORDS;
  data: array [slot_t] of array [word_t] of data_t;
  phase: boolean;

  -- Load port, input buffer and the registered write event
  load_ready: boolean;
  load_buffer: load_buffer_t;
  load_count: 0..BUFFER_DEPTH;
  load_written: written_t;

  -- Rotation port, input buffer and sequencer
  rotation_ready: boolean;
  rotation_buffer: rotation_buffer_t;
  rotation_count: 0..BUFFER_DEPTH;
  rotating: boolean;
  rotation_slot: slot_t;
  rotation_issue: issue_t;

  -- Digit buffer, its head is the port register
  digits: array [0..DIGIT_DEPTH-1] of tag_t;
  digit_count: 0..DIGIT_DEPTH;

  -- Steps in digit order, and the registered port and write-back events
  steps: array [0..SLOTS-1] of slot_t;
  step_count: 0..SLOTS;
  outstanding: 0..SLOTS;
  sent: event_t;
  first: event_t;
  done: event_t;
  unloaded: event_t;
  owed: 0..SLOTS;

  -- Product port, input buffer and update sequencer
  product_ready: boolean;
  product_open: boolean;
  products: array [0..1] of tag_t;
  product_count: 0..2;
  product_beat: beat_t;
  update_beat: beat_t;
  write: array [1..3] of stage_t;

  -- Unload queue, read stage and buffer
  unload_queue: array [0..SLOTS-1] of slot_t;
  unload_count: 0..SLOTS;
  unload_word: word_t;
  unload_read: stage_t;
  unloads: array [0..UNLOAD_DEPTH-1] of tag_t;
  unload_buffered: 0..UNLOAD_DEPTH;

  -- Key-product neighbor
  neighbor_beat: beat_t;
  neighbor_slot: slot_t;
  neighbor_steps: array [0..SLOTS-1] of slot_t;
  neighbor_count: 0..SLOTS;
  neighbor_sent: beat_t;
  neighbor_hold: boolean;

  -- Front end
  front: array [slot_t] of front_t;
  front_sent: array [slot_t] of 0..WORDS;

-- Functions and procedures

function LoadAllowed(s: slot_t): boolean;
begin
  return (VARIANT = BUSY_LOAD | state[s] = IDLE | state[s] = LOADING)
       & (VARIANT = LOAD_STATE_ONLY | loaded[s] < WORDS);
end;

function Quiescent(): boolean;
begin
  return forall s: slot_t do
           state[s] = IDLE | state[s] = LOADING | state[s] = READY
         end
       & rotation_count = 0 & load_count = 0 & !load_written.valid
       & !rotating & digit_count = 0
       & step_count = 0 & owed = 0 & product_count = 0
       & !write[1].valid & !write[2].valid & !write[3].valid
       & !sent.valid & !first.valid & !done.valid & !unloaded.valid
       & unload_count = 0 & !unload_read.valid & unload_buffered = 0
       & neighbor_count = 0;
end;

procedure ClearStage(var p: stage_t);
begin
  p.valid := false;
  undefine p.slot;
  undefine p.index;
end;

procedure ClearEvent(var e: event_t);
begin
  e.valid := false;
  undefine e.slot;
end;

procedure Pop(var queue: array [0..SLOTS-1] of slot_t; count: 0..SLOTS);
begin
  for i := 0 to SLOTS-2 do
    if i + 1 < count then queue[i] := queue[i+1]; else undefine queue[i]; end;
  end;
  undefine queue[SLOTS-1];
end;

procedure PopLoad();
begin
  for i := 0 to BUFFER_DEPTH-2 do
    if i + 1 < load_count then load_buffer[i] := load_buffer[i+1]; else undefine load_buffer[i]; end;
  end;
  undefine load_buffer[BUFFER_DEPTH-1];
  load_count := load_count - 1;
end;

procedure PopRotation();
begin
  for i := 0 to BUFFER_DEPTH-2 do
    if i + 1 < rotation_count then rotation_buffer[i] := rotation_buffer[i+1]; else undefine rotation_buffer[i]; end;
  end;
  undefine rotation_buffer[BUFFER_DEPTH-1];
  rotation_count := rotation_count - 1;
end;

-- One clock edge

procedure Clock(dig_ready: boolean; ul_ready: boolean; hold: boolean;
                present_product: boolean; load_choice: 0..SLOTS;
                rotation_choice: 0..2*SLOTS);
var
  uses: array [macro_t] of count_t;
  write_pending: boolean;
  update_issue: boolean;
  rotate_issue: boolean;
  unload_issue: boolean;
  load_issue: boolean;
  take_word: boolean;
  product_transfer: boolean;
  step_done: boolean;
  was_written: written_t;
  was_sent: event_t;
  was_first: event_t;
  was_done: event_t;
  was_unloaded: event_t;
  port_step: slot_t;
  s: slot_t;
  head: tag_t;
begin
  was_written := load_written;
  was_sent := sent;
  was_first := first;
  was_done := done;
  was_unloaded := unloaded;
  if outstanding > 0 then port_step := steps[step_count - outstanding]; end;

  -- Decide this cycle's group, highest priority first
  write_pending := write[3].valid;
  update_issue := product_count > 0;
  if update_issue & VARIANT != NO_PARITY then
    update_issue := (update_beat % 2 = 1) = !phase;
  end;
  if VARIANT = UPDATE_STALL & digit_count = DIGIT_DEPTH then
    update_issue := false;
  end;
  rotate_issue := rotating & digit_count < DIGIT_DEPTH & !update_issue
                & (VARIANT = NO_DRAIN | !write_pending);
  unload_issue := unload_count > 0 & !write_pending & !update_issue & !rotate_issue
                & (unload_read.valid ? 1 : 0) + unload_buffered < UNLOAD_DEPTH;
  load_issue := load_count > 0 & !write_pending
              & !update_issue & !rotate_issue & !unload_issue;
  if load_issue then
    load_issue := LoadAllowed(load_buffer[0]);
  end;
  take_word := rotation_count > 0 & !rotating;
  if take_word then
    take_word := state[rotation_buffer[0].slot] = READY;
  end;

  -- Count the accesses at the macro pins in the next cycle
  for m: macro_t do uses[m] := 0; end;
  if write_pending then
    uses[write[3].index % MACROS] := uses[write[3].index % MACROS] + 1;
  end;
  if update_issue then
    uses[update_beat % MACROS] := uses[update_beat % MACROS] + 1;
  end;
  if rotate_issue then
    for m: macro_t do uses[m] := uses[m] + 1; end;
  end;
  if unload_issue then
    uses[unload_word % MACROS] := uses[unload_word % MACROS] + 1;
  end;
  if load_issue & loaded[load_buffer[0]] < WORDS then
    uses[loaded[load_buffer[0]] % MACROS] := uses[loaded[load_buffer[0]] % MACROS] + 1;
  end;
  for m: macro_t do
    assert uses[m] <= 1 "two accesses meet one macro";
  end;

  -- Step the slot states from the events of the last edge
  for s: slot_t do
    if was_written.valid & was_written.slot = s then
      if was_written.last then
        assert state[s] = LOADING "last load word of a slot that is not loading";
        state[s] := READY;
        loaded[s] := 0;
      else
        assert state[s] = IDLE "first load word of a slot that is not idle";
        state[s] := LOADING;
      end;
    end;
    if was_sent.valid & was_sent.slot = s then
      assert state[s] = ROTATING "last digit of a slot that is not rotating";
      state[s] := AWAITING;
    end;
    if was_first.valid & was_first.slot = s then
      assert state[s] = AWAITING "first product of a slot that is not awaiting";
      state[s] := UPDATING;
    end;
    if was_done.valid & was_done.slot = s & VARIANT != READY_AT_LAST_PRODUCT then
      assert state[s] = UPDATING "last write-back of a slot that is not updating";
      if ending[s] then
        state[s] := UNLOADING;
        unload_queue[unload_count] := s;
        unload_count := unload_count + 1;
      else
        state[s] := READY;
        undefine ending[s];
      end;
    end;
    if was_unloaded.valid & was_unloaded.slot = s then
      assert state[s] = UNLOADING "last unload word of a slot that is not unloading";
      state[s] := IDLE;
      undefine ending[s];
    end;
  end;

  -- Register the write-back for the pins of the next cycle
  ClearEvent(done);
  if write_pending then
    s := write[3].slot;
    assert data[s][write[3].index] = WRITING "write-back without its read";
    data[s][write[3].index] := CURRENT;
    if write[3].index = BEATS-1 then
      done.valid := true;
      done.slot := s;
    end;
  end;
  write[3] := write[2];
  write[2] := write[1];
  ClearStage(write[1]);

  -- Issue the update read of the oldest step
  if update_issue then
    s := steps[0];
    assert products[0].slot = s & products[0].index = update_beat
      "product applied out of order";
    assert data[s][update_beat] = ROTATED
      "update reads a word before its rotation has read it";
    data[s][update_beat] := WRITING;
    write[1].valid := true;
    write[1].slot := s;
    write[1].index := update_beat;
    products[0] := products[1];
    undefine products[1];
    product_count := product_count - 1;
    if update_beat = BEATS-1 then
      Pop(steps, step_count);
      step_count := step_count - 1;
      update_beat := 0;
    else
      update_beat := update_beat + 1;
    end;
  end;

  -- Take the digit transfer
  ClearEvent(sent);
  if dig_ready then
    head := digits[0];
    for i := 0 to DIGIT_DEPTH-2 do
      if i + 1 < digit_count then digits[i] := digits[i+1]; else undefine digits[i]; end;
    end;
    undefine digits[DIGIT_DEPTH-1];
    digit_count := digit_count - 1;
    assert state[head.slot] = ROTATING "digit beat of a slot that is not rotating";
    assert head.index = neighbor_beat "digit beat out of order";
    assert head.index = 0 | head.slot = neighbor_slot "digit slot changed within a step";
    if head.index = BEATS-1 then
      sent.valid := true;
      sent.slot := head.slot;
      owed := owed + 1;
      neighbor_steps[neighbor_count] := head.slot;
      neighbor_count := neighbor_count + 1;
      neighbor_beat := 0;
      undefine neighbor_slot;
    else
      neighbor_beat := neighbor_beat + 1;
      neighbor_slot := head.slot;
    end;
  end;

  -- Take the product transfer
  product_transfer := present_product;
  step_done := product_transfer & product_beat = BEATS-1;
  ClearEvent(first);
  if product_transfer then
    assert owed > 0 "product beat with no outstanding step";
    assert product_count < 2 "product buffer overflow";
    products[product_count].slot := neighbor_steps[0];
    products[product_count].index := neighbor_sent;
    product_count := product_count + 1;
    if product_beat = 0 then
      first.valid := true;
      first.slot := port_step;
    end;
    if step_done then
      product_beat := 0;
      owed := owed - 1;
      if VARIANT = READY_AT_LAST_PRODUCT then
        assert state[port_step] = UPDATING | state[port_step] = AWAITING
          "last product of a slot that is not updating";
        if ending[port_step] then
          state[port_step] := UNLOADING;
          unload_queue[unload_count] := port_step;
          unload_count := unload_count + 1;
        else
          state[port_step] := READY;
          undefine ending[port_step];
        end;
      end;
      Pop(neighbor_steps, neighbor_count);
      neighbor_count := neighbor_count - 1;
      neighbor_sent := 0;
    else
      product_beat := product_beat + 1;
      neighbor_sent := neighbor_sent + 1;
    end;
  end;
  product_ready := product_count < 2;

  -- Count the outstanding steps, the port is open while one is
  if was_sent.valid then
    steps[step_count] := was_sent.slot;
    step_count := step_count + 1;
  end;
  outstanding := outstanding + (was_sent.valid ? 1 : 0) - (step_done ? 1 : 0);
  product_open := outstanding != 0;

  -- Issue the rotation group
  if rotate_issue then
    s := rotation_slot;
    for w: word_t do
      assert data[s][w] = CURRENT "rotation read passes a pending write-back";
    end;
    if rotation_issue > 0 then
      assert digit_count < DIGIT_DEPTH "digit buffer overflow";
      digits[digit_count].slot := s;
      digits[digit_count].index := rotation_issue - 1;
      digit_count := digit_count + 1;
    end;
    if rotation_issue = BEATS then
      for w: word_t do data[s][w] := ROTATED; end;
      rotating := false;
      undefine rotation_slot;
      undefine rotation_issue;
    else
      rotation_issue := rotation_issue + 1;
    end;
  end;

  -- Start the rotation at the head of its buffer
  if take_word then
    s := rotation_buffer[0].slot;
    assert state[s] = READY "rotation word for a slot that is not ready";
    state[s] := ROTATING;
    ending[s] := rotation_buffer[0].last;
    rotating := true;
    rotation_slot := s;
    rotation_issue := 0;
    PopRotation();
  end;

  -- Take the unload transfer, then move the read into the buffer
  ClearEvent(unloaded);
  if ul_ready then
    head := unloads[0];
    for i := 0 to UNLOAD_DEPTH-2 do
      if i + 1 < unload_buffered then unloads[i] := unloads[i+1]; else undefine unloads[i]; end;
    end;
    undefine unloads[UNLOAD_DEPTH-1];
    unload_buffered := unload_buffered - 1;
    assert state[head.slot] = UNLOADING "unload word of a slot that is not unloading";
    if head.index = WORDS-1 then
      unloaded.valid := true;
      unloaded.slot := head.slot;
    end;
  end;
  if unload_read.valid then
    unloads[unload_buffered].slot := unload_read.slot;
    unloads[unload_buffered].index := unload_read.index;
    unload_buffered := unload_buffered + 1;
    ClearStage(unload_read);
  end;

  -- Issue the unload read
  if unload_issue then
    s := unload_queue[0];
    assert data[s][unload_word] = CURRENT "unload reads a stale word";
    data[s][unload_word] := STALE;
    unload_read.valid := true;
    unload_read.slot := s;
    unload_read.index := unload_word;
    if unload_word = WORDS-1 then
      Pop(unload_queue, unload_count);
      unload_count := unload_count - 1;
      unload_word := 0;
    else
      unload_word := unload_word + 1;
    end;
  end;

  -- Write the load word at the head of its buffer, the state follows at
  -- the next edge
  load_written.valid := false;
  undefine load_written.slot;
  undefine load_written.last;
  if load_issue then
    s := load_buffer[0];
    assert (state[s] = IDLE | state[s] = LOADING) & loaded[s] < WORDS
      "load word for a slot that is not idle or loading";
    assert data[s][loaded[s]] = STALE "load overwrites a live word";
    data[s][loaded[s]] := CURRENT;
    if loaded[s] = 0 | loaded[s] = WORDS-1 then
      load_written.valid := true;
      load_written.slot := s;
      load_written.last := loaded[s] = WORDS-1;
    end;
    loaded[s] := loaded[s] + 1;
    PopLoad();
  end;

  -- Take the load transfer into the buffer, whatever the slot's state
  if load_choice < SLOTS then
    s := load_choice;
    assert load_ready & load_count < BUFFER_DEPTH "load input buffer overflow";
    load_buffer[load_count] := s;
    load_count := load_count + 1;
    front_sent[s] := front_sent[s] + 1;
    if front_sent[s] = WORDS then
      front[s] := LOADED;
      front_sent[s] := 0;
    end;
  end;

  -- Take the rotation transfer into the buffer
  if rotation_choice < 2*SLOTS then
    s := rotation_choice % SLOTS;
    assert rotation_ready & rotation_count < BUFFER_DEPTH "rotation input buffer overflow";
    rotation_buffer[rotation_count].slot := s;
    rotation_buffer[rotation_count].last := rotation_choice >= SLOTS;
    rotation_count := rotation_count + 1;
    if rotation_choice >= SLOTS then front[s] := FREE; end;
  end;

  -- Grant ready for the next edge while an entry is free
  load_ready := load_count < BUFFER_DEPTH;
  rotation_ready := rotation_count < BUFFER_DEPTH;

  if hold then neighbor_hold := true; end;
  if neighbor_count = 0 then neighbor_hold := false; end;
  phase := !phase;
end;

-- Start in reset

startstate "reset"
begin
  for s: slot_t do
    state[s] := IDLE;
    undefine ending[s];
    loaded[s] := 0;
    for w: word_t do data[s][w] := STALE; end;
    front[s] := FREE;
    front_sent[s] := 0;
  end;
  phase := false;
  load_ready := true;
  undefine load_buffer;
  load_count := 0;
  load_written.valid := false;
  undefine load_written.slot;
  undefine load_written.last;
  rotation_ready := true;
  undefine rotation_buffer;
  rotation_count := 0;
  rotating := false;
  undefine rotation_slot;
  undefine rotation_issue;
  undefine digits;
  digit_count := 0;
  undefine steps;
  step_count := 0;
  outstanding := 0;
  ClearEvent(sent);
  ClearEvent(first);
  ClearEvent(done);
  ClearEvent(unloaded);
  owed := 0;
  product_ready := true;
  product_open := false;
  undefine products;
  product_count := 0;
  product_beat := 0;
  update_beat := 0;
  for i := 1 to 3 do ClearStage(write[i]); end;
  undefine unload_queue;
  unload_count := 0;
  unload_word := 0;
  ClearStage(unload_read);
  undefine unloads;
  unload_buffered := 0;
  neighbor_beat := 0;
  undefine neighbor_slot;
  undefine neighbor_steps;
  neighbor_count := 0;
  neighbor_sent := 0;
  neighbor_hold := false;
end;

-- Clock edge with every choice of the neighbor and the front end

-- A word or product is offered only at an edge where the port's ready is 1,
-- so it transfers at once.  Every ready is registered and does not depend on
-- valid, so this gives the block every sequence of transfers that a sender
-- holding valid could give.
ruleset dig_ready: boolean; ul_ready: boolean; hold: boolean;
        present_product: boolean; load_choice: 0..SLOTS;
        rotation_choice: 0..2*SLOTS do
  rule "clock"
    (dig_ready -> (digit_count > 0 & !neighbor_hold))
    & (ul_ready -> unload_buffered > 0)
    & (hold -> (neighbor_count > 0 & !neighbor_hold))
    & (present_product -> (neighbor_count > 0 & product_ready & product_open))
    & (load_choice < SLOTS ->
         (load_ready & front[load_choice] = FREE & front_sent[load_choice] < WORDS))
    & (rotation_choice < 2*SLOTS ->
         (rotation_ready & front[rotation_choice % SLOTS] = LOADED))
  ==>
  begin
    Clock(dig_ready, ul_ready, hold, present_product, load_choice, rotation_choice);
  end;
end;

-- Properties

invariant "product ready only with an outstanding step"
  product_ready & product_open -> owed > 0;

liveness "every started step can finish"
  Quiescent();
