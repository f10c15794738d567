// ENAMEL-TMU testbench

`timescale 1ns/1ps

module enamel_tmu_tb;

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

  tmu_bench u_bench (.*);

  enamel_tmu dut (.*);

endmodule
