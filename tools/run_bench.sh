#!/bin/bash
# =====================================================================
# run_bench.sh   Build and run every testbench run
# =====================================================================

# tools/run_bench.sh            every run, two-state and four-state
# tools/run_bench.sh --faults   the self-test: every port fault must fail
# SOURCE names the folder that holds the testbench and the cases (the
# repository when absent), RTL the folder of the design and its files.f
# (SOURCE/rtl when absent), BUILD the build folder, ONLY a list of runs to
# take instead of all of them, and FOUR_STATE=0 leaves out the four-state
# simulator. The ECO's patched copy is run so, against either RTL.
set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=workload"
  "+test=latency"
  "+test=multiuser"
  "+test=doppler"
  "+test=channel"
  "+test=fullscale"
  "+test=backpressure"
  "+test=malformed"
  "+test=core_reset"
  "+test=ahb_reset"
  "+test=commit"
  "+test=roots"
)
if [ -n "${ONLY:-}" ]; then
  RUNS=()
  for run in $ONLY; do
    RUNS+=("+test=$run")
  done
fi

SOURCE=${SOURCE:-.}
RTL=${RTL:-$SOURCE/rtl}
BUILD=${BUILD:-build/bench}
FOUR_STATE=${FOUR_STATE:-1}

# Every run must find the SRAM probe bound in all ten wrappers.
PERIOD="+period_ns=0.941 +sram_watch +case_dir=$SOURCE/tests/cases"

# fault and the run that must catch it
FAULTS=(
  "record_bit fullscale"
  "slot_field roots"
  "tlast fullscale"
  "drop_beat fullscale"
  "unstable backpressure"
  "ready_late fullscale"
  "bad_frame_stall malformed"
  "stuck_ready latency"
  "valid_in_reset core_reset"
  "accept_in_reset core_reset"
  "latency_skew latency"
  "error_short commit"
  "occasions fullscale"
  "pending fullscale"
  "latency_shift fullscale"
  "ready_early backpressure"
  "occasions_early fullscale"
  "counters_lost ahb_reset"
  "reset_glitch core_reset"
  "window_flag doppler"
  "record_late fullscale"
  "bank_write_in_reset core_reset"
  "bank_stray_read fullscale"
  "profile_write_early fullscale"
  "ready_gap fullscale"
  "transfer_lost ahb_reset"
)

KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD/two_state" "$BUILD/four_state" "$BUILD/faults"

{
  echo "$SOURCE/tb/prd_tb_pkg.sv"
  echo "$SOURCE/tb/natural_prd_tb.sv"
  echo "$SOURCE/tb/prd_tb_sram_watch.sv"
  sed "s#^rtl/#$RTL/#" "$RTL/files.f"
  echo "$SOURCE/tb/models/fakeram_256x128.sv"
  echo "-v $KIT_CELLS"
} > "$BUILD/files.f"

# The self-test renames the design's top so that the fault module can
# take its place around it.
sed 's/^module natural_prd\b/module natural_prd_core/' "$RTL/natural_prd.sv" > "$BUILD/faults/natural_prd_core.sv"
{
  echo "$SOURCE/tb/prd_tb_pkg.sv"
  echo "$SOURCE/tb/natural_prd_tb.sv"
  echo "$SOURCE/tb/prd_tb_sram_watch.sv"
  sed "s#^rtl/#$RTL/#" "$RTL/files.f" | grep -v '/natural_prd\.sv$'
  echo "$BUILD/faults/natural_prd_core.sv"
  echo "$SOURCE/tb/prd_tb_faults.sv"
  echo "$SOURCE/tb/models/fakeram_256x128.sv"
  echo "-v $KIT_CELLS"
} > "$BUILD/faults/files.f"

# ---------------------------------------------------------------------
# Simulator commands
# ---------------------------------------------------------------------

# Two-state build, as the sign-off builds the bench
build_two_state() {
  local dir=$1
  local files=$2
  verilator --binary --timing -j 2 -Wno-fatal --top-module natural_prd_tb \
    -Mdir "$dir/obj" -o bench -f "$files"
}

# Four-state simulator, built and run in one step
run_four_state() {
  poppy sim -f "$BUILD/files.f" --top natural_prd_tb --seed 1 --build-threads 2 --threads 1 \
    --cache "$BUILD/four_state/cache" "$@"
}

# ---------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------

passed=0
failed=0

# Verilator finishes its time step after $finish and prints a report,
# so the verdict is the last line before that report.
bench_passed() {
  local log=$1
  local last
  last=$(sed '/^- .*Verilog \$finish\|^- S i m u l a t i o n/,$d' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

count() {
  local good=$1
  local text=$2
  if [ "$good" -eq 1 ]; then
    passed=$((passed + 1))
    echo "pass  $text"
  else
    failed=$((failed + 1))
    echo "FAIL  $text"
  fi
}

# ---------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------

if [ "${1:-}" = "--faults" ]; then
  if build_two_state "$BUILD/faults" "$BUILD/faults/files.f" > "$BUILD/faults/build.log" 2>&1; then
    for entry in "${FAULTS[@]}"; do
      read -r fault run <<< "$entry"
      log=$BUILD/faults/$fault.log
      "$BUILD/faults/obj/bench" +test=$run +fault=$fault $PERIOD > "$log" 2>&1
      if bench_passed "$log"; then
        count 0 "$fault in $run was not caught"
      else
        count 1 "$fault in $run: $(grep -m 1 'BENCH FAIL' "$log" | cut -c 1-150)"
      fi
    done
  else
    echo "self-test build failed, see $BUILD/faults/build.log"
    failed=${#FAULTS[@]}
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

if build_two_state "$BUILD/two_state" "$BUILD/files.f" > "$BUILD/two_state/build.log" 2>&1; then
  for run in "${RUNS[@]}"; do
    name=two_state_${run#+test=}
    "$BUILD/two_state/obj/bench" $run $PERIOD > "$BUILD/two_state/$name.log" 2>&1
    if bench_passed "$BUILD/two_state/$name.log"; then
      count 1 "$name"
    else
      count 0 "$name: $(grep -m 1 'BENCH FAIL' "$BUILD/two_state/$name.log" | cut -c 1-150)"
    fi
  done
else
  echo "two-state build failed, see $BUILD/two_state/build.log"
  failed=$((failed + ${#RUNS[@]}))
fi

for run in "${RUNS[@]}"; do
  [ "$FOUR_STATE" = 0 ] && break
  name=four_state_${run#+test=}
  run_four_state $run $PERIOD > "$BUILD/four_state/$name.log" 2>&1
  if bench_passed "$BUILD/four_state/$name.log"; then
    count 1 "$name"
  else
    count 0 "$name: $(grep -m 1 'BENCH FAIL' "$BUILD/four_state/$name.log" | cut -c 1-150)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
