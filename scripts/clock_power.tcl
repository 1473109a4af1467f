# ----------------------------------------------------------------------------
# clock_power.tcl: clock network power by part, level, size and gate
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_common.tcl]

set signoff  $::env(SIGNOFF_DIR)
set power    [read_instance_power $signoff/power/instances.tsv]
set member   [read_clock_groups $signoff/power/clocks.log]
set activity [read_activity $signoff/activity/activity.tcl]
set clock_figure [read_figure $signoff/report.json clock_power_mw]
set layout   [readable $::env(DB)]

# ============================================================================
# Libraries and layout
# ============================================================================
# Typical corner, for the clock pin capacitance of the sinks
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $layout
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock trees
# ============================================================================
# Every cell from a clock port down to the register and SRAM clock pins,
# through buffers, inverters and clock gates. A cell's level counts cells
# from the port. Each cell, net and sink keeps the nearest clock gate above
# it and the engine gate above it, empty where there is none.
proc engine_gate {name} {
    return [string match *.u_clock_gate.u_icg $name]
}

proc walk {port} {
    global block cells nets sinks
    set queue [list [list [$block findNet $port] 0 "" ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gate engine
        set wire [$net getWire]
        dict set nets [$net getName] [list $port $level $gate $engine [expr {$wire eq "NULL" ? "" : [$wire getLength]}]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set name   [plain [$inst getName]]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output Y
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output GCLK
            } else {
                set capacitance [[[sta::find_pin "[$inst getName]/$pin"] liberty_port] capacitance [sta::cmd_scene] max]
                dict set sinks "$name.$pin" [list $port $level $gate $engine $master $capacitance]
                continue
            }
            dict set cells $name [list $port [expr {$level + 1}] $gate $engine $master]
            set below_gate $gate
            set below_engine $engine
            if {$output eq "GCLK"} {
                set below_gate $name
                if {[engine_gate $name]} {
                    set below_engine $name
                }
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$level + 1}] $below_gate $below_engine]
            }
        }
    }
}

set cells [dict create]
set nets  [dict create]
set sinks [dict create]
walk clk
walk ring_clk

proc part {port gate engine} {
    if {$port ne "clk"} {
        return "$port tree"
    }
    if {$gate eq ""} {
        return "clk, full rate"
    }
    if {$gate eq $engine} {
        return "clk, behind an engine gate"
    }
    return "clk, behind a register gate"
}

proc cell_power {name} {
    if {![dict exists $::power $name]} {
        fail "$name has no power in the instance table"
    }
    return [lindex [dict get $::power $name] 4]
}

# Toggle rate of a pin over that of its clock port
proc rate {pin port} {
    return [expr {[lindex [pin_activity $::activity $pin] 0] / [lindex [pin_activity $::activity $port] 0]}]
}

proc bump {name key value} {
    upvar $name table
    if {![info exists table($key)]} {
        set table($key) 0
    }
    set table($key) [expr {$table($key) + $value}]
}

# ============================================================================
# Sums by part, level, size and gate
# ============================================================================
proc add_up {} {
    global cells nets sinks dbu
    upvar by_part by_part by_level by_level by_master by_master by_gate by_gate parts parts
    dict for {name values} $cells {
        lassign $values port level gate engine master
        set part  [part $port $gate $engine]
        set watts [cell_power $name]
        set kind  [expr {[string match ICG* $master] ? "gates" : "buffers"}]
        set rate  [expr {$gate eq "" ? "full" : "gated"}]
        dict set parts $part 1
        bump by_part "$part,$kind" 1
        bump by_part "$part,watts" $watts
        bump by_master "$master,cells" 1
        bump by_master "$master,$rate" 1
        bump by_master "$master,watts" $watts
        if {$port eq "clk"} {
            bump by_level "$level,$kind" 1
            bump by_level "$level,$rate" 1
            bump by_level "$level,$rate watts" $watts
        }
        if {$gate ne ""} {
            bump by_gate "$gate,tree" $watts
        }
        if {$engine ne "" && $engine ne $name} {
            bump by_gate "$engine,all tree" $watts
            if {$kind eq "gates"} {
                bump by_gate "$engine,gates" 1
            }
        }
    }
    dict for {name values} $nets {
        lassign $values port level gate engine length
        set part [part $port $gate $engine]
        if {$length eq ""} {
            bump by_part "$part,unrouted" 1
            continue
        }
        bump by_part "$part,wire" [expr {double($length) / $dbu}]
        if {$port eq "clk"} {
            bump by_level "$level,wire" [expr {double($length) / $dbu}]
        }
    }
    dict for {name values} $sinks {
        lassign $values port level gate engine master capacitance
        set part [part $port $gate $engine]
        set kind [expr {[string match fakeram* $master] ? "SRAMs" : "flops"}]
        bump by_part "$part,$kind" 1
        bump by_part "$part,sinks" 1
        bump by_part "$part,load" $capacitance
        bump by_part "$part,rate" [rate $name $port]
        if {$port eq "clk"} {
            bump by_level "$level,sinks" 1
            bump by_level "$level,load" $capacitance
        }
        if {$gate ne ""} {
            bump by_gate "$gate,flops" 1
        }
        if {$engine ne ""} {
            bump by_gate "$engine,all flops" 1
        }
    }
}
set parts [dict create]
add_up

