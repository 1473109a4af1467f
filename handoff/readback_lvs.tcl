# ----------------------------------------------------------------------------
# readback_lvs.tcl: LVS netlist linked against the kit's LEF
# ----------------------------------------------------------------------------
# Reads NETLIST (the netlist with supply ports). Fails where a cell's
# supply pin is open or on the wrong supply.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_verilog $::env(NETLIST)
link_design sccc_dec

# ============================================================================
# Cells and supplies
# ============================================================================
set expected {POWER VDD GROUND VSS}
set counts   {}
set failed   0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [expr {[$master isBlock] ? "macro" : [string match DECAP* [$master getName]] ? "decap" : "logic"}]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $expected $type]} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$name ne [dict get $expected $type]} {
            puts "FAIL  [$inst getName]/[[$iterm getMTerm] getName] is on $name"
            set failed 1
        }
    }
}
puts [format "cells  %d logic, %d decap, %d macros" \
          [dict get $counts logic] [dict get $counts decap] [dict get $counts macro]]

if {$failed} {
    exit 1
}
puts "PASS  every cell's supply pins on VDD and VSS"
