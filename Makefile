# =====================================================================
# Makefile   Natural-PRD build from RTL to GDS and sign-off
# =====================================================================

include tools/tools.mk

SHELL     := /bin/bash
FLOW      := build/flow
ECO       := build/eco
GRADE     := build/fast
PYTHON    ?= python3
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

FILE_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's/\#.*//' -e 's#//.*##' $(FILE_LIST) 2>/dev/null)
FUNC_SDC  ?= constraints/natural_prd_func.sdc
export FUNC_SDC
SDC_HELP  := /opt/signoff/sdc.tcl

LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
             $(LIB_DIR)/fakeram_256x128.lib

# A speed grade adds its own settings file, which config.tcl reads last.
GRADE_CONFIG ?=
ifneq ($(GRADE_CONFIG),)
export GRADE_CONFIG
endif
FLOW_TCL  := flow/config.tcl $(GRADE_CONFIG) flow/views.tcl flow/checks.tcl
CONFIG_ARGS := $(addprefix --config ,flow/config.tcl $(GRADE_CONFIG))
VERSIONS  := $(FLOW)/tool_versions.txt
STAMP     := scripts/stamp.sh

SIGNOFF_CONFIG ?= signoff/natural_prd.toml

# The speed grade at 869 ps (see the section of that name below)
GRADE_PERIOD_NS      := 0.869
GRADE_SDC            := constraints/natural_prd_fast_func.sdc
GRADE_SETTINGS       := flow/config_fast.tcl
GRADE_PINS           := flow/frozen_pins.tcl
GRADE_DESIGN         := $(GRADE)/design.json
GRADE_SIGNOFF_CONFIG := signoff/natural_prd_fast.toml
GRADE_SIGNOFF_OUT    := build/signoff/natural_prd_fast
GRADE_VARS            = FLOW=$(GRADE) FILE_LIST=$(ECO_FILE_LIST) FUNC_SDC=$(GRADE_SDC) GRADE_CONFIG=$(GRADE_SETTINGS) SYNTH_EFFORT=high \
                        FLOORPLAN_EXTRA=$(GRADE_PINS) \
                        SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) OWN_BUILD=build/own_fast \
                        FINAL=$(GRADE)/final FINAL_SYNTH=$(GRADE)/synth/natural_prd.v HANDOFF=build/handoff_fast \
                        FIGURES=doc/integration_figures_fast.rst PICTURE_STAGE=$(GRADE)/final


.PHONY: power-table check-frozen-pins ci-layout fast-function path-classes clone-report all synth floorplan global-place repair place clone clock-tree shift-hold global-route \
        route eco-shift eco final gds ci ci-function ci-tests ci-flow equiv check-floorplan early early-base signoff \
        check-floorplan-final check-scan-shift check-reset-x check-slvt check-utilization \
        picture layout-picture congestion-picture clean-flow model-test units bench smoke-resets \
        signoff-function eco-src eco-noise-count eco-model-test eco-units FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------
# Tool versions
# ---------------------------------------------------------------------

$(VERSIONS): FORCE
	@mkdir -p $(@D)
	@$(TOOL_VERSIONS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------

# run_stage NAME COMMAND runs one stage into its folder and stops on a
# failed step; log_faults NAME PATTERN stops on log lines that the step
# itself lets pass, such as a constraint that names nothing.
define run_stage
	@echo "== $(1)"
	@rm -f $(FLOW)/$(1)/natural_prd.odb $(FLOW)/$(1)/natural_prd.v
	@mkdir -p $(FLOW)/$(1)
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW)/$(1)/stage.log 2>&1; then \
	    tail -n 30 $(FLOW)/$(1)/stage.log; echo "$(1) failed, see $(FLOW)/$(1)/stage.log"; exit 1; \
	fi; \
	echo "   $(1): $$(( $$(date +%s) - start )) s"
endef

define log_faults
	@if grep -Eq '$(2)' $(FLOW)/$(1)/stage.log; then \
	    grep -E '$(2)' $(FLOW)/$(1)/stage.log | head -n 20; \
	    echo "$(1): stopped on the log lines above"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# The effort of synthesis is a setting of make, stamped through a file
# of its own so that a change of it reruns the stage.
SYNTH_EFFORT   ?= medium
SYNTH_SETTINGS := $(FLOW)/synth/settings.txt

$(SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "effort $(SYNTH_EFFORT)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

SYNTH_INPUTS := $(FILE_LIST) $(RTL_FILES) $(SYNTH_FILES) $(SYNTH_SETTINGS) $(FUNC_SDC) $(SDC_HELP) $(VERSIONS)

$(FLOW)/synth/inputs.sha256: FORCE | $(VERSIONS) $(SYNTH_SETTINGS)
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(FLOW)/synth/natural_prd.v: $(FLOW)/synth/inputs.sha256
	$(call run_stage,synth,$(SYNTH_STEP) $(FLOW)/synth $(FILE_LIST) $(FUNC_SDC))
	$(call log_faults,synth,$(SYNTH_UNMATCHED))
	@grep "$(SYNTH_SUMMARY)" $(FLOW)/synth/stage.log | sed "s/^/   /"
	@sed "s/^/   /" $(FLOW)/synth/flavours.txt

synth: $(FLOW)/synth/natural_prd.v

# ---------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ---------------------------------------------------------------------

FLOORPLAN_EXTRA  ?=
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_TCL) $(FUNC_SDC) $(FLOORPLAN_EXTRA) \
                    $(FLOW)/synth/natural_prd.v $(VERSIONS)

$(FLOW)/floorplan/inputs.sha256: FORCE | $(FLOW)/synth/natural_prd.v $(VERSIONS)
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(FLOW)/floorplan/natural_prd.odb: $(FLOW)/floorplan/inputs.sha256
	$(call run_stage,floorplan,STAGE_OUT=$(FLOW)/floorplan NETLIST=$(FLOW)/synth/natural_prd.v $(PNR_STEP) flow/floorplan.tcl)
	$(call log_faults,floorplan,$(PNR_UNMATCHED)|$(PNR_GRID_SHORT))

