# =============================================================================
# release_1_3.mk : release 1.3, ECO 4 in release 1.2's metal layers
# =============================================================================

# -----------------------------------------------------------------------------
# RTL and bench
# -----------------------------------------------------------------------------

# ECO 4: the core takes the fall of core_rst_n on core_clk edges, through its
# reset synchronizer, so that west_ready and east_valid fall on paths timed
# from a core_clk edge. Its RTL change is core_reset.patch and its new tests
# core_reset_bench.patch, on top of release 1.2's patches in a copy of their
# own.
R13_RTL_PATCHES := $(R12_RTL_PATCHES) eco/core_reset.patch
R13_PATCHES     := $(R13_RTL_PATCHES) eco/reset_bench.patch eco/core_reset_bench.patch
R13_SYNTH       := $(R13_DIR)/synth/$(TOP).v

.PHONY: eco4-src eco4-sim eco4-synth

eco4-src: $(R13_DIR)/src.done

$(R13_DIR)/src.hash: FORCE
	$(call stamp,$(R13_PATCHES) design.json $(call data_files,$(ECO_TREES)),$(R13_PATCHES))

$(R13_DIR)/src.done: $(R13_DIR)/src.hash
	rm -f $@
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R13_DIR)/eco ECO_PATCHES="$(R13_PATCHES)"
	touch $@

eco4-sim: $(R13_DIR)/src.done
	$(MAKE) --no-print-directory DESIGN_JSON=$(R13_DESIGN) sim SIM_DIR=$(R13_DIR)/sim

eco4-synth: $(R13_DIR)/src.done
	$(MAKE) --no-print-directory DESIGN_JSON=$(R13_DESIGN) synth SYNTH_DIR=$(R13_DIR)/synth

# -----------------------------------------------------------------------------
# Metal-only layout
# -----------------------------------------------------------------------------

# The change moves five pins and adds no cell: three on the core's reset
# synchronizer, and the reset pins of the flops of west_ready and east_valid
# from their tree leaves to the tree's root. Its edit list is committed as
# eco/eco4_edit_list_1_3.txt, and make writes it again from release 1.2's
# final netlist and stops when the two differ. The metal-only stage of
# release 1.2 applies it to a copy of release 1.2's final layout, whose
# folder lends the start its DEF and release 1.1's SDC.
R13_BASE_DEF  := $(R12_FINAL_DEF)
R13_START     := $(R13_DIR)/start
R13_EDIT_DIR  := $(R13_DIR)/edit
R13_EDIT_LIST := eco/eco4_edit_list_1_3.txt
R13_EDIT_ARGS  = --netlist $(R12_LAYOUT)/6_final.v --release 1.2
R13_VARIANT   := eco4
R13_FINAL_DEF := $(R13_LAYOUT)/6_final.def

.PHONY: eco4-edit-list eco4-edit-list-update eco4-edit-list-fail eco4-layout

eco4-edit-list: $(R13_EDIT_DIR)/edit.done

$(R13_EDIT_DIR)/edit.done: $(R12_LAYOUT)/layout.done $(R13_EDIT_LIST) scripts/core_reset_edit_list.py
	@mkdir -p $(R13_EDIT_DIR)
	$(PYTHON) scripts/core_reset_edit_list.py $(R13_EDIT_ARGS) --out $(R13_EDIT_DIR)/eco4_edit_list.txt
	@diff -u $(R13_EDIT_LIST) $(R13_EDIT_DIR)/eco4_edit_list.txt \
	  || { echo "eco4: $(R13_EDIT_LIST) differs from the list made now (make eco4-edit-list-update)"; exit 1; }
	touch $@

eco4-edit-list-update: $(R12_LAYOUT)/layout.done
	$(PYTHON) scripts/core_reset_edit_list.py $(R13_EDIT_ARGS) --out $(R13_EDIT_LIST)

