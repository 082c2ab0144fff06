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
	@echo "make handoff           views of release 1.1 for the chip top (RELEASE=1.0, 1.2, 1.3, 2.0 to 2.7)"
	@echo "make view-check        hand-off views against the RTL ports and flat timing"
	@echo "make view-check-fail   the view check on a damaged LEF and model, which must fail"
	@echo "make reset-fall        fall of core_rst_n at its phase of axi_clk (RELEASE=1.2, 1.3, 2.6 or 2.7)"
	@echo "make reset-fall-fail   that check at a late phase and without clear arcs, which must fail"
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
	@echo "make g150sp2-final     release 2.5's layout, to GDS (SP2_TRY=name for a trial construction)"
	@echo "make g150sp2-tree      release 2.5's tree by clock, level and owner, against release 2.2's"
	@echo "make g150sp2-trace     release 2.3's tree against release 2.2's, with sign-off's power"
	@echo "make g150sp2-spares    release 2.5's spare check, with the gates apart from their sets"
	@echo "make g150sp2-signoff   release 2.5's own checks and its whole sign-off"
	@echo "make g150sp2-trial-signoff  the metal-only trial on release 2.5's layout and its sign-off"
	@echo "make eco3-src          release 1.2: ECO 3's patches on a copy of release 1.1's sources"
	@echo "make eco3-tests-fail   ECO 3's tests on release 1.1's RTL, which must fail"
	@echo "make eco3-layout       ECO 3 in the metal layers of release 1.1's layout, to GDS"
	@echo "make eco3-equiv        equivalence of release 1.2's routed netlist with its RTL"
	@echo "make eco3-signoff      release 1.2's own checks and its whole sign-off"
	@echo "make g150eco3-src      release 2.6: ECO 3's patches on a copy of release 2.5's sources"
	@echo "make g150eco3-tests-fail  ECO 3's tests on release 2.5's RTL, which must fail"
	@echo "make g150eco3-layout   ECO 3 in the metal layers of release 2.5's layout, to GDS"
	@echo "make g150eco3-equiv    equivalence of release 2.6's routed netlist with its RTL"
	@echo "make g150eco3-signoff  release 2.6's own checks and its whole sign-off"
	@echo "make eco4-src          release 1.3: ECO 4's patches on a copy of release 1.2's sources"
	@echo "make eco4-tests-fail   ECO 4's tests on release 1.2's RTL, which must fail"
	@echo "make eco4-layout       ECO 4 in the metal layers of release 1.2's layout, to GDS"
	@echo "make eco4-equiv        equivalence of release 1.3's routed netlist with its RTL"
	@echo "make eco4-signoff      release 1.3's own checks and its whole sign-off"
	@echo "make g150eco4-src      release 2.7: ECO 4's patches on a copy of release 2.6's sources"
	@echo "make g150eco4-tests-fail  ECO 4's tests on release 2.6's RTL, which must fail"
	@echo "make g150eco4-layout   ECO 4 in the metal layers of release 2.6's layout, to GDS"
	@echo "make g150eco4-equiv    equivalence of release 2.7's routed netlist with its RTL"
	@echo "make g150eco4-signoff  release 2.7's own checks and its whole sign-off"
	@echo "make signoff           full sign-off of releases 1.0 to 1.2 and 2.0 to 2.6"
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
# The new hash goes to a file of the shell's own, because parts of make
# signoff check the same stamps side by side.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

data_files = $(shell find $(1) -type f 2>/dev/null | sort)

# later_stamps_off(folder): a new placement takes the later stages' stamps
# in its folder with its results, since a stage whose inputs come out as
# before would otherwise be taken as built while its results are gone
later_stamps_off = find $(1) -maxdepth 1 -type f ! -name 'place.*' -delete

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

