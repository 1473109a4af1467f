# ----------------------------------------------------------------------------
# estimate.tcl: estimates from the extraction rules
# ----------------------------------------------------------------------------
# laypnr prices wires by set_wire_rc and set_layer_rc alone until it is given
# extraction rules. With the rules its estimates foretell the extraction of
# the routed layout, by layer, for clock nets as for the rest. -flow keeps
# them in force when platform scripts set wire values again.
# Outside the flow, as in the metal-only ECO's script, the environment names
# no rules file, and the kit's own is taken.
if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
} else {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
set_extraction_rules_file $rules -flow
