-- Matching rules and pool reserve

const
  POOL_ENTRIES: 6;
  WINDOW: 2;
  PRQ_END_ENTRIES: 1;
  SOURCES: 2;
  TAGS: 2;
  HEADER_DEPTH: 2;
  COMMAND_DEPTH: 2;
  SEQUENCE_NUMBERS: 2;
  HEADER_RANKS: 7;

  -- failing variants, each set true by make model
  WAIT_WITHOUT_SEARCH: false;
  RESERVE_TWO_PER_POST: false;
  RESERVE_ONE_SHORT: false;

  HEADER_RESERVE: WINDOW + PRQ_END_ENTRIES;

type
  entry_t: 0 .. POOL_ENTRIES - 1;
  free_t: 0 .. POOL_ENTRIES;
  source_t: scalarset(SOURCES);
  tag_t: scalarset(TAGS);
  seq_t: 0 .. SEQUENCE_NUMBERS - 1;
  slot_t: 0 .. WINDOW - 1;
  outstanding_t: 0 .. WINDOW;
  rank_t: 0 .. HEADER_RANKS - 1;
  alive_t: 0 .. HEADER_RANKS;

  key_t: record
    source: source_t;
    tag: tag_t;
  end;

  post_t: record
    key: key_t;
    any_source: boolean;
    any_tag: boolean;
    seq: seq_t;
  end;

  -- rank is the arrival order among live headers, kept compact
  header_t: record
    key: key_t;
    rank: rank_t;
  end;

  -- post fields or header fields, the other ones undefined
  entry_word_t: record
    free: boolean;
    next: entry_t;
    key: key_t;
    any_source: boolean;
    any_tag: boolean;
    seq: seq_t;
    rank: rank_t;
  end;

  row_t: record
    valid: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  slot_word_t: record
    valid: boolean;
    key: key_t;
    rank: rank_t;
  end;

var
  -- ingress queues
  header_queue: array [0 .. HEADER_DEPTH - 1] of header_t;
  header_count: 0 .. HEADER_DEPTH;
  command_queue: array [0 .. COMMAND_DEPTH - 1] of post_t;
  command_count: 0 .. COMMAND_DEPTH;
  header_wait: boolean;

  -- pool and lists of the one bin
  pool: array [entry_t] of entry_word_t;
  free_count: free_t;
  prq: row_t;
  umq: row_t;

  -- completion window
  window: array [slot_t] of slot_word_t;
  next_seq: seq_t;
  retire_seq: seq_t;
  outstanding: outstanding_t;

  -- host and parser records
  host_posts: array [slot_t] of post_t;
  host_next: seq_t;
  parser_keys: array [rank_t] of key_t;
  alive: alive_t;

  -- reference matcher, run at port acceptance
  reference_posts: array [slot_t] of post_t;
  reference_post_count: outstanding_t;
  reference_headers: array [rank_t] of rank_t;
  reference_header_count: alive_t;
  reference_match: array [slot_t] of rank_t;

-- matching

function matches(key: key_t; post: post_t): boolean;
begin
  return (post.any_source | key.source = post.key.source)
       & (post.any_tag | key.tag = post.key.tag);
end;

function slot_of(seq: seq_t): slot_t;
begin
  return seq % WINDOW;
end;

function age_of(seq: seq_t): seq_t;
begin
  return (seq + SEQUENCE_NUMBERS - retire_seq) % SEQUENCE_NUMBERS;
end;

function post_at(entry: entry_t): post_t;
var
  post: post_t;
begin
  post.key := pool[entry].key;
  post.any_source := pool[entry].any_source;
  post.any_tag := pool[entry].any_tag;
  post.seq := pool[entry].seq;
  return post;
end;

function prq_has_match(key: key_t): boolean;
var
  entry: entry_t;
begin
  if !prq.valid then
    return false;
  end;
  entry := prq.head;
  while entry != prq.tail do
    if matches(key, post_at(entry)) then
      return true;
    end;
    entry := pool[entry].next;
  end;
  return false;
end;

-- pool rules

function header_need(): free_t;
begin
  return umq.valid ? 1 : 2;
end;

function header_reserve(): free_t;
begin
  return RESERVE_ONE_SHORT ? HEADER_RESERVE - 1 : HEADER_RESERVE;
