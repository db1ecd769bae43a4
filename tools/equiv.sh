#!/bin/sh
# =====================================================================
# equiv.sh   eqcheck of a flow netlist against the RTL
# =====================================================================

# equiv.sh WORK_DIR FILE_LIST NETLIST STAGES_DIR LIBERTY...
set -e
work=$1
file_list=$2
netlist=$3
stages=$4
shift 4

# eqcheck refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

# ---------------------------------------------------------------------
# Reference without the scan outputs
# ---------------------------------------------------------------------

libs=""
for lib in "$@"; do libs="$libs --lib $lib"; done
gatesyn ref --top natural_prd $libs --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" -f "$file_list"

# ---------------------------------------------------------------------
# Candidate without the scan outputs
# ---------------------------------------------------------------------

# The chains end on scan_out, which the RTL ties low. A copy of the
# netlist keeps them as inner wires; scan_en is held at 0 below.
python3 - "$netlist" "$work/inputs/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head_end = text.index(");")
head = re.sub(r",\s*scan_out\b", "", text[:head_end])
body = re.sub(r"^(\s*)output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", text[head_end:], flags=re.M)
open(sys.argv[2], "w").write(head + body)
PYTHON

cp -r "$stages" "$work/inputs/stages"

# ---------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------

golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case)\b" "$work/inputs/findings.txt"; then golden_x=dont_care; fi

lib_list=$(printf "'%s', " "$@" | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'natural_prd'
verilog_design2_top: 'natural_prd'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: ${THREADS:-6}
budget_wall_s: ${EQUIV_BUDGET:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
