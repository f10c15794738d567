-- Dispatch, engine and bank pipeline

const
  BINS: 2;
  ENGINES: 2;
  BANKS: 2;
  ROWS: 3;
  WINDOW: 2;
  TAGS: 2;
  HEADERS: 3;
  POSTS: 2;
  HANDLES: 3;
  HEADER_DEPTH: 2;
  COMMAND_DEPTH: 2;
  WILDCARDS: true;

  -- failing variants, each set true by make model
  RELEASE_1_1: false;
  LEND_WHEN_FULL_ONLY: false;
  LEND_WITHOUT_MEET: false;
  WAKE_WITHOUT_POST_WAIT: false;
  UNLOCK_BEFORE_ACK: false;
  WAKE_ONLY_AFTER_MISS: false;

  -- informational run, headers lend down to 2N at all times
  LEND_ALWAYS: false;

  POOL_ENTRIES: BANKS * ROWS;
  HEADER_RESERVE: WINDOW + BINS;
  MEET: !RELEASE_1_1 & !LEND_WITHOUT_MEET;

  -- A failing variant may never reach the states that the covers name, and a
  -- cover that is not hit would hide its real error, so the variants skip them.
  COVERS: !(RELEASE_1_1 | LEND_WHEN_FULL_ONLY | LEND_WITHOUT_MEET
            | WAKE_WITHOUT_POST_WAIT | UNLOCK_BEFORE_ACK | WAKE_ONLY_AFTER_MISS);
  TABLE_REQUESTERS: ENGINES + 1;
  MAX_PENDING: 4;
  WRITES: 3;

type
  bin_t: 0 .. BINS - 1;
  engine_t: 0 .. ENGINES - 1;
  bank_t: 0 .. BANKS - 1;
  table_t: 0 .. 1;
  entry_t: 0 .. POOL_ENTRIES - 1;
  free_t: 0 .. POOL_ENTRIES;
  tag_t: 0 .. TAGS - 1;
  header_id_t: 0 .. HEADERS - 1;
  header_count_t: 0 .. HEADERS;
  seq_t: 0 .. POSTS - 1;
  post_count_t: 0 .. POSTS;
  slot_t: 0 .. WINDOW - 1;
  requester_t: 0 .. TABLE_REQUESTERS - 1;
  pending_t: 0 .. MAX_PENDING;
  write_index_t: 0 .. WRITES;
  handle_t: 0 .. HANDLES - 1;
  position_t: 0 .. HANDLES;

  list_t: enum { PRQ, UMQ };
  op_kind_t: enum { HEADER, POST };

  -- handle is the header number or the post's sequence number
  word_t: record
    bin: bin_t;
    tag: tag_t;
    any_tag: boolean;
    handle: handle_t;
    next: entry_t;
  end;

  row_word_t: record
    head: entry_t;
    tail: entry_t;
  end;

  op_t: record
    kind: op_kind_t;
    bin: bin_t;
    tag: tag_t;
    any_tag: boolean;
    handle: handle_t;
    tentative: boolean;
    reserve: 0 .. 2;
    meet: boolean;
    partner: handle_t;
  end;

  request_kind_t: enum { READ_ENTRY, WRITE_ENTRY, WRITE_LINK, FREE_ENTRY, WRITE_ROW, WRITE_SLOT };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    bin: bin_t;
    entry: entry_t;
    word: word_t;
    list: list_t;
    row: row_word_t;
    seq: seq_t;
    header: header_id_t;
  end;

  table_return_t: record
    valid: boolean;
    ack: boolean;
    requester: requester_t;
    bin: bin_t;
    list: list_t;
    row: row_word_t;
  end;

  bank_return_t: record
    valid: boolean;
    ack: boolean;
    engine: engine_t;
    bin: bin_t;
    word: word_t;
  end;

  phase_t: enum { IDLE, ASSIGNED, START, ISSUE, WAIT, POSTING, SETTLE };

  engine_state_t: record
    phase: phase_t;
    op: op_t;
    search_valid: boolean;
    search: row_word_t;
    append_valid: boolean;
    append: row_word_t;
    current: entry_t;
    has_previous: boolean;
    previous: entry_t;
    previous_word: word_t;
    returned: boolean;
    data: word_t;
    writes: array [0 .. WRITES - 1] of request_t;
    write_count: write_index_t;
    request: request_t;
  end;

  dispatch_t: record
    busy: boolean;
    op: op_t;
    engine: engine_t;
    want: array [list_t] of boolean;
    got: array [list_t] of boolean;
    rows: array [list_t] of row_word_t;
    valid: array [list_t] of boolean;
    request: array [table_t] of request_t;
  end;

  lock_t: record
    locked: boolean;
    active: boolean;
    pending: pending_t;
  end;

  slot_word_t: record
    valid: boolean;
    seq: seq_t;
    header: header_id_t;
  end;

  owner_t: enum { OWN_FREE, OWN_HELD, OWN_FREEING };

var
  -- ingress
  header_queue: array [0 .. HEADER_DEPTH - 1] of op_t;
  header_count: 0 .. HEADER_DEPTH;
  command_queue: array [0 .. COMMAND_DEPTH - 1] of op_t;
  command_count: 0 .. COMMAND_DEPTH;
  headers_sent: header_count_t;
  posts_sent: post_count_t;
  header_wait: boolean;
  header_searching: boolean;
  header_woken: boolean;
  post_wait: boolean;
  post_searching: boolean;
  post_woken: boolean;
  post_tried: boolean;

  -- host stopped, parser sends only headers that match stored or waiting posts
  draining: boolean;

  -- dispatch, locks, engines
  dispatch: dispatch_t;
  prefer_post: boolean;
  locks: array [bin_t] of lock_t;
  engines: array [engine_t] of engine_state_t;

  -- bin tables, valid bits in flip-flops
  tables: array [table_t] of array [bin_t] of row_word_t;
  row_valid: array [bin_t] of array [list_t] of boolean;
  table_last: array [table_t] of requester_t;
  table_returns: array [table_t] of table_return_t;

  -- banks and allocator
  words: array [entry_t] of word_t;
  free_map: array [entry_t] of boolean;
  free_count: free_t;
  reserved: free_t;
  allocate_bank: bank_t;
  bank_last: array [bank_t] of engine_t;
  bank_returns: array [bank_t] of bank_return_t;

  -- retire
  window: array [slot_t] of slot_word_t;
  retire_last: engine_t;
  retire_seq: post_count_t;

  -- reference lists and records, updated at each decision
  header_tags: array [header_id_t] of tag_t;
  header_bins: array [header_id_t] of bin_t;
  post_ops: array [seq_t] of op_t;
  reference_prq: array [bin_t] of array [seq_t] of seq_t;
  reference_prq_count: array [bin_t] of post_count_t;
  reference_umq: array [bin_t] of array [header_id_t] of header_id_t;
  reference_umq_count: array [bin_t] of header_count_t;
  reference_end: array [bin_t] of array [list_t] of boolean;
  owners: array [entry_t] of owner_t;
  completed: array [seq_t] of boolean;

