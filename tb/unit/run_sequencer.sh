#!/usr/bin/env bash
# =====================================================================
# run_sequencer.sh   Sequencer unit test in Verilator
# =====================================================================
# Usage: tb/unit/run_sequencer.sh. BUILD sets the build folder, RTL the
# folder of prd_sequencer.sv and JOBS the compile threads. The last line
# is "N passed, N failed", and the exit status is 0 only if nothing
# failed.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sequencer}
RTL=${RTL:-$ROOT/rtl}
JOBS=${JOBS:-3}
top=sequencer_tb
binary=$BUILD/obj/$top
passed=0
failed=0

mkdir -p "$BUILD"
rm -f "$binary"

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

if ! verilator --binary --timing -j "$JOBS" -Wno-fatal --top-module "$top" \
     --Mdir "$BUILD/obj" -o "$top" "$RTL/prd_sequencer.sv" "$ROOT/tb/unit/$top.sv" \
     > "$BUILD/build.log" 2>&1 || [ ! -x "$binary" ]; then
  tail -20 "$BUILD/build.log"
  echo "FAIL build, see $BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ---------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------

# Each scenario prints PASS or FAIL, and the run ends with the test's own
# count. A run that stops early counts as one more failure.
log=$BUILD/run.log
"$binary" > "$log" 2>&1
status=$?
grep -m 3 "^ERROR" "$log"
grep -E "^(PASS|FAIL) " "$log"
passed=$(grep -c "^PASS " "$log")
failed=$(grep -c "^FAIL " "$log")
if [ "$status" -ne 0 ] || ! tail -n 5 "$log" | grep -q "^$passed passed, $failed failed$" || [ "$passed" -eq 0 ]; then
  echo "FAIL run did not finish, see $log"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------
# A wrong schedule must be caught
# ---------------------------------------------------------------------
# The transform stub takes one cycle more than its budget, so every later
# step starts late and the schedule checks must report it.
log=$BUILD/late_transform.log
"$binary" +transform_cycles=2643 > "$log" 2>&1
if grep -q "^FAIL two roots" "$log" && grep -q "started at budget cycle" "$log"; then
  grep -m 1 "started at budget cycle" "$log" | sed "s/^/  caught: /"
  echo "PASS transform one cycle long"
  passed=$((passed + 1))
else
  echo "FAIL transform one cycle long was not caught, see $log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
