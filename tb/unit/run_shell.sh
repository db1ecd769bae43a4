#!/usr/bin/env bash
# =====================================================================
# run_shell.sh   Lint and smoke tests of the top level
# =====================================================================
#
# Usage: tb/unit/run_shell.sh
# SHELL_FILES names another RTL file list and SHELL_CASES another case
# list (a cases.txt, whose cases lie beside it). SHELL_RUNS takes only
# the runs it names, from registers, frames, occasions, resets,
# random_start and cases (all of them when absent), after the lint.
# SHELL_BUILD names another build folder, and SHELL_LINT=0 leaves the
# lint out, saying so. The exit status is 1 when a check fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

files=${SHELL_FILES:-rtl/files.f}
cases=${SHELL_CASES:-tests/cases/cases.txt}
build=${SHELL_BUILD:-build/shell/smoke}
runs=${SHELL_RUNS:-registers frames occasions resets random_start cases}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models="tb/models/fakeram_256x128.sv $kit_cells"
passed=0
failed=0

mkdir -p "$build"

# ---------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------

if [ "${SHELL_LINT:-1}" = 0 ]; then
  echo "SKIP lint: not run (SHELL_LINT=0)"
else
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module natural_prd \
    tb/unit/shell_lint.vlt -f "$files" $models >"$build/lint.log" 2>&1
  warnings=$(grep -c '^%Warning' "$build/lint.log")
  errors=$(grep -c '^%Error' "$build/lint.log")
  if [ "$warnings" -eq 0 ] && [ "$errors" -eq 0 ]; then
    echo "PASS lint"
    passed=$((passed + 1))
  else
    echo "FAIL lint: $warnings warnings, $errors errors"
    grep -E '^%(Warning|Error)' "$build/lint.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
fi

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

# Registers start at zero unless a run asks for random values.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
     --x-assign unique --x-initial unique \
     --build-jobs 2 --top-module shell_smoke_tb -Mdir "$build/obj" \
     -f "$files" $models tb/unit/shell_smoke_tb.sv >"$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

run() {
  local name=$1
  shift
  local log="$build/$name.log"
  timeout 900 "$build/obj/Vshell_smoke_tb" "$@" >"$log" 2>&1
  # The simulator's own report lines start with a dash.
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name: $(grep -E 'latency' "$log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    grep -E 'MISMATCH' "$log" | head -n 5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

selected() {
  [[ " $runs " == *" $1 "* ]]
}

for name in $runs; do
  case $name in
    registers|frames|occasions|resets|random_start|cases) ;;
    *)
      echo "FAIL unknown run $name in SHELL_RUNS"
      failed=$((failed + 1))
      ;;
  esac
done

for name in registers frames occasions resets; do
  selected $name && run $name +test=$name
done
if selected random_start; then
  for seed in 1 2 3 4; do
    run "registers_random_start_$seed" +test=registers +verilator+rand+reset+2 "+verilator+seed+$seed"
  done
fi

if selected cases; then
  if [ -f "$cases" ]; then
    folder=$(dirname "$cases")
    while read -r name roots; do
      [ -n "$name" ] || continue
      run "case_$name" +test=case "+case=$folder/$name"
    done <"$cases"
  else
    echo "FAIL cases: $cases missing"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
