// ENAMEL-TMU testbench at a chosen engine count

`timescale 1ns/1ps

module throughput_tb #(
  parameter int NUM_ENGINES = 4
);

  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_ready;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tmu_bench #(.EXPECTED_ENGINES(NUM_ENGINES)) u_bench (.*);

  enamel_tmu #(.NUM_ENGINES(NUM_ENGINES)) dut (.*);

endmodule
