# =============================================================================
# release_2_5.mk : release 2.5, ECO 2 in the logic and spares re-clocked
# =============================================================================

# -----------------------------------------------------------------------------
# RTL and synthesis
# -----------------------------------------------------------------------------

# Release 2.4's RTL and bench, as ordinary logic: release 2.3's patches with
# ECO 2's, in a copy of their own
SP2_PATCHES  := $(ECO2_PATCHES)
SP2_SRC      := $(SP2_DIR)/eco/src
SP2_DESIGN   := $(SP2_DIR)/design.json
SP2_SYNTH    := $(SP2_DIR)/synth/$(TOP).v
TRACE_DIR    := $(SP2_DIR)/trace

.PHONY: g150sp2-src g150sp2-sim g150sp2-synth

g150sp2-src: $(SP2_DIR)/src.done

$(SP2_DIR)/src.hash: FORCE
	$(call stamp,$(SP2_PATCHES) design.json $(G150_SDC) $(call data_files,$(ECO_TREES)),$(SP2_PATCHES))

$(SP2_DIR)/src.done: $(SP2_DIR)/src.hash
	rm -f $@
	$(call eco2_copy,$(SP2_DIR),$(SP2_PATCHES))
	touch $@

$(SP2_DESIGN): $(SP2_DIR)/src.done ;

g150sp2-sim: $(SP2_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(SP2_DESIGN) sim SIM_DIR=$(SP2_DIR)/sim

g150sp2-synth: $(SP2_DIR)/src.done
	$(ECO2_MAKE) DESIGN_JSON=$(SP2_DESIGN) synth SYNTH_DIR=$(SP2_DIR)/synth

# Activity of the sustained test on the synthesized netlist, over sign-off's
# window, as for release 2.1
SP2_ACTIVITY_DIR := $(SP2_DIR)/activity
SP2_ACTIVITY     := $(SP2_ACTIVITY_DIR)/activity.saif

.PHONY: g150sp2-activity

g150sp2-activity: $(SP2_ACTIVITY)

$(SP2_ACTIVITY_DIR)/inputs.hash: g150sp2-synth FORCE
	$(call stamp,$(SP2_SYNTH) $(SP2_SRC)/tb/$(BENCH_TOP).sv $(call data_files,$(SP2_SRC)/tests/cases) \
	  $(SRAM_MODELS) $(CELL_MODELS) tools/activity.sh,$(LP_ACTIVITY_END_NS) $(SIMULATOR_VERSION))

$(SP2_ACTIVITY): $(SP2_ACTIVITY_DIR)/inputs.hash
	rm -f $@
	ACTIVITY_BENCH="$(SP2_SRC)/tb/$(BENCH_TOP).sv" ACTIVITY_MODELS="$(SRAM_MODELS) $(CELL_MODELS)" \
	ACTIVITY_ARGUMENTS="+test=sustained +cases=$(SP2_SRC)/tests/cases +period_ns=6.6665" \
	ACTIVITY_END_NS=$(LP_ACTIVITY_END_NS) ACTIVITY_THREADS=$(FLOW_THREADS) $(ACTIVITY) $(SP2_SYNTH) $(SP2_ACTIVITY_DIR)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Release 2.3's floorplan, tree plan, skew buffers, repair budget and margins
SP2_INPUTS   := $(FLOW_DIR)/inputs-$(SP2_VARIANT)
SP2_FLOW_LOG := $(FLOW_DIR)/$(SP2_VARIANT)

# Spare sets as in release 2.3, each gate beside the nearest ungated sink
# and its flops joined after the tree is built (SP2_CLOCKING=late). The
# tree's leaves aim at 140 ps, still well inside sign-off's 150 ps at the
# typical corner, where 120 ps made the builder size most leaves up on this
# placement. SP2_CTS_EXTRA adds tree options for a trial.
SP2_CLOCKING  ?= late
SP2_SPARES    ?= yes
SP2_CTS_SLEW  ?= 0.14
SP2_CTS_EXTRA ?=
SP2_CTS_ARGS   = $(subst -max_slew 0.12,-max_slew $(SP2_CTS_SLEW),$(LP2_CTS_ARGS)) $(SP2_CTS_EXTRA)
SP2_SETTINGS  = $(if $(filter yes,$(SP2_SPARES)),\
                  $(subst flow/spares.tcl,flow/spare_gates.tcl,$(SP_SETTINGS)) SPARE_CLOCKING=$(SP2_CLOCKING))\
                $(if $(filter off,$(SP2_CLOCKING)),POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/spare_gates_off.tcl)\
                $(if $(filter late,$(SP2_CLOCKING)),POST_DETAIL_PLACE_TCL=$(CURDIR)/flow/spare_flops_off.tcl \
                  POST_CTS_TCL=$(CURDIR)/flow/post_cts_spare_gates.tcl PLACED_VIEW_TCL=$(CURDIR)/flow/placed_spares.tcl)

SP2_BASE_RUN = $(if $(filter yes,$(SP2_SPARES)),$(subst $(SP_SETTINGS),,$(SP_RUN)),$(LP2_RUN))
SP2_RUN = $(subst FLOW_VARIANT=$(LP2_VARIANT),FLOW_VARIANT=$(SP2_VARIANT),\
            $(subst FLOW_VARIANT=$(SP_VARIANT),FLOW_VARIANT=$(SP2_VARIANT),\
            $(subst $(LP2_INPUTS),$(SP2_INPUTS),$(subst $(SP_INPUTS),$(SP2_INPUTS),$(SP2_BASE_RUN))))) $(SP2_SETTINGS) \
          CTS_ARGS="$(SP2_CTS_ARGS)"

SP2_COMMON := $(SP_COMMON) flow/spare_gates.tcl flow/spare_gates_off.tcl flow/spare_flops_off.tcl \
              flow/post_cts_spare_gates.tcl flow/placed_spares.tcl flow/tree_cells.tcl

.PHONY: g150sp2-place g150sp2-cts g150sp2-tree

g150sp2-place: $(SP2_STAMPS)/place.done

$(SP2_STAMPS)/place.hash: g150sp2-synth FORCE
	$(call stamp,$(SP2_SYNTH) $(SP2_DIR)/synth/cells.txt $(SP2_COMMON) $(PLACE_SCRIPTS),\
	  $(LP_PLACE_ARGS) $(SP2_SETTINGS) $(TOOL_VERSIONS))

$(SP2_STAMPS)/place.done: $(SP2_STAMPS)/place.hash
	rm -f $@
	rm -rf $(SP2_RESULTS) $(SP2_REPORTS) $(SP2_LOGS)
	$(call later_stamps_off,$(SP2_STAMPS))
	mkdir -p $(SP2_INPUTS)
	cp $(SP2_SYNTH) $(SP2_INPUTS)/$(TOP).v
	cp $(SP2_DIR)/synth/cells.txt $(SP2_INPUTS)/cells.txt
	$(call flow_run,$(SP2_RUN) do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,\
	  $(SP2_FLOW_LOG)_place.log)
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,\
	  $(SP2_FLOW_LOG)_placed.log)
	$(PYTHON) scripts/check_route.py placed $(SP2_REPORTS)/3_placed_timing.rpt $(G150_ROUTE_LIMIT)
	touch $@

