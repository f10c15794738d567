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
  input  logic [NUM_ENGINES-1:0]               free_valid,
  output logic                                 header_wait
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
  logic [2:0]              header_demand;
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
  logic [INDEX_BITS-1:0]   flight_engine;
  logic                    flight_done;
  logic                    event_now;
  logic                    event_seen;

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
                   && engine_found && (header_tables & ~tables_free) == 2'b00;

  // check the post
  assign post_search_valid = (umq_valid & cmd_head_bins) != '0;
  assign post_target_valid = (prq_valid & cmd_head_bins) != '0;
  assign post_need = post_target_valid ? 2'd1 : 2'd2;

  always_comb begin
    post_tables = '0;
    post_tables[!cmd_head.bin[0]] = post_search_valid;
    post_tables[cmd_head.bin[0]] = post_target_valid;
  end

  // Posts never wait for the pool: headers leave them 192 entries, which
  // cover the 128 posts of the window and the 64 PRQ end entries.
  assign post_go = cmd_head_valid && (lock & cmd_head_bins) == '0
                 && engine_found && (post_tables & ~tables_free) == 2'b00;

  // alternate when both queues can go
  assign pick_post = post_go && (!header_go || prefer_post);
  assign select = header_go || post_go;

  always_comb begin
    start_job.op = pick_post ? cmd_head : hdr_head;
    start_job.is_post = pick_post;
    start_job.search_only = !pick_post && header_search_only;
    start_job.search_valid = pick_post ? post_search_valid : header_search_valid;
    start_job.target_valid = pick_post ? post_target_valid : header_target_valid;
    start_job.reserve = pick_post ? post_need : (header_search_only ? 2'd0 : header_need);
    select_tables = pick_post ? post_tables : header_tables;
    start_bins = pick_post ? cmd_head_bins : hdr_head_bins;
    search_table = start_job.op.bin[0] ^ pick_post;
  end

  always_comb begin
    start = '0;
    start[engine] = select;
  end

  // pop a search-only header only when it matches
  assign flight_done = header_flight && done[flight_engine];
  assign cmd_pop = select && pick_post;
  assign hdr_pop = (select && !pick_post && !header_search_only) || (flight_done && done_hit[flight_engine]);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_post <= 1'b0;
    end else if (select) begin
      prefer_post <= !pick_post;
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

  // room for a header whose demand, with the last reservation, is 1 to 4
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      header_room[k] = unreserved >= 12'(POST_RESERVE + k);
    end
  end

  // hold a missed header until a PRQ append or a free
  assign event_now = prq_append != '0 || free_valid != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_flight <= 1'b0;
      event_seen <= 1'b0;
      header_wait <= 1'b0;
    end else begin
      event_seen <= event_seen || event_now;
      if (select && start_job.search_only) begin
        header_flight <= 1'b1;
        event_seen <= event_now;
      end
      if (flight_done) begin
        header_flight <= 1'b0;
        header_wait <= !done_hit[flight_engine] && !event_seen && !event_now;
      end else if (event_now) begin
        header_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select && start_job.search_only) begin
      flight_engine <= engine;
    end
  end

  // check locking and reservation
  dispatch_unlocked_bin: assert property (@(posedge clk) disable iff (rst) !select || !lock[start_job.op.bin]);
  unlock_locked_bin: assert property (@(posedge clk) disable iff (rst) (unlock_mask & ~lock) == '0);
  reservation_in_pool: assert property (@(posedge clk) disable iff (rst) unreserved >= 12'(reserving));
  post_never_waits_for_pool: assert property (@(posedge clk) disable iff (rst)
    !cmd_head_valid || available >= 12'(post_need));

endmodule