floorplan: $(FLOW)/floorplan/natural_prd.odb

# ---------------------------------------------------------------------
# Global placement and scan stitch
# ---------------------------------------------------------------------

GLOBAL_INPUTS := flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_TCL) $(FUNC_SDC) \
                 $(FLOW)/floorplan/natural_prd.odb $(VERSIONS)

$(FLOW)/global_place/inputs.sha256: FORCE | $(FLOW)/floorplan/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(GLOBAL_INPUTS)

$(FLOW)/global_place/natural_prd.odb: $(FLOW)/global_place/inputs.sha256
	$(call run_stage,global_place,STAGE_IN=$(FLOW)/floorplan STAGE_OUT=$(FLOW)/global_place $(PNR_STEP) flow/global_place.tcl)
	$(call log_faults,global_place,$(PNR_UNMATCHED))

global-place: $(FLOW)/global_place/natural_prd.odb

# ---------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------

REPAIR_INPUTS := flow/repair.tcl $(FLOW_TCL) $(FUNC_SDC) $(FLOW)/global_place/natural_prd.odb $(VERSIONS)

$(FLOW)/repair/inputs.sha256: FORCE | $(FLOW)/global_place/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(REPAIR_INPUTS)

$(FLOW)/repair/natural_prd.odb: $(FLOW)/repair/inputs.sha256
	$(call run_stage,repair,STAGE_IN=$(FLOW)/global_place STAGE_OUT=$(FLOW)/repair $(PNR_STEP) flow/repair.tcl)
	$(call log_faults,repair,$(PNR_UNMATCHED))

repair: $(FLOW)/repair/natural_prd.odb

DETAIL_INPUTS := flow/detail_place.tcl $(FLOW_TCL) $(FUNC_SDC) $(FLOW)/repair/natural_prd.odb $(VERSIONS)

$(FLOW)/detail_place/inputs.sha256: FORCE | $(FLOW)/repair/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(DETAIL_INPUTS)

