# ----------------------------------------------------------------------------
# clock_tree.tcl: clock wires and SRAM clock gates before the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Clock wire estimate
# ============================================================================
# The platform prices clock wires at M1-like resistance. The tool include's
# estimate hook prices every wire of the tree step by the extraction rules,
# on the layers that the router will use, so that the builder balances the
# tree as it will be extracted. M5 stands in where no hook is given.
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}

# ============================================================================
# Clock cells
# ============================================================================
# The tree is built from LVT buffers, about a fifth faster at SS than the
# RVT ones that the builder picks unasked, and every clock gate becomes the
# LVT cell of its size. The Vt recovery ECO leaves cells on clock nets alone.
# The builder roots a tree at the clock port and behind each of the 750
# clock gates with the root cell. BUFx16f has the input pin of BUFx12f and
# BUFx24 and two thirds of BUFx24's internal energy, and drives a gate's
# 48 flip-flops. No stage runs longer than 100 um, a little short of the
# 119 um at which a BUFx16f stage on M5 is fastest per micron at SS; at
# 100 um it is 1% slower per micron and 9 ps shorter.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 100

set db [ord::get_db]
set swapped_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(ICGx\w+_ASAP7_75t)_R$} [$master getName] -> stem]} {
        continue
    }
    $inst swapMaster [$db findMaster ${stem}_L]
    incr swapped_gates
}
puts "Clock gates: $swapped_gates swapped to LVT"

# ============================================================================
# SRAM clock gates
# ============================================================================
# Each SRAM is clocked through the clock gate of its wrapper. The tree
# builder would put the seven gates on a tree of their own, which arrives
# well before the registers around them, so each gate's clock pin is taken
# off clk here and hung on the register tree after it is built, near the
# leaf of the nearest ungated flip-flop. The macro pin stays on the gate.
# Clock gates are no taps, because the tree feeds them early.
set block [ord::get_db_block]
set clock_net [$block findNet clk]

set ::sram_clock_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set sram [$inst getName]
    set pin [$inst findITerm clk]
    set gated_net [$pin getNet]
    set gate_pin [expr {$gated_net eq "NULL" ? "NULL" : [$gated_net getFirstOutput]}]
    if {$gate_pin eq "NULL"} {
        utl::error FLW 930 "$sram/clk has no driver."
    }
    set gate [$gate_pin getInst]
    set wrapper [string range $sram 0 [expr {[string last . $sram] - 1}]]
    if {[$gate getName] ne "$wrapper.u_clock_gate.u_icg" || [[$gate_pin getMTerm] getName] ne "GCLK"
        || [llength [$gated_net getITerms]] != 2} {
        utl::error FLW 934 "$sram/clk is not driven by $wrapper.u_clock_gate.u_icg alone."
    }
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        utl::error FLW 935 "[$gate getName]/CLK is not on clk."
    }

    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest ""
    set best_distance 0
    foreach sink [$clock_net getITerms] {
        set sink_inst [$sink getInst]
        set sink_master [$sink_inst getMaster]
        if {[$sink_master isBlock] || [string match ICG* [$sink_master getName]]
            || [[$sink getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [$sink_inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $sink
            set best_distance $distance
        }
    }

    # The legalizer after the tree moves the gate off the macro edge into
    # the pin channel.
    [$gate findITerm CLK] disconnect
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    lappend ::sram_clock_taps [list $sram [$gate getName] [[$nearest getInst] getName] $pin_x $pin_y]
    puts [format "SRAM clock: %s/CLK off clk, gate at %s/clk, tap %s/CLK at %.1f um" [$gate getName] $sram \
              [[$nearest getInst] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ============================================================================
# Trunk
# ============================================================================
# The levels from the clock pin to the engine gates and the SRAM branch's
# tap are fixed by the plan, not left to the builder.
source [file join [file dirname [info script]] clock_trunk.tcl]
