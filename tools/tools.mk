# Tools of the flow, their commands and options; the rest of the project calls them through these variables

THREADS ?= 8

# Synthesis: tools/synth.tcl SOURCES OUT_DIR SDC THREADS
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: runs one Tcl stage of flow/ (OpenROAD commands)
PLACE_AND_ROUTE = laypnr -exit -no_init -no_splash -threads $(THREADS)
# Tool settings that OpenROAD lacks, sourced by flow/common.tcl; a stage calls pnr_hook NAME
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIMULATE = poppy sim
SIM_THREADS ?= 4

# Four-state run of one top from an argument file, $(call SIMULATE_RUN,FILE.f,TOP), which exits 1 on $error.
# A netlist runs with the cells' timing paths and checks off.
SIMULATE_RUN = $(SIMULATE) --threads $(SIM_THREADS) -f $(1) --top $(2)
SIMULATE_NETLIST_RUN = $(SIMULATE) --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2)

# Equivalence: tools/equivalence.sh writes the reference from the RTL, makes the job from eqcheck.yaml.in
# and runs the proof
EQUIVALENCE = tools/equivalence.sh
EQUIV_FILES := tools/equivalence.sh tools/eqcheck.yaml.in
EQUIV_BUDGET_S ?= 1800
