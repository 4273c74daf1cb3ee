-- Slot manager pipeline

const
  SLOTS: 2;
  PARTS: 2;
  TAGS: 4;
  -- A freed slot forgets its data, so the tag identifies the frame here
  IDS: 4;
  WORDS: 5;
  CREDITS: 2;
  -- Queue pointers carry one wrap bit
  POINTERS: 4;
  -- Decisions in stages 1 to 3 at once
  IN_FLIGHT: 1;
  -- Cycles from the decision pins to its update, and from pix_sof to allocation
  DECISION_LATENCY: 3;
  START_LATENCY: 1;

type
  slot_t: 0..SLOTS-1;
  part_t: 0..PARTS-1;
  tag_t: 0..TAGS-1;
  id_t: 0..IDS-1;
  word_t: 0..WORDS-1;
  fill_t: 0..WORDS;
  credit_t: 0..CREDITS;
  pointer_t: 0..POINTERS-1;
  entry_t: 0..SLOTS-1;
  age_t: 0..7;
  pending_t: 0..4;
  pixel_t: enum { IDLE, WORD, START };
  state_t: enum { FREE, WRITING, UNDECIDED, QUEUED, READING };

  decision_r: record
    valid: boolean;
    accept: boolean;
    tag: tag_t;
  end;

  slot_r: record
    state: state_t;
    accepted: boolean;
    tag: tag_t;
    id: id_t;
  end;

  -- A word at the pixel pins, with the identity of its frame
  word_r: record
    valid: boolean;
    start: boolean;
    id: id_t;
    index: word_t;
  end;

  write_r: record
    valid: boolean;
    slot: slot_t;
    index: word_t;
    id: id_t;
    data_index: word_t;
  end;

  read_r: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  memory_r: record
    id: id_t;
    words: fill_t;
  end;

  partition_r: record
    count: credit_t;
    slot: array [credit_t] of slot_t;
    tag: array [credit_t] of tag_t;
  end;

var
  -- Decision stages 1 (beside the pins), 2 and 3
  decision: array [1..3] of decision_r;

  -- Frame start stage
  pixel: word_r;

  -- Slot table and age matrix
  slot: array [slot_t] of slot_r;
  older: array [slot_t] of array [slot_t] of boolean;
  next_tag: tag_t;

  -- Frame being written
  in_frame: boolean;
  word: word_t;
  write_slot: slot_t;
  write: write_r;

  -- Read queue, pointers and credits
  queue: array [entry_t] of slot_t;
  tail: pointer_t;
  read_pointer: array [part_t] of pointer_t;
  credit: array [part_t] of credit_t;
  done: array [slot_t] of array [part_t] of boolean;
  done_stage: array [part_t] of boolean;
  read: array [part_t] of read_r;

  -- Environment: pixel pins, partitions and memory
  pin_in_frame: boolean;
  pin_id: id_t;
  pin_index: word_t;
  next_id: id_t;
  partition: array [part_t] of partition_r;
  memory: array [slot_t] of memory_r;

  -- Decisions presented and not yet applied, with their ages in cycles
  pending: array [0..3] of age_t;
  pending_count: pending_t;

  -- Queue order between queued slots, and reads issued
  queued_before: array [slot_t] of array [slot_t] of boolean;
  taken: array [slot_t] of array [part_t] of boolean;

-- Helpers

function tag_of(id: id_t): tag_t;
begin
  return id % TAGS;
end;

function in_queue(s: slot_t): boolean;
begin
  return slot[s].state = QUEUED | slot[s].state = READING;
end;

function entry_of(p: pointer_t): entry_t;
begin
  return p % SLOTS;
end;

function distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + POINTERS - first) % POINTERS;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].accepted;
  undefine slot[s].tag;
  undefine slot[s].id;
  undefine memory[s];
  for a: slot_t do
    undefine older[s][a];
    undefine older[a][s];
    undefine queued_before[s][a];
    undefine queued_before[a][s];
  end;
  for p: part_t do
    undefine done[s][p];
    undefine taken[s][p];
  end;
