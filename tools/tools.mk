# ============================================================================
# tools.mk  Tool commands for the make flow
# ============================================================================

THREADS ?= 8
CPUS    ?= 0-7
PINNED  := taskset -c $(CPUS)

# Synthesis: a gatesyn Tcl script
SYNTHESIZE  = $(PINNED) gatesyn

# Floorplan, placement and checks: OpenROAD Tcl scripts run by laypnr
PLACE_ROUTE = $(PINNED) laypnr -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIMULATE    = poppy
EQUIVALENCE = eqcheck

# Sign-off
SIGNOFF     = signoff

# Simulator command for the project's own benches (clock controllers)
SIMULATE_BENCH = $(SIMULATE) sim --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Checks: equivalence and netlist simulation, four cores apiece
# ----------------------------------------------------------------------------

CHECK_CPUS    ?= 8-11
CHECK_THREADS ?= 4
CHECK_PINNED  := taskset -c $(CHECK_CPUS)

# Gate-level runs use the kit's cell models without their timing
SIMULATE_NETLIST = $(CHECK_PINNED) $(SIMULATE) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)

# RTL runs, in four states
SIMULATE_RTL = $(CHECK_PINNED) $(SIMULATE) sim --timescale 1ns/1ps --threads $(CHECK_THREADS)

# Equivalence of a netlist and the RTL (eqcheck, reference by gatesyn ref)
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_RUN     = tools/equivalence.sh --cpus $(CHECK_CPUS) --threads $(CHECK_THREADS) --budget $(EQUIVALENCE_BUDGET)

# Commands of the layout tool that the flow scripts reach through hooks
PLACE_ROUTE_HOOKS = tools/layout_hooks.tcl
export PLACE_ROUTE_HOOKS
