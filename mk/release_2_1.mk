# =============================================================================
# release_2_1.mk : release 2.1, the grade with its power recovered
# =============================================================================

# -----------------------------------------------------------------------------
# Release 2.1, the grade with its power recovered
# -----------------------------------------------------------------------------

# Release 2.0's RTL with the power patch on top of the ECO's, in a copy of
# its own with the grade's clocks, laid out in a flow variant of its own on
# the grade's floorplan scripts and constraints
LP_PATCHES  := eco/rtl.patch eco/bench.patch eco/power.patch
LP_ECO_DIR  := $(LP_DIR)/eco
LP_DESIGN   := $(LP_DIR)/design.json
LP_MAKE      = $(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) SDC=$(G150_SDC)
LP_SYNTH    := $(LP_DIR)/synth/$(TOP).v
LP_INPUTS   := $(FLOW_DIR)/inputs-$(LP_VARIANT)

.PHONY: g150lp-src g150lp-sim g150lp-synth g150lp-place g150lp-check-floorplan g150lp-early g150lp-equiv-place \
        g150lp-cts g150lp-route g150lp-eco g150lp-recover g150lp-final g150lp-equiv

g150lp-src: $(LP_DIR)/src.done

$(LP_DIR)/src.hash: FORCE
	$(call stamp,$(LP_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(LP_PATCHES))

$(LP_DIR)/src.done: $(LP_DIR)/src.hash
	rm -f $@
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(LP_ECO_DIR) ECO_PATCHES="$(LP_PATCHES)"
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [dict(port="core_clk", period_ns=6.667, target_ns=6.667), \
	                      dict(port="axi_clk", period_ns=13.333, target_ns=13.333)]; \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(LP_SRC)/design.json $(LP_DESIGN) $(G150_SDC)
	touch $@

$(LP_DESIGN): $(LP_DIR)/src.done ;

g150lp-sim: $(LP_DIR)/src.done
	$(LP_MAKE) sim SIM_DIR=$(LP_DIR)/sim

g150lp-synth: $(LP_DIR)/src.done
	$(LP_MAKE) synth SYNTH_DIR=$(LP_DIR)/synth

# The grade's flow settings, in the variant's own folders. The first global
# placement ended with its top 1% of routing demand at 1.02 of the placer's
# target and left 7 overflowing edges at the register file's read-back
# logic, where release 2.0 ended at 0.97 and routed clean. The placer aims
# at 0.95 instead.
LP_RUN = $(subst FLOW_VARIANT=$(G150_VARIANT),FLOW_VARIANT=$(LP_VARIANT),\
           $(subst $(G150_INPUTS),$(LP_INPUTS),$(G150_RUN))) \
         GLOBAL_PLACEMENT_ARGS="$(LP_PLACE_ARGS)"
LP_PLACE_ARGS := -routability_target_rc_metric 0.95

LP_COMMON := $(G150_COMMON)

g150lp-place: $(LP_STAMPS)/place.done

$(LP_STAMPS)/place.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_DIR)/synth/cells.txt $(LP_COMMON) $(PLACE_SCRIPTS),$(LP_PLACE_ARGS) $(TOOL_VERSIONS))