end;

procedure enqueue(s: slot_t);
begin
  assert isundefined(queue[entry_of(tail)]) "read queue overflow";
  for a: slot_t do
    if a != s & in_queue(a) then
      queued_before[a][s] := true;
      queued_before[s][a] := false;
    endif;
  end;
  queue[entry_of(tail)] := s;
  tail := (tail + 1) % POINTERS;
  slot[s].state := QUEUED;
  undefine slot[s].accepted;
  for a: slot_t do
    undefine older[s][a];
    undefine older[a][s];
  end;
  for p: part_t do
    done[s][p] := false;
    taken[s][p] := false;
  end;
end;

procedure stop_write(s: slot_t);
begin
  if in_frame & !isundefined(write_slot) then
    if write_slot = s then
      undefine write_slot;
    endif;
  endif;
end;

-- Apply a write command at the partition pins

procedure partition_write();
var
  s: slot_t;
begin
  if write.valid then
    s := write.slot;
    for p: part_t do
      for i: credit_t do
        if i < partition[p].count then
          assert partition[p].slot[i] != s "write to a slot that a partition reads";
        endif;
      end;
      if read[p].valid then
        assert read[p].slot != s "write to a slot that a partition reads";
      endif;
    end;
    if slot[s].state = FREE then
      undefine memory[s];
    elsif write.index = 0 & write.data_index = 0 then
      memory[s].id := write.id;
      memory[s].words := 1;
    elsif isundefined(memory[s].words) then
      memory[s].id := write.id;
      memory[s].words := 0;
    elsif memory[s].id = write.id & memory[s].words = write.index & write.data_index = write.index then
      memory[s].words := memory[s].words + 1;
    else
      memory[s].id := write.id;
      memory[s].words := 0;
    endif;
  endif;
end;

-- Match and apply the decision in stage 3

procedure apply_decision();
var
  matched: boolean;
  target: slot_t;
begin
  if !decision[3].valid then
    return;
  endif;

  assert pending_count > 0 & pending[0] = DECISION_LATENCY "decision applied at the wrong cycle";
  for i: 0..2 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    endif;
  end;
  undefine pending[3];
  pending_count := pending_count - 1;

  matched := false;
  for s: slot_t do
    if (slot[s].state = WRITING & !slot[s].accepted) | slot[s].state = UNDECIDED then
      if slot[s].tag = decision[3].tag then
        assert !matched "decision matches two slots";
        matched := true;
        target := s;
      endif;
    endif;
  end;

  if matched then
    if !decision[3].accept then
      stop_write(target);
      free_slot(target);
    elsif slot[target].state = WRITING then
      slot[target].accepted := true;
    else
      enqueue(target);
    endif;
  endif;
end;

-- Break the frame being written

procedure break_frame();
begin
  if !isundefined(write_slot) then
    assert slot[write_slot].state = WRITING "break of a slot that is not WRITING";
    free_slot(write_slot);
  endif;
  in_frame := false;
  undefine write_slot;
  undefine word;
end;

-- Release at tag wrap, then allocate

procedure frame_start();
var
  found: boolean;
  victim: slot_t;
  newer: boolean;
begin
  assert pixel.id % TAGS = next_tag "tag differs from the count of frame starts";
  for i: 0..3 do
    if i < pending_count then
      assert pending[i] < START_LATENCY + 2 "decision presented two cycles before pix_sof applied after its allocation";
    endif;
  end;

  if in_frame then
    break_frame();
  endif;

  for s: slot_t do
    if slot[s].state = UNDECIDED & slot[s].tag = next_tag then
      free_slot(s);
    endif;
  end;

  found := false;
  for s: slot_t do
    if !found & slot[s].state = FREE then
      found := true;
      victim := s;
    endif;
  end;

  if !found then
    for s: slot_t do
      if slot[s].state = UNDECIDED then
        newer := false;
        for a: slot_t do
          if a != s & slot[a].state = UNDECIDED then
            if older[a][s] then
              newer := true;
            endif;
          endif;
        end;
        if !newer then
          found := true;
          victim := s;
        endif;
      endif;
    end;
    if found then
      free_slot(victim);
    endif;
  endif;

  in_frame := true;
  word := 1;
  if found then
    assert slot[victim].state = FREE "allocation of a held slot";
    slot[victim].state := WRITING;
    slot[victim].accepted := false;
    slot[victim].tag := next_tag;
    slot[victim].id := pixel.id;
    for a: slot_t do
      if a != victim & (slot[a].state = WRITING | slot[a].state = UNDECIDED) then
        older[a][victim] := true;
        older[victim][a] := false;
      endif;
    end;
    write_slot := victim;
    write.valid := true;
    write.slot := victim;
    write.index := 0;
    write.id := pixel.id;
    write.data_index := pixel.index;
  else
    undefine write_slot;
  endif;
  next_tag := (next_tag + 1) % TAGS;
