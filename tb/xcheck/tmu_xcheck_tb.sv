// ENAMEL-TMU four-state reset check

`timescale 1ns/1ps

module tmu_xcheck_tb;

  localparam integer RESET_LENGTH = 4;
  localparam integer RUN_CYCLES = 64;

  reg          clk;
  reg          rst_n;
  reg          hdr_valid;
  reg  [127:0] hdr_data;
  wire         hdr_ready;
  reg          cmd_valid;
  reg  [127:0] cmd_data;
  wire         cmd_ready;
  wire         cpl_valid;
  wire [127:0] cpl_data;
  reg          cpl_ready;
  reg          reg_req;
  reg          reg_we;
  reg  [11:0]  reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_irq;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  integer errors;
  integer cycle;
  integer acks;
  reg     checking;

  enamel_tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // check the control outputs
  task check_known(input value, input [8*12-1:0] name);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("XCHECK FAIL: cycle %0d: %0s is %b", cycle, name, value);
        errors = errors + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known(hdr_ready, "hdr_ready");
      check_known(cmd_ready, "cmd_ready");
      check_known(cpl_valid, "cpl_valid");
      check_known(reg_ack, "reg_ack");
      check_known(reg_irq, "reg_irq");
      if (^reg_rdata === 1'bx) begin
        $display("XCHECK FAIL: cycle %0d: reg_rdata is %h", cycle, reg_rdata);
        errors = errors + 1;
      end
      cycle = cycle + 1;
    end
  end

  // read POOL_STATUS, then ID, from the first cycle after reset
  always @(posedge clk) begin
    if (rst_n) begin
      if (reg_req && reg_ack === 1'b1) begin
        reg_req <= 1'b0;
        reg_addr <= 12'h000;
        acks = acks + 1;
      end else if (!reg_req && !reg_ack && acks < 2) begin
        reg_req <= 1'b1;
      end
    end
  end

  // Every input is known from time zero, and every flip-flop and macro word starts unknown.
  initial begin
    errors = 0;
    acks = 0;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = 128'h0;
    cmd_valid = 1'b0;
    cmd_data = 128'h0;
    cpl_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h014;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    // hold reset for the minimum length, checking from the first reset edge on
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_LENGTH - 1) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (acks < 2) begin
      $display("XCHECK FAIL: %0d of 2 register reads acknowledged", acks);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS: control outputs known in every cycle after the first reset edge");
    else
      $display("XCHECK FAIL: %0d unknown values", errors);
    $finish;
  end

endmodule
