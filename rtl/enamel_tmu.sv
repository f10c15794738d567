// ENAMEL-TMU top level

module enamel_tmu
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_ready,
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,
  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  input  logic         scan_en,
  // scan_in is connected by scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // assign reset leaves by region
  localparam int RESET_HEADER = 0;
  localparam int RESET_COMMAND = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_ENGINES = 3;
  localparam int RESET_WEST = 4;
  localparam int RESET_EAST = 5;
  localparam int RESET_RETIRE = 6;
  localparam int RESET_REGS = 7;
  localparam int RESET_LEAVES = 8;

  logic [RESET_LEAVES-1:0]              rst;
  logic                                 port_enable;

  logic                                 hdr_head_valid;
  op_t                                  hdr_head;
  logic [BINS-1:0]                      hdr_head_bins;
  logic                                 hdr_pop;
  logic                                 hdr_accepted;
  logic                                 cmd_head_valid;
  op_t                                  cmd_head;
  logic [BINS-1:0]                      cmd_head_bins;
  logic                                 cmd_pop;
  logic                                 cmd_accepted;
  logic [7:0]                           outstanding;
  logic                                 window_full;

  logic [BINS-1:0]                      row_valid [2];
  logic [1:0]                           read_request;
  logic [BIN_BITS-1:0]                  read_bin [2];
  row_tag_t                             read_tag [2];
  logic [1:0]                           read_grant;
  logic [1:0]                           read_ready;
  logic [NUM_ENGINES-1:0]               table_write_request [2];
  logic [NUM_ENGINES-1:0]               table_write_grant [2];
  logic [NUM_ENGINES-1:0]               table_return_valid [2];
  logic [1:0]                           table_return_target;
  row_t                                 table_return_row [2];

  logic [NUM_ENGINES-1:0]               start;
  dispatch_t                            start_job;
  logic [NUM_ENGINES-1:0]               engine_idle;
  logic [NUM_ENGINES-1:0]               done;
  logic [NUM_ENGINES-1:0]               done_hit;
  logic [1:0]                           reserve_return [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               unlock_valid;
  logic [BIN_BITS-1:0]                  unlock_bin [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               prq_append;
  logic [NUM_ENGINES-1:0]               row_write_valid;
  logic [NUM_ENGINES-1:0]               row_write_table;
  logic [BIN_BITS-1:0]                  row_write_bin [NUM_ENGINES];
  row_t                                 row_write_row [NUM_ENGINES];

  logic [BANKS-1:0]                     engine_request_valid [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               engine_request_phase;
  bank_request_t                        engine_request [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               engine_granted;
  logic [NUM_ENGINES-1:0]               engine_return_valid;
  entry_word_t                          engine_return_word [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               bank_valid [BANKS];
  logic [NUM_ENGINES-1:0]               bank_phase;
  bank_request_t                        bank_request [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]               bank_grant [BANKS];
  logic [BANKS-1:0]                     bank_response_valid;
  logic [ENGINE_BITS-1:0]               bank_response_engine [BANKS];
  entry_word_t                          bank_response_word [BANKS];

  logic [NUM_ENGINES-1:0]               alloc_request;
  logic [NUM_ENGINES-1:0]               alloc_unexpected;
  logic [NUM_ENGINES-1:0]               alloc_grant;
  entry_t                               alloc_entry;
  logic [NUM_ENGINES-1:0]               free_valid;
  entry_t                               free_entry [NUM_ENGINES];
  logic [BANKS-1:0]                     take_valid;
  logic [7:0]                           take_row;
  logic [BANKS-1:0]                     bank_free_valid;
  logic [7:0]                           bank_free_row;
  logic [BANKS-1:0]                     has_free;
  logic [7:0]                           lowest_row [BANKS];
  logic [11:0]                          free_count;
  logic                                 header_wait;
  logic                                 post_wait;
  logic [2:0]                           cmd_queued;
  logic [NUM_ENGINES-1:0]               engine_umq_append;
  logic [NUM_ENGINES-1:0]               meet_header;
  logic [NUM_ENGINES-1:0]               meet_post;
  logic                                 umq_append;

  logic [NUM_ENGINES-1:0]               cpl_request;
  completion_t [NUM_ENGINES-1:0]        cpl_entry;
  logic [NUM_ENGINES-1:0]               cpl_grant;
  logic                                 meet_request;
  completion_t                          meet_entry;
  logic                                 meet_grant;
  logic                                 release_valid;
  logic                                 match_valid;

  // Drive scan_out low until the chains are stitched after placement.
  assign scan_out = '0;

  // distribute reset
  tmu_reset #(
    .LEAVES(RESET_LEAVES)
  ) u_rst (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_enable(port_enable)
  );

  // queue headers and commands
  tmu_ingress #(
    .IS_CMD(1'b0)
  ) u_hdr_in (
    .clk(clk),
    .rst(rst[RESET_HEADER]),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .in_valid(hdr_valid),
    .in_data(hdr_data),
    .in_ready(hdr_ready),
    .release_valid(1'b0),
    // The header queue has no post window.
    // verilator lint_off PINCONNECTEMPTY
    .outstanding(),
    .window_full(),
    .queued(),
    // verilator lint_on PINCONNECTEMPTY
    .head_valid(hdr_head_valid),
    .head(hdr_head),
    .head_bins(hdr_head_bins),
    .head_pop(hdr_pop),
    .accepted(hdr_accepted)
  );

  tmu_ingress #(
    .IS_CMD(1'b1)
  ) u_cmd_in (
    .clk(clk),
    .rst(rst[RESET_COMMAND]),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .in_valid(cmd_valid),
    .in_data(cmd_data),
    .in_ready(cmd_ready),
    .release_valid(release_valid),
    .outstanding(outstanding),
    .window_full(window_full),
    .head_valid(cmd_head_valid),
    .head(cmd_head),
    .head_bins(cmd_head_bins),
    .head_pop(cmd_pop),
    .accepted(cmd_accepted),
    .queued(cmd_queued)
  );

  // dispatch operations
  tmu_dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk(clk),
    .rst(rst[RESET_CORE]),
    .hdr_head_valid(hdr_head_valid),
    .hdr_head(hdr_head),
    .hdr_head_bins(hdr_head_bins),
    .hdr_pop(hdr_pop),
    .cmd_head_valid(cmd_head_valid),
    .cmd_head(cmd_head),
    .cmd_head_bins(cmd_head_bins),
    .cmd_pop(cmd_pop),
    .row_valid(row_valid),
    .read_request(read_request),
    .read_bin(read_bin),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .read_ready(read_ready),

    .engine_idle(engine_idle),
    .start(start),
    .start_job(start_job),
    .done(done),
    .done_hit(done_hit),
    .reserve_return(reserve_return),
    .unlock_valid(unlock_valid),
    .unlock_bin(unlock_bin),
    .prq_append(prq_append),
    .umq_append(engine_umq_append),
    .free_valid(free_valid),
    .meet_header(meet_header),
    .meet_post(meet_post),
    .cmd_queued(cmd_queued),
    .cmd_accepted(cmd_accepted),
    .window_full(window_full),
    .scan_en(scan_en),
    .header_wait(header_wait),
    .post_wait(post_wait),
    .meet_request(meet_request),
    .meet_entry(meet_entry),
    .meet_grant(meet_grant)
  );

  // split the bin tables by parity, A holding even PRQ and odd UMQ rows
  assign table_write_request[0] = row_write_valid & ~row_write_table;
  assign table_write_request[1] = row_write_valid & row_write_table;

  tmu_bin_table #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_bin_a (
    .clk(clk),
    .rst(rst[RESET_CORE]),
    .read_request(read_request[0]),
    .read_bin(read_bin[0]),
    .read_tag(read_tag[0]),
    .read_grant(read_grant[0]),
    .read_ready(read_ready[0]),
    .write_request(table_write_request[0]),
    .write_bin(row_write_bin),
    .write_row(row_write_row),
    .write_grant(table_write_grant[0]),
    .return_valid(table_return_valid[0]),
    .return_target(table_return_target[0]),
    .return_row(table_return_row[0]),
    .row_valid(row_valid[0])
  );

  tmu_bin_table #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_bin_b (
    .clk(clk),
    .rst(rst[RESET_CORE]),
    .read_request(read_request[1]),
    .read_bin(read_bin[1]),
    .read_tag(read_tag[1]),
    .read_grant(read_grant[1]),
    .read_ready(read_ready[1]),
    .write_request(table_write_request[1]),
    .write_bin(row_write_bin),
    .write_row(row_write_row),
    .write_grant(table_write_grant[1]),
    .return_valid(table_return_valid[1]),
    .return_target(table_return_target[1]),
    .return_row(table_return_row[1]),
    .row_valid(row_valid[1])
  );

  // walk the lists
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    tmu_engine u_engine (
      .clk(clk),
      .rst(rst[RESET_ENGINES]),
      .scan_en(scan_en),
      .start(start[e]),
      .start_job(start_job),
      .idle(engine_idle[e]),
      .done(done[e]),
      .done_hit(done_hit[e]),
      .reserve_return(reserve_return[e]),
      .unlock_valid(unlock_valid[e]),
      .unlock_bin(unlock_bin[e]),
      .prq_append(prq_append[e]),
      .umq_append(engine_umq_append[e]),
      .meet_header(meet_header[e]),
      .meet_post(meet_post[e]),
      .fill_valid({table_return_valid[1][e], table_return_valid[0][e]}),
      .fill_target(table_return_target),
      .fill_row(table_return_row),
      .row_write_valid(row_write_valid[e]),
      .row_write_table(row_write_table[e]),
      .row_write_bin(row_write_bin[e]),
      .row_write_row(row_write_row[e]),
      .row_write_grant({table_write_grant[1][e], table_write_grant[0][e]}),
      .request_valid(engine_request_valid[e]),
      .request_phase(engine_request_phase[e]),
      .request(engine_request[e]),
      .granted(engine_granted[e]),
      .return_valid(engine_return_valid[e]),
      .return_word(engine_return_word[e]),
      .alloc_request(alloc_request[e]),
      .alloc_unexpected(alloc_unexpected[e]),
      .alloc_grant(alloc_grant[e]),
      .alloc_entry(alloc_entry),
      .free_valid(free_valid[e]),
      .free_entry(free_entry[e]),
      .cpl_request(cpl_request[e]),
      .cpl_entry(cpl_entry[e]),
      .cpl_grant(cpl_grant[e])
    );
  end

  // connect engines and banks
  tmu_xbar #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_xbar (
    .clk(clk),
    .rst(rst[RESET_ENGINES]),
    .scan_en(scan_en),
    .engine_valid(engine_request_valid),
    .engine_phase(engine_request_phase),
    .engine_request(engine_request),
    .engine_granted(engine_granted),
    .engine_return_valid(engine_return_valid),
    .engine_return_word(engine_return_word),
    .bank_valid(bank_valid),
    .bank_phase(bank_phase),
    .bank_request(bank_request),
    .bank_grant(bank_grant),
    .bank_response_valid(bank_response_valid),
    .bank_response_engine(bank_response_engine),
    .bank_response_word(bank_response_word)
  );

  // store the pool in eight banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tmu_bank #(
      .NUM_ENGINES(NUM_ENGINES)
    ) u_bank (
      .clk(clk),
      .rst(rst[b < BANKS / 2 ? RESET_WEST : RESET_EAST]),
      .scan_en(scan_en),
      .request_valid(bank_valid[b]),
      .request_phase(bank_phase),
      .request(bank_request),
      .grant(bank_grant[b]),
      .response_valid(bank_response_valid[b]),
      .response_engine(bank_response_engine[b]),
      .response_word(bank_response_word[b]),
      .take_valid(take_valid[b]),
      .take_row(take_row),
      .free_valid(bank_free_valid[b]),
      .free_row(bank_free_row),
      .has_free(has_free[b]),
      .lowest_row(lowest_row[b])
    );
  end

  // allocate and free entries
  tmu_alloc #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_alloc (
    .clk(clk),
    .rst(rst[RESET_CORE]),
    .alloc_request(alloc_request),
    .alloc_grant(alloc_grant),
    .alloc_entry(alloc_entry),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .take_valid(take_valid),
    .take_row(take_row),
    .bank_free_valid(bank_free_valid),
    .bank_free_row(bank_free_row),
    .has_free(has_free),
    .lowest_row(lowest_row),
    .free_count(free_count)
  );

  // The final entry of a header's append counts it as unexpected. The
  // allocator grants one entry a cycle, so the count sees one at a time.
  assign umq_append = (alloc_grant & alloc_unexpected) != '0;

  // retire completions in order, from the engines and from dispatch's meets
  tmu_retire #(
    .WRITERS(NUM_ENGINES + 1)
  ) u_retire (
    .clk(clk),
    .rst(rst[RESET_RETIRE]),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .cpl_request({meet_request, cpl_request}),
    .cpl_entry({meet_entry, cpl_entry}),
    .cpl_grant({meet_grant, cpl_grant}),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .release_valid(release_valid),
    .match_valid(match_valid)
  );

  // serve the register port
  tmu_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .clk(clk),
    .rst(rst[RESET_REGS]),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .engine_busy(~engine_idle),
    .engine_done(done),
    .hdr_head_valid(hdr_head_valid),
    .hdr_pop(hdr_pop),
    .cmd_head_valid(cmd_head_valid),
    .cmd_pop(cmd_pop),
    .outstanding(outstanding),
    .window_full(window_full),
    .release_valid(release_valid),
    .free_count(free_count),
    .header_wait(header_wait),
    .post_wait(post_wait),
    .hdr_accepted(hdr_accepted),
    .cmd_accepted(cmd_accepted),
    .match_valid(match_valid),
    .umq_append(umq_append)
  );

endmodule
