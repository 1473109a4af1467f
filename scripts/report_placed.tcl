# ----------------------------------------------------------------------------
# report_placed.tcl: slow-corner slack and size of a placed layout
# ----------------------------------------------------------------------------
# Reads ODB (a layout step) and SDC; clocks are ideal before the tree.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Timing
# ============================================================================
puts "SDC [file tail $::env(SDC)], slow corner, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1

# ============================================================================
# Size
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "die           %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "core          %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells         %d (and %d taps)" $cells $physical]
puts [format "cell area     %.0f um2" $cell_area]
puts [format "macro area    %.0f um2" $macro_area]
puts [format "utilization   %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
