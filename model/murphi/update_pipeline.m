-- Table update pipeline

const
  FLOWS: 2;
  POINTERS: 2;
  SLOTS: 2;
  BUCKETS1: 1;
  SPLIT_FINGERPRINT: false;
  SCRUBBER: true;
  OTHER_FLOWS_DELETE: true;
  LIST_SIZE: 3;
  KEY_QUEUE: 3;
  KEY_AGE: 3;
  WINDOW: 6;
  MAX_SEQ: 15;
  STALL_LIMIT: 16;
  MAX_IN_FLIGHT: 2;
  -- Set a rule below to false to see its counterexample.
  POOL_WAIT: true;
  LIST_CREDITS: true;
  FREE_AFTER_OLDER: true;
  -- The scrubber reads the next bucket while it still offers from the last.
  READ_AHEAD: true;
  -- A reclaim or a delete hands its pointer to the free list when it is decided.
  RECLAIM_HANDOVER: true;
  DELETE_HANDOVER: true;
  WRITE_AFTER_CLEAR: true;
  -- A renewal can give its key-store cycle to a waiting time read and is
  -- then not written.
  DROP_RENEWAL: true;
  -- A lookup's clear lends its bank slot once to a scrubber read, and it is
  -- then written together with the next entry of its bank that sets the
  -- same slot.
  LEND_SLOT: true;
  MERGE_WRITE: true;

type
  flow_t: 0..FLOWS-1;
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  bucket_t: 0..BUCKETS1-1;
  fingerprint_t: 0..1;
  backend_t: 0..1;
  seq_t: 0..MAX_SEQ;
  age_t: 0..WINDOW;
  list_index: 0..LIST_SIZE-1;
  list_count_t: 0..LIST_SIZE;
  key_index: 0..KEY_QUEUE-1;
  key_count_t: 0..KEY_QUEUE;
  class_t: enum { SYN, ACK, RST };
  kind_t: enum { SET_INSERT, SET_MOVE, CLEAR_MOVE, CLEAR_FREE, RENEW };
  unit_state: enum { IDLE, READ, TIMING, OFFER };

  slot_value: record
    valid: boolean;
    fingerprint: fingerprint_t;
    pointer: pointer_t;
  end;

  word_t: array [slot_t] of slot_value;

  entry_t: record
    kind: kind_t;
    bank: bank_t;
    bucket: bucket_t;
    slot: slot_t;
    value: slot_value;
    word: word_t;
    pointer: pointer_t;
    flow: flow_t;
    backend: backend_t;
    key_done: boolean;
    handed: boolean;
    lent: boolean;
    written: boolean;
    write_seq: seq_t;
  end;

  key_word: record
    flow: flow_t;
    backend: backend_t;
    old: boolean;
  end;

  key_write: record
    pointer: pointer_t;
    renew: boolean;
    flow: flow_t;
    backend: backend_t;
  end;

  match_t: record
    matched: boolean;
    backend: backend_t;
  end;

  lookup_t: record
    flow: flow_t;
    class: class_t;
    seq: seq_t;
    word: array [bank_t] of word_t;
    match: array [bank_t] of array [slot_t] of match_t;
  end;

var
  phase: 0..1;
  read_seq: seq_t;
  memory: array [bank_t] of array [bucket_t] of word_t;
  key: array [pointer_t] of key_word;
  free: array [pointer_t] of boolean;
  occupancy: 0..POINTERS;
  list: array [list_index] of entry_t;
  list_count: list_count_t;
  key_queue: array [key_index] of key_write;
  key_count: key_count_t;
  stage: array [age_t] of lookup_t;
  stall_count: 0..STALL_LIMIT;

  relocation: record
    state: unit_state;
    slot: slot_t;
    victim: slot_value;
    seq0: seq_t;
    word0: word_t;
    target: bucket_t;
    seq1: seq_t;
    word1: word_t;
  end;

  scrubber: record
    state: unit_state;
    bank: bank_t;
    bucket: bucket_t;
    seq: seq_t;
    word: word_t;
    slot: slot_t;
  end;

  -- bucket read ahead of the scrubber's offers, waiting for its turn
  ahead: record
    state: unit_state;
    bank: bank_t;
    bucket: bucket_t;
    seq: seq_t;
    word: word_t;
  end;

  -- sequential reference, applied in decision order
  reference: array [bank_t] of array [bucket_t] of array [slot_t] of flow_t;
  reference_backend: array [flow_t] of backend_t;
  owner: array [pointer_t] of flow_t;
  aged: array [pointer_t] of boolean;

-- Flow hashes

function fingerprint(f: flow_t): fingerprint_t;
begin
  if SPLIT_FINGERPRINT & f = FLOWS - 1 then
    return 1;
  endif;
  return 0;
end;

function alternate(fp: fingerprint_t): bucket_t;
begin
  return fp % BUCKETS1;
end;

