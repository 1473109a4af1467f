# ----------------------------------------------------------------------------
# vt_recovery.tcl: swap LVT cells with spare slack to RVT
# ----------------------------------------------------------------------------
# Reads START (the routed database), SPEF_SLOW, SPEF_TYPICAL, SPEF_FAST and
# SDC (the functional mode), and writes OUT/6_final.odb, OUT/6_final.def
# and OUT/swaps.tsv.
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set out      $::env(OUT)

# ============================================================================
# Margins
# ============================================================================
# A cell is swapped only where every path through it has 50 ps of setup
# slack at every corner. RVT is about a quarter slower than LVT at SS, so
# the margin covers a cell of up to 200 ps alone, and batches by slack keep
# cells on one path from spending it twice.
set setup_margin 50.0
set hold_margin  0.0

# No endpoint may end below these after a batch. The setup guard leaves
# room for the difference between this timing and sign-off's. The hold
# guard keeps 10 ps at FF for the chip, where flat timing has read hold a
# few ps worse than the block alone, plus 2 ps for this timing against
# sign-off's.
set setup_guard  20.0
set hold_guard   12.0
set batch_size   250

# ============================================================================
# Libraries and layout
# ============================================================================
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {L R} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $library/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
        read_liberty -corner $corner $library/$sram.lib
    }
}

read_db $::env(START)
read_spef -corner slow    $::env(SPEF_SLOW)
read_spef -corner typical $::env(SPEF_TYPICAL)
read_spef -corner fast    $::env(SPEF_FAST)

# The functional constraints with scan_en left free time the shift paths
# too. Both modes are checked again on their own after the swap.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Candidates
# ============================================================================
# LVT logic cells with an RVT twin. Cells that drive a clock stay, so that
# the tree's latency and skew do not change, and so do dont_touch cells
# (the scan lockup latch).
set db    [ord::get_db]
set block [ord::get_db_block]

proc twin {master flavour} {
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$flavour" name
    return [$::db findMaster $name]
}

proc worst_slacks {inst} {
    set setup 1e30
    set hold  1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin is_register_clock]} {
            continue
        }
        set late  [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late]} {
            set setup [expr {min($setup, $late)}]
        }
        if {[string is double -strict $early]} {
            set hold [expr {min($hold, $early)}]
        }
    }
    return [list $setup $hold]
}

set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]]} {
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {[twin $master R] eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [llength [get_property $pin clocks]]} {
                set drives_clock 1
            }
        }
    }
    if {$drives_clock} {
        incr clock_cells
        continue
    }
    lappend candidates $inst
}
puts [format "candidates  %6d LVT cells (%d on clock nets left out)" [llength $candidates] $clock_cells]

# ============================================================================
# Start figures
# ============================================================================
proc report_figures {label} {
    foreach corner {slow typical fast} {
        puts [format "%-8s %-8s setup %8.2f ps  hold %8.2f ps" $label $corner \
                  [worst_slack_at $corner max] [worst_slack_at $corner min]]
    }
    puts [format "%-8s electrical: slew %d, capacitance %d, fanout %d violations" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
              [sta::max_fanout_violation_count]]
}

proc worst_slack_at {corner side} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set worst 1e30
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

report_figures start
set start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# ============================================================================
# Swaps in batches
# ============================================================================
# Each batch takes the cells of most slack first. Endpoints that fall below
# a guard give back the batch's cells on their worst path, or, where none
# lies on it, those that load the path's nets; given-back cells are not
# tried again.
proc swap {inst flavour} {
    $inst swapMaster [twin [$inst getMaster] $flavour]
}

proc batch_cells_near {end batch} {
    set found {}
    set nets {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [db_name $pin]
        if {[dict exists $batch $name]} {
            lappend found $name
        }
        if {[$pin net] ne "NULL"} {
            lappend nets [$pin net]
        }
    }
    if {![llength $found]} {
        foreach net $nets {
            lappend found {*}[batch_cells_on $net $batch]
        }
    }
    return [lsort -unique $found]
}

proc batch_cells_on {net batch} {
    set found {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_top_level_port]} {
            continue
        }
        set name [db_name $other]
        if {[dict exists $batch $name]} {
            lappend found $name
        }
    }
    return $found
}

# The timer prints names without the database's escapes.
proc db_name {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc electrical_offenders {batch} {
    set found {}
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+/[^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
        if {$pin ne "" && [$pin net] ne "NULL"} {
            lappend found {*}[batch_cells_on [$pin net] $batch]
        }
    }
    return [lsort -unique $found]
}

set swapped  {}
set rejected {}
set round 0
while {1} {
    incr round

    # Eligible cells by their slack now
    set ranked {}
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $rejected $name]} {
            continue
        }
        lassign [worst_slacks $inst] setup hold
        if {$setup >= $setup_margin && $hold >= $hold_margin} {
            lappend ranked [list $setup $hold $name $inst]
        }
    }
    if {![llength $ranked]} {
        break
    }
    set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]]

    set batch {}
    foreach entry $ranked {
        lassign $entry setup hold name inst
        set from [[$inst getMaster] getName]
        swap $inst R
        dict set batch $name [list $inst $from $setup $hold]
    }

    # Give back what breaks a guard
    set given_back 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set offenders {}
        foreach {side guard} [list max $setup_guard min $hold_guard] {
            set ends [find_timing_paths -path_delay $side -slack_max $guard \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                lappend offenders {*}[batch_cells_near $end $batch]
            }
        }
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
        if {$electrical > $start_electrical} {
            lappend offenders {*}[electrical_offenders $batch]
        }
        set offenders [lsort -unique $offenders]
        if {![llength $offenders]} {
            break
        }
        foreach name $offenders {
            set inst [lindex [dict get $batch $name] 0]
            swap $inst L
            dict unset batch $name
            dict set rejected $name 1
            incr given_back
        }
    }

    dict for {name entry} $batch {
        dict set swapped $name [lrange $entry 1 end]
    }
    puts [format "round %2d    %5d swapped, %4d given back, %6d in all" \
              $round [expr {[llength $ranked] - $given_back}] $given_back [dict size $swapped]]
    if {[llength $ranked] == $given_back} {
        break
    }
}

# ============================================================================
# Result
# ============================================================================
report_figures eco
puts [format "swapped     %6d cells from LVT to RVT, %d refused" [dict size $swapped] [dict size $rejected]]

file mkdir $out
set table [open $out/swaps.tsv w]
puts $table "instance\tfrom\tto\tsetup_slack_ps\thold_slack_ps"
dict for {name entry} $swapped {
    lassign $entry from setup hold
    regsub {_L$} $from _R to
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $name $from $to $setup $hold]
}
close $table

write_db  $out/6_final.odb
write_def $out/6_final.def
