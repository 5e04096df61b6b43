// ============================================================================
// ha_tb_fault_pkg.sv  Directory macro fault controls of the testbench
// ============================================================================

`timescale 1ns/1ps

package ha_tb_fault_pkg;

  // The macro model flips bit fault_bit of row fault_row on the next write to
  // that row, in at most fault_limit macros, then disarms itself.
  // fault_arm_bits arms a whole mask and a macro count instead.
  bit           fault_armed;
  logic [7:0]   fault_row;
  int           fault_bit;
  logic [127:0] fault_bits;
  int           fault_limit;
  int           fault_hits;
  string        fault_where;

  function automatic void fault_clear();
    fault_armed = 1'b0;
    fault_row   = 8'd0;
    fault_bit   = 0;
    fault_bits  = 128'd0;
    fault_limit = 1;
    fault_hits  = 0;
    fault_where = "";
  endfunction

  function automatic void fault_arm(input logic [7:0] row, input int bit_index);
    fault_row   = row;
    fault_bit   = bit_index;
    fault_bits  = 128'd1 << bit_index;
    fault_limit = 1;
    fault_hits  = 0;
    fault_where = "";
    fault_armed = 1'b1;
  endfunction

  function automatic void fault_arm_bits(input logic [7:0] row, input logic [127:0] bits, input int limit);
    fault_row   = row;
    fault_bits  = bits;
    fault_limit = limit;
    fault_hits  = 0;
    fault_where = "";
    fault_armed = 1'b1;
  endfunction

  // bit mask to apply to a write of row, and the one-shot bookkeeping
  function automatic logic [127:0] fault_mask(input logic [7:0] row, input string where);
    if (!fault_armed || row != fault_row)
      return 128'd0;
    fault_hits  = fault_hits + 1;
    fault_where = where;
    if (fault_hits >= fault_limit)
      fault_armed = 1'b0;
    return fault_bits;
  endfunction

endpackage