# Release 2.5, release 2.4's function laid out anew with its spares
# re-clocked. SP2_TRY names a trial construction, in a variant of its own.
SP2_DIR      := build/g150sp2
SP2_TRY      ?=
SP2_VARIANT  := g150sp2$(if $(SP2_TRY),-$(SP2_TRY))
SP2_RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/$(SP2_VARIANT)
SP2_REPORTS  := $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/$(SP2_VARIANT)
SP2_LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/$(SP2_VARIANT)
SP2_STAMPS   := $(FLOW_DIR)/stamps/$(SP2_VARIANT)

# Releases 1.2 and 2.6, ECO 3 in the metal layers of releases 1.1 and 2.5
R12_DIR      := build/eco3
R12_SRC      := $(R12_DIR)/eco/src
R12_DESIGN   := $(R12_SRC)/design.json
R12_LAYOUT   := $(R12_DIR)/layout
R26_DIR      := build/g150eco3
R26_SRC      := $(R26_DIR)/eco/src
R26_DESIGN   := $(R26_DIR)/design.json
R26_LAYOUT   := $(R26_DIR)/layout

# Releases 1.3 and 2.7, ECO 4 in the metal layers of releases 1.2 and 2.6
R13_DIR      := build/eco4
R13_SRC      := $(R13_DIR)/eco/src
R13_DESIGN   := $(R13_SRC)/design.json
R13_LAYOUT   := $(R13_DIR)/layout
R27_DIR      := build/g150eco4
R27_SRC      := $(R27_DIR)/eco/src
R27_DESIGN   := $(R27_DIR)/design.json
R27_LAYOUT   := $(R27_DIR)/layout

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

include mk/release_1_0.mk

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
	printf 'violation type: Vertical congestion\n  bbox = ( 5, 6 ) - ( 7, 8 ) on Layer -\n' >> $(FAIL_DIR)/route/congestion.rpt
	$(call expect_fail,route-congestion-allowed,$(PYTHON) scripts/check_route.py global \
	  $(FAIL_DIR)/route/grt_summary.txt $(FAIL_DIR)/route/grt.log --allowed-edges 1)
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
# same with spare cells, RELEASE=2.4 release 2.3 with ECO 2 in its metal
# layers, RELEASE=2.5 release 2.4's function laid out anew, RELEASE=1.2
# and RELEASE=2.6 releases 1.1 and 2.5 with ECO 3 in their metal layers, and
# RELEASE=1.3 and RELEASE=2.7 releases 1.2 and 2.6 with ECO 4 in theirs.
# Their folders then carry the release in their names.
RELEASE         ?= 1.1
RELEASE_BASE     = $(filter 1.0,$(RELEASE))
RELEASE_GRADE    = $(filter 2.0 2.1 2.2 2.3 2.4 2.5 2.6 2.7,$(RELEASE))
RELEASE_POWER    = $(filter 2.1 2.2 2.3 2.4 2.5 2.6 2.7,$(RELEASE))
RELEASE_TREE     = $(filter 2.2,$(RELEASE))
RELEASE_SPARE    = $(filter 2.3,$(RELEASE))
RELEASE_METAL    = $(filter 2.4,$(RELEASE))
RELEASE_LOGIC    = $(filter 2.5,$(RELEASE))
RELEASE_RESET_1  = $(filter 1.2,$(RELEASE))
RELEASE_RESET_2  = $(filter 2.6,$(RELEASE))
RELEASE_CORE_1   = $(filter 1.3,$(RELEASE))
RELEASE_CORE_2   = $(filter 2.7,$(RELEASE))
RELEASE_SUFFIX   = $(if $(filter 1.1,$(RELEASE)),,-$(RELEASE))
RELEASE_RESULTS  = $(strip $(if $(RELEASE_CORE_1),$(R13_LAYOUT),$(if $(RELEASE_CORE_2),$(R27_LAYOUT),$(if $(RELEASE_RESET_1),$(R12_LAYOUT),$(if $(RELEASE_RESET_2),$(R26_LAYOUT),$(if $(RELEASE_LOGIC),$(SP2_RESULTS),$(if $(RELEASE_METAL),$(ECO2_LAYOUT),\
                     $(if $(RELEASE_BASE),$(FLOW_RESULTS),$(if $(RELEASE_SPARE),$(SP_RESULTS),\
                     $(if $(RELEASE_TREE),$(LP2_RESULTS),$(if $(RELEASE_POWER),$(LP_RESULTS),\
                     $(if $(RELEASE_GRADE),$(G150_RESULTS),$(ECO_RESULTS)))))))))))))
