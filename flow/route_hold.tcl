# ----------------------------------------------------------------------------
# route_hold.tcl: hold repair on the routed and extracted layout
# ----------------------------------------------------------------------------
# Hold is repaired to 20 ps at global routing with estimated wires. The
# routed and extracted layout has read up to 11 ps less on a scan hop into a
# gated branch, so ends below the block's floor of 10 ps at FF, with 2 ps
# for sign-off's own extraction, get a hold buffer at their pin here, as an
# ECO on the routed layout. Every other cell stays where it is.
set hold_floor  12.0
set hold_cell   BUFx2_ASAP7_75t_R
set hold_rounds 3
set hold_spef   $::env(RESULTS_DIR)/5_2_route_hold.spef
set block       [ord::get_db_block]

# The timer reads the extraction back from a SPEF, as in the final report.
define_process_corner -ext_model_index 0 X

# ============================================================================
# Clock leaves
# ============================================================================
# Leaves are corrected first, since they move the hold of the paths between
# them.
source [file join [file dirname [info script]] route_clock.tcl]

proc short_hold_ends {floor spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $ends
}

set added {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set ends [short_hold_ends $hold_floor $hold_spef]
    puts "Post-route hold, round $round: [llength $ends] ends below $hold_floor ps"
    foreach end $ends {
        puts [format "  %-60s %6.1f ps" [get_full_name [lindex $end 0]] [lindex $end 1]]
    }
    if {![llength $ends]} {
        break
    }

    # ========================================================================
    # Buffers at the short ends
    # ========================================================================
    global_route -start_incremental
    remove_fillers

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    set touched {}
    foreach end $ends {
        set pin [lindex $end 0]
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set touched [$net getName] $net
        set index [llength $added]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $hold_cell \
                        -buffer_name hold_route_$index -net_name hold_route_net_$index]
        lappend added [get_full_name $buffer]
        foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
            set buffer_net [$iterm getNet]
            if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
                dict set touched [$buffer_net getName] $buffer_net
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ========================================================================
    # Routing of the touched nets
    # ========================================================================
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts "Post-route hold, round $round: [llength $ends] buffers, [dict size $touched] nets routed again"
}

if {[llength $added]} {
    check_placement -verbose
    puts "Post-route hold: [llength $added] buffers in all ([join $added {, }])"
}
set left [llength [short_hold_ends $hold_floor $hold_spef]]
puts "Post-route hold: $left ends below $hold_floor ps after the repair"
