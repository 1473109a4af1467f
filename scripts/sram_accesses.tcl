# ----------------------------------------------------------------------------
# sram_accesses.tcl: SRAM accesses per burst and macro power
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_common.tcl]

set signoff  $::env(SIGNOFF_DIR)
set power    [read_instance_power $signoff/power/instances.tsv]
set activity [read_activity $signoff/activity/activity.tcl]
set interval [read_figure $signoff/report.json bench_burst_cycles]

# The activity covers the whole workload run, first fill and last drain
# included, so counts per burst are taken from the run's totals.
set cycles ""
set bursts ""
foreach line [file_lines $signoff/activity/run.log] {
    regexp {^SIGNOFF clock clk \S+ ([0-9]+)$} $line -> cycles
    regexp {^cycle [0-9]+: ([0-9]+) bursts checked} $line -> bursts
}
if {$cycles eq "" || $bursts eq ""} {
    fail "$signoff/activity/run.log gives no cycle count or no burst count"
}

# ============================================================================
# Accesses the decoding needs
# ============================================================================
# Reads and writes of one macro in one burst at four windows, then the
# reads of the first iteration, which the design replaces with zero, and
# the writes of the last pass, which nothing reads. The channel buffer
# halves take turns, so each serves half of a burst's reads and writes.
set symbols     2048
set per_word    8
set iterations  8
set inner_steps 512
set outer_steps 256
set segments    128
set words       [expr {$symbols / $per_word}]

set needed [dict create]
dict set needed u_chbuf [list [expr {$words * $iterations / 2}] [expr {$words / 2}] 0 0]
dict set needed u_i2o   [list [expr {$outer_steps * $iterations}] [expr {$inner_steps / 2 * $iterations}] 0 0]
dict set needed u_o2i   [list [expr {$inner_steps / 2 * $iterations}] [expr {$outer_steps * $iterations}] \
                             [expr {$inner_steps / 2}] $outer_steps]
dict set needed u_phase [list [expr {$segments * $iterations}] [expr {$segments * $iterations}] $segments $segments]

# ============================================================================
# Accesses measured
# ============================================================================
set macros [lsort [dict keys [dict filter $power value fakeram*]]]
if {![llength $macros]} {
    fail "$signoff/power/instances.tsv holds no SRAM"
}

set report [open $::env(REPORT) w]
title $report "SRAM accesses per burst"
puts $report [format "Probabilities of the workload run (%d cycles, %d bursts). Accesses are" $cycles $bursts]
puts $report [format "P(ce_in) x %d / %d cycles a burst. The column at %.0f cycles uses the" $cycles $bursts $interval]
puts $report [format "steady burst interval instead and reads %.1f%% low, because the" \
                  [expr {100 * (1 - $interval * $bursts / $cycles)}]]
puts $report "probabilities also average over the first fill and the last drain."
puts $report "The activity gives no joint probability of ce_in and we_in, so"
puts $report "writes lie between max(0, P(ce_in) + P(we_in) - 1) and min(P(ce_in), P(we_in))."
puts $report "The SRAM wrappers assert the write enable only with the chip enable, which"
puts $report "makes the upper bound the count. Reads are accesses less writes."
puts $report ""

set rows [list [list SRAM "P(ce_in)" "P(we_in)" [format "at %.0f" $interval] accesses "writes, min" writes reads \
                    "needed reads" "needed writes" "unused r/w"]]
set per_burst [expr {double($cycles) / $bursts}]
foreach macro $macros {
    set kind [lindex [split $macro .] 0]
    regsub {_(0|1|even|odd)$} $kind "" kind
    if {![dict exists $needed $kind]} {
        fail "no needed accesses are known for $macro"
    }
    lassign [dict get $needed $kind] needed_reads needed_writes unused_reads unused_writes
    set enable [lindex [pin_activity $activity $macro.ce_in] 1]
    set write  [lindex [pin_activity $activity $macro.we_in] 1]
    set accesses [expr {$enable * $per_burst}]
    set writes   [expr {min($enable, $write) * $per_burst}]
    set lowest   [expr {max(0.0, $enable + $write - 1) * $per_burst}]
    lappend rows [list [lindex [split $macro .] 0] [format %.4f $enable] [format %.4f $write] \
                      [format %.0f [expr {$enable * $interval}]] [format %.0f $accesses] [format %.0f $lowest] \
                      [format %.0f $writes] [format %.0f [expr {$accesses - $writes}]] \
                      $needed_reads $needed_writes "$unused_reads/$unused_writes"]
}
table $report $rows
puts $report "Needed counts are per macro for one burst of 2,048 symbols in eight iterations"
puts $report "at four windows. The two channel buffer halves take turns, so each is given"
puts $report "half of a burst's 2,048 word reads and 256 loader writes. The last column"
puts $report "gives the reads of the first iteration, which read as zero, and the writes of"
puts $report "the last pass, which nothing reads."
puts $report ""