$(LP_STAMPS)/place.done: $(LP_STAMPS)/place.hash
	rm -f $@
	rm -rf $(LP_RESULTS) $(LP_REPORTS) $(LP_LOGS)
	$(call later_stamps_off,$(LP_STAMPS))
	mkdir -p $(LP_INPUTS)
	cp $(LP_SYNTH) $(LP_INPUTS)/$(TOP).v
	cp $(LP_DIR)/synth/cells.txt $(LP_INPUTS)/cells.txt
	$(call flow_run,$(LP_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(FLOW_DIR)/g150lp_place.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(FLOW_DIR)/g150lp_placed.log)
	$(PYTHON) scripts/check_route.py placed $(LP_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

g150lp-check-floorplan: $(LP_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(LP_RESULTS)/placed.def --config flow/config.mk

g150lp-early: $(LP_STAMPS)/place.done
	signoff run signoff/$(TOP)_150lp.toml --early $(LP_RESULTS)/placed.def

g150lp-equiv-place: $(EQUIV_DIR)/g150lp-place/passed

$(EQUIV_DIR)/g150lp-place/inputs.hash: $(LP_STAMPS)/place.done FORCE
	$(call stamp,$(LP_RESULTS)/placed.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp-place/passed: $(EQUIV_DIR)/g150lp-place/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

g150lp-cts: $(LP_STAMPS)/cts.done

$(LP_STAMPS)/cts.hash: $(LP_STAMPS)/place.done FORCE
	$(call stamp,$(LP_RESULTS)/3_place.odb $(LP_RESULTS)/3_place.sdc $(LP_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/cts.done: $(LP_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) do-cts,$(FLOW_DIR)/g150lp_cts.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/g150lp_cts_report.log)
	touch $@

g150lp-route: $(LP_STAMPS)/route.done

$(LP_STAMPS)/route.hash: $(LP_STAMPS)/cts.done FORCE
	$(call stamp,$(LP_RESULTS)/4_cts.odb $(LP_RESULTS)/4_cts.sdc $(LP_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/route.done: $(LP_STAMPS)/route.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) do-5_1_grt,$(FLOW_DIR)/g150lp_global_route.log)
	$(PYTHON) scripts/check_route.py global $(LP_REPORTS)/grt_summary.txt $(LP_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT)
	$(call flow_run,$(LP_RUN) do-5_2_route,$(FLOW_DIR)/g150lp_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_2_route.log $(LP_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(FLOW_DIR)/g150lp_route_report.log)
	cp $(LP_RESULTS)/5_2_route.odb $(LP_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery: downsizing on the routed database, with a setup margin of
# 50 ps and the timing ECO's hold margin of 40 ps, leaving the east_ready and
# SRAM capture paths alone. The timing ECO follows on its result. The clock
# tree's buffers of sizes 16, 4 and 2 go one size down as well: counted from
# the SRAMs' exact access states, run C drew 34.38 mW, over the goal, where
# sign-off's duty product gave 28.43 mW (runs/g150lp.rst). Size 8 stays,
# since one size down took hold at the fast corner under the margin.
LP_RECOVERY := RECOVERY_PERCENT=100 RECOVERY_SETUP_MARGIN=0.05 RECOVERY_HOLD_MARGIN=0.04 \
               RECOVERY_CLOCK_SIZES="16 4 2"

g150lp-recover: $(LP_STAMPS)/recover.done

$(LP_STAMPS)/recover.hash: $(LP_STAMPS)/route.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route_detailed.odb $(LP_RESULTS)/route.spef $(LP_RESULTS)/5_1_grt.sdc \
	  $(LP_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(LP_RECOVERY) $(TOOL_VERSIONS))

$(LP_STAMPS)/recover.done: $(LP_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(LP_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(LP_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(LP_RECOVERY),$(FLOW_DIR)/g150lp_recover.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_3_power_recovery.log $(LP_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(FLOW_DIR)/g150lp_recover_report.log)
	touch $@

# The grade's timing ECO on the recovered database, which writes the
# database that finishing reads
g150lp-eco: $(LP_STAMPS)/eco.done

$(LP_STAMPS)/eco.hash: $(LP_STAMPS)/recover.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route_recovered.odb $(LP_RESULTS)/recover.spef $(LP_RESULTS)/5_1_grt.sdc \
	  $(LP_COMMON) $(G150_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(LP_STAMPS)/eco.done: $(LP_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(LP_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(LP_REPORTS),$(FLOW_DIR)/g150lp_eco.log)
	$(PYTHON) scripts/check_route.py detail $(LP_LOGS)/5_5_timing_eco.log $(LP_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(FLOW_DIR)/g150lp_eco_report.log)
	touch $@

# Finishing, as for the grade
LP_FINAL_DEF := $(LP_RESULTS)/6_final.def

g150lp-final: $(LP_STAMPS)/final.done

$(LP_STAMPS)/final.hash: $(LP_STAMPS)/eco.done FORCE
	$(call stamp,$(LP_RESULTS)/5_2_route.odb $(LP_RESULTS)/5_1_grt.sdc $(LP_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(LP_STAMPS)/final.done: $(LP_STAMPS)/final.hash
	rm -f $@ $(LP_FINAL_DEF) $(LP_RESULTS)/6_final.gds
	$(call flow_run,$(LP_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/g150lp_final.log)
	$(call flow_run,$(LP_RUN) do-gds,$(FLOW_DIR)/g150lp_gds.log)
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/g150lp_final_report.log)
	@test -s $(LP_FINAL_DEF) && test -s $(LP_RESULTS)/6_final.gds && test -s $(LP_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.1's RTL
g150lp-equiv: $(EQUIV_DIR)/g150lp/passed

$(EQUIV_DIR)/g150lp/inputs.hash: $(LP_STAMPS)/final.done FORCE
	$(call stamp,$(LP_RESULTS)/6_final.v $(LP_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150lp/passed: $(EQUIV_DIR)/g150lp/inputs.hash
	rm -f $@
	$(LP_MAKE) equiv-netlist EQUIV_NETLIST=$(LP_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(LP_DIR)/synth/stages
	touch $@

# Activity of the sustained test on release 2.1's synthesized netlist, over
# sign-off's window: 0 to 161,142 ns, 24,172 core cycles at 6.6665 ns
LP_ACTIVITY_DIR    := $(LP_DIR)/activity
LP_ACTIVITY        := $(LP_ACTIVITY_DIR)/activity.saif
LP_ACTIVITY_END_NS := 161142

.PHONY: g150lp-activity g150lp-power

g150lp-activity: $(LP_ACTIVITY)

$(LP_ACTIVITY_DIR)/inputs.hash: g150lp-synth FORCE
	$(call stamp,$(LP_SYNTH) $(LP_SRC)/tb/$(BENCH_TOP).sv $(call data_files,$(LP_SRC)/tests/cases) \
	  $(SRAM_MODELS) $(CELL_MODELS) tools/activity.sh,$(LP_ACTIVITY_END_NS) $(SIMULATOR_VERSION))

$(LP_ACTIVITY): $(LP_ACTIVITY_DIR)/inputs.hash
	rm -f $@
	ACTIVITY_BENCH="$(LP_SRC)/tb/$(BENCH_TOP).sv" ACTIVITY_MODELS="$(SRAM_MODELS) $(CELL_MODELS)" \
	ACTIVITY_ARGUMENTS="+test=sustained +cases=$(LP_SRC)/tests/cases +period_ns=6.6665" \
	ACTIVITY_END_NS=$(LP_ACTIVITY_END_NS) ACTIVITY_THREADS=$(FLOW_THREADS) $(ACTIVITY) $(LP_SYNTH) $(LP_ACTIVITY_DIR)

# The router's power estimate on the typical corner, beside the slow one,
# whose library the SDC names for the input drivers. It is an estimate at
# placement, global route, recovery and the final layout; sign-off's figure
# is the one of record.
POWER_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_LIBS    := $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(MACROS),$(POWER_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
LP_POWER_RUN   = $(LP_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                 POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                 POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(LP_REPORTS) \
                 RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

# lp_power(name, database, SDC, SPEF or empty)
define lp_power
	$(call flow_run,$(LP_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(LP_RESULTS)/$(4)) POWER_NAME=$(1),$(FLOW_DIR)/g150lp_power_$(1).log)
endef

g150lp-power: $(LP_STAMPS)/power.done

$(LP_STAMPS)/power.hash: $(LP_STAMPS)/final.done $(LP_ACTIVITY) FORCE
	$(call stamp,$(LP_ACTIVITY) $(LP_RESULTS)/3_place.odb $(LP_RESULTS)/5_1_grt.odb $(LP_RESULTS)/5_2_route_recovered.odb \
	  $(LP_RESULTS)/6_final.odb flow/power_estimate.tcl flow/corner_rc.tcl scripts/power_table.py,$(TOOL_VERSIONS))

$(LP_STAMPS)/power.done: $(LP_STAMPS)/power.hash
	rm -f $@
	$(call lp_power,place,3_place.odb,3_place.sdc,)
	$(call lp_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call lp_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call lp_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call lp_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(LP_REPORTS)/place_power_instances.tsv grt=$(LP_REPORTS)/grt_power_instances.tsv \
	  routed=$(LP_REPORTS)/routed_power_instances.tsv recovered=$(LP_REPORTS)/recovered_power_instances.tsv \
	  final=$(LP_REPORTS)/final_power_instances.tsv | tee $(LP_REPORTS)/power_groups.txt
	touch $@

# Paths that the power patch touches, for the run record: the new gates'
# enables, the interpolator's add loops with their clock arrivals, A_REN and
# A_MEN of each macro at both corners and the ten worst setup endpoints, on
# the final layout with the flow's corner parasitics
.PHONY: g150lp-paths

g150lp-paths: $(LP_STAMPS)/final.done
	$(call flow_run,$(LP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_paths.tcl RUN_LOG_NAME_STEM=6_4_power_paths \
	  PATHS_DB=6_final.odb PATHS_SDC=6_final.sdc PATHS_SPEF=$(CURDIR)/$(LP_RESULTS)/6_final.spef \
	  PATHS_REPORT=$(CURDIR)/$(LP_REPORTS)/power_paths.txt,$(FLOW_DIR)/g150lp_paths.log)
	cat $(LP_REPORTS)/power_paths.txt

# The routed layout for its run record, drawn as the README picture
LP_PICTURE := $(LP_DIR)/g150lp_layout.png

.PHONY: g150lp-picture

g150lp-picture: $(LP_STAMPS)/final.done
	$(PYTHON) scripts/readme_picture.py --def $(LP_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(LP_PICTURE)
	cp $(LP_PICTURE) doc/images/g150lp_layout.png

# Release 2.1: its layout, the same own checks on it, its views and the
# sign-off of its configuration with the power goal
g150lp-signoff: g150lp-checks
	$(MAKE) g150lp-judge

g150lp-checks: g150lp-final g150lp-src
	$(PYTHON) scripts/check_floorplan.py $(LP_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(LP_FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(LP_RESULTS)/6_final.v RESET_DIR=$(LP_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_RESULTS)/6_final.v SCAN_DIR=$(LP_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.1

g150lp-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150lp.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150lp-macro-power || status=1; \
	exit $$status

# The power goal counted with the SRAMs' exact clock states. Sign-off weights
# each state of A_MEN, A_WEN and A_REN by the product of the pins' duties,
# which counts few of the reads once A_REN follows the enable, so this own
# check holds the corrected total to the same goal.
LP_POWER_GOAL := 34.10

.PHONY: g150lp-macro-power

g150lp-macro-power:
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150lp/power \
	  --activity build/signoff/$(TOP)_150lp/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(LP_DIR)/macro_power.txt

# Release 2.1's groups on its patched RTL, mutants and coverage included
signoff-ci-g150lp: g150lp-src
	signoff run signoff/$(TOP)_150lp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150lp