RELEASE_STAMP    = $(strip $(if $(RELEASE_CORE_1),$(R13_LAYOUT)/layout.done,$(if $(RELEASE_CORE_2),$(R27_LAYOUT)/layout.done,\
                     $(if $(RELEASE_RESET_1),$(R12_LAYOUT)/layout.done,\
                     $(if $(RELEASE_RESET_2),$(R26_LAYOUT)/layout.done,$(if $(RELEASE_LOGIC),$(SP2_STAMPS)/final.done,$(if $(RELEASE_METAL),$(ECO2_LAYOUT)/layout.done,\
                     $(if $(RELEASE_BASE),$(FLOW_STAMPS)/final.done,$(if $(RELEASE_SPARE),$(SP_STAMPS)/final.done,\
                     $(if $(RELEASE_TREE),$(LP2_STAMPS)/final.done,$(if $(RELEASE_POWER),$(LP_STAMPS)/final.done,\
                     $(if $(RELEASE_GRADE),$(G150_STAMPS)/final.done,$(FLOW_STAMPS)/eco1.done))))))))))))
RELEASE_DEF      = $(RELEASE_RESULTS)/6_final.def
RELEASE_SDC      = $(if $(RELEASE_GRADE),$(G150_SDC),$(SDC))
RELEASE_DESIGN   = $(if $(RELEASE_CORE_1),$(R13_DESIGN),$(if $(RELEASE_CORE_2),$(R27_DESIGN),$(if $(RELEASE_RESET_1),$(R12_DESIGN),$(if $(RELEASE_RESET_2),$(R26_DESIGN),$(if $(RELEASE_LOGIC),$(SP2_DIR)/design.json,$(if $(RELEASE_METAL),$(ECO2_DESIGN),\
                     $(if $(RELEASE_POWER),$(LP_DIR)/design.json,$(if $(RELEASE_GRADE),$(G150_DIR)/design.json,design.json))))))))
RELEASE_SRC      = $(if $(RELEASE_CORE_1),$(R13_SRC),$(if $(RELEASE_CORE_2),$(R27_SRC),$(if $(RELEASE_RESET_1),$(R12_SRC),$(if $(RELEASE_RESET_2),$(R26_SRC),$(if $(RELEASE_LOGIC),$(SP2_DIR)/eco/src,$(if $(RELEASE_METAL),$(ECO2_SRC),\
                     $(if $(RELEASE_POWER),$(LP_SRC),$(ECO_SRC))))))))
RELEASE_RTL      = $(if $(RELEASE_BASE),$(RTL),$(addprefix $(RELEASE_SRC)/,$(filter-out $(ECO_SRC)/%,$(RTL))) \
                     $(filter $(ECO_SRC)/%,$(RTL)))

ifeq ($(filter $(RELEASE),1.0 1.1 1.2 1.3 2.0 2.1 2.2 2.3 2.4 2.5 2.6 2.7),)
  $(error RELEASE is 1.0, 1.1, 1.2, 1.3, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5, 2.6 or 2.7, not '$(RELEASE)')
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

