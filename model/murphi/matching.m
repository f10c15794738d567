-- Matching rules and pool reserve

const
  POOL_ENTRIES: 6;
  WINDOW: 2;
  PRQ_END_ENTRIES: 1;
  SOURCES: 1;
  TAGS: 2;
  HEADER_DEPTH: 2;
  COMMAND_DEPTH: 2;
  SEQUENCE_NUMBERS: 2;
  HEADER_RANKS: 10;

  -- failing variants, each set true by make model
  RELEASE_1_1: false;
  LEND_WHEN_FULL_ONLY: false;
  LEND_WITHOUT_MEET: false;
  WAKE_WITHOUT_POST_WAIT: false;
  COUNT_POSTS_BEHIND_WAIT: false;
  WAIT_WITHOUT_SEARCH: false;
  RESERVE_TWO_PER_POST: false;
  RESERVE_ONE_SHORT: false;

  -- informational run, headers lend down to 2N at all times
  LEND_ALWAYS: false;

  HEADER_RESERVE: WINDOW + PRQ_END_ENTRIES;
  MEET: !RELEASE_1_1 & !LEND_WITHOUT_MEET;

  -- A failing variant may never reach the states that the covers name, and a
  -- cover that is not hit would hide its real error, so the variants skip them.
  COVERS: !(RELEASE_1_1 | LEND_WHEN_FULL_ONLY | LEND_WITHOUT_MEET
            | WAKE_WITHOUT_POST_WAIT | COUNT_POSTS_BEHIND_WAIT
            | WAIT_WITHOUT_SEARCH | RESERVE_TWO_PER_POST | RESERVE_ONE_SHORT);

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
  post_wait: boolean;
  post_tried: boolean;

  -- set on every untried post when a header lends
  command_lent: array [0 .. COMMAND_DEPTH - 1] of boolean;

  -- host stopped, parser sends only headers that match stored or waiting posts
  draining: boolean;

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

function umq_has_match(post: post_t): boolean;
var
  entry: entry_t;
begin
  if !umq.valid then
    return false;
  end;
  entry := umq.head;
  while entry != umq.tail do
    if matches(pool[entry].key, post) then
      return true;
    end;
    entry := pool[entry].next;
  end;
  return false;
end;

function heads_meet(): boolean;
begin
  return header_count > 0 & command_count > 0
       & matches(header_queue[0].key, command_queue[0]);
end;

-- pool rules

function list_entries(row: row_t): free_t;
var
  count: free_t;
  entry: entry_t;
begin
  if !row.valid then
    return 0;
  end;
  count := 1;
  entry := row.head;
  while entry != row.tail do
    count := count + 1;
    entry := pool[entry].next;
  end;
  return count;
end;

function header_need(): free_t;
begin
  return umq.valid ? 1 : 2;
end;

function header_reserve(): free_t;
begin
  return RESERVE_ONE_SHORT ? HEADER_RESERVE - 1 : HEADER_RESERVE;
end;

-- N, admitted posts that have not tried to reserve. Once the command head has
-- been searched without a reservation N is 0 until it leaves, because no post
-- behind it can try before then.
function untried(): 0 .. COMMAND_DEPTH;
begin
  if !post_tried then
    return command_count;
  elsif COUNT_POSTS_BEHIND_WAIT then
    return command_count - 1;
  else
    return 0;
  end;
end;

function lend_open(): boolean;
begin
  if RELEASE_1_1 then
    return false;
  elsif LEND_ALWAYS then
    return true;
  elsif LEND_WHEN_FULL_ONLY then
    return outstanding = WINDOW;
  else
    return outstanding = WINDOW | untried() = 0;
  end;
end;

function header_within_reserve(): boolean;
begin
  return free_count >= header_need() + header_reserve();
end;

function header_can_reserve(): boolean;
begin
  return header_within_reserve()
       | (lend_open() & free_count >= header_need() + 2 * untried());
end;

function post_need(): free_t;
begin
  return (RESERVE_TWO_PER_POST | !prq.valid) ? 2 : 1;
end;

function post_can_reserve(): boolean;
begin
  return free_count >= post_need();
