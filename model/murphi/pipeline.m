-- Scheduler pipeline, issue to write-back
--
-- Follows the rules of rtl/bru_scheduler.sv, rtl/bru_datapath.sv,
-- rtl/bru_stream_out.sv, rtl/bru_update.sv and rtl/bru_slot_control.sv.
-- Sizes: two slots, a step of one polynomial of four beats, two macros
-- (one a half).  Load and unload traffic is reduced to single-macro
-- accesses that may be asked for in any cycle, and the register port and
-- the second polynomial's prologue are left out.

const
  SLOTS: 2;
  BEATS: 4;
  MACROS: 2;
  DIGIT_DEPTH: 4;
  RESET: false;

  -- Bad variants for the negative runs of the run script
  VARIANT: 0;
  SMALL_SKID: 1;
  WRITE_EARLY: 2;
  HOLD_ON_ADVANCE: 3;
  GATED_RESET: 4;
  ISSUE_AT_ADVANCE: 5;
  NO_PARITY: 6;

  ISSUE_COUNT: DIGIT_DEPTH - 3;
  ADVANCE_COUNT: DIGIT_DEPTH - 1;
  DIGIT_ENTRIES: DIGIT_DEPTH - (VARIANT = SMALL_SKID ? 1 : 0);
  FULL: DIGIT_ENTRIES + 1;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  issue_t: 0..BEATS;
  macro_t: 0..MACROS-1;
  side_t: enum {NONE, SIDE_READ, SIDE_WRITE};
  state_t: enum {READY, ROTATING, AWAITING, UPDATING};

  -- Index 0 is the prologue, index i is beat i-1
  rotation_t: record
    valid: boolean;
    slot: slot_t;
    index: issue_t;
  end;

  beat_rec: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  tag_t: record
    slot: slot_t;
    beat: beat_t;
  end;

  event_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  state: array [slot_t] of state_t;
  phase: boolean;

  -- Rotation sequencer
  rotating: boolean;
  rotation_slot: slot_t;
  rotation_issue: issue_t;

  -- Rotation tags beside the macro access, and the held words of stage X
  rotation_a: rotation_t;
  rotation_m: rotation_t;
  rotation_read: rotation_t;
  held: rotation_t;

  -- Stages X, L, R, D and their advance
  stage: array [1..4] of beat_rec;
  advance: boolean;

  -- Digit buffer, entry 0 is the port register
  digits: array [0..FULL-1] of tag_t;
  digit_count: 0..FULL;

  -- Update beat from issue to the write-back at the pins
  update_a: beat_rec;
  update_m: beat_rec;
  update_x: beat_rec;
  write_pins: beat_rec;
  side_pins: side_t;
  side_macro: macro_t;

  -- Product input buffer and port
  products: array [0..1] of tag_t;
  product_count: 0..2;
  product_ready: boolean;
  product_open: boolean;
  product_beat: beat_t;
  update_beat: beat_t;

  -- Steps in digit order, and the registered port events
  steps: array [0..SLOTS-1] of slot_t;
  step_count: 0..SLOTS;
  outstanding: 0..SLOTS;
  sent: event_t;
  first: event_t;
  done: event_t;

  -- Steps whose digits are still expected at the port, oldest first
  started: array [0..SLOTS-1] of slot_t;
  clean: array [0..SLOTS-1] of boolean;
  started_count: 0..SLOTS;
  port_beat: beat_t;
  moved: boolean;
  owed: 0..SLOTS;

  -- Key-product neighbor
  neighbor_steps: array [0..SLOTS-1] of slot_t;
  neighbor_count: 0..SLOTS;
  neighbor_sent: beat_t;
  neighbor_hold: boolean;
  product_pins: beat_rec;

-- Functions and procedures