-- addressing

function table_of(bin: bin_t; list: list_t): table_t;
begin
  return (bin + (list = UMQ ? 1 : 0)) % 2;
end;

function bank_of(entry: entry_t): bank_t;
begin
  return entry / ROWS;
end;

function slot_of(seq: seq_t): slot_t;
begin
  return seq % WINDOW;
end;

function other(list: list_t): list_t;
begin
  return list = PRQ ? UMQ : PRQ;
end;

function search_list(op: op_t): list_t;
begin
  return op.kind = HEADER ? PRQ : UMQ;
end;

-- masked compare, mask from the post

function op_matches(op: op_t; word: word_t): boolean;
begin
  if word.bin != op.bin then
    return false;
  end;
  if op.kind = HEADER then
    return word.any_tag | word.tag = op.tag;
  else
    return op.any_tag | word.tag = op.tag;
  end;
end;

function post_matches_header(post: op_t; header: header_id_t): boolean;
begin
  return post.bin = header_bins[header] & (post.any_tag | post.tag = header_tags[header]);
end;

-- pool

function need_of(op: op_t): free_t;
begin
  return row_valid[op.bin][other(search_list(op))] ? 1 : 2;
end;

-- N, admitted posts that have not tried to reserve. Once the command head has
-- been searched without a reservation N is 0 until it leaves.
function untried(count: 0 .. COMMAND_DEPTH; tried: boolean): 0 .. COMMAND_DEPTH;
begin
  return tried ? 0 : count;
end;

function lend_open(outstanding: post_count_t; waiting_posts: 0 .. COMMAND_DEPTH): boolean;
begin
  if RELEASE_1_1 then
    return false;
  elsif LEND_ALWAYS then
    return true;
  elsif LEND_WHEN_FULL_ONLY then
    return outstanding = WINDOW;
  else
    return outstanding = WINDOW | waiting_posts = 0;
  end;
end;

function header_within_reserve(op: op_t; free: free_t; held: free_t): boolean;
begin
  return free >= held + need_of(op) + HEADER_RESERVE;
end;

function header_can_reserve(op: op_t; free: free_t; held: free_t;
                            outstanding: post_count_t;
                            waiting_posts: 0 .. COMMAND_DEPTH): boolean;
begin
  return header_within_reserve(op, free, held)
       | (lend_open(outstanding, waiting_posts)
          & free >= held + need_of(op) + 2 * waiting_posts);
end;

function post_can_reserve(op: op_t; free: free_t; held: free_t): boolean;
begin
  return free >= held + need_of(op);
end;

procedure allocate(var entry: entry_t; var claimed: array [entry_t] of boolean);
var
  found: boolean;
  bank: bank_t;
begin
  found := false;
  for step: bank_t do
    bank := (allocate_bank + step) % BANKS;
    for row: 0 .. ROWS - 1 do
      if !found & free_map[bank * ROWS + row] & !claimed[bank * ROWS + row] then
        found := true;
        entry := bank * ROWS + row;
      end;
    end;
  end;
  assert found "allocation from an empty pool";
  assert owners[entry] = OWN_FREE "allocated entry is not free";
  claimed[entry] := true;
  owners[entry] := OWN_HELD;
  allocate_bank := (bank_of(entry) + 1) % BANKS;
  free_count := free_count - 1;
  reserved := reserved - 1;
end;

-- reference checks at each decision

function reference_first_post(op: op_t): post_count_t;
begin
  for index: seq_t do
    if index < reference_prq_count[op.bin] then
      if post_matches_header(post_ops[reference_prq[op.bin][index]], op.handle) then
        return index;
      end;
    end;
  end;
  return POSTS;
end;

function reference_first_header(op: op_t): header_count_t;
begin
  for index: header_id_t do
    if index < reference_umq_count[op.bin] then
      if post_matches_header(op, reference_umq[op.bin][index]) then
        return index;
      end;
    end;
  end;
  return HEADERS;
end;

procedure reference_hit(op: op_t; word: word_t);
var
  position: position_t;
  seq: seq_t;
  header: header_id_t;
begin
  if op.kind = HEADER then
    position := reference_first_post(op);
    if position = POSTS then
      error "header hit a post that the reference does not hold";
    end;
    if reference_prq[op.bin][position] != word.handle then
      error "header did not take the oldest matching post";
    end;
    for index: seq_t do
      if index >= position & index + 1 < reference_prq_count[op.bin] then
        reference_prq[op.bin][index] := reference_prq[op.bin][index + 1];
      end;
    end;
    reference_prq_count[op.bin] := reference_prq_count[op.bin] - 1;
    undefine reference_prq[op.bin][reference_prq_count[op.bin]];
    seq := word.handle;
    header := op.handle;
  else
    position := reference_first_header(op);
    if position = HEADERS then
      error "post hit a header that the reference does not hold";
    end;
    if reference_umq[op.bin][position] != word.handle then
      error "post did not take the oldest matching header";
    end;
    for index: header_id_t do
      if index >= position & index + 1 < reference_umq_count[op.bin] then
        reference_umq[op.bin][index] := reference_umq[op.bin][index + 1];
      end;
    end;
    reference_umq_count[op.bin] := reference_umq_count[op.bin] - 1;
    undefine reference_umq[op.bin][reference_umq_count[op.bin]];
    seq := op.handle;
    header := word.handle;
  end;
  if completed[seq] then
    error "post completed twice";
  end;
  completed[seq] := true;
