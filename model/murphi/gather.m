-- vaa gather: detection queue, bank reads around the writer, staging slots

const
  BANKS: 2;
  WORDS: 4;
  SLOTS: 4;
  INFLIGHT: 2;
  QUEUE: 1;
  READ_LATENCY: 3;
  PATIENCE: READ_LATENCY - 1;
  SEQS: 2 * SLOTS;

type
  bank_t: 0 .. BANKS - 1;
  writer_t: 0 .. BANKS;
  word_t: 0 .. WORDS - 1;
  slot_t: 0 .. SLOTS - 1;
  entry_t: 0 .. INFLIGHT - 1;
  seq_t: 0 .. SEQS - 1;
  data_t: 0 .. SEQS * WORDS;
  slot_state_t: enum { FREE, FILLING, FULL };

  slot_r: record
    state: slot_state_t;
    owner: seq_t;
    landed: array [word_t] of boolean;
    next_read: word_t;
  end;

  entry_r: record
    busy: boolean;
    slot: slot_t;
    issued: array [word_t] of boolean;
  end;

  read_r: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    owner: seq_t;
    data: data_t;
  end;

var
  det_ready: boolean;
  queue_count: 0 .. QUEUE;
  queue: array [0 .. QUEUE - 1] of seq_t;
  entries: array [entry_t] of entry_r;
  slots: array [slot_t] of slot_r;
  staging: array [slot_t] of array [word_t] of data_t;
  reads: array [1 .. READ_LATENCY] of read_r;
  alloc_slot: slot_t;
  release_slot: slot_t;

  writer_bank: writer_t;

  -- checker
  accept_seq: seq_t;
  release_seq: seq_t;
  quiet: 0 .. PATIENCE;

-- functions

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function word_value(s: seq_t; w: word_t): data_t;
begin
  return s * WORDS + w;
end;

function junk(): data_t;
begin
  return SEQS * WORDS;
end;

function age(s: slot_t): slot_t;
begin
  return (s + SLOTS - release_slot) % SLOTS;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.busy := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
  undefine staging[s];
end;

-- reset

startstate "reset"
begin
  det_ready := true;
  queue_count := 0;
  undefine queue;
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  for i: 1 .. READ_LATENCY do
    clear_read(reads[i]);
  end;
  alloc_slot := 0;
  release_slot := 0;
  writer_bank := BANKS;
  accept_seq := 0;
  release_seq := 0;
  quiet := 0;
end;

-- one clock cycle

