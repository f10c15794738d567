// ENAMEL-TMU testbench core

`timescale 1ns/1ps

module tmu_bench #(
  parameter int EXPECTED_ENGINES = 0
) (
  output logic         clk,
  output logic         rst_n,
  output logic         hdr_valid,
  output logic [127:0] hdr_data,
  input  logic         hdr_ready,
  output logic         cmd_valid,
  output logic [127:0] cmd_data,
  input  logic         cmd_ready,
  input  logic         cpl_valid,
  input  logic [127:0] cpl_data,
  output logic         cpl_ready,
  output logic         reg_req,
  output logic         reg_we,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_irq,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  localparam int STREAM_DEPTH = 131072;
  localparam int CONTROL_DEPTH = 4096;
  localparam int WINDOW = 128;
  localparam int RESET_LENGTH = 4;
  localparam int READY_AFTER_RELEASE = 4;
  localparam int REG_LATENCY = 4;
  localparam int HOP_SPEC = 5;
  localparam int HOP_LIMIT = 8;
  localparam int NONE = 'hFFFF;
  localparam int UNSET = 32'hFFFF_FFFF;
  localparam int ERROR_LIMIT = 5;

  // control operations
  localparam int OP_END = 'h00;
  localparam int OP_SEGMENT = 'h01;
  localparam int OP_PHASE = 'h02;
  localparam int OP_WAIT_SENT = 'h03;
  localparam int OP_WAIT_CPL = 'h04;
  localparam int OP_IDLE = 'h05;
  localparam int OP_WRITE = 'h06;
  localparam int OP_READ = 'h07;
  localparam int OP_POLL = 'h08;
  localparam int OP_CPL_MODE = 'h09;
  localparam int OP_RESET = 'h0A;
  localparam int OP_CHECK_READY = 'h0B;
  localparam int OP_NO_CPL = 'h0C;
  localparam int OP_BURST = 'h0D;
  localparam int OP_WORKLOAD = 'h0E;
  localparam int OP_HOP_STEP = 'h0F;
  localparam int OP_HOP_REPORT = 'h10;
  localparam int OP_WD_EXPECT = 'h11;
  localparam int OP_COUNTER_CHECK = 'h12;
  localparam int OP_CHECK_ID = 'h13;
  localparam int OP_REG_BACKGROUND = 'h14;
  localparam int OP_SEGMENT_END = 'h15;
  localparam int OP_READ_NONZERO = 'h16;
  localparam int OP_WAIT_STALL = 'h17;
  localparam int OP_EXPECT_IRQ = 'h18;

  // reset triggers
  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_RANDOM = 1;
  localparam int TRIGGER_HEADER = 2;
  localparam int TRIGGER_POST = 3;
  localparam int TRIGGER_COMPLETION = 4;
  localparam int TRIGGER_REG_ACK = 5;
  localparam int TRIGGER_REG_PENDING = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_WATCHDOG_SOURCE = 12'h010;
  localparam logic [11:0] REG_WINDOW_STATUS = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h034;

  // case files
  logic [255:0] header_mem [STREAM_DEPTH];
  logic [255:0] post_mem [STREAM_DEPTH];
  logic [255:0] completion_mem [STREAM_DEPTH];
  logic [255:0] control_mem [CONTROL_DEPTH];

  string test_name;
  string case_name;
  int seed;
  int max_cycles;
  real period_ns;
  int errors;
  int unsigned rng_state;
  int unsigned edge_count;
  int engines;

  // reset tracking
  logic rst_prev;
  logic reset_seen;
  int unsigned reset_edge;
  int unsigned release_edge;
  logic release_seen;
  int reset_length;
  logic hold_valids;
  logic hold_request;

  // stream state
  int header_index;
  int header_end;
  int post_index;
  int post_end;
  int header_gap;
  logic header_gap_loaded;
  int post_gap;
  logic post_gap_loaded;
  int unsigned header_accept [STREAM_DEPTH];
  int unsigned post_accept [STREAM_DEPTH];
  int unsigned offer_edge [STREAM_DEPTH];
  int phase;
  int completion_start;
  int completion_count;
  int completions_received;
  int unsigned first_input_edge;
  int unsigned last_completion_edge;
  int unsigned header_count;
  int unsigned post_count;
  int unsigned completion_total;
  int unsigned count_history [3][16];
  int outstanding;
  logic completion_held;
  logic [127:0] completion_held_data;
  int completion_mode;
  int completion_low_percent;

  // segment load request from the control thread
  logic segment_request;
  int segment_header_start;
  int segment_header_end;
  int segment_post_start;
  int segment_post_end;
  int segment_completion_start;
  int segment_completion_count;

  // register requester
  logic control_request;
  logic control_done;
  logic control_we;
  logic [11:0] control_addr;
  logic [31:0] control_wdata;
  logic [31:0] control_rdata;
  int unsigned control_raise_edge;
  int unsigned control_ack_edge;
  logic serving_control;
  logic background_enable;
  logic background_active;
  logic background_check;
  logic [31:0] background_expect;
  logic [31:0] background_mask;
  int register_gap;
  int unsigned request_edge;
  logic [31:0] scratch_shadow;
  logic irq_enable_shadow;
  int unsigned irq_enable_edge;
  logic ack_seen_last;

  // hop figures
  int hop_max [8];
  int hop_overall;

  // random numbers
  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + next_random() % (high - low + 1);
  endfunction

  // failure reporting
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // stream entry fields
  function automatic int entry_gap(logic [255:0] entry);
    return int'(entry[143:128]);
  endfunction

  function automatic int entry_dep(logic [255:0] entry);
    return int'(entry[159:144]);
  endfunction

  function automatic int entry_delay(logic [255:0] entry);
    return int'(entry[175:160]);
  endfunction

  function automatic int entry_phase(logic [255:0] entry);
    return int'(entry[191:176]);
  endfunction

  function automatic int entry_seq(logic [255:0] entry);
    return int'(entry[207:192]);
  endfunction

  function automatic int entry_kind(logic [255:0] entry);
    return int'(entry[215:208]);
  endfunction

  function automatic logic [31:0] engine_bits();
    return (32'h1 << engines) - 32'h1;
  endfunction

  function automatic logic [31:0] expand_mask(logic [31:0] mask);
    logic [31:0] result;
    result = mask & 32'h1FFF_FFFF;
    if (mask[31] || mask[29])
      result |= engine_bits();
    if (mask[30])
      result |= 32'h3F & ~engine_bits();
    return result;
  endfunction

  function automatic logic released(logic [255:0] entry, int other_index,
                                    int unsigned other_accept);
    int dep;
    dep = entry_dep(entry);
    if (entry_phase(entry) > phase)
      return 1'b0;
    if (dep == NONE)
      return 1'b1;
    if (other_index <= dep)
      return 1'b0;
    return edge_count >= other_accept + entry_delay(entry);
  endfunction

  // clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // output checks, sampled before this edge's updates
  task automatic check_outputs();
    if (!reset_seen)
      return;
    if (!rst_prev) begin
      if (hdr_ready)
        fail("hdr_ready high in reset");
      if (cmd_ready)
        fail("cmd_ready high in reset");
      if (cpl_valid)
        fail("cpl_valid high in reset");
      if (reg_ack)
        fail("reg_ack high in reset");
      if (reg_irq)
        fail("reg_irq high in reset");
    end
    if (!reg_ack && reg_rdata != 32'h0)
      fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
    if (reg_ack && !reg_req)
      fail("reg_ack without a request");
    if (reg_ack && ack_seen_last)
      fail("reg_ack high for more than one cycle");
    if (release_seen && edge_count == release_edge + 1) begin
      if (hdr_ready || cmd_ready)
        fail("ready high in the cycle after the reset release edge");
    end
    if (release_seen && edge_count == release_edge + READY_AFTER_RELEASE + 1 && rst_prev) begin
      if (!hdr_ready)
        fail("hdr_ready still low four edges after reset");
      if (!cmd_ready)
        fail("cmd_ready still low four edges after reset");
    end
    if (release_seen && reg_ack && edge_count < release_edge + READY_AFTER_RELEASE + 1)
      fail("reg_ack earlier than four edges after reset");
    if (completion_held && rst_prev) begin
      if (!cpl_valid)
        fail("cpl_valid fell without a transfer");
      else if (cpl_data != completion_held_data)
        fail("cpl_data changed without a transfer");
    end
    if (outstanding >= WINDOW && cmd_ready)
      fail($sformatf("cmd_ready high with %0d posts outstanding", outstanding));
    if (reg_irq && !irq_enable_shadow && edge_count > irq_enable_edge + 2)
      fail("reg_irq high with IRQ_ENABLE clear");
  endtask

  // header port
  task automatic drive_headers();
    logic [255:0] entry;
    if (hdr_valid && hdr_ready) begin
      header_accept[header_index] = edge_count;
      header_index++;
      header_count++;
      header_gap_loaded = 1'b0;
      if (first_input_edge == UNSET)
        first_input_edge = edge_count;
    end
    if (!hdr_valid || hdr_ready) begin
      hdr_valid <= 1'b0;
      if (header_index < header_end && (rst_n || hold_valids)) begin
        entry = header_mem[header_index];
        if (released(entry, post_index, post_accept[entry_dep(entry) % STREAM_DEPTH])) begin
          if (!header_gap_loaded) begin
            header_gap = entry_gap(entry);
            header_gap_loaded = 1'b1;
          end
          if (header_gap == 0) begin
            hdr_valid <= 1'b1;
            hdr_data <= entry[127:0];
          end else begin
            header_gap--;
          end
        end
      end
    end
  endtask

  // command port
  task automatic drive_posts();
    logic [255:0] entry;
    if (cmd_valid && cmd_ready) begin
      post_accept[post_index] = edge_count;
      post_index++;
      post_count++;
      outstanding++;
      post_gap_loaded = 1'b0;
      if (first_input_edge == UNSET)
        first_input_edge = edge_count;
    end
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= 1'b0;
      if (post_index < post_end && (rst_n || hold_valids)) begin
        entry = post_mem[post_index];
        if (released(entry, header_index, header_accept[entry_dep(entry) % STREAM_DEPTH])) begin
          if (!post_gap_loaded) begin
            post_gap = entry_gap(entry);
            post_gap_loaded = 1'b1;
          end
          if (post_gap == 0) begin
            cmd_valid <= 1'b1;
            cmd_data <= entry[127:0];
          end else begin
            post_gap--;
          end
        end
      end
    end
  endtask

  // completion port
  task automatic take_completions();
    logic [127:0] expected;
    int seq;
    completion_held = 1'b0;
    if (cpl_valid) begin
      seq = int'(cpl_data[15:0]);
      if (seq < STREAM_DEPTH && offer_edge[seq] == UNSET)
        offer_edge[seq] = edge_count;
    end
    if (cpl_valid && cpl_ready) begin
      if (completions_received >= completion_count) begin
        fail($sformatf("unexpected completion %032h", cpl_data));
      end else begin
        expected = completion_mem[completion_start + completions_received][127:0];
        if (cpl_data != expected)
          fail($sformatf("completion %0d is %032h, expected %032h", completions_received,
                         cpl_data, expected));
      end
      completions_received++;
      completion_total++;
      outstanding--;
      last_completion_edge = edge_count;
    end else if (cpl_valid && rst_n) begin
      completion_held = 1'b1;
      completion_held_data = cpl_data;
    end
    case (completion_mode)
      0: cpl_ready <= 1'b1;
      1: cpl_ready <= (random_range(1, 100) > completion_low_percent);
      default: cpl_ready <= 1'b0;
    endcase
  endtask

  // register requester
  task automatic background_pick();
    int unsigned choice;
    choice = random_range(0, 3);
    background_check = 1'b1;
    background_mask = 32'hFFFF_FFFF;
    reg_we <= 1'b0;
    reg_wdata <= 32'h0;
    case (choice)
      0: begin
        reg_we <= 1'b1;
        reg_addr <= REG_SCRATCH;
        reg_wdata <= next_random();
        background_check = 1'b0;
      end
      1: begin
        reg_addr <= REG_SCRATCH;
        background_expect = scratch_shadow;
      end
      2: begin
        reg_addr <= REG_ID;
        background_expect = 32'h544D_0100 | engines;
      end
      default: begin
        reg_addr <= REG_WINDOW_STATUS;
        background_check = 1'b0;
      end
    endcase
  endtask

  // A request raised before the block is out of reset counts from edge m + 4.
  task automatic drive_registers();
    int unsigned effective;
    if (reg_req && reg_ack) begin
      effective = request_edge;
      if (release_seen && request_edge <= release_edge + READY_AFTER_RELEASE)
        effective = release_edge + READY_AFTER_RELEASE;
      if (edge_count > effective + REG_LATENCY + 1)
        fail($sformatf("reg_ack %0d cycles after the request", edge_count - effective - 1));
      if (reg_we && reg_addr[11:2] == REG_SCRATCH[11:2] && rst_n)
        scratch_shadow = reg_wdata;
      if (reg_we && reg_addr[11:2] == REG_IRQ_ENABLE[11:2] && rst_n) begin
        irq_enable_shadow = reg_wdata[0];
        irq_enable_edge = edge_count;
      end
      if (serving_control) begin
        control_rdata = reg_rdata;
        control_raise_edge = request_edge;
        control_ack_edge = edge_count;
        control_done = 1'b1;
        serving_control = 1'b0;
      end else if (background_active) begin
        if (!reg_we && reg_addr == REG_WINDOW_STATUS &&
            (reg_rdata[7:0] > WINDOW || reg_rdata[8] != (reg_rdata[7:0] == WINDOW)))
          fail($sformatf("WINDOW_STATUS reads %08h", reg_rdata));
        if (background_check && rst_n && ((reg_rdata ^ background_expect) & background_mask) != 0)
          fail($sformatf("register %03h reads %08h, expected %08h", reg_addr, reg_rdata,
                         background_expect));
        background_active = 1'b0;
      end
      reg_req <= 1'b0;
      register_gap = int'(random_range(1, 3));
    end else if (!reg_req) begin
      if (register_gap > 0) begin
        register_gap--;
      end else if (rst_n || hold_request) begin
        if (control_request && !control_done) begin
          reg_req <= 1'b1;
          reg_we <= control_we;
          reg_addr <= control_addr;
          reg_wdata <= control_wdata;
          serving_control = 1'b1;
          request_edge = edge_count;
        end else if (background_enable && rst_n) begin
          background_pick();
          reg_req <= 1'b1;
          background_active = 1'b1;
          request_edge = edge_count;
        end
      end
    end
  endtask

  // the first edge of a reset
  task automatic enter_reset();
    reset_edge = edge_count;
    hdr_valid <= 1'b0;
    cmd_valid <= 1'b0;
    header_end = header_index;
    post_end = post_index;
    outstanding = 0;
    header_count = 0;
    post_count = 0;
    completion_total = 0;
    completion_held = 1'b0;
    scratch_shadow = 32'h0;
    irq_enable_shadow = 1'b0;
    irq_enable_edge = edge_count;
    if (reg_req && !reg_ack) begin
      if (hold_request && !reg_we && !serving_control && background_active) begin
        background_expect = (reg_addr == REG_SCRATCH) ? 32'h0 : background_expect;
      end else begin
        reg_req <= 1'b0;
        if (serving_control)
          fail("control register access cut by reset");
        serving_control = 1'b0;
        background_active = 1'b0;
      end
    end
    register_gap = 0;
  endtask

  // per-edge work
  always @(posedge clk) begin
    check_outputs();
    if (segment_request) begin
      header_index = segment_header_start;
      header_end = segment_header_end;
      post_index = segment_post_start;
      post_end = segment_post_end;
      completion_start = segment_completion_start;
      completion_count = segment_completion_count;
      completions_received = 0;
      header_gap_loaded = 1'b0;
      post_gap_loaded = 1'b0;
      first_input_edge = UNSET;
      last_completion_edge = 0;
      phase = 0;
      for (int index = 0; index < STREAM_DEPTH; index++)
        offer_edge[index] = UNSET;
      segment_request = 1'b0;
    end
    drive_headers();
    drive_posts();
    take_completions();
    drive_registers();
    count_history[0][edge_count % 16] = header_count;
    count_history[1][edge_count % 16] = post_count;
    count_history[2][edge_count % 16] = completion_total;
    if (!rst_n && rst_prev) begin
      reset_seen = 1'b1;
      release_seen = 1'b0;
      enter_reset();
    end
    if (!rst_n && edge_count == reset_edge + reset_length - 1)
      rst_n <= 1'b1;
    if (rst_n && !rst_prev && reset_seen) begin
      release_edge = edge_count;
      release_seen = 1'b1;
      hold_valids = 1'b0;
      hold_request = 1'b0;
    end
    ack_seen_last = reg_ack;
    rst_prev = rst_n;
    edge_count++;
    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
      $finish;
    end
  end

  // control thread tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic register_access(logic we, logic [11:0] address, logic [31:0] data,
                                 output logic [31:0] rdata);
    control_we = we;
    control_addr = address;
    control_wdata = data;
    control_done = 1'b0;
    control_request = 1'b1;
    while (!control_done)
      @(negedge clk);
    rdata = control_rdata;
    control_request = 1'b0;
    control_done = 1'b0;
  endtask

  task automatic register_read_check(logic [11:0] address, logic [31:0] expected,
                                     logic [31:0] mask);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value,
                     expected, mask));
  endtask

  task automatic wait_until_sent(int timeout, int streams);
    int waited;
    int select;
    waited = 0;
    select = (streams == 0) ? 3 : streams;
    while ((select[0] && header_index < header_end &&
            entry_phase(header_mem[header_index]) <= phase) ||
           (select[1] && post_index < post_end &&
            entry_phase(post_mem[post_index]) <= phase)) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("inputs not taken within %0d cycles (header %0d, post %0d)", timeout,
                       header_index, post_index));
        return;
      end
    end
  endtask

  task automatic wait_completions(int count, int timeout);
    int waited;
    waited = 0;
    while (completions_received < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d of %0d completions within %0d cycles", completions_received, count,
                       timeout));
        return;
      end
    end
  endtask

  // A missing case file would leave an empty control program, which ends at once and
  // passes. Count the entries, so that a file longer than its array fails by name.
  task automatic check_case_file(string path, int depth, output logic fits);
    int handle;
    int entries;
    string line;
    fits = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    entries = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//")
        entries++;
    end
    $fclose(handle);
    if (entries > depth)
      fail($sformatf("case file %s has %0d entries, the testbench holds %0d", path, entries,
                     depth));
    else if (entries == 0)
      fail($sformatf("case file %s is empty", path));
    else
      fits = 1'b1;
  endtask

  task automatic read_id(logic [11:0] address);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (value[31:8] != 24'h544D01 || value[7:0] < 3 || value[7:0] > 6)
      fail($sformatf("ID reads %08h", value));
    else if (EXPECTED_ENGINES != 0 && value[7:0] != EXPECTED_ENGINES)
      fail($sformatf("ID reads %08h, built with %0d engines", value, EXPECTED_ENGINES));
    engines = int'(value[7:0]);
  endtask

  task automatic do_reset(int length, int trigger, int low, int high, int flags);
    int waited;
    int delay;
    waited = 0;
    if (trigger == TRIGGER_RANDOM) begin
      delay = int'(random_range(low, high));
      wait_cycles(delay);
    end else if (trigger != TRIGGER_NOW) begin
      wait_cycles(low);
      forever begin
        if (trigger == TRIGGER_HEADER && hdr_valid && hdr_ready)
          break;
        if (trigger == TRIGGER_POST && cmd_valid && cmd_ready)
          break;
        if (trigger == TRIGGER_COMPLETION && cpl_valid && cpl_ready)
          break;
        if (trigger == TRIGGER_REG_ACK && reg_req && reg_ack)
          break;
        if (trigger == TRIGGER_REG_PENDING && reg_req && !reg_ack && !reg_we)
          break;
        @(negedge clk);
        waited++;
        if (waited > 50000) begin
          fail($sformatf("reset trigger %0d never seen", trigger));
          break;
        end
      end
    end
    $display("bench: reset (trigger %0d, %0d cycles) at cycle %0d", trigger, length, edge_count);
    hold_valids = flags[0];
    hold_request = flags[1];
    reset_length = length;
    rst_n = 1'b0;
    @(negedge clk);
  endtask

  task automatic hop_step(int far_seq, int near_seq, int bank);
    int far_latency;
    int near_latency;
    int hop;
    far_latency = int'(offer_edge[far_seq]) - int'(post_accept[segment_post_start + far_seq]);
    near_latency = int'(offer_edge[near_seq]) - int'(post_accept[segment_post_start + near_seq]);
    hop = far_latency - near_latency;
    $display("bench: hop into bank %0d: %0d cycles (latency %0d against %0d)", bank, hop,
             far_latency, near_latency);
    if (offer_edge[far_seq] == UNSET || offer_edge[near_seq] == UNSET)
      fail("hop measured on a completion that was not offered");
    if (hop > HOP_LIMIT)
      fail($sformatf("hop into bank %0d takes %0d cycles, above %0d", bank, hop, HOP_LIMIT));
    else if (hop != HOP_SPEC)
      fail($sformatf("hop into bank %0d takes %0d cycles, not %0d", bank, hop, HOP_SPEC));
    if (hop > hop_max[bank])
      hop_max[bank] = hop;
    if (hop > hop_overall)
      hop_overall = hop;
  endtask

  task automatic hop_report();
    $display("FIGURE hop_cycles %0d", hop_overall);
    for (int bank = 0; bank < 8; bank++) begin
      if (hop_max[bank] < 0)
        fail($sformatf("no hop measured into bank %0d", bank));
      $display("FIGURE hop_bank%0d_cycles %0d", bank, hop_max[bank]);
    end
  endtask

  // Cycles per match run from the first input accepted in the segment to the edge that takes
  // the last completion. The contended hop is estimated from headers that hit the first PRQ
  // entry and whose completion was not held back by an older post (offered two or more cycles
  // after its predecessor): the spread of their accept-to-offer latency is charged to their one
  // hop and added to the uncontended hop. Queueing before dispatch is charged too, so the
  // figure is an upper estimate.
  task automatic workload_figures(int match_total);
    real per_match;
    int samples;
    int second_hits;
    int latency;
    int shortest;
    int longest;
    int seq;
    per_match = real'(last_completion_edge - first_input_edge) / real'(match_total);
    $display("FIGURE cycles_per_match %0.3f", per_match);
    samples = 0;
    second_hits = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int index = segment_header_start; index < segment_header_end; index++) begin
      seq = entry_seq(header_mem[index]);
      if (entry_kind(header_mem[index]) == 2)
        second_hits++;
      if (seq != NONE && entry_kind(header_mem[index]) == 1 && offer_edge[seq] != UNSET &&
          (seq == 0 || offer_edge[seq] >= offer_edge[seq - 1] + 2)) begin
        latency = int'(offer_edge[seq]) - int'(header_accept[index]);
        samples++;
        if (latency < shortest)
          shortest = latency;
        if (latency > longest)
          longest = latency;
      end
    end
    if (samples == 0 || second_hits == 0) begin
      fail("workload has no unheld first-entry hits or no second-entry hits");
      return;
    end
    $display("bench: %0d second-entry hits; %0d unheld first-entry hits, latency %0d to %0d",
             second_hits, samples, shortest, longest);
    $display("FIGURE contended_hop_cycles %0d", HOP_SPEC + longest - shortest);
  endtask

  task automatic watchdog_expect(logic [31:0] required, logic [31:0] forbidden, int early,
                                 int late, int stream, int index);
    logic [31:0] value;
    logic [31:0] need;
    logic [31:0] forbid;
    logic complete;
    int unsigned reference;
    int waited;
    need = expand_mask(required);
    forbid = expand_mask(forbidden);
    waited = 0;
    if (index == -1)
      index = (stream == 0) ? header_index - 1 : post_index - 1;
    while ((stream == 0 && header_index <= index) || (stream == 1 && post_index <= index)) begin
      @(negedge clk);
      waited++;
      if (waited > 50000) begin
        fail("watchdog reference input never taken");
        return;
      end
    end
    reference = (stream == 0) ? header_accept[index] : post_accept[index];
    complete = 1'b0;
    while (!complete) begin
      register_access(1'b0, REG_WATCHDOG_SOURCE, 32'h0, value);
      if ((value & forbid) != 0)
        fail($sformatf("WATCHDOG_SOURCE %08h has a bit that must stay clear (%08h)", value,
                       forbid));
      if ((value & need) != 0 && control_ack_edge <= reference + early)
        fail($sformatf("WATCHDOG_SOURCE %08h %0d cycles after the wait began, before %0d", value,
                       control_ack_edge - reference, early));
      complete = required[29] ? ((value & need) != 0) : ((value & need) == need);
      if (!complete && control_raise_edge >= reference + late) begin
        fail($sformatf("WATCHDOG_SOURCE %08h, %08h missing %0d cycles after the wait began",
                       value, need, control_raise_edge - reference));
        return;
      end
    end
    $display("bench: watchdog source %08h seen %0d cycles after the wait began", value,
             control_ack_edge - reference);
  endtask

  task automatic counter_check(logic [11:0] address, int source, int reads);
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    for (int index = 0; index < reads; index++) begin
      register_access(1'b0, address, 32'h0, value);
      low = count_history[source][(control_raise_edge - 4) % 16];
      high = count_history[source][control_ack_edge % 16];
      if (value < low || value > high)
        fail($sformatf("counter %03h reads %0d outside %0d to %0d", address, value, low, high));
      wait_cycles(int'(random_range(0, 6)));
    end
  endtask

  task automatic run_control();
    logic [255:0] step;
    int op;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int count;
    int waited;
    logic [31:0] value;
    for (int pc = 0; pc < CONTROL_DEPTH; pc++) begin
      step = control_mem[pc];
      op = int'(step[7:0]);
      a = int'(step[39:8]);
      b = int'(step[71:40]);
      c = int'(step[103:72]);
      d = int'(step[135:104]);
      e = int'(step[167:136]);
      f = int'(step[199:168]);
      case (op)
        OP_END: begin
          return;
        end
        OP_SEGMENT: begin
          segment_header_start = a;
          segment_header_end = b;
          segment_post_start = c;
          segment_post_end = d;
          segment_completion_start = e;
          segment_completion_count = f;
          segment_request = 1'b1;
          while (segment_request)
            @(negedge clk);
          $display("bench: segment of %0d headers, %0d posts, %0d completions at cycle %0d",
                   b - a, d - c, f, edge_count);
        end
        OP_PHASE: begin
          phase = a;
        end
        OP_WAIT_SENT: begin
          wait_until_sent(a, b);
        end
        OP_WAIT_CPL: begin
          wait_completions(a, b);
        end
        OP_IDLE: begin
          wait_cycles(a);
        end
        OP_WRITE: begin
          register_access(1'b1, a[11:0], b, value);
        end
        OP_READ: begin
          register_read_check(a[11:0], b, c);
        end
        OP_POLL: begin
          waited = 0;
          forever begin
            register_access(1'b0, a[11:0], 32'h0, value);
            if ((value & c) == (b & c))
              break;
            waited++;
            if (waited > d) begin
              fail($sformatf("register %03h never read %08h under %08h", a, b, c));
              break;
            end
          end
        end
        OP_CPL_MODE: begin
          completion_mode = a;
          completion_low_percent = b;
        end
        OP_RESET: begin
          do_reset(a, b, c, d, e);
        end
        OP_CHECK_READY: begin
          for (int cycle = 0; cycle < c; cycle++) begin
            if (a[0] && hdr_ready != b[0])
              fail($sformatf("hdr_ready is %0d, expected %0d", hdr_ready, b[0]));
            if (a[1] && cmd_ready != b[0])
              fail($sformatf("cmd_ready is %0d, expected %0d", cmd_ready, b[0]));
            @(negedge clk);
          end
        end
        OP_NO_CPL: begin
          for (int cycle = 0; cycle < a; cycle++) begin
            if (cpl_valid)
              fail("completion offered while an older post is unmatched");
            @(negedge clk);
          end
        end
        OP_BURST: begin
          waited = 0;
          while (!(cpl_valid && cpl_ready) && waited < 50000) begin
            @(negedge clk);
            waited++;
          end
          count = completions_received;
          wait_cycles(a);
          if (completions_received - count != a)
            fail($sformatf("%0d completions in %0d cycles of a burst", completions_received - count,
                           a));
        end
        OP_WORKLOAD: begin
          workload_figures(a);
        end
        OP_HOP_STEP: begin
          hop_step(a, b, c);
        end
        OP_HOP_REPORT: begin
          hop_report();
        end
        OP_WD_EXPECT: begin
          watchdog_expect(a, b, c, d, e, f);
        end
        OP_COUNTER_CHECK: begin
          counter_check(a[11:0], b, c);
        end
        OP_CHECK_ID: begin
          read_id(a[11:0]);
        end
        OP_REG_BACKGROUND: begin
          background_enable = a[0];
          while (!a[0] && (reg_req || background_active))
            @(negedge clk);
        end
        OP_SEGMENT_END: begin
          if (completions_received != completion_count)
            fail($sformatf("%0d of %0d completions at the end of a segment", completions_received,
                           completion_count));
          if (header_index != header_end || post_index != post_end)
            fail($sformatf("inputs left at the end of a segment (header %0d of %0d, post %0d of %0d)",
                           header_index, header_end, post_index, post_end));
          for (int cycle = 0; cycle < a; cycle++) begin
            if (cpl_valid)
              fail("completion offered after the last expected one");
            @(negedge clk);
          end
        end
        OP_READ_NONZERO: begin
          register_access(1'b0, a[11:0], 32'h0, value);
          if (value == 0 || (value & ~expand_mask(c)) != 0)
            fail($sformatf("register %03h reads %08h, expected nonzero under %08h", a, value,
                           expand_mask(c)));
        end
        OP_WAIT_STALL: begin
          count = 0;
          waited = 0;
          while (count < a) begin
            count = (hdr_valid && !hdr_ready) ? count + 1 : 0;
            @(negedge clk);
            waited++;
            if (waited > b) begin
              fail("header port never stalled");
              break;
            end
          end
        end
        OP_EXPECT_IRQ: begin
          if (reg_irq != a[0])
            fail($sformatf("reg_irq is %0d, expected %0d", reg_irq, a[0]));
        end
        default: begin
          fail($sformatf("unknown control operation %02h at step %0d", op, pc));
          return;
        end
      endcase
    end
    fail("control program has no end");
  endtask

  // control thread
  initial begin
    string path;
    logic fits;
    logic [31:0] value;
    errors = 0;
    edge_count = 0;
    engines = 4;
    rst_n = 1'b0;
    rst_prev = 1'b1;
    reset_seen = 1'b0;
    release_seen = 1'b0;
    reset_edge = 0;
    release_edge = 0;
    reset_length = RESET_LENGTH;
    hold_valids = 1'b0;
    hold_request = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    header_index = 0;
    header_end = 0;
    post_index = 0;
    post_end = 0;
    header_gap = 0;
    post_gap = 0;
    header_gap_loaded = 1'b0;
    post_gap_loaded = 1'b0;
    phase = 0;
    completion_start = 0;
    completion_count = 0;
    completions_received = 0;
    first_input_edge = UNSET;
    last_completion_edge = 0;
    header_count = 0;
    post_count = 0;
    completion_total = 0;
    outstanding = 0;
    completion_held = 1'b0;
    completion_held_data = '0;
    completion_mode = 0;
    completion_low_percent = 0;
    segment_request = 1'b0;
    segment_header_start = 0;
    segment_header_end = 0;
    segment_post_start = 0;
    segment_post_end = 0;
    segment_completion_start = 0;
    segment_completion_count = 0;
    control_request = 1'b0;
    control_done = 1'b0;
    control_we = 1'b0;
    control_addr = '0;
    control_wdata = '0;
    control_rdata = '0;
    control_raise_edge = 0;
    control_ack_edge = 0;
    serving_control = 1'b0;
    background_enable = 1'b0;
    background_active = 1'b0;
    background_check = 1'b0;
    background_expect = '0;
    background_mask = '0;
    register_gap = 0;
    request_edge = 0;
    scratch_shadow = '0;
    irq_enable_shadow = 1'b0;
    irq_enable_edge = 0;
    ack_seen_last = 1'b0;
    hop_overall = 0;
    for (int bank = 0; bank < 8; bank++)
      hop_max[bank] = -1;
    for (int index = 0; index < STREAM_DEPTH; index++) begin
      header_accept[index] = UNSET;
      post_accept[index] = UNSET;
      offer_edge[index] = UNSET;
    end
    for (int source = 0; source < 3; source++)
      for (int slot = 0; slot < 16; slot++)
        count_history[source][slot] = 0;

    // select the case
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_cycles = 2000000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    case_name = (test_name == "reset") ? $sformatf("reset%0d", seed) : test_name;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int index = 0; index < case_name.len(); index++)
      rng_state = rng_state * 33 + case_name[index];
    if (rng_state == 0)
      rng_state = 1;
    for (int index = 0; index < CONTROL_DEPTH; index++)
      control_mem[index] = '0;
    $display("bench: test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed,
             period_ns);
    path = {"tests/cases/", case_name, ".hdr.hex"};
    check_case_file(path, STREAM_DEPTH, fits);
    if (fits)
      $readmemh(path, header_mem);
    path = {"tests/cases/", case_name, ".cmd.hex"};
    check_case_file(path, STREAM_DEPTH, fits);
    if (fits)
      $readmemh(path, post_mem);
    path = {"tests/cases/", case_name, ".cpl.hex"};
    check_case_file(path, STREAM_DEPTH, fits);
    if (fits)
      $readmemh(path, completion_mem);
    path = {"tests/cases/", case_name, ".ctl.hex"};
    check_case_file(path, CONTROL_DEPTH, fits);
    if (fits)
      $readmemh(path, control_mem);
    if (errors != 0) begin
      $display("BENCH FAIL: the files of case %s can't be loaded", case_name);
      $finish;
    end

    // first reset, then a read in the first cycle after it
    @(negedge clk);
    read_id(REG_ID);
    $display("bench: ID shows %0d engines", engines);

    run_control();
    wait_cycles(8);
    if (errors == 0) begin
      $display("bench: %s done at cycle %0d", case_name, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
