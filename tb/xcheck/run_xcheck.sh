#!/bin/sh
# ============================================================================
# run_xcheck.sh  Four-state simulation of rosefinch_ha in Icarus
# ============================================================================

# With --bad the check runs on a copy of the RTL in which the interrupt
# register has lost its reset, and passes only if the check then fails.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb2/xcheck
rtl=$root/rtl
mkdir -p "$build"

if [ "${1:-}" = "--bad" ]; then
  rm -rf "$build/bad_rtl"
  mkdir -p "$build/bad_rtl"
  cp "$rtl"/*.sv "$rtl"/*.svh "$build/bad_rtl/"
  sed -i 's/^\( *\)irq <= 1'"'"'b0;/\1irq <= irq;/' "$build/bad_rtl/ha_csr.sv"
  if cmp -s "$rtl/ha_csr.sv" "$build/bad_rtl/ha_csr.sv"; then
    echo "XCHECK ERROR the reset of irq was not found in ha_csr.sv"
    exit 1
  fi
  rtl=$build/bad_rtl
fi

# Icarus does not read the RTL's SystemVerilog, so yosys elaborates it first
# into plain Verilog. The macros and the clock gate stay black boxes, and
# the bench's own models take their place in the simulation.
cat > "$build/blackbox.sv" <<'BOXES'
(* blackbox *) module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in, input logic [127:0] wd_in, input logic clk, input logic ce_in); endmodule
(* blackbox *) module fakeregfile_128x64 (output logic [63:0] rdata_out, input logic [6:0] raddr_in, input logic ren_in, input logic rclk, input logic [6:0] waddr_in, input logic wen_in, input logic wclk, input logic [63:0] wdata_in, input logic [63:0] wmask_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK); endmodule
BOXES

files="$rtl/ha_pkg.sv $(ls "$rtl"/*.sv | grep -v '/ha_pkg.sv$' | tr '\n' ' ')"
yosys -q -p "read_slang -I $rtl $files $build/blackbox.sv --top rosefinch_ha; hierarchy -top rosefinch_ha; proc; bwmuxmap; opt_clean; write_verilog -noattr $build/rosefinch_ha_elab.v" > "$build/yosys.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/yosys.log"
  echo "XCHECK ERROR yosys could not read the RTL"
  exit 1
fi

iverilog -g2012 -o "$build/xcheck.vvp" -s ha_xcheck_tb \
  "$build/rosefinch_ha_elab.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/ha_tb_fault_pkg.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/tb/xcheck/ha_xcheck_tb.sv" > "$build/iverilog.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/iverilog.log"
  echo "XCHECK ERROR Icarus could not build the design"
  exit 1
fi

timeout 600 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
tail -8 "$build/xcheck.log"

if [ "${1:-}" = "--bad" ]; then
  grep -q "^XCHECK FAIL" "$build/xcheck.log" && exit 0
  echo "XCHECK ERROR the unreset register was not detected"
  exit 1
fi
grep -q "^XCHECK PASS" "$build/xcheck.log"