end;

procedure reference_miss(op: op_t; append: boolean);
begin
  if op.kind = HEADER then
    if reference_first_post(op) != POSTS then
      error "header missed a matching post";
    end;
    if append then
      reference_umq[op.bin][reference_umq_count[op.bin]] := op.handle;
      reference_umq_count[op.bin] := reference_umq_count[op.bin] + 1;
      reference_end[op.bin][UMQ] := true;
    end;
  else
    if reference_first_header(op) != HEADERS then
      error "post missed a matching header";
    end;
    if append then
      reference_prq[op.bin][reference_prq_count[op.bin]] := op.handle;
      reference_prq_count[op.bin] := reference_prq_count[op.bin] + 1;
      reference_end[op.bin][PRQ] := true;
    end;
  end;
end;

procedure reference_meet(op: op_t);
var
  seq: seq_t;
  header: header_id_t;
begin
  if op.kind = HEADER then
    if reference_first_post(op) != POSTS then
      error "header met a waiting post past a stored one";
    end;
    seq := op.partner;
    header := op.handle;
  else
    if reference_first_header(op) != HEADERS then
      error "post met a waiting header past a stored one";
    end;
    seq := op.handle;
    header := op.partner;
  end;
  if !post_matches_header(post_ops[seq], header) then
    error "meet of a post and a header that do not match";
  end;
  if completed[seq] then
    error "post completed twice";
  end;
  completed[seq] := true;
end;

-- engine write lists

procedure add_write(var engine: engine_state_t; request: request_t);
begin
  engine.writes[engine.write_count] := request;
  engine.write_count := engine.write_count + 1;
end;

procedure decide_hit(var engine: engine_state_t);
var
  request: request_t;
  list: list_t;
begin
  reference_hit(engine.op, engine.data);
  list := search_list(engine.op);
  engine.write_count := 0;
  undefine engine.writes;

  -- unlink through the previous entry or the bin row
  undefine request;
  request.valid := true;
  request.bin := engine.op.bin;
  if engine.has_previous then
    request.kind := WRITE_LINK;
    request.entry := engine.previous;
    request.word := engine.previous_word;
    request.word.next := engine.data.next;
  else
    request.kind := WRITE_ROW;
    request.list := list;
    request.row.head := engine.data.next;
    request.row.tail := engine.search.tail;
  end;
  add_write(engine, request);

  -- free the entry
  undefine request;
  request.valid := true;
  request.kind := FREE_ENTRY;
  request.bin := engine.op.bin;
  request.entry := engine.current;
  add_write(engine, request);
  assert owners[engine.current] = OWN_HELD "freed entry is not held";
  owners[engine.current] := OWN_FREEING;

  -- completion into the window
  undefine request;
  request.valid := true;
  request.kind := WRITE_SLOT;
  request.bin := engine.op.bin;
  if engine.op.kind = HEADER then
    request.seq := engine.data.handle;
    request.header := engine.op.handle;
  else
    request.seq := engine.op.handle;
    request.header := engine.data.handle;
  end;
  add_write(engine, request);

  -- a hit returns the reservation
  reserved := reserved - engine.op.reserve;
  engine.phase := POSTING;
end;

-- meet: one completion, no entry written or freed
procedure decide_meet(var engine: engine_state_t);
var
  request: request_t;
begin
  engine.write_count := 0;
  undefine engine.writes;
  undefine request;
  request.valid := true;
  request.kind := WRITE_SLOT;
  request.bin := engine.op.bin;
  if engine.op.kind = HEADER then
    request.seq := engine.op.partner;
    request.header := engine.op.handle;
  else
    request.seq := engine.op.handle;
    request.header := engine.op.partner;
  end;
  add_write(engine, request);
  reserved := reserved - engine.op.reserve;
  engine.phase := POSTING;
end;

-- queue heads leave

procedure pop_header();
begin
  for index: 0 .. HEADER_DEPTH - 2 do
    header_queue[index] := header_queue[index + 1];
  end;
  undefine header_queue[HEADER_DEPTH - 1];
  header_count := header_count - 1;
  header_wait := false;
  header_searching := false;
end;

procedure pop_post();
begin
  for index: 0 .. COMMAND_DEPTH - 2 do
    command_queue[index] := command_queue[index + 1];
  end;
  undefine command_queue[COMMAND_DEPTH - 1];
  command_count := command_count - 1;
  post_wait := false;
  post_searching := false;
  post_tried := false;
end;

procedure clear_engine(var engine: engine_state_t);
begin
  undefine engine.op;
  undefine engine.search;
  undefine engine.append;
  undefine engine.search_valid;
  undefine engine.append_valid;
  undefine engine.current;
  undefine engine.has_previous;
  undefine engine.previous;
  undefine engine.previous_word;
  undefine engine.data;
  engine.returned := false;
  engine.phase := IDLE;
end;

procedure decide_miss(var engine: engine_state_t; var claimed: array [entry_t] of boolean);
var
  request: request_t;
  list: list_t;
  entry: entry_t;
  end_entry: entry_t;
begin
  list := other(search_list(engine.op));
  engine.write_count := 0;
  undefine engine.writes;

  -- allocate the new end entry, and the first entry of a new list
  assert engine.op.reserve = (engine.append_valid ? 1 : 2) "append differs from its reservation";
  if engine.append_valid then
    entry := engine.append.tail;
  else
    allocate(entry, claimed);
  end;
  allocate(end_entry, claimed);

  -- key and link into the end entry
  undefine request;
  request.valid := true;
  request.kind := WRITE_ENTRY;
  request.bin := engine.op.bin;
  request.entry := entry;
  request.word.bin := engine.op.bin;
  if !engine.op.any_tag then
    request.word.tag := engine.op.tag;
  end;
  request.word.any_tag := engine.op.any_tag;
  request.word.handle := engine.op.handle;
  request.word.next := end_entry;
  add_write(engine, request);

  -- bin row with the new tail
  undefine request;
  request.valid := true;
  request.kind := WRITE_ROW;
  request.bin := engine.op.bin;
  request.list := list;
  if engine.append_valid then
    request.row.head := engine.append.head;
  else
    request.row.head := entry;
  end;
  request.row.tail := end_entry;
  add_write(engine, request);

  engine.phase := POSTING;
