# ----------------------------------------------------------------------------
# readback_flat.tcl: netlist, parasitics and SDC timed together
# ----------------------------------------------------------------------------
# Reads NETLIST, SPEF, SDC, MODE, CORNER and REPORT (the sign-off report of
# the level). Fails on a net without parasitics, or where the worst setup
# or hold slack is more than 2 ps from sign-off's.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set tag      [dict get {slow SS typical TT fast FF} $::env(CORNER)]

# ============================================================================
# Views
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

read_verilog $::env(NETLIST)
link_design sccc_dec
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set failed 0

# ============================================================================
# Parasitics
# ============================================================================
# Drivers whose net has no load carry no wire, and sign-off writes none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing  0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_pins -of_objects $net]] < 2} {
        incr unloaded
        continue
    }
    puts "FAIL  $mode $tag: $name drives [get_full_name $net], which has no parasitics"
    incr missing
}
puts "parasitics  $unloaded unannotated drivers without load, $missing with loads"
if {$missing} {
    set failed 1
}

# ============================================================================
# Slack against sign-off
# ============================================================================
set file [open $::env(REPORT)]
set report [read $file]
close $file

foreach {side figure} {max setup min hold} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    set key ${figure}_slack_${mode}_${tag}_ns
    if {![regexp "\"$key\": *(\[-0-9.eE\]+)" $report -> signed]} {
        puts "FAIL  $mode $tag: the sign-off report has no $key"
        set failed 1
        continue
    }
    set signed [expr {$signed * 1000}]
    puts [format "%-5s %s %-5s %8.2f ps, sign-off %8.2f ps, difference %+.2f ps" \
              $mode $tag $figure $worst $signed [expr {$worst - $signed}]]
    if {abs($worst - $signed) > 2.0} {
        puts "FAIL  $mode $tag $figure: more than 2 ps from sign-off"
        set failed 1
    }
}

if {$failed} {
    exit 1
}
puts "PASS  $mode $tag: hand-off netlist, parasitics and SDC give sign-off's slack"
