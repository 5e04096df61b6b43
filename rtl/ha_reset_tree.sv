// ============================================================================
// ha_reset_tree.sv  Registered fan-out of one synchronous reset
// ============================================================================

module ha_reset_tree #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage & reset_n;
  end

  // Leaf copies. Synthesis would merge equal registers into one, which
  // then drives the whole domain, so each copy is kept.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      reset_n_out[copy] <= second_stage;
    end
  end

endmodule
