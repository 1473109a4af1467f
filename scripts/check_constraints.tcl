# ----------------------------------------------------------------------------
# check_constraints.tcl: SDC of one mode against the placed design
# ----------------------------------------------------------------------------
# Reads ODB (placed layout) and SDC; exits 1 on a constraint that matches
# nothing or an endpoint without a constraint.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(ODB)
foreach vt {L R} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_*.lib*] {
        read_liberty $file
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# ============================================================================
# Objects the constraints name
# ============================================================================
# Every warning while the SDC is read counts, since a pattern that finds no
# port, pin, cell, net or clock only warns and drops the constraint.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SDC)} read_error]
set read_messages [sta::redirect_string_end]

set unmatched [lsearch -all -inline -regexp [split $read_messages "\n"] {(?i)warning|error}]
if {$read_failed} {
    lappend unmatched $read_error
}

# ============================================================================
# Endpoints
# ============================================================================
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -generated_clocks
set setup_messages [sta::redirect_string_end]
set gaps [lsearch -all -inline -regexp [split $setup_messages "\n"] {\S}]

# ============================================================================
# Verdict
# ============================================================================
set mode [file rootname [file tail $::env(SDC)]]
foreach {label lines} [list "constraints that match nothing" $unmatched "endpoints or ports without a constraint" $gaps] {
    puts [format "%-5s %s: %d lines" [expr {[llength $lines] ? "FAIL" : "PASS"}] "$mode, $label" [llength $lines]]
    foreach line [lrange $lines 0 19] {
        puts "      $line"
    }
}
set failed [expr {[llength $unmatched] + [llength $gaps] > 0}]
puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
exit $failed