.PHONY: g150sp2-check-floorplan g150sp2-early g150sp2-equiv-place signoff-ci-g150sp2

g150sp2-check-floorplan: $(SP2_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(SP2_RESULTS)/placed.def --config flow/config.mk

g150sp2-early: $(SP2_STAMPS)/place.done
	signoff run signoff/$(TOP)_150sp2.toml --early $(SP2_RESULTS)/placed.def

g150sp2-equiv-place: $(EQUIV_DIR)/g150sp2-place/passed

$(EQUIV_DIR)/g150sp2-place/inputs.hash: $(SP2_STAMPS)/place.done FORCE
	$(call stamp,$(SP2_RESULTS)/placed.v $(SP2_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp2-place/passed: $(EQUIV_DIR)/g150sp2-place/inputs.hash
	rm -f $@
	$(ECO2_MAKE) DESIGN_JSON=$(SP2_DESIGN) equiv-netlist EQUIV_NETLIST=$(SP2_RESULTS)/placed.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(SP2_DIR)/synth/stages
	touch $@

signoff-ci-g150sp2: g150sp2-src
	signoff run signoff/$(TOP)_150sp2.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-g150sp2

g150sp2-cts: $(SP2_STAMPS)/cts.done

$(SP2_STAMPS)/cts.hash: $(SP2_STAMPS)/place.done FORCE
	$(call stamp,$(SP2_RESULTS)/3_place.odb $(SP2_RESULTS)/3_place.sdc $(SP2_COMMON) $(CTS_SCRIPTS) \
	  flow/post_cts_east.tcl,$(SP2_CTS_ARGS) $(LP2_EAST_SKEW_CELL) $(TOOL_VERSIONS))

$(SP2_STAMPS)/cts.done: $(SP2_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,$(SP2_RUN) do-cts,$(SP2_FLOW_LOG)_cts.log)
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(SP2_FLOW_LOG)_cts_report.log)
	touch $@

	touch $@

# The first global route leaves one or two edges one track over, none on a
# spare net and each at a place that moved from layout to layout (u_rotator
# at (1620, 504) um, then (1238, 641) and (1468, 720) um). The incremental
# routes after repair clear them, and the detailed route's check below still
# holds every violation.
SP2_ROUTE_EDGES := --allowed-edges 2

g150sp2-route: $(SP2_STAMPS)/route.done

$(SP2_STAMPS)/grt.hash: $(SP2_STAMPS)/cts.done FORCE
	$(call stamp,$(SP2_RESULTS)/4_cts.odb $(SP2_RESULTS)/4_cts.sdc $(SP2_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(SP2_STAMPS)/grt.done: $(SP2_STAMPS)/grt.hash
	rm -f $@
	$(call flow_run,$(SP2_RUN) do-5_1_grt,$(SP2_FLOW_LOG)_global_route.log)
	$(PYTHON) scripts/check_route.py global $(SP2_REPORTS)/grt_summary.txt $(SP2_LOGS)/5_1_grt.log \
	  $(G150_ROUTE_LIMIT) $(SP2_ROUTE_EDGES)
	touch $@

$(SP2_STAMPS)/route.done: $(SP2_STAMPS)/grt.done
	rm -f $@
	$(call flow_run,$(SP2_RUN) do-5_2_route,$(SP2_FLOW_LOG)_detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(SP2_LOGS)/5_2_route.log $(SP2_REPORTS)/5_route_drc.rpt
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,\
	  $(SP2_FLOW_LOG)_route_report.log)
	cp $(SP2_RESULTS)/5_2_route.odb $(SP2_RESULTS)/5_2_route_detailed.odb
	touch $@

# Power recovery keeps 70 ps of setup in the router's timer, the sign-off
# floor of 50 ps plus the 18 ps by which the router read register paths high
# in release 2.0, leaves the east_ready and SRAM capture paths alone, and
# keeps the tree as built
SP2_RECOVERY := $(LP2_RECOVERY)

g150sp2-recover: $(SP2_STAMPS)/recover.done

$(SP2_STAMPS)/recover.hash: $(SP2_STAMPS)/route.done FORCE
	$(call stamp,$(SP2_RESULTS)/5_2_route_detailed.odb $(SP2_RESULTS)/route.spef $(SP2_RESULTS)/5_1_grt.sdc \
	  $(SP2_COMMON) flow/power_recovery.tcl $(G150_ECO_SCRIPTS),$(SP2_RECOVERY) $(TOOL_VERSIONS))

$(SP2_STAMPS)/recover.done: $(SP2_STAMPS)/recover.hash
	rm -f $@
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_power_recovery \
	  RECOVERY_START_DB=5_2_route_detailed.odb RECOVERY_START_SDC=5_1_grt.sdc \
	  RECOVERY_SPEF=$(CURDIR)/$(SP2_RESULTS)/route.spef RECOVERY_REPORTS=$(CURDIR)/$(SP2_REPORTS) \
	  RECOVERY_RESULT_DB=5_2_route_recovered.odb $(SP2_RECOVERY),$(SP2_FLOW_LOG)_recover.log)
	$(PYTHON) scripts/check_route.py detail $(SP2_LOGS)/5_3_power_recovery.log $(SP2_REPORTS)/recovery_route_drc.rpt
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_recover_report \
	  STAGE_DB=5_2_route_recovered.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=recover,\
	  $(SP2_FLOW_LOG)_recover_report.log)
	touch $@

# The timing ECO keeps the same 70 ps of setup
SP2_ECO := $(LP2_ECO)

g150sp2-eco: $(SP2_STAMPS)/eco.done

$(SP2_STAMPS)/eco.hash: $(SP2_STAMPS)/recover.done FORCE
	$(call stamp,$(SP2_RESULTS)/5_2_route_recovered.odb $(SP2_RESULTS)/recover.spef $(SP2_RESULTS)/5_1_grt.sdc \
	  $(SP2_COMMON) $(G150_ECO_SCRIPTS),$(SP2_ECO) $(TOOL_VERSIONS))

$(SP2_STAMPS)/eco.done: $(SP2_STAMPS)/eco.hash
	rm -f $@
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
	  ECO_START_DB=5_2_route_recovered.odb ECO_START_SDC=5_1_grt.sdc ECO_SPEF=$(CURDIR)/$(SP2_RESULTS)/recover.spef \
	  ECO_REPORTS=$(CURDIR)/$(SP2_REPORTS) $(SP2_ECO),$(SP2_FLOW_LOG)_eco.log)
	$(PYTHON) scripts/check_route.py detail $(SP2_LOGS)/5_5_timing_eco.log $(SP2_REPORTS)/eco_route_drc.rpt
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_6_eco_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=eco STAGE_DEF=routed.def,$(SP2_FLOW_LOG)_eco_report.log)
	touch $@