end;

-- Take the registered pixel word

procedure pixel_word();
begin
  write.valid := false;
  undefine write.slot;
  undefine write.index;
  undefine write.id;
  undefine write.data_index;

  if pixel.valid & pixel.start then
    frame_start();
  elsif in_frame & !pixel.valid then
    break_frame();
  elsif in_frame then
    if !isundefined(write_slot) then
      assert slot[write_slot].state = WRITING "write to a slot that is not WRITING";
      write.valid := true;
      write.slot := write_slot;
      write.index := word;
      write.id := pixel.id;
      write.data_index := pixel.index;
      if word = WORDS - 1 then
        if slot[write_slot].accepted then
          enqueue(write_slot);
        else
          slot[write_slot].state := UNDECIDED;
          undefine slot[write_slot].accepted;
        endif;
      endif;
    endif;
    if word = WORDS - 1 then
      in_frame := false;
      undefine write_slot;
      undefine word;
    else
      word := word + 1;
    endif;
  endif;
end;

-- Return credits and mark reads done

procedure read_done(p: part_t);
var
  e: pointer_t;
  s: slot_t;
  all_done: boolean;
begin
  assert credit[p] < CREDITS "read done with no read outstanding";
  e := (read_pointer[p] + POINTERS - (CREDITS - credit[p])) % POINTERS;
  s := queue[entry_of(e)];
  assert slot[s].state = READING "read done of a slot that is not READING";
  assert !done[s][p] "second read done of one slot";
  done[s][p] := true;
  credit[p] := credit[p] + 1;
  all_done := true;
  for q: part_t do
    if !done[s][q] then
      all_done := false;
    endif;
  end;
  if all_done then
    undefine queue[entry_of(e)];
    free_slot(s);
  endif;
end;

-- Issue the next queued slot to a partition

procedure issue(p: part_t; old_tail: pointer_t; old_credit: credit_t);
var
  s: slot_t;
begin
  read[p].valid := false;
  undefine read[p].slot;
  undefine read[p].tag;
  if old_credit = 0 | distance(read_pointer[p], old_tail) = 0 then
    return;
  endif;
  assert distance(read_pointer[p], old_tail) <= SLOTS "read pointer overtaken";

  s := queue[entry_of(read_pointer[p])];
  assert in_queue(s) "read of a slot that is not QUEUED or READING";
  assert memory[s].id = slot[s].id & memory[s].words = WORDS "read of a frame that was not written under its tag";
  for a: slot_t do
    if a != s & in_queue(a) then
      if queued_before[a][s] then
        assert taken[a][p] "read out of queue order";
      endif;
    endif;
  end;
  slot[s].state := READING;
  taken[s][p] := true;
  read[p].valid := true;
  read[p].slot := s;
  read[p].tag := slot[s].tag;
  read_pointer[p] := (read_pointer[p] + 1) % POINTERS;
  credit[p] := credit[p] - 1;
end;

-- Partition side of a cycle: finish a read, take a read command

procedure partition_cycle(p: part_t; finish: boolean);
var
  s: slot_t;