end;

-- move the next posted write into the request register

procedure post_write(var engine: engine_state_t; var lock: lock_t);
begin
  engine.request := engine.writes[0];
  if engine.request.kind != WRITE_SLOT then
    assert lock.pending < MAX_PENDING "pending count overflow";
    lock.pending := lock.pending + 1;
  end;
  for index: 0 .. WRITES - 2 do
    engine.writes[index] := engine.writes[index + 1];
  end;
  undefine engine.writes[WRITES - 1];
  engine.write_count := engine.write_count - 1;
  if engine.write_count = 0 then
    lock.active := false;
    clear_engine(engine);
  end;
end;

procedure issue_read(var engine: engine_state_t);
begin
  undefine engine.request;
  engine.request.valid := true;
  engine.request.kind := READ_ENTRY;
  engine.request.bin := engine.op.bin;
  engine.request.entry := engine.current;
  engine.phase := WAIT;
end;

-- stall and idle states

function heads_meet(): boolean;
begin
  return header_count > 0 & command_count > 0
       & command_queue[0].bin = header_queue[0].bin
       & post_matches_header(command_queue[0], header_queue[0].handle);
end;

function header_wanted(bin: bin_t; tag: tag_t): boolean;
var
  post: op_t;
begin
  for index: seq_t do
    if index < reference_prq_count[bin] then
      post := post_ops[reference_prq[bin][index]];
      if post.any_tag | post.tag = tag then
        return true;
      end;
    end;
  end;
  if post_wait then
    post := command_queue[0];
    if post.bin = bin & (post.any_tag | post.tag = tag) then
      return true;
    end;
  end;
  return false;
end;

function pipeline_idle(): boolean;
begin
  return !dispatch.busy
       & (forall engine: engine_t do
            engines[engine].phase = IDLE & !engines[engine].request.valid
          end)
       & (forall table: table_t do !table_returns[table].valid end)
       & (forall bank: bank_t do !bank_returns[bank].valid end)
       & (forall bin: bin_t do !locks[bin].locked end)
       & !window[slot_of(retire_seq % POSTS)].valid;
end;

-- both queues empty, and every post retired unless the parser has no header left
function drained(): boolean;
begin
  return pipeline_idle() & header_count = 0 & command_count = 0
       & (retire_seq = posts_sent | headers_sent = HEADERS);
end;

-- pool exhaustion, the one stall that the contract admits
function admitted_stall(): boolean;
begin
  if !pipeline_idle() | (header_count = 0 & command_count = 0) then
    return false;
  end;
  if header_count > 0 then
    if !header_wait | free_count >= reserved + need_of(header_queue[0])
       | reference_first_post(header_queue[0]) != POSTS then
      return false;
    end;
  end;
  if command_count > 0 then
    if !post_wait | free_count >= reserved + need_of(command_queue[0])
       | reference_first_header(command_queue[0]) != HEADERS then
      return false;
    end;
  end;
  return !(header_wait & post_wait & heads_meet());
end;

function waiting_younger(): boolean;
var
  bin: bin_t;
begin
  if header_wait then
    bin := header_queue[0].bin;
    for index: header_id_t do
      if index < reference_umq_count[bin] then
        if reference_umq[bin][index] >= header_queue[0].handle then
          return false;
        end;
      end;
    end;
  end;
  if post_wait then
    bin := command_queue[0].bin;
    for index: seq_t do
      if index < reference_prq_count[bin] then
        if reference_prq[bin][index] >= command_queue[0].handle then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- memory lists of a settled bin against the reference

function bin_settled(bin: bin_t): boolean;
begin
  return !locks[bin].locked & locks[bin].pending = 0;
end;

function list_agrees(bin: bin_t; list: list_t): boolean;
var
  entry: entry_t;
  position: position_t;
  count: position_t;
begin
  if !row_valid[bin][list] then
    return !reference_end[bin][list];
  end;
  if !reference_end[bin][list] then
    return false;
  end;
  count := list = PRQ ? reference_prq_count[bin] : reference_umq_count[bin];
  entry := tables[table_of(bin, list)][bin].head;
  position := 0;
  while entry != tables[table_of(bin, list)][bin].tail do
    if position = count | owners[entry] != OWN_HELD then
      return false;
    end;
    if list = PRQ then
      if words[entry].handle != reference_prq[bin][position] then
        return false;
      end;
    else
      if words[entry].handle != reference_umq[bin][position] then
        return false;
      end;
    end;
    position := position + 1;
    entry := words[entry].next;
  end;
  return position = count & owners[entry] = OWN_HELD;
end;

function free_entries(): free_t;
var
  count: free_t;
begin
  count := 0;
  for entry: entry_t do
    if free_map[entry] then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_count(): free_t;
var
  count: free_t;
begin
  count := 0;
  for entry: entry_t do
    if owners[entry] = OWN_HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

function reference_held(): free_t;
var
  count: free_t;
begin
  count := 0;
  for bin: bin_t do
    count := count + reference_prq_count[bin] + reference_umq_count[bin];
    for list: list_t do
      if reference_end[bin][list] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- start

