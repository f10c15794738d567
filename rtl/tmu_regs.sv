// Register block and watchdog

module tmu_regs
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   reg_req,
  input  logic                   reg_we,
  // reg_addr[1:0] is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic [NUM_ENGINES-1:0] engine_done,
  input  logic                   hdr_head_valid,
  input  logic                   hdr_pop,
  input  logic                   cmd_head_valid,
  input  logic                   cmd_pop,
  input  logic [7:0]             outstanding,
  input  logic                   window_full,
  input  logic                   release_valid,
  input  logic [11:0]            free_count,
  input  logic                   header_wait,
  input  logic                   post_wait,
  input  logic                   hdr_accepted,
  input  logic                   cmd_accepted,
  input  logic                   match_valid,
  input  logic                   umq_append
);

  // register map, word index of the byte address
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] WATCHDOG_LIMIT = 10'h001;
  localparam logic [9:0] IRQ_STATUS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WATCHDOG_SOURCE = 10'h004;
  localparam logic [9:0] POOL_STATUS = 10'h005;
  localparam logic [9:0] WINDOW_STATUS = 10'h006;
  localparam logic [9:0] ENGINE_STATUS = 10'h007;
  localparam logic [9:0] HEADER_COUNT = 10'h008;
  localparam logic [9:0] POST_COUNT = 10'h009;
  localparam logic [9:0] MATCH_COUNT = 10'h00A;
  localparam logic [9:0] COMPLETION_COUNT = 10'h00B;
  localparam logic [9:0] UNEXPECTED_COUNT = 10'h00C;
  localparam logic [9:0] SCRATCH = 10'h00D;

  // watchdog monitors: one per engine, then the two queue heads and the retire head
  localparam int HEADER_MONITOR = NUM_ENGINES;
  localparam int COMMAND_MONITOR = NUM_ENGINES + 1;
  localparam int RETIRE_MONITOR = NUM_ENGINES + 2;
  localparam int MONITORS = NUM_ENGINES + 3;

  logic                   request;
  logic                   write;
  logic [9:0]             index;
  logic [31:0]            write_data;
  logic                   served;
  logic                   access;
  logic                   write_enable;
  logic                   clear_irq;
  logic [31:0]            read_value;
  logic [15:0]            watchdog_limit;
  logic                   irq_enable;
  logic                   irq_status;
  logic [MONITORS-1:0]    watchdog_source;
  logic [31:0]            scratch;
  logic [NUM_ENGINES-1:0] busy_status;
  logic [7:0]             outstanding_status;
  logic                   window_full_status;
  logic [11:0]            free_status;
  logic                   header_wait_status;
  logic                   post_wait_status;
  logic [NUM_ENGINES-1:0] done_event;
  logic                   hdr_head_status;
  logic                   hdr_pop_event;
  logic                   cmd_head_status;
  logic                   cmd_pop_event;
  logic                   retire_waiting;
  logic                   release_event;
  logic                   header_event;
  logic                   post_event;
  logic                   match_event;
  logic                   unexpected_event;
  logic [31:0]            header_count;
  logic [31:0]            post_count;
  logic [31:0]            match_count;
  logic [31:0]            completion_count;
  logic [31:0]            unexpected_count;
  logic                   watchdog_on;
  logic [15:0]            threshold;
  logic [MONITORS-1:0]    waiting;
  logic [MONITORS-1:0]    progress;
  logic [MONITORS-1:0]    counting;
  logic [MONITORS-1:0]    fire;
  logic [MONITORS-1:0]    fired;

  // request register
  always_ff @(posedge clk) begin
    request <= reg_req;
    write <= reg_we;
    index <= reg_addr[11:2];
    write_data <= reg_wdata;
  end

  // One access per request. The request must be seen low before the next
  // one is served, because it is still high in the cycle after the acknowledge.
  assign access = request & !served & !reg_ack & port_enable;
  assign write_enable = access & write;
  assign clear_irq = write_enable & (index == IRQ_STATUS) & write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
    end else begin
      served <= request & (served | reg_ack);
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      watchdog_limit <= '0;
      irq_enable <= 1'b0;
      scratch <= '0;
    end else if (write_enable) begin
      case (index)
        WATCHDOG_LIMIT: watchdog_limit <= write_data[15:0];
        IRQ_ENABLE: irq_enable <= write_data[0];
        SCRATCH: scratch <= write_data;
        default: ;
      endcase
    end
  end

  // status and event registers
  always_ff @(posedge clk) begin
    busy_status <= engine_busy;
    outstanding_status <= outstanding;
    window_full_status <= window_full;
    free_status <= free_count;
    header_wait_status <= header_wait;
    post_wait_status <= post_wait;
    done_event <= engine_done;
    hdr_head_status <= hdr_head_valid;
    hdr_pop_event <= hdr_pop;
    cmd_head_status <= cmd_head_valid;
    cmd_pop_event <= cmd_pop;
    retire_waiting <= outstanding != 8'd0;
    release_event <= release_valid;
    header_event <= hdr_accepted;
    post_event <= cmd_accepted;
    match_event <= match_valid;
    unexpected_event <= umq_append;
  end

  // counters
  // Each count steps as two 16-bit halves, both incremented from their own
  // flops, to keep the carry chain at 16 bits. The event only enables the
  // halves, and the upper half steps when the lower half wraps.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
      post_count <= '0;
      match_count <= '0;
      completion_count <= '0;
      unexpected_count <= '0;
    end else begin
      if (header_event) begin
        header_count[15:0] <= header_count[15:0] + 16'd1;
      end
      if (header_event && header_count[15:0] == 16'hFFFF) begin
        header_count[31:16] <= header_count[31:16] + 16'd1;
      end
      if (post_event) begin
        post_count[15:0] <= post_count[15:0] + 16'd1;
      end
      if (post_event && post_count[15:0] == 16'hFFFF) begin
        post_count[31:16] <= post_count[31:16] + 16'd1;
      end
      if (match_event) begin
        match_count[15:0] <= match_count[15:0] + 16'd1;
      end
      if (match_event && match_count[15:0] == 16'hFFFF) begin
        match_count[31:16] <= match_count[31:16] + 16'd1;
      end
      if (release_event) begin
        completion_count[15:0] <= completion_count[15:0] + 16'd1;
      end
      if (release_event && completion_count[15:0] == 16'hFFFF) begin
        completion_count[31:16] <= completion_count[31:16] + 16'd1;
      end
      if (unexpected_event) begin
        unexpected_count[15:0] <= unexpected_count[15:0] + 16'd1;
      end
      if (unexpected_event && unexpected_count[15:0] == 16'hFFFF) begin
        unexpected_count[31:16] <= unexpected_count[31:16] + 16'd1;
      end
    end
  end

  // watchdog monitors
  assign waiting = {retire_waiting, cmd_head_status, hdr_head_status, busy_status};
  assign progress = {release_event, cmd_pop_event, hdr_pop_event, done_event};
  assign watchdog_on = watchdog_limit != 16'd0;
  assign threshold = watchdog_limit - 16'd1;

  for (genvar m = 0; m < MONITORS; m++) begin : g_monitor
    logic [15:0] wait_count;

    assign counting[m] = watchdog_on & waiting[m] & !progress[m] & !fired[m];
    assign fire[m] = counting[m] & (wait_count >= threshold);

    always_ff @(posedge clk) begin
      if (rst || !watchdog_on || !waiting[m] || progress[m]) begin
        wait_count <= '0;
        fired[m] <= 1'b0;
      end else if (!fired[m]) begin
        wait_count <= wait_count + 16'd1;
        fired[m] <= fire[m];
      end
    end
  end

  // A fire in the cycle of a clear wins, so no report is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 1'b0;
      watchdog_source <= '0;
    end else begin
      irq_status <= (fire != '0) | (irq_status & !clear_irq);
      watchdog_source <= fire | (watchdog_source & ~{MONITORS{clear_irq}});
    end
  end

  // read multiplexer
  always_comb begin
    case (index)
      ID: read_value = {16'h544D, 8'h01, 8'(NUM_ENGINES)};
      WATCHDOG_LIMIT: read_value = {16'h0000, watchdog_limit};
      IRQ_STATUS: read_value = {31'd0, irq_status};
      IRQ_ENABLE: read_value = {31'd0, irq_enable};
      WATCHDOG_SOURCE: read_value = {21'd0, watchdog_source[RETIRE_MONITOR], watchdog_source[COMMAND_MONITOR], watchdog_source[HEADER_MONITOR], {(8 - NUM_ENGINES){1'b0}}, watchdog_source[NUM_ENGINES-1:0]};
      POOL_STATUS: read_value = {14'd0, post_wait_status, header_wait_status, 4'd0, free_status};
      WINDOW_STATUS: read_value = {23'd0, window_full_status, outstanding_status};
      ENGINE_STATUS: read_value = {{(32 - NUM_ENGINES){1'b0}}, busy_status};
      HEADER_COUNT: read_value = header_count;
      POST_COUNT: read_value = post_count;
      MATCH_COUNT: read_value = match_count;
      COMPLETION_COUNT: read_value = completion_count;
      UNEXPECTED_COUNT: read_value = unexpected_count;
      SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_irq <= 1'b0;
    end else begin
      reg_ack <= access;
      reg_rdata <= access ? read_value : '0;
      reg_irq <= irq_status & irq_enable;
    end
  end

endmodule
