# =============================================================================
# config.mk : layout flow settings of the xte block
# =============================================================================

export DESIGN_NAME  = xte
export PLATFORM     = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_DIR   := $(PROJECT_ROOT)/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES    ?= 4
export YOSYS_EXE    ?= $(shell command -v yosys)

# =============================================================================
# Netlist, constraints and libraries
# =============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/xte.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(firstword $(wildcard $(PROJECT_ROOT)/build/synth/xte.sdc) \
                                          $(PROJECT_ROOT)/constraints/xte.sdc)

# The tree stage reads the SDC again, when SDC_FILE is no longer set
export BLOCK_SDC_FILE := $(SDC_FILE)

SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# The flow times the SRAMs by run-time copies of their views. The kit gives
# the A_DOUT load limit as 6.4e-14, which the timer reads in pF as nothing at
# all and sign-off as 64 fF. The copies state 0.064 pF, so that repair meets
# the limit that sign-off checks.
SRAM_LIB_DIR := $(WORK_HOME)/objects/sram_lib
SRAM_LIBS     = $(foreach macro,$(SRAM_MACROS),$(macro)_slow_1p08V_125C.lib $(macro)_fast_1p32V_m55C.lib)
$(shell mkdir -p $(SRAM_LIB_DIR) && for lib in $(SRAM_LIBS); do \
          sed 's/max_capacitance *: "6.4e-14"/max_capacitance : 0.064/' $(PLATFORM_DIR)/lib/$$lib \
            > $(SRAM_LIB_DIR)/$$lib.new; \
          if cmp -s $(SRAM_LIB_DIR)/$$lib.new $(SRAM_LIB_DIR)/$$lib; then rm $(SRAM_LIB_DIR)/$$lib.new; \
          else mv $(SRAM_LIB_DIR)/$$lib.new $(SRAM_LIB_DIR)/$$lib; fi; done)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# =============================================================================
# Floorplan
# =============================================================================

# Outline fixed at RTL freeze: the 2:1 die that holds the routed area of the
# first full pass at 53%, as scripts/outline.py prints it from that pass's
# final DEF
export DIE_AREA  = 0 0 2284.00 1142.00
export CORE_AREA = 20.16 22.68 2263.68 1118.88

export MAKE_TRACKS        = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(DESIGN_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl

# Synthesis leaves few buffers (about 5% of the cells), so the floorplan
# stage keeps them and sizes instead
export REMOVE_ABC_BUFFERS = 0

# The floorplan hook places and fixes the macros, so the macro placer finds
# none to move and must add no halo of its own
export MACRO_PLACE_HALO = 0 0

export MACRO_HALO_UM         = 20
export PIN_LAYER_EAST_WEST   = Metal3
export PIN_LAYER_NORTH_SOUTH = Metal2 Metal4

# =============================================================================
# Power grid
# =============================================================================

export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================

# Timing-driven placement stays off on this kit with scan flops; setup is
# repaired after the resizer and after legalization instead
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_repair.tcl

# Setup repair keeps the synthesized logic and pin order in every stage. The
# cones that it rebuilt gained 2 ps at placement and left the equivalence
# check of the placed netlist undecided after 7 minutes.
export SKIP_PIN_SWAP = 1

# Load limits are met with 10% in hand. Without it two long SRAM output nets
# that the estimates kept under 64 fF came out at 66 and 70 fF once extracted.
export CAP_MARGIN = 10

# =============================================================================
# Clock tree
# =============================================================================

# The Liberty fanout limit of 8 binds the tree's leaves too. The skew bound
# CTS_MAX_SKEW (ns) reaches a tree builder that takes one through the option
# name in CTS_SKEW_OPTION. The SRAM clock pins stay on the clock net, where
# the builder gives each a leaf buffer of the register tree and the bound
# holds them to their capture registers (checked by flow/sram_clocks.tcl).
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.12
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          $(if $(CTS_SKEW_OPTION),$(CTS_SKEW_OPTION) $(CTS_MAX_SKEW))

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl

# Hold into the SRAM inputs needs the margin
export HOLD_SLACK_MARGIN = 0.1

# =============================================================================
# Routing
# =============================================================================

# Signals on Metal2 to Metal5, the kit's own choice. Metal1 holds the rails
# and the cell pins: opened to signals it took 3% of the wire and gave the
# router 55 times the violations of its first pass, with no gain at global
# route. The floorplan stores these layers and the adjustments of
# FASTROUTE_TCL, so placement sees the same capacity as the router.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/post_global_route.tcl

# Detailed routing ends after this many passes, with the violations left in
# the report, so that a route that does not converge stops the run
export DETAILED_ROUTE_END_ITERATION = 20

# =============================================================================
# Finishing
# =============================================================================

# No decap cells: they break rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1