startstate
begin
  undefine header_queue;
  header_count := 0;
  undefine command_queue;
  command_count := 0;
  headers_sent := 0;
  posts_sent := 0;
  header_wait := false;
  header_searching := false;
  header_woken := false;
  post_wait := false;
  post_searching := false;
  post_woken := false;
  post_tried := false;
  draining := false;

  undefine dispatch;
  dispatch.busy := false;
  for table: table_t do
    dispatch.request[table].valid := false;
  end;
  prefer_post := false;
  for bin: bin_t do
    locks[bin].locked := false;
    locks[bin].active := false;
    locks[bin].pending := 0;
  end;
  for engine: engine_t do
    undefine engines[engine];
    engines[engine].phase := IDLE;
    engines[engine].returned := false;
    engines[engine].write_count := 0;
    engines[engine].request.valid := false;
  end;

  undefine tables;
  for bin: bin_t do
    for list: list_t do
      row_valid[bin][list] := false;
    end;
  end;
  for table: table_t do
    table_last[table] := TABLE_REQUESTERS - 1;
    undefine table_returns[table];
    table_returns[table].valid := false;
  end;

  undefine words;
  for entry: entry_t do
    free_map[entry] := true;
    owners[entry] := OWN_FREE;
  end;
  free_count := POOL_ENTRIES;
  reserved := 0;
  allocate_bank := 0;
  for bank: bank_t do
    bank_last[bank] := ENGINES - 1;
    undefine bank_returns[bank];
    bank_returns[bank].valid := false;
  end;

  for slot: slot_t do
    undefine window[slot];
    window[slot].valid := false;
  end;
  retire_last := ENGINES - 1;
  retire_seq := 0;

  undefine header_tags;
  undefine header_bins;
  undefine post_ops;
  undefine reference_prq;
  undefine reference_umq;
  for bin: bin_t do
    reference_prq_count[bin] := 0;
    reference_umq_count[bin] := 0;
    for list: list_t do
      reference_end[bin][list] := false;
    end;
  end;
  for seq: seq_t do
    completed[seq] := false;
  end;
end;

-- host stops posting, from any state

rule "host stops posting"
  !draining
==>
begin
  draining := true;
end;

-- One clock cycle. header_input and post_input pick what the ports offer.
-- Arbiters, dispatch and the ports act on the registers as they stood at the
-- start of the cycle, and the body applies the updates in pipeline order.

