# ----------------------------------------------------------------------------
# clock_tree_scan.tcl: scan chains reordered by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_trace.tcl]

# The chains were stitched by place before the tree existed, so a shift
# path often joins two leaves of the tree whose arrivals differ by more
# than the flip-flop's clock-to-output delay, and hold repair then puts
# buffers in it. Each chain keeps its flip-flops, its domains and its
# lockup latch; only the order of its clk part changes, so that it runs
# through one leaf after the other.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(10.8 * $dbu)}]

set domains [scan_trace::domains $block]
set pairs   [scan_trace::synchronizers $block $domains {rst_n}]

# ============================================================================
# Chains as they stand
# ============================================================================
# The next scan pin behind a net, through repeaters, and the repeaters on
# the way.
proc scan_step {net} {
    set found {}
    set repeaters {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[scan_trace::is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend repeaters $inst
                    lappend nets $output
                }
            }
        }
    }
    return [list $found $repeaters]
}

proc serpentine_key {x y band} {
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set old_repeaters {}
set moved 0
for {set index 0} {$index < 6} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while 1 {
        lassign [scan_step $net] found repeaters
        if {[llength $found] == 0} {
            break
        }
        if {[llength $found] != 1} {
            utl::error FLW 931 "Scan chain $index forks after [llength $elements] elements."
        }
        lappend old_repeaters {*}$repeaters
        set iterm [lindex $found 0]
        set inst  [$iterm getInst]
        lappend elements [list $inst $iterm]
        set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
        set net [[$inst findITerm $output] getNet]
    }

    # The scan output is reached from the last flop through repeaters, and
    # those that serve the port alone move to the new last flop. A repeater
    # that also drives logic stays with its flop, because moving it would
    # hand that logic to another register.
    set end_pin [$block findBTerm "scan_out\[$index\]"]
    set end_net [$end_pin getNet]
    while {[llength [$end_net getITerms]] + [llength [$end_net getBTerms]] == 2} {
        set driver [scan_trace::driver $end_net]
        if {$driver eq "" || [scan_trace::is_port $driver] || ![scan_trace::is_repeater [$driver getInst]]} {
            break
        }
        set end_pin [scan_trace::single_input [$driver getInst]]
        set end_net [$end_pin getNet]
    }
    set source_net $end_net
    while {$source_net ne $net} {
        set driver [scan_trace::driver $source_net]
        if {$driver eq "" || [scan_trace::is_port $driver] || ![scan_trace::is_repeater [$driver getInst]]} {
            utl::error FLW 932 "Scan chain $index does not end at scan_out\[$index\]."
        }
        set source_net [[scan_trace::single_input [$driver getInst]] getNet]
    }

    # ==========================================================================
    # New order of the clk part
    # ==========================================================================
    # The clk part follows the lockup latch, or is the whole chain. A
    # synchronizer's first stage stays right before its second stage.
    set start 0
    for {set position 0} {$position < [llength $elements]} {incr position} {
        if {[string match DLL* [[[lindex $elements $position 0] getMaster] getName]]} {
            set start [expr {$position + 1}]
        }
    }
    set part [lrange $elements $start end]
    set feed_net [[lindex $part 0 1] getNet]

    set units {}
    for {set position 0} {$position < [llength $part]} {incr position} {
        set flop [lindex $part $position 0]
        if {[dict get $domains $flop] ne "clk"} {
            utl::error FLW 933 "Scan chain $index has [$flop getName] of [dict get $domains $flop] behind its lockup latch."
        }
        if {[dict exists $pairs $flop]} {
            incr position
            lappend units [list $flop [lindex $part $position 0]]
        } else {
            lappend units [list $flop]
        }
    }

    # Leaves in serpentine order of their centres, flops in serpentine
    # order inside each leaf.
    set leaves {}
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves $leaf $unit
    }
    set keyed_leaves {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        set keyed_units {}
        foreach unit $members {
            lassign [[lindex $unit 0] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend keyed_units [list {*}[serpentine_key $x $y $band] $unit]
        }
        set count [llength $members]
        set centre_key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed_units]]
        lappend keyed_leaves [list {*}$centre_key [lmap entry $sorted { lindex $entry 2 }]]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed_leaves]] {
        foreach unit [lindex $entry 2] {
            lappend order {*}$unit
        }
    }

    # ==========================================================================
    # Stitching
    # ==========================================================================
    foreach element $part {
        [lindex $element 1] disconnect
    }
    $end_pin disconnect
    set previous_net $feed_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set output [$flop findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
            $output connect $previous_net
        }
    }
    $end_pin connect $previous_net
    incr moved [llength $order]
    puts "Scan chain $index: [llength $order] clk flops in [dict size $leaves] leaves"
}

# ============================================================================
# Repeaters left without loads
# ============================================================================
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $old_repeaters] {
        set output [[$inst getFirstOutput] getNet]
        set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        } else {
            lappend kept $inst
        }
    }
    set old_repeaters $kept
}
puts "Scan reorder: $moved flops reordered, $removed repeaters without loads removed"
