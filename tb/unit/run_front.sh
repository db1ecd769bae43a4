#!/usr/bin/env bash
# =====================================================================
# run_front.sh   Front-end unit testbenches in Verilator
# =====================================================================
# Usage: tb/unit/run_front.sh [name ...]   (root_setup, labeller,
# correlator, fft)
# CASES sets the folder of test cases, BUILD the build folder and JOBS
# the compile threads.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CASES=${CASES:-$ROOT/tests/cases/unit}
BUILD=${BUILD:-$ROOT/build/front/unit}
JOBS=${JOBS:-3}
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(root_setup labeller correlator fft)
fi

RTL=${RTL:-$ROOT/rtl}
UNIT=$ROOT/tb/unit
passed=0
failed=0

sources() {
  case $1 in
    root_setup) echo "$RTL/prd_root_setup.sv" ;;
    labeller)   echo "$RTL/prd_root_setup.sv $RTL/prd_clock_gate.sv $RTL/prd_peak_search.sv $UNIT/cancel_cell_models.sv" ;;
    correlator) echo "$RTL/prd_zc_rom.sv $RTL/prd_zc_gen.sv $RTL/prd_correlator.sv $UNIT/front_sram_model.sv" ;;
    fft)        echo "$RTL/prd_twiddle_rom.sv $RTL/prd_fft.sv $UNIT/front_sram_model.sv" ;;
    *)          return 1 ;;
  esac
}

for name in "${TESTS[@]}"; do
  top=front_${name}_tb
  folder=$BUILD/$name
  log=$folder/run.log
  mkdir -p "$folder"

  if ! files=$(sources "$name"); then
    echo "FAIL $name: no such test"
    failed=$((failed + 1))
    continue
  fi

  # Build
  if ! verilator --binary --timing -j "$JOBS" -Wno-fatal --top-module "$top" \
       --Mdir "$folder/obj" -o "$top" $files "$UNIT/$top.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $name: build, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  if ! "$folder/obj/$top" +cases="$CASES" > "$log" 2>&1; then
    grep -E "%Error|%Fatal|Error" "$log" | head -5
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
    continue
  fi
  if grep -qE "%Error|%Warning" "$log" || ! grep -qE ": 0 mismatches$" "$log"; then
    grep -E "%Error|%Warning" "$log" | head -5
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^FIGURE|cycles|configurations" "$log"
  echo "PASS $name"
  passed=$((passed + 1))

  # A copy of the model runs with one changed field must fail: a run's v
  # on the fifth configuration and the count on the tenth.
  if [ "$name" = labeller ]; then
    for target in "5 12" "10 4"; do
      set -- $target
      copy=$folder/corrupt_$1_$2
      mkdir -p "$copy"
      awk -v row="$1" -v column="$2" '!/^#/ { n++ } !/^#/ && n == row { $column = $column + 1 } { print }' \
        "$CASES/window_runs.txt" > "$copy/window_runs.txt"
      if cmp -s "$copy/window_runs.txt" "$CASES/window_runs.txt"; then
        echo "FAIL $name: corrupted copy $1 $2 is unchanged"
        failed=$((failed + 1))
      elif ! "$folder/obj/$top" +cases="$copy" > "$copy/run.log" 2>&1 && grep -q "^MISMATCH" "$copy/run.log"; then
        grep -m 1 "^MISMATCH" "$copy/run.log" | sed "s/^/  caught: /"
        echo "PASS $name corrupted line $1 field $2"
        passed=$((passed + 1))
      else
        echo "FAIL $name: corrupted line $1 field $2 not caught, see $copy/run.log"
        failed=$((failed + 1))
      fi
    done
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
