-- Table update messages

const
  FLOWS: 2;
  POINTERS: 2;
  SLOTS: 2;
  BUCKETS1: 1;
  SPLIT_FINGERPRINT: false;
  SCRUBBER: true;
  OTHER_FLOWS_DELETE: true;
  LIST_SIZE: 3;
  CHANNEL: 3;
  MAX_SEQ: 12;
  -- Set a rule below to false to see its counterexample.
  POOL_WAIT: true;
  DROP_WITHOUT_ROOM: true;
  FREE_AFTER_OLDER: true;
  -- The scrubber reads the next bucket while it still offers from the last.
  READ_AHEAD: true;
  -- A reclaim or a delete hands its pointer to the free list when it is decided.
  RECLAIM_HANDOVER: true;
  DELETE_HANDOVER: true;
  WRITE_AFTER_CLEAR: true;
  -- A renewal can give its key-store turn to a time read behind it and is
  -- then not written.
  DROP_RENEWAL: true;
  -- A lookup's clear may be written together with the next entry of its
  -- bank that sets the same slot, as when it lent its slot to the scrubber.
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
  list_index: 0..LIST_SIZE-1;
  list_count_t: 0..LIST_SIZE;
  channel_index: 0..CHANNEL-1;
  channel_count_t: 0..CHANNEL;
  class_t: enum { SYN, ACK, RST };
  kind_t: enum { SET_INSERT, SET_MOVE, CLEAR_MOVE, CLEAR_FREE, RENEW };
  unit_state: enum { IDLE, READ, TIMING, WAIT_TIME, OFFER };
  message_t: enum { KEY_INSERT, KEY_RENEW, TIME_READ, KEY_DONE, TIME, POINTER_RETURN };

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
    key_done: boolean;
    handed: boolean;
    lent: boolean;
    written: boolean;
    write_seq: seq_t;
  end;

  message: record
    kind: message_t;
    pointer: pointer_t;
    flow: flow_t;
    backend: backend_t;
    old: boolean;
  end;

  channel_t: record
    count: channel_count_t;
    queue: array [channel_index] of message;
  end;

  key_word: record
    flow: flow_t;
    backend: backend_t;
    old: boolean;
  end;

var
  read_seq: seq_t;
  memory: array [bank_t] of array [bucket_t] of word_t;
  key: array [pointer_t] of key_word;
  free: array [pointer_t] of boolean;
  occupancy: 0..POINTERS;
  list: array [list_index] of entry_t;
  list_count: list_count_t;
  move_pending: boolean;

  -- channels, one per receiver
  to_key_store: channel_t;
  to_writer: channel_t;
  to_free_list: channel_t;
  to_scrubber: channel_t;

  reclaim_offer: boolean;
  reclaim_done: boolean;
  move_start: boolean;
  move_offer: boolean;
  move_done: boolean;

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

-- Channels

