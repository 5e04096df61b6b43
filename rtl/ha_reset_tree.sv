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

  // leaf copies
  always_ff @(posedge clk) begin
    reset_n_out <= {COPIES{second_stage}};
  end

endmodule