ruleset header_input: 0 .. BINS * TAGS; post_input: 0 .. BINS * (TAGS + 1) do
  rule "cycle"
    (header_input = 0
     | (headers_sent < HEADERS
        & (!draining | header_wanted((header_input - 1) / TAGS, (header_input - 1) % TAGS))))
    & (post_input = 0 | (!draining & posts_sent < POSTS
                         & (WILDCARDS | (post_input - 1) % (TAGS + 1) != TAGS)))
  ==>
  var
    table_grant: array [table_t] of boolean;
    table_winner: array [table_t] of requester_t;
    bank_grant: array [bank_t] of boolean;
    bank_winner: array [bank_t] of engine_t;
    retire_grant: boolean;
    retire_winner: engine_t;
    table_request: array [table_t] of request_t;
    bank_request: array [bank_t] of request_t;
    retire_request: request_t;
    requester: requester_t;
    engine_index: engine_t;
    register_free: array [engine_t] of boolean;
    claimed: array [entry_t] of boolean;
    request: request_t;
    old_locks: array [bin_t] of lock_t;
    old_valid: array [bin_t] of array [list_t] of boolean;
    old_header_count: 0 .. HEADER_DEPTH;
    old_free_count: free_t;
    old_reserved: free_t;
    old_command_count: 0 .. COMMAND_DEPTH;
    old_header_wait: boolean;
    old_header_searching: boolean;
    old_post_wait: boolean;
    old_post_searching: boolean;
    old_post_tried: boolean;
    old_outstanding: post_count_t;
    old_header_head: op_t;
    old_command_head: op_t;
    header_wake: boolean;
    post_wake: boolean;
    lent: boolean;
    met: boolean;
    waiting_posts: 0 .. COMMAND_DEPTH;
    op: op_t;
    take_header: boolean;
    take_post: boolean;
    free_engine: boolean;
    chosen: engine_t;
    list: list_t;
    table: table_t;
    bank: bank_t;
    slot: slot_t;
  begin
    old_locks := locks;
    old_valid := row_valid;
    old_header_count := header_count;
    old_free_count := free_count;
    old_reserved := reserved;
    old_command_count := command_count;
    old_header_wait := header_wait;
    old_header_searching := header_searching;
    old_post_wait := post_wait;
    old_post_searching := post_searching;
    old_post_tried := post_tried;
    old_outstanding := posts_sent - retire_seq;
    old_header_head := header_queue[0];
    old_command_head := command_queue[0];
    header_wake := false;
    post_wake := false;
    lent := false;
    met := false;
    for entry: entry_t do
      claimed[entry] := false;
    end;

    -- arbitrate on the registers as they stand, round robin after the last grant
    for table_index: table_t do
      table_grant[table_index] := false;
      for step: 1 .. TABLE_REQUESTERS do
        requester := (table_last[table_index] + step) % TABLE_REQUESTERS;
        if !table_grant[table_index] then
          if requester = 0 then
            if dispatch.request[table_index].valid then
              table_grant[table_index] := true;
              table_winner[table_index] := 0;
            end;
          elsif engines[requester - 1].request.valid then
            if engines[requester - 1].request.kind = WRITE_ROW then
              if table_of(engines[requester - 1].request.bin,
                          engines[requester - 1].request.list) = table_index then
                table_grant[table_index] := true;
                table_winner[table_index] := requester;
              end;
            end;
          end;
        end;
      end;
    end;
    for bank_index: bank_t do
      bank_grant[bank_index] := false;
      for step: 1 .. ENGINES do
        engine_index := (bank_last[bank_index] + step) % ENGINES;
        if !bank_grant[bank_index] & engines[engine_index].request.valid then
          if engines[engine_index].request.kind != WRITE_ROW
             & engines[engine_index].request.kind != WRITE_SLOT then
            if bank_of(engines[engine_index].request.entry) = bank_index then
              bank_grant[bank_index] := true;
              bank_winner[bank_index] := engine_index;
            end;
          end;
        end;
      end;
    end;
    retire_grant := false;
    for step: 1 .. ENGINES do
      engine_index := (retire_last + step) % ENGINES;
      if !retire_grant & engines[engine_index].request.valid then
        if engines[engine_index].request.kind = WRITE_SLOT then
          retire_grant := true;
          retire_winner := engine_index;
        end;
      end;
    end;

    -- granted requests leave their registers
    for table_index: table_t do
      if table_grant[table_index] then
        requester := table_winner[table_index];
        if requester = 0 then
          table_request[table_index] := dispatch.request[table_index];
          undefine dispatch.request[table_index];
          dispatch.request[table_index].valid := false;
        else
          table_request[table_index] := engines[requester - 1].request;
          undefine engines[requester - 1].request;
          engines[requester - 1].request.valid := false;
        end;
      end;
    end;
    for bank_index: bank_t do
      if bank_grant[bank_index] then
        bank_request[bank_index] := engines[bank_winner[bank_index]].request;
        undefine engines[bank_winner[bank_index]].request;
        engines[bank_winner[bank_index]].request.valid := false;
      end;
    end;
    if retire_grant then
      retire_request := engines[retire_winner].request;
      undefine engines[retire_winner].request;
      engines[retire_winner].request.valid := false;
    end;
    for engine: engine_t do
      register_free[engine] := !engines[engine].request.valid;
    end;

    -- deliver last cycle's returns and acknowledges
    for table_index: table_t do
      if table_returns[table_index].valid then
        if table_returns[table_index].ack then
          locks[table_returns[table_index].bin].pending
            := locks[table_returns[table_index].bin].pending - 1;
        else
          assert table_returns[table_index].requester = 0 "row data for an engine";
          list := table_returns[table_index].list;
          dispatch.got[list] := true;
          dispatch.rows[list] := table_returns[table_index].row;
        end;
      end;
    end;
    for bank_index: bank_t do
      if bank_returns[bank_index].valid then
        if bank_returns[bank_index].ack then
          locks[bank_returns[bank_index].bin].pending
            := locks[bank_returns[bank_index].bin].pending - 1;
        else
          engine_index := bank_returns[bank_index].engine;
          assert engines[engine_index].phase = WAIT "read data for an engine that is not waiting";
          engines[engine_index].returned := true;
          engines[engine_index].data := bank_returns[bank_index].word;
        end;
      end;
    end;

    -- engines: settle, compare, walk, decide, post writes
    for engine: engine_t do
      -- A search-only miss sets its wait bit in the cycle after the decision
      -- and unlocks the bin at the end of that cycle, so dispatch never sees
      -- the bin unlocked before the wait bit.
      if engines[engine].phase = SETTLE then
        if engines[engine].op.kind = HEADER then
          header_wait := WAKE_ONLY_AFTER_MISS | !header_woken;
          header_searching := false;
        else
          post_wait := WAKE_ONLY_AFTER_MISS | !post_woken;
          post_searching := false;
          if !WAKE_WITHOUT_POST_WAIT then
            header_wake := true;
          end;
        end;
        locks[engines[engine].op.bin].active := false;
        clear_engine(engines[engine]);
      end;

      if engines[engine].phase = START then
        if !engines[engine].search_valid
           | engines[engine].search.head = engines[engine].search.tail then
          engines[engine].phase := ISSUE;
          engines[engine].returned := false;
          undefine engines[engine].current;
        else
          engines[engine].current := engines[engine].search.head;
          engines[engine].has_previous := false;
          engines[engine].phase := ISSUE;
        end;
      end;

      if engines[engine].phase = WAIT & engines[engine].returned then
        engines[engine].returned := false;
        if op_matches(engines[engine].op, engines[engine].data) then
          if engines[engine].op.tentative then
            if engines[engine].op.kind = HEADER then
              pop_header();
            else
              pop_post();
            end;
          end;
          if engines[engine].op.reserve > 0 then
            header_wake := true;
            post_wake := true;
          end;
          decide_hit(engines[engine]);
        elsif engines[engine].data.next = engines[engine].search.tail then
          undefine engines[engine].current;
          engines[engine].phase := ISSUE;
        else
          engines[engine].has_previous := true;
          engines[engine].previous := engines[engine].current;
          engines[engine].previous_word := engines[engine].data;
          engines[engine].current := engines[engine].data.next;
          engines[engine].phase := ISSUE;
        end;
        undefine engines[engine].data;
      end;

      -- end of list: meet the waiting head, append, or wait
      if engines[engine].phase = ISSUE & isundefined(engines[engine].current) then
        if engines[engine].op.meet then
          reference_meet(engines[engine].op);
          if engines[engine].op.kind = HEADER then
            if command_count = 0 | post_searching
               | command_queue[0].handle != engines[engine].op.partner then
              error "waiting post left before its meet";
            end;
            pop_post();
            if engines[engine].op.tentative then
              pop_header();
            end;
          else
            if header_count = 0 | header_searching
               | header_queue[0].handle != engines[engine].op.partner then
              error "waiting header left before its meet";
            end;
            pop_header();
            if engines[engine].op.tentative then
              pop_post();
            end;
          end;
          if engines[engine].op.reserve > 0 then
            header_wake := true;
            post_wake := true;
          end;
          decide_meet(engines[engine]);
          met := true;
        elsif engines[engine].op.tentative then
          reference_miss(engines[engine].op, false);
          engines[engine].phase := SETTLE;
        else
          reference_miss(engines[engine].op, true);
          if engines[engine].op.kind = POST then
            header_wake := true;
          else
            post_wake := true;
          end;
          decide_miss(engines[engine], claimed);
        end;
      end;

      if engines[engine].phase = ISSUE & register_free[engine] then
        issue_read(engines[engine]);
        register_free[engine] := false;
      end;

      if engines[engine].phase = POSTING & register_free[engine] then
        post_write(engines[engine], locks[engines[engine].writes[0].bin]);
        register_free[engine] := false;
      end;
    end;

    -- dispatch: hand over a prefetched operation
    if dispatch.busy
       & (!dispatch.want[PRQ] | dispatch.got[PRQ])
       & (!dispatch.want[UMQ] | dispatch.got[UMQ]) then
      engine_index := dispatch.engine;
      list := search_list(dispatch.op);
      engines[engine_index].op := dispatch.op;
      engines[engine_index].search_valid := dispatch.valid[list];
      engines[engine_index].append_valid := dispatch.valid[other(list)];
      if dispatch.valid[list] then
        engines[engine_index].search := dispatch.rows[list];
      end;
      if dispatch.valid[other(list)] then
        engines[engine_index].append := dispatch.rows[other(list)];
      end;
      engines[engine_index].phase := START;
      dispatch.busy := false;
      undefine dispatch.op;
      undefine dispatch.engine;
      undefine dispatch.want;
      undefine dispatch.got;
      undefine dispatch.rows;
      undefine dispatch.valid;
    elsif !dispatch.busy then
      -- dispatch: take a queue head whose bin is unlocked, checking the
      -- pool against the registered free and reserved counts
      free_engine := false;
      for engine: engine_t do
        if !free_engine & engines[engine].phase = IDLE then
          free_engine := true;
          chosen := engine;
        end;
      end;
      take_header := free_engine & header_count > 0 & !old_header_wait & !old_header_searching;
      if take_header then
        take_header := !old_locks[header_queue[0].bin].locked;
      end;
      take_post := free_engine & command_count > 0 & !old_post_wait & !old_post_searching;
      if take_post then
        take_post := !old_locks[command_queue[0].bin].locked;
      end;
      if take_header & take_post then
        take_header := !prefer_post;
        take_post := prefer_post;
      end;

      if take_header | take_post then
        if take_header then
          op := header_queue[0];
          waiting_posts := untried(old_command_count, old_post_tried);
          op.tentative := !header_can_reserve(op, old_free_count, old_reserved,
                                              old_outstanding, waiting_posts);
          lent := !op.tentative & !header_within_reserve(op, old_free_count, old_reserved);

          -- meet flag from the registered command head
          op.meet := MEET & old_command_count > 0 & old_post_wait
                   & old_command_head.bin = op.bin
                   & post_matches_header(old_command_head, op.handle);
          if op.meet then
            op.partner := old_command_head.handle;
          end;

          if op.tentative then
            op.reserve := 0;
            header_searching := true;
            header_woken := false;
          else
            op.reserve := need_of(op);
            reserved := reserved + op.reserve;
            pop_header();
          end;
          prefer_post := true;
        else
          op := command_queue[0];
          op.tentative := !post_can_reserve(op, old_free_count, old_reserved);
          if RELEASE_1_1 then
            assert !op.tentative "post cannot reserve";
          end;

          -- meet flag from the registered header head
          op.meet := MEET & old_header_count > 0 & old_header_wait
                   & old_header_head.bin = op.bin
                   & post_matches_header(op, old_header_head.handle);
          if op.meet then
            op.partner := old_header_head.handle;
          end;

          if op.tentative then
            op.reserve := 0;
            post_searching := true;
            post_tried := true;
            post_woken := false;
          else
            op.reserve := need_of(op);
            reserved := reserved + op.reserve;
            pop_post();
          end;
          prefer_post := false;
        end;

        locks[op.bin].locked := true;
        locks[op.bin].active := true;
        engines[chosen].phase := ASSIGNED;
        dispatch.busy := true;
        dispatch.op := op;
        dispatch.engine := chosen;
        for list_index: list_t do
          dispatch.valid[list_index] := old_valid[op.bin][list_index];
          dispatch.want[list_index] := old_valid[op.bin][list_index];
          dispatch.got[list_index] := false;
          undefine dispatch.rows[list_index];
          if old_valid[op.bin][list_index] then
            table := table_of(op.bin, list_index);
            dispatch.request[table].valid := true;
            dispatch.request[table].kind := READ_ENTRY;
            dispatch.request[table].bin := op.bin;
            dispatch.request[table].list := list_index;
          end;
        end;
      end;
    end;

    -- apply grants: macros read and write, returns loaded
    for table_index: table_t do
      undefine table_returns[table_index];
      table_returns[table_index].valid := false;
      if table_grant[table_index] then
        requester := table_winner[table_index];
        table_last[table_index] := requester;
        table_returns[table_index].valid := true;
        table_returns[table_index].requester := requester;
        request := table_request[table_index];
        if requester = 0 then
          table_returns[table_index].ack := false;
          table_returns[table_index].list := request.list;
          table_returns[table_index].row := tables[table_index][request.bin];
        else
          tables[table_index][request.bin] := request.row;
          row_valid[request.bin][request.list] := true;
          table_returns[table_index].ack := true;
          table_returns[table_index].bin := request.bin;
        end;
      end;
    end;
    for bank_index: bank_t do
      undefine bank_returns[bank_index];
      bank_returns[bank_index].valid := false;
      if bank_grant[bank_index] then
        engine_index := bank_winner[bank_index];
        bank_last[bank_index] := engine_index;
        bank_returns[bank_index].valid := true;
        bank_returns[bank_index].engine := engine_index;
        request := bank_request[bank_index];
        bank_returns[bank_index].bin := request.bin;
        if request.kind = READ_ENTRY then
          bank_returns[bank_index].ack := false;
          bank_returns[bank_index].word := words[request.entry];
        else
          bank_returns[bank_index].ack := true;
          if request.kind = WRITE_ENTRY then
            words[request.entry] := request.word;
          elsif request.kind = WRITE_LINK then
            words[request.entry].next := request.word.next;
            words[request.entry].handle := request.word.handle;
            words[request.entry].any_tag := request.word.any_tag;
          else
            assert owners[request.entry] = OWN_FREEING & !free_map[request.entry]
              "free of an entry that is not being freed";
            undefine words[request.entry];
            free_map[request.entry] := true;
            free_count := free_count + 1;
            owners[request.entry] := OWN_FREE;
            header_wake := true;
            post_wake := true;
          end;
        end;
      end;
    end;
    if retire_grant then
      retire_last := retire_winner;
      request := retire_request;
      slot := slot_of(request.seq);
      assert !window[slot].valid "window slot written twice";
      window[slot].valid := true;
      window[slot].seq := request.seq;
      window[slot].header := request.header;
    end;

    -- allocations leave the free map
    for entry: entry_t do
      if claimed[entry] then
        free_map[entry] := false;
      end;
    end;

    -- release locks
    for bin: bin_t do
      if locks[bin].locked & !locks[bin].active
         & (UNLOCK_BEFORE_ACK | locks[bin].pending = 0) then
        locks[bin].locked := false;
      end;
    end;

    -- wake the waiting heads, and note events during a search-only pass
    if header_wake then
      header_wait := false;
      header_woken := true;
    end;
    if post_wake then
      post_wait := false;
      post_woken := true;
    end;
    if lent | !COVERS then
      cover "a header lends the post reserve" true;
    end;
    if met | !COVERS then
      cover "waiting heads meet" true;
    end;

    -- retire the window head, checked by the host
    slot := slot_of(retire_seq % POSTS);
    if retire_seq < POSTS & window[slot].valid then
      if window[slot].seq != retire_seq then
        error "completion out of posting order";
      end;
      if !post_matches_header(post_ops[window[slot].seq], window[slot].header) then
        error "completion pairs a post with a header that does not match";
      end;
      undefine window[slot];
      window[slot].valid := false;
      retire_seq := retire_seq + 1;
    end;

    -- ports: a header and a post may arrive in the same cycle
    if header_input != 0 & old_header_count < HEADER_DEPTH then
      undefine op;
      op.kind := HEADER;
      op.bin := (header_input - 1) / TAGS;
      op.tag := (header_input - 1) % TAGS;
      op.any_tag := false;
      op.handle := headers_sent;
      header_tags[headers_sent] := op.tag;
      header_bins[headers_sent] := op.bin;
      header_queue[header_count] := op;
      header_count := header_count + 1;
      headers_sent := headers_sent + 1;
    end;
    if post_input != 0 & old_command_count < COMMAND_DEPTH
       & posts_sent < retire_seq + WINDOW then
      undefine op;
      op.kind := POST;
      op.bin := (post_input - 1) / (TAGS + 1);
      if (post_input - 1) % (TAGS + 1) = TAGS then
        op.any_tag := true;
      else
        op.any_tag := false;
        op.tag := (post_input - 1) % (TAGS + 1);
      end;
      op.handle := posts_sent;
      post_ops[posts_sent] := op;
      command_queue[command_count] := op;
      command_count := command_count + 1;
      posts_sent := posts_sent + 1;

      -- A window that fills opens this variant's lend, so it wakes the header
      -- here, and the variant differs from the rule only in the lend's condition.
      if LEND_WHEN_FULL_ONLY & posts_sent = retire_seq + WINDOW then
        header_wait := false;
        header_woken := true;
      end;
    end;
  end;
