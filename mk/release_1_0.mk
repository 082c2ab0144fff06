# =============================================================================
# release_1_0.mk : release 1.0, the layout flow and its sign-off
# =============================================================================

PLACED_DEF     := $(FLOW_RESULTS)/placed.def
PLACED_NETLIST := $(FLOW_RESULTS)/placed.v

.PHONY: place check-floorplan picture cts route final

# Placement: floorplan, macros, pins, grid, scan swap, placement and scan
# stitch, then the placed timing report, DEF and netlist
PLACE_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
                 flow/tracks.tcl flow/pdn.tcl flow/fastroute.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
                 flow/placed.tcl

place: $(FLOW_STAMPS)/place.done

$(FLOW_STAMPS)/place.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt $(FLOW_COMMON) $(PLACE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	rm -f $@
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	$(call later_stamps_off,$(FLOW_STAMPS))
	mkdir -p $(FLOW_INPUTS)
	cp $(SYNTH_NETLIST) $(FLOW_INPUTS)/$(TOP).v
	cp $(SYNTH_DIR)/cells.txt $(FLOW_INPUTS)/cells.txt
	$(call flow_run,do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place,$(FLOW_DIR)/place.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_6_placed,$(FLOW_DIR)/placed.log)
	touch $@

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_STAMPS)/place.done ;

check-floorplan: $(FLOW_STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config flow/config.mk

# Clock tree with a skew bound, the SRAM clock check, and setup and hold
# repair at both corners
CTS_SCRIPTS := flow/sram_clocks.tcl flow/post_cts.tcl flow/report.tcl flow/stage_report.tcl

cts: $(FLOW_STAMPS)/cts.done

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_COMMON) $(CTS_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	rm -f $@
	$(call flow_run,do-cts,$(FLOW_DIR)/cts.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
	  STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_NAME=cts,$(FLOW_DIR)/cts_report.log)
	touch $@

# Routing: global route with repair and antenna diodes, a check of overflow
# and slack, then detailed routing and the routed DEF
ROUTE_SCRIPTS := flow/post_global_route.tcl flow/report.tcl flow/stage_report.tcl scripts/check_route.py

route: $(FLOW_STAMPS)/route.done

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_COMMON) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	rm -f $@
	$(call flow_run,do-5_1_grt,$(FLOW_DIR)/global_route.log)
	$(PYTHON) scripts/check_route.py global $(FLOW_REPORTS)/grt_summary.txt $(FLOW_LOGS)/5_1_grt.log
	$(call flow_run,do-5_2_route,$(FLOW_DIR)/detail_route.log)
	$(PYTHON) scripts/check_route.py detail $(FLOW_LOGS)/5_2_route.log $(FLOW_REPORTS)/5_route_drc.rpt
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report \
	  STAGE_DB=5_2_route.odb STAGE_SDC=5_1_grt.sdc STAGE_NAME=route STAGE_DEF=routed.def,$(FLOW_DIR)/route_report.log)
	touch $@

# Finishing: filler cells, metal fill, the final database, DEF, netlist and
# parasitics, then the GDS merged with the cells' and SRAMs' layouts
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call stamp,$(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_COMMON) flow/report.tcl \
	  flow/stage_report.tcl,$(TOOL_VERSIONS))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash
	rm -f $@ $(FINAL_DEF) $(FINAL_GDS)
	$(call flow_run,do-5_3_fillcell do-5_route do-5_route.sdc do-finish,$(FLOW_DIR)/final.log)
	$(call flow_run,do-gds,$(FLOW_DIR)/gds.log)
	$(call flow_run,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report \
	  STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_NAME=final,$(FLOW_DIR)/final_report.log)
	@test -s $(FINAL_DEF) && test -s $(FINAL_GDS) && test -s $(FLOW_RESULTS)/6_final.v
	touch $@

# Pictures of the placed layout, and of the routed one once it exists. The
# open OpenROAD draws them from the DEF.
PICTURES := placed $(if $(wildcard $(FLOW_STAMPS)/route.done),routed)

picture: $(foreach name,$(PICTURES),$(FLOW_REPORTS)/$(name).png)

.PRECIOUS: $(FLOW_STAMPS)/picture-%.hash

$(FLOW_STAMPS)/picture-%.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(FLOW_RESULTS)/$*.def flow/picture.tcl,)

$(FLOW_REPORTS)/%.png: $(FLOW_STAMPS)/picture-%.hash
	$(call flow_run,OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_$* DEF_FILE=$(CURDIR)/$(FLOW_RESULTS)/$*.def IMAGE_FILE=$(CURDIR)/$@,\
	  $(FLOW_DIR)/picture_$*.log)
	@test -s $@ && echo "picture: $@"

early: $(FLOW_STAMPS)/place.done
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

equiv-place: $(EQUIV_DIR)/place/passed

$(EQUIV_DIR)/place/inputs.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL) tools/equiv.sh tools/remove_ports.py,LANES=$(LANES) $(TOOL_VERSIONS))

$(EQUIV_DIR)/place/passed: $(EQUIV_DIR)/place/inputs.hash
	rm -f $@
	$(EQUIV_ENV) $(EQUIVALENCE) $(PLACED_NETLIST) $(@D) $(SYNTH_DIR)/stages
	touch $@

# Release 1.0: its own checks and its sign-off
.PHONY: base-checks base-judge

base-checks: final
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --config flow/config.mk
	$(PYTHON) scripts/outline.py $(FINAL_DEF)
	$(MAKE) reset-xcheck RESET_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) handoff view-check view-check-fail clock-figures RELEASE=1.0

base-judge:
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)
