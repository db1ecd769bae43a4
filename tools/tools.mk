# =====================================================================
# tools.mk   Tool commands for the Natural-PRD flow
# =====================================================================

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS FLOW_HOME PLATFORM_DIR

# ---------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------

SYNTHESIS  := gatesyn
ROUTER     := laypnr
EQUIVALENT := eqcheck
SIMULATOR  := poppy

TOOL_VERSIONS = { $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENT) --version; $(SIMULATOR) --version; } 2>&1 | grep -v '^generated-by'

# ---------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------

# synthesis: OUT_DIR FILE_LIST SDC
SYNTH_STEP  = SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS) tools/synth.tcl
SYNTH_FILES = tools/synth.tcl

# ECO synthesis of release 1.1, run at commit c4da6a1 and no longer by
# make: OUT_DIR FILE_LIST SDC CHOICES [LIKE]
ECO_SYNTH_STEP  = $(SYNTHESIS) tools/eco_synth.tcl
ECO_SYNTH_FILES = tools/eco_synth.tcl tools/synth.tcl tools/like_map.py

# ECO operator record of the second build: --record --first --out --report
ECO_LIKE_MAP    = $(PYTHON) tools/like_map.py

# place and route: a script of flow/, read and written with STAGE_IN,
# STAGE_OUT and NETLIST from the environment
PNR_STEP    = $(ROUTER) -exit

# equivalence: WORK_DIR FILE_LIST NETLIST STAGES_DIR LIBERTY...
EQUIV_STEP  = tools/equiv.sh
EQUIV_FILES = tools/equiv.sh

# ---------------------------------------------------------------------
# Log messages that stop the flow
# ---------------------------------------------------------------------

# a constraint that names nothing, in synthesis and in the router
SYNTH_UNMATCHED = SDC-002
PNR_UNMATCHED   = STA-0[0-9]+\] .*(not found|does nothing|names nothing)

# a power grid that shorts to other shapes
PNR_GRID_SHORT  = PDN-0252

# a global route whose last congestion table (GRT-0096) ends with overflow
PNR_OVERFLOW    = awk '/GRT-0096/ { table = 1; total = "" } table && /^Total/ { total = $$NF; table = 0 } \
                       END { if (total == "") print "no congestion table"; else if (total != 0) print "overflow " total; \
                             exit total != "0" }'

# ---------------------------------------------------------------------
# Log lines shown after a step
# ---------------------------------------------------------------------

SYNTH_SUMMARY = FLOW-040
ECO_LIKE_SUMMARY = FLOW-063
EQUIV_VERDICT = Verdict

# a timing model that leaves out -to and -through exceptions
PNR_MODEL_TIGHT = LPN-0006
