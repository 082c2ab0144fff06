# =============================================================================
# release_1_1.mk : release 1.1, ECO 1 on the routed release 1.0
# =============================================================================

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

# The ECO's layout with its new cells marked in white and the removed ones in
# red, for its run record. Its copy in doc/images is committed.
ECO_PICTURE := build/eco/eco1_cells.png

.PHONY: eco-picture

eco-picture: $(FLOW_STAMPS)/eco1.done
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --start-def $(FINAL_DEF) \
	  --lefs $(KIT_LEFS) --macros $(MACROS) --out $(ECO_PICTURE)
	cp $(ECO_PICTURE) doc/images/eco1_cells.png

# The ECO's configuration on the patched copy
signoff-ci-eco1: eco-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1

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
