#!/bin/bash
# =====================================================================
# scan_sim.sh   Build and run the scan shift simulation
# =====================================================================

# tools/scan_sim.sh BUILD_DIR FILE_LIST CYCLES
set -u
build=$1
files=$2
cycles=$3
mkdir -p "$build"

# Four-state run from X with the kit's cell models. Verilator is not
# used here because it lets the kit's sequential primitives pass data
# through in the same time step, which collapses a chain.
poppy sim -f "$files" --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify \
  --build-threads "${THREADS:-3}" --threads 1 --cache "$build/cache" +cycles="$cycles" \
  > "$build/run.log" 2>&1
