# ----------------------------------------------------------------------------
# patch_paths.tcl: worst paths through a metal-only change's gates
# ----------------------------------------------------------------------------
# Reads DB, SPEF_DIR (sign-off parasitics by corner), PATCH and MODE. For
# each new net of the patch, the worst setup path through it at SS and the
# worst hold path at FF, with the slack of every path written out in full.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failed  0

foreach file [list $::env(DB) $::env(PATCH) $::env(SPEF_DIR)/SS.spef $::env(SPEF_DIR)/FF.spef] {
    if {![file readable $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

# ============================================================================
# Libraries and layout
# ============================================================================
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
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
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc constraints/sccc_dec_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# ============================================================================
# New nets of the patch
# ============================================================================
set nets {}
set patch [open $::env(PATCH)]
foreach line [split [read $patch] "\n"] {
    if {[regexp {^gate \S+ \S+ .*Y=(\S+)} $line -> net]} {
        lappend nets $net
    }
}
close $patch
if {![llength $nets]} {
    puts "FAIL  $::env(PATCH) names no gate"
    exit 1
}

# ============================================================================
# Worst paths
# ============================================================================
foreach net $nets {
    set pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $pins]} {
        puts "FAIL  $net has no driver in $::env(DB)"
        incr failed
        continue
    }
    foreach {side corner label} {max slow setup min fast hold} {
        set path [find_timing_paths -through $pins -path_delay $side -scenes $corner]
        if {![llength $path]} {
            puts [format "%-16s %-5s %-6s no timed path" $net $label $::env(MODE)]
            continue
        }
        puts [format "%-16s %-5s %-6s %8.1f ps  %s -> %s" $net $label $::env(MODE) [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -through $pins -path_delay $side -scenes $corner -format full_clock_expanded -digits 1
        if {[get_property $path slack] < 0} {
            incr failed
        }
    }
}
puts [expr {$failed ? "FAIL  $failed paths through the patch fail or can't be found" : "PASS  every path through the patch meets timing"}]
exit [expr {$failed ? 1 : 0}]
