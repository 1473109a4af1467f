# ----------------------------------------------------------------------------
# timing_check.tcl: slack and limits of one mode at three corners
# ----------------------------------------------------------------------------
# Reads DB, MODE, SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST. Fails on any
# negative slack or any slew, capacitance or fanout violation.
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set mode     $::env(MODE)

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

read_db $::env(DB)
read_spef -corner slow    $::env(SPEF_SLOW)
read_spef -corner typical $::env(SPEF_TYPICAL)
read_spef -corner fast    $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc constraints/sccc_dec_$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Figures
# ============================================================================
set failed 0
foreach corner {slow typical fast} {
    set line [format "%-5s %-8s" $mode $corner]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        set worst 1e30
        foreach end $ends {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                                  -group_path_count 1000000 -endpoint_path_count 1]]
        append line [format "  %s %8.2f ps (%d failing)" [dict get {max setup min hold} $side] $worst $failing]
        if {$failing} {
            set failed 1
        }
    }
    puts $line
}

set slew      [sta::max_slew_violation_count]
set load      [sta::max_capacitance_violation_count]
set fanout    [sta::max_fanout_violation_count]
puts [format "%-5s limits    slew %d, capacitance %d, fanout %d violations" $mode $slew $load $fanout]
if {$slew + $load + $fanout} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set failed 1
}

if {$failed} {
    puts "FAIL  $mode: negative slack or a limit violated"
    exit 1
}
puts "PASS  $mode: slack and limits met at every corner"