procedure send(var c: channel_t; m: message);
begin
  if c.count = CHANNEL then
    error "channel overflow";
  endif;
  c.queue[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: channel_index do
    if i + 1 < c.count then
      c.queue[i] := c.queue[i + 1];
    endif;
  endfor;
  undefine c.queue[c.count - 1];
  c.count := c.count - 1;
end;

function note(kind: message_t; p: pointer_t): message;
var m: message;
begin
  undefine m;
  m.kind := kind;
  m.pointer := p;
  return m;
end;

-- List queries

function newer(e: entry_t; seq: seq_t): boolean;
begin
  return !e.written | e.write_seq > seq;
end;

function newer_names_slot(b: bank_t; k: bucket_t; s: slot_t; seq: seq_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if list[i].kind != RENEW & list[i].bank = b & list[i].bucket = k & list[i].slot = s & newer(list[i], seq) then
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

-- The next unwritten entry of the bank after a lookup's clear, if it sets the clear's slot and can be written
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
  for i: channel_index do
    if i < to_key_store.count then
      if to_key_store.queue[i].kind != TIME_READ & to_key_store.queue[i].pointer = p then
        return true;
      endif;
    endif;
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

function find(f: flow_t; var b: bank_t; var s: slot_t): boolean;
var w: word_t;
begin
  for bank: bank_t do
    w := decided(bank, bucket_of(f, bank));
    for slot: slot_t do
      if w[slot].valid then
        if owner[w[slot].pointer] = f then
          b := bank;
          s := slot;
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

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

-- Retire and renumber after every step. Only the order of live sequence numbers matters, so the oldest is shifted to 0.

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
  if relocation.state != IDLE | move_start then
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

procedure settle();
var
  i: list_count_t;
  low: seq_t;
begin
  i := 0;
  while i < list_count do
    if retained(list[i]) then
      i := i + 1;
    else
      remove_entry(i);
    endif;
  end;

  low := read_seq;
  for j: list_index do
    if j < list_count then
      if list[j].written & list[j].write_seq < low then
        low := list[j].write_seq;
      endif;
    endif;
  endfor;
  if scrubber.state != IDLE & scrubber.seq < low then
    low := scrubber.seq;
  endif;
  if ahead.state != IDLE & ahead.seq < low then
    low := ahead.seq;
  endif;
  if (relocation.state != IDLE | move_start) & relocation.seq0 < low then
    low := relocation.seq0;
  endif;
  if relocation.state = OFFER & relocation.seq1 < low then
    low := relocation.seq1;
  endif;
  read_seq := read_seq - low;
  for j: list_index do
    if j < list_count then
      if list[j].written then
        list[j].write_seq := list[j].write_seq - low;
      endif;
    endif;
  endfor;
  if scrubber.state != IDLE then
    scrubber.seq := scrubber.seq - low;
  endif;
  if ahead.state != IDLE then
    ahead.seq := ahead.seq - low;
  endif;
  if relocation.state != IDLE | move_start then
    relocation.seq0 := relocation.seq0 - low;
  endif;
  if relocation.state = OFFER then
    relocation.seq1 := relocation.seq1 - low;
  endif;
end;

procedure next_read();
begin
  if read_seq = MAX_SEQ then
    error "sequence range too small";
  endif;
  read_seq := read_seq + 1;
end;

-- Go on with the bucket read ahead, if any, once the last slot is done
procedure take_ahead();
begin
  if ahead.state != IDLE then
    scrubber.bank := ahead.bank;
    scrubber.bucket := ahead.bucket;
    scrubber.seq := ahead.seq;
    scrubber.word := ahead.word;
    scrubber.slot := 0;
    scrubber.state := TIMING;
    undefine ahead;
    ahead.state := IDLE;
  else
    undefine scrubber;
    scrubber.state := IDLE;
  endif;
end;

procedure next_scrub_slot();
begin
  if scrubber.slot = SLOTS - 1 then
    take_ahead();
  else
    scrubber.slot := scrubber.slot + 1;
    scrubber.state := TIMING;
  endif;
  while scrubber.state = TIMING & !scrubber.word[scrubber.slot].valid do
    if scrubber.slot = SLOTS - 1 then
      take_ahead();
    else
      scrubber.slot := scrubber.slot + 1;
    endif;
  end;
end;

-- Decision stage: a lookup, decided on the table as decided so far

ruleset f: flow_t; class: class_t do
  rule "lookup"
    list_count < LIST_SIZE & to_key_store.count < CHANNEL & (class != ACK | f = FLOWS - 1)
    & (class != RST | f = FLOWS - 1 | OTHER_FLOWS_DELETE)
  ==>
  var
    b: bank_t;
    s: slot_t;
    k: bucket_t;
    p: pointer_t;
    e: entry_t;
    m: message;
    value: slot_value;
    v0: word_t;
    v1: word_t;
    found: boolean;
    new_backend: backend_t;
  begin
    v0 := decided(0, 0);
    v1 := decided(1, bucket_of(f, 1));
    if find(f, b, s) then
      if b = 0 then
        p := v0[s].pointer;
      else
        p := v1[s].pointer;
      endif;
      if class = RST then
        k := bucket_of(f, b);
        e := new_entry(CLEAR_FREE, b, k, s, clear_value(), decided(b, k));
        e.pointer := p;
        if DELETE_HANDOVER then
          e.handed := true;
          send(to_free_list, note(POINTER_RETURN, p));
        endif;
        e.lent := false;
        append(e);
        undefine reference[b][k][s];
        undefine reference_backend[f];
        undefine owner[p];
        aged[p] := false;
        occupancy := occupancy - 1;
      elsif class = ACK then
        undefine e;
        e.kind := RENEW;
        e.pointer := p;
        e.written := true;
        e.write_seq := read_seq;
        append(e);
        send(to_key_store, note(KEY_RENEW, p));
        aged[p] := false;
      endif;
    elsif class != RST & (free_slot(v0) | free_slot(v1)) & occupancy < POINTERS then
      if pool_empty() then
        if POOL_WAIT then
          return;
        endif;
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
      if class = SYN then
        new_backend := table_backend(f);
      else
        new_backend := 1 - table_backend(f);
      endif;
      if free_slot(v0) then
        b := 0;
      else
        b := 1;
      endif;
      k := bucket_of(f, b);
      s := lowest_free(decided(b, k));
      value.valid := true;
      value.fingerprint := fingerprint(f);
      value.pointer := p;
      e := new_entry(SET_INSERT, b, k, s, value, decided(b, k));
      e.pointer := p;
      e.key_done := false;
      append(e);
      m := note(KEY_INSERT, p);
      m.flow := f;
      m.backend := new_backend;
      send(to_key_store, m);
      reference[b][k][s] := f;
      reference_backend[f] := new_backend;
      owner[p] := f;
      aged[p] := false;
      occupancy := occupancy + 1;
    elsif class != RST & !free_slot(v0) & !free_slot(v1) & occupancy < POINTERS & !move_pending then
      move_pending := true;
      if move_start then
        error "relocation start while one is unread";
      endif;
      move_start := true;
      relocation.slot := SLOTS - 1;
      relocation.victim := v0[SLOTS - 1];
      relocation.seq0 := read_seq;
      relocation.word0 := memory[0][0];
      relocation.target := alternate(v0[SLOTS - 1].fingerprint);
      next_read();
    endif;
    settle();
  endrule;
endruleset;

-- Decision stage: a reclaim offer

rule "decide reclaim"
  reclaim_offer & (DROP_WITHOUT_ROOM | list_count < LIST_SIZE)
==>
var
  p: pointer_t;
  s: slot_t;
  v: word_t;
  e: entry_t;
begin
  reclaim_offer := false;
  s := scrubber.slot;
  p := scrubber.word[s].pointer;
  if list_count < LIST_SIZE & !newer_names_slot(scrubber.bank, scrubber.bucket, s, scrubber.seq) & !newer_renews(p, scrubber.seq) then
    v := view(scrubber.word, scrubber.bank, scrubber.bucket, scrubber.seq);
    assert v = decided(scrubber.bank, scrubber.bucket) "reclaim view differs from the decided table";
    assert aged[p] "reclaim of an entry that is not expired";
    e := new_entry(CLEAR_FREE, scrubber.bank, scrubber.bucket, s, clear_value(), v);
    e.pointer := p;
    if RECLAIM_HANDOVER then
      e.handed := true;
      send(to_free_list, note(POINTER_RETURN, p));
    endif;
    append(e);
    undefine reference_backend[owner[p]];
    undefine reference[scrubber.bank][scrubber.bucket][s];
    undefine owner[p];
    aged[p] := false;
    occupancy := occupancy - 1;
  endif;
  if reclaim_done then
    error "reclaim answer while one is unread";
  endif;
  reclaim_done := true;
  settle();
endrule;

-- Decision stage: a relocation offer

rule "decide move"
  move_offer & (DROP_WITHOUT_ROOM | list_count + 2 <= LIST_SIZE)
==>
var
  drop: boolean;
  t: slot_t;
  v0: word_t;
  v1: word_t;
  e: entry_t;
  f: flow_t;
begin
  move_offer := false;
  drop := list_count + 2 > LIST_SIZE | newer_names_slot(0, 0, relocation.slot, relocation.seq0);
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
    e := new_entry(SET_MOVE, 1, relocation.target, t, relocation.victim, v1);
    e.pointer := relocation.victim.pointer;
    append(e);
    e := new_entry(CLEAR_MOVE, 0, 0, relocation.slot, clear_value(), v0);
    e.pointer := relocation.victim.pointer;
    append(e);
    f := reference[0][0][relocation.slot];
    undefine reference[0][0][relocation.slot];
    reference[1][relocation.target][t] := f;
  endif;
  if move_done then
    error "move answer while one is unread";
  endif;
  move_done := true;
  settle();
endrule;

-- Key store: one message at a time, in arrival order

-- An insert that took a handed-over pointer writes its key only after the freeing clear.
rule "key store"
  to_key_store.count > 0
  & !(WRITE_AFTER_CLEAR & to_key_store.queue[0].kind = KEY_INSERT & clear_before_insert(to_key_store.queue[0].pointer))
==>
var m: message;
begin
  m := to_key_store.queue[0];
  pop(to_key_store);
  switch m.kind
    case KEY_INSERT:
      if bank_holds(m.pointer) then
        error "key written for a pointer that a bank slot still holds";
      endif;
      key[m.pointer].flow := m.flow;
      key[m.pointer].backend := m.backend;
      key[m.pointer].old := false;
      send(to_writer, note(KEY_DONE, m.pointer));
    case KEY_RENEW:
      if isundefined(key[m.pointer].flow) then
        error "renew of a key that was never written";
      endif;
      key[m.pointer].old := false;
    case TIME_READ:
      m.kind := TIME;
      if isundefined(key[m.pointer].flow) then
        m.old := false;
      else
        m.old := key[m.pointer].old;
      endif;
      send(to_scrubber, m);
    else
      error "key store got an unexpected message";
  endswitch;
  settle();
endrule;

-- The stored time stands after a dropped renewal, so the entry is expired
-- again if its time is old
rule "key store drops a renewal"
  DROP_RENEWAL & to_key_store.count > 1 & to_key_store.queue[0].kind = KEY_RENEW
  & exists i: channel_index do i > 0 & i < to_key_store.count & to_key_store.queue[i].kind = TIME_READ endexists
==>
var p: pointer_t;
begin
  p := to_key_store.queue[0].pointer;
  pop(to_key_store);
  if !isundefined(owner[p]) & !isundefined(key[p].flow) & !key_write_pending(p) then
    aged[p] := key[p].old;
  endif;
  settle();
endrule;

-- Bucket writer: key-store acknowledgements

rule "writer takes key done"
  to_writer.count > 0
==>
var
  m: message;
  found: boolean;
begin
  m := to_writer.queue[0];
  pop(to_writer);
  if m.kind != KEY_DONE then
    error "writer got an unexpected message";
  endif;
  found := false;
  for i: list_index do
    if !found & i < list_count then
      if list[i].kind = SET_INSERT & !list[i].written & list[i].pointer = m.pointer then
        if !list[i].key_done then
          list[i].key_done := true;
          found := true;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    error "key done for no waiting insert";
  endif;
  settle();
endrule;

-- Bucket writer: the oldest unwritten entry of a bank

ruleset bank: bank_t; merged: boolean do
  rule "bucket write"
    (!merged | MERGE_WRITE)
    & exists i: list_index do
      i < list_count & list[i].kind != RENEW & list[i].bank = bank & !list[i].written
    endexists
  ==>
  var
    found: boolean;
    index: list_index;
    partner: list_index;
  begin
    found := false;
    for i: list_index do
      if !found & i < list_count then
        if list[i].kind != RENEW & list[i].bank = bank & !list[i].written then
          found := true;
          index := i;
        endif;
      endif;
    endfor;
    if list[index].kind = SET_INSERT & !list[index].key_done then
      return;
    endif;

    -- Hold a freeing clear until every older entry of its pointer is written, because a relocation's clear may still hold the pointer in the other bank.
    if FREE_AFTER_OLDER & list[index].kind = CLEAR_FREE & older_unwritten(index) then
      return;
    endif;
    -- a lookup's clear may go with the next entry that sets its slot
    if merged then
      if isundefined(list[index].lent) then
        return;
      endif;
      if !merge_partner(index, partner) then
        return;
      endif;
      memory[bank][list[index].bucket] := list[partner].word;
      list[partner].written := true;
      list[partner].write_seq := read_seq;
      undefine list[partner].word;
      undefine list[partner].key_done;
      undefine list[partner].handed;
    else
      memory[bank][list[index].bucket] := list[index].word;
    endif;
    list[index].written := true;
    list[index].write_seq := read_seq;
    undefine list[index].word;
    undefine list[index].key_done;
    undefine list[index].lent;
    if list[index].kind = CLEAR_FREE & !list[index].handed then
      send(to_free_list, note(POINTER_RETURN, list[index].pointer));
    endif;
    undefine list[index].handed;
    settle();
  endrule;
endruleset;

-- Free list

rule "free list"
  to_free_list.count > 0
==>
var m: message;
begin
  m := to_free_list.queue[0];
  pop(to_free_list);
  if m.kind != POINTER_RETURN then
    error "free list got an unexpected message";
  endif;
  if free[m.pointer] then
    error "pointer returned twice";
  endif;
  free[m.pointer] := true;
  key[m.pointer].old := false;
  settle();
endrule;

-- Scrubber

ruleset bank: bank_t; k: bucket_t do
  rule "scrubber reads a bucket"
    SCRUBBER & scrubber.state = IDLE & (bank = 1 | k = 0)
  ==>
  begin
    scrubber.bank := bank;
    scrubber.bucket := k;
    scrubber.seq := read_seq;
    scrubber.word := memory[bank][k];
    scrubber.slot := 0;
    scrubber.state := TIMING;
    next_read();
    if !scrubber.word[0].valid then
      scrubber.slot := 0;
      scrubber.state := TIMING;
      while scrubber.state = TIMING & !scrubber.word[scrubber.slot].valid do
        if scrubber.slot = SLOTS - 1 then
          undefine scrubber;
          scrubber.state := IDLE;
        else
          scrubber.slot := scrubber.slot + 1;
        endif;
      end;
    endif;
    settle();
  endrule;
endruleset;

ruleset bank: bank_t; k: bucket_t do
  rule "scrubber reads ahead"
    READ_AHEAD & SCRUBBER & scrubber.state != IDLE & ahead.state = IDLE & (bank = 1 | k = 0)
  ==>
  begin
    ahead.bank := bank;
    ahead.bucket := k;
    ahead.seq := read_seq;
    ahead.word := memory[bank][k];
    ahead.state := TIMING;
    next_read();
    settle();
  endrule;
endruleset;

rule "scrubber asks for a time"
  scrubber.state = TIMING & to_key_store.count < CHANNEL
==>
begin
  send(to_key_store, note(TIME_READ, scrubber.word[scrubber.slot].pointer));
  scrubber.state := WAIT_TIME;
  settle();
endrule;

rule "scrubber takes a message"
  to_scrubber.count > 0
==>
var m: message;
begin
  m := to_scrubber.queue[0];
  pop(to_scrubber);
  if m.kind != TIME | scrubber.state != WAIT_TIME then
    error "scrubber got an unexpected message";
  endif;
  if m.old then
    if reclaim_offer then
      error "reclaim offer while one is unread";
    endif;
    reclaim_offer := true;
    scrubber.state := OFFER;
  else
    next_scrub_slot();
  endif;
  settle();
endrule;

rule "scrubber takes a reclaim answer"
  reclaim_done
==>
begin
  reclaim_done := false;
  if scrubber.state != OFFER then
    error "reclaim answer in the wrong scrubber state";
  endif;
  next_scrub_slot();
  settle();
endrule;

-- Relocation engine

rule "relocation takes a start"
  move_start
==>
begin
  move_start := false;
  if relocation.state != IDLE then
    error "relocation start while one is pending";
  endif;
  relocation.state := READ;
  settle();
endrule;

rule "relocation reads the other bucket"
  relocation.state = READ
==>
begin
  relocation.seq1 := read_seq;
  relocation.word1 := memory[1][relocation.target];
  relocation.state := OFFER;
  next_read();
  if move_offer then
    error "move offer while one is unread";
  endif;
  move_offer := true;
  settle();
endrule;

rule "relocation takes an answer"
  move_done
==>
begin
  move_done := false;
  if relocation.state != OFFER then
    error "move answer in the wrong relocation state";
  endif;
  move_pending := false;
  undefine relocation;
  relocation.state := IDLE;
  settle();
endrule;

-- Aging of one entry while the scrubber walks

ruleset p: pointer_t do
  rule "entry ages"
    scrubber.state != IDLE & !isundefined(owner[p]) & !isundefined(key[p].flow) & !key_write_pending(p) & !aged[p]
  ==>
  begin
    key[p].old := true;
    aged[p] := true;
  endrule;
endruleset;

startstate
begin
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
  undefine reference_backend;
  occupancy := 0;
  undefine list;
  list_count := 0;
  move_pending := false;
  undefine to_key_store;
  to_key_store.count := 0;
  undefine to_writer;
  to_writer.count := 0;
  undefine to_free_list;
  to_free_list.count := 0;
  undefine to_scrubber;
  to_scrubber.count := 0;
  reclaim_offer := false;
  reclaim_done := false;
  move_start := false;
  move_offer := false;
  move_done := false;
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
  count: 0..2*BUCKETS1*SLOTS+LIST_SIZE+CHANNEL+1;
  w: word_t;
begin
  for p: pointer_t do
    count := 0;
    if free[p] then
      count := count + 1;
    endif;
    for b: bank_t do
      for k: bucket_t do
        w := decided(b, k);
        for s: slot_t do
          if w[s].valid then
            if w[s].pointer = p then
              count := count + 1;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
    for i: list_index do
      if i < list_count then
        if list[i].kind = CLEAR_FREE & !list[i].written & list[i].pointer = p then
          if !list[i].handed then
            count := count + 1;
          endif;
        endif;
      endif;
    endfor;
    for i: channel_index do
      if i < to_free_list.count then
        if to_free_list.queue[i].pointer = p then
          count := count + 1;
        endif;
      endif;
    endfor;
    if count != 1 then
      return false;
    endif;
  endfor;
  return true;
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

-- A handed-over pointer can be free while a clear of its slot is unwritten: its own clear, or the clear of a move that came before a delete
function clear_names(b: bank_t; k: bucket_t; s: slot_t; p: pointer_t): boolean;
begin
  for i: list_index do
    if i < list_count then
      if (list[i].kind = CLEAR_FREE | list[i].kind = CLEAR_MOVE) & list[i].bank = b & list[i].bucket = k & list[i].slot = s
          & !list[i].written & list[i].pointer = p then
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

function drained(): boolean;
begin
  return list_count = 0 & to_key_store.count = 0 & to_writer.count = 0 & to_free_list.count = 0
    & to_scrubber.count = 0 & relocation.state = IDLE & scrubber.state = IDLE & ahead.state = IDLE & !move_start
    & !move_offer & !move_done & !reclaim_offer & !reclaim_done;
end;

invariant "ownership" ownership_holds();
invariant "decided table equals the reference" table_matches_reference();
invariant "no free pointer in a bucket" memory_holds_no_free_pointer();
invariant "key store holds every entry" key_store_holds_entries();
liveness "messages drain" drained();