proc value {name key {format %d} {scale 1}} {
    upvar $name table
    if {![info exists table($key)]} {
        return -
    }
    return [format $format [expr {$table($key) * $scale}]]
}

set report [open $::env(REPORT) w]

# ============================================================================
# Parts of the network
# ============================================================================
title $report "Clock network by part"
puts $report "Tree cells are the buffers, inverters and clock gates from each clock port to"
puts $report "the register and SRAM clock pins. A cell belongs to the part that feeds its"
puts $report "input, so an engine gate counts as full rate. Sink load is the Liberty clock"
puts $report "pin capacitance at TT, wire the routed length of the part's clock nets, and"
puts $report "sink rate the mean toggle rate of the sink clock pins over the port's."
puts $report "Power is that of the tree cells alone, in mW. The flip-flops' own clock pin"
puts $report "power falls in the sequential group."
puts $report ""

set rows [list {part buffers gates flops SRAMs "sink load pF" "wire um" "sink rate" "tree mW"}]
set tree_total 0.0
foreach part [lsort [dict keys $parts]] {
    set rate -
    if {[info exists by_part($part,sinks)]} {
        set rate [format %.3f [expr {$by_part($part,rate) / $by_part($part,sinks)}]]
    }
    lappend rows [list $part [value by_part "$part,buffers"] [value by_part "$part,gates"] \
                      [value by_part "$part,flops"] [value by_part "$part,SRAMs"] \
                      [value by_part "$part,load" %.2f 1e12] [value by_part "$part,wire" %.0f] \
                      $rate [mw $by_part($part,watts)]]
    set tree_total [expr {$tree_total + $by_part($part,watts)}]
}
table $report $rows

# Sign-off's clock group is every cell with an output that carries a clock.
set missing {}
set missing_watts 0.0
dict for {name group} $member {
    if {$group eq "clock" && ![dict exists $cells $name]} {
        lappend missing $name
        set missing_watts [expr {$missing_watts + [cell_power $name]}]
    }
}
set extra [llength [lmap name [dict keys $cells] {
    if {[dict exists $member $name] && [dict get $member $name] eq "clock"} continue
    set name
}]]
puts $report [format "The tree cells add up to %.3f mW against sign-off's clock figure of %.3f mW." \
                  [expr {$tree_total * 1e3}] $clock_figure]
puts $report [format "Sign-off's clock group holds %d cells that the walk does not reach (%.3f mW)," \
                  [llength $missing] [expr {$missing_watts * 1e3}]]
puts $report [format "and the walk reaches %d cells outside it." $extra]
set unrouted 0
foreach part [dict keys $parts] {
    if {[info exists by_part($part,unrouted)]} {
        incr unrouted $by_part($part,unrouted)
    }
}
if {$unrouted} {
    puts $report "$unrouted clock nets have no routed wire and are left out of the wire length."
}
puts $report ""

# ============================================================================
# Levels of the clk tree
# ============================================================================
title $report "clk tree by level"
puts $report "Level 1 is the cell on the port net. Wire is that of the nets that the"
puts $report "level drives, the port net at level 0. Gated cells have a clock gate above."
puts $report ""
set rows [list {level buffers gates "full rate" gated "full-rate mW" "gated mW" "wire um" sinks "sink load fF"}]
set levels [lsort -integer -unique [lmap key [array names by_level] {lindex [split $key ,] 0}]]
foreach level $levels {
    lappend rows [list $level [value by_level "$level,buffers"] [value by_level "$level,gates"] \
                      [value by_level "$level,full"] [value by_level "$level,gated"] \
                      [value by_level "$level,full watts" %.3f 1e3] [value by_level "$level,gated watts" %.3f 1e3] \
                      [value by_level "$level,wire" %.0f] [value by_level "$level,sinks"] \
                      [value by_level "$level,load" %.1f 1e15]]
}
table $report $rows

