# ----------------------------------------------------------------------------
# clock_hooks_bad.tcl: SRAM clock hooks run on a faulted database
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set layout   $::env(DB)
set hook     $::env(HOOK)
set fault    $::env(FAULT)
set sram     u_phase.u_macro

# ============================================================================
# Libraries and layout
# ============================================================================
foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    }
}
foreach view {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$view.lib
}
if {![file readable $layout]} {
    puts "FAIL  no database at $layout"
    exit 1
}
read_db $layout

set block     [ord::get_db_block]
set macro     [$block findInst $sram]
set macro_pin [$macro findITerm clk]
set wrapper   [string range $sram 0 [expr {[string last . $sram] - 1}]]
set gate      [$block findInst $wrapper.u_clock_gate.u_icg]
set clock_net [$block findNet clk]

# ============================================================================
# Flow settings
# ============================================================================
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach name {SCAN_EN_FREE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN} {
    if {![info exists ::env($name)]} {
        regexp -line "^export $name\\s*=\\s*(\\S+)" $settings -> ::env($name)
    }
}
set ::env(PROJECT_SDC_FILE) constraints/sccc_dec_func.sdc
if {![info exists ::env(RCX_RULES)]} {
    set ::env(RCX_RULES) $platform/rcx_patterns.rules
}

# Timing repair is the flow's own step, which is not run here.
if {[info commands repair_timing_helper] eq ""} {
    proc repair_timing_helper {args} {
        puts "Timing repair left out"
    }
}

# ============================================================================
# SRAM taps after the tree
# ============================================================================
# The database already holds the repair hook's work, so the SRAM drivers
# and the SRAM branch are taken out and the gates off the tree, as the hook
# before the tree leaves them. Each tap is the nearest flip-flop that the
# tree reaches through buffers alone.
if {$hook eq "clock_tree_repair"} {
    foreach name {clkbuf_sram_tap clkbuf_sram_column} {
        odb::dbInst_destroy [$block findInst $name]
    }
    foreach name {clknet_sram_tap clknet_sram_column} {
        odb::dbNet_destroy [$block findNet $name]
    }

    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set ::sram_clock_taps {}
    foreach macro_inst $macros {
        set macro_name [$macro_inst getName]
        set name       [string map {. _} $macro_name]
        set sram_pin   [$macro_inst findITerm clk]
        set sram_gate  [$block findInst [string range $macro_name 0 [expr {[string last . $macro_name] - 1}]].u_clock_gate.u_icg]
        set gated_net  [[[$block findInst clkbuf_sram_$name] findITerm A] getNet]
        odb::dbInst_destroy [$block findInst clkbuf_sram_$name]
        odb::dbNet_destroy [$block findNet clknet_sram_$name]
        $sram_pin connect $gated_net
        [$sram_gate findITerm CLK] disconnect

        set pin_box [$sram_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        set register ""
        set nets [list $clock_net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {[string match BUF* $master] && $pin eq "A"} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {$pin eq "CLK" && ![string match ICG* $master]} {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$register eq "" || $distance < $best_distance} {
                        set register $inst
                        set best_distance $distance
                    }
                }
            }
        }
        lappend ::sram_clock_taps [list $macro_name [$sram_gate getName] [$register getName] $pin_x $pin_y]
        if {$macro_name eq $sram} {
            set tap_register $register
        }
        puts "Tap: $macro_name on [$register getName]"
    }
    set register $tap_register
}

# ============================================================================
# Fault
# ============================================================================
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
switch $fault {
    none {
    }
    sram_hold {
        # Six times the SRAM hold time, which no tap can meet, and three
        # times the macros' early clock-to-output, so that the hold of the
        # paths out of the macros never stops the branch before it climbs to
        # the top of the tree.
        set file [open $::env(PROJECT_SDC_FILE)]
        set constraints [read $file]
        close $file
        set ::env(PROJECT_SDC_FILE) build/clock_hooks_bad/sram_hold.sdc
        set file [open $::env(PROJECT_SDC_FILE) w]
        puts $file [string map {"-early 1.10 -cell_check" "-early 6.00 -cell_check"
                                "-early 0.90 -cell_delay" "-early 3.00 -cell_delay"} $constraints]
        close $file
    }
    no_driver {
        $macro_pin disconnect
    }
    shared_net {
        foreach term [$clock_net getITerms] {
            if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
                $term connect [$macro_pin getNet]
                break
            }
        }
    }
    gate_off_clk {
        [$gate findITerm CLK] connect [$block findNet ring_clk]
    }
    leaf_inverter {
        [[[[$register findITerm CLK] getNet] getFirstOutput] getInst] swapMaster $inverter
    }
    trunk_inverter {
        # The trunk's root is above every feed net.
        set root [[lindex [$clock_net getITerms] 0] getInst]
        $root setDoNotTouch 0
        $root swapMaster $inverter
    }
    port_driven {
        # A data buffer's output joins the clock port's net.
        foreach inst [$block getInsts] {
            if {[string match BUFx2_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                $output disconnect
                $output connect $clock_net
                break
            }
        }
    }
    engine_off_clk {
        [[$block findInst {g_tile[0].u_inner.u_clock_gate.u_icg}] findITerm CLK] connect [$block findNet ring_clk]
    }
    pin_west {
        # The clock pin moves to the west end of the north edge.
        set pin [lindex [[$block findBTerm clk] getBPins] 0]
        set pin_shape [lindex [$pin getBoxes] 0]
        set layer  [$pin_shape getTechLayer]
        set width  [expr {[$pin_shape xMax] - [$pin_shape xMin]}]
        set bottom [$pin_shape yMin]
        set top    [$pin_shape yMax]
        odb::dbBox_destroy $pin_shape
        odb::dbBox_create $pin $layer 2000 $bottom [expr {2000 + $width}] $top
    }
    no_trunk {
        [$block findNet clknet_trunk_root] rename clknet_renamed
    }
    default {
        puts "FAIL  no fault named $fault"
        exit 1
    }
}
puts "Fault: $fault"

# ============================================================================
# Hook
# ============================================================================
source flow/$hook.tcl
