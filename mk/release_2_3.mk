# =============================================================================
# release_2_3.mk : release 2.3, spare cells and the metal-only trial
# =============================================================================

# -----------------------------------------------------------------------------
# Release 2.3, spare cells in the low-power grade's base layers
# -----------------------------------------------------------------------------

# Release 2.2's netlist with spare cell sets added after global placement
# and before the scan stitch, on release 2.2's floorplan, tree, skew
# buffers, repair budget and margins (XTE design plan, section 15)
SP_INPUTS   := $(FLOW_DIR)/inputs-$(SP_VARIANT)

# Each set holds two scan flops behind their own clock gate and reset
# buffer, the logic below, and the tie cells of its inputs. The sets are
# spread so that every site lies within the reach of a whole set, and keep
# clear of east_ready's cone by the clearance.
SP_FLOPS      := 2
SP_LOGIC      := nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 1 aoi21 sg13g2_a21oi_1 1 aoi22 sg13g2_a22oi_1 1 \
                 oai21 sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 inv sg13g2_inv_1 2 \
                 buffer sg13g2_buf_4 2
SP_REACH_UM   := 200
SP_CLEARANCE  := 20
SP_CONE_CHECK_UM := 10
SP_SETTINGS    = SPARE_SCRIPT=$(CURDIR)/flow/spares.tcl SPARE_FLOPS=$(SP_FLOPS) SPARE_LOGIC="$(SP_LOGIC)" \
                 SPARE_REACH_UM=$(SP_REACH_UM) SPARE_CONE_CLEARANCE_UM=$(SP_CLEARANCE) PYTHON=$(PYTHON)

SP_RUN = $(subst FLOW_VARIANT=$(LP2_VARIANT),FLOW_VARIANT=$(SP_VARIANT),$(subst $(LP2_INPUTS),$(SP_INPUTS),\
           $(subst POST_CTS_TCL=$(CURDIR)/flow/post_cts_east.tcl,POST_CTS_TCL=$(CURDIR)/flow/post_cts_spares.tcl,\
           $(LP2_RUN)))) $(SP_SETTINGS)

SP_COMMON := $(LP2_COMMON) flow/spares.tcl scripts/spare_sites.py flow/post_cts_spares.tcl

.PHONY: g150sp-place g150sp-check-floorplan g150sp-early g150sp-equiv-place g150sp-cts g150sp-route \
        g150sp-recover g150sp-eco g150sp-final g150sp-equiv

g150sp-place: $(SP_STAMPS)/place.done

$(SP_STAMPS)/place.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_DIR)/synth/cells.txt $(SP_COMMON) $(PLACE_SCRIPTS),\
	  $(LP_PLACE_ARGS) $(SP_SETTINGS) $(TOOL_VERSIONS))