end;

function header_can_reserve(): boolean;
begin
  return free_count >= header_need() + header_reserve();
end;

function post_need(): free_t;
begin
  return (RESERVE_TWO_PER_POST | !prq.valid) ? 2 : 1;
end;

procedure allocate(var entry: entry_t);
var
  found: boolean;
begin
  found := false;
  for candidate: entry_t do
    if !found & pool[candidate].free then
      entry := candidate;
      found := true;
    end;
  end;
  assert found "allocation from an empty pool";
  pool[entry].free := false;
  free_count := free_count - 1;
end;

procedure release(entry: entry_t);
begin
  undefine pool[entry];
  pool[entry].free := true;
  free_count := free_count + 1;
end;

-- list updates

procedure append_post(post: post_t);
var
  entry: entry_t;
  end_entry: entry_t;
begin
  if prq.valid then
    entry := prq.tail;
  else
    allocate(entry);
  end;
  allocate(end_entry);
  pool[entry].next := end_entry;
  pool[entry].key := post.key;
  pool[entry].any_source := post.any_source;
  pool[entry].any_tag := post.any_tag;
  pool[entry].seq := post.seq;
  if !prq.valid then
    prq.valid := true;
    prq.head := entry;
  end;
  prq.tail := end_entry;
end;

procedure append_header(header: header_t);
var
  entry: entry_t;
  end_entry: entry_t;
begin
  if umq.valid then
    entry := umq.tail;
  else
    allocate(entry);
  end;
  allocate(end_entry);
  pool[entry].next := end_entry;
  pool[entry].key := header.key;
  pool[entry].rank := header.rank;
  if !umq.valid then
    umq.valid := true;
    umq.head := entry;
  end;
  umq.tail := end_entry;
end;

procedure unlink(var row: row_t; entry: entry_t; has_previous: boolean; previous: entry_t);
begin
  if has_previous then
    pool[previous].next := pool[entry].next;
  else
    row.head := pool[entry].next;
  end;
  release(entry);
end;

procedure complete(seq: seq_t; header: header_t);
begin
  assert !window[slot_of(seq)].valid "window slot written twice";
  window[slot_of(seq)].valid := true;
  window[slot_of(seq)].key := header.key;
  window[slot_of(seq)].rank := header.rank;
end;

-- reference matcher

procedure reference_header(header: header_t);
var
  found: boolean;
  position: 0 .. WINDOW;
begin
  found := false;
  for index: slot_t do
    if !found & index < reference_post_count then
      if matches(header.key, reference_posts[index]) then
        found := true;
        position := index;
      end;
    end;
  end;
  if found then
    reference_match[slot_of(reference_posts[position].seq)] := header.rank;
    for index: slot_t do
      if index >= position & index + 1 < reference_post_count then
        reference_posts[index] := reference_posts[index + 1];
      end;
    end;
    reference_post_count := reference_post_count - 1;
    undefine reference_posts[reference_post_count];
  else
    reference_headers[reference_header_count] := header.rank;
    reference_header_count := reference_header_count + 1;
  end;
end;

procedure reference_post(post: post_t);
var
  found: boolean;
  position: rank_t;
begin
  found := false;
  for index: rank_t do
    if !found & index < reference_header_count then
      if matches(parser_keys[reference_headers[index]], post) then
        found := true;
        position := index;
      end;
    end;
  end;
  if found then
    reference_match[slot_of(post.seq)] := reference_headers[position];
    for index: rank_t do
      if index >= position & index + 1 < reference_header_count then
        reference_headers[index] := reference_headers[index + 1];
      end;
    end;
    reference_header_count := reference_header_count - 1;
    undefine reference_headers[reference_header_count];
  else
    reference_posts[reference_post_count] := post;
    reference_post_count := reference_post_count + 1;
  end;
end;

-- rank compaction after a header is retired

