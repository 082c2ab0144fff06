# =============================================================================
# release_1_2.mk : release 1.2, ECO 3 in release 1.1's metal layers
# =============================================================================

# -----------------------------------------------------------------------------
# RTL and bench
# -----------------------------------------------------------------------------

# ECO 3: the AXI side sees a core reset as soon as core_rst_n falls, through
# a reset synchronizer clocked by axi_clk. Its RTL change is reset.patch and
# its new tests reset_bench.patch, on top of release 1.1's patches in a copy
# of their own.
R12_RTL_PATCHES := $(ECO_PATCHES) eco/reset.patch
R12_PATCHES     := $(R12_RTL_PATCHES) eco/reset_bench.patch
R12_SYNTH       := $(R12_DIR)/synth/$(TOP).v

.PHONY: eco3-src eco3-sim eco3-synth

eco3-src: $(R12_DIR)/src.done

$(R12_DIR)/src.hash: FORCE
	$(call stamp,$(R12_PATCHES) design.json $(call data_files,$(ECO_TREES)),$(R12_PATCHES))

$(R12_DIR)/src.done: $(R12_DIR)/src.hash
	rm -f $@
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R12_DIR)/eco ECO_PATCHES="$(R12_PATCHES)"
	touch $@


eco3-sim: $(R12_DIR)/src.done
	$(MAKE) --no-print-directory DESIGN_JSON=$(R12_DESIGN) sim SIM_DIR=$(R12_DIR)/sim

eco3-synth: $(R12_DIR)/src.done
	$(MAKE) --no-print-directory DESIGN_JSON=$(R12_DESIGN) synth SYNTH_DIR=$(R12_DIR)/synth

# -----------------------------------------------------------------------------
# Metal-only layout
# -----------------------------------------------------------------------------

# The change moves three pins of the chain's two flops and adds no cell. Its
# edit list is committed as eco/eco3_edit_list_1_2.txt, and make writes it
# again from release 1.1's final netlist and stops when the two differ. The
# metal-only stage applies it to a copy of release 1.1's final layout and
# routes only the nets whose pins moved, around every other net's wiring, as
# release 2.4's stage does.
R12_BASE_DEF  := $(ECO_RESULTS)/6_final.def
R12_EDIT_DIR  := $(R12_DIR)/edit
R12_EDIT_LIST := eco/eco3_edit_list_1_2.txt
R12_EDIT_ARGS  = --netlist $(ECO_RESULTS)/6_final.v --release 1.1
R12_VARIANT   := eco3
R12_FINAL_DEF := $(R12_LAYOUT)/6_final.def

.PHONY: eco3-edit-list eco3-edit-list-update eco3-edit-list-fail eco3-layout

eco3-edit-list: $(R12_EDIT_DIR)/edit.done

$(R12_EDIT_DIR)/edit.done: $(FLOW_STAMPS)/eco1.done $(R12_EDIT_LIST) scripts/reset_edit_list.py
	@mkdir -p $(R12_EDIT_DIR)
	$(PYTHON) scripts/reset_edit_list.py $(R12_EDIT_ARGS) --out $(R12_EDIT_DIR)/eco3_edit_list.txt
	@diff -u $(R12_EDIT_LIST) $(R12_EDIT_DIR)/eco3_edit_list.txt \
	  || { echo "eco3: $(R12_EDIT_LIST) differs from the list made now (make eco3-edit-list-update)"; exit 1; }
	touch $@

eco3-edit-list-update: $(FLOW_STAMPS)/eco1.done
	$(PYTHON) scripts/reset_edit_list.py $(R12_EDIT_ARGS) --out $(R12_EDIT_LIST)

# The list's checks on a netlist whose tie-high is a buffer and on one whose
# reset net passes an inverter, each of which must fail
eco3-edit-list-fail: FAIL_DIR := $(R12_EDIT_DIR)/fail
eco3-edit-list-fail: $(FLOW_STAMPS)/eco1.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,not-tie,$(PYTHON) scripts/reset_edit_list.py $(R12_EDIT_ARGS) --spoil not-tie --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,not-reset,$(PYTHON) scripts/reset_edit_list.py $(R12_EDIT_ARGS) --spoil not-reset --out $(FAIL_DIR)/list.txt)