$(FLOW)/detail_place/natural_prd.odb: $(FLOW)/detail_place/inputs.sha256
	$(call run_stage,detail_place,STAGE_IN=$(FLOW)/repair STAGE_OUT=$(FLOW)/detail_place $(PNR_STEP) flow/detail_place.tcl)
	$(call log_faults,detail_place,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/detail_place/timing.rpt $(FLOW)/detail_place/cells.rpt

place: $(FLOW)/detail_place/natural_prd.odb

# ---------------------------------------------------------------------
# Register copies per lane pair
# ---------------------------------------------------------------------

LAYOUT_TCL := $(FLOW_TCL) flow/corners.tcl flow/reports.tcl

CLONE_INPUTS := flow/clone.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/detail_place/natural_prd.odb $(VERSIONS)

$(FLOW)/clone/inputs.sha256: FORCE | $(FLOW)/detail_place/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(CLONE_INPUTS)

$(FLOW)/clone/natural_prd.odb: $(FLOW)/clone/inputs.sha256
	$(call run_stage,clone,STAGE_IN=$(FLOW)/detail_place STAGE_OUT=$(FLOW)/clone $(PNR_STEP) flow/clone.tcl)
	$(call log_faults,clone,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/clone/clones.rpt

clone: $(FLOW)/clone/natural_prd.odb

# ---------------------------------------------------------------------
# Clock tree and repair at both corners
# ---------------------------------------------------------------------

CLOCK_INPUTS := flow/clock_tree.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/clone/natural_prd.odb $(VERSIONS)

$(FLOW)/clock_tree/inputs.sha256: FORCE | $(FLOW)/clone/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(CLOCK_INPUTS)

$(FLOW)/clock_tree/natural_prd.odb: $(FLOW)/clock_tree/inputs.sha256
	$(call run_stage,clock_tree,STAGE_IN=$(FLOW)/clone STAGE_OUT=$(FLOW)/clock_tree $(PNR_STEP) flow/clock_tree.tcl)
	$(call log_faults,clock_tree,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/clock_tree/timing.rpt

clock-tree: $(FLOW)/clock_tree/natural_prd.odb

# ---------------------------------------------------------------------
# Hold and removal in scan shift
# ---------------------------------------------------------------------

SHIFT_SDC ?= constraints/natural_prd_shift.sdc
export SHIFT_SDC

SHIFT_INPUTS := flow/shift_hold.tcl $(LAYOUT_TCL) $(SHIFT_SDC) $(SDC_HELP) $(FLOW)/clock_tree/natural_prd.odb $(VERSIONS)

$(FLOW)/shift_hold/inputs.sha256: FORCE | $(FLOW)/clock_tree/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(SHIFT_INPUTS)

$(FLOW)/shift_hold/natural_prd.odb: $(FLOW)/shift_hold/inputs.sha256
	$(call run_stage,shift_hold,STAGE_IN=$(FLOW)/clock_tree STAGE_OUT=$(FLOW)/shift_hold $(PNR_STEP) flow/shift_hold.tcl)
	$(call log_faults,shift_hold,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/shift_hold/timing.rpt

shift-hold: $(FLOW)/shift_hold/natural_prd.odb

# ---------------------------------------------------------------------
# Global routing and repair
# ---------------------------------------------------------------------

GROUTE_INPUTS := flow/global_route.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/shift_hold/natural_prd.odb $(VERSIONS)

$(FLOW)/global_route/inputs.sha256: FORCE | $(FLOW)/shift_hold/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(GROUTE_INPUTS)

$(FLOW)/global_route/natural_prd.odb: $(FLOW)/global_route/inputs.sha256
	$(call run_stage,global_route,STAGE_IN=$(FLOW)/shift_hold STAGE_OUT=$(FLOW)/global_route $(PNR_STEP) flow/global_route.tcl)
	$(call log_faults,global_route,$(PNR_UNMATCHED))
	@$(PNR_OVERFLOW) $(FLOW)/global_route/stage.log || { echo "global_route: the last route overflows"; exit 1; }
	@sed 's/^/   /' $(FLOW)/global_route/timing.rpt

global-route: $(FLOW)/global_route/natural_prd.odb

# ---------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------

DROUTE_INPUTS := flow/detail_route.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/global_route/natural_prd.odb $(VERSIONS)

$(FLOW)/detail_route/inputs.sha256: FORCE | $(FLOW)/global_route/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(DROUTE_INPUTS)

$(FLOW)/detail_route/natural_prd.odb: $(FLOW)/detail_route/inputs.sha256
	$(call run_stage,detail_route,STAGE_IN=$(FLOW)/global_route STAGE_OUT=$(FLOW)/detail_route $(PNR_STEP) flow/detail_route.tcl)
	$(call log_faults,detail_route,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/detail_route/timing.rpt

route: $(FLOW)/detail_route/natural_prd.odb

# ---------------------------------------------------------------------
# Timing repair on the routed database
# ---------------------------------------------------------------------

# The same script runs once with the shift constraints and once with the
# functional ones, each in a session of its own.
ECO_SHIFT_INPUTS := flow/eco.tcl $(LAYOUT_TCL) $(SHIFT_SDC) $(SDC_HELP) $(FLOW)/detail_route/natural_prd.odb $(VERSIONS)

$(FLOW)/eco_shift/inputs.sha256: FORCE | $(FLOW)/detail_route/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(ECO_SHIFT_INPUTS)

$(FLOW)/eco_shift/natural_prd.odb: $(FLOW)/eco_shift/inputs.sha256
	$(call run_stage,eco_shift,FUNC_SDC=$(SHIFT_SDC) STAGE_IN=$(FLOW)/detail_route STAGE_OUT=$(FLOW)/eco_shift $(PNR_STEP) flow/eco.tcl)
	$(call log_faults,eco_shift,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/eco_shift/eco.rpt | tail -n 4

ECO_INPUTS := flow/eco.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/eco_shift/natural_prd.odb $(VERSIONS)

$(FLOW)/eco/inputs.sha256: FORCE | $(FLOW)/eco_shift/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(ECO_INPUTS)

$(FLOW)/eco/natural_prd.odb: $(FLOW)/eco/inputs.sha256
	$(call run_stage,eco,STAGE_IN=$(FLOW)/eco_shift STAGE_OUT=$(FLOW)/eco $(PNR_STEP) flow/eco.tcl)
	$(call log_faults,eco,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/eco/eco.rpt | tail -n 4

eco-shift: $(FLOW)/eco_shift/natural_prd.odb

eco: $(FLOW)/eco/natural_prd.odb

# ---------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------

FINAL_INPUTS := flow/final.tcl $(LAYOUT_TCL) $(FUNC_SDC) $(SDC_HELP) $(FLOW)/eco/natural_prd.odb $(VERSIONS)

$(FLOW)/final/inputs.sha256: FORCE | $(FLOW)/eco/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(FINAL_INPUTS)

$(FLOW)/final/natural_prd.odb: $(FLOW)/final/inputs.sha256
	$(call run_stage,final,STAGE_IN=$(FLOW)/eco STAGE_OUT=$(FLOW)/final $(PNR_STEP) flow/final.tcl)
	$(call log_faults,final,$(PNR_UNMATCHED))
	@sed 's/^/   /' $(FLOW)/final/timing.rpt $(FLOW)/final/cells.rpt

final: $(FLOW)/final/natural_prd.odb

# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS_LYT        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY      := fakeram_256x128

$(FLOW)/final/natural_prd.gds: $(FLOW)/final/natural_prd.odb scripts/stream_gds.py
	@echo "== gds"
	@rm -f $@
	@$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FLOW)/final/natural_prd.def --lyt $(GDS_LYT) \
	    --lef $(CHECK_LEFS) --gds $(GDS_CELLS) --empty $(GDS_EMPTY) --out $@ > $(FLOW)/final/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW)/final/gds.log; exit 1; }
	@tail -n 1 $(FLOW)/final/gds.log | sed 's/^/   /'

gds: $(FLOW)/final/natural_prd.gds

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

EQUIV_INPUTS := $(EQUIV_FILES) $(FILE_LIST) $(RTL_FILES) $(FLOW)/global_place/natural_prd.v $(VERSIONS)

$(FLOW)/equiv/inputs.sha256: FORCE | $(FLOW)/global_place/natural_prd.odb $(VERSIONS)
	@$(STAMP) $@ $(EQUIV_INPUTS)

$(FLOW)/equiv/passed: $(FLOW)/equiv/inputs.sha256
	@echo "== equivalence of the placed netlist with the RTL"
	@rm -f $@
	@start=$$(date +%s); \
	if ! $(EQUIV_STEP) $(FLOW)/equiv $(FILE_LIST) $(FLOW)/global_place/natural_prd.v $(FLOW)/synth/stages $(SLOW_LIBS) \
	        > $(FLOW)/equiv.log 2>&1; then \
	    tail -n 20 $(FLOW)/equiv.log; echo "equivalence failed, see $(FLOW)/equiv.log"; exit 1; \
	fi; \
	grep -h '$(EQUIV_VERDICT)' $(FLOW)/equiv.log | sed 's/^.*$(EQUIV_VERDICT)/   $(EQUIV_VERDICT)/' | cut -c1-160; \
	echo "   equiv: $$(( $$(date +%s) - start )) s"
	@touch $@

equiv: $(FLOW)/equiv/passed

CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_STAGE ?= detail_place

check-floorplan:
	@$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/$(CHECK_STAGE)/natural_prd.def \
	    $(CONFIG_ARGS) $(addprefix --lef ,$(CHECK_LEFS)) $(if $(filter global_place,$(CHECK_STAGE)),--global)

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(FLOW)/global_place/natural_prd.odb && \
	$(MAKE) --no-print-directory equiv && \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place && \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

EARLY_STAGE ?= detail_place

early: $(FLOW)/$(EARLY_STAGE)/natural_prd.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW)/$(EARLY_STAGE)/natural_prd.def --out $(FLOW)/early -j $(THREADS)

# CI places no further than global placement, so its early runs read
# that layout. Its three parts write separate folders and run side by
# side, each in order within itself; each part's output is printed when
# it ends. The function checks of the 941 ps configuration and the
# layout's part read the patched copy, which is made once, ahead of them.
ci: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-function ci-tests ci-layout

ci-function:
	$(MAKE) --no-print-directory -j 1 signoff-function

ci-tests:
	$(MAKE) --no-print-directory -j 1 model-test units eco-model-test eco-units smoke-resets

ci-layout:
	$(MAKE) --no-print-directory -j 1 fast-function
	$(MAKE) --no-print-directory -j 1 fast-ci-flow
	$(MAKE) --no-print-directory -j 1 fast-early EARLY_STAGE=global_place
	$(MAKE) --no-print-directory -j 1 fast-early-base EARLY_STAGE=global_place

# ---------------------------------------------------------------------
# Model, unit tests and testbench
# ---------------------------------------------------------------------

model-test:
	$(PYTHON) tests/test_model.py

units:
	JOBS=$(THREADS) tb/unit/run_front.sh
	JOBS=$(THREADS) tb/unit/run_cancel.sh
	JOBS=$(THREADS) tb/unit/run_sequencer.sh

bench:
	tools/run_bench.sh

# The smoke testbench's reset run on the patched copy. Its lint fails on
# unused signal bits of the RTL and is left out here (tb/README.rst,
# section 10); tb/unit/run_shell.sh alone runs it.
smoke-resets: $(ECO_DESIGN)
	SHELL_FILES=$(ECO_FILE_LIST) SHELL_RUNS=resets SHELL_LINT=0 SHELL_BUILD=build/shell/resets tb/unit/run_shell.sh

# The function checks of the sign-off command, each group in its own
# folder because a run empties its folder first.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(THREADS)

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# The project's own sign-off checks, as make targets run after the
# sign-off command. Every one runs, and any failure fails the target.
OWN_CHECKS   ?= check-floorplan-final check-scan-shift check-reset-x check-slvt check-utilization
OWN_BUILD    := build/own
SIGNOFF_OUT  ?= build/signoff/natural_prd
SIGNOFF_JOBS ?= $(THREADS)

check-floorplan-final: $(FLOW)/final/natural_prd.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=final

check-scan-shift: $(FLOW)/final/natural_prd.odb
	$(PYTHON) scripts/check_scan_shift.py $(FLOW)/final/natural_prd.v --chains $(FLOW)/global_place/scan_chains.rpt \
	    --build $(OWN_BUILD)/scan_shift

check-reset-x: $(FLOW)/final/natural_prd.odb
	$(PYTHON) scripts/check_reset_x.py --netlist $(FLOW)/final/natural_prd.v --build $(OWN_BUILD)/reset_x

check-slvt: $(FLOW)/final/natural_prd.odb
	$(PYTHON) scripts/check_slvt.py $(FLOW)/final/natural_prd.def

check-utilization: $(FLOW)/final/natural_prd.odb
	$(PYTHON) scripts/check_utilization.py --floorplan $(FLOW)/floorplan/natural_prd.def \
	    --routed $(FLOW)/final/natural_prd.def $(addprefix --lef ,$(CHECK_LEFS))

# Worst setup slack at SS by path class on one stage's database: placed
# stages on placement wires with ideal clocks, the final one on its
# extraction with the built tree.
CLASS_STAGE ?= detail_place

path-classes: $(FLOW)/$(CLASS_STAGE)/natural_prd.odb
	@STAGE_IN=$(FLOW)/$(CLASS_STAGE) STAGE_OUT=$(FLOW)/$(CLASS_STAGE) $(PNR_STEP) flow/path_classes.tcl \
	    > $(FLOW)/$(CLASS_STAGE)/path_classes.log 2>&1 || { tail -n 20 $(FLOW)/$(CLASS_STAGE)/path_classes.log; exit 1; }
	@$(call log_check,$(FLOW)/$(CLASS_STAGE)/path_classes.log,$(PNR_UNMATCHED))
	@cat $(FLOW)/$(CLASS_STAGE)/path_classes.rpt

# The copy candidates and the copies on the routed database, with their
# worst slack at SS on the extracted wires (doc/clones.rst).
clone-report: $(FLOW)/final/natural_prd.odb
	@mkdir -p $(OWN_BUILD)/clones
	STAGE_IN=$(FLOW)/final STAGE_OUT=$(OWN_BUILD)/clones $(PNR_STEP) flow/clone_report.tcl > $(OWN_BUILD)/clones/clone_report.log 2>&1 \
	    || { tail -n 20 $(OWN_BUILD)/clones/clone_report.log; exit 1; }
	@$(call log_check,$(OWN_BUILD)/clones/clone_report.log,$(PNR_UNMATCHED))
	@cat $(OWN_BUILD)/clones/clone_report.rpt

# The layout is built once, from the patched copy with the grade's
# constraints and settings (make fast-gds), and signed off twice side by
# side on the same files, each with half of the cores: at the
# specification's 941 ps (SIGNOFF_CONFIG) and as the 1.15 GHz grade at
# 869 ps (GRADE_SIGNOFF_CONFIG). The project's own checks then run on it.
# SIGNOFF_FLAGS=--release and GRADE_SIGNOFF_FLAGS=--release apply the
# release bars.
HALF_SIGNOFF_JOBS   ?= $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))
SIGNOFF_FLAGS       ?=
GRADE_SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS   = eco-noise-count smoke-resets $(addprefix fast-,$(GRADE_OWN_CHECKS)) check-frozen-pins

signoff: fast-gds $(ECO_DESIGN)
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(HALF_SIGNOFF_JOBS) \
	    > build/signoff/natural_prd.log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) -j $(HALF_SIGNOFF_JOBS) \
	    > build/signoff/natural_prd_fast.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat build/signoff/natural_prd.log build/signoff/natural_prd_fast.log; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------

