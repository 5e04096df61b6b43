// ============================================================================
// fakeram_256x128.sv  Simulation model of the 256x128 directory macro
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // write, with the bench's one-shot bit flip
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in ^ ha_tb_fault_pkg::fault_mask(addr_in, $sformatf("%m"));
  end

  // read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