# The list's checks on a netlist whose tie-high is a buffer, on one whose
# core_rst_n net passes an inverter and on one whose east_valid leaf has the
# root's other polarity, each of which must fail
eco4-edit-list-fail: FAIL_DIR := $(R13_EDIT_DIR)/fail
eco4-edit-list-fail: $(R12_LAYOUT)/layout.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,not-tie,$(PYTHON) scripts/core_reset_edit_list.py $(R13_EDIT_ARGS) --spoil not-tie --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,not-reset,$(PYTHON) scripts/core_reset_edit_list.py $(R13_EDIT_ARGS) --spoil not-reset --out $(FAIL_DIR)/list.txt)
	$(call expect_fail,odd-leaf,$(PYTHON) scripts/core_reset_edit_list.py $(R13_EDIT_ARGS) --spoil odd-leaf --out $(FAIL_DIR)/list.txt)

R13_RUN = FLOW_VARIANT=$(R13_VARIANT) RESULTS_DIR=$(CURDIR)/$(R13_LAYOUT) LOG_DIR=$(CURDIR)/$(R13_LAYOUT)/logs \
            REPORTS_DIR=$(CURDIR)/$(R13_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(R13_LAYOUT)/objects \
            TRIAL_START=$(CURDIR)/$(R13_START) TRIAL_DIR=$(CURDIR)/$(R13_LAYOUT) TRIAL_FILL_MARGIN_UM=60 \
            LAYER_PARASITICS_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ECO2_EDIT_LIST=$(CURDIR)/$(R13_EDIT_LIST)

eco4-layout: $(R13_LAYOUT)/layout.done

$(R13_LAYOUT)/layout.hash: $(R13_EDIT_DIR)/edit.done FORCE
	$(call stamp,$(R13_BASE_DEF) $(ECO_RESULTS)/6_final.sdc $(R13_EDIT_LIST) $(FLOW_COMMON) $(R12_SCRIPTS),\
	  $(TOOL_VERSIONS))

$(R13_LAYOUT)/layout.done: $(R13_LAYOUT)/layout.hash
	rm -rf $@ $(R13_FINAL_DEF) $(R13_LAYOUT)/6_final.gds $(R13_LAYOUT)/6_final.v $(R13_START)
	mkdir -p $(R13_LAYOUT)/logs $(R13_START)
	ln -s $(CURDIR)/$(R13_BASE_DEF) $(R13_START)/6_final.def
	ln -s $(CURDIR)/$(ECO_RESULTS)/6_final.sdc $(R13_START)/6_final.sdc
	$(call flow_run,$(R13_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco4_edit,\
	  $(R13_LAYOUT)/eco4_edit.log)
	$(call flow_run,$(R13_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=eco4_route,\
	  $(R13_LAYOUT)/eco4_route.log)
	$(PYTHON) scripts/trim_fill.py $(R13_FINAL_DEF) --nets $(R13_LAYOUT)/changed_nets.txt --lef $(KIT_LEFS) \
	  --out $(R13_LAYOUT)/trimmed.def | tee $(R13_LAYOUT)/trim_fill.txt
	mv $(R13_LAYOUT)/trimmed.def $(R13_FINAL_DEF)
	$(call flow_run,$(R13_RUN) do-gds,$(R13_LAYOUT)/eco4_gds.log)
	$(call flow_run,$(R13_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=eco4_report,\
	  $(R13_LAYOUT)/eco4_report.log)
	$(call flow_run,$(R13_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco2_database.tcl RUN_LOG_NAME_STEM=eco4_database,\
	  $(R13_LAYOUT)/eco4_database.log)
	cp $(R13_LAYOUT)/final.spef $(R13_LAYOUT)/6_final.spef
	$(PYTHON) scripts/check_held_nets.py $(R13_BASE_DEF) $(R13_FINAL_DEF) --lef $(KIT_LEFS) \
	  | tee $(R13_LAYOUT)/held_nets.txt
	@test -s $(R13_FINAL_DEF) && test -s $(R13_LAYOUT)/6_final.gds && test -s $(R13_LAYOUT)/6_final.v \
	  && test -s $(R13_LAYOUT)/6_final.odb
	touch $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Release 1.3's routed netlist against its RTL in one step, as for release
# 1.2. Release 1.2's routed netlist against release 1.3's RTL must be found
# to differ, and an undecided proof does not pass.
R13_EQUIV := $(EQUIV_DIR)/eco4
R13_EQUIV_RUN = $(MAKE) --no-print-directory DESIGN_JSON=$(R13_DESIGN) equiv-netlist EQUIV_HINTS=$(R13_DIR)/synth/stages

.PHONY: eco4-equiv eco4-equiv-fail

eco4-equiv: $(R13_EQUIV)/passed

$(R13_EQUIV)/inputs.hash: $(R13_LAYOUT)/layout.done eco4-synth FORCE
	$(call stamp,$(R13_LAYOUT)/6_final.v $(R13_DIR)/src.done $(R13_SYNTH) tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(R13_EQUIV)/passed: $(R13_EQUIV)/inputs.hash
	rm -f $@
	$(R13_EQUIV_RUN) EQUIV_NETLIST=$(R13_LAYOUT)/6_final.v EQUIV_OUT=$(@D)/run
	touch $@

eco4-equiv-fail: $(R12_LAYOUT)/layout.done eco4-synth
	@mkdir -p $(R13_EQUIV)/fail
	@status=0; $(R13_EQUIV_RUN) EQUIV_NETLIST=$(R12_LAYOUT)/6_final.v EQUIV_OUT=$(R13_EQUIV)/fail/run \
	  > $(R13_EQUIV)/fail/equiv.log 2>&1 || status=$$?; \
	verdict=$$(grep -h 'Verdict' $(R13_EQUIV)/fail/run/run.log | tail -1); \
	if [[ $$status = 0 ]] || ! grep -q 'NOT.EQUIVALENT\|NOT_EQUIVALENT\|not equivalent' <<< "$$verdict"; then \
	  echo "FAIL  release 1.2's final netlist against release 1.3: $$verdict"; exit 1; fi; \
	echo "PASS  release 1.2's final netlist differs from release 1.3's RTL: $$verdict" | cut -c1-240

# -----------------------------------------------------------------------------
# Own checks and sign-off
# -----------------------------------------------------------------------------

.PHONY: eco4-signoff eco4-checks eco4-judge eco4-held-fail signoff-ci-eco4

eco4-signoff: eco4-checks
	$(MAKE) eco4-judge

eco4-checks: eco4-layout eco4-src
	$(PYTHON) scripts/check_floorplan.py $(R13_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(R13_FINAL_DEF)
	$(MAKE) eco4-edit-list eco4-edit-list-fail eco4-held-fail
	$(MAKE) reset-xcheck RESET_NETLIST=$(R13_LAYOUT)/6_final.v RESET_DIR=$(R13_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(R13_LAYOUT)/6_final.v SCAN_DIR=$(R13_DIR)/scan
	$(MAKE) eco4-equiv eco4-equiv-fail
	$(MAKE) eco4-tests-fail eco4-locked
	$(MAKE) handoff view-check view-check-fail clock-figures reset-fall reset-fall-fail RELEASE=1.3

# The judge reads the patched copy's design file and synthesized netlist
eco4-judge: eco4-synth
	signoff run signoff/$(TOP)_eco4.toml $(SIGNOFF_FLAGS)

# The held-net check on a copy of the ECO's DEF with one held wire moved,
# which must fail
eco4-held-fail: $(R13_LAYOUT)/layout.done
	$(PYTHON) scripts/check_held_nets.py $(R13_BASE_DEF) $(R13_FINAL_DEF) --lef $(KIT_LEFS) \
	  --write-spoiled $(R13_LAYOUT)/spoiled.def > $(R13_LAYOUT)/spoiled.log
	if $(PYTHON) scripts/check_held_nets.py $(R13_BASE_DEF) $(R13_LAYOUT)/spoiled.def --lef $(KIT_LEFS) \
	     > $(R13_LAYOUT)/spoiled_check.log; then \
	  echo "held-net check passed a moved held wire"; exit 1; fi
	@echo "PASS  the held-net check fails on a moved held wire: $$(grep -m1 FAIL $(R13_LAYOUT)/spoiled_check.log)"

signoff-ci-eco4: eco4-src
	signoff run signoff/$(TOP)_eco4.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco4

# -----------------------------------------------------------------------------
# New tests on the old RTL, and the locked bench on the new
# -----------------------------------------------------------------------------

# ECO 4's bench on release 1.2's RTL fails with each of these errors in
# every run that has a core reset, and every other run passes. The bench patch touches tb/ alone, so it applies
# without the RTL patch. The table serves release 2.7 as well.
R13_OLD_DIR := $(R13_DIR)/tests-fail

define ECO4_NEW_FAILS
core_reset|ERROR stream outputs changed between core_clk edges
registers|ERROR stream outputs changed between core_clk edges
hazards|ERROR stream outputs changed between core_clk edges
endef
export ECO4_NEW_FAILS

# Release 1.2's bench, locked, on release 1.3's RTL. It may fail only where
# the ECO changes what it reads, as listed with the reason.
R13_LOCKED_DIR := $(R13_DIR)/locked

define ECO4_LOCKED_FAILS
core_reset|ERROR west_ready not low in core reset|west_ready falls after the second core_clk edge from the fall, from release 1.3
core_reset|ERROR east_valid not low in core reset|east_valid falls after the second core_clk edge from the fall, from release 1.3
registers|ERROR west_ready not low in core reset|west_ready falls after the second core_clk edge from the fall, from release 1.3
hazards|ERROR west_ready not low in core reset|west_ready falls after the second core_clk edge from the fall, from release 1.3
endef
export ECO4_LOCKED_FAILS

.PHONY: eco4-tests-fail eco4-locked

eco4-tests-fail:
	@rm -rf $(R13_OLD_DIR) && mkdir -p $(R13_OLD_DIR)
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R13_OLD_DIR)/eco \
	  ECO_PATCHES="$(R12_RTL_PATCHES) eco/reset_bench.patch eco/core_reset_bench.patch"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(R13_OLD_DIR)/eco/src/design.json sim SIM_DIR=$(R13_OLD_DIR)/sim \
	  > $(R13_OLD_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R13_OLD_DIR),ECO4_NEW_FAILS,1.2,strict)

eco4-locked:
	@rm -rf $(R13_LOCKED_DIR) && mkdir -p $(R13_LOCKED_DIR)
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(R13_LOCKED_DIR)/eco ECO_PATCHES="$(R13_RTL_PATCHES) eco/reset_bench.patch"
	@$(MAKE) --no-print-directory DESIGN_JSON=$(R13_LOCKED_DIR)/eco/src/design.json sim SIM_DIR=$(R13_LOCKED_DIR)/sim \
	  > $(R13_LOCKED_DIR)/sim.log 2>&1 || true
	$(call eco2_judge,$(R13_LOCKED_DIR),ECO4_LOCKED_FAILS,1.3,strict)

# The part of release 1.3's layout that ECO 4 changed, with the core's reset
# synchronizer and the two port flops marked and the rerouted nets drawn. Its
# copy in doc/images is committed.
R13_PICTURE        := $(R13_DIR)/eco4_changed.png
R13_PICTURE_WINDOW := 0 0 2284 1142

.PHONY: eco4-picture

eco4-picture: $(R13_LAYOUT)/layout.done
	$(PYTHON) scripts/spare_picture.py --def $(R13_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'u_core_reset.stages*_DFF_PN0_' 'u_ingest.ready$$_DFF_PP0_' 'u_out.east_valid$$_DFF_PP0_' --expect 4 \
	  --edit-list $(R13_EDIT_LIST) --window $(R13_PICTURE_WINDOW) --out $(R13_PICTURE)
	cp $(R13_PICTURE) doc/images/eco4_changed.png
