# =============================================================================
# Makefile : build, checks and CI of the xte block
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

PYTHON    ?= python3
THREADS   ?= 4
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

.PHONY: signoff-ci-eco1
.PHONY: all help synth equiv equiv-place lint cases cases-check test-model sim sim-4state \
        scan-shift reset-xcheck checks-fail signoff-ci signoff early ci FORCE

all: synth

help:
	@echo "make synth [LANES=N]   synthesis into build/synth, with cell counts and area"
	@echo "make equiv             equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-place       equivalence of the placed netlist with the RTL"
	@echo "make lint              lint of the RTL"
	@echo "make cases             test cases from the reference model"
	@echo "make test-model        tests of the reference model"
	@echo "make sim               testbench runs in Verilator"
	@echo "make sim-4state        testbench runs in the four-state simulator"
	@echo "make scan-shift        shift through every scan chain of the placed netlist"
	@echo "make reset-xcheck      control outputs known after reset, synthesized netlist"
	@echo "make signoff-ci        sign-off of the design files and the bench"
	@echo "make place             floorplan and placement into build/flow, placed DEF and netlist"
	@echo "make check-floorplan   placed design against the floorplan and scan plan"
	@echo "make cts               clock tree and repair at both corners"
	@echo "make route             global route, route check and detailed route"
	@echo "make final             fill, final DEF, netlist and parasitics, merged GDS"
	@echo "make picture           layout pictures of the placed and routed design"
	@echo "make early             sign-off of the constraints on the placed design"
	@echo "make eco-src           ECO 1 patches applied to a copy of the RTL, bench and model"
	@echo "make eco-sim           testbench runs on the patched copy"
	@echo "make eco-synth         synthesis of the patched RTL"
	@echo "make eco-patch         logic patch of the routed 1.0 netlist"
	@echo "make eco-layout        ECO 1 on the routed 1.0 database, to GDS"
	@echo "make eco-equiv         equivalence of the ECO's netlist with the patched RTL"
	@echo "make eco-tests-fail    the ECO's bench on the 1.0 RTL, which must fail"
	@echo "make handoff           views of release 1.1 for the chip top (RELEASE=1.0, 2.0, 2.1, 2.2, 2.3 or 2.4)"
	@echo "make view-check        hand-off views against the RTL ports and flat timing"
	@echo "make view-check-fail   the view check on a damaged LEF and model, which must fail"
	@echo "make clock-figures     clock insertion delays and port-register skew, both corners"
	@echo "make readme-picture    labelled layout picture for the README"
	@echo "make eco-picture       layout with the ECO's cells marked"
	@echo "make g150-picture      the grade's routed layout"
	@echo "make g150-src          design file of the 150 MHz grade"
	@echo "make g150-synth        synthesis of the grade at 6.667 ns"
	@echo "make g150-place        the grade's floorplan and placement"
	@echo "make g150-final        the grade's layout to GDS, with its timing ECO"
	@echo "make g150-equiv        equivalence of the grade's routed netlist with its RTL"
	@echo "make g150lp-src        release 2.1: the power patch on a copy of the grade's sources"
	@echo "make g150lp-place      release 2.1's floorplan and placement"
	@echo "make g150lp-final      release 2.1's layout to GDS, with timing ECO and power recovery"
	@echo "make g150lp-equiv      equivalence of release 2.1's routed netlist with its RTL"
	@echo "make g150lp-picture    release 2.1's routed layout"
	@echo "make g150lp2-place     release 2.2's floorplan and placement"
	@echo "make g150lp2-final     release 2.2's layout to GDS: tree to plan, power recovery, timing ECO"
	@echo "make g150lp2-equiv     equivalence of release 2.2's routed netlist with its RTL"
	@echo "make g150lp2-picture   release 2.2's routed layout"
	@echo "make docs-check        the documents parsed without warnings"
	@echo "make docs-check-fail   the document check on a malformed table, which must fail"
	@echo "make g150sp-place      release 2.3's placement with its spare cell sets"
	@echo "make g150sp-final      release 2.3's layout to GDS"
	@echo "make g150sp-equiv      equivalence of release 2.3's routed netlist with its RTL"
	@echo "make g150sp-picture    release 2.3's routed layout"
	@echo "make g150sp-spare-picture  release 2.3's layout with its spare sets marked"
	@echo "make g150sp-trial      release 2.3's metal-only spare trial, to GDS"
	@echo "make g150sp-trial-signoff  the trial's whole sign-off and its east_ready margin"
	@echo "make g150eco2-src      release 2.4: ECO 2's patches on a copy of release 2.3's sources"
	@echo "make g150eco2-sim      the bench with ECO 2's tests on release 2.4's RTL"
	@echo "make g150eco2-tests-fail  ECO 2's tests on release 2.3's RTL, which must fail"
	@echo "make g150eco2-locked   release 2.3's bench on release 2.4's RTL, with its listed failures"
	@echo "make g150eco2-edit-list  ECO 2's edit list made again and compared with eco/eco2_edit_list.txt"
	@echo "make g150eco2-estimate  ECO 2's new and changed paths for candidate spare sets, before the edit"
	@echo "make g150eco2-layout   ECO 2 in the metal layers of release 2.3's layout, to GDS"
	@echo "make g150eco2-equiv    equivalence of release 2.4's routed netlist with its RTL"
	@echo "make g150eco2-signoff  release 2.4's own checks and its whole sign-off"
	@echo "make signoff           full sign-off of releases 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 2.4"
	@echo "make ci                every CI step, in order"

# -----------------------------------------------------------------------------
# Design files
# -----------------------------------------------------------------------------

# DESIGN_JSON names another design file, such as the ECO's patched copy
DESIGN_JSON ?= design.json

design = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); \
                 print(" ".join(map(str, value)) if isinstance(value, list) else value)')

TOP         := $(call design,["top"])
RTL         := $(call design,["files"])
SDC         := constraints/$(TOP).sdc
BENCH_TOP   := $(call design,["bench"]["top"])
BENCH       := $(call design,["bench"]["files"])
BENCH_DATA  := $(call design,["bench"]["data"])
TIMESCALE   := $(call design,["bench"]["timescale"])
PERIOD      := $(call design,["clocks"][0]["period_ns"])
MACROS      := $(call design,["macros"])

# The search lane count is the top's parameter; its default is the RTL's
LANES ?= $(shell sed -n 's/^ *parameter *int *LANES *= *\([0-9]\+\).*/\1/p' $(filter %/$(TOP).sv,$(RTL)) | head -1)

SRAM_MODELS := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := tb/models/sg13g2_slgcp_1.v

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds one hash of its inputs' contents and of the settings given, and
# is rewritten only when that hash changes. Stages depend on stamps rather than
# on their inputs, so a fresh checkout, whose files all carry new dates, reruns
# nothing that is already built. A missing input stops the stamp with an error.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

data_files = $(shell find $(1) -type f 2>/dev/null | sort)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl /opt/signoff/sdc.tcl,LANES=$(LANES) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	@test -n "$(LANES)" || { echo "LANES is not set and rtl/$(TOP).sv gives no default"; exit 1; }
	rm -f $@
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(SDC) SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/cells_lanes$(LANES).txt
	@cat $(SYNTH_DIR)/cells.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_DIR    := build/equiv
EQUIV_WALL_S ?= 900
EQUIV_MODE   ?=
EQUIV_ENV     = EQUIV_TOP=$(TOP) EQUIV_RTL="$(RTL)" EQUIV_LANES=$(LANES) \
                EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_MODE=$(EQUIV_MODE)

equiv: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/inputs.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL) tools/equiv.sh tools/remove_ports.py,LANES=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.hash
	rm -f $@
	$(EQUIV_ENV) $(EQUIVALENCE) $(SYNTH_NETLIST) $(@D) $(SYNTH_DIR)/stages
	touch $@

# Any netlist against the RTL of the design file, for the ECO
.PHONY: equiv-netlist
equiv-netlist:
	$(EQUIV_ENV) $(EQUIVALENCE) $(EQUIV_NETLIST) $(EQUIV_OUT) $(EQUIV_HINTS)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stock flow runs stage by stage on its own copy of the netlist, so that a
# new synthesis during a run changes nothing under it. Each stage starts from
# the database of the one before and reruns only when the content of its
# inputs changes.
FLOW_THREADS ?= 8
FLOW_DIR     := build/flow
FLOW_INPUTS  := $(FLOW_DIR)/inputs
FLOW_STAMPS  := $(FLOW_DIR)/stamps
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base
FLOW_LOGS    := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/base

# The 150 MHz grade's flow variant, whose stages stand further below
G150_DIR      := build/g150
G150_VARIANT  := g150
G150_SDC      := constraints/$(TOP)_150.sdc
G150_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(G150_VARIANT)
G150_REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(G150_VARIANT)
G150_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(G150_VARIANT)
G150_STAMPS   := $(FLOW_DIR)/stamps/$(G150_VARIANT)

# Release 2.1, the grade with its power recovered, in a variant of its own
LP_DIR      := build/g150lp
LP_VARIANT  := g150lp
LP_SRC      := $(LP_DIR)/eco/src
LP_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(LP_VARIANT)
LP_REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(LP_VARIANT)
LP_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(LP_VARIANT)
LP_STAMPS   := $(FLOW_DIR)/stamps/$(LP_VARIANT)

# Release 2.2, the same RTL with its clock tree rebuilt
LP2_DIR      := build/g150lp2
LP2_VARIANT  := g150lp2
LP2_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(LP2_VARIANT)
LP2_REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(LP2_VARIANT)
LP2_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(LP2_VARIANT)
LP2_STAMPS   := $(FLOW_DIR)/stamps/$(LP2_VARIANT)

# Release 2.3, the same with spare cells in its base layers
SP_DIR      := build/g150sp
SP_VARIANT  := g150sp
SP_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(SP_VARIANT)
SP_REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(SP_VARIANT)
SP_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(SP_VARIANT)
SP_STAMPS   := $(FLOW_DIR)/stamps/$(SP_VARIANT)
ECO2_BASE   := build/g150eco2
ECO2_LAYOUT := $(ECO2_BASE)/layout

FLOW = env $(FLOW_TOOL) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
         NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_INPUTS)/$(TOP).v

# Runs the flow's goals $(1) with the log $(2), whose tail is shown on failure.
# A step that runs past the limit is stopped and fails.
FLOW_STEP_LIMIT_S ?= 3600

define flow_run
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(strip $(1)) (log $(strip $(2)))"
	@start=$$(date +%s); \
	timeout --kill-after=60 $(FLOW_STEP_LIMIT_S) $(FLOW) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); echo "flow: $(strip $(1)) failed"; exit 1; }; \
	echo "flow: done in $$(( $$(date +%s) - start )) s"
endef

FLOW_COMMON := flow/config.mk flow/common.tcl $(SDC) /opt/signoff/sdc.tcl tools/tools.mk

PLACED_DEF     := $(FLOW_RESULTS)/placed.def
PLACED_NETLIST := $(FLOW_RESULTS)/placed.v

.PHONY: place check-floorplan picture cts route final

# Placement: floorplan, macros, pins, grid, scan swap, placement and scan
# stitch, then the placed timing report, DEF and netlist
PLACE_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
                 flow/tracks.tcl flow/pdn.tcl flow/fastroute.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
                 flow/placed.tcl

place: $(FLOW_STAMPS)/place.done

$(FLOW_STAMPS)/place.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt $(FLOW_COMMON) $(PLACE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	rm -f $@
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	mkdir -p $(FLOW_INPUTS)
	cp $(SYNTH_NETLIST) $(FLOW_INPUTS)/$(TOP).v
	cp $(SYNTH_DIR)/cells.txt $(FLOW_INPUTS)/cells.txt
	$(call flow_run,do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,$(FLOW_DIR)/place.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,$(FLOW_DIR)/placed.log)
	touch $@

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_STAMPS)/place.done ;

check-floorplan: $(FLOW_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config flow/config.mk

# Clock tree with a skew bound, the SRAM clock check, and setup and hold
# repair at both corners
CTS_SCRIPTS := flow/sram_clocks.tcl flow/post_cts.tcl flow/report.tcl flow/stage_report.tcl

cts: $(FLOW_STAMPS)/cts.done

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,do-cts,$(FLOW_DIR)/cts.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/cts_report.log)
	touch $@

# Routing: global route with repair and antenna diodes, a check of overflow
# and slack, then detailed routing and the routed DEF
ROUTE_SCRIPTS := flow/post_global_route.tcl flow/report.tcl flow/stage_report.tcl scripts/check_route.py

route: $(FLOW_STAMPS)/route.done

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	rm -f $@
	$(call flow_run,do-5_1_grt,$(FLOW_DIR)/global_route.log)
	$(PYTHON) scripts/check_route.py global $(FLOW_REPORTS)/grt_summary.txt $(FLOW_LOGS)/5_1_grt.log
	$(call flow_run,do-5_2_route,$(FLOW_DIR)/detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(FLOW_LOGS)/5_2_route.log $(FLOW_REPORTS)/5_route_drc.rpt
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,$(FLOW_DIR)/route_report.log)
	touch $@

# Finishing: filler cells, metal fill, the final database, DEF, netlist and
# parasitics, then the GDS merged with the cells' and SRAMs' layouts
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call stamp,$(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash
	rm -f $@ $(FINAL_DEF) $(FINAL_GDS)
	$(call flow_run,do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/final.log)
	$(call flow_run,do-gds,$(FLOW_DIR)/gds.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/final_report.log)
	@test -s $(FINAL_DEF) && test -s $(FINAL_GDS) && test -s $(FLOW_RESULTS)/6_final.v
	touch $@

# Pictures of the placed layout, and of the routed one once it exists. The
# open OpenROAD draws them from the DEF.
PICTURES := placed $(if $(wildcard $(FLOW_STAMPS)/route.done),routed)

picture: $(foreach name,$(PICTURES),$(FLOW_REPORTS)/$(name).png)

.PRECIOUS: $(FLOW_STAMPS)/picture-%.hash

$(FLOW_STAMPS)/picture-%.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(FLOW_RESULTS)/$*.def flow/picture.tcl,)

$(FLOW_REPORTS)/%.png: $(FLOW_STAMPS)/picture-%.hash
	$(call flow_run,OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_$* DEF_FILE=$(CURDIR)/$(FLOW_RESULTS)/$*.def IMAGE_FILE=$(CURDIR)/$@,\
	  $(FLOW_DIR)/picture_$*.log)
	@test -s $@ && echo "picture: $@"

# Flow steps that CI runs after synthesis, in order
CI_FLOW_STEPS ?= place check-floorplan early equiv-place scan-shift

early: $(FLOW_STAMPS)/place.done
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

equiv-place: $(EQUIV_DIR)/place/passed

$(EQUIV_DIR)/place/inputs.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL) tools/equiv.sh tools/remove_ports.py,LANES=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/place/passed: $(EQUIV_DIR)/place/inputs.hash
	rm -f $@
	$(EQUIV_ENV) $(EQUIVALENCE) $(PLACED_NETLIST) $(@D) $(SYNTH_DIR)/stages
	touch $@

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

LINT_DIR := build/lint

# Verilator's default warnings are errors in the RTL, not in the kit's models
lint:
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s"\n' \
	  $(PDK_ROOT) "$(CELL_MODELS)" > $(LINT_DIR)/models.vlt
	verilator --lint-only --top-module $(TOP) --timescale $(TIMESCALE) -DFUNCTIONAL \
	  $(LINT_DIR)/models.vlt $(SRAM_MODELS) $(CELL_MODELS) $(RTL)
	$(LINT_RULES) $(RTL)

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

CASES_DIR := build/cases

cases: $(CASES_DIR)/written

