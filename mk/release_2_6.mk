# =============================================================================
# release_2_6.mk : release 2.6, ECO 3 in release 2.5's metal layers
# =============================================================================

# -----------------------------------------------------------------------------
# RTL and bench
# -----------------------------------------------------------------------------

# ECO 3 of release 1.2 (mk/release_1_2.mk) on release 2.5's patches, in a
# copy of its own with the grade's clocks
R26_RTL_PATCHES := $(SP2_PATCHES) eco/reset.patch
R26_PATCHES     := $(R26_RTL_PATCHES) eco/reset_bench.patch
R26_SYNTH       := $(R26_DIR)/synth/$(TOP).v

.PHONY: g150eco3-src g150eco3-sim g150eco3-synth

g150eco3-src: $(R26_DIR)/src.done

$(R26_DIR)/src.hash: FORCE
	$(call stamp,$(R26_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(R26_PATCHES))

$(R26_DIR)/src.done: $(R26_DIR)/src.hash
	rm -f $@
	$(call eco2_copy,$(R26_DIR),$(R26_PATCHES))
	touch $@

$(R26_DESIGN): $(R26_DIR)/src.done ;

g150eco3-sim: $(R26_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(R26_DESIGN) sim SIM_DIR=$(R26_DIR)/sim

g150eco3-synth: $(R26_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(R26_DESIGN) synth SYNTH_DIR=$(R26_DIR)/synth

# -----------------------------------------------------------------------------
# Metal-only layout
# -----------------------------------------------------------------------------

# The same three pin moves on release 2.5's final layout, with its edit list
# committed as eco/eco3_edit_list_2_6.txt. The spare cells stay as they are.
R26_BASE_DEF  := $(SP2_FINAL_DEF)
R26_EDIT_DIR  := $(R26_DIR)/edit
R26_EDIT_LIST := eco/eco3_edit_list_2_6.txt
R26_EDIT_ARGS  = --netlist $(SP2_RESULTS)/6_final.v --release 2.5
R26_VARIANT   := g150eco3
R26_FINAL_DEF := $(R26_LAYOUT)/6_final.def

.PHONY: g150eco3-edit-list g150eco3-edit-list-update g150eco3-edit-list-fail g150eco3-layout

g150eco3-edit-list: $(R26_EDIT_DIR)/edit.done

$(R26_EDIT_DIR)/edit.done: $(SP2_STAMPS)/final.done $(R26_EDIT_LIST) scripts/reset_edit_list.py
	@mkdir -p $(R26_EDIT_DIR)
	$(PYTHON) scripts/reset_edit_list.py $(R26_EDIT_ARGS) --out $(R26_EDIT_DIR)/eco3_edit_list.txt
	@diff -u $(R26_EDIT_LIST) $(R26_EDIT_DIR)/eco3_edit_list.txt \
	  || { echo "g150eco3: $(R26_EDIT_LIST) differs from the list made now (make g150eco3-edit-list-update)"; exit 1; }
	touch $@

g150eco3-edit-list-update: $(SP2_STAMPS)/final.done
	$(PYTHON) scripts/reset_edit_list.py $(R26_EDIT_ARGS) --out $(R26_EDIT_LIST)

g150eco3-edit-list-fail: FAIL_DIR := $(R26_EDIT_DIR)/fail
g150eco3-edit-list-fail: $(SP2_STAMPS)/final.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,not-tie,$(PYTHON) scripts/reset_edit_list.py $(R26_EDIT_ARGS) --spoil not-tie --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,not-reset,$(PYTHON) scripts/reset_edit_list.py $(R26_EDIT_ARGS) --spoil not-reset --out $(FAIL_DIR)/list.txt)

R26_RUN = $(subst FLOW_VARIANT=$(SP2_VARIANT),FLOW_VARIANT=$(R26_VARIANT),$(SP2_RUN)) \
            RESULTS_DIR=$(CURDIR)/$(R26_LAYOUT) LOG_DIR=$(CURDIR)/$(R26_LAYOUT)/logs \
            REPORTS_DIR=$(CURDIR)/$(R26_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(R26_LAYOUT)/objects \
            TRIAL_START=$(CURDIR)/$(SP2_RESULTS) TRIAL_DIR=$(CURDIR)/$(R26_LAYOUT) TRIAL_FILL_MARGIN_UM=60 \
            ECO2_EDIT_LIST=$(CURDIR)/$(R26_EDIT_LIST)

g150eco3-layout: $(R26_LAYOUT)/layout.done

$(R26_LAYOUT)/layout.hash: $(R26_EDIT_DIR)/edit.done FORCE
	$(call stamp,$(R26_BASE_DEF) $(SP2_RESULTS)/6_final.sdc $(R26_EDIT_LIST) $(SP2_COMMON) $(R12_SCRIPTS),\
	  $(TOOL_VERSIONS))

$(R26_LAYOUT)/layout.done: $(R26_LAYOUT)/layout.hash
	rm -f $@ $(R26_FINAL_DEF) $(R26_LAYOUT)/6_final.gds $(R26_LAYOUT)/6_final.v
	mkdir -p $(R26_LAYOUT)/logs
	$(call flow_run,$(R26_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco3_edit,\
	  $(R26_LAYOUT)/eco3_edit.log)
	$(call flow_run,$(R26_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=eco3_route,\
	  $(R26_LAYOUT)/eco3_route.log)
	$(PYTHON) scripts/trim_fill.py $(R26_FINAL_DEF) --nets $(R26_LAYOUT)/changed_nets.txt --lef $(KIT_LEFS) \
	  --out $(R26_LAYOUT)/trimmed.def | tee $(R26_LAYOUT)/trim_fill.txt
	mv $(R26_LAYOUT)/trimmed.def $(R26_FINAL_DEF)
	$(call flow_run,$(R26_RUN) do-gds,$(R26_LAYOUT)/eco3_gds.log)
	$(call flow_run,$(R26_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=eco3_report,\
	  $(R26_LAYOUT)/eco3_report.log)
	$(call flow_run,$(R26_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco3_database,\
	  $(R26_LAYOUT)/eco3_database.log)
	cp $(R26_LAYOUT)/final.spef $(R26_LAYOUT)/6_final.spef
	$(PYTHON) scripts/check_held_nets.py $(R26_BASE_DEF) $(R26_FINAL_DEF) --lef $(KIT_LEFS) \
	  | tee $(R26_LAYOUT)/held_nets.txt
	@test -s $(R26_FINAL_DEF) && test -s $(R26_LAYOUT)/6_final.gds && test -s $(R26_LAYOUT)/6_final.v \
	  && test -s $(R26_LAYOUT)/6_final.odb
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# In two steps, as for release 2.4: the synthesized netlist against the RTL
# with synthesis's hints, and the routed netlist against that netlist.
# Release 2.5's routed netlist against release 2.6's synthesized netlist must
# be found to differ, and an undecided proof does not pass.
R26_EQUIV       := $(EQUIV_DIR)/g150eco3
R26_EQUIV_RUN    = $(ECO2_MAKE) DESIGN_JSON=$(R26_DESIGN) equiv-netlist
R26_EQUIV_SYNTH  = $(R26_EQUIV_RUN) RTL=$(CURDIR)/$(R26_SYNTH) EQUIV_MODE=replace EQUIV_HINTS=

.PHONY: g150eco3-equiv g150eco3-equiv-synth g150eco3-equiv-fail

g150eco3-equiv-synth: $(R26_EQUIV)/synth/passed

$(R26_EQUIV)/synth/inputs.hash: g150eco3-synth FORCE
	$(call stamp,$(R26_SYNTH) $(R26_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R26_EQUIV)/synth/passed: $(R26_EQUIV)/synth/inputs.hash
	rm -f $@
	$(R26_EQUIV_RUN) EQUIV_NETLIST=$(R26_SYNTH) EQUIV_OUT=$(@D)/run EQUIV_HINTS=$(R26_DIR)/synth/stages
	touch $@

g150eco3-equiv: $(R26_EQUIV)/final/passed

$(R26_EQUIV)/final/inputs.hash: $(R26_LAYOUT)/layout.done $(R26_EQUIV)/synth/passed FORCE
	$(call stamp,$(R26_LAYOUT)/6_final.v $(R26_SYNTH) tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R26_EQUIV)/final/passed: $(R26_EQUIV)/final/inputs.hash
	rm -f $@
	$(R26_EQUIV_SYNTH) EQUIV_NETLIST=$(R26_LAYOUT)/6_final.v EQUIV_OUT=$(@D)/run
	touch $@

g150eco3-equiv-fail: $(SP2_STAMPS)/final.done $(R26_EQUIV)/synth/passed
	@mkdir -p $(R26_EQUIV)/fail
	@status=0; $(R26_EQUIV_SYNTH) EQUIV_NETLIST=$(SP2_RESULTS)/6_final.v EQUIV_OUT=$(R26_EQUIV)/fail/run \
	  > $(R26_EQUIV)/fail/equiv.log 2>&1 || status=$$?; \
	verdict=$$(grep -h 'Verdict' $(R26_EQUIV)/fail/run/run.log | tail -1); \
	if [[ $$status = 0 ]] || ! grep -q 'NOT.EQUIVALENT\|NOT_EQUIVALENT\|not equivalent' <<< "$$verdict"; then \
	  echo "FAIL  release 2.5's final netlist against release 2.6: $$verdict"; exit 1; fi; \
	echo "PASS  release 2.5's final netlist differs from release 2.6's: $$verdict" | cut -c1-240

# -----------------------------------------------------------------------------
# Own checks and sign-off
# -----------------------------------------------------------------------------

.PHONY: g150eco3-signoff g150eco3-checks g150eco3-judge g150eco3-held-fail g150eco3-spares \
        g150eco3-port-margin g150eco3-macro-power g150eco3-macro-power-rise signoff-ci-g150eco3

g150eco3-signoff: g150eco3-checks
	$(MAKE) g150eco3-judge

g150eco3-checks: g150eco3-layout g150eco3-src
	$(PYTHON) scripts/check_floorplan.py $(R26_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(R26_FINAL_DEF)
	$(MAKE) g150eco3-edit-list g150eco3-edit-list-fail g150eco3-held-fail g150eco3-spares
	$(MAKE) reset-xcheck RESET_NETLIST=$(R26_LAYOUT)/6_final.v RESET_DIR=$(R26_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(R26_LAYOUT)/6_final.v SCAN_DIR=$(R26_DIR)/scan
	$(MAKE) g150eco3-equiv g150eco3-equiv-fail
	$(MAKE) g150eco3-tests-fail g150eco3-locked
	$(MAKE) handoff view-check view-check-fail clock-figures reset-fall reset-fall-fail RELEASE=2.6

# The judge reads the patched copy's design file and synthesized netlist
g150eco3-judge: g150eco3-synth
	@status=0; \
	signoff run signoff/$(TOP)_150eco3.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150eco3-port-margin || status=1; \
	$(MAKE) g150eco3-macro-power-rise || status=1; \
	$(call pending_run,g150eco3-macro-power,$(MAKE) g150eco3-macro-power) || status=1; \
	exit $$status

g150eco3-held-fail: $(R26_LAYOUT)/layout.done
	$(PYTHON) scripts/check_held_nets.py $(R26_BASE_DEF) $(R26_FINAL_DEF) --lef $(KIT_LEFS) \
	  --write-spoiled $(R26_LAYOUT)/spoiled.def > $(R26_LAYOUT)/spoiled.log
	if $(PYTHON) scripts/check_held_nets.py $(R26_BASE_DEF) $(R26_LAYOUT)/spoiled.def --lef $(KIT_LEFS) \
	     > $(R26_LAYOUT)/spoiled_check.log; then \
	  echo "held-net check passed a moved held wire"; exit 1; fi
	@echo "PASS  the held-net check fails on a moved held wire: $$(grep -m1 FAIL $(R26_LAYOUT)/spoiled_check.log)"

# Every spare set as in release 2.5, since ECO 3 uses none
g150eco3-spares: $(R26_LAYOUT)/layout.done
	$(PYTHON) scripts/check_spares.py --def $(R26_FINAL_DEF) $(SP2_SPARE_ARGS) --report $(R26_DIR)/spare_nets.txt \
	  --sets $$(wc -l < $(SP2_RESULTS)/spare_centres.txt) | tee $(R26_DIR)/spares.txt

g150eco3-port-margin:
	@mkdir -p $(R26_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150eco3 $(LP2_PORT_MARGIN) \
	  --work $(R26_DIR)/port_margin | tee $(R26_DIR)/port_margin.txt

# The SRAM count against the goal, which release 2.6 misses as release 2.5
# does, and against release 2.5's own count, which it may exceed by 10 uW
g150eco3-macro-power:
	@mkdir -p $(R26_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco3/power \
	  --activity build/signoff/$(TOP)_150eco3/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(R26_DIR)/macro_power.txt

g150eco3-macro-power-rise:
	@mkdir -p $(R26_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco3/power \
	  --activity build/signoff/$(TOP)_150eco3/activity/activity.tcl --a-ren enable-and-not-write \
	  --reference $(SP2_DIR)/macro_power.txt --max-rise-uw 10 | tee $(R26_DIR)/macro_power_rise.txt

signoff-ci-g150eco3: g150eco3-src
	signoff run signoff/$(TOP)_150eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150eco3

# -----------------------------------------------------------------------------
# New tests on the old RTL, and the locked bench on the new
# -----------------------------------------------------------------------------

# ECO 3's bench on release 2.5's RTL fails as on release 1.1's
# (mk/release_1_2.mk), and release 2.5's bench passes on release 2.6's RTL
R26_OLD_DIR    := $(R26_DIR)/tests-fail
R26_LOCKED_DIR := $(R26_DIR)/locked

.PHONY: g150eco3-tests-fail g150eco3-locked

g150eco3-tests-fail:
	@rm -rf $(R26_OLD_DIR) && mkdir -p $(R26_OLD_DIR)
	$(call eco2_copy,$(R26_OLD_DIR),$(SP2_PATCHES) eco/reset_bench.patch)
	@$(ECO2_MAKE) DESIGN_JSON=$(R26_OLD_DIR)/design.json sim SIM_DIR=$(R26_OLD_DIR)/sim \
	  > $(R26_OLD_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R26_OLD_DIR),ECO3_NEW_FAILS,2.5,strict)

g150eco3-locked:
	@rm -rf $(R26_LOCKED_DIR) && mkdir -p $(R26_LOCKED_DIR)
	$(call eco2_copy,$(R26_LOCKED_DIR),$(R26_RTL_PATCHES))
	@$(ECO2_MAKE) DESIGN_JSON=$(R26_LOCKED_DIR)/design.json sim SIM_DIR=$(R26_LOCKED_DIR)/sim \
	  > $(R26_LOCKED_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R26_LOCKED_DIR),ECO3_LOCKED_FAILS,2.6,strict)
	@echo "PASS  release 2.5's bench passes every run on release 2.6's RTL"

# The part of release 2.6's layout that ECO 3 changed, as for release 1.2.
# Its copy in doc/images is committed.
R26_PICTURE        := $(R26_DIR)/g150eco3_changed.png
R26_PICTURE_WINDOW := 1000 560 1760 1130

.PHONY: g150eco3-picture

g150eco3-picture: $(R26_LAYOUT)/layout.done
	$(PYTHON) scripts/spare_picture.py --def $(R26_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'u_core_seen.stages*_DFF_P_' --expect 2 --edit-list $(R26_EDIT_LIST) --window $(R26_PICTURE_WINDOW) \
	  --out $(R26_PICTURE)
	cp $(R26_PICTURE) doc/images/g150eco3_changed.png
