# ----------------------------------------------------------------------------
# global_route.tcl: routing capacity by layer
# ----------------------------------------------------------------------------

# ============================================================================
# Wire estimate
# ============================================================================
# The repair after global routing times the wires as the tree step does, by
# the tool include's estimate hook where it gives one.
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}

# ============================================================================
# Layer adjustments
# ============================================================================
# Horizontal wires between the tiles and the column can cross the
# channel-buffer walls only on M6, because the walls block M1 to M4 and M5
# and M7 run north-south. M6 therefore keeps more of its tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# ============================================================================
# Repair after global routing
# ============================================================================
# The stage's own repair takes the hold options of the repair after the
# tree, which the tool include may set.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && [info commands repair_timing_stage] eq ""} {
    rename repair_timing_helper repair_timing_stage
    proc repair_timing_helper {args} {
        repair_timing_stage {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    }
}