# Fall of core_rst_n in releases 1.2, 1.3, 2.6 and 2.7, which take it
# through the clear pins of u_core_seen to the AXI slave's ready outputs and
# registers. The fall is timed at its stated phase of axi_clk against the AXI
# output budget and the registers' setup and hold, on the views' netlist and
# parasitics, one corner a session. Releases 1.3 and 2.7 take it into the
# core through the data pin of its reset synchronizer, whose first stage is
# judged with the AXI side, and the stream outputs are judged from the
# chain's last stage, which launches the core's clear. In releases 1.2 and
# 2.6 the stream outputs fall through the core's reset tree straight from
# the pin; they are reported there and not judged.
RESET_FALL_DIR  = build/reset-fall$(RELEASE_SUFFIX)
RESET_FALL_SDC := constraints/$(TOP)_core_reset.sdc
RESET_FALL_CORE = $(RELEASE_CORE_1)$(RELEASE_CORE_2)
RESET_FALL_BASE = $(if $(RELEASE_CORE_1),1.2,$(if $(RELEASE_CORE_2),2.6))

# reset_fall_files(hand-off folder): the netlist and each corner's parasitics
reset_fall_files = --netlist $(1)/$(TOP)_timing.v \
  --corner slow $(1)/$(TOP)_$(HANDOFF_CORNER_slow).spef $(call corner_liberty,slow_1p08V_125C,slow_1p08V_125C) \
  --corner fast $(1)/$(TOP)_$(HANDOFF_CORNER_fast).spef $(call corner_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

RESET_FALL_OPTIONS = --timer '$(TIMER_SESSION)' --top $(TOP) --sdc $(RELEASE_SDC) \
  $(if $(RESET_FALL_CORE),--clocks axi_clk core_clk --core-chain 'u_core_reset.stages[1]' --note-outputs \
    --sync-stages 'u_core_reset.stages[0]' 'u_core_late.stages[0]' \
    $(if $(RELEASE_CORE_2),--fall-through east_valid=$(R27_EAST_GATE)/A))
RESET_FALL_ARGS = $(RESET_FALL_OPTIONS) $(call reset_fall_files,$(HANDOFF_DIR))

.PHONY: reset-fall reset-fall-fail

reset-fall: $(RESET_FALL_DIR)/passed

$(RESET_FALL_DIR)/inputs.hash: $(HANDOFF_DIR)/written FORCE
	@test -n "$(RELEASE_RESET_1)$(RELEASE_RESET_2)$(RESET_FALL_CORE)" \
	  || { echo "reset-fall: release $(RELEASE) has no clear from core_rst_n on the AXI side"; exit 1; }
	$(call stamp,$(HANDOFF_DIR)/$(TOP)_timing.v $(HANDOFF_DIR)/$(TOP)_*.spef $(RELEASE_SDC) $(RESET_FALL_SDC) \
	  /opt/signoff/sdc.tcl scripts/check_reset_fall.py scripts/check_reset_fall.tcl,$(RESET_FALL_ARGS))

$(RESET_FALL_DIR)/passed: $(RESET_FALL_DIR)/inputs.hash
	rm -f $@
	$(PYTHON) scripts/check_reset_fall.py $(RESET_FALL_ARGS) --phase-sdc $(RESET_FALL_SDC) --work $(RESET_FALL_DIR) \
	  | tee $(RESET_FALL_DIR)/result.txt
	touch $@

# The check must fail where the fall comes one core_clk period after the
# axi_clk edge, on a core_clk edge that is not an axi_clk edge, and where
# the timer does not follow the clear pins. In releases 1.3 and 2.7 it must
# also fail on the views of the release below, whose stream outputs fall
# straight from the pin.
RESET_FALL_FAIL_DIR   = build/reset-fall-fail$(RELEASE_SUFFIX)
RESET_FALL_LATE_PHASE = $(if $(RELEASE_GRADE),6.6665,7.27)

# reset_fall_fail(name, expected FAIL line, options, arguments)
define reset_fall_fail
	$(call expect_fail,$(1),$(PYTHON) scripts/check_reset_fall.py $(if $(4),$(4),$(RESET_FALL_ARGS)) $(3) \
	  --work $(RESET_FALL_FAIL_DIR)/$(1))
	@grep -q '^FAIL  $(2)' $(RESET_FALL_FAIL_DIR)/$(1).log \
	  || { echo "FAIL  $(1): the check failed, but not at $(2) ($(RESET_FALL_FAIL_DIR)/$(1).log)"; exit 1; }
endef

reset-fall-fail: FAIL_DIR := $(RESET_FALL_FAIL_DIR)
reset-fall-fail: $(RESET_FALL_DIR)/inputs.hash
	@rm -rf $(RESET_FALL_FAIL_DIR) && mkdir -p $(RESET_FALL_FAIL_DIR)
	sed 's/-max 4.0 -fall/-max $(RESET_FALL_LATE_PHASE) -fall/' $(RESET_FALL_SDC) > $(RESET_FALL_FAIL_DIR)/late_phase.sdc
	@! cmp -s $(RESET_FALL_SDC) $(RESET_FALL_FAIL_DIR)/late_phase.sdc
	$(call reset_fall_fail,late-phase,slow setup s_axi_awready: slack,--phase-sdc $(RESET_FALL_FAIL_DIR)/late_phase.sdc)
	$(call reset_fall_fail,no-clear-arcs,slow setup$(if $(RESET_FALL_CORE), s_axi_awready): no path,\
	  --phase-sdc $(RESET_FALL_SDC) --no-clear-arcs)
ifneq ($(RESET_FALL_CORE),)
	$(MAKE) --no-print-directory handoff RELEASE=$(RESET_FALL_BASE)
	$(call reset_fall_fail,before-eco4,slow setup stream outputs from core_rst_n,--phase-sdc $(RESET_FALL_SDC),\
	  $(RESET_FALL_OPTIONS) $(call reset_fall_files,build/handoff-$(RESET_FALL_BASE)))
endif

include mk/release_1_1.mk
include mk/release_2_0.mk
include mk/release_2_1.mk
include mk/release_2_2.mk
include mk/release_2_3.mk
include mk/release_2_4.mk
-include mk/release_2_5.mk
include mk/release_1_2.mk
include mk/release_2_6.mk
include mk/release_1_3.mk
include mk/release_2_7.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The whole sign-off: every release's layout to GDS, the project's own
# floorplan, scan and reset checks on each routed design, each release's
# views and their check, every check of the sign-off command, and the own
# checks that read its results. The layouts of the 137.5 MHz grade (release
# 1.0 and the ECOs on it) are built beside those of the 150 MHz grade, and
# each grade's run one after the other, with the synthesized netlists of the
# metal-only releases, which their judges read. Each release then has two
# parts, its own checks and its sign-off run with the own checks that read
# that run, and the parts run side by side, SIGNOFF_JOBS at once. A part
# waits only for the parts whose results it reads. Every part runs even when
# another fails. build/signoff-status holds each part's exit status.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS    ?=
SIGNOFF_RELEASES := 1.0 1.1 1.2 1.3 2.0 2.1 2.2 2.3 2.4 2.5 2.6 2.7
SIGNOFF_STATUS   := build/signoff-status

# A sign-off run of release 2.5 alone peaked at 15.7 GB and 16 busy threads
# (summed over its processes, sampled every 5 s), and an own-checks part
# takes far less. Two parts at once stay within the machine's 47 GB even
# when two sign-off runs peak together, and three could exceed it.
SIGNOFF_JOBS     ?= 2

# The longest parts are listed first, so that they start first
SIGNOFF_PARTS := $(addprefix signoff-judge-,$(SIGNOFF_RELEASES)) $(addprefix signoff-checks-,$(SIGNOFF_RELEASES))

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
	@mkdir -p build && rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(PYTHON) scripts/peak_memory.py $$PPID $(SIGNOFF_STATUS)/peak_memory.txt > /dev/null 2>&1 &
	@echo "signoff: the layouts of the two grades, side by side (log of the 137.5 MHz grade in build/signoff_final.log)"
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory final && $(MAKE) --no-print-directory eco-layout \
	  && $(MAKE) --no-print-directory eco3-layout eco3-synth \
	  && $(MAKE) --no-print-directory eco4-layout eco4-synth; } > build/signoff_final.log 2>&1 & base=$$!; \
	grade=0; $(MAKE) --no-print-directory g150-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150lp-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150lp2-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150sp-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150eco2-layout || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150sp2-final || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150eco3-layout g150eco2-synth g150eco3-synth || grade=$$?; \
	test $$grade != 0 || $(MAKE) --no-print-directory g150eco4-layout g150eco4-synth || grade=$$?; \
	status=0; wait $$base || status=$$?; \
	if [[ $$status != 0 ]]; then tail -30 build/signoff_final.log; echo "signoff: the 137.5 MHz layouts failed"; fi; \
	echo "signoff: layouts built in $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 && test $$grade = 0
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_PARTS) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'; \
	failed=0; for part in $(foreach release,$(SIGNOFF_RELEASES),checks-$(release) judge-$(release)); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  printf 'signoff: %-12s %s\n' $$part $$result; test "$$result" = 0 || failed=1; done; \
	for pending in $(SIGNOFF_STATUS)/pending-*; do \
	  test -e $$pending && printf 'signoff: %-12s pending, in signoff/pending\n' $${pending##*/pending-}; done; \
	echo "signoff: own checks and sign-off runs took $$(( $$(date +%s) - start )) s"; \
	echo "signoff: $$(cat $(SIGNOFF_STATUS)/peak_memory.txt 2>/dev/null || echo 'peak memory not measured')"; \
	exit $$failed