# The sources in rtl/, model/, tests/ and tb/ are copied under build/eco
# and the patches of eco/ are applied to the copy, whose file list and
# testbench are then pointed at the copy's own files. The layout and its
# sign-off are built from this copy.
ECO_SRC         := $(ECO)/src
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_COPIED      := rtl model tests tb design.json
ECO_FILE_LIST   := $(ECO_SRC)/rtl/files.f
ECO_DESIGN      := $(ECO)/design.json
ECO_TRACKED      = $(shell git ls-files $(ECO_COPIED))

$(ECO)/src.sha256: FORCE
	@$(STAMP) $@ $(ECO_TRACKED) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DESIGN): $(ECO)/src.sha256
	@echo "== eco source"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_FILE_LIST)
	@sed -i 's#^\(  string case_dir *= "\)tests/cases";#\1$(ECO_SRC)/tests/cases";#' $(ECO_SRC)/tb/natural_prd_tb.sv
	@grep -q 'string case_dir *= "$(ECO_SRC)/tests/cases";' $(ECO_SRC)/tb/natural_prd_tb.sv \
	    || { echo "the copy's testbench does not read the copy's cases"; exit 1; }
	@$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new && mv $@.new $@

eco-src: $(ECO_DESIGN)

# The noise_count run of the patched testbench must fail on the unpatched
# RTL of rtl/, in the step D and detected flags of record 0 of both of its
# cases and nowhere else, and pass on the patched RTL. Any other outcome,
# a failed build included, fails here.
ECO_COUNT_LOG := two_state/two_state_noise_count.log

