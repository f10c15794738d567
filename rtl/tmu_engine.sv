// List-walk engine

module tmu_engine
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start,
  input  dispatch_t            start_job,
  output logic                 idle,
  output logic                 done,
  output logic                 done_hit,
  output logic [1:0]           reserve_return,
  output logic                 unlock_valid,
  output logic [BIN_BITS-1:0]  unlock_bin,
  output logic                 prq_append,
  output logic                 umq_append,
  output logic                 meet_header,
  output logic                 meet_post,
  input  logic [1:0]           fill_valid,
  input  logic [1:0]           fill_target,
  input  row_t                 fill_row [2],
  output logic                 row_write_valid,
  output logic                 row_write_table,
  output logic [BIN_BITS-1:0]  row_write_bin,
  output row_t                 row_write_row,
  input  logic [1:0]           row_write_grant,
  output logic [BANKS-1:0]     request_valid,
  output logic                 request_phase,
  output bank_request_t        request,
  input  logic                 granted,
  input  logic                 return_valid,
  input  entry_word_t          return_word,
  output logic                 alloc_request,
  output logic                 alloc_unexpected,
  input  logic                 alloc_grant,
  input  entry_t               alloc_entry,
  output logic                 free_valid,
  output entry_t               free_entry,
  output logic                 cpl_request,
  output completion_t          cpl_entry,
  input  logic                 cpl_grant
);

  typedef logic [2:0] state_t;

  localparam state_t STATE_IDLE = 3'd0;
  localparam state_t STATE_ROWS = 3'd1;
  localparam state_t STATE_WALK = 3'd2;
  localparam state_t STATE_DROP = 3'd3;
  localparam state_t STATE_ALLOC = 3'd4;
  localparam state_t STATE_APPEND = 3'd5;
  localparam state_t STATE_MEET = 3'd6;

  state_t          state;
  logic            job_clock;
  dispatch_t       job;
  logic            search_pending;
  logic            target_pending;
  logic            search_fill;
  logic            target_fill;
  row_t            search_fill_row;
  row_t            target_fill_row;
  logic            search_clock;
  logic            target_clock;
  row_t            search_row;
  row_t            target_row;
  logic            search_table;
  row_t            search_now;
  row_t            target_now;
  logic            search_ready;
  logic            target_ready;
  logic            search_empty;
  entry_t          current;
  logic            previous_valid;
  entry_t          previous_entry;
  logic            previous_clock;
  link_t           previous_link;
  logic [1:0]      alloc_remaining;
  entry_t          first_entry;
  entry_t          sentinel;
  logic [63:0]     mask;
  logic            match;
  entry_t          next;
  logic            at_end;
  logic            hop;
  logic [BANKS-1:0] phase;
  logic            request_free;
  logic            row_write_free;
  logic            cpl_free;
  logic            tracker_valid;
  logic [BIN_BITS-1:0] tracker_bin;
  logic            tracker_wait_bank;
  logic            tracker_wait_row;
  logic            tracker_clearing;
  logic            tracker_free;
  logic            walk_ready;
  logic            issue;
  entry_t          issue_entry;
  logic            issue_phase;
  access_t         issue_kind;
  logic            issue_write;
  link_t           issue_link;
  logic            request_clock;
  access_t         request_kind;
  logic [7:0]      request_row;
  key_t            request_key;
  link_t           request_link;
  logic            row_clock;
  logic            row_issue;
  logic            row_issue_table;
  row_t            row_issue_row;
  logic            cpl_clock;
  logic            hit_post;
  logic            append_post;
  logic            drop_post;
  logic            meet_done;
  entry_t          append_address;
  completion_t     completion;

  // hold the operation
  tmu_clock_gate u_job_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    job <= start_job;
  end

  assign search_table = job.op.bin[0] ^ job.is_post;

  // capture the prefetched rows
  always_comb begin
    search_fill = 1'b0;
    target_fill = 1'b0;
    search_fill_row = fill_row[0];
    target_fill_row = fill_row[0];
    for (int t = 0; t < 2; t++) begin
      if (fill_valid[t] && !fill_target[t]) begin
        search_fill = 1'b1;
        search_fill_row = fill_row[t];
      end
      if (fill_valid[t] && fill_target[t]) begin
        target_fill = 1'b1;
        target_fill_row = fill_row[t];
      end
    end
  end

  tmu_clock_gate u_search_gate (
    .clk(clk),
    .enable(search_fill),
    .test_enable(scan_en),
    .gated_clk(search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_row <= search_fill_row;
  end

  tmu_clock_gate u_target_gate (
    .clk(clk),
    .enable(target_fill),
    .test_enable(scan_en),
    .gated_clk(target_clock)
  );

  always_ff @(posedge target_clock) begin
    target_row <= target_fill_row;
  end

  // use each row in the cycle it arrives
  assign search_now = search_fill ? search_fill_row : search_row;
  assign target_now = target_fill ? target_fill_row : target_row;
  assign search_ready = !search_pending || search_fill;
  assign target_ready = !target_pending || target_fill;
  assign search_empty = !job.search_valid || search_now.head == search_now.tail;

  // compare under the mask and select the next entry
  // Headers carry no wildcards, so the mask of a pair is taken from both
  // sides at once, which keeps the job kind off the compare.
  assign mask = wildcard_mask(job.op.any_source || return_word.link.any_source,
                              job.op.any_tag || return_word.link.any_tag);
  assign match = ((return_word.key ^ job.op.key) & ~mask) == 64'd0;
  assign next = return_word.link.next;
  assign at_end = next == search_row.tail;
  assign hop = state == STATE_WALK && return_valid && !match && !at_end;
  assign hit_post = state == STATE_WALK && return_valid && match;

  // find the free output registers
  assign request_free = request_valid == '0 || granted;
  assign row_write_free = !row_write_valid || row_write_grant != 2'b00;
  assign cpl_free = !cpl_request || cpl_grant;

  // wait for the acknowledges of the posted writes
  assign tracker_clearing = tracker_valid
                          && (!tracker_wait_bank || granted)
                          && (!tracker_wait_row || row_write_grant != 2'b00);
  assign tracker_free = !tracker_valid || tracker_clearing;

  // A walk starts only with every output register free. Nothing else
  // fills them before the walk ends, so a hit is posted in its compare cycle.
  assign walk_ready = request_free && row_write_free && cpl_free && tracker_free;

  // post an append or a drop
  assign append_post = state == STATE_APPEND && target_ready && request_free
                     && row_write_free && tracker_free;
  assign drop_post = state == STATE_DROP && tracker_free;
  assign meet_done = state == STATE_MEET && target_ready && tracker_free;

  // place the appended entry
  assign append_address = job.target_valid ? target_now.tail : first_entry;

  // choose the bank request
  // The access kinds carry their package name because Icarus resolves
  // them wrongly through the wildcard import and reads them as unknown.
  // The branches belong to states that exclude each other. The walk
  // branches come last and each candidate's bank phase is looked up ahead,
  // so the compare result enters only at the last selects.
  always_comb begin
    issue = 1'b0;
    issue_entry = next;
    issue_phase = !phase[next[10:8]];
    issue_kind = tmu_pkg::ACCESS_READ;
    issue_write = 1'b0;
    issue_link = '0;
    issue_link.any_tag = job.op.any_tag;
    issue_link.any_source = job.op.any_source;
    issue_link.handle = job.op.handle;
    issue_link.seq = job.op.seq;
    issue_link.next = sentinel;
    if (state == STATE_ROWS && search_ready && !search_empty && walk_ready) begin
      issue = 1'b1;
      issue_entry = search_now.head;
      issue_phase = !phase[search_now.head[10:8]];
    end
    if (append_post) begin
      issue = 1'b1;
      issue_entry = append_address;
      issue_phase = !phase[append_address[10:8]];
      issue_kind = tmu_pkg::ACCESS_ENTRY;
      issue_write = 1'b1;
    end
    if (hop) begin
      issue = 1'b1;
      issue_entry = next;
      issue_phase = !phase[next[10:8]];
    end
    if (hit_post && previous_valid) begin
      issue = 1'b1;
      issue_entry = previous_entry;
      issue_phase = !phase[previous_entry[10:8]];
      issue_kind = tmu_pkg::ACCESS_LINK;
      issue_write = 1'b1;
      issue_link = previous_link;
      issue_link.next = next;
    end
  end

  // hold the request until the bank grants it
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      phase <= '0;
    end else if (issue) begin
      request_valid <= BANKS'(1) << issue_entry[10:8];
      phase[issue_entry[10:8]] <= !phase[issue_entry[10:8]];
    end else if (granted) begin
      request_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_phase <= issue_phase;
      request_kind <= issue_kind;
      request_row <= issue_entry[7:0];
    end
  end

  tmu_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue_write),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_key <= job.op.key;
    request_link <= issue_link;
  end

  assign request = {request_kind, request_row, request_key, request_link};

  // follow the walk position
  always_ff @(posedge clk) begin
    if (issue && !issue_write) begin
      current <= issue_entry;
    end
    if (hop) begin
      previous_entry <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (state == STATE_ROWS) begin
      previous_valid <= 1'b0;
    end else if (hop) begin
      previous_valid <= 1'b1;
    end
  end

  tmu_clock_gate u_previous_gate (
    .clk(clk),
    .enable(hop),
    .test_enable(scan_en),
    .gated_clk(previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_link <= return_word.link;
  end

  // choose the row write
  always_comb begin
    row_issue = 1'b0;
    row_issue_table = search_table;
    row_issue_row.tail = search_row.tail;
    row_issue_row.head = next;
    if (hit_post && !previous_valid) begin
      row_issue = 1'b1;
    end
    if (append_post) begin
      row_issue = 1'b1;
      row_issue_table = !search_table;
      row_issue_row.tail = sentinel;
      row_issue_row.head = job.target_valid ? target_now.head : first_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_valid <= 1'b0;
    end else if (row_issue) begin
      row_write_valid <= 1'b1;
    end else if (row_write_grant != 2'b00) begin
      row_write_valid <= 1'b0;
    end
  end

  tmu_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_issue),
    .test_enable(scan_en),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_write_table <= row_issue_table;
    row_write_bin <= job.op.bin;
    row_write_row <= row_issue_row;
  end

  // build the completion of the pair
  always_comb begin
    if (job.is_post) begin
      completion.seq = job.op.seq;
      completion.source = return_word.key.source;
      completion.tag = return_word.key.tag;
      completion.receive_handle = job.op.handle;
      completion.message_handle = return_word.link.handle;
    end else begin
      completion.seq = return_word.link.seq;
      completion.source = job.op.key.source;
      completion.tag = job.op.key.tag;
      completion.receive_handle = return_word.link.handle;
      completion.message_handle = job.op.handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_request <= 1'b0;
    end else if (hit_post) begin
      cpl_request <= 1'b1;
    end else if (cpl_grant) begin
      cpl_request <= 1'b0;
    end
  end

  tmu_clock_gate u_cpl_gate (
    .clk(clk),
    .enable(hit_post),
    .test_enable(scan_en),
    .gated_clk(cpl_clock)
  );

  always_ff @(posedge cpl_clock) begin
    cpl_entry <= completion;
  end

  // free the matched entry
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= hit_post;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= current;
  end

  // allocate the entries of an append
  assign alloc_request = state == STATE_ALLOC;
  assign alloc_unexpected = !job.is_post && alloc_remaining == 2'd1;

  always_ff @(posedge clk) begin
    if (alloc_grant && alloc_remaining == 2'd2) begin
      first_entry <= alloc_entry;
    end
    if (alloc_grant && alloc_remaining == 2'd1) begin
      sentinel <= alloc_entry;
    end
  end

  // release the bin once the writes are acknowledged
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_valid <= 1'b0;
      tracker_wait_bank <= 1'b0;
      tracker_wait_row <= 1'b0;
      unlock_valid <= 1'b0;
    end else begin
      unlock_valid <= tracker_clearing;
      tracker_wait_bank <= tracker_wait_bank && !granted;
      tracker_wait_row <= tracker_wait_row && row_write_grant == 2'b00;
      if (tracker_clearing) begin
        tracker_valid <= 1'b0;
      end
      if (hit_post || append_post || drop_post || meet_done) begin
        tracker_valid <= 1'b1;
        tracker_wait_bank <= issue_write;
        tracker_wait_row <= row_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    unlock_bin <= tracker_bin;
    if (hit_post || append_post || drop_post || meet_done) begin
      tracker_bin <= job.op.bin;
    end
  end

  // report the result to dispatch
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      done_hit <= 1'b0;
      reserve_return <= '0;
      prq_append <= 1'b0;
      umq_append <= 1'b0;
      meet_header <= 1'b0;
      meet_post <= 1'b0;
    end else begin
      done <= hit_post || append_post || drop_post || meet_done;
      done_hit <= hit_post || meet_done;
      reserve_return <= (hit_post || meet_done) ? job.reserve : 2'd0;
      prq_append <= append_post && job.is_post;
      umq_append <= append_post && !job.is_post;
      meet_header <= meet_done && job.is_post;
      meet_post <= meet_done && !job.is_post;
    end
  end

  // step the operation
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      search_pending <= 1'b0;
      target_pending <= 1'b0;
      alloc_remaining <= '0;
    end else begin
      if (search_fill) begin
        search_pending <= 1'b0;
      end
      if (target_fill) begin
        target_pending <= 1'b0;
      end
      if (alloc_grant) begin
        alloc_remaining <= alloc_remaining - 2'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start && start_job.search_valid) begin
            state <= STATE_ROWS;
          end else if (start && start_job.meet) begin
            state <= STATE_MEET;
          end else if (start && start_job.search_only) begin
            state <= STATE_DROP;
          end else if (start) begin
            state <= STATE_ALLOC;
          end
          search_pending <= start && start_job.search_valid;
          target_pending <= start && start_job.target_valid && !start_job.search_only;
          alloc_remaining <= (start && !start_job.target_valid) ? 2'd2 : 2'd1;
        end
        STATE_ROWS: begin
          if (search_ready && search_empty && job.meet) begin
            state <= STATE_MEET;
          end else if (search_ready && search_empty && job.search_only) begin
            state <= STATE_DROP;
          end else if (search_ready && search_empty) begin
            state <= STATE_ALLOC;
          end else if (issue) begin
            state <= STATE_WALK;
          end
        end
        STATE_WALK: begin
          if (hit_post) begin
            state <= STATE_IDLE;
          end else if (return_valid && at_end && job.meet) begin
            state <= STATE_MEET;
          end else if (return_valid && at_end && job.search_only) begin
            state <= STATE_DROP;
          end else if (return_valid && at_end) begin
            state <= STATE_ALLOC;
          end
        end
        STATE_DROP: begin
          if (drop_post) begin
            state <= STATE_IDLE;
          end
        end
        STATE_MEET: begin
          if (meet_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ALLOC: begin
          if (alloc_grant && alloc_remaining == 2'd1) begin
            state <= STATE_APPEND;
          end
        end
        // STATE_APPEND
        default: begin
          if (append_post) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = state == STATE_IDLE;

  // check the walk
  start_when_idle: assert property (@(posedge clk) disable iff (rst) !start || idle);
  request_free_at_return: assert property (@(posedge clk) disable iff (rst) !hop || request_free);
  outputs_free_at_hit: assert property (@(posedge clk) disable iff (rst) !hit_post || walk_ready);
  meet_writes_nothing: assert property (@(posedge clk) disable iff (rst) !meet_done || (!issue && !row_issue));
  search_fill_when_pending: assert property (@(posedge clk) disable iff (rst) !search_fill || search_pending);
  target_fill_when_pending: assert property (@(posedge clk) disable iff (rst) !target_fill || target_pending);
  header_without_wildcards: assert property (@(posedge clk) disable iff (rst)
    idle || job.is_post || (!job.op.any_source && !job.op.any_tag));
  stored_header_without_wildcards: assert property (@(posedge clk) disable iff (rst)
    !(state == STATE_WALK && return_valid && job.is_post) || (!return_word.link.any_source && !return_word.link.any_tag));

endmodule
