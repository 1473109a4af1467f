# ----------------------------------------------------------------------------
# tools.mk: commands of synthesis, layout and simulation tools
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================
# Called with the output folder and the source files.
SYNTH_RUN       = gatesyn tools/synth.tcl
SYNTH_ENV       = TMPDIR=/tmp

# Mapping of a metal-only change onto the spare kinds, called with the
# functions and the mapped netlist.
PATCH_MAP_RUN   = gatesyn tools/patch_map.tcl

# ============================================================================
# Place and route
# ============================================================================
# The layout flow takes OpenROAD's command line and Tcl.
PNR_EXE         = /usr/local/bin/laypnr
PNR_RUN         = $(PNR_EXE) -no_init -exit

# Hold repair in the flow's hooks: only ends that miss the margin get
# delay, and nothing is kept in hand at ends that already meet it.
export HOLD_REPAIR_ARGS = -hold_missed_only

# The tree builder balances the tree alone and does not size or cluster it
# for the data paths, which cost 0.34 mW of clock power for no slack that
# sign-off needs.
export CTS_TOOL_ARGS = -no_timing

# Estimates in the tree step and at global routing follow the extraction
# rules, so that the builder balances, and the repairs time, the wires that
# the router lays.
export ESTIMATE_TCL = $(CURDIR)/tools/estimate.tcl

# ============================================================================
# Simulation
# ============================================================================
# Zero-delay gate-level run, called with a file list and the top module.
SCAN_SIM        = tools/scan_sim

# ============================================================================
# Equivalence
# ============================================================================
# Called with the run folder, the synthesis folder (for its hints) and the
# placed database.
EQ_RUN          = tools/eqcheck_run
