# ----------------------------------------------------------------------------
# route_clock.tcl: clock leaves corrected from routed arrivals
# ----------------------------------------------------------------------------
# The tree is built on estimated wires. After detailed routing the layout is
# extracted, and every clk register's clock arrival at SS is read. Where
# registers fall outside the window of clock_window ps that holds most of
# them, the cell of the builder's tree with the most of them below it, all of
# its registers on that side, is given the size that brings them closest, if
# any size brings them closer and keeps every pin that it and its driver
# drive within clock_slew at SS. Register clock gates that drive their flip-flops without
# a buffer are sized the same way. The window is 22 ps of late arrival (21 ps
# at mid derate), which leaves room for sign-off's own extraction within the
# 30 ps bound. The sized cells are placed and routed as an ECO while every
# other cell stays where it is, and the rerouted nets move some arrivals
# again, so a second pass follows on the new extraction.
set clock_window  22.0
set clock_slew    54.0
set clock_rounds  80
set clock_passes  2
set clock_sizes   [list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                        {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]
set clock_spef    $::env(RESULTS_DIR)/5_2_route_clock.spef
set block         [ord::get_db_block]

proc clock_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}
clock_extract $clock_spef

# ============================================================================
# Registers and their leaves
# ============================================================================
# The late arrival at SS, the largest over the flow's corners.
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    lappend registers [list $pin [[$net getFirstOutput] getInst]]
}
if {![llength $registers]} {
    utl::error FLW 953 "No register clock pin on clk is found."
}

# Arrivals and the narrowest window of clock_window ps that holds the most.
proc clock_window_fit {registers window} {
    set arrivals {}
    foreach register $registers {
        lappend arrivals [get_property [lindex $register 0] arrival_max_rise]
    }
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    set best_low [lindex $sorted 0]
    set best_inside 0
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        set low [lindex $sorted $first]
        while {$last < $count && [lindex $sorted $last] <= $low + $window} {
            incr last
        }
        if {$last - $first > $best_inside} {
            set best_inside [expr {$last - $first}]
            set best_low $low
        }
    }
    set high [expr {$best_low + $window}]
    set excess 0.0
    foreach arrival $arrivals {
        set excess [expr {$excess + max(0.0, $best_low - $arrival, $arrival - $high)}]
    }
    return [list $arrivals $best_low [expr {$count - $best_inside}] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $excess]
}

# Registers below each buffer and register gate of the builder's tree, by
# name. The trunk's cells are kept from sizing and end the walk.
proc clock_node_registers {registers arrivals} {
    set below {}
    foreach register $registers arrival $arrivals {
        set inst [lindex $register 1]
        while {$inst ne "NULL" && ![$inst isDoNotTouch]} {
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set input A
            } elseif {[string match ICG* $master]} {
                set input CLK
            } else {
                break
            }
            dict lappend below [$inst getName] $arrival
            set driver [[[$inst findITerm $input] getNet] getFirstOutput]
            set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
    }
    return $below
}

# Worst slew at the pins that a clock cell drives.
proc clock_load_slew {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set worst 0.0
    foreach term [[[$inst findITerm $output] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $term] slew_max])}]
        }
    }
    return $worst
}

# ============================================================================
# Correction
# ============================================================================
set all_sized {}
for {set pass 1} {$pass <= $clock_passes} {incr pass} {
    lassign [clock_window_fit $registers $clock_window] arrivals low outside spread excess
    puts [format "Clock leaves: %d registers, spread %.1f ps at SS, %d outside a %.1f ps window" \
              [llength $registers] $spread $outside $clock_window]
    set spread_before $spread
    set sized {}
    set tried {}
    for {set round 1} {$round <= $clock_rounds && $outside > 0} {incr round} {
        set below [clock_node_registers $registers $arrivals]
        set high [expr {$low + $clock_window}]

        # The cell with the most registers outside the window, all of its
        # registers on one side of the window's middle; the higher cell where
        # two have as many.
        set middle [expr {$low + $clock_window / 2}]
        set choice ""
        set choice_rank {0 0}
        dict for {name values} $below {
            if {$name in $tried} {
                continue
            }
            set least [tcl::mathfunc::min {*}$values]
            set most  [tcl::mathfunc::max {*}$values]
            if {!($most < $middle && $least < $low) && !($least > $middle && $most > $high)} {
                continue
            }
            set out 0
            foreach value $values {
                if {$value < $low || $value > $high} {
                    incr out
                }
            }
            set rank [list $out [llength $values]]
            if {[lindex $rank 0] > [lindex $choice_rank 0]
                || ([lindex $rank 0] == [lindex $choice_rank 0] && [lindex $rank 1] > [lindex $choice_rank 1])} {
                set choice $name
                set choice_rank $rank
            }
        }
        set choice_count [lindex $choice_rank 1]
        if {$choice eq ""} {
            break
        }

        # Every other size of the cell is tried, since a smaller buffer also
        # loads its driver less and can come out earlier; the best is kept if
        # the registers then lie less far outside.
        set inst   [$block findInst $choice]
        set master [[$inst getMaster] getName]
        set input  [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set parent [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]
        set best   ""
        foreach row $clock_sizes {
            if {$master ni $row} {
                continue
            }
            foreach size $row {
                if {$size eq $master} {
                    continue
                }
                replace_cell [sta::db_to_sta_inst $inst] $size
                if {[clock_load_slew $inst] > $clock_slew || [clock_load_slew $parent] > $clock_slew} {
                    continue
                }
                set fit [clock_window_fit $registers $clock_window]
                if {[lindex $fit 4] < $excess && ($best eq "" || [lindex $fit 4] < [lindex $best 5])} {
                    set best [list $size {*}$fit]
                }
            }
        }
        if {$best eq ""} {
            replace_cell [sta::db_to_sta_inst $inst] $master
            lappend tried $choice
            continue
        }
        lassign $best size arrivals low new_outside spread excess
        replace_cell [sta::db_to_sta_inst $inst] $size
        puts [format "  %-50s %s -> %s, %d registers, %d -> %d outside" $choice $master $size $choice_count $outside $new_outside]
        set outside $new_outside
        dict set sized $choice $inst
    }
    puts [format "Clock leaves: %d buffers sized, spread %.1f -> %.1f ps at SS, %d registers outside the window" \
              [dict size $sized] $spread_before $spread $outside]
    set high [expr {$low + $clock_window}]
    set left {}
    foreach register $registers arrival $arrivals {
        if {$arrival < $low || $arrival > $high} {
            dict lappend left [[lindex $register 1] getName] [format %.1f $arrival]
        }
    }
    dict for {name values} $left {
        puts [format "  left outside: %-50s %s" $name $values]
    }

    # Placement and routing of the sized cells
    if {[dict size $sized]} {
        global_route -start_incremental
        remove_fillers

        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        dict for {name inst} $sized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt -verbose 1
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement -verbose

        # The sized cells' nets are extracted again and the registers read anew.
        clock_extract $clock_spef
        lassign [clock_window_fit $registers $clock_window] arrivals low outside spread excess
        set worst 0.0
        dict for {name inst} $sized {
            set worst [expr {max($worst, [clock_load_slew $inst])}]
        }
        puts [format "Clock leaves after routing, pass %d: spread %.1f ps at SS, %d registers outside the window, worst slew %.1f ps at the sized cells' loads" \
                  $pass $spread $outside $worst]
    }
    set all_sized [dict merge $all_sized $sized]
    if {![dict size $sized] || !$outside} {
        break
    }
}
puts "Clock leaves: [dict size $all_sized] cells sized in all"
