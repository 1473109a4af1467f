# ----------------------------------------------------------------------------
# macro_route_trial.tcl: detailed routing trial of the SRAM nets
# ----------------------------------------------------------------------------
# Every net but those on SRAM pins is taken out of a copy of the globally
# routed design, and the rest are routed in detail, so that each SRAM pin is
# seen to be reached without a violation.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set kept 0
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    $net setDoNotTouch 0
    set on_macro 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set on_macro 1
            break
        }
    }
    if {$on_macro} {
        incr kept
    } else {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Routing trial: $kept SRAM nets kept, $removed other nets taken out"

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $::env(REPORT_DIR)/macro_route_drc.rpt -droute_end_iter 20 -verbose 1
check_wiring

write_def $::env(REPORT_DIR)/macro_route_trial.def
