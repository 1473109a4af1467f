# ----------------------------------------------------------------------------
# estimate.tcl: estimates from the extraction rules
# ----------------------------------------------------------------------------
# laypnr prices wires by set_wire_rc and set_layer_rc alone until it is given
# extraction rules. With the rules its estimates foretell the extraction of
# the routed layout, by layer, for clock nets as for the rest. -flow keeps
# them in force when platform scripts set wire values again.
set_extraction_rules_file $::env(RCX_RULES) -flow
