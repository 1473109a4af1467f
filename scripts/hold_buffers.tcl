# ----------------------------------------------------------------------------
# hold_buffers.tcl: hold buffers by path class and slack before repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_common.tcl]

set signoff $::env(SIGNOFF_DIR)
set power   [read_instance_power $signoff/power/instances.tsv]
set signoff_hold [expr {[read_figure $signoff/report.json hold_slack_func_FF_ns] * 1e3}]
set layout  [readable $::env(DB)]
set sdc     [readable $::env(SDC)]

# ============================================================================
# Libraries, layout and constraints at FF
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $layout
set block [ord::get_db_block]

# The flow repairs hold with scan_en free, as here, so that the shift paths
# are also timed in the functional mode.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Chains
# ============================================================================
# A chain starts at a hold buffer that no hold buffer drives. It is traced
# back to its driver and forward to its loads through every buffer and
# inverter, hold buffers included.
proc passes {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] ""]
            }
        }
        return [list none "" ""]
    }
    set inst [$output getInst]
    if {[passes $inst]} {
        return [driver_of [[$inst findITerm A] getNet]]
    }
    return [list pin "[$inst getName]/[[$output getMTerm] getName]" [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes $inst]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName] ""]
        }
    }
    return $loads
}

proc members_of {inst} {
    set members [list $inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match hold* [$load getName]]} {
            lappend members {*}[members_of $load]
        }
    }
    return $members
}

# Scan shift ends at a scan input or the lockup latch. A port or SRAM pin at
# either end decides before that.
proc class_of {driver loads} {
    lassign $driver driver_kind driver_name driver_master
    set load_masters [lmap load $loads {lindex $load 2}]
    set load_pins    [lmap load $loads {lindex [split [lindex $load 1] /] end}]
    if {$driver_kind eq "port" || "port" in [lmap load $loads {lindex $load 0}]} {
        return "port"
    }
    if {[string match fakeram* $driver_master] || [lsearch -glob $load_masters fakeram*] >= 0} {
        return "SRAM pin"
    }
    if {"SI" in $load_pins || [lsearch -regexp $load_masters {^(DLL|DHL)}] >= 0} {
        return "scan shift"
    }
    foreach pin $load_pins master $load_masters {
        if {$pin eq "D" && [regexp {^(SDF|DFF)} $master]} {
            if {[regexp {^(SDF|DFF|DLL|DHL)} $driver_master]} {
                return "register to register"
            }
            return "register through logic"
        }
    }
    return "other"
}

proc pin_object {load} {
    lassign $load kind name
    if {$kind eq "port"} {
        return [get_ports [string map {[ \\[ ] \\]} $name]]
    }
    return [sta::find_pin $name]
}

# The slack of a load pin is the worst hold slack of the paths through it.
# Where no hold check lies behind it, the timer gives a huge value.
proc worst_slack {loads} {
    set worst ""
    foreach load $loads {
        set slack [get_property [pin_object $load] slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc trace {} {
    global block power chains
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set feeder [$input getFirstOutput]
        if {$feeder ne "NULL" && [string match hold* [[$feeder getInst] getName]]} {
            continue
        }
        set members [lmap member [members_of $inst] {$member getName}]
        set loads   [loads_of [[$inst findITerm Y] getNet]]
        set driver  [driver_of $input]
        set watts 0.0
        foreach member $members {
            if {![dict exists $power [plain $member]]} {
                fail "$member has no power in the instance table"
            }
            set watts [expr {$watts + [lindex [dict get $power [plain $member]] 4]}]
        }
        set owner [lindex $loads 0]
        if {[lindex $owner 0] ne "pin"} {
            set owner $driver
        }
        set unit [unit_of [file dirname [lindex $owner 1]]]
        lappend chains [dict create name [$inst getName] members $members loads $loads \
                            class [class_of $driver $loads] unit $unit watts $watts with [worst_slack $loads]]
    }
}
set chains {}
trace
set buffer_count [llength [concat {*}[lmap chain $chains {dict get $chain members}]]]

# ============================================================================
# Slack before repair
# ============================================================================
# remove_buffers strips every buffer of the design when its list is empty,
# so the list is checked first.
set names [lmap inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    $inst getName
}]
if {![llength $names] || [llength $names] != $buffer_count} {
    fail "[llength $names] hold buffers in $layout, [expr {$buffer_count}] in the chains"
}
set worst_with [worst_slack [concat {*}[lmap chain $chains {dict get $chain loads}]]]
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]]
remove_buffers [get_cells $names]
set left [llength [get_cells -quiet hold*]]
set buffers_after [llength [get_cells -quiet -filter "ref_name =~ BUF*" *]]
if {$buffers_before - $buffers_after != [llength $names] - $left} {
    fail "removing the hold buffers took [expr {$buffers_before - $buffers_after}] buffers"
}
estimate_parasitics -placement

