# =============================================================================
# tools.mk : command lines of the synthesis, layout and check tools
# =============================================================================

GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
LAYPNR   ?= /usr/local/bin/laypnr
POPPY    ?= poppy

# Versions go into the stamps, so that a new tool reruns its stages
TOOL_VERSIONS := $(shell for tool in $(GATESYN) $(EQCHECK) $(LAYPNR); do \
                           $$tool --version 2>/dev/null | head -1; done)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Settings reach the script through SYNTH_* variables (see the Makefile)
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# tools/equiv.sh NETLIST FOLDER [HINTS], with EQUIV_* variables
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# Rules for hand-written RTL, also as tools that keep all logic read it. The
# kit's SRAMs and clock gate are declared by their simulation models.
LINT_RULES = $(GATESYN) lint --top $(TOP) --rules chip --portable \
               $(foreach model,$(SRAM_MODELS) $(CELL_MODELS),--ours $(model))

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stock flow runs on laypnr, which takes OpenROAD's command line. Its
# tree builder takes the skew bound of flow/config.mk as -max_skew and a
# slew aim at the registers as -max_slew.
CTS_SKEW_OPTION := -max_skew
CTS_SLEW_OPTION := -max_slew
FLOW_TOOL = OPENROAD_EXE=$(LAYPNR) CTS_SKEW_OPTION=$(CTS_SKEW_OPTION)

# A timer session that reads a check's script and exits, for the own timing
# checks that sign-off does not make
TIMER_SESSION = $(LAYPNR) -no_init -no_splash -threads 4 -exit

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

SIMULATE_4STATE = $(POPPY) sim --threads $(THREADS)

# The four-state simulator's version goes into the stamps of its checks
SIMULATOR_VERSION := $(shell $(POPPY) --version 2>/dev/null | head -1)

# Switching activity for the router's power estimate: tools/activity.sh
# NETLIST FOLDER, with ACTIVITY_* variables, builds the bench on a gate
# netlist in two states, stops at the window's end and writes
# FOLDER/activity.saif with the scope xte_tb/dut
ACTIVITY = POPPY=$(POPPY) tools/activity.sh

# Gate netlists in the four-state simulator, with the cells' specify blocks
# off. The scan and reset scripts fill in {top} and {files} and add plusargs.
SIMULATE_NETLIST = $(POPPY) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps --seed 1 \
                     --top {top} -f {files}

# The same in two states from a random start of seed {seed} in every
# instance of {module}, which the gate reset check fills in
SIMULATE_NETLIST_RANDOM = $(POPPY) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps \
                            --two-state=random:{seed} --two-state-module {module} --top {top} -f {files}

# -----------------------------------------------------------------------------
# ECO change on spare cells
# -----------------------------------------------------------------------------

# CHANGE_RTL, CHANGE_TOP, CHANGE_KINDS and CHANGE_DIR select the module and
# the spare kinds that synthesis may map it onto
SYNTHESIZE_CHANGE = $(GATESYN) tools/synth_change.tcl
