// List pool bank

module tmu_bank
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [NUM_ENGINES-1:0]          request_valid,
  input  logic [NUM_ENGINES-1:0]          request_phase,
  input  bank_request_t                   request [NUM_ENGINES],
  output logic [NUM_ENGINES-1:0]          grant,
  output logic                            response_valid,
  output logic [ENGINE_BITS-1:0]          response_engine,
  output entry_word_t                     response_word,
  input  logic                            take_valid,
  input  logic [7:0]                      take_row,
  input  logic                            free_valid,
  input  logic [7:0]                      free_row,
  output logic                            has_free,
  output logic [7:0]                      lowest_row
);

  localparam int INDEX_BITS = $clog2(NUM_ENGINES);

  logic [NUM_ENGINES-1:0]  eligible;
  logic [NUM_ENGINES-1:0]  granted_phase;
  logic [INDEX_BITS-1:0]   pointer;
  logic [INDEX_BITS-1:0]   winner;
  bank_request_t           chosen;
  int                      candidate;
  logic                    found;
  logic                    access_clock;
  logic                    access_valid;
  logic [ENGINE_BITS-1:0]  access_engine;
  access_t                 access_kind;
  logic [7:0]              access_row;
  key_t                    access_key;
  link_t                   access_link;
  logic [63:0]             key_read;
  logic [63:0]             link_read;
  logic                    read_pending;
  logic [ENGINE_BITS-1:0]  read_engine;
  logic                    response_clock;
  logic                    take_pending;
  logic [7:0]              take_address;
  logic                    free_pending;
  logic [7:0]              free_address;
  logic [ROWS-1:0]         free_map;
  logic [ROWS-1:0]         map_next;
  logic [15:0]             group_any;
  logic [3:0]              group_low [16];
  logic [3:0]              group_first;
  logic [7:0]              lowest_next;

  // drop requests already granted
  assign eligible = request_valid & (request_phase ^ granted_phase);

  // arbitrate round robin
  always_comb begin
    winner = '0;
    found = 1'b0;
    for (int offset = 0; offset < NUM_ENGINES; offset++) begin
      candidate = int'(pointer) + offset;
      if (candidate >= NUM_ENGINES) begin
        candidate = candidate - NUM_ENGINES;
      end
      if (!found && eligible[candidate]) begin
        winner = INDEX_BITS'(candidate);
        found = 1'b1;
      end
    end
    chosen = request[winner];
  end

  // grant the winner
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      pointer <= '0;
      granted_phase <= '0;
      grant <= '0;
    end else begin
      access_valid <= found;
      grant <= '0;
      if (found) begin
        grant[winner] <= 1'b1;
        granted_phase[winner] <= request_phase[winner];
        pointer <= (winner == INDEX_BITS'(NUM_ENGINES - 1)) ? '0 : winner + 1'b1;
      end
    end
  end

  // load the input register
  tmu_clock_gate u_access_gate (
    .clk(clk),
    .enable(found),
    .test_enable(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_engine <= ENGINE_BITS'(winner);
    access_kind <= chosen.kind;
    access_row <= chosen.row;
    access_key <= chosen.key;
    access_link <= chosen.link;
  end

  // access the key and link macros
  // The access kinds carry their package name because Icarus resolves
  // them wrongly through the wildcard import and reads them as unknown.
  tmu_sram_sp u_key (
    .clk(clk),
    .enable(access_valid && access_kind != tmu_pkg::ACCESS_LINK),
    .write(access_valid && access_kind == tmu_pkg::ACCESS_ENTRY),
    .address(access_row),
    .write_data(access_key),
    .read_data(key_read)
  );

  tmu_sram_sp u_link (
    .clk(clk),
    .enable(access_valid),
    .write(access_valid && access_kind != tmu_pkg::ACCESS_READ),
    .address(access_row),
    .write_data(access_link),
    .read_data(link_read)
  );

  // track the read in the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_pending <= access_valid && access_kind == tmu_pkg::ACCESS_READ;
      response_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_engine <= access_engine;
    response_engine <= read_engine;
  end

  // load the output register
  tmu_clock_gate u_response_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_word <= {key_read, link_read};
  end

  // register the allocator requests
  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      take_pending <= take_valid;
      free_pending <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_address <= take_row;
    free_address <= free_row;
  end

  // update the free map
  always_comb begin
    map_next = free_map;
    if (take_pending) begin
      map_next[take_address] = 1'b0;
    end
    if (free_pending) begin
      map_next[free_address] = 1'b1;
    end
  end

  // find the lowest free row, sixteen rows at a time
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map_next[16*g +: 16];
      group_low[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (map_next[16*g + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end
    group_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 4'(g);
      end
    end
    lowest_next = {group_first, group_low[group_first]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      has_free <= 1'b1;
      lowest_row <= '0;
    end else begin
      free_map <= map_next;
      has_free <= |map_next;
      lowest_row <= lowest_next;
    end
  end

  // take only free rows and free only taken rows
  take_of_free_row: assert property (@(posedge clk) disable iff (rst) !take_pending || free_map[take_address]);
  free_of_taken_row: assert property (@(posedge clk) disable iff (rst) !free_pending || !free_map[free_address]);

endmodule