end;

-- checks on every state

invariant "free map and owners agree"
  forall entry: entry_t do
    free_map[entry] = (owners[entry] = OWN_FREE)
  end;

invariant "free count agrees with the free map"
  free_count = free_entries();

invariant "every held entry belongs to a list or an append in flight"
  held_count() = reference_held();

invariant "reservations never exceed the free entries"
  reserved <= free_count;

invariant "settled lists match the reference"
  forall bin: bin_t do
    !bin_settled(bin) | (list_agrees(bin, PRQ) & list_agrees(bin, UMQ))
  end;

invariant "no stored header matches a stored post"
  forall bin: bin_t do
    forall h: header_id_t do
      forall s: seq_t do
        !(h < reference_umq_count[bin] & s < reference_prq_count[bin])
        | !post_matches_header(post_ops[reference_prq[bin][s]], reference_umq[bin][h])
      end
    end
  end;

-- a post that has left its queue or is being searched, and has not decided
function post_in_flight(): boolean;
begin
  if post_searching | (dispatch.busy & dispatch.op.kind = POST) then
    return true;
  end;
  return exists engine: engine_t do
           (engines[engine].phase = START | engines[engine].phase = ISSUE
            | engines[engine].phase = WAIT)
           & engines[engine].op.kind = POST
         end;
