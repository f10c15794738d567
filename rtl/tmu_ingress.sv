// Input queue

module tmu_ingress
  import tmu_pkg::*;
#(
  parameter bit IS_CMD = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_n,
  input  logic            port_enable,
  input  logic            scan_en,
  input  logic            in_valid,
  // Reserved data bits are not read, and the header queue has no window.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]    in_data,
  output logic            in_ready,
  input  logic            release_valid,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]      outstanding,
  output logic            window_full,
  output logic            head_valid,
  output op_t             head,
  output logic [BINS-1:0] head_bins,
  input  logic            head_pop,
  output logic            accepted,
  output logic [2:0]      queued
);

  localparam int DEPTH = 4;
  localparam int STORED_BITS = IS_CMD ? 98 : 96;

  logic                   transfer;
  logic                   input_clock;
  logic                   input_valid;
  logic [STORED_BITS-1:0] input_data;
  logic [SEQ_BITS-1:0]    sequence_number;
  logic [1:0]             wildcards;
  logic                   window_room;
  op_t                    incoming;
  logic [DEPTH-1:0]       entry_clock;
  op_t [DEPTH-1:0]        entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             fill;
  logic                   queue_room;
  op_t                    head_stay;
  op_t                    head_next;
  logic [BINS-1:0]        head_stay_bins;
  logic [BINS-1:0]        head_next_bins;

  // input register
  assign transfer = in_valid & in_ready;

  always_ff @(posedge clk) begin
    input_valid <= transfer;
  end

  tmu_clock_gate u_input_gate (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= in_data[STORED_BITS-1:0];
  end

  assign accepted = input_valid;

  // sequence numbers and the post window
  if (IS_CMD) begin : g_window
    logic [SEQ_BITS-1:0] next_sequence;
    logic [7:0]          committed;

    always_ff @(posedge clk) begin
      if (rst) begin
        next_sequence <= '0;
        outstanding <= '0;
      end else begin
        next_sequence <= next_sequence + SEQ_BITS'(input_valid);
        outstanding <= outstanding + 8'(input_valid) - 8'(release_valid);
      end
    end

    // count the posts in flight as for the queue
    assign committed = outstanding + 8'(input_valid) + 8'(transfer);
    assign window_room = committed < 8'(WINDOW);
    assign window_full = outstanding == 8'(WINDOW);
    assign sequence_number = next_sequence;
    assign wildcards = input_data[97:96];
  end else begin : g_header
    assign outstanding = '0;
    assign window_room = 1'b1;
    assign window_full = 1'b0;
    assign sequence_number = '0;
    assign wildcards = '0;
  end

  // fields and bin of the operation
  assign incoming.seq = sequence_number;
  assign incoming.any_tag = wildcards[1];
  assign incoming.any_source = wildcards[0];
  assign incoming.handle = input_data[95:64];
  assign incoming.key = input_data[63:0];
  assign incoming.bin = bin_hash(input_data[15:0]);

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(input_valid && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    op_t value;

    always_ff @(posedge entry_clock[i]) begin
      value <= incoming;
    end

    assign entry[i] = value;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(input_valid);
      read_pointer <= read_pointer + 2'(head_pop);
      count <= count + 3'(input_valid) - 3'(head_pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign queued = count;

  // head register
  // The head is loaded one cycle ahead from the entry after it, so the
  // queue select stays off the dispatch paths. An operation that arrives
  // at a queue that is empty, or is left empty by the pop, goes straight in.
  // The head's bin is also held one-hot, so that dispatch looks up its
  // rows and lock with an AND-OR rather than a 64:1 select.
  assign head_stay = count == 3'd0 ? incoming : head;
  assign head_next = count > 3'd1 ? entry[read_pointer + 2'd1] : incoming;
  assign head_stay_bins = BINS'(1) << head_stay.bin;
  assign head_next_bins = BINS'(1) << head_next.bin;

  always_ff @(posedge clk) begin
    head <= head_pop ? head_next : head_stay;
    head_bins <= head_pop ? head_next_bins : head_stay_bins;
  end

  // Ready and the input register are two registered boundaries ahead of
  // the queue, so at one transfer per cycle two more can arrive after the
  // decision to stop (UCIe, Module 13, Backpressure, sections 6 and 7).
  // Ready is raised only if the queue has room for the entries still in
  // flight and for the transfer that the new ready admits.
  assign fill = count + 3'(input_valid) + 3'(transfer);
  assign queue_room = fill < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= port_enable & queue_room & window_room;
    end
  end

  // check the head register
  head_is_oldest: assert property (@(posedge clk) disable iff (rst) !head_valid || head == entry[read_pointer]);
  head_bins_of_head: assert property (@(posedge clk) disable iff (rst) !head_valid || head_bins == BINS'(1) << head.bin);

endmodule
