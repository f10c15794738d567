// Pool allocator

module tmu_alloc
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [NUM_ENGINES-1:0]        alloc_request,
  output logic [NUM_ENGINES-1:0]        alloc_grant,
  output entry_t                        alloc_entry,
  input  logic [NUM_ENGINES-1:0]        free_valid,
  input  entry_t                        free_entry [NUM_ENGINES],
  output logic [BANKS-1:0]              take_valid,
  output logic [7:0]                    take_row,
  output logic [BANKS-1:0]              bank_free_valid,
  output logic [7:0]                    bank_free_row,
  input  logic [BANKS-1:0]              has_free,
  input  logic [7:0]                    lowest_row [BANKS],
  output logic [11:0]                   free_count
);

  // A take reaches the bank two edges after the grant and its new lowest
  // row comes back two edges later, so the bank's view is stale for three
  // cycles after a grant. The allocator waits for it rather than skip the
  // bank, which keeps allocations in bank order.
  localparam logic [1:0] STALE_CYCLES = 2'd3;

  localparam int INDEX_BITS = $clog2(NUM_ENGINES);

  logic [BANKS-1:0]         view_free;
  logic [7:0]               view_row [BANKS];
  logic [1:0]               stale [BANKS];
  logic [BANKS-1:0]         bank_mask;
  logic [BANKS-1:0]         stale_bank;
  logic [BANKS-1:0]         candidate;
  logic [BANKS-1:0]         upper;
  logic [BANKS-1:0]         search;
  logic [BANKS-1:0]         below;
  logic [BANKS-1:0]         chosen;
  logic [2:0]               chosen_bank;
  logic [7:0]               chosen_row;
  logic                     bank_ready;
  logic [INDEX_BITS-1:0]    alloc_pointer;
  logic [INDEX_BITS-1:0]    alloc_winner;
  int                       alloc_candidate;
  int                       drain_candidate;
  logic                     alloc_found;
  logic                     granted;
  logic [NUM_ENGINES-1:0]   pending_valid;
  entry_t                   pending_entry [NUM_ENGINES];
  logic [INDEX_BITS-1:0]    drain_pointer;
  logic [INDEX_BITS-1:0]    drain_winner;
  logic                     drain_found;
  entry_t                   drain_entry;
  logic [3:0]               frees;
  logic                     taken;

  // register the bank views at this end
  always_ff @(posedge clk) begin
    if (rst) begin
      view_free <= '1;
    end else begin
      view_free <= has_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      view_row[b] <= lowest_row[b];
    end
  end

  // find the next bank with a free row or a stale view
  // The pointer is kept as a mask of the banks from the pointer up, and the
  // choice as a one-hot vector, so the search is a priority pick and an
  // AND-OR select rather than a chain of rotated compares.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stale_bank[b] = stale[b] != 2'd0;
    end
    candidate = stale_bank | view_free;
    upper = candidate & bank_mask;
    search = upper != '0 ? upper : candidate;
    chosen = '0;
    below = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen[b] = search[b] & !below[b];
      if (b < BANKS - 1) begin
        below[b+1] = below[b] | search[b];
      end
    end
    chosen_bank = '0;
    chosen_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_bank = chosen_bank | ({3{chosen[b]}} & 3'(b));
      chosen_row = chosen_row | ({8{chosen[b]}} & view_row[b]);
    end
    bank_ready = candidate != '0 && (chosen & stale_bank) == '0;
  end

  // pick a requesting engine round robin
  always_comb begin
    alloc_winner = '0;
    alloc_found = 1'b0;
    for (int offset = 0; offset < NUM_ENGINES; offset++) begin
      alloc_candidate = int'(alloc_pointer) + offset;
      if (alloc_candidate >= NUM_ENGINES) begin
        alloc_candidate = alloc_candidate - NUM_ENGINES;
      end
      if (!alloc_found && alloc_request[alloc_candidate]) begin
        alloc_winner = INDEX_BITS'(alloc_candidate);
        alloc_found = 1'b1;
      end
    end
  end

  assign granted = alloc_found && bank_ready;
  assign alloc_entry = {chosen_bank, chosen_row};

  always_comb begin
    alloc_grant = '0;
    alloc_grant[alloc_winner] = granted;
  end

  // take the row and wait for the bank's new view
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mask <= '1;
      alloc_pointer <= '0;
      take_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        stale[b] <= 2'd0;
      end
    end else begin
      take_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (stale[b] != 2'd0) begin
          stale[b] <= stale[b] - 2'd1;
        end
      end
      if (granted) begin
        bank_mask <= below;
        alloc_pointer <= (alloc_winner == INDEX_BITS'(NUM_ENGINES - 1)) ? '0 : alloc_winner + 1'b1;
        take_valid[chosen_bank] <= 1'b1;
        stale[chosen_bank] <= STALE_CYCLES;
      end
    end
  end

  always_ff @(posedge clk) begin
    take_row <= chosen_row;
  end

  // pick a pending free round robin
  always_comb begin
    drain_winner = '0;
    drain_found = 1'b0;
    for (int offset = 0; offset < NUM_ENGINES; offset++) begin
      drain_candidate = int'(drain_pointer) + offset;
      if (drain_candidate >= NUM_ENGINES) begin
        drain_candidate = drain_candidate - NUM_ENGINES;
      end
      if (!drain_found && pending_valid[drain_candidate]) begin
        drain_winner = INDEX_BITS'(drain_candidate);
        drain_found = 1'b1;
      end
    end
    drain_entry = pending_entry[drain_winner];
  end

  // hold the frees and pass one a cycle to its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      drain_pointer <= '0;
      bank_free_valid <= '0;
    end else begin
      bank_free_valid <= '0;
      if (drain_found) begin
        pending_valid[drain_winner] <= 1'b0;
        drain_pointer <= (drain_winner == INDEX_BITS'(NUM_ENGINES - 1)) ? '0 : drain_winner + 1'b1;
        bank_free_valid[drain_entry[10:8]] <= 1'b1;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (free_valid[e]) begin
          pending_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_free_row <= drain_entry[7:0];
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (free_valid[e]) begin
        pending_entry[e] <= free_entry[e];
      end
    end
  end

  // count the free entries
  // A grant is counted one cycle late to keep the arbiter off the adder.
  always_comb begin
    frees = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      frees = frees + 4'(free_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      free_count <= 12'(POOL_ENTRIES);
    end else begin
      taken <= granted;
      free_count <= free_count + 12'(frees) - 12'(taken);
    end
  end

  // drain each free before its engine frees again
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_check
    free_slot_empty: assert property (@(posedge clk) disable iff (rst)
      !free_valid[e] || !pending_valid[e] || (drain_found && drain_winner == INDEX_BITS'(e)));
  end

  // keep the count within the pool
  free_count_range: assert property (@(posedge clk) disable iff (rst) free_count <= 12'(POOL_ENTRIES));

endmodule
