# =============================================================================
# release_2_4.mk : release 2.4, ECO 2 in release 2.3's metal layers
# =============================================================================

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
        g150eco2-estimate g150eco2-estimate-routed g150eco2-estimate-fail g150eco2-layout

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

# The same table on the metal-only layout as routed, on its own extraction,
# which alone sees the coupling that rerouted source nets bring to held ones
ECO2_ESTIMATE_RUN = timeout 1800 $(FLOW) $(ECO2_RUN_BASE) ECO2_ESTIMATE_DIR=$(CURDIR)/$(1) ECO2_LISTS=$(CURDIR)/$(2) \
                      RESULTS_DIR=$(CURDIR)/$(1) LOG_DIR=$(CURDIR)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(1)/reports \
                      OBJECTS_DIR=$(CURDIR)/$(1)/objects run RUN_SCRIPT=$(CURDIR)/flow/eco2_estimate.tcl \
                      RUN_LOG_NAME_STEM=estimate

g150eco2-estimate-routed: $(ECO2_LAYOUT)/layout.done g150eco2-estimate
	@mkdir -p $(ECO2_ESTIMATE_DIR)/routed
	$(call ECO2_ESTIMATE_RUN,$(ECO2_ESTIMATE_DIR)/routed,$(ECO2_EDIT_LIST)) ECO2_ROUTED=$(CURDIR)/$(ECO2_LAYOUT) \
	  > $(ECO2_ESTIMATE_DIR)/routed.flow.log 2>&1 || { tail -20 $(ECO2_ESTIMATE_DIR)/routed.flow.log; exit 1; }
	$(PYTHON) scripts/eco2_estimate_table.py $(ECO2_ESTIMATE_DIR) | tee $(ECO2_ESTIMATE_DIR)/table.txt

# The path table must stop on a source net missing from the layout, and its
# table on a report with a net's block dropped or a slack line spoiled
ECO2_ESTIMATE_FAIL := $(ECO2_ESTIMATE_DIR)/fail

g150eco2-estimate-fail: g150eco2-estimate
	@rm -rf $(ECO2_ESTIMATE_FAIL) && mkdir -p $(ECO2_ESTIMATE_FAIL)
	@sed 's/ net4807 / net4807_missing /' $(ECO2_EDIT_LIST) > $(ECO2_ESTIMATE_FAIL)/missing_net.txt
	@if $(call ECO2_ESTIMATE_RUN,$(ECO2_ESTIMATE_FAIL)/run,$(ECO2_ESTIMATE_FAIL)/missing_net.txt) \
	     > $(ECO2_ESTIMATE_FAIL)/missing_net.log 2>&1 || ! grep -q FLW-0422 $(ECO2_ESTIMATE_FAIL)/missing_net.log; then \
	  echo "FAIL  the path table did not stop on a source net that is not in the layout"; exit 1; fi
	@echo "PASS  missing source net: $$(grep -m1 FLW-0422 $(ECO2_ESTIMATE_FAIL)/missing_net.log)"
	@for spoil in dropped-net bad-slack; do \
	  rm -rf $(ECO2_ESTIMATE_FAIL)/$$spoil && mkdir -p $(ECO2_ESTIMATE_FAIL)/$$spoil && \
	  cp -r $(ECO2_ESTIMATE_DIR)/sets_31_25_30 $(ECO2_ESTIMATE_DIR)/sets_31_25_30.txt $(ECO2_ESTIMATE_FAIL)/$$spoil/ && \
	  report=$(ECO2_ESTIMATE_FAIL)/$$spoil/sets_31_25_30/sets_31_25_30.sources.rpt; \
	  case $$spoil in \
	    dropped-net) awk '/^@@ / { skip = ($$3 == "net4807") } !skip' $$report > $$report.new ;; \
	    bad-slack) sed '0,/slack (MET)/s//slack (M E T)/' $$report > $$report.new ;; \
	  esac; mv $$report.new $$report; \
	  if $(PYTHON) scripts/eco2_estimate_table.py $(ECO2_ESTIMATE_FAIL)/$$spoil > $(ECO2_ESTIMATE_FAIL)/$$spoil.log; then \
	    echo "FAIL  the path table passed a report with a $$spoil fault"; exit 1; fi; \
	  echo "PASS  $$spoil: $$(grep -m1 '^eco2 estimate' $(ECO2_ESTIMATE_FAIL)/$$spoil.log)"; \
	done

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
	  --centres $(SP_RESULTS)/spare_centres.txt --edit-list $(ECO2_EDIT_LIST) --window 680 450 1580 1040 \
	  --out $(ECO2_PICTURE)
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

signoff-ci-g150eco2: g150eco2-src
	signoff run signoff/$(TOP)_150eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150eco2
