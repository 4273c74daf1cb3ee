-- Slot protocol messages

const
  SLOTS: 3;
  PARTS: 2;
  TAGS: 4;
  -- Frame identities tell apart two frames one tag wrap apart
  IDS: 8;
  CREDITS: 2;
  -- Also require reads in decision order (false: queue order)
  DECISION_ORDER: false;

type
  slot_t: 0..SLOTS-1;
  part_t: 0..PARTS-1;
  tag_t: 0..TAGS-1;
  id_t: 0..IDS-1;
  count_t: 0..SLOTS;
  credit_t: 0..CREDITS;
  state_t: enum { FREE, WRITING, UNDECIDED, QUEUED, READING };

  slot_r: record
    state: state_t;
    accepted: boolean;
    id: id_t;
  end;

  memory_r: record
    id: id_t;
    complete: boolean;
  end;

var
  slot: array [slot_t] of slot_r;
  memory: array [slot_t] of memory_r;

  -- Age list of WRITING and UNDECIDED slots, oldest first
  age: array [count_t] of slot_t;
  age_count: count_t;

  -- Read queue, oldest first
  queue: array [count_t] of slot_t;
  queue_count: count_t;
  issued: array [part_t] of count_t;
  outstanding: array [part_t] of credit_t;
  taken: array [slot_t] of array [part_t] of boolean;
  done: array [slot_t] of array [part_t] of boolean;

  -- Frame on the pixel port
  next_id: id_t;
  in_frame: boolean;
  write_slot: slot_t;

  -- Order of queueing and of accepts, between held slots
  queued_before: array [slot_t] of array [slot_t] of boolean;
  accepted_before: array [slot_t] of array [slot_t] of boolean;

-- Functions

function tag_of(id: id_t): tag_t;
begin
  return id % TAGS;
end;

function held(s: slot_t): boolean;
begin
  return slot[s].state != FREE;
end;

function in_queue(s: slot_t): boolean;
begin
  return slot[s].state = QUEUED | slot[s].state = READING;
end;

procedure clear_order(s: slot_t);
begin
  for a: slot_t do
    undefine queued_before[s][a];
    undefine queued_before[a][s];
    undefine accepted_before[s][a];
    undefine accepted_before[a][s];
  end;
end;

procedure age_remove(s: slot_t);
var
  j: count_t;
begin
  j := 0;
  for i: count_t do
    if i < age_count then
      if age[i] != s then
        age[j] := age[i];
        j := j + 1;
      endif;
    endif;
  end;
  for i: count_t do
    if i >= j then
      undefine age[i];
    endif;
  end;
  age_count := j;
end;

procedure age_append(s: slot_t);
begin
  assert age_count < SLOTS "age list overflow";
  age[age_count] := s;
  age_count := age_count + 1;
end;

procedure free_slot(s: slot_t);
begin
  if slot[s].state = WRITING | slot[s].state = UNDECIDED then
    age_remove(s);
  endif;
  slot[s].state := FREE;
  undefine slot[s].accepted;
  undefine slot[s].id;
  undefine memory[s];
  for p: part_t do
    undefine taken[s][p];
    undefine done[s][p];
  end;
  clear_order(s);
  if in_frame & !isundefined(write_slot) then
    if write_slot = s then
      undefine write_slot;
    endif;
  endif;
end;

procedure mark_accepted(s: slot_t);
begin
  if !DECISION_ORDER then
    return;
  endif;
  for a: slot_t do
    if a != s then
      if in_queue(a) | (slot[a].state = WRITING & slot[a].accepted) then
        accepted_before[a][s] := true;
        accepted_before[s][a] := false;
      endif;
    endif;
  end;
end;

procedure enqueue(s: slot_t);
begin
  assert queue_count < SLOTS "read queue overflow";
  for a: slot_t do
    if a != s & in_queue(a) then
      queued_before[a][s] := true;
      queued_before[s][a] := false;
    endif;
  end;
  queue[queue_count] := s;
  queue_count := queue_count + 1;
  slot[s].state := QUEUED;
  undefine slot[s].accepted;
  for p: part_t do
    taken[s][p] := false;
    done[s][p] := false;
  end;
end;

procedure write_word(s: slot_t);
begin
  assert slot[s].state = WRITING "write to a slot that is not WRITING";
end;

-- Frame start: break, release at tag wrap, allocate

procedure frame_start();
var
  taken: boolean;
  victim: slot_t;
begin
  if in_frame & !isundefined(write_slot) then
    assert slot[write_slot].state = WRITING "break of a slot that is not WRITING";
    free_slot(write_slot);
  endif;

  for s: slot_t do
    if slot[s].state = UNDECIDED then
      if tag_of(slot[s].id) = tag_of(next_id) then
        free_slot(s);
      endif;
    endif;
  end;

  taken := false;
  for s: slot_t do
    if !taken & slot[s].state = FREE then
      taken := true;
      victim := s;
    endif;
  end;
  if !taken then
    for i: count_t do
      if !taken & i < age_count then
        if slot[age[i]].state = UNDECIDED then
          taken := true;
          victim := age[i];
        endif;
      endif;
    end;
    if taken then
      free_slot(victim);
    endif;
  endif;

  if taken then
    assert !in_queue(victim) "allocation of a queued slot";
    slot[victim].state := WRITING;
    slot[victim].accepted := false;
    slot[victim].id := next_id;
    age_append(victim);
    write_word(victim);
    memory[victim].id := next_id;
    memory[victim].complete := false;
    write_slot := victim;
  else
    undefine write_slot;
  endif;
  in_frame := true;
  next_id := (next_id + 1) % IDS;