eco-noise-count: $(ECO_DESIGN)
	@rm -rf build/bench_eco_release build/bench_eco
	-SOURCE=$(ECO_SRC) RTL=rtl BUILD=build/bench_eco_release ONLY=noise_count FOUR_STATE=0 tools/run_bench.sh
	@log=build/bench_eco_release/$(ECO_COUNT_LOG); \
	if grep -q 'noise_count_restricted/.* record 0 .* beat 0, got/expected: detected 0/1 step_D 0/1$$' $$log \
	    && grep -q 'noise_count_unrestricted/.* record 0 .* beat 0, got/expected: detected 1/0 step_D 1/0$$' $$log \
	    && [ "$$(grep -c 'BENCH FAIL cycle' $$log)" -eq 2 ]; then \
	    echo "the unpatched RTL fails noise_count in the step D and detected flags only"; \
	else \
	    echo "the unpatched RTL did not fail noise_count as expected, see $$log"; exit 1; \
	fi
	SOURCE=$(ECO_SRC) RTL=$(ECO_SRC)/rtl BUILD=build/bench_eco ONLY=noise_count FOUR_STATE=0 tools/run_bench.sh

# The patched model's own tests, cases and unit dumps, in the copy
eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py

# The unit testbenches of the copy, on the patched RTL and unit dumps
ECO_UNITS := $(abspath build/eco_units)

eco-units: $(ECO_DESIGN)
	BUILD=$(ECO_UNITS)/front JOBS=$(THREADS) $(ECO_SRC)/tb/unit/run_front.sh
	JOBS=$(THREADS) $(ECO_SRC)/tb/unit/run_cancel.sh $(ECO_UNITS)/cancel
	BUILD=$(ECO_UNITS)/sequencer JOBS=$(THREADS) $(ECO_SRC)/tb/unit/run_sequencer.sh

# ---------------------------------------------------------------------
# Speed grade at 869 ps
# ---------------------------------------------------------------------

# The layout is the patched copy laid out at 869 ps, the 1.15 GHz grade,
# and the same layout is signed off at 941 ps too. The flow above runs on
# the patched copy under build/eco, with the grade's constraints and
# settings and into a folder of its own: make fast-TARGET runs TARGET of
# this file with the settings at the top of this file.
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/grade_design.py $(ECO_DESIGN) $(GRADE_PERIOD_NS) $(GRADE_SDC) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

fast-%: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $(GRADE_VARS) $*

# The pins are those of release 1.1's final DEF, written by
# scripts/frozen_pins.py and committed, and the floorplan places exactly
# these shapes. This check writes the pins of the final DEF again and
# compares them with the committed file, comment lines aside.
check-frozen-pins:
	@test -s $(GRADE)/final/natural_prd.def || { echo "$(GRADE)/final/natural_prd.def is missing: make fast-gds"; exit 1; }
	@$(PYTHON) scripts/frozen_pins.py $(GRADE)/final/natural_prd.def > $(GRADE)/final/frozen_pins.tcl
	@diff -q <(grep -v '^#' $(GRADE)/final/frozen_pins.tcl) <(grep -v '^#' $(GRADE_PINS)) > /dev/null \
	    || { echo "$(GRADE_PINS) differs from the pins of $(GRADE)/final/natural_prd.def"; exit 1; }
	@echo "$(GRADE_PINS): $$(grep -c '^place_pin' $(GRADE_PINS)) pins, as in $(GRADE)/final/natural_prd.def"

# The early run of the 941 ps configuration on the same placed layout,
# as make fast-early-base.
BASE_SIGNOFF_CONFIG := signoff/natural_prd.toml

early-base: $(FLOW)/$(EARLY_STAGE)/natural_prd.odb
	$(SIGNOFF) run $(BASE_SIGNOFF_CONFIG) --early $(FLOW)/$(EARLY_STAGE)/natural_prd.def --out $(FLOW)/early_base -j $(THREADS)

# The grade's function checks of the sign-off command
fast-function: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/fast_function -j $(THREADS)

# The grade's own checks are those of the flow, on the grade's views.
GRADE_OWN_CHECKS ?= $(OWN_CHECKS)

# ---------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------