procedure ClearRotation(var r: rotation_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.index;
end;

procedure ClearBeat(var b: beat_rec);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.beat;
end;

procedure ClearEvent(var e: event_t);
begin
  e.valid := false;
  undefine e.slot;
end;

function Quiescent(): boolean;
begin
  return !rotating & started_count = 0 & owed = 0 & step_count = 0
       & product_count = 0 & !product_pins.valid & neighbor_count = 0
       & !rotation_a.valid & !rotation_m.valid & !rotation_read.valid
       & !update_a.valid & !update_m.valid & !update_x.valid
       & !write_pins.valid & digit_count = 0 & !sent.valid & !first.valid
       & !done.valid
       & forall i: 1..4 do !stage[i].valid end;
end;

procedure ResetAll();
begin
  for s: slot_t do state[s] := READY; end;
  phase := false;
  rotating := false;
  undefine rotation_slot;
  undefine rotation_issue;
  ClearRotation(rotation_a);
  ClearRotation(rotation_m);
  ClearRotation(rotation_read);
  if VARIANT != GATED_RESET | advance then
    ClearRotation(held);
    for i := 1 to 4 do ClearBeat(stage[i]); end;
  end;
  advance := false;
  undefine digits;
  digit_count := 0;
  ClearBeat(update_a);
  ClearBeat(update_m);
  ClearBeat(update_x);
  ClearBeat(write_pins);
  side_pins := NONE;
  undefine side_macro;
  undefine products;
  product_count := 0;
  product_ready := true;
  product_open := false;
  product_beat := 0;
  update_beat := 0;
  undefine steps;
  step_count := 0;
  outstanding := 0;
  ClearEvent(sent);
  ClearEvent(first);
  ClearEvent(done);
  undefine started;
  undefine clean;
  started_count := 0;
  port_beat := 0;
  moved := false;
  owed := 0;
  undefine neighbor_steps;
  neighbor_count := 0;
  neighbor_sent := 0;
  neighbor_hold := false;
  ClearBeat(product_pins);
end;

procedure Pop(var queue: array [0..SLOTS-1] of slot_t; count: 0..SLOTS);
begin
  for i := 0 to SLOTS-2 do
    if i + 1 < count then queue[i] := queue[i+1]; else undefine queue[i]; end;
  end;
  undefine queue[SLOTS-1];
end;

-- One clock edge

procedure Clock(dig_ready: boolean; hold: boolean; present_product: boolean;
                start: 0..SLOTS; side: 0..2*MACROS);
var
  write_pending: boolean;
  update_issue: boolean;
  rotate_issue: boolean;
  side_issue: boolean;
  contention: boolean;
  busy: boolean;
  leave: boolean;
  push: boolean;
  product_transfer: boolean;
  step_done: boolean;
  write_valid: beat_rec;
  was_sent: event_t;
  was_first: event_t;
  was_done: event_t;
  port_step: slot_t;
  s: slot_t;
  head: tag_t;
begin
  -- Registered events of the last edge
  was_sent := sent;
  was_first := first;
  was_done := done;
  if outstanding > 0 then port_step := steps[step_count - outstanding]; end;
  if VARIANT = WRITE_EARLY then write_valid := update_m; else write_valid := update_x; end;

  -- Decide this cycle's group, highest priority first
  write_pending := write_valid.valid;
  update_issue := product_count > 0;
  if update_issue & VARIANT != NO_PARITY then
    update_issue := (update_beat % 2 = 1) = !phase;
  end;
  rotate_issue := rotating & !write_pending & !update_issue
                & digit_count <= ISSUE_COUNT;
  if VARIANT = ISSUE_AT_ADVANCE then
    rotate_issue := rotating & !write_pending & !update_issue
                  & digit_count <= ADVANCE_COUNT;
  end;
  side_issue := side < 2*MACROS & !write_pending & !update_issue & !rotate_issue;
  contention := !dig_ready | update_issue | side_issue | write_pending;

  -- Check the digit order and rate at the port
  -- A step that starts on an empty pipeline, or behind a clean step, stays
  -- clean until a cycle of contention (dig_ready low, another access or a
  -- write-back).  Its beats must then leave on consecutive cycles.
  leave := digit_count > 0 & dig_ready;
  if started_count > 0 & clean[0] & port_beat > 0 & moved & !contention then
    assert leave "uncontended digit beats are not consecutive";
  end;
  if contention then
    for i := 0 to SLOTS-1 do
      if i < started_count then clean[i] := false; end;
    end;
  end;
  if leave then
    head := digits[0];
    assert started_count > 0 "digit beat with no started step";
    assert head.slot = started[0] & head.beat = port_beat
      "digit beat lost, duplicated or reordered";
    if head.beat = BEATS-1 then
      Pop(started, started_count);
      for i := 0 to SLOTS-2 do
        if i + 1 < started_count then clean[i] := clean[i+1]; else undefine clean[i]; end;
      end;
      undefine clean[SLOTS-1];
      started_count := started_count - 1;
      port_beat := 0;
      owed := owed + 1;
      neighbor_steps[neighbor_count] := head.slot;
      neighbor_count := neighbor_count + 1;
    else
      port_beat := port_beat + 1;
    end;
    for i := 0 to FULL-2 do
      if i + 1 < digit_count then digits[i] := digits[i+1]; else undefine digits[i]; end;
    end;
    undefine digits[FULL-1];
    digit_count := digit_count - 1;
  end;
  moved := leave;

  -- Stage O pushes into the digit buffer
  push := advance & stage[4].valid;
  if push then
    assert digit_count < FULL "push into a full digit buffer";
    digits[digit_count].slot := stage[4].slot;
    digits[digit_count].beat := stage[4].beat;
    digit_count := digit_count + 1;
  end;

  -- Stages X to D under the registered advance
  busy := rotation_m.valid | rotation_read.valid
        | stage[1].valid | stage[2].valid | stage[3].valid | stage[4].valid;
  if advance then
    for i := 4 to 2 by -1 do stage[i] := stage[i-1]; end;
    ClearBeat(stage[1]);
    if rotation_read.valid then
      if rotation_read.index > 0 then
        assert held.valid & held.slot = rotation_read.slot
             & held.index = rotation_read.index - 1
          "held rotation group overwritten";
        stage[1].valid := true;
        stage[1].slot := rotation_read.slot;
        stage[1].beat := rotation_read.index - 1;
      end;
      held := rotation_read;
    elsif VARIANT = HOLD_ON_ADVANCE then
      ClearRotation(held);
    end;
  else
    assert !rotation_read.valid "beat stalled in the read registers";
  end;
  advance := busy & (digit_count - (push ? 1 : 0) + (leave ? 1 : 0)) <= ADVANCE_COUNT;

  -- Register the write-back for the pins of the next cycle
  if write_valid.valid & write_valid.beat = BEATS-1 then
    done.valid := true;
    done.slot := write_valid.slot;
  else
    ClearEvent(done);
  end;
  write_pins := write_valid;

  -- Move the tags beside the macro access
  update_x := update_m;
  update_m := update_a;
  rotation_read := rotation_m;
  rotation_m := rotation_a;
  ClearBeat(update_a);
  ClearRotation(rotation_a);
  side_pins := NONE;
  undefine side_macro;

  -- Issue the group
  if update_issue then
    update_a.valid := true;
    update_a.slot := steps[0];
    update_a.beat := update_beat;
    assert products[0].slot = steps[0] & products[0].beat = update_beat
      "product applied out of order";
    assert state[steps[0]] = UPDATING | state[steps[0]] = AWAITING
      "update of a slot that is not updating";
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
  if rotate_issue then
    rotation_a.valid := true;
    rotation_a.slot := rotation_slot;
    rotation_a.index := rotation_issue;
    if rotation_issue = BEATS then
      rotating := false;
      undefine rotation_slot;
      undefine rotation_issue;
    else
      rotation_issue := rotation_issue + 1;
    end;
  end;
  if side_issue then
    side_pins := (side < MACROS ? SIDE_READ : SIDE_WRITE);
    side_macro := side % MACROS;
  end;

  -- Take the product transfer, with ready set a cycle ahead
  product_transfer := product_pins.valid & product_ready & product_open;
  step_done := product_transfer & product_beat = BEATS-1;
  if product_transfer then
    assert owed > 0 "product beat with no outstanding step";
    assert product_count < 2 "product buffer overflow";
    products[product_count].slot := product_pins.slot;
    products[product_count].beat := product_pins.beat;
    product_count := product_count + 1;
    if product_beat = 0 then
      first.valid := true;
      first.slot := port_step;
    else
      ClearEvent(first);
    end;
    if step_done then
      product_beat := 0;
      owed := owed - 1;
      Pop(neighbor_steps, neighbor_count);
      neighbor_count := neighbor_count - 1;
      neighbor_sent := 0;
    else
      product_beat := product_beat + 1;
      neighbor_sent := neighbor_sent + 1;
    end;
    ClearBeat(product_pins);
  else
    ClearEvent(first);
  end;
  product_ready := product_count < 2;

  -- Count the outstanding steps from the registered digit event
  if was_sent.valid then
    steps[step_count] := was_sent.slot;
    step_count := step_count + 1;
  end;
  outstanding := outstanding + (was_sent.valid ? 1 : 0) - (step_done ? 1 : 0);
  product_open := outstanding != 0;

  -- Register the last digit transfer
  ClearEvent(sent);
  if leave then
    if head.beat = BEATS-1 then
      sent.valid := true;
      sent.slot := head.slot;
    end;
  end;

  -- Step the slot states from the registered events
  for s: slot_t do
    if was_sent.valid & was_sent.slot = s then
      assert state[s] = ROTATING "last digit of a slot that is not rotating";
      state[s] := AWAITING;
    end;
    if was_first.valid & was_first.slot = s then
      assert state[s] = AWAITING "first product of a slot that is not awaiting";
      state[s] := UPDATING;
    end;
    if was_done.valid & was_done.slot = s then
      assert state[s] = UPDATING "write-back of a slot that is not updating";
      state[s] := READY;
    end;
  end;

  -- Accept a rotation word for a ready slot
  if start < SLOTS then
    s := start;
    assert !(update_a.valid & update_a.slot = s) & !(update_m.valid & update_m.slot = s)
         & !(update_x.valid & update_x.slot = s)
      "rotation starts before the last write-back";
    state[s] := ROTATING;
    rotating := true;
    rotation_slot := s;
    rotation_issue := 0;
    started[started_count] := s;
    clean[started_count] := started_count = 0 | clean[started_count - 1];
    started_count := started_count + 1;
  end;

  -- Neighbor presents the next product beat, or holds the digit port
  if present_product & !product_pins.valid & neighbor_count > 0 then
    product_pins.valid := true;
    product_pins.slot := neighbor_steps[0];
    product_pins.beat := neighbor_sent;
  end;
  if hold then neighbor_hold := true; end;
  if neighbor_count = 0 then neighbor_hold := false; end;
  phase := !phase;
end;

startstate "reset"
begin
  for i := 1 to 4 do ClearBeat(stage[i]); end;
  ClearRotation(held);
  advance := false;
  ResetAll();
end;

ruleset dig_ready: boolean; hold: boolean; present_product: boolean;
        start: 0..SLOTS; side: 0..2*MACROS do
  rule "clock"
    (dig_ready -> !neighbor_hold)
    & (hold -> (neighbor_count > 0 & !neighbor_hold))
    & (present_product ->
         ((neighbor_count > 0 | digit_count > 0)
          & (!product_pins.valid | (product_ready & product_open))))
    & (start < SLOTS -> (state[start] = READY & !rotating))
  ==>
  begin
    Clock(dig_ready, hold, present_product, start, side);
  end;
end;

rule "reset"
  RESET
==>
begin
  ResetAll();
end;

-- Properties

invariant "no two accesses meet one macro"
  forall m: macro_t do
    (rotation_a.valid ? 1 : 0)
    + (update_a.valid & update_a.beat % MACROS = m ? 1 : 0)
    + (write_pins.valid & write_pins.beat % MACROS = m ? 1 : 0)
    + (side_pins != NONE & side_macro = m ? 1 : 0) <= 1
  end;

invariant "product ready only with an outstanding step"
  product_ready & product_open -> owed > 0;

liveness "every started step can finish"
  Quiescent();