# Each part runs its own make on one job, so that its steps keep their order.
# The own checks of releases 1.3 and 2.7 wait for those of releases 1.2 and
# 2.6, whose hand-off views their core reset timing check fails on, so that
# no two parts write one release's views at once.
# Release 2.2's judge runs a failing case on release 2.1's sign-off folder,
# which a sign-off run empties when it starts, and the judges of releases
# 2.4, 2.6 and 2.7 hold their SRAM counts to those of releases 2.3, 2.5 and
# 2.6, which those releases' judges write.
.PHONY: $(SIGNOFF_PARTS)

PART_MAKE = $(MAKE) --no-print-directory -j1

signoff-checks-1.0:
	$(call signoff_part,checks-1.0,$(PART_MAKE) base-checks)
signoff-checks-1.1:
	$(call signoff_part,checks-1.1,$(PART_MAKE) eco-checks)
signoff-checks-2.0:
	$(call signoff_part,checks-2.0,$(PART_MAKE) g150-checks)
signoff-checks-2.1:
	$(call signoff_part,checks-2.1,$(PART_MAKE) g150lp-checks)
signoff-checks-2.2:
	$(call signoff_part,checks-2.2,$(PART_MAKE) g150lp2-checks)
signoff-checks-2.3:
	$(call signoff_part,checks-2.3,$(PART_MAKE) g150sp-checks)