procedure drop_rank(rank: rank_t);
begin
  for index: 0 .. HEADER_DEPTH - 1 do
    if index < header_count & header_queue[index].rank > rank then
      header_queue[index].rank := header_queue[index].rank - 1;
    end;
  end;
  for entry: entry_t do
    if !isundefined(pool[entry].rank) then
      if pool[entry].rank > rank then
        pool[entry].rank := pool[entry].rank - 1;
      end;
    end;
  end;
  for slot: slot_t do
    if window[slot].valid & window[slot].rank > rank then
      window[slot].rank := window[slot].rank - 1;
    end;
    if !isundefined(reference_match[slot]) then
      if reference_match[slot] > rank then
        reference_match[slot] := reference_match[slot] - 1;
      end;
    end;
  end;
  for index: rank_t do
    if index < reference_header_count & reference_headers[index] > rank then
      reference_headers[index] := reference_headers[index] - 1;
    end;
  end;
  for index: rank_t do
    if index >= rank & index + 1 < alive then
      parser_keys[index] := parser_keys[index + 1];
    end;
  end;
  alive := alive - 1;
  undefine parser_keys[alive];
end;

-- Renumber the entries in list order after every rule. Entries are
-- interchangeable at this level, so this folds layouts that differ only in
-- entry numbers, and the walk asserts that no entry is lost or shared.

procedure relabel();
var
  label: array [entry_t] of entry_t;
  labelled: array [entry_t] of boolean;
  copy: array [entry_t] of entry_word_t;
  position: free_t;
  entry: entry_t;
  done: boolean;
begin
  position := 0;
  for index: entry_t do
    labelled[index] := false;
  end;

  -- walk the PRQ, then the UMQ
  if prq.valid then
    entry := prq.head;
    done := false;
    while !done do
      assert !labelled[entry] & !pool[entry].free "entry on two lists or free on a list";
      labelled[entry] := true;
      label[entry] := position;
      position := position + 1;
      if entry = prq.tail then
        done := true;
      else
        entry := pool[entry].next;
      end;
    end;
  end;
  if umq.valid then
    entry := umq.head;
    done := false;
    while !done do
      assert !labelled[entry] & !pool[entry].free "entry on two lists or free on a list";
      labelled[entry] := true;
      label[entry] := position;
      position := position + 1;
      if entry = umq.tail then
        done := true;
      else
        entry := pool[entry].next;
      end;
    end;
  end;

  -- free entries last
  for index: entry_t do
    if !labelled[index] then
      assert pool[index].free "entry on no list and not free";
      label[index] := position;
      position := position + 1;
    end;
  end;

  -- move every word and pointer to its label
  for index: entry_t do
    copy[label[index]] := pool[index];
    if !isundefined(pool[index].next) then
      copy[label[index]].next := label[pool[index].next];
    end;
  end;
  pool := copy;
  if prq.valid then
    prq.head := label[prq.head];
    prq.tail := label[prq.tail];
  end;
  if umq.valid then
    umq.head := label[umq.head];
    umq.tail := label[umq.tail];
  end;
end;

-- stall states

function quiescent(): boolean;
begin
  return header_count = 0 & command_count = 0 & outstanding = 0;
end;

-- the one stall that the contract admits
function admitted_stall(): boolean;
begin
  return header_count > 0
       & !header_can_reserve()
       & !prq_has_match(header_queue[0].key)
       & command_count = 0
       & outstanding = WINDOW
       & !window[slot_of(retire_seq)].valid;
end;

-- Each rule notes whether it started in the admitted stall and asserts that
-- it ends there, so no rule leads out of the stall.
procedure check_trap(stalled: boolean);
begin
  assert !stalled | admitted_stall() "a stall state was left";
end;

-- start

startstate
begin
  undefine header_queue;
  header_count := 0;
  undefine command_queue;
  command_count := 0;
  header_wait := false;
  for entry: entry_t do
    undefine pool[entry];
    pool[entry].free := true;
  end;
  free_count := POOL_ENTRIES;
  undefine prq;
  prq.valid := false;
  undefine umq;
  umq.valid := false;
  for slot: slot_t do
    undefine window[slot];
    window[slot].valid := false;
  end;
  next_seq := 0;
  retire_seq := 0;
  outstanding := 0;
  undefine host_posts;
  host_next := 0;
  undefine parser_keys;
  alive := 0;
  undefine reference_posts;
  reference_post_count := 0;
  undefine reference_headers;
  reference_header_count := 0;
  undefine reference_match;
end;

-- header message, taken while the queue has room