end;

-- A post that is still to try or in flight, and a free on its way to its
-- bank, each wake the header later, so the header may wait with room then.
invariant "a waiting header can neither match nor reserve"
  WAKE_ONLY_AFTER_MISS | !header_wait
  | (reference_first_post(header_queue[0]) = POSTS
     & (!header_can_reserve(header_queue[0], free_count, reserved, posts_sent - retire_seq,
                            untried(command_count, post_tried))
        | untried(command_count, post_tried) > 0 | post_in_flight()
        | exists entry: entry_t do owners[entry] = OWN_FREEING end));

invariant "a waiting post can neither match nor reserve"
  WAKE_ONLY_AFTER_MISS | !post_wait
  | (reference_first_header(command_queue[0]) = HEADERS
     & !post_can_reserve(command_queue[0], free_count, reserved));

invariant "waiting heads do not match each other"
  !(header_wait & post_wait & heads_meet());

invariant "a waiting operation is younger than its stored list"
  waiting_younger();

-- Once the host has stopped, an idle pipeline whose queue heads all wait can
-- only queue headers behind them, so it is stuck for good. This finds such a
-- state without waiting for the liveness pass.
invariant "an idle pipeline with every queue head waiting is pool exhaustion"
  !(draining & pipeline_idle()
    & (header_count > 0 | command_count > 0)
    & (header_count = 0 | header_wait)
    & (command_count = 0 | post_wait))
  | admitted_stall();

liveness "the pipeline drains or reaches the admitted stall"
  draining & (drained() | admitted_stall());

cover "admitted stall"
  !COVERS | admitted_stall();

cover "header waits on the pool"
  !COVERS | header_wait;

cover "post waits on the pool"
  !COVERS | post_wait;

cover "both engines busy"
  !COVERS | (engines[0].phase != IDLE & engines[1].phase != IDLE);

cover "a write waits for its acknowledge"
  !COVERS | exists bin: bin_t do locks[bin].locked & !locks[bin].active end;