# ============================================================================
# Cell sizes
# ============================================================================
title $report "Clock tree cells by size"
puts $report "Both clocks, by master, with the count below a clock gate."
puts $report ""
set masters [lsort -unique [lmap key [array names by_master] {lindex [split $key ,] 0}]]
set order [lsort -real -decreasing -index 1 [lmap master $masters {list $master $by_master($master,watts)}]]
set rows [list {master cells "full rate" gated "mean uW" mW}]
foreach entry $order {
    lassign $entry master watts
    lappend rows [list $master $by_master($master,cells) [value by_master "$master,full"] \
                      [value by_master "$master,gated"] \
                      [format %.2f [expr {$watts / $by_master($master,cells) * 1e6}]] [mw $watts]]
}
table $report $rows

# ============================================================================
# Clock gates
# ============================================================================
# Register gates are binned by the flip-flops that they clock through
# buffers alone. Enable activity is the gated clock's toggle rate over the
# port's.
set bins {{1 4} {5 8} {9 16} {17 32} {33 1000000}}
set engines {}
dict for {name values} $cells {
    lassign $values port level gate engine master
    if {![string match ICG* $master]} {
        continue
    }
    set flops [expr {[info exists by_gate($name,flops)] ? $by_gate($name,flops) : 0}]
    set enable [rate $name.GCLK $port]
    if {[engine_gate $name]} {
        lappend engines $name
        continue
    }
    set bin [lsearch -exact [lmap range $bins {expr {$flops >= [lindex $range 0] && $flops <= [lindex $range 1]}}] 1]
    if {$bin < 0} {
        set bin none
    }
    bump gates "$bin,count" 1
    bump gates "$bin,flops" $flops
    bump gates "$bin,enable" $enable
    bump gates "$bin,watts" [cell_power $name]
    bump gates "$bin,tree" [expr {[info exists by_gate($name,tree)] ? $by_gate($name,tree) : 0.0}]
    if {![info exists gates($bin,low)] || $enable < $gates($bin,low)} {
        set gates($bin,low) $enable
    }
    if {![info exists gates($bin,high)] || $enable > $gates($bin,high)} {
        set gates($bin,high) $enable
    }
}

title $report "Register clock gates by flip-flops behind"
puts $report "Clock gates that synthesis put in front of enabled registers. Flops are"
puts $report "those clocked through buffers alone, enable the mean, lowest and highest"
puts $report "toggle rate of the gated clock over the port's, and tree mW the buffers"
puts $report "between the gate and its flops."
puts $report ""
set rows [list {flops gates "flops behind" "mean enable" lowest highest "gate mW" "tree mW"}]
set labels {1-4 5-8 9-16 17-32 >32}
foreach bin {0 1 2 3 4 none} label [list {*}$labels none] {
    if {![info exists gates($bin,count)]} {
        if {$bin ne "none"} {
            lappend rows [list $label 0 0 - - - - -]
        }
        continue
    }
    lappend rows [list $label $gates($bin,count) $gates($bin,flops) \
                      [format %.3f [expr {$gates($bin,enable) / $gates($bin,count)}]] \
                      [format %.3f $gates($bin,low)] [format %.3f $gates($bin,high)] \
                      [mw $gates($bin,watts)] [mw $gates($bin,tree)]]
}
table $report $rows

title $report "Engine clock gates"
puts $report "The gate of each engine, with the register gates and flip-flops below it and"
puts $report "the power of the whole tree below it, register gates included."
puts $report ""
set rows [list {gate "register gates" "flops, all" "flops, direct" enable "gate uW" "tree mW"}]
foreach name [lsort $engines] {
    lappend rows [list [regsub {\.u_clock_gate\.u_icg$} $name ""] [value by_gate "$name,gates"] \
                      [value by_gate "$name,all flops"] [value by_gate "$name,flops"] \
                      [format %.3f [rate $name.GCLK clk]] [format %.1f [expr {[cell_power $name] * 1e6}]] \
                      [value by_gate "$name,all tree" %.3f 1e3]]
}
table $report $rows

close $report
puts [format "PASS  clock network of %d cells, %.3f mW against sign-off's %.3f mW, in %s" \
          [dict size $cells] [expr {$tree_total * 1e3}] $clock_figure $::env(REPORT)]