ruleset source: source_t; tag: tag_t do
  rule "header message"
    header_count < HEADER_DEPTH
  ==>
  var
    stalled: boolean;
    header: header_t;
  begin
    stalled := admitted_stall();
    assert alive < HEADER_RANKS "more live headers than ranks";
    header.key.source := source;
    header.key.tag := tag;
    header.rank := alive;
    parser_keys[alive] := header.key;
    alive := alive + 1;
    header_queue[header_count] := header;
    header_count := header_count + 1;
    reference_header(header);
    relabel();
    check_trap(stalled);
  end;
end;

-- post message, taken while the queue has room and the window is open

ruleset source: source_t; tag: tag_t; any_source: boolean; any_tag: boolean do
  rule "post message"
    command_count < COMMAND_DEPTH & outstanding < WINDOW
  ==>
  var
    stalled: boolean;
    post: post_t;
  begin
    stalled := admitted_stall();
    undefine post;
    if !any_source then
      post.key.source := source;
    end;
    if !any_tag then
      post.key.tag := tag;
    end;
    post.any_source := any_source;
    post.any_tag := any_tag;
    post.seq := next_seq;
    if !isundefined(host_posts[slot_of(post.seq)].seq) then
      error "post accepted into a window slot in use";
    end;
    host_posts[slot_of(post.seq)] := post;
    next_seq := (next_seq + 1) % SEQUENCE_NUMBERS;
    outstanding := outstanding + 1;
    command_queue[command_count] := post;
    command_count := command_count + 1;
    reference_post(post);
    relabel();
    check_trap(stalled);
  end;
end;

-- header at the queue head searches the PRQ

rule "dispatch header"
  header_count > 0 & !header_wait & (!WAIT_WITHOUT_SEARCH | header_can_reserve())
==>
var
  stalled: boolean;
  header: header_t;
  entry: entry_t;
  previous: entry_t;
  has_previous: boolean;
  found: boolean;
begin
  stalled := admitted_stall();
  header := header_queue[0];
  found := false;
  has_previous := false;
  if prq.valid then
    entry := prq.head;
    while !found & entry != prq.tail do
      if matches(header.key, post_at(entry)) then
        found := true;
      else
        previous := entry;
        has_previous := true;
        entry := pool[entry].next;
      end;
    end;
  end;

  if found then
    complete(pool[entry].seq, header);
    unlink(prq, entry, has_previous, previous);
    header_wait := false;
  elsif header_can_reserve() then
    append_header(header);
    assert free_count >= header_reserve() "header took a reserved entry";
  else
    -- miss without a reservation, nothing is written
    header_wait := true;
  end;

  if !header_wait then
    for index: 0 .. HEADER_DEPTH - 1 do
      if index + 1 < header_count then
        header_queue[index] := header_queue[index + 1];
      end;
    end;
    header_count := header_count - 1;
    undefine header_queue[header_count];
  end;
  relabel();
  check_trap(stalled);
end;

-- post at the queue head searches the UMQ

rule "dispatch post"
  command_count > 0
==>
var
  stalled: boolean;
  post: post_t;
  header: header_t;
  entry: entry_t;
  previous: entry_t;
  has_previous: boolean;
  found: boolean;
