# ----------------------------------------------------------------------------
# floorplan.tcl: strip outline sized from the netlist
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================
set target_utilization 0.54
set target_aspect      3.5
set core_margin        1.08

# The channel buffers stand upright (84.0 um) and need their row halo above
# and below, so the core is at least 312 rows plus twice the halo tall.
set row_height         0.27
set site_width         0.054
set minimum_core_rows  [expr {312 + 2 * round($::env(MACRO_ROWS_HALO_Y) / $row_height)}]

# ============================================================================
# Area of cells with scan flops, and of macros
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

# ============================================================================
# Outline
# ============================================================================
# Die width is 3.5 times die height; the core is the die less its margin.
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set linear      [expr {2 * $core_margin * ($target_aspect + 1)}]
set constant    [expr {4 * $core_margin * $core_margin - $core_needed}]
set die_height  [expr {($linear + sqrt($linear * $linear - 4 * $target_aspect * $constant)) / (2 * $target_aspect)}]

set core_rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
if {$core_rows < $minimum_core_rows} {
    utl::warn FLW 901 "Core of $core_rows rows raised to $minimum_core_rows for the upright channel buffers; utilization falls below the target."
    set core_rows $minimum_core_rows
}
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_sites  [expr {round(($target_aspect * $die_height - 2 * $core_margin) / $site_width)}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                          [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
          $die_width $die_height $core_width $core_height $core_rows \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
