# ----------------------------------------------------------------------------
# clock_tree.tcl: clock wires and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Clock wire estimate
# ============================================================================
# The platform prices clock wires at M1-like resistance; the tree is routed
# on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the seven SRAMs on a macro tree of their own,
# which arrives well before the registers around them. Their clock pins are
# taken off clk here and hung on the register tree after it is built, each
# from the leaf level of the nearest ungated flip-flop. Clock gates are no
# taps, because the tree feeds them early.
set block [ord::get_db_block]
set clock_net [$block findNet clk]

set ::sram_clock_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        utl::error FLW 930 "[$inst getName]/clk is not on clk."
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
    lappend ::sram_clock_taps [list [$inst getName] [[$nearest getInst] getName] $pin_x $pin_y]
    $pin disconnect
    puts [format "SRAM clock: %s/clk off clk, tap %s/CLK at %.1f um" [$inst getName] \
              [[$nearest getInst] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
