# ----------------------------------------------------------------------------
# route_fill.tcl: filler cells ahead of detailed routing
# ----------------------------------------------------------------------------
# Fillers and decaps go in before detailed routing, so that the router sees
# them; decaps added after routing can break spacing to its wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