function bucket_of(f: flow_t; b: bank_t): bucket_t;
begin
  if b = 0 then
    return 0;
  endif;
  return alternate(fingerprint(f));
end;

function table_backend(f: flow_t): backend_t;
begin
  return f % 2;
end;

-- List queries

function newer(e: entry_t; seq: seq_t): boolean;
begin
  return !e.written | e.write_seq > seq;
end;

function names_slot(e: entry_t; b: bank_t; k: bucket_t; s: slot_t): boolean;
begin
  return e.kind != RENEW & e.bank = b & e.bucket = k & e.slot = s;
end;

function newer_names_slot(b: bank_t; k: bucket_t; s: slot_t; seq: seq_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if names_slot(list[i], b, k, s) & newer(list[i], seq) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function newer_frees(p: pointer_t; seq: seq_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if list[i].kind = CLEAR_FREE & list[i].pointer = p & newer(list[i], seq) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function newer_renews(p: pointer_t; seq: seq_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if list[i].kind = RENEW & list[i].pointer = p & list[i].write_seq > seq then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function view(w: word_t; b: bank_t; k: bucket_t; seq: seq_t): word_t;
var v: word_t;
begin
  v := w;
  for i: list_index do
    if i < list_count then
      if list[i].kind != RENEW & list[i].bank = b & list[i].bucket = k & newer(list[i], seq) then
        v[list[i].slot] := list[i].value;
      endif;
    endif;
  endfor;
  return v;
end;

-- The table as decided: memory with every unwritten entry applied
function decided(b: bank_t; k: bucket_t): word_t;
var v: word_t;
begin
  v := memory[b][k];
  for i: list_index do
    if i < list_count then
      if list[i].kind != RENEW & list[i].bank = b & list[i].bucket = k & !list[i].written then
        v[list[i].slot] := list[i].value;
      endif;
    endif;
  endfor;
  return v;
end;

function older_unwritten(index: list_index): boolean;
begin
  for i: list_index do
    if i < index then
      if list[i].kind != RENEW & !list[i].written & list[i].pointer = list[index].pointer then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The next unwritten entry of the bank after a lent clear, if it sets the clear's slot and can be written
function merge_partner(index: list_index; var partner: list_index): boolean;
var seen: boolean;
begin
  seen := false;
  for i: list_index do
    if !seen & i > index & i < list_count then
      if list[i].kind != RENEW & list[i].bank = list[index].bank & !list[i].written then
        seen := true;
        partner := i;
      endif;
    endif;
  endfor;
  if !seen then
    return false;
  endif;
  return list[partner].kind = SET_INSERT & list[partner].key_done
         & list[partner].bucket = list[index].bucket & list[partner].slot = list[index].slot;
end;

-- An unwritten clear that freed the pointer of the oldest insert still waiting for its key
-- A delete can free the pointer of an insert that is not yet written, so one pointer can have two unwritten inserts.
function clear_before_insert(p: pointer_t): boolean;
var clear_seen: boolean;
begin
  clear_seen := false;
  for i: list_index do
    if i < list_count then
      if !list[i].written & list[i].pointer = p then
        if list[i].kind = CLEAR_FREE then
          clear_seen := true;
        elsif list[i].kind = SET_INSERT then
          if !list[i].key_done then
            return clear_seen;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function bank_holds(p: pointer_t): boolean;
begin
  for b: bank_t do
    for k: bucket_t do
      for s: slot_t do
        if memory[b][k][s].valid then
          if memory[b][k][s].pointer = p then
            return true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

function key_write_pending(p: pointer_t): boolean;
begin
  for i: key_index do
    if i < key_count then
      if key_queue[i].pointer = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function reference_present(f: flow_t): boolean;
begin
  for b: bank_t do
    for s: slot_t do
      if !isundefined(reference[b][bucket_of(f, b)][s]) then
        if reference[b][bucket_of(f, b)][s] = f then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function free_slot(w: word_t): boolean;
begin
  return exists s: slot_t do !w[s].valid endexists;
end;

function lowest_free(w: word_t): slot_t;
begin
  for s: slot_t do
    if !w[s].valid then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

function pool_empty(): boolean;
begin
  return forall p: pointer_t do !free[p] endforall;
end;

function clear_value(): slot_value;
var v: slot_value;
begin
  v.valid := false;
  undefine v.fingerprint;
  undefine v.pointer;
  return v;
end;

-- List and key-queue updates

procedure append(e: entry_t);
begin
  if list_count = LIST_SIZE then
    error "update list overflow";
  endif;
  list[list_count] := e;
  list_count := list_count + 1;
end;

procedure remove_entry(i: list_index);
begin
  for j: list_index do
    if j >= i & j + 1 < list_count then
      list[j] := list[j + 1];
    endif;
  endfor;
  undefine list[list_count - 1];
  list_count := list_count - 1;
end;

procedure queue_key(p: pointer_t; renew: boolean; f: flow_t; backend: backend_t);
var w: key_write;
begin
  if key_count = KEY_QUEUE then
    error "key-store write queue overflow";
  endif;
  undefine w;
  w.pointer := p;
  w.renew := renew;
  if !renew then
    w.flow := f;
    w.backend := backend;
  endif;
  key_queue[key_count] := w;
  key_count := key_count + 1;
end;

function new_entry(kind: kind_t; b: bank_t; k: bucket_t; s: slot_t; value: slot_value; w: word_t): entry_t;
var e: entry_t;
begin
  undefine e;
  e.kind := kind;
  e.bank := b;
  e.bucket := k;
  e.slot := s;
  e.value := value;
  e.word := w;
  e.word[s] := value;
  e.handed := false;
  e.written := false;
  return e;
end;

-- Lookup decision

procedure decide_lookup(l: lookup_t);
var
  present: boolean;
  backend: backend_t;
  pointer: pointer_t;
  hit_bank: bank_t;
  hit_slot: slot_t;
  setter: array [bank_t] of array [slot_t] of entry_t;
  v: array [bank_t] of word_t;
  k: bucket_t;
  e: entry_t;
  value: slot_value;
  p: pointer_t;
  found: boolean;
  room: boolean;
  both_full: boolean;
  new_backend: backend_t;
begin
  present := false;
  undefine backend;
  undefine pointer;
  undefine hit_bank;
  undefine hit_slot;

  -- rule 1: key-store match on the word as read
  for b: bank_t do
    k := bucket_of(l.flow, b);
    for s: slot_t do
      if !present & l.match[b][s].matched then
        if !newer_names_slot(b, k, s, l.seq) & !newer_frees(l.word[b][s].pointer, l.seq) then
          present := true;
          backend := l.match[b][s].backend;
          pointer := l.word[b][s].pointer;
        endif;
      endif;
    endfor;
  endfor;

  -- build the views and remember the entry that set each slot
  for b: bank_t do
    k := bucket_of(l.flow, b);
    v[b] := l.word[b];
    for s: slot_t do
      undefine setter[b][s];
    endfor;
    for i: list_index do
      if i < list_count then
        if list[i].kind != RENEW & list[i].bank = b & list[i].bucket = k & newer(list[i], l.seq) then
          v[b][list[i].slot] := list[i].value;
          setter[b][list[i].slot] := list[i];
        endif;
      endif;
    endfor;
    assert v[b] = decided(b, k) "view differs from the decided table";
  endfor;

  -- rule 2: entries set by insert or relocation
  for b: bank_t do
    for s: slot_t do
      if !present & v[b][s].valid & v[b][s].fingerprint = fingerprint(l.flow) & !isundefined(setter[b][s].kind) then
        if setter[b][s].kind = SET_INSERT & setter[b][s].flow = l.flow then
          present := true;
          backend := setter[b][s].backend;
          pointer := v[b][s].pointer;
        elsif setter[b][s].kind = SET_MOVE & !newer_frees(v[b][s].pointer, l.seq) then
          for b2: bank_t do
            for s2: slot_t do
              if !present & l.match[b2][s2].matched & l.word[b2][s2].pointer = v[b][s].pointer then
                present := true;
                backend := l.match[b2][s2].backend;
                pointer := v[b][s].pointer;
              endif;
            endfor;
          endfor;
        endif;
      endif;
    endfor;
  endfor;

  -- check against the reference
  assert present = reference_present(l.flow) "lookup outcome differs from the reference";

  if present then
    assert backend = reference_backend[l.flow] "hit returns a backend other than the stored one";
    assert owner[pointer] = l.flow "hit on a pointer owned by another flow";
    for b: bank_t do
      for s: slot_t do
        if v[b][s].valid then
          if v[b][s].pointer = pointer then
            hit_bank := b;
            hit_slot := s;
          endif;
        endif;
      endfor;
    endfor;
    if isundefined(hit_slot) then
      error "hit pointer is in no slot of the view";
    endif;

    if l.class = RST then
      -- delete
      k := bucket_of(l.flow, hit_bank);
      e := new_entry(CLEAR_FREE, hit_bank, k, hit_slot, clear_value(), v[hit_bank]);
      e.pointer := pointer;
      if DELETE_HANDOVER then
        e.handed := true;
        free[pointer] := true;
        key[pointer].old := false;
      endif;
      e.lent := false;
      append(e);
      undefine reference[hit_bank][k][hit_slot];
      undefine reference_backend[l.flow];
      undefine owner[pointer];
      aged[pointer] := false;
      occupancy := occupancy - 1;
    elsif l.class = ACK then
      -- renew
      undefine e;
      e.kind := RENEW;
      e.pointer := pointer;
      e.written := true;
      e.write_seq := read_seq;
      append(e);
      queue_key(pointer, true, l.flow, backend);
      aged[pointer] := false;
    endif;
    return;
  endif;

  -- absent
  room := (free_slot(v[0]) | free_slot(v[1])) & occupancy < POINTERS;
  both_full := !free_slot(v[0]) & !free_slot(v[1]);

  if l.class != RST & room then
    if pool_empty() then
      error "insert finds the free-pointer pool empty";
    endif;
    found := false;
    for q: pointer_t do
      if !found & free[q] then
        p := q;
        found := true;
      endif;
    endfor;
    free[p] := false;
    if l.class = SYN then
      new_backend := table_backend(l.flow);
    else
      new_backend := 1 - table_backend(l.flow);
    endif;
    value.valid := true;
    value.fingerprint := fingerprint(l.flow);
    value.pointer := p;
    if free_slot(v[0]) then
      hit_bank := 0;
    else
      hit_bank := 1;
    endif;
    k := bucket_of(l.flow, hit_bank);
    hit_slot := lowest_free(v[hit_bank]);
    e := new_entry(SET_INSERT, hit_bank, k, hit_slot, value, v[hit_bank]);
    e.pointer := p;
    e.flow := l.flow;
    e.backend := new_backend;
    e.key_done := false;
    append(e);
    queue_key(p, false, l.flow, new_backend);
    assert isundefined(reference[hit_bank][k][hit_slot]) "insert into a slot the reference holds";
    reference[hit_bank][k][hit_slot] := l.flow;
    reference_backend[l.flow] := new_backend;
    owner[p] := l.flow;
    aged[p] := false;
    occupancy := occupancy + 1;
    return;
  endif;

  -- relocation start
  if l.class != RST & both_full & occupancy < POINTERS & relocation.state = IDLE then
    relocation.state := READ;
    relocation.slot := SLOTS - 1;
    relocation.victim := v[0][SLOTS - 1];
    relocation.seq0 := l.seq;
    relocation.word0 := l.word[0];
    relocation.target := alternate(v[0][SLOTS - 1].fingerprint);
  endif;
end;

-- Relocation move decision

procedure decide_move();
var
  drop: boolean;
  t: slot_t;
  v0: word_t;
  v1: word_t;
  e: entry_t;
  f: flow_t;
begin
  drop := newer_names_slot(0, 0, relocation.slot, relocation.seq0);
  if !free_slot(relocation.word1) then
    drop := true;
  else
    t := lowest_free(relocation.word1);
    if newer_names_slot(1, relocation.target, t, relocation.seq1) then
      drop := true;
    endif;
  endif;

  if !drop then
    v0 := view(relocation.word0, 0, 0, relocation.seq0);
    v1 := view(relocation.word1, 1, relocation.target, relocation.seq1);
    assert v0 = decided(0, 0) "move view of bank 0 differs from the decided table";
    assert v1 = decided(1, relocation.target) "move view of bank 1 differs from the decided table";
    assert v0[relocation.slot] = relocation.victim "victim changed before its move";
    assert !v1[t].valid "move into a used slot";

    e := new_entry(SET_MOVE, 1, relocation.target, t, relocation.victim, v1);
    e.pointer := relocation.victim.pointer;
    append(e);
    e := new_entry(CLEAR_MOVE, 0, 0, relocation.slot, clear_value(), v0);
    e.pointer := relocation.victim.pointer;
    append(e);

    f := reference[0][0][relocation.slot];
    assert f = owner[relocation.victim.pointer] "reference victim differs";
    assert isundefined(reference[1][relocation.target][t]) "reference target slot in use";
    undefine reference[0][0][relocation.slot];
    reference[1][relocation.target][t] := f;
  endif;

  undefine relocation;
  relocation.state := IDLE;
end;

-- Reclaim decision

procedure next_scrub_slot();
begin
  if scrubber.slot = SLOTS - 1 & ahead.state != IDLE then
    scrubber.bank := ahead.bank;
    scrubber.bucket := ahead.bucket;
    scrubber.seq := ahead.seq;
    scrubber.word := ahead.word;
    scrubber.slot := 0;
    scrubber.state := TIMING;
    undefine ahead;
    ahead.state := IDLE;
  elsif scrubber.slot = SLOTS - 1 then
    undefine scrubber;
    scrubber.state := IDLE;
  else
    scrubber.slot := scrubber.slot + 1;
    scrubber.state := TIMING;
  endif;
end;

procedure decide_reclaim();
var
  p: pointer_t;
  v: word_t;
  e: entry_t;
  s: slot_t;
begin
  s := scrubber.slot;
  p := scrubber.word[s].pointer;
  if !newer_names_slot(scrubber.bank, scrubber.bucket, s, scrubber.seq) & !newer_renews(p, scrubber.seq) then
    v := view(scrubber.word, scrubber.bank, scrubber.bucket, scrubber.seq);
    assert v = decided(scrubber.bank, scrubber.bucket) "reclaim view differs from the decided table";
    assert v[s] = scrubber.word[s] "reclaimed slot changed";
    assert aged[p] "reclaim of an entry that is not expired";
    e := new_entry(CLEAR_FREE, scrubber.bank, scrubber.bucket, s, clear_value(), v);
    e.pointer := p;
    if RECLAIM_HANDOVER then
      e.handed := true;
      free[p] := true;
      key[p].old := false;
    endif;
    append(e);
    assert owner[p] = reference[scrubber.bank][scrubber.bucket][s] "reference slot differs at reclaim";
    undefine reference_backend[owner[p]];
    undefine reference[scrubber.bank][scrubber.bucket][s];
    undefine owner[p];
    aged[p] := false;
    occupancy := occupancy - 1;
  endif;
  next_scrub_slot();
end;

-- Skip empty slots of the scrubbed word
procedure skip_empty();
begin
  while scrubber.state = TIMING & !scrubber.word[scrubber.slot].valid do
    next_scrub_slot();
  end;
end;

-- Retire and renumber

function retained(e: entry_t): boolean;
begin
  if !e.written then
    return true;
  endif;
  if scrubber.state != IDLE then
    if scrubber.seq < e.write_seq then
      return true;
    endif;
  endif;
  if ahead.state != IDLE then
    if ahead.seq < e.write_seq then
      return true;
    endif;
  endif;
  if e.kind = RENEW then
    return false;
  endif;
  for a: age_t do
    if !isundefined(stage[a].flow) then
      if stage[a].seq < e.write_seq then
        return true;
      endif;
    endif;
  endfor;
  if relocation.state != IDLE then
    if relocation.seq0 < e.write_seq then
      return true;
    endif;
    if relocation.state = OFFER then
      if relocation.seq1 < e.write_seq then
        return true;
      endif;
    endif;
  endif;
  return false;
end;

procedure retire();
var i: list_count_t;
begin
  i := 0;
  while i < list_count do
    if retained(list[i]) then
      i := i + 1;
    else
      remove_entry(i);
    endif;
  end;
end;

-- Shift every live sequence number down so that the oldest is 0. Only their order matters, and this keeps the state space finite.
procedure renumber();
var low: seq_t;
begin
  low := read_seq;
  for i: list_index do
    if i < list_count then
      if list[i].written & list[i].write_seq < low then
        low := list[i].write_seq;
      endif;
    endif;
  endfor;
  for a: age_t do
    if !isundefined(stage[a].flow) then
      if stage[a].seq < low then
        low := stage[a].seq;
      endif;
    endif;
  endfor;
  if scrubber.state != IDLE & scrubber.seq < low then
    low := scrubber.seq;
  endif;
  if ahead.state != IDLE & ahead.seq < low then
    low := ahead.seq;
  endif;
  if relocation.state != IDLE & relocation.seq0 < low then
    low := relocation.seq0;
  endif;
  if relocation.state = OFFER & relocation.seq1 < low then
    low := relocation.seq1;
  endif;

  read_seq := read_seq - low;
  for i: list_index do
    if i < list_count then
      if list[i].written then
        list[i].write_seq := list[i].write_seq - low;
      endif;
    endif;
  endfor;
  for a: age_t do
    if !isundefined(stage[a].flow) then
      stage[a].seq := stage[a].seq - low;
    endif;
  endfor;
  if scrubber.state != IDLE then
    scrubber.seq := scrubber.seq - low;
  endif;
  if ahead.state != IDLE then
    ahead.seq := ahead.seq - low;
  endif;
  if relocation.state != IDLE then
    relocation.seq0 := relocation.seq0 - low;
  endif;
  if relocation.state = OFFER then
    relocation.seq1 := relocation.seq1 - low;
  endif;
end;

function lookups_in_flight(): 0..WINDOW+1;
var n: 0..WINDOW+1;
begin
  n := 0;
  for a: age_t do
    if !isundefined(stage[a].flow) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- One clock cycle

procedure cycle(input: 0..FLOWS*3; scrub: 0..2*BUCKETS1; aging: 0..POINTERS; drop: boolean);
var
  now: seq_t;
  any_read: boolean;
  bank_busy: array [bank_t] of boolean;
  port_busy: boolean;
  dropped: boolean;
  frozen: boolean;
  found: boolean;
  lend_now: boolean;
  index: list_index;
  partner: list_index;
  e: entry_t;
  l: lookup_t;
  w: key_write;
  b: bank_t;
  p: pointer_t;
  room: 0..2;
begin
  now := read_seq;
  any_read := false;
  bank_busy[0] := false;
  bank_busy[1] := false;
  frozen := !isundefined(stage[WINDOW].flow) & phase = 1;

  -- write the oldest unwritten entry of each bank
  if phase = 1 then
    for bank: bank_t do
      found := false;
      for i: list_index do
        if !found & i < list_count then
          if list[i].kind != RENEW & list[i].bank = bank & !list[i].written then
            found := true;
            index := i;
          endif;
        endif;
      endfor;
      -- a lookup's clear lends the slot to a scrubber read of its bank, once
      lend_now := false;
      if found then
        e := list[index];
        if LEND_SLOT & !isundefined(e.lent) & scrub > 0 then
          if !e.lent & (scrub - 1) / BUCKETS1 = bank & (scrubber.state = IDLE | READ_AHEAD & ahead.state = IDLE) then
            list[index].lent := true;
            lend_now := true;
          endif;
        endif;
      endif;
      if found & !lend_now then
        e := list[index];
        if (e.kind != SET_INSERT | e.key_done) & (e.kind != CLEAR_FREE | !FREE_AFTER_OLDER | !older_unwritten(index)) then
          memory[bank][e.bucket] := e.word;
          -- a clear that lent its slot goes with the next entry that sets the slot
          if MERGE_WRITE & !isundefined(e.lent) then
            if e.lent & merge_partner(index, partner) then
              memory[bank][e.bucket] := list[partner].word;
              list[partner].written := true;
              list[partner].write_seq := now;
              undefine list[partner].word;
              undefine list[partner].key_done;
              undefine list[partner].handed;
            endif;
          endif;
          list[index].written := true;
          list[index].write_seq := now;
          undefine list[index].word;
          undefine list[index].key_done;
          undefine list[index].handed;
          undefine list[index].lent;
          if e.kind = CLEAR_FREE & !e.handed then
            free[e.pointer] := true;
            key[e.pointer].old := false;
          endif;
          bank_busy[bank] := true;
        endif;
      endif;
    endfor;
  endif;

  -- key-store port: lookup read, then writes, then scrubber
  port_busy := false;
  if phase = 1 & !frozen & !isundefined(stage[KEY_AGE].flow) then
    port_busy := true;
    for bank: bank_t do
      for s: slot_t do
        if stage[KEY_AGE].word[bank][s].valid & stage[KEY_AGE].word[bank][s].fingerprint = fingerprint(stage[KEY_AGE].flow) then
          p := stage[KEY_AGE].word[bank][s].pointer;
          if !isundefined(key[p].flow) then
            if key[p].flow = stage[KEY_AGE].flow then
              stage[KEY_AGE].match[bank][s].matched := true;
              stage[KEY_AGE].match[bank][s].backend := key[p].backend;
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  -- An insert that took a handed-over pointer writes its key only after the freeing clear.
  if !port_busy & key_count > 0 & WRITE_AFTER_CLEAR & !key_queue[0].renew & clear_before_insert(key_queue[0].pointer) then
    port_busy := true;
  endif;
  -- A dropped renewal leaves the stored time, so the entry is expired again if
  -- its time is old
  dropped := !port_busy & drop & key_count > 0 & scrubber.state = TIMING;
  if dropped then
    w := key_queue[0];
    if !w.renew then
      error "an insert's key write given to the scrubber";
    endif;
    for i: key_index do
      if i + 1 < key_count then
        key_queue[i] := key_queue[i + 1];
      endif;
    endfor;
    undefine key_queue[key_count - 1];
    key_count := key_count - 1;
    if !isundefined(owner[w.pointer]) & !isundefined(key[w.pointer].flow) & !key_write_pending(w.pointer) then
      aged[w.pointer] := key[w.pointer].old;
    endif;
  endif;
  if !port_busy & !dropped & key_count > 0 then
    port_busy := true;
    w := key_queue[0];
    if !w.renew & bank_holds(w.pointer) then
      error "key written for a pointer that a bank slot still holds";
    endif;
    if w.renew then
      if !isundefined(key[w.pointer].flow) then
        key[w.pointer].old := false;
      endif;
    else
      key[w.pointer].flow := w.flow;
      key[w.pointer].backend := w.backend;
      key[w.pointer].old := false;
      found := false;
      for i: list_index do
        if !found & i < list_count then
          if list[i].kind = SET_INSERT & list[i].pointer = w.pointer & !list[i].written then
            if !list[i].key_done then
              list[i].key_done := true;
              found := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
    for i: key_index do
      if i + 1 < key_count then
        key_queue[i] := key_queue[i + 1];
      endif;
    endfor;
    undefine key_queue[key_count - 1];
    key_count := key_count - 1;
  endif;
  if !port_busy & scrubber.state = TIMING then
    port_busy := true;
    p := scrubber.word[scrubber.slot].pointer;
    if isundefined(key[p].flow) then
      next_scrub_slot();
    elsif key[p].old then
      scrubber.state := OFFER;
    else
      next_scrub_slot();
    endif;
  endif;

  -- decision stage
  if phase = 0 & !isundefined(stage[WINDOW].flow) then
    if !LIST_CREDITS & list_count = LIST_SIZE then
      frozen := true;
    elsif POOL_WAIT & pool_empty() & stage[WINDOW].class != RST & occupancy < POINTERS
        & !reference_present(stage[WINDOW].flow)
        & (free_slot(decided(0, 0)) | free_slot(decided(1, bucket_of(stage[WINDOW].flow, 1)))) then
      frozen := true;
    else
      decide_lookup(stage[WINDOW]);
      undefine stage[WINDOW];
    endif;
  elsif phase = 1 then
    if LIST_CREDITS then
      room := 0;
      if list_count + lookups_in_flight() + 2 <= LIST_SIZE then
        room := 2;
      elsif list_count + lookups_in_flight() + 1 <= LIST_SIZE then
        room := 1;
      endif;
    elsif list_count + 2 <= LIST_SIZE then
      room := 2;
    elsif list_count + 1 <= LIST_SIZE then
      room := 1;
    else
      room := 0;
    endif;

    -- Drop a move or reclaim that finds no room, because its own read may hold the entries that fill the list.
    if relocation.state = OFFER then
      if room = 2 then
        decide_move();
      elsif LIST_CREDITS then
        undefine relocation;
        relocation.state := IDLE;
      endif;
    elsif scrubber.state = OFFER then
      if room >= 1 then
        decide_reclaim();
      elsif LIST_CREDITS then
        next_scrub_slot();
      endif;
    endif;
  endif;

  -- bucket reads
  if phase = 0 & !frozen & input > 0 & lookups_in_flight() < MAX_IN_FLIGHT
      & (!LIST_CREDITS | list_count + lookups_in_flight() < LIST_SIZE) then
    undefine l;
    l.flow := (input - 1) / 3;
    switch (input - 1) % 3
      case 0: l.class := SYN;
      case 1: l.class := ACK;
      else l.class := RST;
    endswitch;
    l.seq := now;
    for bank: bank_t do
      l.word[bank] := memory[bank][bucket_of(l.flow, bank)];
      for s: slot_t do
        l.match[bank][s].matched := false;
      endfor;
    endfor;
    stage[0] := l;
    any_read := true;
  endif;
  if phase = 1 & relocation.state = READ & !bank_busy[1] then
    relocation.seq1 := now;
    relocation.word1 := memory[1][relocation.target];
    relocation.state := OFFER;
    bank_busy[1] := true;
    any_read := true;
  endif;
  if phase = 1 & scrub > 0 & scrubber.state = IDLE then
    b := (scrub - 1) / BUCKETS1;
    if !bank_busy[b] then
      scrubber.bank := b;
      scrubber.bucket := (scrub - 1) % BUCKETS1;
      scrubber.seq := now;
      scrubber.word := memory[b][scrubber.bucket];
      scrubber.slot := 0;
      scrubber.state := TIMING;
      bank_busy[b] := true;
      any_read := true;
    endif;
  elsif phase = 1 & scrub > 0 & READ_AHEAD & ahead.state = IDLE then
    b := (scrub - 1) / BUCKETS1;
    if !bank_busy[b] then
      ahead.bank := b;
      ahead.bucket := (scrub - 1) % BUCKETS1;
      ahead.seq := now;
      ahead.word := memory[b][ahead.bucket];
      ahead.state := TIMING;
      bank_busy[b] := true;
      any_read := true;
    endif;
  endif;
  skip_empty();

  -- aging
  if aging > 0 then
    p := aging - 1;
    if !free[p] & !isundefined(key[p].flow) & !isundefined(owner[p]) & !key_write_pending(p) then
      key[p].old := true;
      aged[p] := true;
    endif;
  endif;

  -- advance the lookup pipeline
  if !frozen then
    for a: age_t do
      if WINDOW - a > 0 then
        stage[WINDOW - a] := stage[WINDOW - a - 1];
      endif;
    endfor;
    undefine stage[0];
    stall_count := 0;
  else
    if stall_count = STALL_LIMIT then
      error "decision stage stalled past the limit";
    endif;
    stall_count := stall_count + 1;
  endif;

  if any_read then
    if read_seq = MAX_SEQ then
      error "sequence range too small";
    endif;
    read_seq := read_seq + 1;
  endif;
  retire();
  renumber();
  phase := 1 - phase;
end;

-- Inputs: lookup (flow and class) in even cycles, scrubber read in odd cycles, aging of one pointer,
-- a renewal that gives its key-store cycle to the scrubber
ruleset input: 0..FLOWS*3; scrub: 0..2*BUCKETS1; aging: 0..POINTERS; drop: boolean do
  rule "cycle"
    (input = 0 | (input - 1) / 3 = FLOWS - 1 | (input - 1) % 3 = 0 | (input - 1) % 3 = 2 & OTHER_FLOWS_DELETE)
    & (scrub = 0 | (scrub - 1) / BUCKETS1 = 1 | (scrub - 1) % BUCKETS1 = 0)
    & (phase = 0 | input = 0) & (phase = 1 | scrub = 0) & (phase = 1 | aging = 0)
    & (scrub = 0 | SCRUBBER & (scrubber.state = IDLE | READ_AHEAD & ahead.state = IDLE))
    & (aging = 0 | scrubber.state = TIMING)
    & (!drop | DROP_RENEWAL & key_count > 0 & scrubber.state = TIMING & key_queue[0].renew)
  ==>
  begin
    cycle(input, scrub, aging, drop);
  endrule;
endruleset;

startstate
begin
  phase := 0;
  read_seq := 0;
  for b: bank_t do
    for k: bucket_t do
      for s: slot_t do
        memory[b][k][s] := clear_value();
        undefine reference[b][k][s];
      endfor;
    endfor;
  endfor;
  for p: pointer_t do
    undefine key[p];
    free[p] := true;
    undefine owner[p];
    aged[p] := false;
  endfor;
  for f: flow_t do
    undefine reference_backend[f];
  endfor;
  occupancy := 0;
  undefine list;
  list_count := 0;
  undefine key_queue;
  key_count := 0;
  undefine stage;
  stall_count := 0;
  undefine relocation;
  relocation.state := IDLE;
  undefine scrubber;
  scrubber.state := IDLE;
  undefine ahead;
  ahead.state := IDLE;
end;

-- Properties

function ownership_holds(): boolean;
var
  count: array [pointer_t] of 0..2*BUCKETS1*SLOTS+LIST_SIZE+1;
  w: word_t;
begin
  for p: pointer_t do
    if free[p] then
      count[p] := 1;
    else
      count[p] := 0;
    endif;
  endfor;
  for b: bank_t do
    for k: bucket_t do
      w := decided(b, k);
      for s: slot_t do
        if w[s].valid then
          count[w[s].pointer] := count[w[s].pointer] + 1;
        endif;
      endfor;
    endfor;
  endfor;
  for i: list_index do
    if i < list_count then
      if list[i].kind = CLEAR_FREE & !list[i].written then
        if !list[i].handed then
          count[list[i].pointer] := count[list[i].pointer] + 1;
        endif;
      endif;
    endif;
  endfor;
  return forall p: pointer_t do count[p] = 1 endforall;
end;

function table_matches_reference(): boolean;
var w: word_t;
begin
  for b: bank_t do
    for k: bucket_t do
      w := decided(b, k);
      for s: slot_t do
        if w[s].valid != !isundefined(reference[b][k][s]) then
          return false;
        endif;
        if w[s].valid then
          if isundefined(owner[w[s].pointer]) then
            return false;
          endif;
          if owner[w[s].pointer] != reference[b][k][s] | w[s].fingerprint != fingerprint(reference[b][k][s]) then
            return false;
          endif;
          if b = 1 & k != alternate(w[s].fingerprint) then
            return false;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function no_flow_twice(): boolean;
var count: 0..2*BUCKETS1*SLOTS;
begin
  for f: flow_t do
    count := 0;
    for b: bank_t do
      for k: bucket_t do
        for s: slot_t do
          if !isundefined(reference[b][k][s]) then
            if reference[b][k][s] = f then
              count := count + 1;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
    if count > 1 then
      return false;
    endif;
  endfor;
  return true;
end;

-- A handed-over pointer is free while a clear of its slot is unwritten: its own clear, or the clear of a move that came before a delete
function clear_names(b: bank_t; k: bucket_t; s: slot_t; p: pointer_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if names_slot(list[i], b, k, s) & (list[i].kind = CLEAR_FREE | list[i].kind = CLEAR_MOVE) & !list[i].written & list[i].pointer = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function memory_holds_no_free_pointer(): boolean;
begin
  for b: bank_t do
    for k: bucket_t do
      for s: slot_t do
        if memory[b][k][s].valid then
          if free[memory[b][k][s].pointer] & !clear_names(b, k, s, memory[b][k][s].pointer) then
            return false;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function key_store_holds_entries(): boolean;
begin
  for p: pointer_t do
    if !isundefined(owner[p]) & !key_write_pending(p) then
      if isundefined(key[p].flow) then
        return false;
      endif;
      if key[p].flow != owner[p] | key[p].backend != reference_backend[owner[p]] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function occupancy_counts(): boolean;
var count: 0..POINTERS;
begin
  count := 0;
  for p: pointer_t do
    if !isundefined(owner[p]) then
      count := count + 1;
    endif;
  endfor;
  return count = occupancy;
end;

function drained(): boolean;
begin
  return list_count = 0 & key_count = 0 & lookups_in_flight() = 0
    & relocation.state = IDLE & scrubber.state = IDLE & ahead.state = IDLE;
end;

invariant "ownership" ownership_holds();
invariant "decided table equals the reference" table_matches_reference();
invariant "no flow present twice" no_flow_twice();
invariant "no free pointer in a bucket" memory_holds_no_free_pointer();
invariant "key store holds every entry" key_store_holds_entries();
invariant "occupancy" occupancy_counts();
liveness "pipeline drains" drained();
