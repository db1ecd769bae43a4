#!/usr/bin/env bash
# =====================================================================
# run_cancel.sh   Builds and runs the cancellation unit tests
# =====================================================================
# Usage: tb/unit/run_cancel.sh [work folder]. The last line is
# "N passed, N failed", and the exit status is 0 only if nothing failed.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${1:-$ROOT/build/cancel}
SETS="restricted_u500 unrestricted_u200 saturation_u500"

mkdir -p "$WORK"
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

sources=(
  rtl/prd_root_setup.sv
  rtl/prd_cancel.sv
  rtl/prd_cancel_lane.sv
  rtl/prd_peak_search.sv
  rtl/prd_fit.sv
  rtl/prd_decision.sv
  rtl/prd_divider.sv
  rtl/prd_kernel_rom.sv
  rtl/prd_recip_rom.sv
  rtl/prd_clock_gate.sv
  tb/unit/cancel_cell_models.sv
  tb/unit/cancel_banks.sv
  tb/unit/cancel_tb.sv
)

# ---------------------------------------------------------------------
# Dump sets at four and two lanes
# ---------------------------------------------------------------------

for lanes in 4 2; do
  binary="$WORK/obj_$lanes/Vcancel_tb"
  rm -f "$binary"
  if ! (cd "$ROOT" && verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
          -GCANCEL_LANES=$lanes --top-module cancel_tb -Mdir "$WORK/obj_$lanes" "${sources[@]}") \
          > "$WORK/build_$lanes.log" 2>&1 || [ ! -x "$binary" ]; then
    tail -20 "$WORK/build_$lanes.log"
    for set in $SETS; do
      fail "$set lanes $lanes (no build)"
    done
    continue
  fi

  for set in $SETS; do
    log="$WORK/${set}_$lanes.log"
    if "$binary" +set="$ROOT/tests/cases/unit/$set" > "$log" 2>&1 && grep -q "^PASS " "$log"; then
      grep "^FIGURE" "$log" | sed "s/^/  lanes $lanes: /"
      pass "$set lanes $lanes"
    else
      grep -E "MISMATCH|Fatal|Error" "$log" | head -10
      fail "$set lanes $lanes"
    fi
  done

  # Reset in the middle of the second sweep, then the full sequence
  log="$WORK/reset_$lanes.log"
  if "$binary" +set="$ROOT/tests/cases/unit/restricted_u500" +reset_at=500 > "$log" 2>&1 && grep -q "^PASS " "$log"; then
    pass "reset in sweep lanes $lanes"
  else
    grep -E "MISMATCH|Fatal|Error" "$log" | head -10
    fail "reset in sweep lanes $lanes"
  fi
done

# ---------------------------------------------------------------------
# Corrupted dumps must be caught
# ---------------------------------------------------------------------
# One record beat and one residual sample are changed in a copy of a
# set, and the testbench must report each change as a mismatch.

binary="$WORK/obj_4/Vcancel_tb"
for target in records.hex:5 residual5_pb2.hex:77; do
  file=${target%%:*}
  line=${target##*:}
  copy="$WORK/corrupt_${file%.hex}"
  rm -rf "$copy"
  cp -r "$ROOT/tests/cases/unit/restricted_u500" "$copy"
  sed -i "${line}s/.$/$(sed -n "${line}p" "$copy/$file" | tail -c 2 | tr '0-9A-F' '123456789ABCDEF0')/" "$copy/$file"
  log="$copy.log"
  if [ -x "$binary" ] && ! cmp -s "$copy/$file" "$ROOT/tests/cases/unit/restricted_u500/$file"; then
    if ! "$binary" +set="$copy" > "$log" 2>&1 && grep -q "^MISMATCH" "$log"; then
      grep "^MISMATCH" "$log" | head -2 | sed "s/^/  caught: /"
      pass "corrupted $file"
    else
      fail "corrupted $file not caught"
    fi
  else
    fail "corrupted $file (no binary or no change)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
