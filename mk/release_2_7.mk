# =============================================================================
# release_2_7.mk : release 2.7, ECO 4 in release 2.6's metal layers
# =============================================================================

# -----------------------------------------------------------------------------
# RTL and bench
# -----------------------------------------------------------------------------

# ECO 4 of release 1.3 (mk/release_1_3.mk) on release 2.6's patches, in a
# copy of its own with the grade's clocks
R27_RTL_PATCHES := $(R26_RTL_PATCHES) eco/core_reset.patch eco/core_reset_gate.patch
R27_PATCHES     := $(R27_RTL_PATCHES) eco/reset_bench.patch eco/core_reset_bench.patch
R27_SYNTH       := $(R27_DIR)/synth/$(TOP).v

.PHONY: g150eco4-src g150eco4-sim g150eco4-synth

g150eco4-src: $(R27_DIR)/src.done

$(R27_DIR)/src.hash: FORCE
	$(call stamp,$(R27_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(R27_PATCHES))

$(R27_DIR)/src.done: $(R27_DIR)/src.hash
	rm -f $@
	$(call eco2_copy,$(R27_DIR),$(R27_PATCHES))
	touch $@

$(R27_DESIGN): $(R27_DIR)/src.done ;

g150eco4-sim: $(R27_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(R27_DESIGN) sim SIM_DIR=$(R27_DIR)/sim

g150eco4-synth: $(R27_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(R27_DESIGN) synth SYNTH_DIR=$(R27_DIR)/synth

# -----------------------------------------------------------------------------
# Metal-only layout
# -----------------------------------------------------------------------------

# The pin moves of release 1.3 on release 2.6's final layout, with its edit
# list committed as eco/eco4_edit_list_2_7.txt. Release 2.6's folder lends
# the start its DEF, with release 2.5's SDC.
# The tree's root here is an inverter of size 2, and a trial that hung the
# port flops' two wires on it overran the reset's paths into the bank read
# registers by 0.454 ns. The flop of west_ready therefore takes the root
# through a spare buffer of size 4 of the set nearest the root on its side,
# which drives the wire across the die. The clear of east_valid's flop
# reached the port 0.287 ns late even so, since the flop's clear and the
# port's buffer alone take 0.76 ns of the 1.97 ns that the 150 MHz grade
# leaves (release 2.7 runs), so release 2.7's RTL also holds the port low with
# the synchronizer's own output (core_reset_gate.patch). A spare NOR before
# the port's buffer takes the flop's output through a spare inverter and the
# synchronizer's output inverted, at the functional input of the test-mode
# multiplexer, through a spare buffer near it. A spare multiplexer in place of
# the NOR, on the multiplexer's output, left the port 0.139 ns late.
R27_BUFFERS   := u_ingest.ready=spare_24_buffer_0
R27_EAST_GATE := spare_33_nor2_0
R27_GATES     := u_out.east_valid=$(R27_EAST_GATE):spare_33_inv_0:spare_31_buffer_0
R27_BASE_DEF  := $(R26_FINAL_DEF)
R27_START     := $(R27_DIR)/start
R27_EDIT_DIR  := $(R27_DIR)/edit
R27_EDIT_LIST := eco/eco4_edit_list_2_7.txt
R27_EDIT_ARGS  = --netlist $(R26_LAYOUT)/6_final.v --release 2.6 --buffer $(R27_BUFFERS) --gate $(R27_GATES)
R27_VARIANT   := g150eco4
R27_FINAL_DEF := $(R27_LAYOUT)/6_final.def

.PHONY: g150eco4-edit-list g150eco4-edit-list-update g150eco4-edit-list-fail g150eco4-layout

g150eco4-edit-list: $(R27_EDIT_DIR)/edit.done

$(R27_EDIT_DIR)/edit.done: $(R26_LAYOUT)/layout.done $(R27_EDIT_LIST) scripts/core_reset_edit_list.py
	@mkdir -p $(R27_EDIT_DIR)
	$(PYTHON) scripts/core_reset_edit_list.py $(R27_EDIT_ARGS) --out $(R27_EDIT_DIR)/eco4_edit_list.txt
	@diff -u $(R27_EDIT_LIST) $(R27_EDIT_DIR)/eco4_edit_list.txt \
	  || { echo "g150eco4: $(R27_EDIT_LIST) differs from the list made now (make g150eco4-edit-list-update)"; exit 1; }
	touch $@

g150eco4-edit-list-update: $(R26_LAYOUT)/layout.done
	$(PYTHON) scripts/core_reset_edit_list.py $(R27_EDIT_ARGS) --out $(R27_EDIT_LIST)

g150eco4-edit-list-fail: FAIL_DIR := $(R27_EDIT_DIR)/fail
g150eco4-edit-list-fail: $(R26_LAYOUT)/layout.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,not-tie,$(PYTHON) scripts/core_reset_edit_list.py $(R27_EDIT_ARGS) --spoil not-tie --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,not-reset,$(PYTHON) scripts/core_reset_edit_list.py $(R27_EDIT_ARGS) --spoil not-reset --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,odd-leaf,$(PYTHON) scripts/core_reset_edit_list.py $(R27_EDIT_ARGS) --spoil odd-leaf --out $(FAIL_DIR)/list.txt)

R27_RUN = $(subst FLOW_VARIANT=$(SP2_VARIANT),FLOW_VARIANT=$(R27_VARIANT),$(SP2_RUN)) \
            RESULTS_DIR=$(CURDIR)/$(R27_LAYOUT) LOG_DIR=$(CURDIR)/$(R27_LAYOUT)/logs \
            REPORTS_DIR=$(CURDIR)/$(R27_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(R27_LAYOUT)/objects \
            TRIAL_START=$(CURDIR)/$(R27_START) TRIAL_DIR=$(CURDIR)/$(R27_LAYOUT) TRIAL_FILL_MARGIN_UM=60 \
            ECO2_EDIT_LIST=$(CURDIR)/$(R27_EDIT_LIST)

g150eco4-layout: $(R27_LAYOUT)/layout.done

$(R27_LAYOUT)/layout.hash: $(R27_EDIT_DIR)/edit.done FORCE
	$(call stamp,$(R27_BASE_DEF) $(SP2_RESULTS)/6_final.sdc $(R27_EDIT_LIST) $(SP2_COMMON) $(R12_SCRIPTS),\
	  $(TOOL_VERSIONS))

$(R27_LAYOUT)/layout.done: $(R27_LAYOUT)/layout.hash
	rm -rf $@ $(R27_FINAL_DEF) $(R27_LAYOUT)/6_final.gds $(R27_LAYOUT)/6_final.v $(R27_START)
	mkdir -p $(R27_LAYOUT)/logs $(R27_START)
	ln -s $(CURDIR)/$(R27_BASE_DEF) $(R27_START)/6_final.def
	ln -s $(CURDIR)/$(SP2_RESULTS)/6_final.sdc $(R27_START)/6_final.sdc
	$(call flow_run,$(R27_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco4_edit,\
	  $(R27_LAYOUT)/eco4_edit.log)
	$(call flow_run,$(R27_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=eco4_route,\
	  $(R27_LAYOUT)/eco4_route.log)
	$(PYTHON) scripts/trim_fill.py $(R27_FINAL_DEF) --nets $(R27_LAYOUT)/changed_nets.txt --lef $(KIT_LEFS) \
	  --out $(R27_LAYOUT)/trimmed.def | tee $(R27_LAYOUT)/trim_fill.txt
	mv $(R27_LAYOUT)/trimmed.def $(R27_FINAL_DEF)
	$(call flow_run,$(R27_RUN) do-gds,$(R27_LAYOUT)/eco4_gds.log)
	$(call flow_run,$(R27_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=eco4_report,\
	  $(R27_LAYOUT)/eco4_report.log)
	$(call flow_run,$(R27_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco4_database,\
	  $(R27_LAYOUT)/eco4_database.log)
	cp $(R27_LAYOUT)/final.spef $(R27_LAYOUT)/6_final.spef
	$(PYTHON) scripts/check_held_nets.py $(R27_BASE_DEF) $(R27_FINAL_DEF) --lef $(KIT_LEFS) \
	  | tee $(R27_LAYOUT)/held_nets.txt
	@test -s $(R27_FINAL_DEF) && test -s $(R27_LAYOUT)/6_final.gds && test -s $(R27_LAYOUT)/6_final.v \
	  && test -s $(R27_LAYOUT)/6_final.odb
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# In two steps, as for release 2.6: the synthesized netlist against the RTL
# with synthesis's hints, and the routed netlist against that netlist.
# Release 2.6's routed netlist against release 2.7's synthesized netlist must
# be found to differ, and an undecided proof does not pass.
R27_EQUIV       := $(EQUIV_DIR)/g150eco4
R27_EQUIV_RUN    = $(ECO2_MAKE) DESIGN_JSON=$(R27_DESIGN) equiv-netlist
R27_EQUIV_SYNTH  = $(R27_EQUIV_RUN) RTL=$(CURDIR)/$(R27_SYNTH) EQUIV_MODE=replace EQUIV_HINTS=

.PHONY: g150eco4-equiv g150eco4-equiv-synth g150eco4-equiv-fail

g150eco4-equiv-synth: $(R27_EQUIV)/synth/passed

$(R27_EQUIV)/synth/inputs.hash: g150eco4-synth FORCE
	$(call stamp,$(R27_SYNTH) $(R27_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R27_EQUIV)/synth/passed: $(R27_EQUIV)/synth/inputs.hash
	rm -f $@
	$(R27_EQUIV_RUN) EQUIV_NETLIST=$(R27_SYNTH) EQUIV_OUT=$(@D)/run EQUIV_HINTS=$(R27_DIR)/synth/stages
	touch $@

g150eco4-equiv: $(R27_EQUIV)/final/passed

$(R27_EQUIV)/final/inputs.hash: $(R27_LAYOUT)/layout.done $(R27_EQUIV)/synth/passed FORCE
	$(call stamp,$(R27_LAYOUT)/6_final.v $(R27_SYNTH) tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R27_EQUIV)/final/passed: $(R27_EQUIV)/final/inputs.hash
	rm -f $@
	$(R27_EQUIV_SYNTH) EQUIV_NETLIST=$(R27_LAYOUT)/6_final.v EQUIV_OUT=$(@D)/run
	touch $@

g150eco4-equiv-fail: $(R26_LAYOUT)/layout.done $(R27_EQUIV)/synth/passed
	@mkdir -p $(R27_EQUIV)/fail
	@status=0; $(R27_EQUIV_SYNTH) EQUIV_NETLIST=$(R26_LAYOUT)/6_final.v EQUIV_OUT=$(R27_EQUIV)/fail/run \
	  > $(R27_EQUIV)/fail/equiv.log 2>&1 || status=$$?; \
	verdict=$$(grep -h 'Verdict' $(R27_EQUIV)/fail/run/run.log | tail -1); \
	if [[ $$status = 0 ]] || ! grep -q 'NOT.EQUIVALENT\|NOT_EQUIVALENT\|not equivalent' <<< "$$verdict"; then \
	  echo "FAIL  release 2.6's final netlist against release 2.7: $$verdict"; exit 1; fi; \
	echo "PASS  release 2.6's final netlist differs from release 2.7's: $$verdict" | cut -c1-240

# -----------------------------------------------------------------------------
# Own checks and sign-off
# -----------------------------------------------------------------------------

.PHONY: g150eco4-signoff g150eco4-checks g150eco4-judge g150eco4-held-fail g150eco4-spares \
        g150eco4-port-margin g150eco4-macro-power g150eco4-macro-power-rise signoff-ci-g150eco4

g150eco4-signoff: g150eco4-checks
	$(MAKE) g150eco4-judge

g150eco4-checks: g150eco4-layout g150eco4-src
	$(PYTHON) scripts/check_floorplan.py $(R27_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(R27_FINAL_DEF)
	$(MAKE) g150eco4-edit-list g150eco4-edit-list-fail g150eco4-held-fail g150eco4-spares
	$(MAKE) reset-xcheck RESET_NETLIST=$(R27_LAYOUT)/6_final.v RESET_DIR=$(R27_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(R27_LAYOUT)/6_final.v SCAN_DIR=$(R27_DIR)/scan
	$(MAKE) g150eco4-equiv g150eco4-equiv-fail
	$(MAKE) g150eco4-tests-fail g150eco4-locked
	$(MAKE) handoff view-check view-check-fail clock-figures reset-fall reset-fall-fail RELEASE=2.7

# The judge reads the patched copy's design file and synthesized netlist
g150eco4-judge: g150eco4-synth
	@status=0; \
	signoff run signoff/$(TOP)_150eco4.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150eco4-port-margin || status=1; \
	$(MAKE) g150eco4-macro-power-rise || status=1; \
	$(call pending_run,g150eco4-macro-power,$(MAKE) g150eco4-macro-power) || status=1; \
	exit $$status

g150eco4-held-fail: $(R27_LAYOUT)/layout.done
	$(PYTHON) scripts/check_held_nets.py $(R27_BASE_DEF) $(R27_FINAL_DEF) --lef $(KIT_LEFS) \
	  --write-spoiled $(R27_LAYOUT)/spoiled.def > $(R27_LAYOUT)/spoiled.log
	if $(PYTHON) scripts/check_held_nets.py $(R27_BASE_DEF) $(R27_LAYOUT)/spoiled.def --lef $(KIT_LEFS) \
	     > $(R27_LAYOUT)/spoiled_check.log; then \
	  echo "held-net check passed a moved held wire"; exit 1; fi
	@echo "PASS  the held-net check fails on a moved held wire: $$(grep -m1 FAIL $(R27_LAYOUT)/spoiled_check.log)"

# Every spare set as in release 2.5 but the three whose cells ECO 4 uses
R27_USED_SETS := 24,31,33

g150eco4-spares: $(R27_LAYOUT)/layout.done
	$(PYTHON) scripts/check_spares.py --def $(R27_FINAL_DEF) $(SP2_SPARE_ARGS) --used $(R27_USED_SETS) \
	  --report $(R27_DIR)/spare_nets.txt --sets $$(wc -l < $(SP2_RESULTS)/spare_centres.txt) | tee $(R27_DIR)/spares.txt

g150eco4-port-margin:
	@mkdir -p $(R27_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150eco4 $(LP2_PORT_MARGIN) \
	  --work $(R27_DIR)/port_margin | tee $(R27_DIR)/port_margin.txt

# The SRAM count against the goal, which release 2.7 misses as release 2.6
# does, and against release 2.6's own count, which it may exceed by 10 uW
g150eco4-macro-power:
	@mkdir -p $(R27_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco4/power \
	  --activity build/signoff/$(TOP)_150eco4/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(R27_DIR)/macro_power.txt

g150eco4-macro-power-rise:
	@mkdir -p $(R27_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150eco4/power \
	  --activity build/signoff/$(TOP)_150eco4/activity/activity.tcl --a-ren enable-and-not-write \
	  --reference $(R26_DIR)/macro_power.txt --max-rise-uw 10 | tee $(R27_DIR)/macro_power_rise.txt

signoff-ci-g150eco4: g150eco4-src
	signoff run signoff/$(TOP)_150eco4.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150eco4

# -----------------------------------------------------------------------------
# New tests on the old RTL, and the locked bench on the new
# -----------------------------------------------------------------------------

# ECO 4's bench on release 2.6's RTL fails as on release 1.2's
# (mk/release_1_3.mk), and release 2.6's bench fails on release 2.7's RTL
# only where release 1.2's fails on release 1.3's
R27_OLD_DIR    := $(R27_DIR)/tests-fail
R27_LOCKED_DIR := $(R27_DIR)/locked

.PHONY: g150eco4-tests-fail g150eco4-locked

g150eco4-tests-fail:
	@rm -rf $(R27_OLD_DIR) && mkdir -p $(R27_OLD_DIR)
	$(call eco2_copy,$(R27_OLD_DIR),$(R26_RTL_PATCHES) eco/reset_bench.patch eco/core_reset_bench.patch)
	@$(ECO2_MAKE) DESIGN_JSON=$(R27_OLD_DIR)/design.json sim SIM_DIR=$(R27_OLD_DIR)/sim \
	  > $(R27_OLD_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R27_OLD_DIR),ECO4_NEW_FAILS,2.6,strict)

g150eco4-locked:
	@rm -rf $(R27_LOCKED_DIR) && mkdir -p $(R27_LOCKED_DIR)
	$(call eco2_copy,$(R27_LOCKED_DIR),$(R27_RTL_PATCHES) eco/reset_bench.patch)
	@$(ECO2_MAKE) DESIGN_JSON=$(R27_LOCKED_DIR)/design.json sim SIM_DIR=$(R27_LOCKED_DIR)/sim \
	  > $(R27_LOCKED_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R27_LOCKED_DIR),ECO4_LOCKED_FAILS,2.7,strict)

# The part of release 2.7's layout that ECO 4 changed, as for release 1.3.
# Its copy in doc/images is committed.
R27_PICTURE        := $(R27_DIR)/g150eco4_changed.png
R27_PICTURE_WINDOW := $(R13_PICTURE_WINDOW)

.PHONY: g150eco4-picture

g150eco4-picture: $(R27_LAYOUT)/layout.done
	$(PYTHON) scripts/spare_picture.py --def $(R27_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'u_core_reset.stages*_DFF_PN0_' 'u_ingest.ready$$_DFF_PP0_' 'u_out.east_valid$$_DFF_PP0_' --expect 4 \
	  --edit-list $(R27_EDIT_LIST) --window $(R27_PICTURE_WINDOW) --out $(R27_PICTURE)
	cp $(R27_PICTURE) doc/images/g150eco4_changed.png
