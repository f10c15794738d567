// Bin table

module tmu_bin_table
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                read_request,
  input  logic [BIN_BITS-1:0]                 read_bin,
  input  row_tag_t                            read_tag,
  output logic                                read_grant,
  output logic                                read_ready,
  input  logic [NUM_ENGINES-1:0]              write_request,
  input  logic [BIN_BITS-1:0]                 write_bin [NUM_ENGINES],
  input  row_t                                write_row [NUM_ENGINES],
  output logic [NUM_ENGINES-1:0]              write_grant,
  output logic [NUM_ENGINES-1:0]              return_valid,
  output logic                                return_target,
  output row_t                                return_row,
  output logic [BINS-1:0]                     row_valid
);

  // Requester 0 is the dispatch read port and requester 1 + e is engine e.
  localparam int REQUESTERS = NUM_ENGINES + 1;

  // The macro word is wider than a row.
  localparam int SPARE_BITS = 28 - $bits(row_t);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [REQUESTERS-1:0]   requesting;
  logic [INDEX_BITS-1:0]   pointer;
  logic [INDEX_BITS-1:0]   winner;
  int                      candidate;
  logic                    found;
  logic                    writing;
  logic [BIN_BITS-1:0]     address;
  row_t                    data;
  // The spare bits of the macro word are never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]             read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign requesting = {write_request, read_request};

  // arbitrate round robin
  always_comb begin
    winner = '0;
    found = 1'b0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      candidate = int'(pointer) + offset;
      if (candidate >= REQUESTERS) begin
        candidate = candidate - REQUESTERS;
      end
      if (!found && requesting[candidate]) begin
        winner = INDEX_BITS'(candidate);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= (winner == INDEX_BITS'(REQUESTERS - 1)) ? '0 : winner + 1'b1;
    end
  end

  // A new read can be taken when the port is idle or its read is sure to
  // win now. Both come from registers, which keeps the arbiter off the
  // select path of dispatch.
  assign read_ready = !read_request || pointer == '0 || write_request == '0;

  // grant and select the access
  assign read_grant = found && winner == '0;
  assign writing = found && winner != '0;

  always_comb begin
    address = read_bin;
    data = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      write_grant[e] = found && winner == INDEX_BITS'(e + 1);
      if (write_grant[e]) begin
        address = write_bin[e];
        data = write_row[e];
      end
    end
  end

  // access the row macro
  tmu_sram_bin u_ram (
    .clk(clk),
    .enable(found),
    .write(writing),
    .address(address),
    .write_data({SPARE_BITS'(0), data}),
    .read_data(read_data)
  );

  // tag the read data of the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        return_valid[e] <= read_grant && read_tag.engine == ENGINE_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    return_target <= read_tag.target;
  end

  assign return_row = read_data[$bits(row_t)-1:0];

  // set the row valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else if (writing) begin
      row_valid[address] <= 1'b1;
    end
  end

  // read only rows written since reset
  read_of_valid_row: assert property (@(posedge clk) disable iff (rst) !read_grant || row_valid[read_bin]);

endmodule
