# =============================================================================
# release_2_0.mk : release 2.0, the 150 MHz grade
# =============================================================================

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
	$(call later_stamps_off,$(G150_STAMPS))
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

# The grade's routed layout for its run record, drawn as the README picture.
# Its copy in doc/images is committed.
G150_PICTURE := $(G150_DIR)/g150_layout.png

.PHONY: g150-picture

g150-picture: $(G150_STAMPS)/final.done
	$(PYTHON) scripts/readme_picture.py --def $(G150_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(G150_PICTURE)
	cp $(G150_PICTURE) doc/images/g150_layout.png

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

# The grade's design, lock and bench groups. Its RTL is release 1.1's, whose
# coverage and mutants signoff-ci-eco1 runs.
signoff-ci-g150: g150-src
	signoff run signoff/$(TOP)_150.toml --only lock,design,bench --out build/signoff-ci-g150