set bins {{< 0} {0-5} {5-10} {10-15} {>= 15} untimed}
proc bin_of {slack} {
    if {$slack eq ""} {
        return untimed
    }
    foreach bound {0 5 10 15} label {{< 0} {0-5} {5-10} {10-15}} {
        if {$slack < $bound} {
            return $label
        }
    }
    return {>= 15}
}

proc add_up {} {
    upvar chains chains by_class by_class by_unit by_unit lengths lengths
    foreach chain $chains {
        set without [worst_slack [dict get $chain loads]]
        set class [dict get $chain class]
        set unit  [dict get $chain unit]
        set count [llength [dict get $chain members]]
        foreach {table key} [list by_class $class by_unit $unit] {
            dict incr $table "$key,chains"
            dict incr $table "$key,buffers" $count
            if {![dict exists [set $table] "$key,watts"]} {
                dict set $table "$key,watts" 0.0
            }
            dict set $table "$key,watts" [expr {[dict get [set $table] "$key,watts"] + [dict get $chain watts]}]
        }
        dict incr by_unit "$unit,$class"
        dict incr by_class "$class,[bin_of $without]"
        dict incr lengths $count
        foreach {key slack} [list without $without with [dict get $chain with]] {
            if {$slack ne "" && (![dict exists $by_class "$class,$key"] || $slack < [dict get $by_class "$class,$key"])} {
                dict set by_class "$class,$key" $slack
            }
        }
    }
}
set by_class [dict create]
set by_unit  [dict create]
set lengths  [dict create]
add_up

proc field {table key {format %d} {scale 1}} {
    if {![dict exists $table $key]} {
        return -
    }
    return [format $format [expr {[dict get $table $key] * $scale}]]
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORT) w]
title $report "Hold buffers by path class"
puts $report [format "%d hold buffers in %d chains. Each chain starts at a hold buffer that no hold" $buffer_count [llength $chains]]
puts $report "buffer drives, and is traced back to its driver and forward to its loads"
puts $report "through every buffer and inverter. A chain that starts at an input port or"
puts $report "ends at an output port is a port path, one with an SRAM pin at either end an"
puts $report "SRAM path, one that ends at a scan input or the lockup latch scan shift, and"
puts $report "one that ends at a flip-flop D pin register to register where the driver is"
puts $report "a register and through logic otherwise."
puts $report ""
puts $report "Slack before repair is the worst FF hold slack at a chain's loads in the"
puts $report "functional mode with scan_en free, as the flow repairs it, once every hold"
puts $report "buffer is taken out with remove_buffers and parasitics are estimated from"
puts $report "the placement. The same estimate with the buffers in place gives the worst"
puts $report [format "hold slack of these loads as %.1f ps, against %.1f ps at sign-off's extraction," $worst_with $signoff_hold]
puts $report "so the bins carry that estimate's error. Power is that of the hold buffers"
puts $report "at TT on the workload, in uW."
puts $report ""

set classes {"scan shift" "register to register" "register through logic" "port" "SRAM pin" "other"}
set rows [list [list class chains buffers uW {*}$bins "worst without" "worst with"]]
foreach class $classes {
    set row [list $class [field $by_class "$class,chains"] [field $by_class "$class,buffers"] \
                 [field $by_class "$class,watts" %.1f 1e6]]
    foreach bin $bins {
        lappend row [field $by_class "$class,$bin"]
    }
    lappend rows [list {*}$row [field $by_class "$class,without" %.1f] [field $by_class "$class,with" %.1f]]
}
table $report $rows

title $report "Hold buffers by unit"
puts $report "Chains are counted under the unit of their first load, or of their driver"
puts $report "where that load is an output port."
puts $report ""
set units [lsort -unique [lmap chain $chains {dict get $chain unit}]]
set order [lsort -integer -decreasing -index 1 [lmap unit $units {list $unit [dict get $by_unit "$unit,buffers"]}]]
set rows [list [list unit chains buffers uW {*}$classes]]
foreach entry $order {
    set unit [lindex $entry 0]
    set row [list $unit [field $by_unit "$unit,chains"] [field $by_unit "$unit,buffers"] [field $by_unit "$unit,watts" %.1f 1e6]]
    foreach class $classes {
        lappend row [field $by_unit "$unit,$class"]
    }
    lappend rows $row
}
table $report $rows

title $report "Hold buffers per chain"
set rows [list {buffers chains}]
foreach length [lsort -integer [dict keys $lengths]] {
    lappend rows [list $length [dict get $lengths $length]]
}
table $report $rows

close $report
set worst_without [tcl::mathfunc::min {*}[lmap key [dict keys $by_class *,without] {dict get $by_class $key}]]
puts [format "PASS  %d hold buffers in %d chains, worst FF hold %.1f ps without them, in %s" \
          $buffer_count [llength $chains] $worst_without $::env(REPORT)]
