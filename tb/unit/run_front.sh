#!/usr/bin/env bash
# =====================================================================
# run_front.sh   Front-end unit testbenches in Verilator
# =====================================================================
# Usage: tb/unit/run_front.sh [name ...]   (root_setup, correlator, fft)
# CASES sets the folder of test cases, BUILD the build folder and JOBS
# the compile threads.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CASES=${CASES:-$ROOT/tests/cases/unit}
BUILD=${BUILD:-$ROOT/build/front/unit}
JOBS=${JOBS:-3}
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(root_setup correlator fft)
fi

RTL=${RTL:-$ROOT/rtl}
UNIT=$ROOT/tb/unit
passed=0
failed=0

sources() {
  case $1 in
    root_setup) echo "$RTL/prd_root_setup.sv" ;;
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
  grep -E "^FIGURE|cycles" "$log"
  echo "PASS $name"
  passed=$((passed + 1))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