# ============================================================================
# Macro power from the Liberty views
# ============================================================================
# Each view is scanned for its internal power groups: the pin that they
# belong to, any when condition, and the clock pin's energy per edge.
title $report "SRAM power in the Liberty views"
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set clock_rate [lindex [pin_activity $activity clk] 0]
set rows [list {SRAM cell "clk pJ/edge" "conditions" "clk mW" "instance mW" "clk share" "clk mW, gated"}]
set clock_total 0.0
set instance_total 0.0
set gated_total 0.0
foreach macro $macros {
    set cell [lindex [dict get $power $macro] 0]
    set pin ""
    set conditions {}
    set energy {}
    foreach line [file_lines $library/$cell.lib] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*(\w+)\s*\)} $line -> kind pin]} {
            continue
        }
        if {[regexp {^\s*when\s*:\s*"(.*)"\s*;} $line -> condition]} {
            lappend conditions "$pin on [join [lsort -unique [regexp -all -inline {[a-z_]+} $condition]] ,]"
        }
        if {$pin eq "clk" && [regexp {^\s*values\s*\(\s*"([^"]+)"\s*\)} $line -> values]} {
            lappend energy {*}[split [string map {" " ""} $values] ,]
        }
    }
    if {[llength $energy] == 0} {
        fail "$library/$cell.lib gives no internal power of clk"
    }
    set per_edge [tcl::mathfunc::max {*}$energy]
    set clock_watts [expr {$per_edge * 1e-12 * $clock_rate}]
    set instance_watts [lindex [dict get $power $macro] 4]
    set enable [lindex [pin_activity $activity $macro.ce_in] 1]
    set clock_total    [expr {$clock_total + $clock_watts}]
    set instance_total [expr {$instance_total + $instance_watts}]
    set gated_total    [expr {$gated_total + $clock_watts * $enable}]
    set condition_text [expr {[llength $conditions] ? [join [lsort -unique $conditions] "; "] : "none"}]
    lappend rows [list [lindex [split $macro .] 0] $cell [format %.3f $per_edge] $condition_text \
                      [mw $clock_watts] [mw $instance_watts] \
                      [format %.1f%% [expr {100 * $clock_watts / $instance_watts}]] [mw [expr {$clock_watts * $enable}]]]
    if {[lsearch -glob $conditions "*ce_in*"] >= 0} {
        set depends_on_enable 1
    }
}
lappend rows [list sum - - - [mw $clock_total] [mw $instance_total] \
                  [format %.1f%% [expr {100 * $clock_total / $instance_total}]] [mw $gated_total]]
puts $report [format "Clock pin power is the energy per edge at the toggle rate of clk (%.4g per s)." $clock_rate]
puts $report "The last column is what the same views would give with each SRAM clock"
puts $report "stopped in the cycles where ce_in is low, an estimate on placeholder views."
puts $report ""
table $report $rows
if {[info exists depends_on_enable]} {
    puts $report "Some internal power of the views depends on ce_in, so fewer accesses save"
    puts $report "power in proportion to those tables."
} else {
    puts $report "No internal power table of the views has a condition on ce_in. The clock"
    puts $report "pin draws its energy on every edge, enabled or not, so the macro power"
    puts $report "follows the clock alone. Fewer accesses save nothing in these views, and"
    puts $report "only a stopped SRAM clock does. The views are the kit's typical-only"
    puts $report "placeholders, so every SRAM figure here is an estimate."
}
close $report
puts [format "PASS  SRAM accesses of %d macros, clock pins %.3f of %.3f mW, in %s" \
          [llength $macros] [expr {$clock_total * 1e3}] [expr {$instance_total * 1e3}] $::env(REPORT)]
