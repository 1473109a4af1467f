# ----------------------------------------------------------------------------
# clock_trunk_report.tcl: fixed levels, insertion and tree by level after CTS
# ----------------------------------------------------------------------------
# Reads DB (the tree step's database) and judges the clk tree on estimated
# wires at CORNER (slow by default), as trials are judged before routing:
# the cells from the clock pin to the engine gates and the SRAM tap with
# their drives, places and arrivals, the registers' insertion delay, and
# the tree's buffers level by level. Exits 1 where a fixed cell is missing.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tag      [dict get {slow SS typical TT fast FF} $corner]

foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
if {![file readable $::env(DB)]} {
    puts "FAIL  no database at $::env(DB)"
    exit 1
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/sccc_dec_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Estimates as in the tree step
if {[info exists ::env(ESTIMATE_TCL)]} {
    set ::env(RCX_RULES) $platform/rcx_patterns.rules
    source $::env(ESTIMATE_TCL)
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_of {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [format "(%6.1f, %5.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc late {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# ============================================================================
# Fixed levels
# ============================================================================
set failed 0
puts "Fixed levels (arrival at $tag, late, rising):"
foreach name {clkbuf_trunk_root clkbuf_trunk_west clkbuf_trunk_east clkbuf_trunk_column clkbuf_sram_tap clkbuf_sram_column} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL  no fixed cell $name"
        set failed 1
        continue
    }
    set fanout [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    puts [format "  %-22s %-20s %s  fanout %4d  out %6.1f ps" $name [[$inst getMaster] getName] \
              [place_of $inst] $fanout [late $name/Y]]
}
foreach inst [$block getInsts] {
    if {[string match *.u_clock_gate.u_icg [$inst getName]] && [string match g_tile* [$inst getName]]} {
        puts [format "  %-40s %-18s %s  in %6.1f ps  out %6.1f ps" [$inst getName] [[$inst getMaster] getName] \
                  [place_of $inst] [late [$inst getName]/CLK] [late [$inst getName]/GCLK]]
    }
}

# ============================================================================
# Insertion and tree by level
# ============================================================================
set registers {}
set macros {}
set levels {}
set queue [list [list [$block findNet clk] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match BUF* $master]} {
            dict incr levels "$level [string range $master 0 [expr {[string first _ $master] - 1}]]"
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            dict incr levels "$level ICG"
            lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
        } else {
            set sink [get_pins [$inst getName]/$pin]
            set latency [expr {([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2}]
            if {[[$inst getMaster] isBlock]} {
                lappend macros [$inst getName] $latency
            } else {
                lappend registers $latency
            }
        }
    }
}
set low  [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "Registers %d at %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
          [llength $registers] $tag $low $high $mean [expr {$high - $low}]]
foreach {name latency} $macros {
    puts [format "  SRAM %-22s insertion %6.1f ps, %.1f ps ahead of the register mean" $name $latency [expr {$mean - $latency}]]
}
puts "Cells by level from the clock pin:"
foreach key [lsort -dictionary [dict keys $levels]] {
    puts [format "  level %2d  %-8s %5d" {*}$key [dict get $levels $key]]
}
exit $failed