$(CASES_DIR)/inputs.hash: FORCE
	$(call stamp,$(wildcard model/*.py),)

$(CASES_DIR)/written: $(CASES_DIR)/inputs.hash
	$(PYTHON) model/gen_cases.py
	touch $@

# The committed cases must be exactly what the model writes
cases-check:
	$(PYTHON) model/gen_cases.py
	@git diff --exit-code --stat -- tests/cases
	@test -z "$$(git ls-files --others --exclude-standard -- tests/cases)" \
	  || { echo "tests/cases holds files that are not committed"; exit 1; }

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_DIR   := build/sim
SIM_BENCH := $(SIM_DIR)/obj/$(BENCH_TOP)

sim: $(SIM_DIR)/passed

$(SIM_DIR)/build.hash: FORCE
	$(call stamp,$(RTL) $(BENCH) $(CELL_MODELS) $(SRAM_MODELS),$(shell verilator --version))

# The bench's main process is one coroutine of some 50,000 lines, which
# cannot be split and which the compiler takes minutes to optimize. Its file,
# the largest of the root class, is moved to the plainly compiled group; the
# rest is split and compiled at -O1, so the build takes about half a minute.
SIM_OBJ := $(SIM_DIR)/obj
SIM_PREFIX := V$(BENCH_TOP)

$(SIM_BENCH): $(SIM_DIR)/build.hash
	rm -rf $(SIM_OBJ)
	verilator --cc --main --exe --timing --timescale $(TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --output-split-cfuncs 1000 --output-groups $(THREADS) \
	  --Mdir $(SIM_OBJ) --prefix $(SIM_PREFIX) -o $(BENCH_TOP) $(SRAM_MODELS) $(CELL_MODELS) $(RTL) $(BENCH) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }
	largest=$$(ls -S $(SIM_OBJ)/$(SIM_PREFIX)___024root__[0-9]*.cpp | grep -v Slow | head -1); \
	test -n "$$largest" || { echo "sim: no root class file in $(SIM_OBJ)"; exit 1; }; \
	largest=$$(basename $$largest .cpp); \
	sed -i -e "/^  $$largest \\\\\$$/d" -e "/^VM_CLASSES_SLOW += \\\\/a\\  $$largest \\\\" \
	  $(SIM_OBJ)/$(SIM_PREFIX)_classes.mk; \
	test "$$(grep -c "^  $$largest " $(SIM_OBJ)/$(SIM_PREFIX)_classes.mk)" = 1 \
	  && grep -A1 '^VM_CLASSES_SLOW' $(SIM_OBJ)/$(SIM_PREFIX)_classes.mk | grep -q "^  $$largest " \
	  || { echo "sim: $$largest was not moved"; exit 1; }
	$(MAKE) -s -C $(SIM_OBJ) -f $(SIM_PREFIX).mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/runs.hash: $(SIM_BENCH) FORCE
	$(call stamp,$(SIM_BENCH) $(call data_files,$(BENCH_DATA)),$(call design,["bench"]["plusargs"]) $(PERIOD))

# Runs each entry of the bench's plusargs with $(1), logs in $(2). A run passes
# when its last bench line is BENCH PASS, with no BENCH FAIL and no error, as
# in sign-off.
define run_bench
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	| { failed=0; number=0; \
	    while read -r arguments; do \
	      number=$$((number + 1)); log=$(2)/run$$number.log; \
	      status=0; timeout 600 $(1) $$arguments +period_ns=$(PERIOD) > $$log 2>&1 || status=$$?; \
	      last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	      if [[ $$status == 0 && $$last == "BENCH PASS"* ]] && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' $$log; \
	      then echo "PASS  $$arguments"; \
	      else echo "FAIL  $$arguments (exit $$status, $$log)"; failed=$$((failed + 1)); fi; \
	    done; \
	    test $$number -gt 0 && test $$failed -eq 0; }
endef

$(SIM_DIR)/passed: $(SIM_DIR)/runs.hash
	rm -f $@
	$(call run_bench,$(SIM_BENCH),$(SIM_DIR))
	touch $@

# Four-state runs, which build the bench anew for each entry
SIM4_DIR := build/sim4

sim-4state: $(SIM4_DIR)/passed

$(SIM4_DIR)/inputs.hash: FORCE
	$(call stamp,$(RTL) $(BENCH) $(CELL_MODELS) $(SRAM_MODELS) $(call data_files,$(BENCH_DATA)),\
	  $(call design,["bench"]["plusargs"]) $(PERIOD) $(SIMULATOR_VERSION))

$(SIM4_DIR)/passed: $(SIM4_DIR)/inputs.hash
	rm -f $@
	$(call run_bench,$(SIMULATE_4STATE) -DFUNCTIONAL --timescale $(TIMESCALE) --top $(BENCH_TOP) --seed 1 \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL) $(BENCH),$(SIM4_DIR))
	touch $@

# -----------------------------------------------------------------------------
# Gate-level scan and reset checks
# -----------------------------------------------------------------------------

CELL_LIBERTY    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Cells are modelled from Liberty, so the clock gate comes from CELL_MODELS.
# SCAN_NETLIST can name the routed netlist instead.
SCAN_DIR     := build/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)

scan-shift: $(SCAN_DIR)/passed

$(SCAN_DIR)/inputs.hash: $(SCAN_NETLIST) FORCE
	$(call stamp,$(SCAN_NETLIST) scripts/scan_shift.py tests/scan/scan_shift_tb.sv \
	  $(CELL_LIBERTY) $(SRAM_MODELS) $(CELL_MODELS),$(SIMULATE_NETLIST) $(SIMULATOR_VERSION))

$(SCAN_DIR)/passed: $(SCAN_DIR)/inputs.hash
	rm -f $@
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
	  --models $(SRAM_MODELS) $(CELL_MODELS) --simulator '$(SIMULATE_NETLIST)' \
	  --work $(SCAN_DIR) | tee $(SCAN_DIR)/result.txt
	touch $@

# The kit's own cell models, which keep an unknown reset unknown
RESET_DIR     := build/reset
RESET_NETLIST ?= $(SYNTH_NETLIST)

reset-xcheck: $(RESET_DIR)/passed

$(RESET_DIR)/inputs.hash: $(RESET_NETLIST) FORCE
	$(call stamp,$(RESET_NETLIST) scripts/reset_xcheck.py scripts/scan_shift.py \
	  tests/reset/reset_xcheck_tb.sv $(CELL_KIT_MODELS) $(SRAM_MODELS),$(SIMULATE_NETLIST) $(SIMULATOR_VERSION))

$(RESET_DIR)/passed: $(RESET_DIR)/inputs.hash
	rm -f $@
	$(PYTHON) scripts/reset_xcheck.py $(RESET_NETLIST) --models $(CELL_KIT_MODELS) $(SRAM_MODELS) \
	  --simulator '$(SIMULATE_NETLIST)' --work $(RESET_DIR) | tee $(RESET_DIR)/result.txt
	touch $@

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

# Each of the project's own checks must fail on a damaged input: a cut scan
# chain, an output whose reset is broken, a die off the frozen outline, a
# global route with congestion left and a placement beyond its gate.
FAIL_DIR := build/checks-fail

# expect_fail(name, command): passes only where the command fails
define expect_fail
	@if $(2) > $(FAIL_DIR)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the check passed a bad input ($(FAIL_DIR)/$(1).log)"; exit 1; \
	else echo "PASS  $(1): the check failed, as it must"; fi
endef

checks-fail: $(FLOW_STAMPS)/place.done $(SYNTH_NETLIST)
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)/route
	$(call expect_fail,scan-cut,$(PYTHON) scripts/scan_shift.py $(PLACED_NETLIST) --liberty $(CELL_LIBERTY) \
	  --models $(SRAM_MODELS) $(CELL_MODELS) --simulator '$(SIMULATE_NETLIST)' --work $(FAIL_DIR)/scan --break cut)
	$(call expect_fail,reset-bvalid,$(PYTHON) scripts/reset_xcheck.py $(SYNTH_NETLIST) --models $(CELL_KIT_MODELS) \
	  $(SRAM_MODELS) --simulator '$(SIMULATE_NETLIST)' --work $(FAIL_DIR)/reset --liberty $(CELL_LIBERTY) \
	  --break s_axi_bvalid)
	sed 's/^export DIE_AREA .*/export DIE_AREA  = 0 0 2300.00 1142.00/' flow/config.mk > $(FAIL_DIR)/config.mk
	$(call expect_fail,floorplan-outline,$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) \
	  --config $(FAIL_DIR)/config.mk)
	printf 'setup_wns_slow_ns 0.1\nhold_wns_slow_ns 0.1\nhold_wns_fast_ns 0.1\n' > $(FAIL_DIR)/route/grt_summary.txt
	printf 'violation type: Horizontal congestion\n  bbox = ( 1, 2 ) - ( 3, 4 ) on Layer Metal2\n' \
	  > $(FAIL_DIR)/route/congestion.rpt
	printf 'Routed nets: 10\n' > $(FAIL_DIR)/route/grt.log
	$(call expect_fail,route-congestion,$(PYTHON) scripts/check_route.py global $(FAIL_DIR)/route/grt_summary.txt \
	  $(FAIL_DIR)/route/grt.log)
	printf 'Placed timing at the slow corner\nworst slack max -0.341\n' > $(FAIL_DIR)/route/placed_timing.rpt
	$(call expect_fail,placement-gate,$(PYTHON) scripts/check_route.py placed $(FAIL_DIR)/route/placed_timing.rpt \
	  --setup-limit -0.33)

# -----------------------------------------------------------------------------
# Clock figures for the top
# -----------------------------------------------------------------------------

# Views, clock figures and the README picture are of release 1.1, the ECO's
# layout, unless RELEASE=1.0 names the released 1.0 layout, RELEASE=2.0 the
# 150 MHz grade, RELEASE=2.1 the grade with its power recovered or
# RELEASE=2.2 the same RTL with its clock tree rebuilt, RELEASE=2.3 the
# same with spare cells, or RELEASE=2.4 release 2.3 with ECO 2 in its metal
# layers. Their folders then carry the release in their names.
RELEASE         ?= 1.1
RELEASE_BASE     = $(filter 1.0,$(RELEASE))
RELEASE_GRADE    = $(filter 2.0 2.1 2.2 2.3 2.4,$(RELEASE))
RELEASE_POWER    = $(filter 2.1 2.2 2.3 2.4,$(RELEASE))
RELEASE_TREE     = $(filter 2.2,$(RELEASE))
RELEASE_SPARE    = $(filter 2.3,$(RELEASE))
RELEASE_METAL    = $(filter 2.4,$(RELEASE))
RELEASE_SUFFIX   = $(if $(filter 1.1,$(RELEASE)),,-$(RELEASE))
RELEASE_RESULTS  = $(strip $(if $(RELEASE_METAL),$(ECO2_LAYOUT),\
                     $(if $(RELEASE_BASE),$(FLOW_RESULTS),$(if $(RELEASE_SPARE),$(SP_RESULTS),\
                     $(if $(RELEASE_TREE),$(LP2_RESULTS),$(if $(RELEASE_POWER),$(LP_RESULTS),\
                     $(if $(RELEASE_GRADE),$(G150_RESULTS),$(ECO_RESULTS))))))))
RELEASE_STAMP    = $(strip $(if $(RELEASE_METAL),$(ECO2_LAYOUT)/layout.done,\
                     $(if $(RELEASE_BASE),$(FLOW_STAMPS)/final.done,$(if $(RELEASE_SPARE),$(SP_STAMPS)/final.done,\
                     $(if $(RELEASE_TREE),$(LP2_STAMPS)/final.done,$(if $(RELEASE_POWER),$(LP_STAMPS)/final.done,\
                     $(if $(RELEASE_GRADE),$(G150_STAMPS)/final.done,$(FLOW_STAMPS)/eco1.done)))))))
RELEASE_DEF      = $(RELEASE_RESULTS)/6_final.def
RELEASE_SDC      = $(if $(RELEASE_GRADE),$(G150_SDC),$(SDC))
RELEASE_DESIGN   = $(if $(RELEASE_METAL),$(ECO2_DESIGN),\
                     $(if $(RELEASE_POWER),$(LP_DIR)/design.json,$(if $(RELEASE_GRADE),$(G150_DIR)/design.json,design.json)))
RELEASE_SRC      = $(if $(RELEASE_METAL),$(ECO2_SRC),$(if $(RELEASE_POWER),$(LP_SRC),$(ECO_SRC)))
RELEASE_RTL      = $(if $(RELEASE_BASE),$(RTL),$(addprefix $(RELEASE_SRC)/,$(filter-out $(ECO_SRC)/%,$(RTL))) \
                     $(filter $(ECO_SRC)/%,$(RTL)))

ifeq ($(filter $(RELEASE),1.0 1.1 2.0 2.1 2.2 2.3 2.4),)
  $(error RELEASE is 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 or 2.4, not '$(RELEASE)')
endif

# Insertion delay of both clocks and the clock spread at the port registers
# of each interface, from the routed design. Each corner runs in a session of
# its own, since the timer mixes the latencies of corners loaded together.
# The routed design is taken as it stands, so make final comes first.
KIT_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS    := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
CLOCK_DIR    = build/clock_figures$(RELEASE_SUFFIX)
CLOCK_DEF   ?= $(RELEASE_DEF)
CLOCK_SPEF  ?= $(RELEASE_RESULTS)/6_final.spef

# corner_liberty(cell corner, SRAM corner): the flow's SRAM copies
corner_liberty = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib \
                 $(foreach macro,$(MACROS),$(FLOW_DIR)/objects/sram_lib/$(macro)_$(2).lib)

.PHONY: clock-figures

clock-figures:
	@test -s $(CLOCK_DEF) || { echo "clock-figures: no routed design $(CLOCK_DEF), make final first"; exit 1; }
	$(PYTHON) scripts/clock_figures.py --def $(CLOCK_DEF) --spef $(CLOCK_SPEF) --sdc $(RELEASE_SDC) \
	  --lefs $(KIT_LEFS) --threads $(THREADS) --out $(CLOCK_DIR) \
	  --corner slow $(call corner_liberty,slow_1p08V_125C,slow_1p08V_125C) \
	  --corner fast $(call corner_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# -----------------------------------------------------------------------------
# README picture
# -----------------------------------------------------------------------------

# The routed layout with each SRAM named over the routing, drawn by KLayout
# from the final DEF. Its copy in doc/images is committed.
README_PICTURE := build/readme_picture/xte_layout_small.png

.PHONY: readme-picture

readme-picture:
	@test -s $(RELEASE_DEF) || { echo "readme-picture: no routed design $(RELEASE_DEF)"; exit 1; }
	$(PYTHON) scripts/readme_picture.py --def $(RELEASE_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(README_PICTURE)
	cp $(README_PICTURE) doc/images/xte_layout.png

# The grade's routed layout for its run record, drawn as the README picture.
# Its copy in doc/images is committed.
G150_PICTURE := $(G150_DIR)/g150_layout.png

.PHONY: g150-picture

g150-picture: $(G150_STAMPS)/final.done
	$(PYTHON) scripts/readme_picture.py --def $(G150_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(G150_PICTURE)
	cp $(G150_PICTURE) doc/images/g150_layout.png

# The ECO's layout with its new cells marked in white and the removed ones in
# red, for its run record. Its copy in doc/images is committed.
ECO_PICTURE := build/eco/eco1_cells.png

.PHONY: eco-picture

eco-picture: $(FLOW_STAMPS)/eco1.done
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --start-def $(FINAL_DEF) \
	  --lefs $(KIT_LEFS) --macros $(MACROS) --out $(ECO_PICTURE)
	cp $(ECO_PICTURE) doc/images/eco1_cells.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views of the routed block that the chip's top level reads, in
# build/handoff. The flow's runs keep their logs and objects in a folder of
# their own there, so that nothing is written beside the routed design.
HANDOFF_DIR      = build/handoff$(RELEASE_SUFFIX)
HANDOFF_FLOW     = $(HANDOFF_DIR)/flow
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/handoff_spef.tcl flow/handoff_model.tcl flow/handoff_sdc.tcl

# Corners as the flow and as sign-off name them. The rules hold one model,
# so max and min RC are sign-off's factors on the extracted capacitance.
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_RC_SCALE    := $(HANDOFF_CORNER_slow) 1.12 $(HANDOFF_CORNER_fast) 0.88

handoff_spef = $(foreach corner,$(1),$(corner) $(CURDIR)/$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_$(corner)).spef)

HANDOFF_RUN = WORK_HOME=$(CURDIR)/$(HANDOFF_FLOW) NUM_CORES=$(THREADS) \
              HANDOFF_DB=$(CURDIR)/$(RELEASE_RESULTS)/6_final.odb HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) run

# Parasitics and SDCs come from the open OpenROAD, on a database that it
# reads from the routed DEF, as sign-off's do. On release 2.1 the router's
# extractor gave east_ready 55 ps more setup slack at the slow corner than
# sign-off's parasitics, and on those the router's timer took other
# reference registers than sign-off's at both corners.
HANDOFF_OPEN_DB  = $(CURDIR)/$(HANDOFF_FLOW)/$(TOP)_routed.odb
HANDOFF_OPEN_RUN = OPENROAD_EXE=$(shell command -v openroad) $(HANDOFF_RUN) HANDOFF_OPEN_DB=$(HANDOFF_OPEN_DB)

# handoff_model(loaded corners, corner, Liberty file, log): the model is
# timed in functional mode from an SDC without set_driving_cell, which would
# be counted into every arc
define handoff_model
	$(call flow_run,$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) CORNERS="$(1)" SIGNOFF_MODE=func \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_FLOW)/$(TOP)_model.sdc HANDOFF_SPEF="$(call handoff_spef,$(1))" \
	  HANDOFF_SCENE=$(2) HANDOFF_LIBRARY=$(TOP)_$(HANDOFF_CORNER_$(2)) HANDOFF_LIB=$(CURDIR)/$(3),$(4))
endef

# handoff_sdc(mode, corner): the block's SDC with the port budgets as
# numbers and that corner's clock arrivals, written as sign-off reads the
# SDC (that corner alone, its SPEF first)
define handoff_sdc
	$(call flow_run,$(HANDOFF_OPEN_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$(1)_$(2) CORNERS=$(2) SIGNOFF_MODE=$(1) HANDOFF_SCENE=$(2) \
	  HANDOFF_SDC=$(CURDIR)/$(RELEASE_SDC) HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_$(2)).spef \
	  HANDOFF_OUT=$(CURDIR)/$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc,$(HANDOFF_FLOW)/sdc_$(1)_$(2).log)
endef

HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_timing.v \
                 $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP)_$(mode)_$(corner).sdc)) \
                 $(foreach corner,slow fast,$(TOP)_$(HANDOFF_CORNER_$(corner)).spef \
                   $(TOP)_$(HANDOFF_CORNER_$(corner)).lib)

.PHONY: handoff view-check view-check-fail

handoff: $(HANDOFF_DIR)/written

$(HANDOFF_DIR)/inputs.hash: $(RELEASE_STAMP) FORCE
	$(call stamp,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_DEF) $(RELEASE_RESULTS)/6_final.gds $(FLOW_COMMON) $(RELEASE_SDC) \
	  $(HANDOFF_SCRIPTS),$(HANDOFF_RC_SCALE) $(TOOL_VERSIONS) $(shell openroad -version))

# Each corner's model is written in a session that loads that corner alone.
# With both loaded, the fast model took the slow corner's minimum period.
$(HANDOFF_DIR)/written: $(HANDOFF_DIR)/inputs.hash
	rm -f $@ $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(TOP)_func.sdc $(TOP)_shift.sdc)
	mkdir -p $(HANDOFF_FLOW)
	cp $(RELEASE_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	sed '/^set_driving_cell /d' $(RELEASE_SDC) > $(HANDOFF_FLOW)/$(TOP)_model.sdc
	@! cmp -s $(RELEASE_SDC) $(HANDOFF_FLOW)/$(TOP)_model.sdc && ! grep -q set_driving_cell $(HANDOFF_FLOW)/$(TOP)_model.sdc \
	  || { echo "handoff: no set_driving_cell line was taken out of $(RELEASE_SDC)"; exit 1; }
	$(call flow_run,$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views,\
	  $(HANDOFF_FLOW)/views.log)
	$(call flow_run,$(HANDOFF_OPEN_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef \
	  HANDOFF_DEF=$(CURDIR)/$(RELEASE_DEF) HANDOFF_RC_SCALE="$(HANDOFF_RC_SCALE)",$(HANDOFF_FLOW)/spef.log)
	$(call handoff_model,slow,slow,$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_slow).lib,$(HANDOFF_FLOW)/model_slow.log)
	$(call handoff_model,fast,fast,$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_fast).lib,$(HANDOFF_FLOW)/model_fast.log)
	$(call handoff_sdc,func,slow)
	$(call handoff_sdc,func,fast)
	$(call handoff_sdc,shift,slow)
	$(call handoff_sdc,shift,fast)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $(HANDOFF_DIR)/$$view is missing"; exit 1; }; done
	@! grep -l '^ *source\b' $(HANDOFF_DIR)/$(TOP)_*.sdc || { echo "handoff: an SDC sources a file"; exit 1; }
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)
	touch $@

# View check: ports of the abstract, models and netlists against the RTL,
# and the boundary timing of the views, in fresh sessions of the open
# OpenROAD tools. Each corner is timed with its own SDC.
#
# The views' timing at a top (the models in a wrapper, the hand-off SDC with
# its drivers) is held to sign-off's port slack, as flat timing of the
# release's own SDC read as sign-off reads it gives it. No port may show
# negative slack or be more than 20 ps kinder than at sign-off, and each
# port group's worst slack must lie within 20 ps of sign-off's either way.
# A port that the views make less kind costs margin only and is noted. The
# rebuilt views of releases 1.0 to 2.1 lie within 13 ps of sign-off at
# every port but west_valid hold, where the models are 30 to 45 ps short at
# the slow corner: the router's timer wrote them, and its delays on that
# short path differ from OpenSTA's. Each func file must name sign-off's
# reference register and fold in its arrivals within 1 ps, which is the
# files' rounding and more.
#
# The models are also held to flat timing of the same hand-off SDC without
# drivers, which shows their own error. A model slack may exceed the flat
# one by 20 ps, since more would hide a miss at the top, and fall short by
# 50 ps, which costs only margin. The rebuilt views read -41 to +5 ps. A
# model of the wrong corner is off by 2 ns or more.
VIEW_CHECK_DIR   = build/view-check$(RELEASE_SUFFIX)
VIEW_TOLERANCE  := --optimistic-ps 20 --pessimistic-ps 50 --signoff-ps 20 --arrival-ps 1
HANDOFF_KIT     := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAMS   := $(HANDOFF_FLOW)/objects/sram_lib

# view_corner(corner, SRAM corner, model): one --corner of the check
view_corner = --corner $(1) $(3) $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_$(1)).spef \
                $(HANDOFF_KIT)/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(1)).lib \
                $(foreach macro,$(MACROS),$(HANDOFF_SRAMS)/$(macro)_$(2).lib)

