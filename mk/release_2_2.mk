# =============================================================================
# release_2_2.mk : release 2.2, the grade's clock tree and port margin
# =============================================================================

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
	$(call later_stamps_off,$(LP2_STAMPS))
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