picture: $(FLOW)/detail_place/natural_prd.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/detail_place/natural_prd.def IMAGE=$(abspath $(FLOW))/placement_full.png \
	    $(OPENROAD) -no_init -gui flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -n 20 $(FLOW)/picture.log; exit 1; }
	test -s $(FLOW)/placement_full.png
	$(PYTHON) scripts/shrink_png.py $(FLOW)/placement_full.png doc/placement.png

# The routed layout, and the guide occupancy of its global routing, as
# make fast-layout-picture and make fast-congestion-picture.
PICTURE_STAGE ?= $(GRADE)/final
PICTURE_OUT   ?= doc/layout.png

layout-picture: $(PICTURE_STAGE)/natural_prd.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_STAGE)/natural_prd.def IMAGE=$(abspath $(PICTURE_STAGE))/layout_full.png \
	    $(OPENROAD) -no_init -gui flow/picture.tcl > $(PICTURE_STAGE)/layout_picture.log 2>&1 \
	    || { tail -n 20 $(PICTURE_STAGE)/layout_picture.log; exit 1; }
	test -s $(PICTURE_STAGE)/layout_full.png
	$(PYTHON) scripts/shrink_png.py $(PICTURE_STAGE)/layout_full.png $(PICTURE_OUT) 3

LAYER_ADJUSTMENT := $(shell sed -n 's/^set layer_adjustment *//p' flow/config.tcl)

congestion-picture: $(FLOW)/global_route/natural_prd.odb
	$(PYTHON) scripts/congestion_map.py $(FLOW)/global_route/natural_prd.guide $(FLOW)/global_route/stage.log \
	    doc/congestion.png $(LAYER_ADJUSTMENT)

clean-flow:
	rm -rf $(FLOW)

FORCE:

# ---------------------------------------------------------------------
# Views for the SoC integrator
# ---------------------------------------------------------------------

HANDOFF      ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
# The views of the layout under the 941 ps constraints; make fast-handoff
# writes those of the grade at 869 ps into a folder of its own.
FINAL        ?= $(GRADE)/final
FINAL_SYNTH  ?= $(GRADE)/synth/natural_prd.v
FINAL_FILES  := $(addprefix $(FINAL)/natural_prd.,odb def v spef gds) $(FINAL_SYNTH)
STA          ?= sta
FIGURES      ?= doc/integration_figures.rst
# The whole sign-off run of the same clock, whose power the figures give
SIGNOFF_REPORTS ?= $(wildcard $(SIGNOFF_OUT)/report.json)

VIEW_MODES   := func shift
VIEW_CORNERS := ss ff
VIEW_CASES   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODE_SDC_func  = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
case_mode    = $(word 1,$(subst _, ,$(1)))
case_corner  = $(word 2,$(subst _, ,$(1)))

VIEW_FILES   := natural_prd.gds natural_prd.lef natural_prd.v natural_prd.spef \
                $(foreach case,$(VIEW_CASES),natural_prd_$(case).lib natural_prd_$(case).sdc)

# Port slacks of the standalone constraints within 1 ps of the block's
# own. A model may read at most 1 ps better than the block, which would
# hide a miss at the top, and 20 ps worse: the router writes the models
# and the open timer reads ahb_hready's hold 10 ps better than it does.
SDC_TOLERANCE   ?= 1.0
MODEL_OPTIMISM  ?= 1.0
MODEL_PESSIMISM ?= 20.0

# Model sides that may lie outside the tolerance, as MODE_CORNER:PORT:SIDE,
# each reported as waived in the read-back and the integration figures.
# A waiver that matches no side outside the tolerance fails.
MODEL_WAIVERS   ?=

.PHONY: handoff
.SECONDEXPANSION:

# The views are taken from the final database as it stands, so that this
# target never reruns the layout: make fast-gds comes first.
$(HANDOFF_WORK)/final.sha256: FORCE
	@for file in $(FINAL_FILES); do \
	    test -s $$file || { echo "$$file is missing: the final database comes from make fast-gds"; exit 1; }; \
	done
	@$(STAMP) $@ $(FINAL_FILES)

# The run is named by the synthesized netlist and the layout by its DEF,
# as in the run table, and the views by the commit that wrote them.
$(HANDOFF_WORK)/run.txt: $(HANDOFF_WORK)/final.sha256 FORCE
	@{ echo "netlist $$(awk '/synth\/natural_prd.v$$/ { print substr($$1, 1, 12) }' $<)"; \
	   echo "layout  $$(awk '/final\/natural_prd.def$$/ { print substr($$1, 1, 12) }' $<)"; \
	   echo "commit  $$(git rev-parse HEAD)"; \
	   echo "tree    $$(test -z "$$(git status --porcelain)" && echo clean || echo modified)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

run_label = natural_prd run: netlist $$(awk '/^netlist/ { print $$2 }' $(HANDOFF_WORK)/run.txt), \
            DEF $$(awk '/^layout/ { print $$2 }' $(HANDOFF_WORK)/run.txt), \
            commit $$(awk '/^commit/ { print substr($$2, 1, 7) }' $(HANDOFF_WORK)/run.txt) \
            ($$(awk '/^tree/ { print $$2 }' $(HANDOFF_WORK)/run.txt) tree)

# log_check LOG PATTERN stops on log lines that the step lets pass, such
# as a constraint that names nothing.
define log_check
	if grep -Eq '$(2)' $(1); then \
	    grep -E '$(2)' $(1) | head -n 20; echo "$(1): stopped on the log lines above"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------
# Standalone constraints
# ---------------------------------------------------------------------

# The budgets resolved to numbers, one mode and corner a session, with
# the port slacks under the block's own constraints in the same session.
$(HANDOFF)/natural_prd_%.sdc $(HANDOFF_WORK)/budgets_%.tab $(HANDOFF_WORK)/ports_%_block.tab: flow/views_sdc.tcl \
        flow/views_load.tcl flow/views_slack.tcl flow/config.tcl $$(MODE_SDC_$$(call case_mode,$$*)) $(SDC_HELP) \
        $(HANDOFF)/natural_prd.v $(HANDOFF)/natural_prd.spef $(HANDOFF_WORK)/run.txt
	@echo "== standalone SDC $*"
	@rm -f $(HANDOFF)/natural_prd_$*.sdc $(HANDOFF_WORK)/budgets_$*.tab $(HANDOFF_WORK)/ports_$*_block.tab
	@VIEW_CORNER=$(call case_corner,$*) VIEW_MODE_SDC=$(MODE_SDC_$(call case_mode,$*)) \
	    VIEW_NETLIST=$(HANDOFF)/natural_prd.v VIEW_SPEF=$(HANDOFF)/natural_prd.spef \
	    VIEW_OUT_SDC=$(HANDOFF)/natural_prd_$*.sdc VIEW_OUT_TABLE=$(HANDOFF_WORK)/budgets_$*.tab \
	    VIEW_TABLE=$(HANDOFF_WORK)/ports_$*_block.tab VIEW_RUN="$(run_label)" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $(HANDOFF)/natural_prd_$*.sdc $(HANDOFF_WORK)/budgets_$*.tab \
	         $(HANDOFF_WORK)/ports_$*_block.tab; exit 1; }
	@$(call log_check,$(HANDOFF_WORK)/sdc_$*.log,$(PNR_UNMATCHED))