VIEW_CHECK_ARGS = --top $(TOP) --design $(RELEASE_DESIGN) --rtl $(RELEASE_RTL) --rtl-models $(SRAM_MODELS) $(CELL_MODELS) \
  --tech-lef $(HANDOFF_KIT)/lef/sg13g2_tech.lef --cell-lefs $(filter-out %_tech.lef,$(KIT_LEFS)) --def $(RELEASE_DEF) \
  --netlist $(HANDOFF_DIR)/$(TOP).v --timing-netlist $(HANDOFF_DIR)/$(TOP)_timing.v \
  --obs-layers Metal1 Metal2 Metal3 Metal4 Metal5 --supply-layer TopMetal2 \
  --reset core_rst_n core_clk --reset axi_rst_n axi_clk $(VIEW_TOLERANCE) \
  --signoff-sdc $(RELEASE_SDC) --sdc-procs /opt/signoff/sdc.tcl $(VIEW_PORT_GROUPS)

# Port groups of the comparison with sign-off, as the integration notes
# tabulate them
VIEW_PORT_GROUPS := --port-group 'west_valid, west_data' west_valid west_data --port-group west_ready west_ready \
  --port-group east_ready east_ready --port-group 'east_valid, east_data' east_valid east_data \
  --port-group 's_axi_* inputs' 'input:s_axi_*' --port-group 's_axi_* outputs' 'output:s_axi_*' \
  --port-group irq_done irq_done --port-group scan_in scan_in --port-group scan_out scan_out

VIEW_MODEL_slow := $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_slow).lib
VIEW_MODEL_fast := $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER_fast).lib

# view_sdc(mode, corner, file): one --sdc of the check, by default the
# hand-off file of that mode and corner
view_sdc = --sdc $(1) $(2) $(if $(3),$(3),$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc)
VIEW_SDC = $(foreach mode,func shift,$(foreach corner,slow fast,$(call view_sdc,$(mode),$(corner))))

VIEW_CORNERS = $(call view_corner,slow,slow_1p08V_125C,$(VIEW_MODEL_slow)) \
               $(call view_corner,fast,fast_1p32V_m55C,$(VIEW_MODEL_fast))

view-check: $(VIEW_CHECK_DIR)/passed

$(VIEW_CHECK_DIR)/inputs.hash: $(HANDOFF_DIR)/written FORCE
	$(call stamp,$(filter-out %.gds,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))) $(RELEASE_DEF) $(RELEASE_RTL) \
	  $(RELEASE_DESIGN) $(RELEASE_SDC) /opt/signoff/sdc.tcl scripts/check_views.py scripts/check_views.tcl \
	  scripts/port_table.py,$(VIEW_TOLERANCE) $(VIEW_PORT_GROUPS))

# The port table is written also when the check fails, for the record
$(VIEW_CHECK_DIR)/passed: $(VIEW_CHECK_DIR)/inputs.hash
	rm -f $@ $(VIEW_CHECK_DIR)/port_slack.json $(VIEW_CHECK_DIR)/port_table.rst
	status=0; $(PYTHON) scripts/check_views.py $(VIEW_CHECK_ARGS) --lef $(HANDOFF_DIR)/$(TOP).lef $(VIEW_SDC) \
	  $(VIEW_CORNERS) --work $(VIEW_CHECK_DIR) | tee $(VIEW_CHECK_DIR)/result.txt || status=$$?; \
	if test -s $(VIEW_CHECK_DIR)/port_slack.json; then \
	  $(PYTHON) scripts/port_table.py $(VIEW_CHECK_DIR)/port_slack.json --title "Port slack of release $(RELEASE)" \
	    > $(VIEW_CHECK_DIR)/port_table.rst; fi; \
	exit $$status
	touch $@

# The check must fail on a LEF without west_valid, on a fast model written
# with both corners loaded, on the slow func SDC given for the fast corner
# and on a slow func SDC that folds in a core_clk arrival 80 ps late, as
# release 2.1's first files did. Each case must fail at its own item.
VIEW_FAIL_DIR  = build/view-check-fail$(RELEASE_SUFFIX)

# view_fail(name, item, arguments): one case, which must fail at that item
define view_fail
	$(call expect_fail,$(1),$(PYTHON) scripts/check_views.py $(VIEW_CHECK_ARGS) $(3) --work $(VIEW_FAIL_DIR)/$(1))
	@grep -q '^FAIL  $(2)' $(VIEW_FAIL_DIR)/$(1).log \
	  || { echo "FAIL  $(1): the check failed, but not at $(2) ($(VIEW_FAIL_DIR)/$(1).log)"; exit 1; }
endef

view-check-fail: FAIL_DIR := $(VIEW_FAIL_DIR)
view-check-fail: $(HANDOFF_DIR)/written
	@rm -rf $(VIEW_FAIL_DIR) && mkdir -p $(VIEW_FAIL_DIR)
	awk '/^  PIN west_valid$$/ { skip = 1 } !skip { print } /^  END west_valid$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(VIEW_FAIL_DIR)/no_pin.lef
	@! grep -q 'PIN west_valid$$' $(VIEW_FAIL_DIR)/no_pin.lef
	$(call handoff_model,slow fast,fast,$(VIEW_FAIL_DIR)/two_corners_fast.lib,$(VIEW_FAIL_DIR)/two_corners.log)
	awk '/^# core_clk / { $$5 = sprintf("%.4f", $$5 + 0.080); $$6 = sprintf("%.4f", $$6 + 0.080) } \
	  /^set_input_delay .*get_clocks [{]core_clk[}]/ { $$2 = sprintf("%.4f", $$2 + 0.080) } \
	  /^set_output_delay .*get_clocks [{]core_clk[}]/ { $$2 = sprintf("%.4f", $$2 - 0.080) } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func_slow.sdc > $(VIEW_FAIL_DIR)/late_reference_slow.sdc
	@test $$(diff $(HANDOFF_DIR)/$(TOP)_func_slow.sdc $(VIEW_FAIL_DIR)/late_reference_slow.sdc | grep -c '^>') -gt 100
	$(call view_fail,lef-pin-dropped,ports lef,--lef $(VIEW_FAIL_DIR)/no_pin.lef $(VIEW_SDC) $(VIEW_CORNERS))
	$(call view_fail,fast-model-two-corners,timing fast period,--lef $(HANDOFF_DIR)/$(TOP).lef $(VIEW_SDC) \
	  $(call view_corner,slow,slow_1p08V_125C,$(VIEW_MODEL_slow)) \
	  $(call view_corner,fast,fast_1p32V_m55C,$(VIEW_FAIL_DIR)/two_corners_fast.lib))
	$(call view_fail,sdc-wrong-corner,sdc func fast references,--lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(call view_sdc,func,slow) $(call view_sdc,shift,slow) \
	  $(call view_sdc,func,fast,$(HANDOFF_DIR)/$(TOP)_func_slow.sdc) $(call view_sdc,shift,fast) $(VIEW_CORNERS))
	$(call view_fail,sdc-late-reference,signoff slow setup east_ready,--lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(call view_sdc,func,slow,$(VIEW_FAIL_DIR)/late_reference_slow.sdc) $(call view_sdc,shift,slow) \
	  $(call view_sdc,func,fast) $(call view_sdc,shift,fast) $(VIEW_CORNERS))

# -----------------------------------------------------------------------------
# ECO 1: accumulator overflow flag, release 1.1
# -----------------------------------------------------------------------------

# The frozen RTL, bench and model of release 1.0 stay as they are. The ECO's
# changes are patches in eco/, applied to a copy in $(ECO_SRC) with its own
# design file, whose paths point into the copy. A patch that does not apply
# exactly stops the build. A bench argument that names the default copy is
# pointed at this one.
ECO_DIR     ?= build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_TREES   := rtl tb model tests
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_MAKE     = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN)

.PHONY: eco-src eco-sim eco-synth

eco-src: $(ECO_DIR)/src.done

$(ECO_DIR)/src.hash: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(call data_files,$(ECO_TREES)),$(ECO_PATCHES))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.hash
	rm -rf $@ $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco: $$patch does not apply to the release 1.0 files"; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  local = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"] = local(design["files"]); \
	  design["bench"]["files"] = local(design["bench"]["files"]); \
	  design["bench"]["data"] = local(design["bench"]["data"]); \
	  design["bench"]["plusargs"] = [entry.replace("build/eco/src/", root + "/") \
	                                 for entry in design["bench"]["plusargs"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(root + "/design.json", "w"), indent=2)' $(ECO_SRC)
	touch $@

$(ECO_DESIGN): $(ECO_DIR)/src.done ;

# The bench and synthesis of the patched copy, in folders of their own
eco-sim: $(ECO_DIR)/src.done
	$(ECO_MAKE) sim SIM_DIR=$(ECO_DIR)/sim

eco-synth: $(ECO_DIR)/src.done
	$(ECO_MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth

# The logic patch: what the routed 1.0 netlist needs to match the
# resynthesized patched RTL, as cells and connections for the layout
ECO_SYNTH   := $(ECO_DIR)/synth/$(TOP).v
ECO_PATCH   := $(ECO_DIR)/patch.tcl
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)

.PHONY: eco-patch eco-layout eco-equiv

eco-patch: $(ECO_PATCH)

# eco-synth reruns synthesis only where its inputs changed
$(ECO_DIR)/patch.hash: eco-synth $(FLOW_STAMPS)/final.done FORCE
	$(call stamp,$(ECO_SYNTH) $(FLOW_RESULTS)/6_final.v $(FINAL_DEF) scripts/eco_patch.py,)

$(ECO_PATCH): $(ECO_DIR)/patch.hash
	$(PYTHON) scripts/eco_patch.py --old $(FLOW_RESULTS)/6_final.v --new $(ECO_SYNTH) --def $(FINAL_DEF) \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --macro-lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef) \
	  --scan-cell sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 --scan-cell sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	  --scan-ports 'scan_out*' --prefix $(ECO_VARIANT) --out $@ --report $(ECO_DIR)/patch.txt

# The ECO layout: the patch on the routed 1.0 database, then the flow's own
# finishing steps (metal fill, final netlist and parasitics, GDS) in a flow
# variant of its own
ECO_FLOW_RUN = FLOW_VARIANT=$(ECO_VARIANT)

eco-layout: $(FLOW_STAMPS)/eco1.done

$(FLOW_STAMPS)/eco1.hash: $(ECO_PATCH) $(FLOW_STAMPS)/final.done FORCE
	$(call stamp,$(ECO_PATCH) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_COMMON) \
	  flow/eco_apply.tcl flow/report.tcl flow/stage_report.tcl scripts/check_route.py,$(TOOL_VERSIONS))

