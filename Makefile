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

.PHONY: all help synth equiv equiv-place lint cases cases-check test-model sim sim-4state \
        signoff-ci signoff early ci FORCE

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
	@echo "make signoff-ci        sign-off of the design files and the bench"
	@echo "make early             sign-off of the constraints on the placed design"
	@echo "make signoff           full sign-off"
	@echo "make ci                every CI step, in order"

# -----------------------------------------------------------------------------
# Design files
# -----------------------------------------------------------------------------

design = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); \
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
LANES ?= $(shell sed -n 's/^ *parameter *int *LANES *= *\([0-9]\+\).*/\1/p' rtl/$(TOP).sv | head -1)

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

EQUIV_DIR := build/equiv
EQUIV_ENV  = EQUIV_TOP=$(TOP) EQUIV_RTL="$(RTL)" EQUIV_LANES=$(LANES) \
             EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=900 GATESYN=$(GATESYN) EQCHECK=$(EQCHECK)

equiv: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/inputs.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(RTL) tools/equiv.sh tools/remove_ports.py,LANES=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.hash
	rm -f $@
	$(EQUIV_ENV) $(EQUIVALENCE) $(SYNTH_NETLIST) $(@D) $(SYNTH_DIR)/stages
	touch $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow's targets follow here. place writes the placed design, after global
# placement and the scan stitch, as DEF and as a Verilog netlist.
FLOW_RESULTS   ?= build/flow/results/ihp-sg13g2/$(TOP)/base
PLACED_DEF     ?= $(FLOW_RESULTS)/placed.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/placed.v

# Flow steps that CI runs after synthesis, in order (place, equiv-place, early
# and the floorplan check, once the flow's targets stand above)
CI_FLOW_STEPS ?=

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

equiv-place: $(EQUIV_DIR)/place/passed

$(EQUIV_DIR)/place/inputs.hash: $(PLACED_NETLIST) FORCE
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

# The bench's process is one long function, which the compiler optimizes for
# many minutes, so everything is compiled plainly
$(SIM_BENCH): $(SIM_DIR)/build.hash
	verilator --binary --timing -j $(THREADS) --timescale $(TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --Mdir $(SIM_DIR)/obj -o $(BENCH_TOP) $(SRAM_MODELS) $(CELL_MODELS) $(RTL) $(BENCH) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/runs.hash: $(SIM_BENCH) FORCE
	$(call stamp,$(SIM_BENCH) $(call data_files,$(BENCH_DATA)),$(call design,["bench"]["plusargs"]) $(PERIOD))

# Runs each entry of the bench's plusargs with $(1), logs in $(2). A run passes
# when its last bench line is BENCH PASS, with no BENCH FAIL and no error, as
# in sign-off.
define run_bench
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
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
	  $(call design,["bench"]["plusargs"]) $(PERIOD) $(shell $(POPPY) --version))

$(SIM4_DIR)/passed: $(SIM4_DIR)/inputs.hash
	rm -f $@
	$(call run_bench,$(SIMULATE_4STATE) -DFUNCTIONAL --timescale $(TIMESCALE) --top $(BENCH_TOP) --seed 1 \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL) $(BENCH),$(SIM4_DIR))
	touch $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench

signoff:
	signoff run signoff/$(TOP).toml

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

CI_STEPS := signoff-ci lint test-model cases-check sim-4state synth equiv $(CI_FLOW_STEPS)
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
