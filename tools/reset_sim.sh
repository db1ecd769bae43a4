#!/bin/bash
# =====================================================================
# reset_sim.sh   Four-state reset simulation of RTL or netlist
# =====================================================================

# tools/reset_sim.sh BUILD_DIR FILE_LIST rtl|netlist
set -u
build=$1
files=$2
kind=$3
mkdir -p "$build"

# The netlist runs from X without its cells' specify blocks. Its reset
# has the test pins low and the handshakes at their protocol values,
# because scan_en selects every flip-flop's input there.
options=()
if [ "$kind" = netlist ]; then
  options=(-nospecify +protocol_reset)
fi

poppy sim -f "$files" --top reset_x_tb --seed 1 --timescale 1ns/1ps \
  --build-threads "${THREADS:-3}" --threads 1 --cache "$build/cache" "${options[@]}" \
  > "$build/run.log" 2>&1