$(SP_STAMPS)/place.done: $(SP_STAMPS)/place.hash
	rm -f $@
	rm -rf $(SP_RESULTS) $(SP_REPORTS) $(SP_LOGS)
	$(call later_stamps_off,$(SP_STAMPS))
	mkdir -p $(SP_INPUTS)
	cp $(LP_SYNTH) $(SP_INPUTS)/$(TOP).v
	cp $(LP_DIR)/synth/cells.txt $(SP_INPUTS)/cells.txt
	$(call flow_run,$(SP_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150sp_place.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150sp_placed.log)
	$(PYTHON) scripts/check_route.py placed $(SP_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150sp-check-floorplan: $(SP_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(SP_RESULTS)/placed.def --config flow/config.mk

g150sp-early: $(SP_STAMPS)/place.done
	signoff run signoff/$(TOP)_150sp.toml --early $(SP_RESULTS)/placed.def

g150sp-equiv-place: $(EQUIV_DIR)/g150sp-place/passed

$(EQUIV_DIR)/g150sp-place/inputs.hash: $(SP_STAMPS)/place.done FORCE
	$(call stamp,$(SP_RESULTS)/placed.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp-place/passed: $(EQUIV_DIR)/g150sp-place/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(SP_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

g150sp-cts: $(SP_STAMPS)/cts.done

$(SP_STAMPS)/cts.hash: $(SP_STAMPS)/place.done FORCE
	$(call stamp,$(SP_RESULTS)/3_place.odb $(SP_RESULTS)/3_place.sdc $(SP_COMMON) $(CTS_SCRIPTS) \
	  flow/post_cts_east.tcl,$(LP2_CTS_ARGS) $(LP2_EAST_SKEW_CELL) $(TOOL_VERSIONS))

$(SP_STAMPS)/cts.done: $(SP_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) do-cts,$(FLOW_DIR)/g150sp_cts.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150sp_cts_report.log)
	touch $@

g150sp-route: $(SP_STAMPS)/route.done

$(SP_STAMPS)/grt.hash: $(SP_STAMPS)/cts.done FORCE
	$(call stamp,$(SP_RESULTS)/4_cts.odb $(SP_RESULTS)/4_cts.sdc $(SP_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(SP_STAMPS)/grt.done: $(SP_STAMPS)/grt.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) do-5_1_grt,$(FLOW_DIR)/g150sp_global_route.log)
	$(PYTHON) scripts/check_route.py global $(SP_REPORTS)/grt_summary.txt $(SP_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	touch $@

$(SP_STAMPS)/route.done: $(SP_STAMPS)/grt.done
	rm -f $@
	$(call flow_run,$(SP_RUN) do-5_2_route,$(FLOW_DIR)/g150sp_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_2_route.log $(SP_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150sp_route_report.log)
	cp $(SP_RESULTS)/5_2_route.odb $(SP_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery keeps 70 ps of setup in the router's timer, the sign-off
# floor of 50 ps plus the 18 ps by which the router read register paths high
# in release 2.0, leaves the east_ready and SRAM capture paths alone, and
# keeps the tree as built
SP_RECOVERY := $(LP2_RECOVERY)

g150sp-recover: $(SP_STAMPS)/recover.done

$(SP_STAMPS)/recover.hash: $(SP_STAMPS)/route.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route_detailed.odb $(SP_RESULTS)/route.spef $(SP_RESULTS)/5_1_grt.sdc \
	  $(SP_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(SP_RECOVERY) $(TOOL_VERSIONS))

$(SP_STAMPS)/recover.done: $(SP_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(SP_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(SP_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(SP_RECOVERY),$(FLOW_DIR)/g150sp_recover.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_3_power_recovery.log $(SP_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(FLOW_DIR)/g150sp_recover_report.log)
	touch $@

# The timing ECO keeps the same 70 ps of setup
SP_ECO := $(LP2_ECO)

g150sp-eco: $(SP_STAMPS)/eco.done

$(SP_STAMPS)/eco.hash: $(SP_STAMPS)/recover.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route_recovered.odb $(SP_RESULTS)/recover.spef $(SP_RESULTS)/5_1_grt.sdc \
	  $(SP_COMMON) $(G150_ECO_SCRIPTS),$(SP_ECO) $(TOOL_VERSIONS))

$(SP_STAMPS)/eco.done: $(SP_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(SP_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(SP_REPORTS) $(SP_ECO),$(FLOW_DIR)/g150sp_eco.log)
	$(PYTHON) scripts/check_route.py detail $(SP_LOGS)/5_5_timing_eco.log $(SP_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150sp_eco_report.log)
	touch $@

SP_FINAL_DEF := $(SP_RESULTS)/6_final.def

g150sp-final: $(SP_STAMPS)/final.done

$(SP_STAMPS)/final.hash: $(SP_STAMPS)/eco.done FORCE
	$(call stamp,$(SP_RESULTS)/5_2_route.odb $(SP_RESULTS)/5_1_grt.sdc $(SP_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(SP_STAMPS)/final.done: $(SP_STAMPS)/final.hash
	rm -f $@ $(SP_FINAL_DEF) $(SP_RESULTS)/6_final.gds
	$(call flow_run,$(SP_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150sp_final.log)
	$(call flow_run,$(SP_RUN) do-gds,$(FLOW_DIR)/g150sp_gds.log)
	$(call flow_run,$(SP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150sp_final_report.log)
	@test -s $(SP_FINAL_DEF) && test -s $(SP_RESULTS)/6_final.gds && test -s $(SP_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.1's RTL
g150sp-equiv: $(EQUIV_DIR)/g150sp/passed

$(EQUIV_DIR)/g150sp/inputs.hash: $(SP_STAMPS)/final.done FORCE
	$(call stamp,$(SP_RESULTS)/6_final.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp/passed: $(EQUIV_DIR)/g150sp/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(SP_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

# The router's power estimate by stage, on release 2.1's activity, for the
# run record (sign-off's figure is the one of record)
SP_POWER_RUN = $(SP_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(SP_REPORTS) \
                RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

# sp_power(name, database, SDC, SPEF or empty)
define sp_power
	$(call flow_run,$(SP_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(SP_RESULTS)/$(4)) POWER_NAME=$(1),$(FLOW_DIR)/g150sp_power_$(1).log)
endef

.PHONY: g150sp-power g150sp-picture

g150sp-power: $(SP_STAMPS)/final.done $(LP_ACTIVITY)
	$(call sp_power,place,3_place.odb,3_place.sdc,)
	$(call sp_power,cts,4_cts.odb,4_cts.sdc,)
	$(call sp_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call sp_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call sp_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call sp_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(SP_REPORTS)/place_power_instances.tsv \
	  cts=$(SP_REPORTS)/cts_power_instances.tsv grt=$(SP_REPORTS)/grt_power_instances.tsv \
	  routed=$(SP_REPORTS)/routed_power_instances.tsv recovered=$(SP_REPORTS)/recovered_power_instances.tsv \
	  final=$(SP_REPORTS)/final_power_instances.tsv | tee $(SP_REPORTS)/power_groups.txt

SP_PICTURE := $(SP_DIR)/g150sp_layout.png

g150sp-picture: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/readme_picture.py --def $(SP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(SP_PICTURE)
	cp $(SP_PICTURE) doc/images/g150sp_layout.png

# Release 2.3's routed layout with every spare cell marked and each set
# numbered at its centre. Its copy in doc/images is committed.
SP_SPARE_PICTURE := $(SP_DIR)/g150sp_spares.png

.PHONY: g150sp-spare-picture

g150sp-spare-picture: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/spare_picture.py --def $(SP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'spare_*' --centres $(SP_RESULTS)/spare_centres.txt \
	  --expect $$(( 20 * $$(wc -l < $(SP_RESULTS)/spare_centres.txt) )) --out $(SP_SPARE_PICTURE)
	cp $(SP_SPARE_PICTURE) doc/images/g150sp_spares.png

# Release 2.3: its layout, the same own checks on it, the spare sets'
# counts, reach and fanouts, its views and their timing against sign-off's,
# the sign-off of its configuration, the east_ready margin and the power
# goal counted with the SRAMs' exact states
.PHONY: g150sp-signoff g150sp-checks g150sp-judge

g150sp-signoff: g150sp-checks
	$(MAKE) g150sp-judge

g150sp-checks: g150sp-final g150lp-src
	$(PYTHON) scripts/check_floorplan.py $(SP_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(SP_FINAL_DEF)
	$(MAKE) g150sp-spares g150sp-checks-fail
	$(MAKE) reset-xcheck RESET_NETLIST=$(SP_RESULTS)/6_final.v RESET_DIR=$(SP_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(SP_RESULTS)/6_final.v SCAN_DIR=$(SP_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.3

g150sp-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150sp.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150sp-port-margin || status=1; \
	$(call pending_run,g150sp-macro-power,$(MAKE) g150sp-macro-power) || status=1; \
	exit $$status

# Release 2.3's own targets, as release 2.2's, on its own sign-off
.PHONY: g150sp-port-margin g150sp-macro-power g150sp-spares g150sp-spares-place g150sp-checks-fail \
        g150sp-router-signoff

g150sp-port-margin:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp $(LP2_PORT_MARGIN) \
	  --work $(SP_DIR)/port_margin | tee $(SP_DIR)/port_margin.txt

g150sp-macro-power:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150sp/power \
	  --activity build/signoff/$(TOP)_150sp/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(SP_DIR)/macro_power.txt

# Spare sets: the mix in every set, their share of the block's cells, the
# reach of every site, and the fanout of every spare clock and reset net
SP_MIX := sg13g2_sdfrbpq_1=$(SP_FLOPS),sg13g2_slgcp_1=1,sg13g2_buf_1=1,sg13g2_tielo=4,$(shell \
            printf '%s %s %s\n' $(SP_LOGIC) | awk '{print $$2 "=" $$3}' | sort | \
            awk -F= '{count[$$1] += $$2} END {for (name in count) {printf "%s%s=%d", sep, name, count[name]; sep = ","}}')
SP_SPARE_ARGS = --lefs $(KIT_LEFS) --mix $(SP_MIX) --reach-um $(SP_REACH_UM) --extent-um 25 --min-pct 1.0 \
                --max-pct 2.0 --cone-clearance-um $(SP_CONE_CHECK_UM)

g150sp-spares: $(SP_STAMPS)/final.done
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/check_spares.py --def $(SP_FINAL_DEF) $(SP_SPARE_ARGS) --report $(SP_DIR)/spare_nets.txt \
	  --sets $$(wc -l < $(SP_RESULTS)/spare_centres.txt) | tee $(SP_DIR)/spares.txt

# The same on the placement, before the tree builder has given the clock
# gates their leaf nets, for CI
g150sp-spares-place: $(SP_STAMPS)/place.done
	$(PYTHON) scripts/check_spares.py --def $(SP_RESULTS)/placed.def $(SP_SPARE_ARGS) --before-tree \
	  --sets $$(wc -l < $(SP_RESULTS)/spare_centres.txt)

# The spare check must fail on release 2.2's layout, which has no sets, and
# on release 2.3's with one set taken out
g150sp-checks-fail: FAIL_DIR := $(SP_DIR)/checks-fail
g150sp-checks-fail: $(SP_STAMPS)/final.done $(LP2_STAMPS)/final.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(call expect_fail,spares-2.2,$(PYTHON) scripts/check_spares.py --def $(LP2_FINAL_DEF) $(SP_SPARE_ARGS))
	@grep -q '^FAIL  sets' $(FAIL_DIR)/spares-2.2.log \
	  || { echo "FAIL  spares-2.2: the check failed, but not on the sets"; exit 1; }
	$(PYTHON) scripts/drop_spare_set.py $(SP_FINAL_DEF) --set 20 --out $(FAIL_DIR)/dropped.def
	$(call expect_fail,spares-dropped,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/dropped.def $(SP_SPARE_ARGS))
	@grep -q '^FAIL  reach' $(FAIL_DIR)/spares-dropped.log \
	  || { echo "FAIL  spares-dropped: the check failed, but not on the reach"; exit 1; }

# Worst setup slack of each unit against the delay of a metal fix through a
# spare cell, on sign-off's parasitics at the slow corner (XTE design plan,
# section 15.5)
.PHONY: g150sp-unit-slack g150sp-unit-slack-fail

g150sp-unit-slack:
	@mkdir -p $(SP_DIR)
	$(PYTHON) scripts/unit_slack.py --signoff build/signoff/$(TOP)_150sp --sdc $(G150_SDC) --port east_ready \
	  --mode func --threads $(THREADS) --work $(SP_DIR)/unit_slack --out $(SP_DIR)/unit_slack.rst \
	  | tee $(SP_DIR)/unit_slack.txt

g150sp-unit-slack-fail: FAIL_DIR := build/unit-slack-fail
g150sp-unit-slack-fail:
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)/$(TOP)_150sp/parasitics
	@for folder in layout liberty timing; do \
	  ln -s $(CURDIR)/build/signoff/$(TOP)_150sp/$$folder $(FAIL_DIR)/$(TOP)_150sp/$$folder; done
	$(call expect_fail,no-parasitics,$(PYTHON) scripts/unit_slack.py --signoff $(FAIL_DIR)/$(TOP)_150sp \
	  --sdc $(G150_SDC) --threads $(THREADS) --work $(FAIL_DIR)/work --out $(FAIL_DIR)/unit_slack.rst)
	@grep -q '^FAIL  .*/slow_1p08V_125C.spef is missing' $(FAIL_DIR)/no-parasitics.log \
	  || { echo "FAIL  no-parasitics: not the missing-SPEF failure"; exit 1; }

SP_SLACK_FLOW    := $(SP_DIR)/endpoint_slack/flow
SP_SLACK_RESULTS := $(SP_SLACK_FLOW)/results/ihp-sg13g2/$(TOP)/$(SP_VARIANT)

g150sp-router-signoff:
	@mkdir -p $(SP_SLACK_RESULTS)
	for file in 6_final.odb 6_final.sdc final.spef; do \
	  ln -sfn $(CURDIR)/$(SP_RESULTS)/$$file $(SP_SLACK_RESULTS)/$$file; done
	$(call flow_run,$(SP_RUN) WORK_HOME=$(CURDIR)/$(SP_SLACK_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl \
	  RUN_LOG_NAME_STEM=endpoint_slack SLACK_DB=6_final.odb SLACK_SDC=6_final.sdc \
	  SLACK_SPEF=$(CURDIR)/$(SP_SLACK_RESULTS)/final.spef SLACK_REPORT=$(CURDIR)/$(SP_DIR)/endpoint_slack.tsv,\
	  $(SP_DIR)/endpoint_slack.log)
	$(PYTHON) scripts/router_signoff.py --router $(SP_DIR)/endpoint_slack.tsv --signoff build/signoff/$(TOP)_150sp \
	  --out $(SP_DIR)/router_signoff.rst

# -----------------------------------------------------------------------------
# Release 2.3, metal-only trial
# -----------------------------------------------------------------------------

# One spare set of release 2.3's final layout reconnected on the signal
# metals: a spare buffer into a net with slack, and the set's clock gate
# enable and second flop's D on register outputs. Only the nets whose pins
# change are routed again, around every other net's wiring held as it was.
# The trial is not released. Its scripts are the metal-only flow of the next
# fix (XTE design plan, section 15.7).
TRIAL_DIR     := build/g150sp-trial
TRIAL_VARIANT := g150sp-trial

# Slack is the worst of both corners from the release's own extraction.
# Fill within the margin of the changed nets' cells is shown to the router.
TRIAL_SETTINGS := TRIAL_START=$(CURDIR)/$(SP_RESULTS) TRIAL_DIR=$(CURDIR)/$(TRIAL_DIR) TRIAL_REACH_UM=150 \
                  TRIAL_SETUP_NS=1.0 TRIAL_HOLD_NS=0.3 TRIAL_PIN_HOLD_NS=0.15 TRIAL_EAST_CLEARANCE_UM=100 \
                  TRIAL_FILL_MARGIN_UM=60
TRIAL_RUN = $(subst FLOW_VARIANT=$(SP_VARIANT),FLOW_VARIANT=$(TRIAL_VARIANT),$(SP_RUN)) \
              RESULTS_DIR=$(CURDIR)/$(TRIAL_DIR) LOG_DIR=$(CURDIR)/$(TRIAL_DIR)/logs \
              REPORTS_DIR=$(CURDIR)/$(TRIAL_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(TRIAL_DIR)/objects \
              $(TRIAL_SETTINGS)
TRIAL_SCRIPTS := flow/trial_edit.tcl flow/trial_route.tcl flow/trial_report.tcl scripts/check_held_nets.py

.PHONY: g150sp-trial g150sp-trial-check-fail g150sp-trial-signoff

g150sp-trial: $(TRIAL_DIR)/trial.done

$(TRIAL_DIR)/trial.hash: $(SP_STAMPS)/final.done FORCE
	$(call stamp,$(SP_FINAL_DEF) $(SP_RESULTS)/6_final.sdc $(SP_RESULTS)/final_slow.spef \
	  $(SP_RESULTS)/final_fast.spef $(SP_RESULTS)/spare_centres.txt $(SP_COMMON) $(TRIAL_SCRIPTS),\
	  $(TRIAL_SETTINGS) $(TOOL_VERSIONS))

$(TRIAL_DIR)/trial.done: $(TRIAL_DIR)/trial.hash
	rm -f $@ $(TRIAL_DIR)/6_final.def $(TRIAL_DIR)/6_final.gds $(TRIAL_DIR)/6_final.v
	mkdir -p $(TRIAL_DIR)/logs
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_edit.tcl RUN_LOG_NAME_STEM=trial_edit,\
	  $(TRIAL_DIR)/trial_edit.log)
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_route,\
	  $(TRIAL_DIR)/trial_route.log)
	$(call flow_run,$(TRIAL_RUN) do-gds,$(TRIAL_DIR)/trial_gds.log)
	$(call flow_run,$(TRIAL_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=trial_report,\
	  $(TRIAL_DIR)/trial_report.log)
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/6_final.def --lef $(KIT_LEFS) \
	  | tee $(TRIAL_DIR)/held_nets.txt
	@test -s $(TRIAL_DIR)/6_final.def && test -s $(TRIAL_DIR)/6_final.gds && test -s $(TRIAL_DIR)/6_final.v
	touch $@

# The held-net check on a copy of the trial DEF with one held wire moved,
# which must fail
g150sp-trial-check-fail: $(TRIAL_DIR)/trial.done
	$(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/6_final.def --lef $(KIT_LEFS) \
	  --write-spoiled $(TRIAL_DIR)/spoiled.def
	if $(PYTHON) scripts/check_held_nets.py $(SP_FINAL_DEF) $(TRIAL_DIR)/spoiled.def --lef $(KIT_LEFS); then \
	  echo "held-net check passed a moved held wire"; exit 1; fi

# The trial's whole sign-off, with its [frozen] table on release 2.3's
# final layout, and the east_ready margin on its timing. It stands outside
# make signoff, since the trial is not released.
g150sp-trial-signoff: g150sp-trial g150sp-trial-check-fail g150lp-src
	@status=0; \
	signoff run signoff/$(TOP)_150sp_trial.toml $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp_trial $(LP2_PORT_MARGIN) \
	  --work $(TRIAL_DIR)/port_margin | tee $(TRIAL_DIR)/port_margin.txt || status=1; \
	exit $$status