end;

startstate "reset"
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].accepted;
    undefine slot[s].id;
    undefine memory[s];
    for p: part_t do
      undefine taken[s][p];
      undefine done[s][p];
    end;
    clear_order(s);
  end;
  for i: count_t do
    undefine age[i];
    undefine queue[i];
  end;
  age_count := 0;
  queue_count := 0;
  for p: part_t do
    issued[p] := 0;
    outstanding[p] := 0;
  end;
  next_id := 0;
  in_frame := false;
  undefine write_slot;
end;

-- Pixel port messages

rule "frame start"
  true
==>
begin
  frame_start();
end;

rule "write end"
  in_frame
==>
begin
  if !isundefined(write_slot) then
    write_word(write_slot);
    memory[write_slot].complete := true;
    if slot[write_slot].accepted then
      age_remove(write_slot);
      enqueue(write_slot);
    else
      slot[write_slot].state := UNDECIDED;
      undefine slot[write_slot].accepted;
    endif;
  endif;
  in_frame := false;
  undefine write_slot;
end;

rule "frame broken"
  in_frame
==>
begin
  if !isundefined(write_slot) then
    assert slot[write_slot].state = WRITING "break of a slot that is not WRITING";
    free_slot(write_slot);
  endif;
  in_frame := false;
  undefine write_slot;
end;

-- Decisions, for any tag at any time

ruleset tag: tag_t; accept: boolean do
  rule "decision"
    true
  ==>
  var
    matched: boolean;
    target: slot_t;
  begin
    matched := false;
    for s: slot_t do
      if (slot[s].state = WRITING & !slot[s].accepted) | slot[s].state = UNDECIDED then
        if tag_of(slot[s].id) = tag then
          assert !matched "decision matches two slots";
          matched := true;
          target := s;
        endif;
      endif;
    end;
    if matched then
      if !accept then
        free_slot(target);
      elsif slot[target].state = WRITING then
        mark_accepted(target);
        slot[target].accepted := true;
      else
        mark_accepted(target);
        age_remove(target);
        enqueue(target);
      endif;
    endif;
  end;
end;

-- Partition read messages, which lanes may stall

ruleset p: part_t do
  rule "read start"
    outstanding[p] < CREDITS & issued[p] < queue_count
  ==>
  var
    s: slot_t;
  begin
    s := queue[issued[p]];
    assert in_queue(s) "read start of a slot that is not QUEUED or READING";
    assert memory[s].id = slot[s].id & memory[s].complete "read start of a frame that was not written under its tag";
    for a: slot_t do
      if a != s & in_queue(a) then
        if queued_before[a][s] then
          assert taken[a][p] "read out of queue order";
        endif;
      endif;
      if DECISION_ORDER & a != s & (in_queue(a) | (slot[a].state = WRITING & slot[a].accepted)) then
        if accepted_before[a][s] then
          assert in_queue(a) & taken[a][p] "read out of decision order";
        endif;
      endif;
    end;
    slot[s].state := READING;
    taken[s][p] := true;
    issued[p] := issued[p] + 1;
    outstanding[p] := outstanding[p] + 1;
  end;

  rule "read done"
    outstanding[p] > 0
  ==>
  var
    s: slot_t;
    all_done: boolean;
  begin
    s := queue[issued[p] - outstanding[p]];
    assert slot[s].state = READING "read done of a slot that is not READING";
    assert !done[s][p] "second read done of one slot";
    assert memory[s].id = slot[s].id & memory[s].complete "frame changed while it was read";
    done[s][p] := true;
    outstanding[p] := outstanding[p] - 1;
    all_done := true;
    for q: part_t do
      if !done[s][q] then
        all_done := false;
      endif;
    end;
    if all_done then
      assert queue[0] = s "slot freed out of queue order";
      for i: count_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      for q: part_t do
        issued[q] := issued[q] - 1;
      end;
      free_slot(s);
    endif;
  end;
end;

-- Ownership

invariant "every WRITING slot is the slot being written"
  forall s: slot_t do
    slot[s].state = WRITING -> (in_frame & !isundefined(write_slot) & write_slot = s)
  end;

invariant "a slot being written is WRITING"
  in_frame & !isundefined(write_slot) -> slot[write_slot].state = WRITING;

invariant "no two WRITING or UNDECIDED slots hold one tag"
  forall a: slot_t do
    forall b: slot_t do
      (a < b
       & (slot[a].state = WRITING | slot[a].state = UNDECIDED)
       & (slot[b].state = WRITING | slot[b].state = UNDECIDED))
      -> tag_of(slot[a].id) != tag_of(slot[b].id)
    end
  end;

invariant "queue holds exactly the QUEUED and READING slots"
  forall s: slot_t do
    in_queue(s) = exists i: count_t do i < queue_count & queue[i] = s end
  end;

-- Data

invariant "a queued frame is complete and written under its tag"
  forall s: slot_t do
    in_queue(s) -> (memory[s].id = slot[s].id & memory[s].complete)
  end;

-- Deadlock

liveness "every slot can become FREE"
  forall s: slot_t do slot[s].state = FREE end;