ruleset det_valid: boolean; stall: boolean; next_bank: writer_t do
  rule "cycle"
  var
    write: read_r;
    pipe_read: boolean;
    pick_found: boolean;
    pick_entry: entry_t;
    pick_word: word_t;
    pick_age: slot_t;
    issue: read_r;
    all_issued: boolean;
    all_landed: boolean;
    free_found: boolean;
    alloc_free: boolean;
    free_entry: entry_t;
    dequeue: boolean;
    accept: boolean;
    pending: boolean;
    progress: boolean;
    excused: boolean;
    blocked: boolean;
    elsewhere: boolean;
    queue_room: boolean;
    s: slot_t;
    w: word_t;
  begin
    -- staging port, gather write first
    alloc_free := slots[alloc_slot].state = FREE;
    queue_room := queue_count < QUEUE;
    write := reads[READ_LATENCY];
    pipe_read := !stall & slots[release_slot].state = FULL & !write.valid;

    if write.valid then
      s := write.slot;
      assert "gather write into a slot it does not own"
        slots[s].state = FILLING & slots[s].owner = write.owner;
      assert "staging word written twice" !slots[s].landed[write.word];
      assert "staging word overwritten before it was read"
        isundefined(staging[s][write.word]);
      staging[s][write.word] := write.data;
      slots[s].landed[write.word] := true;
      all_landed := true;
      for v: word_t do
        if !slots[s].landed[v] then
          all_landed := false;
        end;
      end;
      if all_landed then
        slots[s].state := FULL;
        slots[s].next_read := 0;
      end;
    end;

    -- pipeline read in acceptance order
    if pipe_read then
      s := release_slot;
      w := slots[s].next_read;
      assert "released out of acceptance order" slots[s].owner = release_seq;
      assert "staging word read before it landed"
        !isundefined(staging[s][w]);
      assert "released word is not the one asked for"
        staging[s][w] = word_value(release_seq, w);
      if w = WORDS - 1 then
        clear_slot(s);
        release_slot := (release_slot + 1) % SLOTS;
        release_seq := (release_seq + 1) % SEQS;
      else
        slots[s].next_read := w + 1;
      end;
    end;

    -- bank read, oldest detection first, never in the writer's bank
    blocked := exists e: entry_t do
                 entries[e].busy & exists v: word_t do
                   !entries[e].issued[v] & bank_of(v) = writer_bank
                 end
               end;
    elsewhere := exists e: entry_t do
                   entries[e].busy & exists v: word_t do
                     !entries[e].issued[v] & bank_of(v) != writer_bank
                   end
                 end;
    pick_found := false;
    for e: entry_t do
      if entries[e].busy then
        for v: word_t do
          if !entries[e].issued[v] & bank_of(v) != writer_bank then
            if !pick_found | age(entries[e].slot) < pick_age then
              pick_found := true;
              pick_entry := e;
              pick_word := v;
              pick_age := age(entries[e].slot);
            end;
          end;
        end;
      end;
    end;

    clear_read(issue);
    if pick_found then
      s := entries[pick_entry].slot;
      issue.valid := true;
      issue.slot := s;
      issue.word := pick_word;
      issue.owner := slots[s].owner;

      -- the write wins the bank and the read returns no useful word
      if bank_of(pick_word) = writer_bank then
        issue.data := junk();
      else
        issue.data := word_value(slots[s].owner, pick_word);
      end;
      entries[pick_entry].issued[pick_word] := true;
      all_issued := true;
      for v: word_t do
        if !entries[pick_entry].issued[v] then
          all_issued := false;
        end;
      end;
      if all_issued then
        clear_entry(entries[pick_entry]);
      end;
    end;

    for i := READ_LATENCY to 2 by -1 do
      reads[i] := reads[i - 1];
    end;
    reads[1] := issue;

    -- queue to an in-flight entry and the next ring slot
    free_found := false;
    for e: entry_t do
      if !free_found & !entries[e].busy & !(pick_found & e = pick_entry) then
        free_found := true;
        free_entry := e;
      end;
    end;
    dequeue := queue_count > 0 & free_found & alloc_free;

    if dequeue then
      s := alloc_slot;
      slots[s].state := FILLING;
      slots[s].owner := queue[0];
      for v: word_t do
        slots[s].landed[v] := false;
      end;
      entries[free_entry].busy := true;
      entries[free_entry].slot := s;
      for v: word_t do
        entries[free_entry].issued[v] := false;
      end;
      for i: 0 .. QUEUE - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      alloc_slot := (alloc_slot + 1) % SLOTS;
    end;

    -- detection port
    accept := det_valid & det_ready;
    if accept then
      assert "detection accepted into a full queue" queue_room;
      queue[queue_count] := accept_seq;
      queue_count := queue_count + 1;
      accept_seq := (accept_seq + 1) % SEQS;
    end;
    det_ready := queue_count < QUEUE;

    -- watchdog, not counting cycles lost to the writer or the stall
    pending := queue_count > 0 | accept_seq != release_seq;
    progress := write.valid | pipe_read | pick_found | dequeue | accept;
    excused := (stall & slots[release_slot].state = FULL) |
               (blocked & !elsewhere);
    if pending & !progress & !excused then
      assert "gather made no progress for too long" quiet < PATIENCE;
      quiet := quiet + 1;
    else
      quiet := 0;
    end;

    -- collisions seen
    cover "gather read steered away from the writer's bank"
      pick_found & blocked;
    cover "pipeline read deferred by a gather write"
      write.valid & !stall & slots[release_slot].state = FULL;

    writer_bank := next_bank;
  end;
end;

-- bookkeeping

invariant "in-flight detections own distinct filling slots"
  forall e: entry_t do
    entries[e].busy ->
      (slots[entries[e].slot].state = FILLING &
       forall f: entry_t do
         (f != e & entries[f].busy) -> entries[f].slot != entries[e].slot
       end)
  end;

invariant "detections in the block fit the queue and slots"
  (accept_seq + SEQS - release_seq) % SEQS <= QUEUE + SLOTS;

invariant "oldest-first reads fill the slots in acceptance order"
  forall s: slot_t do
    slots[s].state = FULL -> forall r: slot_t do
      age(r) < age(s) -> slots[r].state != FILLING
    end
  end;

liveness "every accepted detection can be released"
  accept_seq = release_seq;
