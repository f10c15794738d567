// Reset tree

module tmu_reset #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] rst,
  output logic              port_enable
);

  logic reset_stage;
  logic settle;

  // sample the reset pin
  always_ff @(posedge clk) begin
    reset_stage <= !rst_n;
  end

  // Keep one flip-flop per leaf, because synthesis would otherwise merge
  // the identical leaves into a single driver for the whole block.
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      rst[i] <= reset_stage;
    end
  end

  // Port enable is cleared by the pin itself, so the ports stop from the
  // first edge with rst_n low, and rises two cycles after the leaves release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      settle <= !rst[LEAVES-1];
      port_enable <= settle;
    end
  end

endmodule