signoff-checks-2.4:
	$(call signoff_part,checks-2.4,$(PART_MAKE) g150eco2-checks)
signoff-checks-2.5:
	$(call signoff_part,checks-2.5,$(PART_MAKE) g150sp2-checks)
signoff-checks-1.2:
	$(call signoff_part,checks-1.2,$(PART_MAKE) eco3-checks)
signoff-checks-2.6:
	$(call signoff_part,checks-2.6,$(PART_MAKE) g150eco3-checks)
signoff-checks-1.3: signoff-checks-1.2
	$(call signoff_part,checks-1.3,$(PART_MAKE) eco4-checks)
signoff-checks-2.7: signoff-checks-2.6
	$(call signoff_part,checks-2.7,$(PART_MAKE) g150eco4-checks)

signoff-judge-1.0:
	$(call signoff_part,judge-1.0,$(PART_MAKE) base-judge)
signoff-judge-1.1:
	$(call signoff_part,judge-1.1,$(PART_MAKE) eco-judge)
signoff-judge-2.0:
	$(call signoff_part,judge-2.0,$(PART_MAKE) g150-judge)
signoff-judge-2.1:
	$(call signoff_part,judge-2.1,$(PART_MAKE) g150lp-judge)
signoff-judge-2.2: signoff-judge-2.1
	$(call signoff_part,judge-2.2,$(PART_MAKE) g150lp2-judge)
