# ----------------------------------------------------------------------------
# macros.tcl: SRAM column and engine tile regions
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set middle      [expr {($core_left + $core_right) / 2}]

# The one macro whose instance path matches, such as u_chbuf_0?u_macro.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 920 "Expected one macro matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ============================================================================
# Column sizes
# ============================================================================
# All macro pins lie on the west edge in R0 (east edge in MY), on M4. No
# macro is turned, because M4 pins on an edge parallel to M4 can't be reached.
set chbuf_west  [find_macro u_chbuf_0?u_macro]
set chbuf_east  [find_macro u_chbuf_1?u_macro]
set i2o_even    [find_macro u_i2o_even?u_macro]
set i2o_odd     [find_macro u_i2o_odd?u_macro]
set o2i_even    [find_macro u_o2i_even?u_macro]
set o2i_odd     [find_macro u_o2i_odd?u_macro]
set phase       [find_macro u_phase?u_macro]

lassign [macro_size $chbuf_west] wall_width wall_height
lassign [macro_size $i2o_even] extrinsic_width extrinsic_height
lassign [macro_size $phase] phase_width phase_height

# Between the walls, from west to east: the channel-buffer pin channel, i2o
# even (MY), a pin channel, i2o odd (MY), a shared pin channel, o2i even (R0),
# a pin channel, o2i odd (R0), the other channel-buffer pin channel. A pin
# channel is 5.4 um between macro edges (5 um plus a little for the grid),
# the shared one twice that.
set pin_channel  5.4
set row_width    [expr {4 * $extrinsic_width + 4 * $pin_channel}]

# The column holds all logic but the engine tiles and the ring node, at 45%
# density, to leave room for the hold buffers at the SRAM pins and for
# repair. What is left over widens the two wall channels, which hold the
# fetch and loader registers of the 267 channel-buffer pins.
set column_density 0.45
set halo $::env(MACRO_ROWS_HALO_X)
set column_logic 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match g_tile* $name] || [string match u_ring.* $name]} {
        continue
    }
    set column_logic [expr {$column_logic + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set keep_out [expr {2 * $halo * $wall_height}]
foreach inst [list $i2o_even $i2o_odd $o2i_even $o2i_odd $phase] {
    lassign [macro_size $inst] width height
    set keep_out [expr {$keep_out + ($width + 2 * $halo) * ($height + 2 * $halo)}]
}
set column_width [expr {($column_logic / $column_density + $keep_out) / $core_height}]
set column_width [expr {max($column_width, $row_width + 2 * $pin_channel)}]
set wall_channel [expr {($column_width - $row_width) / 2}]
set column_left  [expr {$middle - $column_width / 2}]
set column_right [expr {$middle + $column_width / 2}]
puts [format "Column: %.0f um2 of logic, %.2f um between the walls, wall channels %.2f um" \
          $column_logic $column_width $wall_channel]

# The extrinsic row sits low in the column, leaving the south band for the
# decision buffer, and the phase SRAM above it, below the loader band.
set wall_bottom      [expr {$core_bottom + ($core_height - $wall_height) / 2}]
set extrinsic_bottom [expr {$core_bottom + 0.14 * $core_height}]
set phase_bottom     [expr {$extrinsic_bottom + $extrinsic_height + $pin_channel}]
if {$phase_bottom + $phase_height > $core_top - 4.0} {
    utl::error FLW 921 "Phase SRAM does not fit above the extrinsic row in a core of $core_height um."
}

# ============================================================================
# Placement
# ============================================================================
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

place_fixed $chbuf_west [expr {$column_left - $wall_width}] $wall_bottom MY
place_fixed $chbuf_east $column_right $wall_bottom R0

set x [expr {$column_left + $wall_channel}]
place_fixed $i2o_even $x $extrinsic_bottom MY
set x [expr {$x + $extrinsic_width + $pin_channel}]
place_fixed $i2o_odd $x $extrinsic_bottom MY
set x [expr {$x + $extrinsic_width + 2 * $pin_channel}]
place_fixed $o2i_even $x $extrinsic_bottom R0
set x [expr {$x + $extrinsic_width + $pin_channel}]
place_fixed $o2i_odd $x $extrinsic_bottom R0

# The phase SRAM faces west, over the middle of the row.
place_fixed $phase [expr {$middle - $phase_width / 2 + $pin_channel / 2}] $phase_bottom R0

# ============================================================================
# Engine tile and ring node regions
# ============================================================================
# Tiles 0 and 1 go in the west half and tiles 2 and 3 in the east half,
# window order from the middle outward, each a full-height region. Regions
# are closed to other cells, so each half keeps 8 um at its end for the ring
# node and the port logic there, and the tiles share the rest in proportion
# to their cell area.
set end_strip    8.0

proc tile_cells {window} {
    set prefix "g_tile\[$window\]"
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cell_area {cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc make_region {name left right cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Region %s: x %.2f to %.2f um, %d cells, %.0f um2" $name $left $right [llength $cells] [cell_area $cells]]
}

set halo_x     $::env(MACRO_ROWS_HALO_X)
set west_inner [expr {$column_left - $wall_width - $halo_x}]
set east_inner [expr {$column_right + $wall_width + $halo_x}]

proc tile_widths {near far room} {
    set near_area [cell_area $near]
    set far_area  [cell_area $far]
    set near_width [expr {$room * $near_area / ($near_area + $far_area)}]
    return [list $near_width [expr {$room - $near_width}]]
}

set tile0 [tile_cells 0]
set tile1 [tile_cells 1]
lassign [tile_widths $tile0 $tile1 [expr {$west_inner - $core_left - $end_strip}]] width0 width1
make_region tile_0 [expr {$west_inner - $width0}] $west_inner $tile0
make_region tile_1 [expr {$west_inner - $width0 - $width1}] [expr {$west_inner - $width0}] $tile1

set tile2 [tile_cells 2]
set tile3 [tile_cells 3]
lassign [tile_widths $tile2 $tile3 [expr {$core_right - $east_inner - $end_strip}]] width2 width3
make_region tile_2 $east_inner [expr {$east_inner + $width2}] $tile2
make_region tile_3 [expr {$east_inner + $width2}] [expr {$east_inner + $width2 + $width3}] $tile3

# The ring node and its output register take the west end, by the ring and
# scan pins, so that the ring_clk tree stays small; ring_out_* is driven
# across the strip within its 10 ns budget.
set ring_cells {}
foreach inst [$block getInsts] {
    if {[string match u_ring.* [string map {\\ {}} [$inst getName]]]} {
        lappend ring_cells $inst
    }
}
make_region ring $core_left [expr {$core_left + $end_strip}] $ring_cells
