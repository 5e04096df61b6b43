#!/bin/bash
# ============================================================================
# check_models.sh  Timing models against flat block timing
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/views
build=${VIEWS_CHECK_BUILD:-$root/build/views_check}

fail() {
  echo "FAIL models: $*"
  exit 2
}

declare -A models=()
mode=good
views=
while [ $# -gt 0 ]; do
  case $1 in
    --ss|--ff)
      [ $# -ge 2 ] || fail "$1 needs a Liberty file"
      models[${1#--}]=$2
      shift 2 ;;
    --bad)
      mode=bad
      shift ;;
    -*)
      fail "usage: check_models.sh [--ss LIB] [--ff LIB] [--bad] [VIEWS_DIR]" ;;
    *)
      views=$1
      shift ;;
  esac
done
views=$(cd "${views:-$root/build/views/a}" 2>/dev/null && pwd) || fail "no views folder"

# Tools and views

for tool in sta python3 make /usr/bin/time; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in rosefinch_ha.v rosefinch_ha.spef rosefinch_ha_func.sdc; do
  [ -s "$views/$file" ] || fail "$views/$file missing or empty"
done

work=$build/work
mkdir -p "$work"
rm -f "$work"/*.txt "$work"/*.latency "$work"/*.log "$work"/*.time "$work"/sessions

# Corner libraries, as the flow reads them

flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_files() {
  make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" print-$1 2>/dev/null \
    | sed -n "s/^$1: //p"
}
export SLOW_LIB_FILES=$(lib_files SLOW_LIB_FILES)
export FAST_LIB_FILES=$(lib_files FAST_LIB_FILES)
for lib in $SLOW_LIB_FILES $FAST_LIB_FILES; do
  [ -s "$lib" ] || fail "library $lib missing"
done
[ -n "$SLOW_LIB_FILES" ] && [ -n "$FAST_LIB_FILES" ] || fail "no corner libraries from $flow_home"

# Port sample, wrapper and undriven SDC

python3 "$here/sample_ports.py" "$views" "$work" || exit 2

# STA session with time and memory

# The machine also routes, so each session is capped at 8 GB
memory_kb=$((8 * 1024 * 1024))
threads=${CHECK_THREADS:-2}

session() {
  local name=$1 script=$2
  shift 2
  (
    ulimit -v $memory_kb
    env "$@" VIEWS_DIR="$views" CHECK_WORK="$work" \
      /usr/bin/time -v -o "$work/$name.time" \
      sta -no_init -no_splash -threads $threads -exit "$script"
  ) > "$work/$name.log" 2>&1
  local seconds=$(sed -n 's/.*Elapsed (wall clock).*: //p' "$work/$name.time" \
    | awk -F: '{ t = 0; for (i = 1; i <= NF; i++) t = t * 60 + $i; printf "%.0f", t }')
  local peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$work/$name.time")
  printf "session %-14s %5s s %6.2f GB\n" $name "${seconds:-?}" \
    "$(awk -v k="${peak:-0}" 'BEGIN { print k / 1048576 }')" >> "$work/sessions"
  if grep -q "^Error" "$work/$name.log" || ! grep -q "^$(basename "$script" .tcl):" "$work/$name.log"; then
    grep "^Error" "$work/$name.log"
    echo "FAIL models: session $name did not finish, see $work/$name.log"
    return 1
  fi
}

# A fast model written in a session that holds both corners has carried the
# slow clock-to-output. With --bad that model is written and checked, and the
# run passes only if the check rejects its clock-to-output.
if [ $mode = bad ]; then
  models=([ff]=$build/bad_ff.lib)
  rm -f "$build/bad_ff.lib"
  session bad_ff "$here/bad_model.tcl" CHECK_MODEL="$build/bad_ff.lib" || exit 2
  [ -s "$build/bad_ff.lib" ] || fail "no model written to $build/bad_ff.lib"
elif [ ${#models[@]} -eq 0 ]; then
  models=([ss]=$views/rosefinch_ha_ss.lib [ff]=$views/rosefinch_ha_ff.lib)
fi

# Flat and model timing per corner

# The model is timed as an instance under STA rather than read from its
# tables, so its arcs, the SDC's derates and its internal clock latency act
# as they would at the top.
status=0
checked=0
for corner in ss ff; do
  [ -n "${models[$corner]:-}" ] || continue
  model=$(realpath -m "${models[$corner]}")
  if [ ! -s "$model" ]; then
    echo "FAIL models $corner: $model missing or empty"
    status=2
    continue
  fi

  session model_$corner "$here/time_ports.tcl" CHECK_VIEW=model CHECK_CORNER=$corner \
    CHECK_MODEL="$model" CHECK_RESULT="$work/model_$corner" || { status=2; continue; }
  session flat_$corner "$here/time_ports.tcl" CHECK_VIEW=flat CHECK_CORNER=$corner \
    CHECK_RESULT="$work/flat_$corner" || { status=2; continue; }

  python3 "$here/compare_models.py" $corner "$work/flat_$corner" "$work/model_$corner" \
    "$model" | tee "$work/compare_$corner.log"
  result=${PIPESTATUS[0]}
  [ $result -gt $status ] && status=$result
  checked=$((checked + 1))
done
[ $checked -gt 0 ] || { echo "FAIL models: no corner was checked"; status=2; }

echo
cat "$work/sessions" 2>/dev/null

if [ $mode = bad ]; then
  if [ $status -eq 1 ] && grep -q "^FAIL ff clock-to-output" "$work/compare_ff.log"; then
    echo "PASS models: the model written beside the slow corner is rejected"
    exit 0
  fi
  echo "FAIL models: the model written beside the slow corner was not rejected on clock-to-output"
  exit 1
fi
exit $status
