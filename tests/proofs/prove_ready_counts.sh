#!/bin/sh
# ============================================================================
# prove_ready_counts.sh  Equivalence of the ready-count mutants
# ============================================================================

# A ready flag is set when the two-bit sum of its queue's next count and its
# own value is at most 1, which reads only bit 1 of the sum. Each entry below
# forces bit 0 of that sum to a constant in a copy of the module. Yosys then
# proves by induction that, from any state the two share and with the same
# inputs, every register and output of the copy keeps the original's value.
#
# With --bad the forced bit is bit 1, which changes the flag, and the check
# passes only if every proof then fails.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOF_BUILD:-$root/build/proofs}
rtl=$root/rtl
mode=good
[ "${1:-}" = "--bad" ] && mode=bad
mkdir -p "$build"

# module, line, constant for bit 0, constant for bit 1 (bad)
mutants="ha_mem_if:735:const1:const0 ha_csr:140:const0:const1"

# The gate latch is replaced by an AND, and yosys steps every flop once per
# cycle whatever its clock. The copies have the same clock logic, so the
# proof holds for any clocking.
cat > "$build/icg_comb.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
CELL

status=0
for entry in $mutants; do
  module=${entry%%:*}
  rest=${entry#*:}
  line=${rest%%:*}
  rest=${rest#*:}
  if [ $mode = good ]; then
    constant=${rest%%:*}
    bit=0
  else
    constant=${rest#*:}
    bit=1
  fi
  work=$build/${module}_$mode
  mkdir -p "$work"

  # elaborate and find the adder of the line
  yosys -q -p "read_slang -I $rtl $rtl/ha_pkg.sv $rtl/$module.sv $rtl/ha_clock_gate.sv $build/icg_comb.sv --top $module;
               hierarchy -top $module; proc; chformal -remove; flatten; memory_map; opt_clean;
               write_rtlil $work/elab.il;
               tee -q -o $work/adder.txt select -list t:\$add a:src=*/$module.sv:$line.* %i" \
    > "$work/elab.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$work/elab.log"
    echo "PROOF ERROR $module: yosys could not read the RTL"
    status=1
    continue
  fi
  adders=$(grep -c "^$module/" "$work/adder.txt")
  if [ "$adders" -ne 1 ]; then
    echo "PROOF ERROR $module: $adders adders on line $line, expected one"
    status=1
    continue
  fi
  cell=$(sed -n "s|^$module/||p" "$work/adder.txt")

  # original against the copy with the forced bit
  timeout 600 yosys -p "read_rtlil $work/elab.il; rename $module original; copy original mutant;
                        mutate -mode $constant -module mutant -cell $cell -port Y -portbit $bit;
                        equiv_make original mutant equiv; hierarchy -top equiv;
                        equiv_simple; equiv_induct; equiv_status -assert" \
    > "$work/equiv.log" 2>&1
  result=$?
  summary=$(grep -E "^Found [0-9]+ \\\$equiv cells|proven and|Equivalence successfully proven" "$work/equiv.log" | tr -s ' ' | tr '\n' ' ')

  if [ $result -eq 0 ] && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    outcome=proven
  elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$work/equiv.log"; then
    outcome=different
  else
    tail -20 "$work/equiv.log"
    echo "PROOF ERROR $module:$line: yosys ended without a result (status $result)"
    status=1
    continue
  fi

  echo "$module.sv:$line bit $bit $constant: $outcome. $summary"
  sed -n 's/^ *Unproven \$equiv [^ ]* /  different: /p' "$work/equiv.log"
  if [ $mode = good ] && [ $outcome != proven ]; then
    status=1
  elif [ $mode = bad ] && [ $outcome != different ]; then
    echo "PROOF ERROR $module:$line: bit 1 forced to a constant was proven equivalent"
    status=1
  fi
done

if [ $mode = bad ]; then
  [ $status -eq 0 ] && echo "PROOF FAIL on every forced bit 1 (expected)"
elif [ $status -eq 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit $status