end;

-- headers hold more than their share only after a lend
function headers_lent(): boolean;
begin
  return list_entries(umq) > POOL_ENTRIES - header_reserve();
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

-- pool exhaustion, the one stall that the contract admits
function admitted_stall(): boolean;
begin
  if header_count = 0 & command_count = 0 then
    return false;
  end;
  if header_count > 0 then
    if header_need() <= free_count | prq_has_match(header_queue[0].key) then
      return false;
    end;
  end;
  if command_count > 0 then
    if post_need() <= free_count | umq_has_match(command_queue[0]) then
      return false;
    end;
  end;
  return !heads_meet();
end;

function header_wanted(key: key_t): boolean;
begin
  return prq_has_match(key)
       | (post_wait & matches(key, command_queue[0]));
end;

procedure pop_header();
begin
  for index: 0 .. HEADER_DEPTH - 1 do
    if index + 1 < header_count then
      header_queue[index] := header_queue[index + 1];
    end;
  end;
  header_count := header_count - 1;
  undefine header_queue[header_count];
  header_wait := false;
end;

procedure pop_post();
begin
  for index: 0 .. COMMAND_DEPTH - 1 do
    if index + 1 < command_count then
      command_queue[index] := command_queue[index + 1];
      command_lent[index] := command_lent[index + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command_queue[command_count];
  undefine command_lent[command_count];
  post_wait := false;
  post_tried := false;
end;

-- start

startstate
begin
  undefine header_queue;
  header_count := 0;
  undefine command_queue;
  command_count := 0;
  header_wait := false;
  post_wait := false;
  post_tried := false;
  undefine command_lent;
  draining := false;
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

-- host stops posting, from any state

rule "host stops posting"
  !draining
==>
begin
  draining := true;
end;

-- header message, taken while the queue has room

ruleset source: source_t; tag: tag_t do
  rule "header message"
    header_count < HEADER_DEPTH
  ==>
  var
    header: header_t;
  begin
    header.key.source := source;
    header.key.tag := tag;
    if !draining | header_wanted(header.key) then
      assert alive < HEADER_RANKS "more live headers than ranks";
      header.rank := alive;
      parser_keys[alive] := header.key;
      alive := alive + 1;
      header_queue[header_count] := header;
      header_count := header_count + 1;
      reference_header(header);
      relabel();
    end;
  end;
end;

-- post message, taken while the queue has room and the window is open

ruleset source: source_t; tag: tag_t; any_source: boolean; any_tag: boolean do
  rule "post message"
    !draining & command_count < COMMAND_DEPTH & outstanding < WINDOW
    & (SOURCES > 1 | !any_source)
  ==>
  var
    post: post_t;
  begin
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
    command_lent[command_count] := false;
    command_count := command_count + 1;
    -- A window that fills opens this variant's lend, so it wakes the header
    -- here, and the variant differs from the rule only in the lend's condition.
    if LEND_WHEN_FULL_ONLY & outstanding = WINDOW then
      header_wait := false;
    end;
    reference_post(post);
    relabel();
  end;
end;

-- header at the queue head searches the PRQ, then the waiting post

rule "dispatch header"
  header_count > 0 & !header_wait & (!WAIT_WITHOUT_SEARCH | header_can_reserve())
==>
var
  header: header_t;
  post: post_t;
  entry: entry_t;
  previous: entry_t;
  has_previous: boolean;
  found: boolean;
  reserve: boolean;
  meet: boolean;
begin
  header := header_queue[0];
  meet := false;
  reserve := header_can_reserve();

  -- a reservation below the reserve lends it to headers
  if reserve & !header_within_reserve() & untried() > 0 then
    for index: 0 .. COMMAND_DEPTH - 1 do
      if index < command_count & (index > 0 | !post_tried) then
        command_lent[index] := true;
      end;
    end;
  end;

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
    pop_header();
    post_wait := false;
  elsif MEET & post_wait & heads_meet() then
    -- no entry is written or freed
    post := command_queue[0];
    complete(post.seq, header);
    meet := true;
    pop_header();
    pop_post();
  elsif reserve then
    append_header(header);
    assert free_count >= header_reserve() | lend_open() "header took a reserved entry";
    pop_header();
    post_wait := false;
  else
    -- miss without a reservation, nothing is written
    header_wait := true;
  end;
  if meet | !COVERS then
    cover "header meets the waiting post" true;
  end;
  relabel();
end;

-- post at the queue head searches the UMQ, then the waiting header

rule "dispatch post"
  command_count > 0 & !post_wait & (!WAIT_WITHOUT_SEARCH | post_can_reserve())
==>
var
  post: post_t;
  header: header_t;
  entry: entry_t;
  previous: entry_t;
  has_previous: boolean;
  found: boolean;
  reserve: boolean;
  meet: boolean;
begin
  post := command_queue[0];
  meet := false;
  reserve := post_can_reserve();
  if RELEASE_1_1 then
    assert reserve "post cannot reserve";
  end;
  assert reserve | headers_lent() "post cannot reserve without a lend";
  assert reserve | post_tried | !command_lent[0] "post admitted before a lend cannot reserve";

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
    pop_post();
    header_wait := false;
  elsif MEET & header_wait & heads_meet() then
    -- no entry is written or freed
    complete(post.seq, header_queue[0]);
    meet := true;
    pop_header();
    pop_post();
  elsif reserve then
    append_post(post);
    pop_post();
    header_wait := false;
  else
    -- miss without a reservation, nothing is written
    post_wait := true;
    post_tried := true;
    -- the post has tried, which lowers N and can open the lend
    if !WAKE_WITHOUT_POST_WAIT then
      header_wait := false;
    end;
  end;
  if meet | !COVERS then
    cover "post meets the waiting header" true;
  end;
  relabel();
end;

-- completion message, checked by the host

rule "completion message"
  window[slot_of(retire_seq)].valid
==>
var
  slot: slot_t;
  key: key_t;
  rank: rank_t;
begin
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

function waiting_younger(): boolean;
var
  entry: entry_t;
begin
  -- a waiting header is younger than every stored header
  if header_wait & umq.valid then
    entry := umq.head;
    while entry != umq.tail do
      if pool[entry].rank >= header_queue[0].rank then
        return false;
      end;
      entry := pool[entry].next;
    end;
  end;

  -- a waiting post is younger than every stored post
  if post_wait & prq.valid then
    entry := prq.head;
    while entry != prq.tail do
      if age_of(pool[entry].seq) >= age_of(command_queue[0].seq) then
        return false;
      end;
      entry := pool[entry].next;
    end;
  end;
  return true;
end;

-- While an admitted post is still to try, its try wakes the header, so the
-- header may wait with room in that case.
invariant "a waiting header can neither match nor reserve"
  !header_wait
  | (header_count > 0 & !prq_has_match(header_queue[0].key)
     & (!header_can_reserve() | untried() > 0));

invariant "a waiting post can neither match nor reserve"
  !post_wait
  | (command_count > 0 & post_tried & !umq_has_match(command_queue[0]) & !post_can_reserve());

invariant "waiting heads do not match each other"
  !(header_wait & post_wait & heads_meet());

invariant "a waiting operation is younger than its stored list"
  waiting_younger();

invariant "outstanding posts fill the window from the retire head"
  outstanding % SEQUENCE_NUMBERS
  = (next_seq + SEQUENCE_NUMBERS - host_next) % SEQUENCE_NUMBERS;

liveness "the block drains or reaches the admitted stall"
  draining & (quiescent() | admitted_stall());

cover "admitted stall"
  !COVERS | admitted_stall();

cover "admitted stall with both heads waiting"
  !COVERS | (admitted_stall() & header_wait & post_wait);

cover "headers lend the post reserve"
  !COVERS | headers_lent();

cover "pool empty after a lend"
  !COVERS | free_count = 0;

cover "header waits on the pool"
  !COVERS | header_wait;

cover "post waits on the pool"
  !COVERS | post_wait;

cover "later post completes ahead of an earlier one"
  !COVERS
  | exists slot: slot_t do
      window[slot].valid & slot != slot_of(retire_seq)
    end;