begin
  stalled := admitted_stall();
  post := command_queue[0];
  assert free_count >= post_need() "post cannot reserve";
  found := false;
  has_previous := false;
  if umq.valid then
    entry := umq.head;
    while !found & entry != umq.tail do
      if matches(pool[entry].key, post) then
        found := true;
      else
        previous := entry;
        has_previous := true;
        entry := pool[entry].next;
      end;
    end;
  end;

  if found then
    header.key := pool[entry].key;
    header.rank := pool[entry].rank;
    complete(post.seq, header);
    unlink(umq, entry, has_previous, previous);
  else
    append_post(post);
  end;
  header_wait := false;

  for index: 0 .. COMMAND_DEPTH - 1 do
    if index + 1 < command_count then
      command_queue[index] := command_queue[index + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command_queue[command_count];
  relabel();
  check_trap(stalled);
end;

-- completion message, checked by the host

rule "completion message"
  window[slot_of(retire_seq)].valid
==>
var
  stalled: boolean;
  slot: slot_t;
  key: key_t;
  rank: rank_t;
begin
  stalled := admitted_stall();
  slot := slot_of(retire_seq);
  key := window[slot].key;
  rank := window[slot].rank;
  undefine window[slot];
  window[slot].valid := false;

  -- host side
  if retire_seq != host_next then
    error "completion out of posting order";
  end;
  if isundefined(host_posts[slot].seq) then
    error "completion for a post that is not outstanding";
  end;
  if rank >= alive then
    error "completion names a header that was never sent";
  end;
  if parser_keys[rank] != key then
    error "completion carries another header's key";
  end;
  if !matches(key, host_posts[slot]) then
    error "completion pairs a post with a header that does not match";
  end;
  if isundefined(reference_match[slot]) then
    error "completion for a post that the reference has not matched";
  end;
  if reference_match[slot] != rank then
    error "completion differs from the reference interleaving";
  end;

  retire_seq := (retire_seq + 1) % SEQUENCE_NUMBERS;
  undefine host_posts[slot];
  undefine reference_match[slot];
  host_next := (host_next + 1) % SEQUENCE_NUMBERS;
  outstanding := outstanding - 1;
  drop_rank(rank);
  relabel();
  check_trap(stalled);
end;

-- checks on every state

function lists_owned(): boolean;
var
  owner: array [entry_t] of 0 .. 2;
  entry: entry_t;
  done: boolean;
  free_seen: free_t;
begin
  for index: entry_t do
    owner[index] := 0;
  end;

  -- walk the PRQ, then the UMQ, marking each entry once
  if prq.valid then
    entry := prq.head;
    done := false;
    while !done do
      if owner[entry] != 0 | pool[entry].free then
        return false;
      end;
      owner[entry] := 1;
      if entry = prq.tail then
        done := true;
      else
        entry := pool[entry].next;
      end;
    end;
  end;
  if umq.valid then
    entry := umq.head;
    done := false;
    while !done do
      if owner[entry] != 0 | pool[entry].free then
        return false;
      end;
      owner[entry] := 2;
      if entry = umq.tail then
        done := true;
      else
        entry := pool[entry].next;
      end;
    end;
  end;

  -- every other entry is free, and the count agrees
  free_seen := 0;
  for index: entry_t do
    if pool[index].free then
      free_seen := free_seen + 1;
    elsif owner[index] = 0 then
      return false;
    end;
  end;
  return free_seen = free_count;
end;

function lists_in_order(): boolean;
var
  entry: entry_t;
  next: entry_t;
begin
  if prq.valid then
    entry := prq.head;
    while entry != prq.tail do
      next := pool[entry].next;
      if next != prq.tail then
        if age_of(pool[next].seq) <= age_of(pool[entry].seq) then
          return false;
        end;
      end;
      entry := next;
    end;
  end;
  if umq.valid then
    entry := umq.head;
    while entry != umq.tail do
      next := pool[entry].next;
      if next != umq.tail then
        if pool[next].rank <= pool[entry].rank then
          return false;
        end;
      end;
      entry := next;
    end;
  end;
  return true;
end;

function stored_pair_matches(): boolean;
var
  entry: entry_t;
begin
  if umq.valid then
    entry := umq.head;
    while entry != umq.tail do
      if prq_has_match(pool[entry].key) then
        return true;
      end;
      entry := pool[entry].next;
    end;
  end;
  return false;
end;

invariant "every entry is free or on exactly one list"
  lists_owned();

invariant "lists hold arrival order"
  lists_in_order();

invariant "no stored header matches a stored post"
  !stored_pair_matches();

invariant "a waiting header can neither match nor reserve"
  !header_wait
  | (header_count > 0 & !prq_has_match(header_queue[0].key) & !header_can_reserve());

invariant "outstanding posts fill the window from the retire head"
  outstanding % SEQUENCE_NUMBERS
  = (next_seq + SEQUENCE_NUMBERS - host_next) % SEQUENCE_NUMBERS;

liveness "the block drains or reaches the admitted stall"
  quiescent() | admitted_stall();

cover "admitted stall"
  admitted_stall();

cover "header at the queue head cannot reserve"
  header_count > 0 & !header_can_reserve();

cover "later post completes ahead of an earlier one"
  exists slot: slot_t do
    window[slot].valid & slot != slot_of(retire_seq)
  end;

cover "pool down to the header reserve"
  free_count = HEADER_RESERVE & outstanding = 0;