begin
  if finish then
    s := partition[p].slot[0];
    assert memory[s].words = WORDS & tag_of(memory[s].id) = partition[p].tag[0] "frame read differs from the frame written under its tag";
    if partition[p].count > 1 then
      partition[p].slot[0] := partition[p].slot[1];
      partition[p].tag[0] := partition[p].tag[1];
    else
      undefine partition[p].slot[0];
      undefine partition[p].tag[0];
    endif;
    undefine partition[p].slot[1];
    undefine partition[p].tag[1];
    partition[p].count := partition[p].count - 1;
  endif;
  if read[p].valid then
    assert partition[p].count < CREDITS "more reads outstanding than credits";
    partition[p].slot[partition[p].count] := read[p].slot;
    partition[p].tag[partition[p].count] := read[p].tag;
    partition[p].count := partition[p].count + 1;
  endif;
end;

-- Rotate tags and pointers to a canonical form

function rotate_tag(t: tag_t; k: tag_t): tag_t;
begin
  return (t + TAGS - k) % TAGS;
end;

procedure rotate_tags();
var
  k: tag_t;
begin
  k := next_tag;
  next_tag := 0;
  next_id := rotate_tag(next_id, k);
  for i: 1..3 do
    if decision[i].valid then
      decision[i].tag := rotate_tag(decision[i].tag, k);
    endif;
  end;
  if !isundefined(pixel.id) then
    pixel.id := rotate_tag(pixel.id, k);
  endif;
  if pin_in_frame then
    pin_id := rotate_tag(pin_id, k);
  endif;
  if write.valid then
    write.id := rotate_tag(write.id, k);
  endif;
  for s: slot_t do
    if slot[s].state != FREE then
      slot[s].tag := rotate_tag(slot[s].tag, k);
      slot[s].id := rotate_tag(slot[s].id, k);
    endif;
    if !isundefined(memory[s].id) then
      memory[s].id := rotate_tag(memory[s].id, k);
    endif;
  end;
  for p: part_t do
    if read[p].valid then
      read[p].tag := rotate_tag(read[p].tag, k);
    endif;
    for i: credit_t do
      if i < partition[p].count then
        partition[p].tag[i] := rotate_tag(partition[p].tag[i], k);
      endif;
    end;
  end;
end;

procedure rotate_pointers();
var
  k: pointer_t;
  oldest: pointer_t;
  saved: array [entry_t] of slot_t;
begin
  oldest := 0;
  for p: part_t do
    if distance((read_pointer[p] + POINTERS - (CREDITS - credit[p])) % POINTERS, tail) > oldest then
      oldest := distance((read_pointer[p] + POINTERS - (CREDITS - credit[p])) % POINTERS, tail);
    endif;
  end;
  k := (tail + POINTERS - oldest) % POINTERS;
  for e: entry_t do
    if !isundefined(queue[e]) then
      saved[e] := queue[e];
    else
      undefine saved[e];
    endif;
  end;
  for e: entry_t do
    if !isundefined(saved[(e + k) % SLOTS]) then
      queue[e] := saved[(e + k) % SLOTS];
    else
      undefine queue[e];
    endif;
  end;
  tail := distance(k, tail);
  for p: part_t do
    read_pointer[p] := distance(k, read_pointer[p]);
  end;
end;

startstate "reset"
begin
  for k: 1..3 do
    decision[k].valid := false;
    undefine decision[k].accept;
    undefine decision[k].tag;
  end;
  pixel.valid := false;
  pixel.start := false;
  undefine pixel.id;
  undefine pixel.index;
  for s: slot_t do
    free_slot(s);
  end;
  next_tag := 0;
  in_frame := false;
  undefine word;
  undefine write_slot;
  write.valid := false;
  undefine write.slot;
  undefine write.index;
  undefine write.id;
  undefine write.data_index;
  for e: entry_t do
    undefine queue[e];
  end;
  tail := 0;
  for p: part_t do
    read_pointer[p] := 0;
    credit[p] := CREDITS;
    done_stage[p] := false;
    read[p].valid := false;
    undefine read[p].slot;
    undefine read[p].tag;
    partition[p].count := 0;
    for i: credit_t do
      undefine partition[p].slot[i];
      undefine partition[p].tag[i];
    end;
  end;
  pin_in_frame := false;
  undefine pin_id;
  undefine pin_index;
  next_id := 0;
  for i: 0..3 do
    undefine pending[i];
  end;
  pending_count := 0;
