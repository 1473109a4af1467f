# ----------------------------------------------------------------------------
# floorplan.tcl: strip outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# ============================================================================
# Outline, fixed at RTL freeze
# ============================================================================
# Sized once from the frozen netlist (54% starting utilization at 3.5:1),
# and held from then on, so that a later netlist moves no edge.
set die_width   337.392
set die_height  96.390
set core_margin 1.08

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                          [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ============================================================================
# Utilization that results
# ============================================================================
# Flops are counted at the size of their scan twin, which replaces them after
# the floorplan.
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        set master [$db findMaster SDF${edge}x${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
          $die_width $die_height $core_width $core_height [expr {round($core_height / 0.27)}] \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
