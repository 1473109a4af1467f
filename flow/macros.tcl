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
# the shared one twice that. The wall channels hold the fetch and loader
# registers and the hold buffers of 267 channel-buffer pins.
set pin_channel  5.4
set wall_channel 6.48
set column_width [expr {2 * $wall_channel + 4 * $extrinsic_width + 4 * $pin_channel}]
set column_left  [expr {$middle - $column_width / 2}]
set column_right [expr {$middle + $column_width / 2}]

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
# Engine tile regions
# ============================================================================
# Tiles 0 and 1 go in the west half and tiles 2 and 3 in the east half,
# window order from the middle outward, each a full-height region sized for
# its cells at 60% density. Regions are closed to other cells, so each half
# keeps at least 8 um at its end for the ring node, the scan and ring port
# logic and whatever the tiles leave free.
set tile_density 0.60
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

proc tile_widths {near far room height density} {
    set near_width [expr {[cell_area $near] / $height / $density}]
    set far_width  [expr {[cell_area $far] / $height / $density}]
    if {$near_width + $far_width > $room} {
        utl::warn FLW 923 "Engine tiles need [format %.1f [expr {$near_width + $far_width}]] um of a half that has $room um; regions are packed tighter."
        set scale [expr {$room / ($near_width + $far_width)}]
        set near_width [expr {$near_width * $scale}]
        set far_width  [expr {$far_width * $scale}]
    }
    return [list $near_width $far_width]
}

set tile0 [tile_cells 0]
set tile1 [tile_cells 1]
lassign [tile_widths $tile0 $tile1 [expr {$west_inner - $core_left - $end_strip}] $core_height $tile_density] width0 width1
make_region tile_0 [expr {$west_inner - $width0}] $west_inner $tile0
make_region tile_1 [expr {$west_inner - $width0 - $width1}] [expr {$west_inner - $width0}] $tile1

set tile2 [tile_cells 2]
set tile3 [tile_cells 3]
lassign [tile_widths $tile2 $tile3 [expr {$core_right - $east_inner - $end_strip}] $core_height $tile_density] width2 width3
make_region tile_2 $east_inner [expr {$east_inner + $width2}] $tile2
make_region tile_3 [expr {$east_inner + $width2}] [expr {$east_inner + $width2 + $width3}] $tile3
