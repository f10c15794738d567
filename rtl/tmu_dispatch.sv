// Operation dispatch

module tmu_dispatch
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 hdr_head_valid,
  input  op_t                                  hdr_head,
  input  logic [BINS-1:0]                      hdr_head_bins,
  output logic                                 hdr_pop,
  input  logic                                 cmd_head_valid,
  input  op_t                                  cmd_head,
  input  logic [BINS-1:0]                      cmd_head_bins,
  output logic                                 cmd_pop,
  input  logic [BINS-1:0]                      row_valid [2],
  output logic [1:0]                           read_request,
  output logic [BIN_BITS-1:0]                  read_bin [2],
  output row_tag_t                             read_tag [2],
  input  logic [1:0]                           read_grant,
  input  logic [1:0]                           read_ready,
  input  logic [NUM_ENGINES-1:0]               engine_idle,
  output logic [NUM_ENGINES-1:0]               start,
  output dispatch_t                            start_job,
  input  logic [NUM_ENGINES-1:0]               done,
  input  logic [NUM_ENGINES-1:0]               done_hit,
  input  logic [1:0]                           reserve_return [NUM_ENGINES],
  input  logic [NUM_ENGINES-1:0]               unlock_valid,
  input  logic [BIN_BITS-1:0]                  unlock_bin [NUM_ENGINES],
  input  logic [NUM_ENGINES-1:0]               prq_append,
  input  logic [NUM_ENGINES-1:0]               umq_append,
  input  logic [NUM_ENGINES-1:0]               free_valid,
  input  logic [NUM_ENGINES-1:0]               meet_header,
  input  logic [NUM_ENGINES-1:0]               meet_post,
  input  logic [2:0]                           cmd_queued,
  input  logic                                 cmd_accepted,
  input  logic                                 window_full,
  input  logic                                 scan_en,
  output logic                                 header_wait,
  output logic                                 post_wait,
  output logic                                 meet_request,
  output completion_t                          meet_entry,
  input  logic                                 meet_grant
);

  localparam int INDEX_BITS = $clog2(NUM_ENGINES);

  logic [BINS-1:0]         lock;
  logic [BINS-1:0]         unlock_mask;
  logic [BINS-1:0]         prq_valid;
  logic [BINS-1:0]         umq_valid;
  logic [BINS-1:0]         start_bins;
  logic [11:0]             unreserved;
  logic [1:0]              reserving;
  logic [11:0]             available;
  logic [11:0]             released;
  logic [4:1]              header_room;
  logic [4:1]              lend_room;
  logic [2:0]              untried;
  logic                    lend;
  logic [2:0]              header_demand;
  logic [4:1]              post_room;
  logic [2:0]              post_demand;
  logic                    post_search_only;
  logic                    heads_meet;
  logic                    header_meet;
  logic                    post_meet;
  logic [1:0]              tables_free;
  logic                    engine_found;
  logic [INDEX_BITS-1:0]   engine;
  logic                    header_search_valid;
  logic                    header_target_valid;
  logic                    header_search_only;
  logic [1:0]              header_need;
  logic [1:0]              header_tables;
  logic                    header_go;
  logic                    post_search_valid;
  logic                    post_target_valid;
  logic [1:0]              post_need;
  logic [1:0]              post_tables;
  logic                    post_go;
  logic                    pick_post;
  logic                    select;
  logic [1:0]              select_tables;
  logic                    search_table;
  logic                    prefer_post;
  logic                    header_flight;
  logic [INDEX_BITS-1:0]   header_engine;
  logic                    header_done;
  logic                    header_event;
  logic                    header_event_seen;
  logic                    post_flight;
  logic [INDEX_BITS-1:0]   post_engine;
  logic                    post_done;
  logic                    post_event;
  logic                    post_event_seen;
  logic                    post_tried;
  logic                    returned;
  logic                    header_met;
  logic                    post_met;
  logic                    meet_start;
  logic                    meet_clock;

  // count the pool entries not yet reserved
  assign available = unreserved - 12'(reserving);

  // find the read ports that can take a read
  assign tables_free = read_ready;

  // pick the lowest idle engine
  always_comb begin
    engine = '0;
    engine_found = 1'b0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (engine_idle[e]) begin
        engine = INDEX_BITS'(e);
        engine_found = 1'b1;
      end
    end
  end

  // sort the valid rows by list, the PRQ row of a bin being in table bin[0]
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      prq_valid[b] = row_valid[b % 2][b];
      umq_valid[b] = row_valid[1 - b % 2][b];
    end
  end

  // check the header
  assign header_search_valid = (prq_valid & hdr_head_bins) != '0;
  assign header_target_valid = (umq_valid & hdr_head_bins) != '0;
  assign header_need = header_target_valid ? 2'd1 : 2'd2;
  assign header_demand = 3'(header_need) + 3'(reserving);
  assign header_search_only = !header_room[header_demand];

  always_comb begin
    header_tables = '0;
    header_tables[hdr_head.bin[0]] = header_search_valid;
    header_tables[!hdr_head.bin[0]] = header_target_valid && !header_search_only;
  end

  assign header_go = hdr_head_valid && (lock & hdr_head_bins) == '0 && !header_flight && !header_wait
                   && !(post_meet && meet_request) && engine_found && (header_tables & ~tables_free) == 2'b00;

  // check the post
  assign post_search_valid = (umq_valid & cmd_head_bins) != '0;
  assign post_target_valid = (prq_valid & cmd_head_bins) != '0;
  assign post_need = post_target_valid ? 2'd1 : 2'd2;
  assign post_demand = 3'(post_need) + 3'(reserving);
  assign post_search_only = !post_room[post_demand];

  always_comb begin
    post_tables = '0;
    post_tables[!cmd_head.bin[0]] = post_search_valid;
    post_tables[cmd_head.bin[0]] = post_target_valid && !post_search_only;
  end

  assign post_go = cmd_head_valid && (lock & cmd_head_bins) == '0 && !post_flight && !post_wait
                 && !(header_meet && meet_request) && engine_found && (post_tables & ~tables_free) == 2'b00;

  // match the two queue heads, for a job that meets the other waiting head
  // Both heads are registers, so the compare stays off the select paths.
  assign heads_meet = hdr_head.bin == cmd_head.bin
                    && ((hdr_head.key ^ cmd_head.key) & ~wildcard_mask(cmd_head.any_source, cmd_head.any_tag)) == 64'd0;
  assign header_meet = header_wait && heads_meet;
  assign post_meet = post_wait && heads_meet;

  // alternate when both queues can go
  assign pick_post = post_go && (!header_go || prefer_post);
  assign select = header_go || post_go;

  always_comb begin
    start_job.op = pick_post ? cmd_head : hdr_head;
    start_job.is_post = pick_post;
    start_job.search_only = pick_post ? post_search_only : header_search_only;
    start_job.search_valid = pick_post ? post_search_valid : header_search_valid;
    start_job.target_valid = pick_post ? post_target_valid : header_target_valid;
    start_job.reserve = pick_post ? (post_search_only ? 2'd0 : post_need) : (header_search_only ? 2'd0 : header_need);
    start_job.meet = pick_post ? header_meet : post_meet;
    select_tables = pick_post ? post_tables : header_tables;
    start_bins = pick_post ? cmd_head_bins : hdr_head_bins;
    search_table = start_job.op.bin[0] ^ pick_post;
  end

  always_comb begin
    start = '0;
    start[engine] = select;
  end

  // pop a search-only operation only when it matches, and a waiting head
  // when a job meets it
  assign header_done = header_flight && done[header_engine];
  assign post_done = post_flight && done[post_engine];
  assign header_met = meet_header != '0;
  assign post_met = meet_post != '0;
  assign hdr_pop = (select && !pick_post && !header_search_only) || (header_done && done_hit[header_engine]) || header_met;
  assign cmd_pop = (select && pick_post && !post_search_only) || (post_done && done_hit[post_engine]) || post_met;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_post <= 1'b0;
    end else if (select) begin
      prefer_post <= !pick_post;
    end
  end

  // hold the completion of a meet, built from both queue heads
  // At most one job that may meet is in flight, because the other head waits
  // on the job's bin, which the job locks. The completion is taken when the
  // job is dispatched and sent to the retire unit once the engine reports
  // the meet, so no engine carries the other head's fields. A job that could
  // meet waits while the last meet's completion is still being sent.
  assign meet_start = select && start_job.meet;

  tmu_clock_gate u_meet_gate (
    .clk(clk),
    .enable(meet_start),
    .test_enable(scan_en),
    .gated_clk(meet_clock)
  );

  always_ff @(posedge meet_clock) begin
    meet_entry.seq <= cmd_head.seq;
    meet_entry.source <= hdr_head.key.source;
    meet_entry.tag <= hdr_head.key.tag;
    meet_entry.receive_handle <= cmd_head.handle;
    meet_entry.message_handle <= hdr_head.handle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meet_request <= 1'b0;
    end else if (header_met || post_met) begin
      meet_request <= 1'b1;
    end else if (meet_grant) begin
      meet_request <= 1'b0;
    end
  end

  // prefetch the valid rows
  for (genvar t = 0; t < 2; t++) begin : g_read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_request[t] <= 1'b0;
      end else if (select && select_tables[t]) begin
        read_request[t] <= 1'b1;
      end else if (read_grant[t]) begin
        read_request[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (select && select_tables[t]) begin
        read_bin[t] <= start_job.op.bin;
        read_tag[t] <= {ENGINE_BITS'(engine), 1'(t) != search_table};
      end
    end
  end

  // lock the bin until its writes are acknowledged
  always_comb begin
    unlock_mask = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (unlock_valid[e]) begin
        unlock_mask[unlock_bin[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= '0;
    end else begin
      lock <= (lock & ~unlock_mask) | (select ? start_bins : '0);
    end
  end

  // reserve at dispatch and return on a hit
  // The count excludes the reservation of the last cycle, which waits one
  // cycle in its own register, so the select logic does not feed the adder
  // and compares the count with constants only. An allocation takes an
  // entry and its reservation together and leaves the count unchanged.
  always_comb begin
    released = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      released = released + 12'(reserve_return[e]) + 12'(free_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserving <= '0;
      unreserved <= 12'(POOL_ENTRIES);
    end else begin
      reserving <= select ? start_job.reserve : 2'd0;
      unreserved <= unreserved + released - 12'(reserving);
    end
  end

  // count the admitted posts that have not yet tried to reserve
  // Once the head has tried, the posts behind it can't try before it
  // leaves, and keeping entries for them would hold headers that a lend
  // lets through (a header that meets the waiting head may queue behind).
  assign untried = post_tried ? 3'd0 : cmd_queued + 3'(cmd_accepted);
  assign lend = window_full || post_tried || (cmd_queued == 3'd0 && !cmd_accepted);

  // room for a demand of 1 to 4, with the last reservation
  // A header keeps the post reserve unless the block lends it, and then
  // keeps two entries for each untried post. The floor is selected from
  // constant compares by the queue count and the input register, with no
  // adder, to keep the lend off the dispatch loop.
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      lend_room[k] = unreserved >= 12'(k);
      if (!post_tried) begin
        for (int c = 0; c <= 4; c++) begin
          if (cmd_queued == 3'(c)) begin
            lend_room[k] = cmd_accepted ? unreserved >= 12'(2 * c + 2 + k) : unreserved >= 12'(2 * c + k);
          end
        end
      end
      header_room[k] = unreserved >= 12'(POST_RESERVE + k) || (lend && lend_room[k]);
      post_room[k] = unreserved >= 12'(k);
    end
  end

  // hold a missed operation until an event that can change its outcome
  always_comb begin
    returned = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      returned = returned || reserve_return[e] != 2'd0;
    end
  end

  // A post that starts to wait has tried, which can open the lend.
  assign header_event = prq_append != '0 || free_valid != '0 || returned || (post_done && !done_hit[post_engine]);
  assign post_event = umq_append != '0 || free_valid != '0 || returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_flight <= 1'b0;
      header_event_seen <= 1'b0;
      header_wait <= 1'b0;
    end else begin
      header_event_seen <= header_event_seen || header_event;
      if (select && !pick_post && header_search_only) begin
        header_flight <= 1'b1;
        header_event_seen <= header_event;
      end
      if (header_done) begin
        header_flight <= 1'b0;
        header_wait <= !done_hit[header_engine] && !header_event_seen && !header_event;
      end else if (header_event || header_met) begin
        header_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      post_flight <= 1'b0;
      post_event_seen <= 1'b0;
      post_wait <= 1'b0;
      post_tried <= 1'b0;
    end else begin
      post_event_seen <= post_event_seen || post_event;
      if (select && pick_post && post_search_only) begin
        post_flight <= 1'b1;
        post_event_seen <= post_event;
        post_tried <= 1'b1;
      end
      if (cmd_pop) begin
        post_tried <= 1'b0;
      end
      if (post_done) begin
        post_flight <= 1'b0;
        post_wait <= !done_hit[post_engine] && !post_event_seen && !post_event;
      end else if (post_event || post_met) begin
        post_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select && !pick_post && header_search_only) begin
      header_engine <= engine;
    end
    if (select && pick_post && post_search_only) begin
      post_engine <= engine;
    end
  end

  // check locking and reservation
  dispatch_unlocked_bin: assert property (@(posedge clk) disable iff (rst) !select || !lock[start_job.op.bin]);
  unlock_locked_bin: assert property (@(posedge clk) disable iff (rst) (unlock_mask & ~lock) == '0);
  reservation_in_pool: assert property (@(posedge clk) disable iff (rst) unreserved >= 12'(reserving));
  header_keeps_reserve: assert property (@(posedge clk) disable iff (rst)
    !(select && !pick_post && !header_search_only) || available >= 12'(header_need) + 12'(POST_RESERVE)
    || (lend && available >= 12'(header_need) + 12'(2 * untried)));
  post_reserves_free_entries: assert property (@(posedge clk) disable iff (rst)
    !(select && pick_post && !post_search_only) || available >= 12'(post_need));
  waiting_at_head: assert property (@(posedge clk) disable iff (rst)
    (!header_wait || hdr_head_valid) && (!post_wait || cmd_head_valid));
  met_head_waits: assert property (@(posedge clk) disable iff (rst)
    (!header_met || (!header_flight && !(select && !pick_post))) && (!post_met || (!post_flight && !(select && pick_post))));
  one_meet_per_queue: assert property (@(posedge clk) disable iff (rst)
    $onehot0(meet_header) && $onehot0(meet_post) && !(header_met && post_met));
  meet_completion_sent: assert property (@(posedge clk) disable iff (rst)
    !((header_met || post_met) && meet_request));
  meet_grant_requested: assert property (@(posedge clk) disable iff (rst) !meet_grant || meet_request);
  meet_entry_held: assert property (@(posedge clk) disable iff (rst) !(meet_start && meet_request));

endmodule
