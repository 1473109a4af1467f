# ----------------------------------------------------------------------------
# clock_tree_repair.tcl: SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
# An SRAM clock pin loads 25 fF, several times a leaf's flip-flops, so each
# SRAM gets a leaf driver of its own at its pin, fed from the net that feeds
# its tap's leaf driver, and of the same polarity. The legalizer moves it
# off the macro edge into the pin channel.
set block [ord::get_db_block]
foreach tap $::sram_clock_taps {
    lassign $tap sram register pin_x pin_y
    set leaf_net    [[[$block findInst $register] findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set trunk_net   [[$leaf_driver findITerm A] getNet]

    # A trunk net with one load has a driver sized for that leaf alone, and
    # the SRAM's driver would slow it and every register behind it. Such a
    # net is fed from one level up, through a buffer, so polarity holds.
    set trunk_output [$trunk_net getFirstOutput]
    if {$trunk_output ne "NULL" && [llength [$trunk_net getITerms]] == 2
        && [string match BUF* [[[$trunk_output getInst] getMaster] getName]]} {
        set trunk_net [[[$trunk_output getInst] findITerm A] getNet]
    }
    if {[regexp {^(CKINV|INV)} [[$leaf_driver getMaster] getName]]} {
        set master [[ord::get_db] findMaster INVx13_ASAP7_75t_L]
    } else {
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }

    set name   [string map {. _ \\ {} [ _ ] _} $sram]
    set driver [odb::dbInst_create $block $master clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    $driver setLocation $pin_x $pin_y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $trunk_net
    [$driver findITerm Y] connect $net
    [[$block findInst $sram] findITerm clk] connect $net
    puts "SRAM clock: $sram/clk on [$driver getName] ([$master getName]), fed from [$trunk_net getName]"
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
report_clock_latency
report_clock_skew
report_checks -path_delay min -digits 1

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