signoff-judge-2.3:
	$(call signoff_part,judge-2.3,$(PART_MAKE) g150sp-judge)
signoff-judge-2.4: signoff-judge-2.3
	$(call signoff_part,judge-2.4,$(PART_MAKE) g150eco2-judge)
signoff-judge-2.5:
	$(call signoff_part,judge-2.5,$(PART_MAKE) g150sp2-judge)
signoff-judge-1.2:
	$(call signoff_part,judge-1.2,$(PART_MAKE) eco3-judge)
signoff-judge-2.6: signoff-judge-2.5
	$(call signoff_part,judge-2.6,$(PART_MAKE) g150eco3-judge)
signoff-judge-1.3:
	$(call signoff_part,judge-1.3,$(PART_MAKE) eco4-judge)
signoff-judge-2.7: signoff-judge-2.6
	$(call signoff_part,judge-2.7,$(PART_MAKE) g150eco4-judge)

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

# Flow steps that CI runs after synthesis, in order
CI_FLOW_STEPS ?= place check-floorplan early equiv-place scan-shift

# Release 2.5's flow runs through placement, as release 1.0's does. Release
# 2.0's placement and its sign-off groups left CI to keep it near 20 minutes:
# release 2.1 places with the same floorplan scripts and constraints, and
# release 2.0's RTL is release 1.1's, whose groups signoff-ci-eco1 runs.
# Release 2.2's placement left CI for the same reason: release 2.3 places the
# same netlist with the same scripts and settings and adds the spare sets.
# Their RTL is release 2.1's, which release 2.4's RTL extends by ECO 2 alone,
# so CI runs the lock, design, bench, coverage and mutant groups on release
# 2.4's RTL in place of release 2.1's, with ECO 2's new tests on release 2.3's
# RTL and the locked bench on release 2.4's. The edit list and its equivalence
# need release 2.3's final netlist, which CI does not build, so they run in
# make signoff. With release 2.4's steps CI took 1,729 s on an unloaded
# machine, so three more left it: release 1.1's groups and ECO 1's tests on
# release 1.0's RTL, since release 2.4's RTL carries ECO 1 and make signoff
# runs both in release 1.1's checks, and release 2.1's placement, whose
# floorplan scripts and constraints release 2.3's placement runs as well.
# Release 2.5's placement then took release 2.3's place: it runs the same
# floorplan scripts, constraints and spare sets with the gates apart, on
# release 2.4's RTL, whose groups CI runs. Release 2.6's RTL and bench are
# release 2.5's with ECO 3's patches, so CI runs the groups on them in place
# of release 2.4's, with ECO 3's new tests on release 2.5's RTL and release
# 2.5's bench on release 2.6's RTL. ECO 3's edit lists, layouts and
# equivalence need the final netlists of releases 1.1 and 2.5, which CI does
# not build, so they run in make signoff, as do ECO 3's tests on release
# 1.1's RTL.
CI_LP_STEPS  ?= g150lp-place g150lp-check-floorplan g150lp-early g150lp-equiv-place
CI_LP2_STEPS ?= g150lp2-place g150lp2-check-floorplan g150lp2-early g150lp2-equiv-place
CI_SP_STEPS  ?= g150sp-place g150sp-check-floorplan g150sp-spares-place g150sp-early g150sp-equiv-place
CI_SP2_STEPS ?= g150sp2-place g150sp2-check-floorplan g150sp2-spares-place g150sp2-early g150sp2-equiv-place

CI_STEPS := signoff-ci signoff-ci-g150eco4 g150eco4-tests-fail g150eco4-locked lint docs-check docs-check-fail test-model cases-check sim-4state synth \
            reset-xcheck equiv $(CI_FLOW_STEPS) $(CI_SP2_STEPS) checks-fail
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
