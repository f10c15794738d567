// Engine to bank crossbar

module tmu_xbar
  import tmu_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic [BANKS-1:0]              engine_valid [NUM_ENGINES],
  input  logic [NUM_ENGINES-1:0]        engine_phase,
  input  bank_request_t                 engine_request [NUM_ENGINES],
  output logic [NUM_ENGINES-1:0]        engine_granted,
  output logic [NUM_ENGINES-1:0]        engine_return_valid,
  output entry_word_t                   engine_return_word [NUM_ENGINES],
  output logic [NUM_ENGINES-1:0]        bank_valid [BANKS],
  output logic [NUM_ENGINES-1:0]        bank_phase,
  output bank_request_t                 bank_request [NUM_ENGINES],
  input  logic [NUM_ENGINES-1:0]        bank_grant [BANKS],
  input  logic [BANKS-1:0]              bank_response_valid,
  input  logic [ENGINE_BITS-1:0]        bank_response_engine [BANKS],
  input  entry_word_t                   bank_response_word [BANKS]
);

  // fan the requests out to the banks
  assign bank_phase = engine_phase;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_request
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_valid[b][e] = engine_valid[e][b];
    end

    assign bank_request[e] = engine_request[e];
  end

  // return read data and grants, registered at the engine end
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_return
    logic [BANKS-1:0] hit;
    logic [BANKS-1:0] grant_column;
    entry_word_t      selected;
    entry_word_t      held;
    logic             return_clock;

    // select the bank that returns to this engine
    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[b] = bank_response_valid[b] && bank_response_engine[b] == ENGINE_BITS'(e);
        grant_column[b] = bank_grant[b][e];
        selected = selected | (hit[b] ? bank_response_word[b] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        engine_return_valid[e] <= 1'b0;
        engine_granted[e] <= 1'b0;
      end else begin
        engine_return_valid[e] <= |hit;
        engine_granted[e] <= |grant_column;
      end
    end

    tmu_clock_gate u_return_gate (
      .clk(clk),
      .enable(|hit),
      .test_enable(scan_en),
      .gated_clk(return_clock)
    );

    always_ff @(posedge return_clock) begin
      held <= selected;
    end

    assign engine_return_word[e] = held;

    // keep one read in flight per engine
    one_return: assert property (@(posedge clk) disable iff (rst) (hit & (hit - 1'b1)) == '0);
  end

endmodule