$(FLOW_STAMPS)/eco1.done: $(FLOW_STAMPS)/eco1.hash
	rm -rf $@ $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow_run,run $(ECO_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_START_DB=5_0_eco_start.odb ECO_START_SDC=5_0_eco_start.sdc ECO_PATCH=$(CURDIR)/$(ECO_PATCH) \
	  ECO_PREFIX=$(ECO_VARIANT) ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS),$(FLOW_DIR)/eco1_route.log)
	$(PYTHON) scripts/check_route.py detail $(ECO_LOGS)/5_5_eco.log $(ECO_REPORTS)/route_drc.rpt
	$(call flow_run,$(ECO_FLOW_RUN) do-finish,$(FLOW_DIR)/eco1_final.log)
	$(call flow_run,$(ECO_FLOW_RUN) do-gds,$(FLOW_DIR)/eco1_gds.log)
	$(call flow_run,run $(ECO_FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/eco1_final_report.log)
	@test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds && test -s $(ECO_RESULTS)/6_final.v
	touch $@

# Equivalence of the ECO's netlist with the patched RTL
eco-equiv: $(EQUIV_DIR)/eco1/passed

$(EQUIV_DIR)/eco1/inputs.hash: $(FLOW_STAMPS)/eco1.done FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.v $(ECO_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/eco1/passed: $(EQUIV_DIR)/eco1/inputs.hash
	rm -f $@
	$(ECO_MAKE) --no-print-directory equiv-netlist EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v \
	  EQUIV_OUT=$(@D) EQUIV_HINTS=$(ECO_DIR)/synth/stages
	touch $@

# -----------------------------------------------------------------------------
# The 150 MHz grade, release 2.0
# -----------------------------------------------------------------------------

# The grade is release 1.1's RTL, bench and model (the ECO's patched copy)
# with its own clocks and constraints, laid out anew in a flow variant of its
# own on the same floorplan scripts. Its design file is the ECO's with the
# grade's periods, which the bench takes as its clock.
G150_DESIGN   := $(G150_DIR)/design.json
G150_PATCHES  ?=
G150_MAKE      = $(MAKE) --no-print-directory DESIGN_JSON=$(G150_DESIGN) SDC=$(G150_SDC)
G150_SYNTH    := $(G150_DIR)/synth/$(TOP).v
G150_INPUTS   := $(FLOW_DIR)/inputs-$(G150_VARIANT)

.PHONY: g150-src g150-sim g150-synth g150-place g150-check-floorplan g150-early g150-equiv-place \
        g150-cts g150-route g150-eco g150-final g150-equiv

g150-src: $(G150_DIR)/src.done

$(G150_DIR)/src.hash: $(ECO_DIR)/src.done FORCE
	$(call stamp,$(ECO_DESIGN) $(G150_SDC) $(G150_PATCHES),)

$(G150_DIR)/src.done: $(G150_DIR)/src.hash
	rm -f $@
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [dict(port="core_clk", period_ns=6.667, target_ns=6.667), \
	                      dict(port="axi_clk", period_ns=13.333, target_ns=13.333)]; \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN) $(G150_DESIGN) $(G150_SDC)
	touch $@

$(G150_DESIGN): $(G150_DIR)/src.done ;

g150-sim: $(G150_DIR)/src.done
	$(G150_MAKE) sim SIM_DIR=$(G150_DIR)/sim

g150-synth: $(G150_DIR)/src.done
	$(G150_MAKE) synth SYNTH_DIR=$(G150_DIR)/synth

# The flow's runs of the grade: its netlist, constraints and corner
# parasitics (flow/corner_rc.tcl), in the variant's own folders
G150_RUN = FLOW_VARIANT=$(G150_VARIANT) SYNTH_NETLIST_FILES=$(CURDIR)/$(G150_INPUTS)/$(TOP).v \
           SDC_FILE=$(CURDIR)/$(G150_SDC) LAYER_PARASITICS_FILE=$(CURDIR)/flow/corner_rc.tcl \
           CORNER_RC_SCALE="slow 1.12 fast 0.88" POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/corner_place_repair.tcl \
           POST_FLOORPLAN_TCL=$(CURDIR)/flow/floorplan_g150.tcl POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/global_place_g150.tcl
# The grade's gates at placement and at global route are 5% of its period
G150_ROUTE_LIMIT := --setup-limit -0.33

G150_COMMON := flow/config.mk flow/common.tcl flow/corner_rc.tcl flow/corner_place_repair.tcl flow/floorplan_g150.tcl \
               flow/global_place_g150.tcl $(G150_SDC) /opt/signoff/sdc.tcl tools/tools.mk

g150-place: $(G150_STAMPS)/place.done

# g150-synth reruns synthesis only where its inputs changed
$(G150_STAMPS)/place.hash: g150-synth FORCE
	$(call stamp,$(G150_SYNTH) $(G150_DIR)/synth/cells.txt $(G150_COMMON) $(PLACE_SCRIPTS),$(TOOL_VERSIONS))

$(G150_STAMPS)/place.done: $(G150_STAMPS)/place.hash
	rm -f $@
	rm -rf $(G150_RESULTS) $(G150_REPORTS) $(G150_LOGS)
	mkdir -p $(G150_INPUTS)
	cp $(G150_SYNTH) $(G150_INPUTS)/$(TOP).v
	cp $(G150_DIR)/synth/cells.txt $(G150_INPUTS)/cells.txt
	$(call flow_run,$(G150_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150_place.log)
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150_placed.log)
	$(PYTHON) scripts/check_route.py placed $(G150_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150-check-floorplan: $(G150_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(G150_RESULTS)/placed.def --config flow/config.mk

g150-early: $(G150_STAMPS)/place.done
	signoff run signoff/$(TOP)_150.toml --early $(G150_RESULTS)/placed.def

g150-equiv-place: $(EQUIV_DIR)/g150-place/passed

$(EQUIV_DIR)/g150-place/inputs.hash: $(G150_STAMPS)/place.done FORCE
	$(call stamp,$(G150_RESULTS)/placed.v $(G150_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150-place/passed: $(EQUIV_DIR)/g150-place/inputs.hash
	rm -f $@
	$(G150_MAKE) equiv-netlist EQUIV_NETLIST=$(G150_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(G150_DIR)/synth/stages
	touch $@

g150-cts: $(G150_STAMPS)/cts.done

$(G150_STAMPS)/cts.hash: $(G150_STAMPS)/place.done FORCE
	$(call stamp,$(G150_RESULTS)/3_place.odb $(G150_RESULTS)/3_place.sdc $(G150_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(G150_STAMPS)/cts.done: $(G150_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(G150_RUN) do-cts,$(FLOW_DIR)/g150_cts.log)
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150_cts_report.log)
	touch $@

g150-route: $(G150_STAMPS)/route.done

$(G150_STAMPS)/route.hash: $(G150_STAMPS)/cts.done FORCE
	$(call stamp,$(G150_RESULTS)/4_cts.odb $(G150_RESULTS)/4_cts.sdc $(G150_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(G150_STAMPS)/route.done: $(G150_STAMPS)/route.hash
	rm -f $@
	$(call flow_run,$(G150_RUN) do-5_1_grt,$(FLOW_DIR)/g150_global_route.log)
	$(PYTHON) scripts/check_route.py global $(G150_REPORTS)/grt_summary.txt $(G150_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	$(call flow_run,$(G150_RUN) do-5_2_route,$(FLOW_DIR)/g150_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(G150_LOGS)/5_2_route.log $(G150_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150_route_report.log)
	cp $(G150_RESULTS)/5_2_route.odb $(G150_RESULTS)/5_2_route_before_eco.odb
	touch $@


# The last violations of the routed grade are repaired by a scripted ECO on
# the routed database. The route stage keeps its database beside it, as the
# ECO's start, and the ECO writes the database that finishing reads.
G150_ECO_SCRIPTS := flow/timing_eco.tcl flow/report.tcl flow/stage_report.tcl scripts/check_route.py

g150-eco: $(G150_STAMPS)/eco.done

$(G150_STAMPS)/eco.hash: $(G150_STAMPS)/route.done FORCE
	$(call stamp,$(G150_RESULTS)/5_2_route_before_eco.odb $(G150_RESULTS)/route.spef $(G150_RESULTS)/5_1_grt.sdc \
	  $(G150_COMMON) $(G150_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(G150_STAMPS)/eco.done: $(G150_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_3_timing_eco \
	  ECO_START_DB=5_2_route_before_eco.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(G150_RESULTS)/route.spef \
	  ECO_REPORTS=$(CURDIR)/$(G150_REPORTS),$(FLOW_DIR)/g150_eco.log)
	$(PYTHON) scripts/check_route.py detail $(G150_LOGS)/5_3_timing_eco.log $(G150_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150_eco_report.log)
	touch $@

# Finishing, as for release 1.0
G150_FINAL_DEF := $(G150_RESULTS)/6_final.def

g150-final: $(G150_STAMPS)/final.done

$(G150_STAMPS)/final.hash: $(G150_STAMPS)/eco.done FORCE
	$(call stamp,$(G150_RESULTS)/5_2_route.odb $(G150_RESULTS)/5_1_grt.sdc $(G150_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(G150_STAMPS)/final.done: $(G150_STAMPS)/final.hash
	rm -f $@ $(G150_FINAL_DEF) $(G150_RESULTS)/6_final.gds
	$(call flow_run,$(G150_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150_final.log)
	$(call flow_run,$(G150_RUN) do-gds,$(FLOW_DIR)/g150_gds.log)
	$(call flow_run,$(G150_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150_final_report.log)
	@test -s $(G150_FINAL_DEF) && test -s $(G150_RESULTS)/6_final.gds && test -s $(G150_RESULTS)/6_final.v
	touch $@

# Equivalence of the grade's routed netlist with its RTL
g150-equiv: $(EQUIV_DIR)/g150/passed

$(EQUIV_DIR)/g150/inputs.hash: $(G150_STAMPS)/final.done FORCE
	$(call stamp,$(G150_RESULTS)/6_final.v $(G150_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150/passed: $(EQUIV_DIR)/g150/inputs.hash
	rm -f $@
	$(G150_MAKE) equiv-netlist EQUIV_NETLIST=$(G150_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(G150_DIR)/synth/stages
	touch $@

# -----------------------------------------------------------------------------
# Release 2.1, the grade with its power recovered
# -----------------------------------------------------------------------------

# Release 2.0's RTL with the power patch on top of the ECO's, in a copy of
# its own with the grade's clocks, laid out in a flow variant of its own on
# the grade's floorplan scripts and constraints
LP_PATCHES  := eco/rtl.patch eco/bench.patch eco/power.patch
LP_ECO_DIR  := $(LP_DIR)/eco
LP_DESIGN   := $(LP_DIR)/design.json
LP_MAKE      = $(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) SDC=$(G150_SDC)
LP_SYNTH    := $(LP_DIR)/synth/$(TOP).v
LP_INPUTS   := $(FLOW_DIR)/inputs-$(LP_VARIANT)

.PHONY: g150lp-src g150lp-sim g150lp-synth g150lp-place g150lp-check-floorplan g150lp-early g150lp-equiv-place \
        g150lp-cts g150lp-route g150lp-eco g150lp-recover g150lp-final g150lp-equiv

g150lp-src: $(LP_DIR)/src.done

$(LP_DIR)/src.hash: FORCE
	$(call stamp,$(LP_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(LP_PATCHES))

$(LP_DIR)/src.done: $(LP_DIR)/src.hash
	rm -f $@
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(LP_ECO_DIR) ECO_PATCHES="$(LP_PATCHES)"
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [dict(port="core_clk", period_ns=6.667, target_ns=6.667), \
	                      dict(port="axi_clk", period_ns=13.333, target_ns=13.333)]; \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(LP_SRC)/design.json $(LP_DESIGN) $(G150_SDC)
	touch $@

$(LP_DESIGN): $(LP_DIR)/src.done ;

g150lp-sim: $(LP_DIR)/src.done
	$(LP_MAKE) sim SIM_DIR=$(LP_DIR)/sim

g150lp-synth: $(LP_DIR)/src.done
	$(LP_MAKE) synth SYNTH_DIR=$(LP_DIR)/synth

# The grade's flow settings, in the variant's own folders. The first global
# placement ended with its top 1% of routing demand at 1.02 of the placer's
# target and left 7 overflowing edges at the register file's read-back
# logic, where release 2.0 ended at 0.97 and routed clean. The placer aims
# at 0.95 instead.
LP_RUN = $(subst FLOW_VARIANT=$(G150_VARIANT),FLOW_VARIANT=$(LP_VARIANT),\
           $(subst $(G150_INPUTS),$(LP_INPUTS),$(G150_RUN))) \
         GLOBAL_PLACEMENT_ARGS="$(LP_PLACE_ARGS)"
LP_PLACE_ARGS := -routability_target_rc_metric 0.95

LP_COMMON := $(G150_COMMON)

g150lp-place: $(LP_STAMPS)/place.done

$(LP_STAMPS)/place.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_DIR)/synth/cells.txt $(LP_COMMON) $(PLACE_SCRIPTS),$(LP_PLACE_ARGS) $(TOOL_VERSIONS))

$(LP_STAMPS)/place.done: $(LP_STAMPS)/place.hash
	rm -f $@
	rm -rf $(LP_RESULTS) $(LP_REPORTS) $(LP_LOGS)
	mkdir -p $(LP_INPUTS)
	cp $(LP_SYNTH) $(LP_INPUTS)/$(TOP).v
	cp $(LP_DIR)/synth/cells.txt $(LP_INPUTS)/cells.txt
	$(call flow_run,$(LP_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150lp_place.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150lp_placed.log)
	$(PYTHON) scripts/check_route.py placed $(LP_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150lp-check-floorplan: $(LP_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(LP_RESULTS)/placed.def --config flow/config.mk

g150lp-early: $(LP_STAMPS)/place.done
	signoff run signoff/$(TOP)_150lp.toml --early $(LP_RESULTS)/placed.def

g150lp-equiv-place: $(EQUIV_DIR)/g150lp-place/passed

$(EQUIV_DIR)/g150lp-place/inputs.hash: $(LP_STAMPS)/place.done FORCE
	$(call stamp,$(LP_RESULTS)/placed.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp-place/passed: $(EQUIV_DIR)/g150lp-place/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

g150lp-cts: $(LP_STAMPS)/cts.done

$(LP_STAMPS)/cts.hash: $(LP_STAMPS)/place.done FORCE
	$(call stamp,$(LP_RESULTS)/3_place.odb $(LP_RESULTS)/3_place.sdc $(LP_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/cts.done: $(LP_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) do-cts,$(FLOW_DIR)/g150lp_cts.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150lp_cts_report.log)
	touch $@

g150lp-route: $(LP_STAMPS)/route.done

$(LP_STAMPS)/route.hash: $(LP_STAMPS)/cts.done FORCE
	$(call stamp,$(LP_RESULTS)/4_cts.odb $(LP_RESULTS)/4_cts.sdc $(LP_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/route.done: $(LP_STAMPS)/route.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) do-5_1_grt,$(FLOW_DIR)/g150lp_global_route.log)
	$(PYTHON) scripts/check_route.py global $(LP_REPORTS)/grt_summary.txt $(LP_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	$(call flow_run,$(LP_RUN) do-5_2_route,$(FLOW_DIR)/g150lp_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_2_route.log $(LP_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150lp_route_report.log)
	cp $(LP_RESULTS)/5_2_route.odb $(LP_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery: downsizing on the routed database, with a setup margin of
# 50 ps and the timing ECO's hold margin of 40 ps, leaving the east_ready and
# SRAM capture paths alone. The timing ECO follows on its result. The clock
# tree's buffers of sizes 16, 4 and 2 go one size down as well: counted from
# the SRAMs' exact access states, run C drew 34.38 mW, over the goal, where
# sign-off's duty product gave 28.43 mW (runs/g150lp.rst). Size 8 stays,
# since one size down took hold at the fast corner under the margin.
LP_RECOVERY := RECOVERY_PERCENT=100 RECOVERY_SETUP_MARGIN=0.05 RECOVERY_HOLD_MARGIN=0.04 \
               RECOVERY_CLOCK_SIZES="16 4 2"

g150lp-recover: $(LP_STAMPS)/recover.done

$(LP_STAMPS)/recover.hash: $(LP_STAMPS)/route.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route_detailed.odb $(LP_RESULTS)/route.spef $(LP_RESULTS)/5_1_grt.sdc \
	  $(LP_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(LP_RECOVERY) $(TOOL_VERSIONS))

$(LP_STAMPS)/recover.done: $(LP_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(LP_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(LP_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(LP_RECOVERY),$(FLOW_DIR)/g150lp_recover.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_3_power_recovery.log $(LP_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(FLOW_DIR)/g150lp_recover_report.log)
	touch $@

# The grade's timing ECO on the recovered database, which writes the
# database that finishing reads
g150lp-eco: $(LP_STAMPS)/eco.done

$(LP_STAMPS)/eco.hash: $(LP_STAMPS)/recover.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route_recovered.odb $(LP_RESULTS)/recover.spef $(LP_RESULTS)/5_1_grt.sdc \
	  $(LP_COMMON) $(G150_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/eco.done: $(LP_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(LP_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(LP_REPORTS),$(FLOW_DIR)/g150lp_eco.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_5_timing_eco.log $(LP_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150lp_eco_report.log)
	touch $@

# Finishing, as for the grade
LP_FINAL_DEF := $(LP_RESULTS)/6_final.def

g150lp-final: $(LP_STAMPS)/final.done

$(LP_STAMPS)/final.hash: $(LP_STAMPS)/eco.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route.odb $(LP_RESULTS)/5_1_grt.sdc $(LP_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(LP_STAMPS)/final.done: $(LP_STAMPS)/final.hash
	rm -f $@ $(LP_FINAL_DEF) $(LP_RESULTS)/6_final.gds
	$(call flow_run,$(LP_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150lp_final.log)
	$(call flow_run,$(LP_RUN) do-gds,$(FLOW_DIR)/g150lp_gds.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150lp_final_report.log)
	@test -s $(LP_FINAL_DEF) && test -s $(LP_RESULTS)/6_final.gds && test -s $(LP_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.1's RTL
g150lp-equiv: $(EQUIV_DIR)/g150lp/passed

$(EQUIV_DIR)/g150lp/inputs.hash: $(LP_STAMPS)/final.done FORCE
	$(call stamp,$(LP_RESULTS)/6_final.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp/passed: $(EQUIV_DIR)/g150lp/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

# Activity of the sustained test on release 2.1's synthesized netlist, over
# sign-off's window: 0 to 161,142 ns, 24,172 core cycles at 6.6665 ns
LP_ACTIVITY_DIR    := $(LP_DIR)/activity
LP_ACTIVITY        := $(LP_ACTIVITY_DIR)/activity.saif
LP_ACTIVITY_END_NS := 161142

.PHONY: g150lp-activity g150lp-power

g150lp-activity: $(LP_ACTIVITY)

$(LP_ACTIVITY_DIR)/inputs.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_SRC)/tb/$(BENCH_TOP).sv $(call data_files,$(LP_SRC)/tests/cases) \
	  $(SRAM_MODELS) $(CELL_MODELS) tools/activity.sh,$(LP_ACTIVITY_END_NS) $(SIMULATOR_VERSION))

$(LP_ACTIVITY): $(LP_ACTIVITY_DIR)/inputs.hash
	rm -f $@
	ACTIVITY_BENCH="$(LP_SRC)/tb/$(BENCH_TOP).sv" ACTIVITY_MODELS="$(SRAM_MODELS) $(CELL_MODELS)" \
	ACTIVITY_ARGUMENTS="+test=sustained +cases=$(LP_SRC)/tests/cases +period_ns=6.6665" \
	ACTIVITY_END_NS=$(LP_ACTIVITY_END_NS) ACTIVITY_THREADS=$(FLOW_THREADS) $(ACTIVITY) $(LP_SYNTH) $(LP_ACTIVITY_DIR)

# The router's power estimate on the typical corner, beside the slow one,
# whose library the SDC names for the input drivers. It is an estimate at
# placement, global route, recovery and the final layout; sign-off's figure
# is the one of record.
POWER_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_LIBS    := $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(MACROS),$(POWER_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
LP_POWER_RUN   = $(LP_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                 POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                 POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(LP_REPORTS) \
                 RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

# lp_power(name, database, SDC, SPEF or empty)
define lp_power
	$(call flow_run,$(LP_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(LP_RESULTS)/$(4)) POWER_NAME=$(1),$(FLOW_DIR)/g150lp_power_$(1).log)
endef

g150lp-power: $(LP_STAMPS)/power.done

$(LP_STAMPS)/power.hash: $(LP_STAMPS)/final.done $(LP_ACTIVITY) FORCE
	$(call stamp,$(LP_ACTIVITY) $(LP_RESULTS)/3_place.odb $(LP_RESULTS)/5_1_grt.odb $(LP_RESULTS)/5_2_route_recovered.odb \
	  $(LP_RESULTS)/6_final.odb flow/power_estimate.tcl flow/corner_rc.tcl scripts/power_table.py,$(TOOL_VERSIONS))

$(LP_STAMPS)/power.done: $(LP_STAMPS)/power.hash
	rm -f $@
	$(call lp_power,place,3_place.odb,3_place.sdc,)
	$(call lp_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call lp_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call lp_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call lp_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(LP_REPORTS)/place_power_instances.tsv grt=$(LP_REPORTS)/grt_power_instances.tsv \
	  routed=$(LP_REPORTS)/routed_power_instances.tsv recovered=$(LP_REPORTS)/recovered_power_instances.tsv \
	  final=$(LP_REPORTS)/final_power_instances.tsv | tee $(LP_REPORTS)/power_groups.txt
	touch $@

# Paths that the power patch touches, for the run record: the new gates'
# enables, the interpolator's add loops with their clock arrivals, A_REN and
# A_MEN of each macro at both corners and the ten worst setup endpoints, on
# the final layout with the flow's corner parasitics
.PHONY: g150lp-paths

g150lp-paths: $(LP_STAMPS)/final.done
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_paths.tcl RUN_LOG_NAME_STEM=6_4_power_paths \
	  PATHS_DB=6_final.odb PATHS_SDC=6_final.sdc PATHS_SPEF=$(CURDIR)/$(LP_RESULTS)/6_final.spef \
	  PATHS_REPORT=$(CURDIR)/$(LP_REPORTS)/power_paths.txt,$(FLOW_DIR)/g150lp_paths.log)
	cat $(LP_REPORTS)/power_paths.txt

# The routed layout for its run record, drawn as the README picture
LP_PICTURE := $(LP_DIR)/g150lp_layout.png

.PHONY: g150lp-picture

g150lp-picture: $(LP_STAMPS)/final.done
	$(PYTHON) scripts/readme_picture.py --def $(LP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(LP_PICTURE)
	cp $(LP_PICTURE) doc/images/g150lp_layout.png

# -----------------------------------------------------------------------------
# Release 2.2, the low-power grade's clock tree and port margin
# -----------------------------------------------------------------------------

# Release 2.1's RTL and netlist, laid out again in a flow variant of its own
# on the grade's floorplan scripts. The flow reads xte_150_repair.sdc, which
# repairs the east_ready paths against a longer budget, and builds the clock
# tree to the plan (XTE design plan, section 14).
LP2_INPUTS   := $(FLOW_DIR)/inputs-$(LP2_VARIANT)
LP2_SDC      := constraints/$(TOP)_150_repair.sdc

# Clock tree: clusters of 8 for the Liberty fanout limit, buffers alone, so
# that a gated branch takes one cell where an inverter pair stood, a skew
# bound of 60 ps, and a slew of 120 ps at the registers at the slow corner,
# which lets the builder size the tree's cells down in its own build
LP2_TREE_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
LP2_TREE_SKEW  := 0.06
LP2_TREE_SLEW  := 0.12
LP2_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
               -buf_list {$(LP2_TREE_CELLS)} $(if $(CTS_SKEW_OPTION),$(CTS_SKEW_OPTION) $(LP2_TREE_SKEW)) \
               $(if $(CTS_SLEW_OPTION),$(CTS_SLEW_OPTION) $(LP2_TREE_SLEW))

LP2_RUN = $(subst FLOW_VARIANT=$(LP_VARIANT),FLOW_VARIANT=$(LP2_VARIANT),$(subst $(LP_INPUTS),$(LP2_INPUTS),\
            $(subst SDC_FILE=$(CURDIR)/$(G150_SDC),SDC_FILE=$(CURDIR)/$(LP2_SDC),$(LP_RUN)))) \
          CTS_ARGS="$(LP2_CTS_ARGS)" POST_CTS_TCL=$(CURDIR)/flow/post_cts_east.tcl EAST_SKEW_CELL=$(LP2_EAST_SKEW_CELL)

# The registers that east_ready's paths end at are clocked one buffer later
# than the tree gives them (XTE design plan, section 14)
LP2_EAST_SKEW_CELL := sg13g2_buf_2

LP2_COMMON := $(LP_COMMON) $(LP2_SDC)

.PHONY: g150lp2-place g150lp2-check-floorplan g150lp2-early g150lp2-equiv-place g150lp2-cts g150lp2-route \
        g150lp2-recover g150lp2-eco g150lp2-final g150lp2-equiv

g150lp2-place: $(LP2_STAMPS)/place.done

$(LP2_STAMPS)/place.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_DIR)/synth/cells.txt $(LP2_COMMON) $(PLACE_SCRIPTS),\
	  $(LP_PLACE_ARGS) $(TOOL_VERSIONS))

$(LP2_STAMPS)/place.done: $(LP2_STAMPS)/place.hash
	rm -f $@
	rm -rf $(LP2_RESULTS) $(LP2_REPORTS) $(LP2_LOGS)
	mkdir -p $(LP2_INPUTS)
	cp $(LP_SYNTH) $(LP2_INPUTS)/$(TOP).v
	cp $(LP_DIR)/synth/cells.txt $(LP2_INPUTS)/cells.txt
	$(call flow_run,$(LP2_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150lp2_place.log)
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150lp2_placed.log)
	$(PYTHON) scripts/check_route.py placed $(LP2_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150lp2-check-floorplan: $(LP2_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(LP2_RESULTS)/placed.def --config flow/config.mk

g150lp2-early: $(LP2_STAMPS)/place.done
	signoff run signoff/$(TOP)_150lp2.toml --early $(LP2_RESULTS)/placed.def

g150lp2-equiv-place: $(EQUIV_DIR)/g150lp2-place/passed

$(EQUIV_DIR)/g150lp2-place/inputs.hash: $(LP2_STAMPS)/place.done FORCE
	$(call stamp,$(LP2_RESULTS)/placed.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp2-place/passed: $(EQUIV_DIR)/g150lp2-place/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP2_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

g150lp2-cts: $(LP2_STAMPS)/cts.done

$(LP2_STAMPS)/cts.hash: $(LP2_STAMPS)/place.done FORCE
	$(call stamp,$(LP2_RESULTS)/3_place.odb $(LP2_RESULTS)/3_place.sdc $(LP2_COMMON) $(CTS_SCRIPTS) \
	  flow/post_cts_east.tcl,$(LP2_CTS_ARGS) $(LP2_EAST_SKEW_CELL) $(TOOL_VERSIONS))

$(LP2_STAMPS)/cts.done: $(LP2_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(LP2_RUN) do-cts,$(FLOW_DIR)/g150lp2_cts.log)
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150lp2_cts_report.log)
	touch $@

g150lp2-route: $(LP2_STAMPS)/route.done

$(LP2_STAMPS)/grt.hash: $(LP2_STAMPS)/cts.done FORCE
	$(call stamp,$(LP2_RESULTS)/4_cts.odb $(LP2_RESULTS)/4_cts.sdc $(LP2_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(LP2_STAMPS)/grt.done: $(LP2_STAMPS)/grt.hash
	rm -f $@
	$(call flow_run,$(LP2_RUN) do-5_1_grt,$(FLOW_DIR)/g150lp2_global_route.log)
	$(PYTHON) scripts/check_route.py global $(LP2_REPORTS)/grt_summary.txt $(LP2_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	touch $@

$(LP2_STAMPS)/route.done: $(LP2_STAMPS)/grt.done
	rm -f $@
	$(call flow_run,$(LP2_RUN) do-5_2_route,$(FLOW_DIR)/g150lp2_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(LP2_LOGS)/5_2_route.log $(LP2_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150lp2_route_report.log)
	cp $(LP2_RESULTS)/5_2_route.odb $(LP2_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery keeps 70 ps of setup in the router's timer, the sign-off
# floor of 50 ps plus the 18 ps by which the router read register paths high
# in release 2.0, leaves the east_ready and SRAM capture paths alone, and
# keeps the tree as built
LP2_RECOVERY := RECOVERY_PERCENT=100 RECOVERY_SETUP_MARGIN=0.07 RECOVERY_HOLD_MARGIN=0.04

g150lp2-recover: $(LP2_STAMPS)/recover.done

$(LP2_STAMPS)/recover.hash: $(LP2_STAMPS)/route.done FORCE
	$(call stamp,$(LP2_RESULTS)/5_2_route_detailed.odb $(LP2_RESULTS)/route.spef $(LP2_RESULTS)/5_1_grt.sdc \
	  $(LP2_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(LP2_RECOVERY) $(TOOL_VERSIONS))

$(LP2_STAMPS)/recover.done: $(LP2_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(LP2_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(LP2_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(LP2_RECOVERY),$(FLOW_DIR)/g150lp2_recover.log)
	$(PYTHON) scripts/check_route.py detail $(LP2_LOGS)/5_3_power_recovery.log $(LP2_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(FLOW_DIR)/g150lp2_recover_report.log)
	touch $@

# The timing ECO keeps the same 70 ps of setup
LP2_ECO := ECO_SETUP_MARGIN=0.07

g150lp2-eco: $(LP2_STAMPS)/eco.done

$(LP2_STAMPS)/eco.hash: $(LP2_STAMPS)/recover.done FORCE
	$(call stamp,$(LP2_RESULTS)/5_2_route_recovered.odb $(LP2_RESULTS)/recover.spef $(LP2_RESULTS)/5_1_grt.sdc \
	  $(LP2_COMMON) $(G150_ECO_SCRIPTS),$(LP2_ECO) $(TOOL_VERSIONS))

$(LP2_STAMPS)/eco.done: $(LP2_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(LP2_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(LP2_REPORTS) $(LP2_ECO),$(FLOW_DIR)/g150lp2_eco.log)
	$(PYTHON) scripts/check_route.py detail $(LP2_LOGS)/5_5_timing_eco.log $(LP2_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150lp2_eco_report.log)
	touch $@

LP2_FINAL_DEF := $(LP2_RESULTS)/6_final.def

g150lp2-final: $(LP2_STAMPS)/final.done

$(LP2_STAMPS)/final.hash: $(LP2_STAMPS)/eco.done FORCE
	$(call stamp,$(LP2_RESULTS)/5_2_route.odb $(LP2_RESULTS)/5_1_grt.sdc $(LP2_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(LP2_STAMPS)/final.done: $(LP2_STAMPS)/final.hash
	rm -f $@ $(LP2_FINAL_DEF) $(LP2_RESULTS)/6_final.gds
	$(call flow_run,$(LP2_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150lp2_final.log)
	$(call flow_run,$(LP2_RUN) do-gds,$(FLOW_DIR)/g150lp2_gds.log)
	$(call flow_run,$(LP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150lp2_final_report.log)
	@test -s $(LP2_FINAL_DEF) && test -s $(LP2_RESULTS)/6_final.gds && test -s $(LP2_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.1's RTL
g150lp2-equiv: $(EQUIV_DIR)/g150lp2/passed

$(EQUIV_DIR)/g150lp2/inputs.hash: $(LP2_STAMPS)/final.done FORCE
	$(call stamp,$(LP2_RESULTS)/6_final.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp2/passed: $(EQUIV_DIR)/g150lp2/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP2_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

# The router's power estimate by stage, on release 2.1's activity, for the
# run record (sign-off's figure is the one of record)
LP2_POWER_RUN = $(LP2_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(LP2_REPORTS) \
                RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

# lp2_power(name, database, SDC, SPEF or empty)
define lp2_power
	$(call flow_run,$(LP2_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(LP2_RESULTS)/$(4)) POWER_NAME=$(1),$(FLOW_DIR)/g150lp2_power_$(1).log)
endef

.PHONY: g150lp2-power g150lp2-picture

g150lp2-power: $(LP2_STAMPS)/final.done $(LP_ACTIVITY)
	$(call lp2_power,place,3_place.odb,3_place.sdc,)
	$(call lp2_power,cts,4_cts.odb,4_cts.sdc,)
	$(call lp2_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call lp2_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call lp2_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call lp2_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(LP2_REPORTS)/place_power_instances.tsv \
	  cts=$(LP2_REPORTS)/cts_power_instances.tsv grt=$(LP2_REPORTS)/grt_power_instances.tsv \
	  routed=$(LP2_REPORTS)/routed_power_instances.tsv recovered=$(LP2_REPORTS)/recovered_power_instances.tsv \
	  final=$(LP2_REPORTS)/final_power_instances.tsv | tee $(LP2_REPORTS)/power_groups.txt

LP2_PICTURE := $(LP2_DIR)/g150lp2_layout.png

g150lp2-picture: $(LP2_STAMPS)/final.done
	@mkdir -p $(LP2_DIR)
	$(PYTHON) scripts/readme_picture.py --def $(LP2_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(LP2_PICTURE)
	cp $(LP2_PICTURE) doc/images/g150lp2_layout.png

# -----------------------------------------------------------------------------
# Release 2.3, spare cells in the low-power grade's base layers
# -----------------------------------------------------------------------------

# Release 2.2's netlist with spare cell sets added after global placement
# and before the scan stitch, on release 2.2's floorplan, tree, skew
# buffers, repair budget and margins (XTE design plan, section 15)
SP_INPUTS   := $(FLOW_DIR)/inputs-$(SP_VARIANT)

# Each set holds two scan flops behind their own clock gate and reset
# buffer, the logic below, and the tie cells of its inputs. The sets are
# spread so that every site lies within the reach of a whole set, and keep
# clear of east_ready's cone by the clearance.
SP_FLOPS      := 2
SP_LOGIC      := nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 1 aoi21 sg13g2_a21oi_1 1 aoi22 sg13g2_a22oi_1 1 \
                 oai21 sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 inv sg13g2_inv_1 2 \
                 buffer sg13g2_buf_4 2
SP_REACH_UM   := 200
SP_CLEARANCE  := 20
SP_CONE_CHECK_UM := 10
SP_SETTINGS    = SPARE_SCRIPT=$(CURDIR)/flow/spares.tcl SPARE_FLOPS=$(SP_FLOPS) SPARE_LOGIC="$(SP_LOGIC)" \
                 SPARE_REACH_UM=$(SP_REACH_UM) SPARE_CONE_CLEARANCE_UM=$(SP_CLEARANCE) PYTHON=$(PYTHON)

SP_RUN = $(subst FLOW_VARIANT=$(LP2_VARIANT),FLOW_VARIANT=$(SP_VARIANT),$(subst $(LP2_INPUTS),$(SP_INPUTS),\
           $(subst POST_CTS_TCL=$(CURDIR)/flow/post_cts_east.tcl,POST_CTS_TCL=$(CURDIR)/flow/post_cts_spares.tcl,\
           $(LP2_RUN)))) $(SP_SETTINGS)

SP_COMMON := $(LP2_COMMON) flow/spares.tcl scripts/spare_sites.py flow/post_cts_spares.tcl

.PHONY: g150sp-place g150sp-check-floorplan g150sp-early g150sp-equiv-place g150sp-cts g150sp-route \
        g150sp-recover g150sp-eco g150sp-final g150sp-equiv

g150sp-place: $(SP_STAMPS)/place.done

$(SP_STAMPS)/place.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_DIR)/synth/cells.txt $(SP_COMMON) $(PLACE_SCRIPTS),\
	  $(LP_PLACE_ARGS) $(SP_SETTINGS) $(TOOL_VERSIONS))

$(SP_STAMPS)/place.done: $(SP_STAMPS)/place.hash
	rm -f $@
	rm -rf $(SP_RESULTS) $(SP_REPORTS) $(SP_LOGS)
	mkdir -p $(SP_INPUTS)
	cp $(LP_SYNTH) $(SP_INPUTS)/$(TOP).v
	cp $(LP_DIR)/synth/cells.txt $(SP_INPUTS)/cells.txt
	$(call flow_run,$(SP_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150sp_place.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150sp_placed.log)
	$(PYTHON) scripts/check_route.py placed $(SP_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150sp-check-floorplan: $(SP_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(SP_RESULTS)/placed.def --config flow/config.mk

g150sp-early: $(SP_STAMPS)/place.done
	signoff run signoff/$(TOP)_150sp.toml --early $(SP_RESULTS)/placed.def

g150sp-equiv-place: $(EQUIV_DIR)/g150sp-place/passed

$(EQUIV_DIR)/g150sp-place/inputs.hash: $(SP_STAMPS)/place.done FORCE
	$(call stamp,$(SP_RESULTS)/placed.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp-place/passed: $(EQUIV_DIR)/g150sp-place/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(SP_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

g150sp-cts: $(SP_STAMPS)/cts.done

$(SP_STAMPS)/cts.hash: $(SP_STAMPS)/place.done FORCE
	$(call stamp,$(SP_RESULTS)/3_place.odb $(SP_RESULTS)/3_place.sdc $(SP_COMMON) $(CTS_SCRIPTS) \
	  flow/post_cts_east.tcl,$(LP2_CTS_ARGS) $(LP2_EAST_SKEW_CELL) $(TOOL_VERSIONS))

$(SP_STAMPS)/cts.done: $(SP_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) do-cts,$(FLOW_DIR)/g150sp_cts.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150sp_cts_report.log)
	touch $@

g150sp-route: $(SP_STAMPS)/route.done

$(SP_STAMPS)/grt.hash: $(SP_STAMPS)/cts.done FORCE
	$(call stamp,$(SP_RESULTS)/4_cts.odb $(SP_RESULTS)/4_cts.sdc $(SP_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(SP_STAMPS)/grt.done: $(SP_STAMPS)/grt.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) do-5_1_grt,$(FLOW_DIR)/g150sp_global_route.log)
	$(PYTHON) scripts/check_route.py global $(SP_REPORTS)/grt_summary.txt $(SP_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	touch $@

$(SP_STAMPS)/route.done: $(SP_STAMPS)/grt.done
	rm -f $@
	$(call flow_run,$(SP_RUN) do-5_2_route,$(FLOW_DIR)/g150sp_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_2_route.log $(SP_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150sp_route_report.log)
	cp $(SP_RESULTS)/5_2_route.odb $(SP_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery keeps 70 ps of setup in the router's timer, the sign-off
# floor of 50 ps plus the 18 ps by which the router read register paths high
# in release 2.0, leaves the east_ready and SRAM capture paths alone, and
# keeps the tree as built
SP_RECOVERY := $(LP2_RECOVERY)

g150sp-recover: $(SP_STAMPS)/recover.done

$(SP_STAMPS)/recover.hash: $(SP_STAMPS)/route.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route_detailed.odb $(SP_RESULTS)/route.spef $(SP_RESULTS)/5_1_grt.sdc \
	  $(SP_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(SP_RECOVERY) $(TOOL_VERSIONS))

$(SP_STAMPS)/recover.done: $(SP_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(SP_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(SP_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(SP_RECOVERY),$(FLOW_DIR)/g150sp_recover.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_3_power_recovery.log $(SP_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(FLOW_DIR)/g150sp_recover_report.log)
	touch $@

# The timing ECO keeps the same 70 ps of setup
SP_ECO := $(LP2_ECO)

g150sp-eco: $(SP_STAMPS)/eco.done

$(SP_STAMPS)/eco.hash: $(SP_STAMPS)/recover.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route_recovered.odb $(SP_RESULTS)/recover.spef $(SP_RESULTS)/5_1_grt.sdc \
	  $(SP_COMMON) $(G150_ECO_SCRIPTS),$(SP_ECO) $(TOOL_VERSIONS))

$(SP_STAMPS)/eco.done: $(SP_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(SP_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(SP_REPORTS) $(SP_ECO),$(FLOW_DIR)/g150sp_eco.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_5_timing_eco.log $(SP_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150sp_eco_report.log)
	touch $@

SP_FINAL_DEF := $(SP_RESULTS)/6_final.def

g150sp-final: $(SP_STAMPS)/final.done

$(SP_STAMPS)/final.hash: $(SP_STAMPS)/eco.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route.odb $(SP_RESULTS)/5_1_grt.sdc $(SP_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(SP_STAMPS)/final.done: $(SP_STAMPS)/final.hash
	rm -f $@ $(SP_FINAL_DEF) $(SP_RESULTS)/6_final.gds
	$(call flow_run,$(SP_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150sp_final.log)
	$(call flow_run,$(SP_RUN) do-gds,$(FLOW_DIR)/g150sp_gds.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150sp_final_report.log)
	@test -s $(SP_FINAL_DEF) && test -s $(SP_RESULTS)/6_final.gds && test -s $(SP_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.1's RTL
g150sp-equiv: $(EQUIV_DIR)/g150sp/passed

$(EQUIV_DIR)/g150sp/inputs.hash: $(SP_STAMPS)/final.done FORCE
	$(call stamp,$(SP_RESULTS)/6_final.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp/passed: $(EQUIV_DIR)/g150sp/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(SP_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

# The router's power estimate by stage, on release 2.1's activity, for the
# run record (sign-off's figure is the one of record)
SP_POWER_RUN = $(SP_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(SP_REPORTS) \
                RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

# sp_power(name, database, SDC, SPEF or empty)
define sp_power
	$(call flow_run,$(SP_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(SP_RESULTS)/$(4)) POWER_NAME=$(1),$(FLOW_DIR)/g150sp_power_$(1).log)
endef

.PHONY: g150sp-power g150sp-picture

g150sp-power: $(SP_STAMPS)/final.done $(LP_ACTIVITY)
	$(call sp_power,place,3_place.odb,3_place.sdc,)
	$(call sp_power,cts,4_cts.odb,4_cts.sdc,)
	$(call sp_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call sp_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call sp_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call sp_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(SP_REPORTS)/place_power_instances.tsv \
	  cts=$(SP_REPORTS)/cts_power_instances.tsv grt=$(SP_REPORTS)/grt_power_instances.tsv \
	  routed=$(SP_REPORTS)/routed_power_instances.tsv recovered=$(SP_REPORTS)/recovered_power_instances.tsv \
	  final=$(SP_REPORTS)/final_power_instances.tsv | tee $(SP_REPORTS)/power_groups.txt

SP_PICTURE := $(SP_DIR)/g150sp_layout.png

g150sp-picture: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/readme_picture.py --def $(SP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(SP_PICTURE)
	cp $(SP_PICTURE) doc/images/g150sp_layout.png

# Release 2.3's routed layout with every spare cell marked and each set
# numbered at its centre. Its copy in doc/images is committed.
SP_SPARE_PICTURE := $(SP_DIR)/g150sp_spares.png

.PHONY: g150sp-spare-picture

g150sp-spare-picture: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/spare_picture.py --def $(SP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'spare_*' --centres $(SP_RESULTS)/spare_centres.txt \
	  --expect $$(( 20 * $$(wc -l < $(SP_RESULTS)/spare_centres.txt) )) --out $(SP_SPARE_PICTURE)
	cp $(SP_SPARE_PICTURE) doc/images/g150sp_spares.png

# -----------------------------------------------------------------------------
# Release 2.3, metal-only trial
# -----------------------------------------------------------------------------

# One spare set of release 2.3's final layout reconnected on the signal
# metals: a spare buffer into a net with slack, and the set's clock gate
# enable and second flop's D on register outputs. Only the nets whose pins
# change are routed again, around every other net's wiring held as it was.
# The trial is not released. Its scripts are the metal-only flow of the next
# fix (XTE design plan, section 15.7).
TRIAL_DIR     := build/g150sp-trial
TRIAL_VARIANT := g150sp-trial

# Slack is the worst of both corners from the release's own extraction.
# Fill within the margin of the changed nets' cells is shown to the router.
TRIAL_SETTINGS := TRIAL_START=$(CURDIR)/$(SP_RESULTS) TRIAL_DIR=$(CURDIR)/$(TRIAL_DIR) TRIAL_REACH_UM=150 \
                  TRIAL_SETUP_NS=1.0 TRIAL_HOLD_NS=0.3 TRIAL_PIN_HOLD_NS=0.15 TRIAL_EAST_CLEARANCE_UM=100 \
                  TRIAL_FILL_MARGIN_UM=60
TRIAL_RUN = $(subst FLOW_VARIANT=$(SP_VARIANT),FLOW_VARIANT=$(TRIAL_VARIANT),$(SP_RUN)) \
              RESULTS_DIR=$(CURDIR)/$(TRIAL_DIR) LOG_DIR=$(CURDIR)/$(TRIAL_DIR)/logs \
              REPORTS_DIR=$(CURDIR)/$(TRIAL_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(TRIAL_DIR)/objects \
              $(TRIAL_SETTINGS)
TRIAL_SCRIPTS := flow/trial_edit.tcl flow/trial_route.tcl flow/trial_report.tcl scripts/check_held_nets.py

.PHONY: g150sp-trial g150sp-trial-check-fail g150sp-trial-signoff

g150sp-trial: $(TRIAL_DIR)/trial.done

$(TRIAL_DIR)/trial.hash: $(SP_STAMPS)/final.done FORCE
	$(call stamp,$(SP_FINAL_DEF) $(SP_RESULTS)/6_final.sdc $(SP_RESULTS)/final_slow.spef \
	  $(SP_RESULTS)/final_fast.spef $(SP_RESULTS)/spare_centres.txt $(SP_COMMON) $(TRIAL_SCRIPTS),\
	  $(TRIAL_SETTINGS) $(TOOL_VERSIONS))

$(TRIAL_DIR)/trial.done: $(TRIAL_DIR)/trial.hash
	rm -f $@ $(TRIAL_DIR)/6_final.def $(TRIAL_DIR)/6_final.gds $(TRIAL_DIR)/6_final.v
	mkdir -p $(TRIAL_DIR)/logs
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_edit.tcl RUN_LOG_NAME_STEM=trial_edit,\
	  $(TRIAL_DIR)/trial_edit.log)
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_route,\
	  $(TRIAL_DIR)/trial_route.log)
	$(call flow_run,$(TRIAL_RUN) do-gds,$(TRIAL_DIR)/trial_gds.log)
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=trial_report,\
	  $(TRIAL_DIR)/trial_report.log)
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/6_final.def --lef $(KIT_LEFS) \
	  | tee $(TRIAL_DIR)/held_nets.txt
	@test -s $(TRIAL_DIR)/6_final.def && test -s $(TRIAL_DIR)/6_final.gds && test -s $(TRIAL_DIR)/6_final.v
	touch $@

# The held-net check on a copy of the trial DEF with one held wire moved,
# which must fail
g150sp-trial-check-fail: $(TRIAL_DIR)/trial.done
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/6_final.def --lef $(KIT_LEFS) \
	  --write-spoiled $(TRIAL_DIR)/spoiled.def
	if $(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/spoiled.def --lef $(KIT_LEFS); then \
	  echo "held-net check passed a moved held wire"; exit 1; fi

# The trial's whole sign-off, with its [frozen] table on release 2.3's
# final layout, and the east_ready margin on its timing. It stands outside
# make signoff, since the trial is not released.
g150sp-trial-signoff: g150sp-trial g150sp-trial-check-fail g150lp-src
	@status=0; \
	signoff run signoff/$(TOP)_150sp_trial.toml $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp_trial $(LP2_PORT_MARGIN) \
	  --work $(TRIAL_DIR)/port_margin | tee $(TRIAL_DIR)/port_margin.txt || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Release 2.4, ECO 2 in the metal layers of release 2.3
# -----------------------------------------------------------------------------

# The change between its fixed source nets (eco/eco2_change.sv) is
# synthesized onto the spare kinds and mapped onto the sets of
# eco/eco2_map.toml as pin moves. The edit list is committed as
# eco/eco2_edit_list.txt, and make regenerates it from release 2.3's final
# netlist and stops when the two differ. The metal-only stage applies it to
# a copy of release 2.3's final layout and routes only the nets whose pins
# moved, around every other net's wiring, with the trial's scripts. The
# router keeps only its wire spacing from the fill that it sees, so the fill
# shapes closer than the kit's filler spacing to a rerouted wire are taken
# out of the DEF before the GDS is written.
ECO2_CHANGE_DIR := $(ECO2_BASE)/change
ECO2_CHANGE     := $(ECO2_CHANGE_DIR)/eco2_change.v
ECO2_MAP        := eco/eco2_map.toml
ECO2_EDIT_DIR   := $(ECO2_BASE)/edit
ECO2_EDIT_LIST  := eco/eco2_edit_list.txt
ECO2_KINDS      := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1 \
                   sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_4
ECO2_EDIT_ARGS   = --netlist $(SP_RESULTS)/6_final.v --def $(SP_FINAL_DEF) --liberty $(CELL_LIBERTY) \
                   --map $(ECO2_MAP) --change $(ECO2_CHANGE)

.PHONY: g150eco2-change g150eco2-edit-list g150eco2-edit-list-update g150eco2-edit-list-fail \
        g150eco2-estimate g150eco2-layout

g150eco2-change: $(ECO2_CHANGE)

$(ECO2_CHANGE): eco/eco2_change.sv tools/synth_change.tcl
	@mkdir -p $(ECO2_CHANGE_DIR)
	CHANGE_RTL=$(CURDIR)/eco/eco2_change.sv CHANGE_TOP=eco2_change CHANGE_KINDS="$(ECO2_KINDS)" \
	  CHANGE_DIR=$(CURDIR)/$(ECO2_CHANGE_DIR) $(SYNTHESIZE_CHANGE) > $(ECO2_CHANGE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_CHANGE_DIR)/synth.log; exit 1; }
	cat $(ECO2_CHANGE_DIR)/cell_usage.txt

g150eco2-edit-list: $(ECO2_EDIT_DIR)/edit.done

$(ECO2_EDIT_DIR)/edit.done: $(SP_STAMPS)/final.done $(ECO2_CHANGE) $(ECO2_MAP) $(ECO2_EDIT_LIST) \
                            scripts/eco2_edit_list.py scripts/eco_patch.py
	@mkdir -p $(ECO2_EDIT_DIR)
	$(PYTHON) scripts/eco2_edit_list.py $(ECO2_EDIT_ARGS) --out $(ECO2_EDIT_DIR)/eco2_edit_list.txt \
	  --report $(ECO2_EDIT_DIR)/report.txt
	@diff -u $(ECO2_EDIT_LIST) $(ECO2_EDIT_DIR)/eco2_edit_list.txt \
	  || { echo "eco2: $(ECO2_EDIT_LIST) differs from the list made now (make g150eco2-edit-list-update)"; exit 1; }
	touch $@

# Release 2.3's final netlist with the edit list applied, for the checks
# that need no layout
ECO2_EDITED := $(ECO2_EDIT_DIR)/edited.v

.PHONY: g150eco2-edited

g150eco2-edited: $(ECO2_EDITED)

$(ECO2_EDITED): $(ECO2_EDIT_DIR)/edit.done scripts/apply_edit_list.py
	$(PYTHON) scripts/apply_edit_list.py $(SP_RESULTS)/6_final.v $(ECO2_EDIT_LIST) --out $@

g150eco2-edit-list-update: $(SP_STAMPS)/final.done $(ECO2_CHANGE)
	@mkdir -p $(ECO2_EDIT_DIR)
	$(PYTHON) scripts/eco2_edit_list.py $(ECO2_EDIT_ARGS) --out $(ECO2_EDIT_LIST) \
	  --report $(ECO2_EDIT_DIR)/report.txt

# The checks of the edit list on a list with a doubly driven net and on one
# with an undriven net, each of which must fail
g150eco2-edit-list-fail: $(SP_STAMPS)/final.done $(ECO2_CHANGE)
	@mkdir -p $(ECO2_EDIT_DIR)
	@for spoil in double-driver undriven; do \
	  if $(PYTHON) scripts/eco2_edit_list.py $(ECO2_EDIT_ARGS) --spoil $$spoil \
	       --out $(ECO2_EDIT_DIR)/spoiled.txt --report $(ECO2_EDIT_DIR)/spoiled.rpt > $(ECO2_EDIT_DIR)/$$spoil.log; then \
	    echo "FAIL  the edit-list check passed a list with a $$spoil fault"; exit 1; fi; \
	  echo "PASS  $$spoil: $$(tail -1 $(ECO2_EDIT_DIR)/$$spoil.log)"; \
	done

# Candidate sets for the estimate: register set / read-back set / ID set
ECO2_CANDIDATES := 31/25/30 31/18/30 31/24/30 25/25/30 31/25/23
ECO2_ESTIMATE_DIR := $(ECO2_BASE)/estimate
ECO2_RUN_BASE = $(subst FLOW_VARIANT=$(SP_VARIANT),FLOW_VARIANT=g150eco2,$(SP_RUN)) \
                  TRIAL_START=$(CURDIR)/$(SP_RESULTS) ECO2_START=$(CURDIR)/$(SP_RESULTS)


g150eco2-estimate: $(SP_STAMPS)/final.done $(ECO2_CHANGE)
	@mkdir -p $(ECO2_ESTIMATE_DIR)
	@for triple in $(ECO2_CANDIDATES); do \
	  set -- $$(echo $$triple | tr / ' '); label=sets_$$1_$$2_$$3; \
	  $(PYTHON) scripts/eco2_edit_list.py $(ECO2_EDIT_ARGS) --set register=$$1 --set read=$$2 --set id=$$3 \
	    --out $(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label.txt --report $(ECO2_ESTIMATE_DIR)/$$label.rpt \
	    > $(ECO2_ESTIMATE_DIR)/$$label.log || { tail -1 $(ECO2_ESTIMATE_DIR)/$$label.log \
	    | tee $(ECO2_ESTIMATE_DIR)/$$label.unmapped; continue; }; \
	  echo "eco2: estimate of $$label"; \
	  timeout 1800 $(FLOW) $(ECO2_RUN_BASE) ECO2_ESTIMATE_DIR=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label \
	    ECO2_LISTS=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label.txt \
	    RESULTS_DIR=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label LOG_DIR=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label/logs \
	    REPORTS_DIR=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label/reports \
	    OBJECTS_DIR=$(CURDIR)/$(ECO2_ESTIMATE_DIR)/$$label/objects \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco2_estimate.tcl RUN_LOG_NAME_STEM=estimate \
	    > $(ECO2_ESTIMATE_DIR)/$$label.flow.log 2>&1 || { tail -20 $(ECO2_ESTIMATE_DIR)/$$label.flow.log; exit 1; }; \
	done
	$(PYTHON) scripts/eco2_estimate_table.py $(ECO2_ESTIMATE_DIR) | tee $(ECO2_ESTIMATE_DIR)/table.txt

# Metal-only stage on a copy of release 2.3's final layout
ECO2_VARIANT := g150eco2
ECO2_RUN = $(subst FLOW_VARIANT=$(SP_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(SP_RUN)) \
             RESULTS_DIR=$(CURDIR)/$(ECO2_LAYOUT) LOG_DIR=$(CURDIR)/$(ECO2_LAYOUT)/logs \
             REPORTS_DIR=$(CURDIR)/$(ECO2_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(ECO2_LAYOUT)/objects \
             TRIAL_START=$(CURDIR)/$(SP_RESULTS) TRIAL_DIR=$(CURDIR)/$(ECO2_LAYOUT) TRIAL_FILL_MARGIN_UM=60 \
             ECO2_EDIT_LIST=$(CURDIR)/$(ECO2_EDIT_LIST)
ECO2_SCRIPTS := flow/eco2_edit.tcl flow/trial_route.tcl flow/trial_report.tcl flow/eco2_database.tcl \
                scripts/trim_fill.py scripts/check_held_nets.py
ECO2_FINAL_DEF := $(ECO2_LAYOUT)/6_final.def

g150eco2-layout: $(ECO2_LAYOUT)/layout.done

$(ECO2_LAYOUT)/layout.hash: $(ECO2_EDIT_DIR)/edit.done FORCE
	$(call stamp,$(SP_FINAL_DEF) $(SP_RESULTS)/6_final.sdc $(ECO2_EDIT_LIST) $(SP_COMMON) $(ECO2_SCRIPTS),\
	  $(TOOL_VERSIONS))

$(ECO2_LAYOUT)/layout.done: $(ECO2_LAYOUT)/layout.hash
	rm -f $@ $(ECO2_LAYOUT)/6_final.def $(ECO2_LAYOUT)/6_final.gds $(ECO2_LAYOUT)/6_final.v
	mkdir -p $(ECO2_LAYOUT)/logs
	$(call flow_run,$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco2_edit,\
	  $(ECO2_LAYOUT)/eco2_edit.log)
	$(call flow_run,$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=eco2_route,\
	  $(ECO2_LAYOUT)/eco2_route.log)
	$(PYTHON) scripts/trim_fill.py $(ECO2_FINAL_DEF) --nets $(ECO2_LAYOUT)/changed_nets.txt --lef $(KIT_LEFS) \
	  --out $(ECO2_LAYOUT)/trimmed.def | tee $(ECO2_LAYOUT)/trim_fill.txt
	mv $(ECO2_LAYOUT)/trimmed.def $(ECO2_FINAL_DEF)
	$(call flow_run,$(ECO2_RUN) do-gds,$(ECO2_LAYOUT)/eco2_gds.log)
	$(call flow_run,$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=eco2_report,\
	  $(ECO2_LAYOUT)/eco2_report.log)
	$(call flow_run,$(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco2_database,\
	  $(ECO2_LAYOUT)/eco2_database.log)
	cp $(ECO2_LAYOUT)/final.spef $(ECO2_LAYOUT)/6_final.spef
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(ECO2_FINAL_DEF) --lef $(KIT_LEFS) \
	  | tee $(ECO2_LAYOUT)/held_nets.txt
	@test -s $(ECO2_FINAL_DEF) && test -s $(ECO2_LAYOUT)/6_final.gds && test -s $(ECO2_LAYOUT)/6_final.v \
	  && test -s $(ECO2_LAYOUT)/6_final.odb
	touch $@

# The part of release 2.4's layout that ECO 2 changed, with the cells of its
# edit list marked and the sets numbered. Its copy in doc/images is committed.
ECO2_PICTURE := $(ECO2_BASE)/g150eco2_used.png

.PHONY: g150eco2-picture

g150eco2-picture: $(ECO2_LAYOUT)/layout.done
	$(PYTHON) scripts/spare_picture.py --def $(ECO2_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark $$(awk '!/^#/ && $$1 != "cell" { print $$1 }' $(ECO2_EDIT_LIST) | sort -u) \
	  --expect $$(awk '!/^#/ && $$1 != "cell" { print $$1 }' $(ECO2_EDIT_LIST) | sort -u | wc -l) \
	  --centres $(SP_RESULTS)/spare_centres.txt --window 640 420 1460 900 --out $(ECO2_PICTURE)
	cp $(ECO2_PICTURE) doc/images/g150eco2_used.png

# Equivalence of the ECO'd final netlist with release 2.4's RTL, in two
# steps. Release 2.4's synthesized netlist is proved equal to its RTL, with
# synthesis's hints, and the routed netlist equal to that netlist. A routed
# netlist against the RTL in one step left 25 points of the interpolator's
# multipliers undecided after an hour, which the synthesized netlist's
# structure settles. The spare flop that holds a new register takes that
# register's name from the synthesized netlist, in the checked copy only
# (the layout keeps the spare names). Release 2.3's final netlist, paired
# the same way, must be found to differ. The edit list applied to release
# 2.3's final netlist, without the layout, is checked as well.
ECO2_EQUIV      := $(EQUIV_DIR)/g150eco2
ECO2_EQUIV_RUN   = $(ECO2_MAKE) DESIGN_JSON=$(ECO2_DESIGN) equiv-netlist
ECO2_EQUIV_SYNTH = $(ECO2_EQUIV_RUN) RTL=$(CURDIR)/$(ECO2_DIR)/synth/$(TOP).v EQUIV_MODE=replace EQUIV_HINTS=

.PHONY: g150eco2-equiv g150eco2-equiv-synth g150eco2-equiv-edited g150eco2-equiv-fail

g150eco2-equiv-synth: $(ECO2_EQUIV)/synth/passed

$(ECO2_EQUIV)/synth/inputs.hash: g150eco2-synth FORCE
	$(call stamp,$(ECO2_DIR)/synth/$(TOP).v $(ECO2_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(ECO2_EQUIV)/synth/passed: $(ECO2_EQUIV)/synth/inputs.hash
	rm -f $@
	$(ECO2_EQUIV_RUN) EQUIV_NETLIST=$(ECO2_DIR)/synth/$(TOP).v EQUIV_OUT=$(@D)/run EQUIV_HINTS=$(ECO2_DIR)/synth/stages
	touch $@

g150eco2-equiv: $(ECO2_EQUIV)/final/passed

$(ECO2_EQUIV)/final/inputs.hash: $(ECO2_LAYOUT)/layout.done $(ECO2_EQUIV)/synth/passed FORCE
	$(call stamp,$(ECO2_LAYOUT)/6_final.v $(ECO2_EDIT_LIST) $(ECO2_DIR)/synth/$(TOP).v scripts/apply_edit_list.py \
	  tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(ECO2_EQUIV)/final/passed: $(ECO2_EQUIV)/final/inputs.hash
	rm -f $@
	$(PYTHON) scripts/apply_edit_list.py $(ECO2_LAYOUT)/6_final.v $(ECO2_EDIT_LIST) --rename-only \
	  --pair $(ECO2_DIR)/synth/$(TOP).v --out $(@D)/paired.v
	$(ECO2_EQUIV_SYNTH) EQUIV_NETLIST=$(@D)/paired.v EQUIV_OUT=$(@D)/run
	touch $@

g150eco2-equiv-edited: $(ECO2_EQUIV)/edited/passed

$(ECO2_EQUIV)/edited/inputs.hash: $(SP_STAMPS)/final.done $(ECO2_EQUIV)/synth/passed FORCE
	$(call stamp,$(SP_RESULTS)/6_final.v $(ECO2_EDIT_LIST) $(ECO2_DIR)/synth/$(TOP).v scripts/apply_edit_list.py \
	  tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(ECO2_EQUIV)/edited/passed: $(ECO2_EQUIV)/edited/inputs.hash
	rm -f $@
	$(PYTHON) scripts/apply_edit_list.py $(SP_RESULTS)/6_final.v $(ECO2_EDIT_LIST) \
	  --pair $(ECO2_DIR)/synth/$(TOP).v --out $(@D)/edited.v
	$(ECO2_EQUIV_SYNTH) EQUIV_NETLIST=$(@D)/edited.v EQUIV_OUT=$(@D)/run
	touch $@

# Only a found difference passes: an undecided proof does not
g150eco2-equiv-fail: $(SP_STAMPS)/final.done $(ECO2_EQUIV)/synth/passed
	@mkdir -p $(ECO2_EQUIV)/fail
	$(PYTHON) scripts/apply_edit_list.py $(SP_RESULTS)/6_final.v $(ECO2_EDIT_LIST) --rename-only \
	  --pair $(ECO2_DIR)/synth/$(TOP).v --out $(ECO2_EQUIV)/fail/release_2_3.v
	@status=0; $(ECO2_EQUIV_SYNTH) EQUIV_NETLIST=$(ECO2_EQUIV)/fail/release_2_3.v EQUIV_OUT=$(ECO2_EQUIV)/fail/run \
	  > $(ECO2_EQUIV)/fail/equiv.log 2>&1 || status=$$?; \
	verdict=$$(grep -h 'Verdict' $(ECO2_EQUIV)/fail/run/run.log | tail -1); \
	if [[ $$status = 0 ]] || ! grep -q 'NOT.EQUIVALENT\|NOT_EQUIVALENT\|not equivalent' <<< "$$verdict"; then \
	  echo "FAIL  release 2.3's final netlist against release 2.4: $$verdict"; exit 1; fi; \
	echo "PASS  release 2.3's final netlist differs from release 2.4's: $$verdict" | cut -c1-240


# Scan capture through the used set: every chain is loaded in test mode, one
# core_clk edge captures, and the spare flop that holds acc_irq_enable and
# u_regs.irq_level must unload what the loaded registers give.
# SCAN_CAPTURE_NETLIST can name the routed netlist instead. Release 2.3's
# final netlist, whose spare flop keeps its gate closed and its D low, must
# fail with a wrong captured value.
SCAN_CAPTURE_DIR     ?= $(ECO2_BASE)/scan-capture
SCAN_CAPTURE_NETLIST ?= $(ECO2_EDITED)
SCAN_CAPTURE_FLOPS   := --flop acc_irq_enable=spare_31_flop_1 --flop irq_level=u_regs.irq_level
SCAN_CAPTURE          = $(PYTHON) scripts/scan_capture.py --liberty $(CELL_LIBERTY) \
                          --models $(SRAM_MODELS) $(CELL_MODELS) --simulator '$(SIMULATE_NETLIST)' \
                          $(SCAN_CAPTURE_FLOPS)

.PHONY: g150eco2-scan-capture g150eco2-scan-capture-fail

g150eco2-scan-capture: $(SCAN_CAPTURE_DIR)/passed

$(SCAN_CAPTURE_DIR)/inputs.hash: $(SCAN_CAPTURE_NETLIST) FORCE
	$(call stamp,$(SCAN_CAPTURE_NETLIST) scripts/scan_capture.py scripts/scan_shift.py \
	  tests/scan/scan_capture_tb.sv $(CELL_LIBERTY) $(SRAM_MODELS) $(CELL_MODELS),\
	  $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_FLOPS) $(SIMULATE_NETLIST) $(SIMULATOR_VERSION))

$(SCAN_CAPTURE_DIR)/passed: $(SCAN_CAPTURE_DIR)/inputs.hash
	rm -f $@
	$(SCAN_CAPTURE) $(SCAN_CAPTURE_NETLIST) --work $(SCAN_CAPTURE_DIR) | tee $(SCAN_CAPTURE_DIR)/result.txt
	touch $@

g150eco2-scan-capture-fail: $(SP_STAMPS)/final.done
	@mkdir -p $(SCAN_CAPTURE_DIR)/fail
	@if $(SCAN_CAPTURE) $(SP_RESULTS)/6_final.v --work $(SCAN_CAPTURE_DIR)/fail \
	     > $(SCAN_CAPTURE_DIR)/fail/result.txt 2>&1; then \
	  echo "FAIL  release 2.3's final netlist passed the scan capture check"; exit 1; fi
	@grep -qE '  FAIL$$' $(SCAN_CAPTURE_DIR)/fail/result.txt \
	  || { tail -5 $(SCAN_CAPTURE_DIR)/fail/result.txt; echo "FAIL  the scan capture check did not run"; exit 1; }
	@echo "PASS  release 2.3's final netlist fails the scan capture check ($(SCAN_CAPTURE_DIR)/fail/result.txt)"

# -----------------------------------------------------------------------------
# Release 2.4, RTL and bench
# -----------------------------------------------------------------------------

# ECO 2 adds CTRL.acc_irq_enable (bit 17), which lets STATUS.acc_done raise
# irq_done, and the ID of release 2.4. Its RTL and model change is
# eco2.patch, its new tests eco2_bench.patch, both on top of release 2.3's
# patches in a copy of their own with the grade's clocks.
ECO2_DIR         := build/g150eco2
ECO2_RTL_PATCHES := $(LP_PATCHES) eco/eco2.patch
ECO2_PATCHES     := $(ECO2_RTL_PATCHES) eco/eco2_bench.patch
ECO2_SRC         := $(ECO2_DIR)/eco/src
ECO2_DESIGN      := $(ECO2_DIR)/design.json
ECO2_MAKE         = $(MAKE) --no-print-directory SDC=$(G150_SDC)

.PHONY: g150eco2-src g150eco2-sim g150eco2-synth g150eco2-tests-fail g150eco2-locked \
        g150eco2-gate-reset g150eco2-gate-reset-fail

# eco2_copy(folder, patches): the release files with the patches applied in
# folder/eco/src, and folder/design.json with the grade's clocks
define eco2_copy
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(1)/eco ECO_PATCHES="$(2)"
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [dict(port="core_clk", period_ns=6.667, target_ns=6.667), \
	                      dict(port="axi_clk", period_ns=13.333, target_ns=13.333)]; \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1)/eco/src/design.json $(1)/design.json $(G150_SDC)
endef

g150eco2-src: $(ECO2_DIR)/src.done

$(ECO2_DIR)/src.hash: FORCE
	$(call stamp,$(ECO2_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(ECO2_PATCHES))

$(ECO2_DIR)/src.done: $(ECO2_DIR)/src.hash
	rm -f $@
	$(call eco2_copy,$(ECO2_DIR),$(ECO2_PATCHES))
	touch $@

$(ECO2_DESIGN): $(ECO2_DIR)/src.done ;

g150eco2-sim: $(ECO2_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(ECO2_DESIGN) sim SIM_DIR=$(ECO2_DIR)/sim

g150eco2-synth: $(ECO2_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(ECO2_DESIGN) synth SYNTH_DIR=$(ECO2_DIR)/synth

# The new bench on release 2.3's RTL: every run that holds a new test fails
# with that test's own error, and every other run passes. The bench patch
# touches tb/ alone, so it applies without the RTL patch.
ECO2_OLD_DIR := $(ECO2_DIR)/tests-fail

define ECO2_NEW_FAILS
registers|ERROR ID of release 2.4
registers|ERROR CTRL bit 17, ones under strobes 0100
registers|ERROR CTRL bit 17, zeros under strobes 0001
core_reset|ERROR CTRL bit 17 before a core reset
window|ERROR acc irq: acc_done with CTRL bit 17 set
window|ERROR both irq sources: acc_done left
window|ERROR acc_done clear: before the clear
axi_reset|ERROR irq sources: CTRL bit 17 alone with acc_done set
axi_reset|ERROR irq sources: irq_done not high again after axi reset with CTRL bit 17
hazards|ERROR irq latency: irq_done did not rise on acc_done
hazards|ERROR CTRL bit 17 timing:
endef
export ECO2_NEW_FAILS

# eco2_judge(folder, table variable, release, strict): each row's run fails
# with its label, every other run passes, and all 12 runs are there. With
# strict set, every error of a listed run must also be one of its rows.
define eco2_judge
	@failed=0; table="$$$(2)"; \
	while IFS='|' read -r test label reason; do \
	  [[ -n $$test ]] || continue; \
	  log=$$(grep -l "^SUMMARY test=$$test " $(1)/sim/run*.log || true); \
	  if [[ -n $$log ]] && grep -q '^BENCH FAIL' $$log && grep -qF "$$label" $$log; \
	  then echo "PASS  $$test on $(3): $$label"; \
	  else echo "FAIL  $$test on $(3) lacks '$$label'"; failed=1; fi; \
	done <<< "$$table"; \
	for log in $(1)/sim/run*.log; do \
	  test=$$(sed -n 's/^SUMMARY test=\([a-z_]*\) .*/\1/p' $$log); \
	  labels=$$(sed -n "s/^$$test|\([^|]*\).*/\1/p" <<< "$$table"); \
	  if [[ -z $$labels ]]; then \
	    grep -q '^BENCH PASS' $$log || { echo "FAIL  $$log holds no listed failure and does not pass on $(3)"; failed=1; }; \
	  elif [[ -n "$(4)" ]]; then \
	    other=$$(grep -E '^\[cycle [0-9]+\] ERROR |^%Error|Assertion failed' $$log | sed 's/^\[cycle [0-9]*\] //' \
	             | grep -vF "$$labels" | head -1 || true); \
	    if [[ -n $$other ]]; then echo "FAIL  $$test on $(3) fails outside its rows: $$other"; failed=1; fi; \
	  fi; \
	done; \
	runs=$$(ls $(1)/sim/run*.log 2>/dev/null | wc -l); \
	if [[ $$runs != 12 ]]; then echo "FAIL  $$runs runs on $(3), not 12 ($(1)/sim.log)"; failed=1; fi; \
	test $$failed = 0
endef

g150eco2-tests-fail:
	@rm -rf $(ECO2_OLD_DIR) && mkdir -p $(ECO2_OLD_DIR)
	$(call eco2_copy,$(ECO2_OLD_DIR),$(LP_PATCHES) eco/eco2_bench.patch)
	@$(ECO2_MAKE) DESIGN_JSON=$(ECO2_OLD_DIR)/design.json sim SIM_DIR=$(ECO2_OLD_DIR)/sim \
	  > $(ECO2_OLD_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(ECO2_OLD_DIR),ECO2_NEW_FAILS,2.3)

# Release 2.3's bench, locked, on release 2.4's RTL. It may fail only where
# the ECO changes what it reads, as listed with the reason. The core_reset
# run stops at its next case load once it has an error, so its later
# sections do not run here.
ECO2_LOCKED_DIR := $(ECO2_DIR)/locked

define ECO2_LOCKED_FAILS
core_reset|ERROR first read after core reset|ID reads 0x5854_4502 from release 2.4
core_reset|ERROR after core reset: 000 reads 58544502, expected 58544501|ID of release 2.4
axi_reset|ERROR first read after axi reset|ID of release 2.4
registers|ERROR reset value: 000 reads 58544502, expected 58544501|ID of release 2.4
registers|ERROR ID after a write: 000 reads 58544502, expected 58544501|ID of release 2.4
registers|ERROR address bits 1:0 ignored: 001 reads 58544502, expected 58544501|ID of release 2.4
registers|ERROR address bits 1:0 ignored: 003 reads 58544502, expected 58544501|ID of release 2.4
registers|ERROR CTRL reserved bits: 004 reads 00037f0f, expected 00017f0f|all ones write bit 17, no longer reserved
registers|ERROR CTRL byte 2: 004 reads 00037f05, expected 00017f05|ones under byte 2 write bit 17
registers|ERROR CTRL byte 0: 004 reads 00037f0a, expected 00017f0a|bit 17 kept from the byte 2 write
registers|ERROR CTRL byte 3: 004 reads 00037f0a, expected 00017f0a|bit 17 kept from the byte 2 write
registers|ERROR after unmapped writes: 004 reads 00037f0a, configuration lost|the bench's CTRL mask drops bit 17
endef
export ECO2_LOCKED_FAILS

g150eco2-locked:
	@rm -rf $(ECO2_LOCKED_DIR) && mkdir -p $(ECO2_LOCKED_DIR)
	$(call eco2_copy,$(ECO2_LOCKED_DIR),$(ECO2_RTL_PATCHES))
	@$(ECO2_MAKE) DESIGN_JSON=$(ECO2_LOCKED_DIR)/design.json sim SIM_DIR=$(ECO2_LOCKED_DIR)/sim \
	  > $(ECO2_LOCKED_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(ECO2_LOCKED_DIR),ECO2_LOCKED_FAILS,2.4,strict)

# CTRL after reset on a netlist from random two-state starts in which the
# core reset synchronizer starts low, so that core_reset_n has no
# falling edge and only clocked flops see the reset. A start with the
# synchronizer high is reported and not judged. ECO2_GATE_NETLIST can name
# the routed netlist.
ECO2_GATE_NETLIST ?= $(ECO2_DIR)/synth/$(TOP).v
ECO2_GATE_DIR     := $(ECO2_DIR)/gate-reset
ECO2_GATE_NEEDS   := $(ECO2_DIR)/src.done $(if $(filter $(ECO2_DIR)/synth/%,$(ECO2_GATE_NETLIST)),g150eco2-synth)
ECO2_GATE_RUN      = $(PYTHON) scripts/gate_reset.py --liberty $(CELL_LIBERTY) --models $(SRAM_MODELS) $(CELL_MODELS) \
                       --testbench $(ECO2_SRC)/tb/xte_gate_reset_tb.sv --simulator '$(SIMULATE_NETLIST_RANDOM)' \
                       --starts 4 --tries 16

g150eco2-gate-reset: $(ECO2_GATE_NEEDS)
	@rm -rf $(ECO2_GATE_DIR) && mkdir -p $(ECO2_GATE_DIR)
	$(ECO2_GATE_RUN) $(ECO2_GATE_NETLIST) --work $(ECO2_GATE_DIR) | tee $(ECO2_GATE_DIR)/result.txt

# The same check on copies of the netlist whose acc_irq_enable flop is not
# reset from such a start: its reset tied high, or its clock taken from a
# gate that opens on no cycle of reset. Each must fail with bit 17 set.
g150eco2-gate-reset-fail: FAIL_DIR := $(ECO2_DIR)/gate-reset-fail
g150eco2-gate-reset-fail: $(ECO2_GATE_NEEDS)
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	@for kind in reset gate; do \
	  log=$(FAIL_DIR)/$$kind.log; \
	  if $(ECO2_GATE_RUN) $(ECO2_GATE_NETLIST) --work $(FAIL_DIR)/$$kind --break $$kind > $$log 2>&1; then \
	    echo "FAIL  gate-reset-$$kind: the check passed a bad netlist ($$log)"; exit 1; \
	  elif ! grep -qE 'FAIL, CTRL [0-9a-f]{3}[2367abef][0-9a-f]{4} after reset' $$log; then \
	    echo "FAIL  gate-reset-$$kind: the check failed, but not on bit 17 ($$log)"; exit 1; \
	  else echo "PASS  gate-reset-$$kind: the check failed on bit 17, as it must"; fi; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The ECO's configuration on the patched copy
signoff-ci-eco1: eco-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1

# The whole sign-off: every release's layout to GDS, the project's own
# floorplan, scan and reset checks on each routed design, each release's
# views and their check, every check of the sign-off command, and the own
# checks that read its results. Release 1.0's layout is built beside the
# grades' layouts, which run one after the other. The sign-off runs then
# follow one another in release order, while the own checks of the next
# release run beside them, and every sign-off run takes place even when one
# before it fails. build/signoff-status holds each part's exit status.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS    ?=
SIGNOFF_RELEASES := 1.0 1.1 2.0 2.1 2.2 2.3 2.4
SIGNOFF_STATUS   := build/signoff-status

# signoff_part(name, command): runs the command with its log, and records
# its exit status without stopping the run
define signoff_part
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S) (log $(SIGNOFF_STATUS)/$(1).log)"
	@status=0; $(2) > $(SIGNOFF_STATUS)/$(1).log 2>&1 || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1); \
	echo "signoff: $(1) ended $$(date -u +%H:%M:%S) with status $$status"; \
	if [[ $$status != 0 ]]; then tail -20 $(SIGNOFF_STATUS)/$(1).log; fi
endef

# pending_run(key, command): shell code that runs an own check whose miss
# stands in signoff/pending. A miss with its row there is reported as
# pending and passes; a pass with a row there fails, since the row must go.
pending_run = { check=0; $(2) || check=$$?; \
  if grep -q '^$(1) ' signoff/pending; then \
    if [[ $$check != 0 ]]; then echo "PENDING  $(1): $$(sed -n 's/^$(1)  *//p' signoff/pending | cut -c1-120)"; \
      mkdir -p $(SIGNOFF_STATUS) && touch $(SIGNOFF_STATUS)/pending-$(1); \
    else echo "FAIL  $(1) passes, but stands in signoff/pending"; false; fi; \
  else test $$check = 0; fi; }

signoff:
	@mkdir -p build && rm -rf $(SIGNOFF_STATUS)
	@echo "signoff: the layouts of release 1.0 and of the grades, side by side (log of 1.0 in build/signoff_final.log)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final > build/signoff_final.log 2>&1 & base=$$!; \
	grade=0; $(MAKE) --no-print-directory g150-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150lp-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150lp2-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150sp-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150eco2-layout || grade=$$?; \
	status=0; wait $$base || status=$$?; \
	if [[ $$status != 0 ]]; then tail -30 build/signoff_final.log; echo "signoff: make final failed"; fi; \
	echo "signoff: layouts built in $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 && test $$grade = 0
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 $(addprefix signoff-judge-,$(SIGNOFF_RELEASES)) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'; \
	failed=0; for part in $(foreach release,$(SIGNOFF_RELEASES),checks-$(release) judge-$(release)); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  printf 'signoff: %-12s %s\n' $$part $$result; test "$$result" = 0 || failed=1; done; \
	for pending in $(SIGNOFF_STATUS)/pending-*; do \
	  test -e $$pending && printf 'signoff: %-12s pending, in signoff/pending\n' $${pending##*/pending-}; done; \
	echo "signoff: own checks and sign-off runs took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# Two lanes: the own checks of each release one after the other, and the
# sign-off runs one after the other, each after its release's own checks
.PHONY: $(addprefix signoff-checks-,$(SIGNOFF_RELEASES)) $(addprefix signoff-judge-,$(SIGNOFF_RELEASES))

signoff-checks-1.0:
	$(call signoff_part,checks-1.0,$(MAKE) --no-print-directory base-checks)
signoff-checks-1.1: signoff-checks-1.0
	$(call signoff_part,checks-1.1,$(MAKE) --no-print-directory eco-checks)
signoff-checks-2.0: signoff-checks-1.1
	$(call signoff_part,checks-2.0,$(MAKE) --no-print-directory g150-checks)
signoff-checks-2.1: signoff-checks-2.0
	$(call signoff_part,checks-2.1,$(MAKE) --no-print-directory g150lp-checks)
signoff-checks-2.2: signoff-checks-2.1
	$(call signoff_part,checks-2.2,$(MAKE) --no-print-directory g150lp2-checks)
signoff-checks-2.3: signoff-checks-2.2
	$(call signoff_part,checks-2.3,$(MAKE) --no-print-directory g150sp-checks)
signoff-checks-2.4: signoff-checks-2.3
	$(call signoff_part,checks-2.4,$(MAKE) --no-print-directory g150eco2-checks)

signoff-judge-1.0: signoff-checks-1.0
	$(call signoff_part,judge-1.0,$(MAKE) --no-print-directory base-judge)
signoff-judge-1.1: signoff-checks-1.1 signoff-judge-1.0
	$(call signoff_part,judge-1.1,$(MAKE) --no-print-directory eco-judge)
signoff-judge-2.0: signoff-checks-2.0 signoff-judge-1.1
	$(call signoff_part,judge-2.0,$(MAKE) --no-print-directory g150-judge)
signoff-judge-2.1: signoff-checks-2.1 signoff-judge-2.0
	$(call signoff_part,judge-2.1,$(MAKE) --no-print-directory g150lp-judge)
signoff-judge-2.2: signoff-checks-2.2 signoff-judge-2.1
	$(call signoff_part,judge-2.2,$(MAKE) --no-print-directory g150lp2-judge)
signoff-judge-2.3: signoff-checks-2.3 signoff-judge-2.2
	$(call signoff_part,judge-2.3,$(MAKE) --no-print-directory g150sp-judge)
signoff-judge-2.4: signoff-checks-2.4 signoff-judge-2.3
	$(call signoff_part,judge-2.4,$(MAKE) --no-print-directory g150eco2-judge)

# Release 1.0: its own checks and its sign-off
.PHONY: base-checks base-judge

base-checks: final
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=1.0

base-judge:
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

# ECO 1 after release 1.0: its layout, the same own checks on it, the new
# tests on the 1.0 RTL, the 1.1 views, and the sign-off of its configuration
.PHONY: eco-signoff eco-checks eco-judge eco-tests-fail

eco-signoff: eco-checks
	$(MAKE) eco-judge

eco-checks: eco-layout
	$(PYTHON) scripts/check_floorplan.py $(ECO_RESULTS)/6_final.def --config flow/config.mk
	$(PYTHON) scripts/outline.py $(ECO_RESULTS)/6_final.def
	$(MAKE) reset-xcheck RESET_NETLIST=$(ECO_RESULTS)/6_final.v RESET_DIR=$(ECO_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) eco-tests-fail
	$(MAKE) handoff view-check view-check-fail clock-figures

eco-judge:
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS)

# The 150 MHz grade: its layout, the same own checks on it, its views and
# the sign-off of its configuration
.PHONY: g150-signoff g150-checks g150-judge signoff-ci-g150 g150lp-signoff g150lp-checks g150lp-judge \
        signoff-ci-g150lp signoff-ci-g150eco2

g150-signoff: g150-checks
	$(MAKE) g150-judge

g150-checks: g150-final g150-src
	$(PYTHON) scripts/check_floorplan.py $(G150_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(G150_FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(G150_RESULTS)/6_final.v RESET_DIR=$(G150_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(G150_RESULTS)/6_final.v SCAN_DIR=$(G150_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.0

g150-judge:
	signoff run signoff/$(TOP)_150.toml $(SIGNOFF_FLAGS)

# Release 2.1: its layout, the same own checks on it, its views and the
# sign-off of its configuration with the power goal
g150lp-signoff: g150lp-checks
	$(MAKE) g150lp-judge

g150lp-checks: g150lp-final g150lp-src
	$(PYTHON) scripts/check_floorplan.py $(LP_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(LP_FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(LP_RESULTS)/6_final.v RESET_DIR=$(LP_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_RESULTS)/6_final.v SCAN_DIR=$(LP_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.1

g150lp-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150lp.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150lp-macro-power || status=1; \
	exit $$status

# Release 2.2: its layout, the same own checks on it, its views and their
# timing against sign-off's, the sign-off of its configuration with the
# power and setup goals, the east_ready margin and the power goal counted
# with the SRAMs' exact states
.PHONY: g150lp2-signoff g150lp2-checks g150lp2-judge

g150lp2-signoff: g150lp2-checks
	$(MAKE) g150lp2-judge

g150lp2-checks: g150lp2-final g150lp-src
	$(PYTHON) scripts/check_floorplan.py $(LP2_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(LP2_FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(LP2_RESULTS)/6_final.v RESET_DIR=$(LP2_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(LP2_RESULTS)/6_final.v SCAN_DIR=$(LP2_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.2

g150lp2-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150lp2.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150lp2-port-margin || status=1; \
	$(MAKE) g150lp2-macro-power || status=1; \
	$(MAKE) g150lp2-checks-fail || status=1; \
	exit $$status

# Release 2.3: its layout, the same own checks on it, the spare sets'
# counts, reach and fanouts, its views and their timing against sign-off's,
# the sign-off of its configuration, the east_ready margin and the power
# goal counted with the SRAMs' exact states
.PHONY: g150sp-signoff g150sp-checks g150sp-judge

g150sp-signoff: g150sp-checks
	$(MAKE) g150sp-judge

g150sp-checks: g150sp-final g150lp-src
	$(PYTHON) scripts/check_floorplan.py $(SP_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(SP_FINAL_DEF)
	$(MAKE) g150sp-spares g150sp-checks-fail
	$(MAKE) reset-xcheck RESET_NETLIST=$(SP_RESULTS)/6_final.v RESET_DIR=$(SP_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(SP_RESULTS)/6_final.v SCAN_DIR=$(SP_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.3

g150sp-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150sp.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150sp-port-margin || status=1; \
	$(call pending_run,g150sp-macro-power,$(MAKE) g150sp-macro-power) || status=1; \
	exit $$status

# Release 2.4: its own checks and its sign-off
ECO2_USED_SETS = $(shell $(PYTHON) -c 'import tomllib, sys; \
                   print(",".join(str(index) for index in tomllib.load(open(sys.argv[1], "rb"))["sets"].values()))' \
                   $(ECO2_MAP))

.PHONY: g150eco2-signoff g150eco2-checks g150eco2-judge g150eco2-spares g150eco2-held-fail \
        g150eco2-port-margin g150eco2-macro-power g150eco2-macro-power-rise

g150eco2-signoff: g150eco2-checks
	$(MAKE) g150eco2-judge

g150eco2-checks: g150eco2-layout g150eco2-src
	$(PYTHON) scripts/check_floorplan.py $(ECO2_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(ECO2_FINAL_DEF)
	$(MAKE) g150eco2-edit-list g150eco2-edit-list-fail g150eco2-held-fail g150eco2-spares
	$(MAKE) reset-xcheck RESET_NETLIST=$(ECO2_LAYOUT)/6_final.v RESET_DIR=$(ECO2_BASE)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_LAYOUT)/6_final.v SCAN_DIR=$(ECO2_BASE)/scan-layout
	$(MAKE) g150eco2-scan-capture SCAN_CAPTURE_NETLIST=$(ECO2_LAYOUT)/6_final.v \
	  SCAN_CAPTURE_DIR=$(ECO2_BASE)/scan-capture-layout
	$(MAKE) g150eco2-scan-capture-fail
	$(MAKE) g150eco2-gate-reset g150eco2-gate-reset-fail ECO2_GATE_NETLIST=$(ECO2_LAYOUT)/6_final.v
	$(MAKE) g150eco2-equiv g150eco2-equiv-fail
	$(MAKE) g150eco2-tests-fail g150eco2-locked
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.4

g150eco2-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150eco2-port-margin || status=1; \
	$(MAKE) g150eco2-macro-power-rise || status=1; \
	$(call pending_run,g150eco2-macro-power,$(MAKE) g150eco2-macro-power) || status=1; \
	exit $$status

# Spare sets after the fix: the used sets' inventory, and every check on
# the sets that the fix left untouched, whose reach is recorded
g150eco2-spares: $(ECO2_LAYOUT)/layout.done
	@mkdir -p $(ECO2_BASE)
	$(PYTHON) scripts/check_spares.py --def $(ECO2_FINAL_DEF) $(SP_SPARE_ARGS) --used $(ECO2_USED_SETS) \
	  --report $(ECO2_BASE)/spare_nets.txt --sets $$(wc -l < $(SP_RESULTS)/spare_centres.txt) \
	  | tee $(ECO2_BASE)/spares.txt

# The held-net check on a copy of the ECO's DEF with one held wire moved,
# which must fail
g150eco2-held-fail: $(ECO2_LAYOUT)/layout.done
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(ECO2_FINAL_DEF) --lef $(KIT_LEFS) \
	  --write-spoiled $(ECO2_LAYOUT)/spoiled.def > $(ECO2_LAYOUT)/spoiled.log
	if $(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(ECO2_LAYOUT)/spoiled.def --lef $(KIT_LEFS) \
	     > $(ECO2_LAYOUT)/spoiled_check.log; then \
	  echo "held-net check passed a moved held wire"; exit 1; fi
	@echo "PASS  the held-net check fails on a moved held wire: $$(grep -m1 FAIL $(ECO2_LAYOUT)/spoiled_check.log)"

g150eco2-port-margin:
	@mkdir -p $(ECO2_BASE)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150eco2 $(LP2_PORT_MARGIN) \
	  --work $(ECO2_BASE)/port_margin | tee $(ECO2_BASE)/port_margin.txt

# The SRAM count against the goal, which release 2.4 misses as release 2.3
# does, and against release 2.3's own count, which it may exceed by 10 uW
g150eco2-macro-power:
	@mkdir -p $(ECO2_BASE)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco2/power \
	  --activity build/signoff/$(TOP)_150eco2/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(ECO2_BASE)/macro_power.txt

g150eco2-macro-power-rise:
	@mkdir -p $(ECO2_BASE)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco2/power \
	  --activity build/signoff/$(TOP)_150eco2/activity/activity.tcl --a-ren enable-and-not-write \
	  --reference $(SP_DIR)/macro_power.txt --max-rise-uw 10 | tee $(ECO2_BASE)/macro_power_rise.txt

# The power goal counted with the SRAMs' exact clock states. Sign-off weights
# each state of A_MEN, A_WEN and A_REN by the product of the pins' duties,
# which counts few of the reads once A_REN follows the enable, so this own
# check holds the corrected total to the same goal.
LP_POWER_GOAL := 34.10

.PHONY: g150lp-macro-power

g150lp-macro-power:
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150lp/power \
	  --activity build/signoff/$(TOP)_150lp/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(LP_DIR)/macro_power.txt

# East_ready's margin in sign-off's timing, an own target of release 2.2
# that sign-off does not hold. Release 2.1's sign-off (+0.035 ns at the slow
# corner) must fail it.
LP2_PORT_MARGIN := --sdc $(G150_SDC) --port east_ready --min-ns 0.150 --mode func

.PHONY: g150lp2-port-margin g150lp2-checks-fail g150lp2-router-signoff

g150lp2-port-margin:
	@mkdir -p $(LP2_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150lp2 $(LP2_PORT_MARGIN) \
	  --work $(LP2_DIR)/port_margin | tee $(LP2_DIR)/port_margin.txt

g150lp2-checks-fail: FAIL_DIR := $(LP2_DIR)/checks-fail
g150lp2-checks-fail:
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,east-ready-2.1,$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150lp \
	  $(LP2_PORT_MARGIN) --work $(FAIL_DIR)/port_margin)
	@grep -q '^FAIL  slow_1p08V_125C: worst +0.0350 ns' $(FAIL_DIR)/east-ready-2.1.log \
	  || { echo "FAIL  east-ready-2.1: not the slow-corner failure at +0.0350 ns"; exit 1; }

# Router against sign-off at the ten worst setup endpoints, for the run
# record. The router's session works in a folder of its own, since reading
# the corner parasitics writes scaled copies beside them.
LP2_SLACK_FLOW    := $(LP2_DIR)/endpoint_slack/flow
LP2_SLACK_RESULTS := $(LP2_SLACK_FLOW)/results/ihp-sg13g2/$(TOP)/$(LP2_VARIANT)

g150lp2-router-signoff:
	@mkdir -p $(LP2_SLACK_RESULTS)
	for file in 6_final.odb 6_final.sdc final.spef; do \
	  ln -sfn $(CURDIR)/$(LP2_RESULTS)/$$file $(LP2_SLACK_RESULTS)/$$file; done
	$(call flow_run,$(LP2_RUN) WORK_HOME=$(CURDIR)/$(LP2_SLACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl \
	  RUN_LOG_NAME_STEM=endpoint_slack SLACK_DB=6_final.odb SLACK_SDC=6_final.sdc \
	  SLACK_SPEF=$(CURDIR)/$(LP2_SLACK_RESULTS)/final.spef SLACK_REPORT=$(CURDIR)/$(LP2_DIR)/endpoint_slack.tsv,\
	  $(LP2_DIR)/endpoint_slack.log)
	$(PYTHON) scripts/router_signoff.py --router $(LP2_DIR)/endpoint_slack.tsv --signoff build/signoff/$(TOP)_150lp2 \
	  --out $(LP2_DIR)/router_signoff.rst

.PHONY: g150lp2-macro-power

g150lp2-macro-power:
	@mkdir -p $(LP2_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150lp2/power \
	  --activity build/signoff/$(TOP)_150lp2/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(LP2_DIR)/macro_power.txt

# Release 2.3's own targets, as release 2.2's, on its own sign-off
.PHONY: g150sp-port-margin g150sp-macro-power g150sp-spares g150sp-spares-place g150sp-checks-fail \
        g150sp-router-signoff

g150sp-port-margin:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp $(LP2_PORT_MARGIN) \
	  --work $(SP_DIR)/port_margin | tee $(SP_DIR)/port_margin.txt

g150sp-macro-power:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150sp/power \
	  --activity build/signoff/$(TOP)_150sp/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(SP_DIR)/macro_power.txt

# Spare sets: the mix in every set, their share of the block's cells, the
# reach of every site, and the fanout of every spare clock and reset net
SP_MIX := sg13g2_sdfrbpq_1=$(SP_FLOPS),sg13g2_slgcp_1=1,sg13g2_buf_1=1,sg13g2_tielo=4,$(shell \
            printf '%s %s %s\n' $(SP_LOGIC) | awk '{print $$2 "=" $$3}' | sort | \
            awk -F= '{count[$$1] += $$2} END {for (name in count) {printf "%s%s=%d", sep, name, count[name]; sep = ","}}')
SP_SPARE_ARGS = --lefs $(KIT_LEFS) --mix $(SP_MIX) --reach-um $(SP_REACH_UM) --extent-um 25 --min-pct 1.0 \
                --max-pct 2.0 --cone-clearance-um $(SP_CONE_CHECK_UM)

g150sp-spares: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/check_spares.py --def $(SP_FINAL_DEF) $(SP_SPARE_ARGS) --report $(SP_DIR)/spare_nets.txt \
	  --sets $$(wc -l < $(SP_RESULTS)/spare_centres.txt) | tee $(SP_DIR)/spares.txt

# The same on the placement, before the tree builder has given the clock
# gates their leaf nets, for CI
g150sp-spares-place: $(SP_STAMPS)/place.done
	$(PYTHON) scripts/check_spares.py --def $(SP_RESULTS)/placed.def $(SP_SPARE_ARGS) --before-tree \
	  --sets $$(wc -l < $(SP_RESULTS)/spare_centres.txt)

# The spare check must fail on release 2.2's layout, which has no sets, and
# on release 2.3's with one set taken out
g150sp-checks-fail: FAIL_DIR := $(SP_DIR)/checks-fail
g150sp-checks-fail: $(SP_STAMPS)/final.done $(LP2_STAMPS)/final.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,spares-2.2,$(PYTHON) scripts/check_spares.py --def $(LP2_FINAL_DEF) $(SP_SPARE_ARGS))
	@grep -q '^FAIL  sets' $(FAIL_DIR)/spares-2.2.log \
	  || { echo "FAIL  spares-2.2: the check failed, but not on the sets"; exit 1; }
	$(PYTHON) scripts/drop_spare_set.py $(SP_FINAL_DEF) --set 20 --out $(FAIL_DIR)/dropped.def
	$(call expect_fail,spares-dropped,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/dropped.def $(SP_SPARE_ARGS))
	@grep -q '^FAIL  reach' $(FAIL_DIR)/spares-dropped.log \
	  || { echo "FAIL  spares-dropped: the check failed, but not on the reach"; exit 1; }

# Worst setup slack of each unit against the delay of a metal fix through a
# spare cell, on sign-off's parasitics at the slow corner (XTE design plan,
# section 15.5)
.PHONY: g150sp-unit-slack g150sp-unit-slack-fail

g150sp-unit-slack:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/unit_slack.py --signoff build/signoff/$(TOP)_150sp --sdc $(G150_SDC) --port east_ready \
	  --mode func --threads $(THREADS) --work $(SP_DIR)/unit_slack --out $(SP_DIR)/unit_slack.rst \
	  | tee $(SP_DIR)/unit_slack.txt

g150sp-unit-slack-fail: FAIL_DIR := build/unit-slack-fail
g150sp-unit-slack-fail:
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)/$(TOP)_150sp/parasitics
	@for folder in layout liberty timing; do \
	  ln -s $(CURDIR)/build/signoff/$(TOP)_150sp/$$folder $(FAIL_DIR)/$(TOP)_150sp/$$folder; done
	$(call expect_fail,no-parasitics,$(PYTHON) scripts/unit_slack.py --signoff $(FAIL_DIR)/$(TOP)_150sp \
	  --sdc $(G150_SDC) --threads $(THREADS) --work $(FAIL_DIR)/work --out $(FAIL_DIR)/unit_slack.rst)
	@grep -q '^FAIL  .*/slow_1p08V_125C.spef is missing' $(FAIL_DIR)/no-parasitics.log \
	  || { echo "FAIL  no-parasitics: not the missing-SPEF failure"; exit 1; }

SP_SLACK_FLOW    := $(SP_DIR)/endpoint_slack/flow
SP_SLACK_RESULTS := $(SP_SLACK_FLOW)/results/ihp-sg13g2/$(TOP)/$(SP_VARIANT)

g150sp-router-signoff:
	@mkdir -p $(SP_SLACK_RESULTS)
	for file in 6_final.odb 6_final.sdc final.spef; do \
	  ln -sfn $(CURDIR)/$(SP_RESULTS)/$$file $(SP_SLACK_RESULTS)/$$file; done
	$(call flow_run,$(SP_RUN) WORK_HOME=$(CURDIR)/$(SP_SLACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl \
	  RUN_LOG_NAME_STEM=endpoint_slack SLACK_DB=6_final.odb SLACK_SDC=6_final.sdc \
	  SLACK_SPEF=$(CURDIR)/$(SP_SLACK_RESULTS)/final.spef SLACK_REPORT=$(CURDIR)/$(SP_DIR)/endpoint_slack.tsv,\
	  $(SP_DIR)/endpoint_slack.log)
	$(PYTHON) scripts/router_signoff.py --router $(SP_DIR)/endpoint_slack.tsv --signoff build/signoff/$(TOP)_150sp \
	  --out $(SP_DIR)/router_signoff.rst

# The grade's design, lock and bench groups. Its RTL is release 1.1's, whose
# coverage and mutants signoff-ci-eco1 runs.
signoff-ci-g150: g150-src
	signoff run signoff/$(TOP)_150.toml --only lock,design,bench --out build/signoff-ci-g150

# Release 2.1's groups on its patched RTL, mutants and coverage included
signoff-ci-g150lp: g150lp-src
	signoff run signoff/$(TOP)_150lp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150lp

signoff-ci-g150eco2: g150eco2-src
	signoff run signoff/$(TOP)_150eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150eco2

# The ECO's bench on the release 1.0 RTL: the runs that hold its new tests
# fail with each test's own error, and every other run passes
ECO_OLD_DIR     := build/eco-tests-fail
ECO_OLD_PATCHES ?= eco/bench.patch

define ECO_NEW_FAILS
sustained|ERROR sustained: overflow after the case
window|ERROR overflow: before start_est
window|ERROR overflow: after a refused clear
window|ERROR overflow: after the job
core_reset|ERROR overflow before the resets
hazards|ERROR banks: overflow wrong
hazards|ERROR overflow race:
hazards|ERROR clear: overflow wrong
endef
export ECO_NEW_FAILS

eco-tests-fail:
	@rm -rf $(ECO_OLD_DIR) && mkdir -p $(ECO_OLD_DIR)
	@$(MAKE) --no-print-directory eco-sim ECO_DIR=$(ECO_OLD_DIR) ECO_PATCHES="$(ECO_OLD_PATCHES)" \
	  > $(ECO_OLD_DIR)/sim.log 2>&1 || true
	@failed=0; \
	while IFS='|' read -r test label; do \
	  log=$$(grep -l "^SUMMARY test=$$test " $(ECO_OLD_DIR)/sim/run*.log || true); \
	  if [[ -n $$log ]] && grep -q '^BENCH FAIL' $$log && grep -qF "$$label" $$log; \
	  then echo "PASS  $$test on 1.0: $$label"; \
	  else echo "FAIL  $$test on 1.0 lacks '$$label'"; failed=1; fi; \
	done <<< "$$ECO_NEW_FAILS"; \
	for log in $(ECO_OLD_DIR)/sim/run*.log; do \
	  test=$$(sed -n 's/^SUMMARY test=\([a-z_]*\) .*/\1/p' $$log); \
	  if ! grep -q "^$$test|" <<< "$$ECO_NEW_FAILS" && ! grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL  $$log holds no new test and does not pass on 1.0"; failed=1; fi; \
	done; \
	runs=$$(ls $(ECO_OLD_DIR)/sim/run*.log 2>/dev/null | wc -l); \
	if [[ $$runs != 12 ]]; then echo "FAIL  $$runs runs on 1.0, not 12 ($(ECO_OLD_DIR)/sim.log)"; failed=1; fi; \
	test $$failed = 0

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------

DOCS_FAIL_DIR := build/docs-check-fail

.PHONY: docs-check docs-check-fail

docs-check:
	$(PYTHON) scripts/check_docs.py

# A simple table whose first cell runs into the column margin
docs-check-fail: FAIL_DIR := $(DOCS_FAIL_DIR)
docs-check-fail:
	@rm -rf $(DOCS_FAIL_DIR) && mkdir -p $(DOCS_FAIL_DIR)
	printf '%s\n' 'Ports' '=====' '' '=====  =====' 'Name   Width' '=====  =====' 'clk_core   1' '=====  =====' \
	  > $(DOCS_FAIL_DIR)/margin.rst
	$(call expect_fail,table-margin,$(PYTHON) scripts/check_docs.py $(DOCS_FAIL_DIR)/margin.rst)
	@grep -q 'margin.rst:[0-9]*: ERROR Malformed table. Text in column margin' $(DOCS_FAIL_DIR)/table-margin.log \
	  || { echo "FAIL  table-margin: the check failed, but not on the table ($(DOCS_FAIL_DIR)/table-margin.log)"; exit 1; }

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Release 2.1's and release 2.3's flows run through placement, as release
# 1.0's does. Release 2.0's placement and its sign-off groups left CI to keep
# it near 20 minutes: release 2.1 places with the same floorplan scripts and
# constraints, and release 2.0's RTL is release 1.1's, whose groups
# signoff-ci-eco1 runs. Release 2.2's placement left CI for the same reason:
# release 2.3 places the same netlist with the same scripts and settings and
# adds the spare sets. Their RTL is release 2.1's, which release 2.4's RTL
# extends by ECO 2 alone, so CI runs the lock, design, bench, coverage and
# mutant groups on release 2.4's RTL in place of release 2.1's, with ECO 2's
# new tests on release 2.3's RTL and the locked bench on release 2.4's. The
# edit list and its equivalence need release 2.3's final netlist, which CI
# does not build, so they run in make signoff. With release 2.4's steps CI
# took 1,729 s on an unloaded machine, so three more left it: release 1.1's
# groups and ECO 1's tests on release 1.0's RTL, since release 2.4's RTL
# carries ECO 1 and make signoff runs both in release 1.1's checks, and
# release 2.1's placement, whose floorplan scripts and constraints release
# 2.3's placement runs as well.
CI_LP_STEPS  ?= g150lp-place g150lp-check-floorplan g150lp-early g150lp-equiv-place
CI_LP2_STEPS ?= g150lp2-place g150lp2-check-floorplan g150lp2-early g150lp2-equiv-place
CI_SP_STEPS  ?= g150sp-place g150sp-check-floorplan g150sp-spares-place g150sp-early g150sp-equiv-place

CI_STEPS := signoff-ci signoff-ci-g150eco2 g150eco2-tests-fail g150eco2-locked lint docs-check docs-check-fail test-model cases-check sim-4state synth \
            reset-xcheck equiv $(CI_FLOW_STEPS) $(CI_SP_STEPS) checks-fail
CI_DIR   := build/ci

# Every step runs, in order, with its time. A later step that needs a failed
# one fails as well.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; : > $(CI_DIR)/steps.txt; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/steps.txt; \
	done; \
	echo "=== summary"; cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/result.txt; \
	test $$failed -eq 0

FORCE:
