# ----------------------------------------------------------------------------
# clock_report.tcl: clock skew, insertion delay and pin slew
# ----------------------------------------------------------------------------
# Reads DEF (a routed layout), MODE and CORNER (slow, typical or fast),
# SKEW_LIMIT in ps and the mode's SDC from CLOCK_SDC_DIR, constraints/ by
# default, and writes the extracted parasitics to SPEF. One mode and one
# corner a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_dir  [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]
set mode     $::env(MODE)
set corner   $::env(CORNER)
set tag      [dict get {slow SS typical TT fast FF} $corner]
set skew_limit $::env(SKEW_LIMIT)

# ============================================================================
# Libraries and layout
# ============================================================================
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

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set sdc $sdc_dir/sccc_dec_$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# ============================================================================
# Clock network
# ============================================================================
# Every pin from a clock port down to the register and macro clock pins,
# through buffers, inverters and clock gates.
proc clock_network {port} {
    set block [ord::get_db_block]
    set pins {}
    set sinks {}
    set nets [list [$block findNet $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output Y
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            lappend pins "[$inst getName]/$output"
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return [list $pins $sinks]
}

# ============================================================================
# Limit from the SDC
# ============================================================================
# The smallest set_max_transition VALUE ... -clock_path, if the SDC sets one.
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
}
close $file

# ============================================================================
# Figures by clock
# ============================================================================
set failed 0
foreach clock {clk ring_clk} {
    lassign [clock_network $clock] pins sinks
    set worst_slew 0.0
    set worst_pin ""
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::error FLW 940 "Clock pin $name is not found by the timer."
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
    }
    # Latency of a sink, midway between its early and late arrival.
    set registers {}
    set macros {}
    foreach name $sinks {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set latency [expr {($early + $late) / 2}]
        if {[[[[ord::get_db_block] findInst [file dirname $name]] getMaster] isBlock]} {
            lappend macros $name $latency
        } else {
            lappend registers $latency
        }
    }
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %-8s mode %-5s corner %-7s registers %5d  insertion %6.1f to %6.1f ps (mean %6.1f)  skew %5.1f ps  worst slew %5.1f ps at %s" \
              $clock $mode $corner [llength $registers] $low $high $mean [expr {$high - $low}] $worst_slew $worst_pin]
    foreach {name latency} $macros {
        puts [format "clock %-8s mode %-5s corner %-7s macro %-24s insertion %6.1f ps (%+5.1f from the register mean)" \
                  $clock $mode $corner $name $latency [expr {$latency - $mean}]]
        set macro [file dirname $name]
        set inputs  [get_pins -quiet $macro/* -filter "direction == input"]
        set outputs [get_pins -quiet $macro/* -filter "direction == output"]
        set slacks {}
        foreach {pins side way} [list $inputs min -to $outputs min -from $inputs max -to $outputs max -from] {
            set paths [find_timing_paths $way $pins -path_delay $side -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts [format "clock %-8s mode %-5s corner %-7s macro %-24s hold %s ps in, %s ps out, setup %s ps in, %s ps out" \
                  $clock $mode $corner $name {*}$slacks]
    }
    report_clock_latency -clock $clock -digits 1
    if {$high - $low > $skew_limit} {
        puts [format "FAIL  %s %s %s: skew %.1f ps over the bound of %s ps" \
                  $clock $mode $corner [expr {$high - $low}] $skew_limit]
        set failed 1
    }
    if {$limit ne "" && $worst_slew > $limit} {
        puts [format "FAIL  %s %s %s: clock slew %.1f ps at %s over the SDC limit of %s ps" \
                  $clock $mode $corner $worst_slew $worst_pin $limit]
        set failed 1
    }
}

if {$failed} {
    exit 1
}
if {$limit eq ""} {
    puts "FAIL  $mode $corner: the SDC sets no clock slew limit"
    exit 1
}
puts "PASS  $mode $corner: skew within $skew_limit ps, clock slew within $limit ps"