# ---------------------------------------------------------------------
# Timing models, abstract and netlist
# ---------------------------------------------------------------------

# The timing models are written without the input drivers, because
# write_timing_model counts the driving cell into every arc (25 ps at
# ASAP7) and the integrator's own drivers come on top.
$(HANDOFF_WORK)/views_%.sdc: $$(MODE_SDC_$$*)
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 || { echo "$@: expected one set_driving_cell line in $<"; rm -f $@; exit 1; }

# run_view CASE writes one mode and corner's model in a session of its own.
define run_view
	@echo "== views $(1)"
	@start=$$(date +%s); \
	if ! VIEW_CORNER=$(call case_corner,$(1)) VIEW_MODE=$(call case_mode,$(1)) \
	        VIEW_SDC=$(HANDOFF_WORK)/views_$(call case_mode,$(1)).sdc STAGE_IN=$(FINAL) STAGE_OUT=$(HANDOFF) \
	        $(PNR_STEP) flow/views_out.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1; then \
	    tail -n 20 $(HANDOFF_WORK)/views_$(1).log; echo "views $(1) failed, see $(HANDOFF_WORK)/views_$(1).log"; exit 1; \
	fi; \
	$(call log_check,$(HANDOFF_WORK)/views_$(1).log,$(PNR_UNMATCHED)); \
	grep -E 'worst slack|$(PNR_MODEL_TIGHT)' $(HANDOFF_WORK)/views_$(1).log | sed 's/^/   /'; \
	echo "   views $(1): $$(( $$(date +%s) - start )) s"
endef

VIEW_INPUTS := flow/views_out.tcl flow/config.tcl $(SDC_HELP) $(HANDOFF_WORK)/final.sha256 $(HANDOFF)/natural_prd.spef

$(HANDOFF)/natural_prd_func_ss.lib $(HANDOFF)/natural_prd.lef $(HANDOFF)/natural_prd.v &: $(VIEW_INPUTS) $(HANDOFF_WORK)/views_func.sdc
	@rm -f $(HANDOFF)/natural_prd_func_ss.lib $(HANDOFF)/natural_prd.lef $(HANDOFF)/natural_prd.v
	$(call run_view,func_ss)
	@cmp -s $(HANDOFF)/natural_prd.v $(FINAL)/natural_prd.v || \
	    { echo "the netlist of the final database differs from $(FINAL)/natural_prd.v"; rm -f $(HANDOFF)/natural_prd.v; exit 1; }

$(HANDOFF)/natural_prd_%.lib: $(VIEW_INPUTS) $(HANDOFF_WORK)/views_$$(call case_mode,$$*).sdc
	@rm -f $@
	$(call run_view,$*)

# The router's extraction rules hold one model (DensityModel 0 alone), so
# one SPEF serves both corners.
$(HANDOFF)/natural_prd.spef: $(HANDOFF_WORK)/final.sha256
	@mkdir -p $(@D)
	cp $(FINAL)/natural_prd.spef $@

$(HANDOFF)/natural_prd.gds: $(HANDOFF_WORK)/final.sha256
	@mkdir -p $(@D)
	cp $(FINAL)/natural_prd.gds $@

# ---------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------

# Port slacks of the delivered netlist and SPEF under the standalone
# constraints, in a fresh session of the open timer without the sign-off
# procedures, which must read the file without a single warning.
$(HANDOFF_WORK)/ports_%_standalone.tab: flow/views_ports.tcl flow/views_load.tcl flow/views_slack.tcl flow/config.tcl \
        $(HANDOFF)/natural_prd.v $(HANDOFF)/natural_prd.spef $(HANDOFF)/natural_prd_%.sdc
	@echo "== standalone SDC $* read back"
	@VIEW_CORNER=$(call case_corner,$*) VIEW_NETLIST=$(HANDOFF)/natural_prd.v VIEW_SPEF=$(HANDOFF)/natural_prd.spef \
	    VIEW_SDC=$(HANDOFF)/natural_prd_$*.sdc VIEW_TABLE=$@.new \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_ports.tcl > $(HANDOFF_WORK)/ports_$*_standalone.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_WORK)/ports_$*_standalone.log; rm -f $@.new; exit 1; }
	@if sed -n '/== views ports: read_sdc /,/== views ports: read_sdc done/p' $(HANDOFF_WORK)/ports_$*_standalone.log \
	        | grep -E 'WARNING|ERROR'; then \
	    echo "$(HANDOFF)/natural_prd_$*.sdc: warnings on reading"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@