end;

-- One core cycle, with every input at the pins

ruleset pix: pixel_t; dec_valid: boolean; accept: boolean; tag: tag_t; finish0: boolean; finish1: boolean do
  rule "cycle"
    (dec_valid | (!accept & tag = 0))
    & (!dec_valid | pending_count - (decision[3].valid ? 1 : 0) < IN_FLIGHT)
    & (!finish0 | partition[0].count > 0)
    & (!finish1 | partition[1].count > 0)
  ==>
  var
    old_tail: pointer_t;
    old_credit: array [part_t] of credit_t;
    finish: array [part_t] of boolean;
  begin
    old_tail := tail;
    for p: part_t do
      old_credit[p] := credit[p];
    end;
    finish[0] := finish0;
    finish[1] := finish1;

    -- Partitions take the commands at their pins
    partition_write();
    for p: part_t do
      partition_cycle(p, finish[p]);
    end;

    -- Apply the decision first
    apply_decision();
    pixel_word();

    -- Read queue
    for p: part_t do
      if done_stage[p] then
        read_done(p);
      endif;
    end;
    for p: part_t do
      issue(p, old_tail, old_credit[p]);
    end;

    -- Registers at the pins
    for p: part_t do
      done_stage[p] := finish[p];
    end;
    decision[3] := decision[2];
    decision[2] := decision[1];
    decision[1].valid := dec_valid;
    if dec_valid then
      decision[1].accept := accept;
      decision[1].tag := tag;
    else
      undefine decision[1].accept;
      undefine decision[1].tag;
    endif;
    for i: 0..3 do
      if i < pending_count then
        pending[i] := pending[i] + 1;
      endif;
    end;
    if dec_valid then
      pending[pending_count] := 1;
      pending_count := pending_count + 1;
    endif;

    pixel.valid := pix != IDLE;
    pixel.start := pix = START;
    if pix = START then
      pixel.id := next_id;
      pixel.index := 0;
      next_id := (next_id + 1) % IDS;
      pin_in_frame := WORDS > 1;
      pin_id := pixel.id;
      pin_index := 1;
    elsif pix = WORD & pin_in_frame then
      pixel.id := pin_id;
      pixel.index := pin_index;
      if pin_index = WORDS - 1 then
        pin_in_frame := false;
        undefine pin_id;
        undefine pin_index;
      else
        pin_index := pin_index + 1;
      endif;
    else
      undefine pixel.id;
      undefine pixel.index;
      pin_in_frame := false;
      undefine pin_id;
      undefine pin_index;
    endif;

    -- Only differences of tags and of pointers matter
    rotate_tags();
    rotate_pointers();
  end;
end;

-- Ownership

invariant "every WRITING slot is the slot being written"
  forall s: slot_t do
    slot[s].state = WRITING -> (in_frame & !isundefined(write_slot) & write_slot = s)
  end;

invariant "the slot being written is WRITING"
  (in_frame & !isundefined(write_slot)) -> slot[write_slot].state = WRITING;

invariant "no two WRITING or UNDECIDED slots hold one tag"
  forall a: slot_t do
    forall b: slot_t do
      (a < b
       & (slot[a].state = WRITING | slot[a].state = UNDECIDED)
       & (slot[b].state = WRITING | slot[b].state = UNDECIDED))
      -> slot[a].tag != slot[b].tag
    end
  end;

-- Data

invariant "a queued frame is complete and written under its tag"
  forall s: slot_t do
    (in_queue(s) & !(write.valid & write.slot = s)) ->
      (memory[s].id = slot[s].id & memory[s].words = WORDS & slot[s].tag = tag_of(slot[s].id))
  end;

-- Deadlock

liveness "every slot can become FREE"
  forall s: slot_t do slot[s].state = FREE end;
