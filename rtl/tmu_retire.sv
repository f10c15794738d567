// Completion window and retire

module tmu_retire
  import tmu_pkg::*;
#(
  parameter int WRITERS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   scan_en,
  input  logic [WRITERS-1:0] cpl_request,
  input  completion_t [WRITERS-1:0] cpl_entry,
  output logic [WRITERS-1:0] cpl_grant,
  output logic                   cpl_valid,
  output logic [127:0]           cpl_data,
  input  logic                   cpl_ready,
  output logic                   release_valid,
  output logic                   match_valid
);

  localparam logic [WRITERS-1:0] LOWEST = 1;

  logic [WRITERS-1:0] priority_mask;
  logic [WRITERS-1:0] masked_request;
  logic [WRITERS-1:0] masked_grant;
  logic [WRITERS-1:0] plain_grant;
  logic                   any_request;
  completion_t            granted_entry;
  logic                   write_clock;
  logic                   write_valid;
  completion_t            write_entry;
  logic [SLOT_BITS-1:0]   write_slot;
  logic [WINDOW-1:0]      slot_valid;
  logic [WINDOW-1:0]      fill_mask;
  logic [WINDOW-1:0]      release_mask;
  logic [SLOT_BITS-1:0]   head_slot;
  logic                   issue;
  logic                   fetch_valid;
  logic [127:0]           fetch_data;
  logic [2:0]             items;
  logic                   skid_fill;
  logic                   skid_drain;
  logic [1:0]             skid_count;
  logic [127:0]           skid_first;
  logic [127:0]           skid_second;
  logic                   skid_first_load;
  logic                   skid_second_load;
  logic                   skid_first_clock;
  logic                   skid_second_clock;
  logic                   take;
  logic                   output_load;
  logic                   output_clock;

  // round-robin grant, starting after the last grant
  assign any_request = cpl_request != '0;
  assign masked_request = cpl_request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + LOWEST);
  assign plain_grant = cpl_request & (~cpl_request + LOWEST);
  assign cpl_grant = (masked_request != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (any_request) begin
      priority_mask <= ~(cpl_grant | (cpl_grant - LOWEST));
    end
  end

  // select the granted entry
  always_comb begin
    granted_entry = '0;
    for (int e = 0; e < WRITERS; e++) begin
      granted_entry = granted_entry | (cpl_entry[e] & {128{cpl_grant[e]}});
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= any_request;
    end
  end

  tmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(any_request),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_entry <= granted_entry;
  end

  assign write_slot = write_entry.seq[SLOT_BITS-1:0];
  assign match_valid = write_valid;

  // window valid bits and head
  assign items = {2'b00, cpl_valid} + {1'b0, skid_count} + {2'b00, fetch_valid};
  assign issue = slot_valid[head_slot] & (items <= 3'd2);
  assign fill_mask = write_valid ? (WINDOW'(1) << write_slot) : '0;
  assign release_mask = WINDOW'(issue) << head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head_slot <= '0;
    end else begin
      slot_valid <= (slot_valid & ~release_mask) | fill_mask;
      head_slot <= head_slot + SLOT_BITS'(issue);
    end
  end

  // window macros
  tmu_rf_2p u_window_lo (
    .clk(clk),
    .write_enable(write_valid),
    .write_addr(write_slot),
    .write_data(write_entry[63:0]),
    .read_enable(issue),
    .read_addr(head_slot),
    .read_data(fetch_data[63:0])
  );

  tmu_rf_2p u_window_hi (
    .clk(clk),
    .write_enable(write_valid),
    .write_addr(write_slot),
    .write_data(write_entry[127:64]),
    .read_enable(issue),
    .read_addr(head_slot),
    .read_data(fetch_data[127:64])
  );

  // Read data is taken in the cycle after every read, so the macro never
  // has to hold it. A read is issued only while the output register, the
  // two skid entries and the read in flight hold at most two completions,
  // which leaves room for the new one whatever cpl_ready does.
  assign take = !cpl_valid | cpl_ready;
  assign output_load = take & ((skid_count != 2'd0) | fetch_valid);
  assign skid_drain = take & (skid_count != 2'd0);
  assign skid_fill = fetch_valid & !(take & (skid_count == 2'd0));
  assign skid_first_load = (take & (skid_count == 2'd1) & fetch_valid) | (take & (skid_count == 2'd2)) | (!take & (skid_count == 2'd0) & fetch_valid);
  assign skid_second_load = fetch_valid & ((take & (skid_count == 2'd2)) | (!take & (skid_count == 2'd1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      fetch_valid <= issue;
      skid_count <= skid_count + {1'b0, skid_fill} - {1'b0, skid_drain};
    end
  end

  // output skid
  tmu_clock_gate u_skid_first_gate (
    .clk(clk),
    .enable(skid_first_load),
    .test_enable(scan_en),
    .gated_clk(skid_first_clock)
  );

  always_ff @(posedge skid_first_clock) begin
    skid_first <= (skid_count == 2'd2) & take ? skid_second : fetch_data;
  end

  tmu_clock_gate u_skid_second_gate (
    .clk(clk),
    .enable(skid_second_load),
    .test_enable(scan_en),
    .gated_clk(skid_second_clock)
  );

  always_ff @(posedge skid_second_clock) begin
    skid_second <= fetch_data;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      cpl_valid <= 1'b0;
    end else if (take) begin
      cpl_valid <= (skid_count != 2'd0) | fetch_valid;
    end
  end

  tmu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    cpl_data <= (skid_count != 2'd0) ? skid_first : fetch_data;
  end

  // transfer on the port
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= cpl_valid & cpl_ready;
    end
  end

endmodule
