# ----------------------------------------------------------------------------
# clock_tree_repair.tcl: SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock gates onto the register tree
# ============================================================================
# An SRAM clock pin loads 25 fF, several times a leaf's flip-flops, so each
# SRAM keeps a leaf driver of its own at its pin, between its gate and the
# macro. The gate starts one level above the net that would feed the SRAM's
# driver without it; the clock schedule below moves it further up.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach tap $::sram_clock_taps {
    lassign $tap sram gate_name register pin_x pin_y
    set leaf_net    [[[$block findInst $register] findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]

    # A gate fed from an inverted clock would pass its enable in the wrong
    # phase, so the tree must reach the tap through buffers alone.
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
        utl::error FLW 936 "Leaf driver [$leaf_driver getName] of $register is no buffer, so the gate of $sram can't hang beside it."
    }
    set trunk_net [[$leaf_driver findITerm A] getNet]

    # A trunk net with one load has a driver sized for that leaf alone, so
    # the net above it counts as the trunk.
    set trunk_output [$trunk_net getFirstOutput]
    if {$trunk_output ne "NULL" && [llength [$trunk_net getITerms]] == 2
        && [string match BUF* [[[$trunk_output getInst] getMaster] getName]]} {
        set trunk_net [[[$trunk_output getInst] findITerm A] getNet]
    }

    # One level up for the gate
    set feed_net $trunk_net
    set trunk_output [$trunk_net getFirstOutput]
    if {$trunk_output ne "NULL"} {
        set feed_net [[[$trunk_output getInst] findITerm A] getNet]
    }

    set net $feed_net
    while {[set output [$net getFirstOutput]] ne "NULL"} {
        set above [$output getInst]
        if {![string match BUF* [[$above getMaster] getName]]} {
            utl::error FLW 937 "[$above getName] above [$feed_net getName] is no buffer, so the gate of $sram can't hang there."
        }
        set net [[$above findITerm A] getNet]
    }

    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $feed_net

    set macro_pin [[$block findInst $sram] findITerm clk]
    set gated_net [$macro_pin getNet]
    $gated_net setSigType CLOCK
    $macro_pin disconnect

    set name   [string map {. _ \\ {} [ _ ] _} $sram]
    set driver [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    $driver setLocation $pin_x $pin_y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $gated_net
    [$driver findITerm Y] connect $net
    $macro_pin connect $net
    puts "SRAM clock: $sram/clk on [$driver getName] behind $gate_name, fed from [$feed_net getName]"
}
global_connect
detailed_placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================
source [file join [file dirname [info script]] clock_tree_scan.tcl]
estimate_parasitics -placement

# ============================================================================
# Port budgets from the built tree
# ============================================================================
# The SDC sets its port delays against the mean clock arrival at the
# registers once the tree exists, so it is read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)

# ============================================================================
# SRAM clocks
# ============================================================================
source [file join [file dirname [info script]] clock_tree_schedule.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay min -digits 1

# ============================================================================
# Clock slew
# ============================================================================
# Every clock pin is held to the constraints' 60 ps at SS, and the tree is
# built to 54 ps on the estimate, which follows extraction. A clock cell of
# the builder's trees or the SRAM branch whose loads see more is given the
# next size up until they don't, or it has the largest. The trunk's cells
# are kept from sizing.
set slew_target 54.0
set slew_sizes  [list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                      {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]

proc worst_load_slew {inst} {
    set worst 0.0
    foreach term [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $term] slew_max])}]
        }
    }
    return $worst
}

set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || !([string match clkbuf_* [$inst getName]] || [string match ICG* $master])} {
        continue
    }
    set row ""
    foreach sizes $slew_sizes {
        if {$master in $sizes} {
            set row $sizes
        }
    }
    if {$row eq "" || [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet] eq "NULL"} {
        continue
    }
    set before [worst_load_slew $inst]
    set index [lsearch -exact $row $master]
    while {[worst_load_slew $inst] > $slew_target && [incr index] < [llength $row]} {
        replace_cell [sta::db_to_sta_inst $inst] [lindex $row $index]
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts [format "Clock slew: %-50s %s -> %s, %.1f -> %.1f ps" [$inst getName] $master \
                  [[$inst getMaster] getName] $before [worst_load_slew $inst]]
        incr resized
    }
}
puts "Clock slew: $resized cells sized for $slew_target ps at SS"

# ============================================================================
# Setup and hold repair
# ============================================================================
# The tool include may add options to the hold repair.
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing_helper {*}$hold_repair_args
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