# Each model in a wrapper of the block's ports, under the standalone
# constraints of its mode and corner.
$(HANDOFF_WORK)/ports_%_model.tab: flow/views_model.tcl flow/views_slack.tcl flow/config.tcl \
        $(HANDOFF)/natural_prd_%.lib $(HANDOFF)/natural_prd_%.sdc
	@echo "== port slacks $* model"
	@VIEW_CORNER=$(call case_corner,$*) VIEW_MODEL=$(HANDOFF)/natural_prd_$*.lib VIEW_LIBRARY=natural_prd_$* \
	    VIEW_SDC=$(HANDOFF)/natural_prd_$*.sdc VIEW_WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v VIEW_TABLE=$@.new \
	    $(STA) -no_init -no_splash -exit flow/views_model.tcl > $(HANDOFF_WORK)/ports_$*_model.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_WORK)/ports_$*_model.log; rm -f $@.new; exit 1; }
	@if sed -n '/== views model: read_sdc /,/== views model: read_sdc done/p' $(HANDOFF_WORK)/ports_$*_model.log \
	        | grep -Ei 'warning|error'; then \
	    echo "$(HANDOFF)/natural_prd_$*.sdc: warnings on reading with the model"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@

# The abstract and the models are read back in a fresh session of the
# open tool, and the GDS in KLayout.
$(HANDOFF_WORK)/views_check.rpt: $(addprefix $(HANDOFF)/,natural_prd.lef $(foreach case,$(VIEW_CASES),natural_prd_$(case).lib)) \
        flow/views_check.tcl $(HANDOFF_WORK)/final.sha256
	@echo "== abstract and models"
	@DIE_SIZE="$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { printf "%s %s", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(FINAL)/natural_prd.def)"; \
	PINS=$$(awk '/^PINS/ { print $$2; exit }' $(FINAL)/natural_prd.def); \
	test -n "$$PINS" -a -n "$$DIE_SIZE" || { echo "no PINS or DIEAREA in $(FINAL)/natural_prd.def"; exit 1; }; \
	VIEW_DIR=$(HANDOFF) VIEW_REPORT=$@.new EXPECTED_PINS=$$PINS DIE_WIDTH=$${DIE_SIZE% *} DIE_HEIGHT=$${DIE_SIZE#* } \
	    $(OPENROAD) -no_init -no_splash -exit flow/views_check.tcl > $(HANDOFF_WORK)/views_check.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_WORK)/views_check.log; rm -f $@.new; echo "views check failed, see $(HANDOFF_WORK)/views_check.log"; exit 1; }
	@mv $@.new $@

$(HANDOFF_WORK)/gds_check.rpt: $(HANDOFF)/natural_prd.gds scripts/check_gds.py scripts/block_def.py
	@echo "== GDS"
	@$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $< --def $(FINAL)/natural_prd.def --lyt $(GDS_LYT) \
	    --top natural_prd --empty $(GDS_EMPTY) --report $@.new > $(HANDOFF_WORK)/gds_check.log 2>&1 \
	    || { cat $(HANDOFF_WORK)/gds_check.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Every figure against its tolerance, and the figures of the integration
# notes, which are rewritten from this run.
READBACK_TABLES := $(foreach case,$(VIEW_CASES),$(addprefix $(HANDOFF_WORK)/,budgets_$(case).tab \
                   ports_$(case)_block.tab ports_$(case)_standalone.tab ports_$(case)_model.tab))

$(HANDOFF_WORK)/readback.rpt: $(READBACK_TABLES) $(HANDOFF_WORK)/views_check.rpt $(HANDOFF_WORK)/gds_check.rpt \
        $(HANDOFF_WORK)/run.txt scripts/check_views.py scripts/block_def.py scripts/check_scan_shift.py $(SIGNOFF_REPORTS)
	@echo "== read-back figures"
	@$(PYTHON) scripts/check_views.py --work $(HANDOFF_WORK) --def $(FINAL)/natural_prd.def \
	    --netlist $(HANDOFF)/natural_prd.v --run $(HANDOFF_WORK)/run.txt --cases $(VIEW_CASES) \
	    --sdc-tolerance $(SDC_TOLERANCE) --model-optimism $(MODEL_OPTIMISM) --model-pessimism $(MODEL_PESSIMISM) \
	    $(addprefix --waive ,$(MODEL_WAIVERS)) --signoff $(SIGNOFF_REPORTS) --figures $(FIGURES) --report $@.new \
	    || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# ---------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------

$(HANDOFF)/MANIFEST: $(HANDOFF_WORK)/readback.rpt $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	@for file in $(addprefix $(HANDOFF)/,$(VIEW_FILES)); do \
	    test -s $$file || { echo "missing or empty: $$file"; exit 1; }; \
	done
	@{ echo "natural_prd views, written by make handoff"; \
	   echo "run     $$(awk '/^netlist/ { print $$2 }' $(HANDOFF_WORK)/run.txt) (synthesized netlist)"; \
	   echo "layout  $$(awk '/^layout/ { print $$2 }' $(HANDOFF_WORK)/run.txt) (final DEF)"; \
	   echo "commit  $$(awk '/^commit/ { print $$2 }' $(HANDOFF_WORK)/run.txt) ($$(awk '/^tree/ { print $$2 }' $(HANDOFF_WORK)/run.txt) tree)"; \
	   echo; \
	   cd $(HANDOFF) && for file in $(VIEW_FILES); do \
	       printf '%-26s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	   done; } > $@.new
	@mv $@.new $@

handoff: $(HANDOFF)/MANIFEST
	@sed 's/^/   /' $(HANDOFF_WORK)/readback.rpt
	@sed 's/^/   /' $(HANDOFF)/MANIFEST

# Power of the layout at both clocks from the whole sign-off runs of make
# signoff, the SRAMs' and the standard cells' shares apart
# (doc/power_releases.rst, included by the integration notes). Run it
# after make signoff.
POWER_TABLE ?= doc/power_releases.rst
power-table:
	@$(PYTHON) scripts/power_table.py --release "941 ps=$(SIGNOFF_OUT)" --release "869 ps (grade)=$(GRADE_SIGNOFF_OUT)" \
	    --out $(POWER_TABLE)