SP2_FINAL_DEF := $(SP2_RESULTS)/6_final.def

g150sp2-final: $(SP2_STAMPS)/final.done

$(SP2_STAMPS)/final.hash: $(SP2_STAMPS)/eco.done FORCE
	$(call stamp,$(SP2_RESULTS)/5_2_route.odb $(SP2_RESULTS)/5_1_grt.sdc $(SP2_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(SP2_STAMPS)/final.done: $(SP2_STAMPS)/final.hash
	rm -f $@ $(SP2_FINAL_DEF) $(SP2_RESULTS)/6_final.gds
	$(call flow_run,$(SP2_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(SP2_FLOW_LOG)_final.log)
	$(call flow_run,$(SP2_RUN) do-gds,$(SP2_FLOW_LOG)_gds.log)
	$(call flow_run,$(SP2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(SP2_FLOW_LOG)_final_report.log)
	@test -s $(SP2_FINAL_DEF) && test -s $(SP2_RESULTS)/6_final.gds && test -s $(SP2_RESULTS)/6_final.v
	touch $@

# Equivalence of the routed netlist with release 2.5's RTL
g150sp2-equiv: $(EQUIV_DIR)/g150sp2/passed

$(EQUIV_DIR)/g150sp2/inputs.hash: $(SP2_STAMPS)/final.done FORCE
	$(call stamp,$(SP2_RESULTS)/6_final.v $(SP2_DIR)/src.done tools/equiv.sh tools/remove_ports.py,$(TOOL_VERSIONS))

$(EQUIV_DIR)/g150sp2/passed: $(EQUIV_DIR)/g150sp2/inputs.hash
	rm -f $@
	$(ECO2_MAKE) DESIGN_JSON=$(SP2_DESIGN) equiv-netlist EQUIV_NETLIST=$(SP2_RESULTS)/6_final.v EQUIV_OUT=$(@D) \
	  EQUIV_HINTS=$(SP2_DIR)/synth/stages
	touch $@

# The router's power estimate by stage, on the netlist's own activity, for
# the run record (sign-off's figure is the one of record)
# sp2_power(name, database, SDC, SPEF or empty)
define sp2_power
	$(call flow_run,$(SP2_POWER_RUN) run RUN_LOG_NAME_STEM=6_3_power_$(1) POWER_DB=$(2) POWER_SDC=$(3) \
	  POWER_SPEF=$(if $(4),$(CURDIR)/$(SP2_RESULTS)/$(4)) POWER_NAME=$(1),$(SP2_FLOW_LOG)_power_$(1).log)
endef

.PHONY: g150sp2-power g150sp2-picture

g150sp2-power: $(SP2_STAMPS)/final.done $(SP2_ACTIVITY)
	$(call sp2_power,place,3_place.odb,3_place.sdc,)
	$(call sp2_power,cts,4_cts.odb,4_cts.sdc,)
	$(call sp2_power,grt,5_1_grt.odb,5_1_grt.sdc,)
	$(call sp2_power,routed,5_2_route_detailed.odb,5_1_grt.sdc,route.spef)
	$(call sp2_power,recovered,5_2_route_recovered.odb,5_1_grt.sdc,recover.spef)
	$(call sp2_power,final,6_final.odb,6_final.sdc,6_final.spef)
	$(PYTHON) scripts/power_table.py place=$(SP2_REPORTS)/place_power_instances.tsv \
	  cts=$(SP2_REPORTS)/cts_power_instances.tsv grt=$(SP2_REPORTS)/grt_power_instances.tsv \
	  routed=$(SP2_REPORTS)/routed_power_instances.tsv recovered=$(SP2_REPORTS)/recovered_power_instances.tsv \
	  final=$(SP2_REPORTS)/final_power_instances.tsv | tee $(SP2_REPORTS)/power_groups.txt

.PHONY: g150sp2-picture g150sp2-spare-picture

SP2_PICTURE := $(SP2_DIR)/g150sp2_layout.png

g150sp2-picture: $(SP2_STAMPS)/final.done
	@mkdir -p $(SP2_DIR)
	$(PYTHON) scripts/readme_picture.py --def $(SP2_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --out $(SP2_PICTURE)
	cp $(SP2_PICTURE) doc/images/g150sp2_layout.png

# Release 2.5's routed layout with every spare cell marked and each set
# numbered at its centre. Its copy in doc/images is committed.
SP2_SPARE_PICTURE := $(SP2_DIR)/g150sp2_spares.png

g150sp2-spare-picture: $(SP2_STAMPS)/final.done
	@mkdir -p $(SP2_DIR)
	$(PYTHON) scripts/spare_picture.py --def $(SP2_FINAL_DEF) --lefs $(KIT_LEFS) --macros $(MACROS) \
	  --mark 'spare_*' --centres $(SP2_RESULTS)/spare_centres.txt \
	  --expect $$(( 20 * $$(wc -l < $(SP2_RESULTS)/spare_centres.txt) )) --out $(SP2_SPARE_PICTURE)
	cp $(SP2_SPARE_PICTURE) doc/images/g150sp2_spares.png

# The tree's cost at the tree stage: the router's power estimate on each
# netlist's own activity and the tree's cells by clock, level and owner, against
# release 2.2's tree at the same stage
SP2_POWER_RUN = $(SP2_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                POWER_ACTIVITY=$(CURDIR)/$(SP2_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(SP2_REPORTS) \
                RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl
TRACE_POWER_RUN = $(LP2_RUN) CORNERS="slow typ" CORNER_RC_SCALE="slow 1.12 typ 1.0" TYP_LIB_FILES="$(POWER_LIBS)" \
                POWER_ACTIVITY=$(CURDIR)/$(LP_ACTIVITY) POWER_SCOPE=xte_tb/dut POWER_SCENE=typ \
                POWER_MIN_ANNOTATED_PCT=80 POWER_REPORTS=$(CURDIR)/$(TRACE_DIR)/release_2_2 \
                RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl

$(TRACE_DIR)/release_2_2/cts_power_instances.tsv: $(LP2_STAMPS)/cts.done $(LP_ACTIVITY)
	$(call flow_run,$(TRACE_POWER_RUN) run RUN_LOG_NAME_STEM=tree_power_cts POWER_DB=4_cts.odb POWER_SDC=4_cts.sdc \
	  POWER_SPEF= POWER_NAME=cts,$(FLOW_DIR)/g150lp2_tree_power_cts.log)
	$(call tree_cells,$(LP2_RUN),4_cts.odb,4_cts.sdc,$(TRACE_DIR)/release_2_2/cts_cells.tsv,g150lp2_cts)

g150sp2-tree: $(SP2_STAMPS)/cts.done $(SP2_ACTIVITY) $(TRACE_DIR)/release_2_2/cts_power_instances.tsv
	$(call flow_run,$(SP2_POWER_RUN) run RUN_LOG_NAME_STEM=tree_power_cts POWER_DB=4_cts.odb POWER_SDC=4_cts.sdc \
	  POWER_SPEF= POWER_NAME=cts,$(SP2_FLOW_LOG)_tree_power_cts.log)
	$(call tree_cells,$(SP2_RUN),4_cts.odb,4_cts.sdc,$(SP2_REPORTS)/cts_cells.tsv,$(SP2_VARIANT)_cts)
	$(PYTHON) scripts/tree_trace.py \
	  --release 2.2 $(TRACE_DIR)/release_2_2/cts_cells.tsv $(TRACE_DIR)/release_2_2/cts_power_instances.tsv \
	  --release $(SP2_VARIANT) $(SP2_REPORTS)/cts_cells.tsv $(SP2_REPORTS)/cts_power_instances.tsv \
	  | tee $(SP2_REPORTS)/tree_cost.txt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 2.5: its layout, the own checks on it, its views and their timing
# against sign-off's, the sign-off of its configuration, the east_ready
# margin and the power goal counted with the SRAMs' exact states
.PHONY: g150sp2-signoff g150sp2-checks g150sp2-judge g150sp2-port-margin g150sp2-macro-power

g150sp2-signoff: g150sp2-checks
	$(MAKE) g150sp2-judge

g150sp2-checks: g150sp2-final g150sp2-src
	$(PYTHON) scripts/check_floorplan.py $(SP2_FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(SP2_FINAL_DEF)
	$(MAKE) g150sp2-spares g150sp2-checks-fail
	$(MAKE) reset-xcheck RESET_NETLIST=$(SP2_RESULTS)/6_final.v RESET_DIR=$(SP2_DIR)/reset
	$(MAKE) scan-shift SCAN_NETLIST=$(SP2_RESULTS)/6_final.v SCAN_DIR=$(SP2_DIR)/scan
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=2.5

g150sp2-judge:
	@status=0; \
	signoff run signoff/$(TOP)_150sp2.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g150sp2-port-margin || status=1; \
	$(call pending_run,g150sp2-macro-power,$(MAKE) g150sp2-macro-power) || status=1; \
	exit $$status

g150sp2-port-margin:
	@mkdir -p $(SP2_DIR)
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp2 $(LP2_PORT_MARGIN) \
	  --work $(SP2_DIR)/port_margin | tee $(SP2_DIR)/port_margin.txt

g150sp2-macro-power:
	@mkdir -p $(SP2_DIR)
	$(PYTHON) scripts/macro_power.py --power build/signoff/$(TOP)_150sp2/power \
	  --activity build/signoff/$(TOP)_150sp2/activity/activity.tcl --a-ren enable-and-not-write \
	  --max-mw $(LP_POWER_GOAL) | tee $(SP2_DIR)/macro_power.txt

# Clock arrival of the spare flops of the set nearest CTRL's interrupt
# enables against those registers and their own neighbours, at both
# corners, for the next metal fix
.PHONY: g150sp2-spare-arrival

g150sp2-spare-arrival:
	$(MAKE) --no-print-directory clock-figures RELEASE=2.5
	$(PYTHON) scripts/spare_arrival.py --def $(SP2_FINAL_DEF) --reference 'u_regs\.(acc_)?irq_enable' \
	  --corner slow build/clock_figures-2.5/slow_pins.tsv --corner fast build/clock_figures-2.5/fast_pins.tsv \
	  | tee $(SP2_DIR)/spare_arrival.txt

# -----------------------------------------------------------------------------
# Metal-only trial
# -----------------------------------------------------------------------------

# Release 2.3's trial made again on release 2.5's routed layout, with the
# spares' new clocking: a spare buffer into a net with slack, and a set's
# gate enable, which now runs to the gate beside its sink, and its second
# flop's D on register outputs. It is not released.
TRIAL2_DIR      := build/g150sp2-trial
# The flop's D takes a register output near the flop, since its gate stands
# apart. The flop is clocked about 0.15 ns after its neighbours at the fast
# corner, so no such output keeps release 2.3's pin floor of 0.15 ns of hold
# (0.007 to 0.039 ns on the nearest eight), and its pins keep 0.05 ns, the
# sign-off margin, instead.
TRIAL2_SETTINGS := $(subst TRIAL_PIN_HOLD_NS=0.15,TRIAL_PIN_HOLD_NS=0.05,\
                     $(subst $(CURDIR)/$(SP_RESULTS),$(CURDIR)/$(SP2_RESULTS),\
                     $(subst $(CURDIR)/$(TRIAL_DIR),$(CURDIR)/$(TRIAL2_DIR),$(TRIAL_SETTINGS)))) TRIAL_DATA_NEAR=flop
TRIAL2_RUN = $(subst FLOW_VARIANT=$(SP2_VARIANT),FLOW_VARIANT=g150sp2-trial,$(SP2_RUN)) \
               RESULTS_DIR=$(CURDIR)/$(TRIAL2_DIR) LOG_DIR=$(CURDIR)/$(TRIAL2_DIR)/logs \
               REPORTS_DIR=$(CURDIR)/$(TRIAL2_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(TRIAL2_DIR)/objects \
               $(TRIAL2_SETTINGS)

.PHONY: g150sp2-trial g150sp2-trial-check-fail g150sp2-trial-signoff

g150sp2-trial: $(TRIAL2_DIR)/trial.done

$(TRIAL2_DIR)/trial.hash: $(SP2_STAMPS)/final.done FORCE
	$(call stamp,$(SP2_FINAL_DEF) $(SP2_RESULTS)/6_final.sdc $(SP2_RESULTS)/final_slow.spef \
	  $(SP2_RESULTS)/final_fast.spef $(SP2_RESULTS)/spare_centres.txt $(SP2_COMMON) $(TRIAL_SCRIPTS),\
	  $(TRIAL2_SETTINGS) $(TOOL_VERSIONS))

$(TRIAL2_DIR)/trial.done: $(TRIAL2_DIR)/trial.hash
	rm -f $@ $(TRIAL2_DIR)/6_final.def $(TRIAL2_DIR)/6_final.gds $(TRIAL2_DIR)/6_final.v
	mkdir -p $(TRIAL2_DIR)/logs
	$(call flow_run,$(TRIAL2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_edit.tcl RUN_LOG_NAME_STEM=trial_edit,\
	  $(TRIAL2_DIR)/trial_edit.log)
	$(call flow_run,$(TRIAL2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_route.tcl RUN_LOG_NAME_STEM=trial_route,\
	  $(TRIAL2_DIR)/trial_route.log)
	$(call flow_run,$(TRIAL2_RUN) do-gds,$(TRIAL2_DIR)/trial_gds.log)
	$(call flow_run,$(TRIAL2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/trial_report.tcl RUN_LOG_NAME_STEM=trial_report,\
	  $(TRIAL2_DIR)/trial_report.log)
	$(PYTHON) scripts/check_held_nets.py $(SP2_FINAL_DEF) $(TRIAL2_DIR)/6_final.def --lef $(KIT_LEFS) \
	  | tee $(TRIAL2_DIR)/held_nets.txt
	@test -s $(TRIAL2_DIR)/6_final.def && test -s $(TRIAL2_DIR)/6_final.gds && test -s $(TRIAL2_DIR)/6_final.v
	touch $@

g150sp2-trial-check-fail: $(TRIAL2_DIR)/trial.done
	$(PYTHON) scripts/check_held_nets.py $(SP2_FINAL_DEF) $(TRIAL2_DIR)/6_final.def --lef $(KIT_LEFS) \
	  --write-spoiled $(TRIAL2_DIR)/spoiled.def
	if $(PYTHON) scripts/check_held_nets.py $(SP2_FINAL_DEF) $(TRIAL2_DIR)/spoiled.def --lef $(KIT_LEFS); then \
	  echo "held-net check passed a moved held wire"; exit 1; fi

# The trial's whole sign-off, held to release 2.5's base layers by its own
# [frozen] table, and the east_ready margin on its timing
g150sp2-trial-signoff: g150sp2-trial g150sp2-trial-check-fail g150sp2-src
	@status=0; \
	signoff run signoff/$(TOP)_150sp2_trial.toml $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/port_margin.py --signoff build/signoff/$(TOP)_150sp2_trial $(LP2_PORT_MARGIN) \
	  --work $(TRIAL2_DIR)/port_margin | tee $(TRIAL2_DIR)/port_margin.txt || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Tree trace
# -----------------------------------------------------------------------------

# tree_cells(run settings, database, SDC, table, log name): the clock tree's
# cells of a saved stage by clock, level and owning gate
define tree_cells
	$(call flow_run,$(1) run RUN_SCRIPT=$(CURDIR)/flow/tree_cells.tcl RUN_LOG_NAME_STEM=tree_cells_$(5) \
	  TREE_DB=$(2) TREE_SDC=$(3) TREE_TABLE=$(CURDIR)/$(4),$(FLOW_DIR)/$(5)_tree_cells.log)
endef

.PHONY: g150sp2-trace

# Release 2.3's tree against release 2.2's on their final layouts, with
# sign-off's power of each instance
g150sp2-trace: $(LP2_STAMPS)/final.done $(SP_STAMPS)/final.done
	@mkdir -p $(TRACE_DIR)
	$(call tree_cells,$(LP2_RUN),6_final.odb,6_final.sdc,$(TRACE_DIR)/release_2_2_cells.tsv,g150lp2_final)
	$(call tree_cells,$(SP_RUN),6_final.odb,6_final.sdc,$(TRACE_DIR)/release_2_3_cells.tsv,g150sp_final)
	$(PYTHON) scripts/tree_trace.py \
	  --release 2.2 $(TRACE_DIR)/release_2_2_cells.tsv build/signoff/$(TOP)_150lp2/power/instances.tsv \
	  --release 2.3 $(TRACE_DIR)/release_2_3_cells.tsv build/signoff/$(TOP)_150sp/power/instances.tsv \
	  | tee $(TRACE_DIR)/trace.txt

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Spare sets with their gates apart: centre, extent and reach are measured
# on each set without its gate, and every gate must hang on a net that
# core_clk reaches through buffers only, stand beside an ungated sink and
# drive its set's two flops alone. A gate is placed one cell width beside its
# sink at global placement, and repair and legalization then move the sinks,
# the worst by 77 um (u_rotator's unit gate), so a gate stands up to 87 um
# from its nearest ungated sink. 100 um edge to edge keeps it within a leaf
# cluster's span of that sink (the leaves' half-perimeter is 75 to 120 um on
# the median), where the builder can take both into one leaf. The tree
# builder gives a gated net a buffer within 176 um of its gate (set 26) and
# drives the rest from a buffer beside the gate, at most 759 um to one beside
# the flops (set 7), so a gate may drive 200 um and a buffer 800 um. The
# flops' clock slew is left to sign-off.
SP2_SPARE_ARGS = $(SP_SPARE_ARGS) --gate-apart --gate-sink-um 100 --gate-drive-um 200 --gate-segment-um 800

.PHONY: g150sp2-spares g150sp2-spares-place g150sp2-checks-fail

g150sp2-spares: $(SP2_STAMPS)/final.done
	@mkdir -p $(SP2_DIR)
	$(PYTHON) scripts/check_spares.py --def $(SP2_FINAL_DEF) $(SP2_SPARE_ARGS) --report $(SP2_DIR)/spare_nets.txt \
	  --sets $$(wc -l < $(SP2_RESULTS)/spare_centres.txt) | tee $(SP2_DIR)/spares.txt

# The same on the placement, where the gates still hang on the clock's root
# net and the flops are off their gated nets, for CI
g150sp2-spares-place: $(SP2_STAMPS)/place.done
	$(PYTHON) scripts/check_spares.py --def $(SP2_RESULTS)/placed.def $(SP2_SPARE_ARGS) --before-tree \
	  --sets $$(wc -l < $(SP2_RESULTS)/spare_centres.txt)

# The check must fail on a gate moved onto a leaf behind a unit clock gate or
# onto an SRAM's leaf, on a set taken out, on a gated net without the buffer
# beside its gate, with a third load or with that buffer 100 um further out,
# and on a gate moved 150 um away from its sink
g150sp2-checks-fail: FAIL_DIR := $(SP2_DIR)/checks-fail
g150sp2-checks-fail: $(SP2_STAMPS)/final.done
	@rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/gated.def \
	  --move 'spare_5_clock_gate CLK' --onto 'u_out.u_first_gate.u_cell CLK'
	$(call expect_fail,spares-gated,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/gated.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  attach' $(FAIL_DIR)/spares-gated.log \
	  && grep -q '^      spare_5_clock_gate CLK is on .* behind the clock gate' $(FAIL_DIR)/spares-gated.log \
	  || { echo "FAIL  spares-gated: the check failed, but not on the attach point"; exit 1; }
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/sram.def \
	  --move 'spare_5_clock_gate CLK' --onto 'u_bank0.u_sram.u_macro A_CLK'
	$(call expect_fail,spares-sram,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/sram.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  attach' $(FAIL_DIR)/spares-sram.log \
	  && grep -q '^      spare_5_clock_gate CLK is on .* which clocks the SRAM' $(FAIL_DIR)/spares-sram.log \
	  || { echo "FAIL  spares-sram: the check failed, but not on the SRAM's leaf"; exit 1; }
	$(PYTHON) scripts/drop_spare_set.py $(SP2_FINAL_DEF) --set 20 --out $(FAIL_DIR)/dropped.def
	$(call expect_fail,spares-dropped,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/dropped.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  reach' $(FAIL_DIR)/spares-dropped.log \
	  || { echo "FAIL  spares-dropped: the check failed, but not on the reach"; exit 1; }
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/unbuffered.def \
	  --unbuffer clkbuf_0_spare_7_clock
	$(call expect_fail,spares-unbuffered,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/unbuffered.def \
	  $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  gated nets' $(FAIL_DIR)/spares-unbuffered.log \
	  && grep -q '^      set 7: spare_7_clock from spare_7_clock_gate spans' $(FAIL_DIR)/spares-unbuffered.log \
	  || { echo "FAIL  spares-unbuffered: the check failed, but not on the gate's span"; exit 1; }
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/third.def \
	  --move 'u_search.result_write_data[63]$$_DFFE_PP0P_ CLK' --onto 'spare_7_flop_0 CLK'
	$(call expect_fail,spares-third,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/third.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  gated nets' $(FAIL_DIR)/spares-third.log \
	  && grep -q '^      set 7: the gated net reaches' $(FAIL_DIR)/spares-third.log \
	  || { echo "FAIL  spares-third: the check failed, but not on the gated net's loads"; exit 1; }
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/long.def \
	  --shift 'clkbuf_0_spare_7_clock -100 0'
	$(call expect_fail,spares-long,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/long.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  gated nets' $(FAIL_DIR)/spares-long.log \
	  && grep -q '^      set 7: clknet_0_spare_7_clock from clkbuf_0_spare_7_clock spans' $(FAIL_DIR)/spares-long.log \
	  || { echo "FAIL  spares-long: the check failed, but not on the buffer's span"; exit 1; }
	$(PYTHON) scripts/spoil_spare_gate.py $(SP2_FINAL_DEF) --out $(FAIL_DIR)/far.def \
	  --shift 'spare_19_clock_gate -150 0'
	$(call expect_fail,spares-far,$(PYTHON) scripts/check_spares.py --def $(FAIL_DIR)/far.def $(SP2_SPARE_ARGS))
	@grep -q '^FAIL  gate sinks   worst spare_19_clock_gate' $(FAIL_DIR)/spares-far.log \
	  || { echo "FAIL  spares-far: the check failed, but not on the gate's distance"; exit 1; }