# The base flow's settings name no layer parasitics, which the report stage
# reads, so the kit's own file is named
R12_RUN = FLOW_VARIANT=$(R12_VARIANT) RESULTS_DIR=$(CURDIR)/$(R12_LAYOUT) LOG_DIR=$(CURDIR)/$(R12_LAYOUT)/logs \
            REPORTS_DIR=$(CURDIR)/$(R12_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(R12_LAYOUT)/objects \
            TRIAL_START=$(CURDIR)/$(ECO_RESULTS) TRIAL_DIR=$(CURDIR)/$(R12_LAYOUT) TRIAL_FILL_MARGIN_UM=60 \
            LAYER_PARASITICS_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ECO2_EDIT_LIST=$(CURDIR)/$(R12_EDIT_LIST)
R12_SCRIPTS := flow/eco2_edit.tcl flow/trial_route.tcl flow/trial_report.tcl flow/eco2_database.tcl \
               scripts/trim_fill.py scripts/check_held_nets.py

eco3-layout: $(R12_LAYOUT)/layout.done

$(R12_LAYOUT)/layout.hash: $(R12_EDIT_DIR)/edit.done FORCE
	$(call stamp,$(R12_BASE_DEF) $(ECO_RESULTS)/6_final.sdc $(R12_EDIT_LIST) $(FLOW_COMMON) $(R12_SCRIPTS),\
	  $(TOOL_VERSIONS))

$(R12_LAYOUT)/layout.done: $(R12_LAYOUT)/layout.hash
	rm -f $@ $(R12_FINAL_DEF) $(R12_LAYOUT)/6_final.gds $(R12_LAYOUT)/6_final.v
	mkdir -p $(R12_LAYOUT)/logs
	$(call flow_run,$(R12_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco3_edit,\
	  $(R12_LAYOUT)/eco3_edit.log)
	$(call flow_run,$(R12_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=eco3_route,\
	  $(R12_LAYOUT)/eco3_route.log)
	$(PYTHON) scripts/trim_fill.py $(R12_FINAL_DEF) --nets $(R12_LAYOUT)/changed_nets.txt --lef $(KIT_LEFS) \
	  --out $(R12_LAYOUT)/trimmed.def | tee $(R12_LAYOUT)/trim_fill.txt
	mv $(R12_LAYOUT)/trimmed.def $(R12_FINAL_DEF)
	$(call flow_run,$(R12_RUN) do-gds,$(R12_LAYOUT)/eco3_gds.log)
	$(call flow_run,$(R12_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=eco3_report,\
	  $(R12_LAYOUT)/eco3_report.log)
	$(call flow_run,$(R12_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco3_database,\
	  $(R12_LAYOUT)/eco3_database.log)
	cp $(R12_LAYOUT)/final.spef $(R12_LAYOUT)/6_final.spef
	$(PYTHON) scripts/check_held_nets.py $(R12_BASE_DEF) $(R12_FINAL_DEF) --lef $(KIT_LEFS) \
	  | tee $(R12_LAYOUT)/held_nets.txt
	@test -s $(R12_FINAL_DEF) && test -s $(R12_LAYOUT)/6_final.gds && test -s $(R12_LAYOUT)/6_final.v \
	  && test -s $(R12_LAYOUT)/6_final.odb
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Release 1.2's routed netlist against its RTL in one step, as for release
# 1.1. Release 1.1's routed netlist against release 1.2's RTL must be found
# to differ, and an undecided proof does not pass.
R12_EQUIV := $(EQUIV_DIR)/eco3
R12_EQUIV_RUN = $(MAKE) --no-print-directory DESIGN_JSON=$(R12_DESIGN) equiv-netlist EQUIV_HINTS=$(R12_DIR)/synth/stages

.PHONY: eco3-equiv eco3-equiv-fail

eco3-equiv: $(R12_EQUIV)/passed

$(R12_EQUIV)/inputs.hash: $(R12_LAYOUT)/layout.done eco3-synth FORCE
	$(call stamp,$(R12_LAYOUT)/6_final.v $(R12_DIR)/src.done $(R12_SYNTH) tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R12_EQUIV)/passed: $(R12_EQUIV)/inputs.hash
	rm -f $@
	$(R12_EQUIV_RUN) EQUIV_NETLIST=$(R12_LAYOUT)/6_final.v EQUIV_OUT=$(@D)/run
	touch $@

eco3-equiv-fail: $(FLOW_STAMPS)/eco1.done eco3-synth
	@mkdir -p $(R12_EQUIV)/fail
	@status=0; $(R12_EQUIV_RUN) EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_OUT=$(R12_EQUIV)/fail/run \
	  > $(R12_EQUIV)/fail/equiv.log 2>&1 || status=$$?; \
	verdict=$$(grep -h 'Verdict' $(R12_EQUIV)/fail/run/run.log | tail -1); \
	if [[ $$status = 0 ]] || ! grep -q 'NOT.EQUIVALENT\|NOT_EQUIVALENT\|not equivalent' <<< "$$verdict"; then \
	  echo "FAIL  release 1.1's final netlist against release 1.2: $$verdict"; exit 1; fi; \
	echo "PASS  release 1.1's final netlist differs from release 1.2's RTL: $$verdict" | cut -c1-240

# -----------------------------------------------------------------------------
# Own checks and sign-off
# -----------------------------------------------------------------------------

.PHONY: eco3-signoff eco3-checks eco3-judge eco3-held-fail signoff-ci-eco3

eco3-signoff: eco3-checks
	$(MAKE) eco3-judge

eco3-checks: eco3-layout eco3-src
	$(PYTHON) scripts/check_floorplan.py $(R12_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(R12_FINAL_DEF)
	$(MAKE) eco3-edit-list eco3-edit-list-fail eco3-held-fail
	$(MAKE) reset-xcheck RESET_NETLIST=$(R12_LAYOUT)/6_final.v RESET_DIR=$(R12_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(R12_LAYOUT)/6_final.v SCAN_DIR=$(R12_DIR)/scan
	$(MAKE) eco3-equiv eco3-equiv-fail
	$(MAKE) eco3-tests-fail eco3-locked
	$(MAKE) handoff view-check view-check-fail clock-figures reset-fall reset-fall-fail RELEASE=1.2

# The judge reads the patched copy's design file and synthesized netlist
eco3-judge: eco3-synth
	signoff run signoff/$(TOP)_eco3.toml $(SIGNOFF_FLAGS)

# The held-net check on a copy of the ECO's DEF with one held wire moved,
# which must fail
eco3-held-fail: $(R12_LAYOUT)/layout.done
	$(PYTHON) scripts/check_held_nets.py $(R12_BASE_DEF) $(R12_FINAL_DEF) --lef $(KIT_LEFS) \
	  --write-spoiled $(R12_LAYOUT)/spoiled.def > $(R12_LAYOUT)/spoiled.log
	if $(PYTHON) scripts/check_held_nets.py $(R12_BASE_DEF) $(R12_LAYOUT)/spoiled.def --lef $(KIT_LEFS) \
	     > $(R12_LAYOUT)/spoiled_check.log; then \
	  echo "held-net check passed a moved held wire"; exit 1; fi
	@echo "PASS  the held-net check fails on a moved held wire: $$(grep -m1 FAIL $(R12_LAYOUT)/spoiled_check.log)"

signoff-ci-eco3: eco3-src
	signoff run signoff/$(TOP)_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco3

# -----------------------------------------------------------------------------
# New tests on the old RTL, and the locked bench on the new
# -----------------------------------------------------------------------------

# ECO 3's bench on release 1.1's RTL: the core_reset run fails with each of
# these errors, and every other run passes. The bench patch touches tb/
# alone, so it applies without the RTL patch. The table serves release 2.6
# as well.
R12_OLD_DIR := $(R12_DIR)/tests-fail

define ECO3_NEW_FAILS
core_reset|ERROR reset after offer, write: ready high
core_reset|ERROR reset after offer, write: taken in reset
core_reset|ERROR reset after offer, write: wrong response
core_reset|ERROR reset after offer, write: CTRL after release
core_reset|ERROR reset after offer, read: ready high
core_reset|ERROR reset after offer, read: taken in reset
core_reset|ERROR reset after offer, read: wrong response
core_reset|ERROR reset after offer, read: wrong data
core_reset|ERROR reset after accept, write: wrong response
core_reset|ERROR reset after accept, read: wrong response
core_reset|ERROR reset after accept, read: wrong data
core_reset|ERROR reset after accept, write, bready low: wrong response
core_reset|ERROR reset after accept, read, rready low: wrong response
core_reset|ERROR reset after accept, read, rready low: wrong data
endef
export ECO3_NEW_FAILS

# Release 1.1's bench, locked, on release 1.2's RTL passes every run
R12_LOCKED_DIR := $(R12_DIR)/locked
ECO3_LOCKED_FAILS :=
export ECO3_LOCKED_FAILS

.PHONY: eco3-tests-fail eco3-locked

eco3-tests-fail:
	@rm -rf $(R12_OLD_DIR) && mkdir -p $(R12_OLD_DIR)
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R12_OLD_DIR)/eco ECO_PATCHES="$(ECO_PATCHES) eco/reset_bench.patch"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(R12_OLD_DIR)/eco/src/design.json sim SIM_DIR=$(R12_OLD_DIR)/sim \
	  > $(R12_OLD_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R12_OLD_DIR),ECO3_NEW_FAILS,1.1,strict)

eco3-locked:
	@rm -rf $(R12_LOCKED_DIR) && mkdir -p $(R12_LOCKED_DIR)
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R12_LOCKED_DIR)/eco ECO_PATCHES="$(R12_RTL_PATCHES)"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(R12_LOCKED_DIR)/eco/src/design.json sim SIM_DIR=$(R12_LOCKED_DIR)/sim \
	  > $(R12_LOCKED_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R12_LOCKED_DIR),ECO3_LOCKED_FAILS,1.2,strict)
	@echo "PASS  release 1.1's bench passes every run on release 1.2's RTL"

# The part of release 1.2's layout that ECO 3 changed, with the chain's two
# flops marked and the rerouted nets drawn. Its copy in doc/images is
# committed.
R12_PICTURE        := $(R12_DIR)/eco3_changed.png
R12_PICTURE_WINDOW := 1000 560 1760 1130

.PHONY: eco3-picture

eco3-picture: $(R12_LAYOUT)/layout.done
	$(PYTHON) scripts/spare_picture.py --def $(R12_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'u_core_seen.stages*_DFF_P_' --expect 2 --edit-list $(R12_EDIT_LIST) --window $(R12_PICTURE_WINDOW) \
	  --out $(R12_PICTURE)
	cp $(R12_PICTURE) doc/images/eco3_changed.png
