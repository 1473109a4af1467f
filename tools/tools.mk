# ----------------------------------------------------------------------------
# tools.mk: commands of synthesis, layout and simulation tools
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================
# Called with the output folder and the source files.
SYNTH_RUN       = gatesyn tools/synth.tcl
SYNTH_ENV       = TMPDIR=/tmp

# ============================================================================
# Place and route
# ============================================================================
# The layout flow takes OpenROAD's command line and Tcl.
PNR_EXE         = /usr/local/bin/laypnr
PNR_RUN         = $(PNR_EXE) -no_init -exit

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
