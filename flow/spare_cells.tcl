# ----------------------------------------------------------------------------
# spare_cells.tcl: spare gate clusters over the core
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares come once
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 944 "Spare [$inst getName] is already placed; the spares are added once, after global placement."
    }
}

# ============================================================================
# Cluster cells
# ============================================================================
# One row of twelve RVT cells in this order, the tie cell amid its loads.
set cluster_cells {
    nand2 NAND2x1
    nor2  NOR2x1
    and2  AND2x2
    or2   OR2x2
    aoi21 AOI21x1
    tielo TIELOx1
    oai21 OAI21x1
    ao22  AO22x1
    inv0  INVx1
    inv1  INVx1
    buf   BUFx4
    tiehi TIEHIx1
}

set masters {}
set cluster_width 0
foreach {kind cell} $cluster_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        utl::error FLW 941 "Spare master ${cell}_ASAP7_75t_R is not in the libraries."
    }
    dict set masters $kind $master
    incr cluster_width [$master getWidth]
}

# Offset of each cell's centre from the cluster's centre, by cell kind
set offsets {}
set left 0
foreach {kind cell} $cluster_cells {
    set width [[dict get $masters $kind] getWidth]
    dict lappend offsets $cell [expr {$left + $width / 2 - $cluster_width / 2}]
    incr left $width
}

# ============================================================================
# Free row locations
# ============================================================================
# Every row segment with the spans taken on it by tap and end cells, which
# are fixed before placement, and by macros. The rows already stop at each
# macro's halo (MACRO_ROWS_HALO_X and _Y, which the placement step no longer
# sees), so a free span on a row lies outside every macro and its halo.
set site_width [[[dict get $masters nand2] getSite] getWidth]
set row_height [[[dict get $masters nand2] getSite] getHeight]

set segments {}
set taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict set taken [$box yMin] {}
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        dict for {row_y spans} $taken {
            if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
                dict lappend taken $row_y [list [$box xMin] [$box xMax]]
            }
        }
    } elseif {[$inst isFixed] && [dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
dict for {row_y spans} $taken {
    dict set taken $row_y [lsort -integer -index 0 $spans]
}

# The site-aligned location on a free row span nearest to (x, y) for a
# cluster centred there, as {left y orient}, or "" where none is free.
proc nearest_location {segments taken width site height x y} {
    set best ""
    set best_distance ""
    set order {}
    foreach segment $segments {
        lappend order [list [expr {abs([lindex $segment 0] + $height / 2 - $y)}] $segment]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry row_distance segment
        if {$best_distance ne "" && $row_distance >= $best_distance} {
            break
        }
        lassign $segment row_y low high orient
        set start $low
        foreach span [concat [dict get $taken $row_y] [list [list $high $high]]] {
            lassign $span span_low span_high
            set end [expr {min($span_low, $high)}]
            set first [expr {$low + (($start - $low + $site - 1) / $site) * $site}]
            set last  [expr {$low + (($end - $width - $low) / $site) * $site}]
            if {$end - $start >= $width && $first <= $last} {
                set wanted [expr {$low + round(($x - $width / 2.0 - $low) / $site) * $site}]
                set left [expr {min(max($wanted, $first), $last)}]
                set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $left $row_y $orient]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $span_high)}]
            if {$start >= $high} {
                break
            }
        }
    }
    return $best
}

# Twelve cells abutted on the row, every input on the cluster's tie net,
# and all of it kept from repair, resizing and buffer removal.
proc place_cluster {block index cluster_cells masters location} {
    lassign $location x y orient
    set tie_net [odb::dbNet_create $block spare_tie_$index]
    set insts {}
    foreach {kind cell} $cluster_cells {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend insts $inst
    }
    [[$block findInst spare_${index}_tielo] findITerm L] connect $tie_net
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $tie_net
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

proc claim {taken location width} {
    lassign $location x y
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
    return $taken
}

# ============================================================================
# Grid clusters
# ============================================================================
# Points every 32.4 um along the strip and 11.34 um across it, alternate
# rows offset by half a pitch, centred in the core so that the outer grid
# rows are full ones and lie near the core edge.
set core        [$block getCoreArea]
set half_pitch  [expr {round(16.2 * $dbu)}]
set row_pitch   [expr {round(11.34 * $dbu)}]
set steps_x     [expr {[$core dx] / $half_pitch}]
set steps_y     [expr {[$core dy] / $row_pitch}]
set margin_x    [expr {([$core dx] - $steps_x * $half_pitch) / 2}]
set margin_y    [expr {([$core dy] - $steps_y * $row_pitch) / 2}]

set clusters {}
set moved 0
for {set j 0} {$j <= $steps_y} {incr j} {
    set y [expr {[$core yMin] + $margin_y + $j * $row_pitch}]
    for {set k [expr {$j % 2}]} {$k <= $steps_x} {incr k 2} {
        set x [expr {[$core xMin] + $margin_x + $k * $half_pitch}]
        set location [nearest_location $segments $taken $cluster_width $site_width $row_height $x $y]
        if {$location eq ""} {
            utl::error FLW 942 [format "Grid point (%.2f, %.2f) um finds no free row for a spare cluster." \
                                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        lassign $location left row_y
        set shift [expr {abs($left + $cluster_width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$shift > $row_height} {
            incr moved
            puts [format "Spare cluster %d moved %.2f um to a free row at (%.2f, %.2f) um" [llength $clusters] \
                      [expr {double($shift) / $dbu}] [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
        }
        place_cluster $block [llength $clusters] $cluster_cells $masters $location
        set taken [claim $taken $location $cluster_width]
        lappend clusters [list [expr {$left + $cluster_width / 2}] [expr {$row_y + $row_height / 2}]]
    }
}
set grid_clusters [llength $clusters]

# ============================================================================
# Clusters for distant cells
# ============================================================================
# The bound from a cell to the nearest spare of each kind is 25 um. Each
# kind is measured at its own place in the cluster, so the cluster's width
# is counted. The hook sees global placement, and 3 um is kept back for the
# legalizer, which moves both the spares and the cells around them.
set reach   [expr {round((25.0 - 3.0) * $dbu)}]
set spread  0
dict for {cell cell_offsets} $offsets {
    foreach offset $cell_offsets {
        set spread [expr {max($spread, abs($offset))}]
    }
}

# Clusters are binned by the reach, so that every cluster within reach of
# a point lies in the point's bin or one next to it.
proc bin_clusters {clusters reach} {
    set bins {}
    foreach cluster $clusters {
        lassign $cluster x y
        dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $cluster
    }
    return $bins
}

# The first kind that has no spare within reach of (x, y), or "".
proc kind_out_of_reach {bins offsets reach spread x y} {
    set near {}
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {[dict exists $bins $key]} {
                lappend near {*}[dict get $bins $key]
            }
        }
    }
    foreach cluster $near {
        lassign $cluster cluster_x cluster_y
        if {abs($x - $cluster_x) + abs($y - $cluster_y) + $spread <= $reach} {
            return ""
        }
    }
    dict for {cell cell_offsets} $offsets {
        set found 0
        foreach cluster $near {
            lassign $cluster cluster_x cluster_y
            foreach offset $cell_offsets {
                if {abs($x - $cluster_x - $offset) + abs($y - $cluster_y) <= $reach} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {!$found} {
            return $cell
        }
    }
    return ""
}

# The distance from (x, y) to the nearest spare of its farthest kind, and
# that kind.
proc farthest_kind {clusters offsets x y} {
    set worst 0
    set worst_cell ""
    dict for {cell cell_offsets} $offsets {
        set nearest ""
        foreach cluster $clusters {
            lassign $cluster cluster_x cluster_y
            foreach offset $cell_offsets {
                set distance [expr {abs($x - $cluster_x - $offset) + abs($y - $cluster_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $cell
        }
    }
    return [list $worst $worst_cell]
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bins [bin_clusters $clusters $reach]
set distant {}
foreach cell $cells {
    lassign $cell name x y
    if {[kind_out_of_reach $bins $offsets $reach $spread $x $y] ne ""} {
        lappend distant $cell
    }
}
set first_distant [llength $distant]

# Each round serves the cell that lies farthest from a spare.
while {[llength $distant]} {
    set worst_distance -1
    foreach cell $distant {
        lassign $cell name x y
        lassign [farthest_kind $clusters $offsets $x $y] distance kind
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_kind $kind
            set worst_cell $cell
        }
    }
    lassign $worst_cell name x y
    set location [nearest_location $segments $taken $cluster_width $site_width $row_height $x $y]
    if {$location eq ""} {
        utl::error FLW 942 [format "%s at (%.2f, %.2f) um finds no free row for a spare cluster." \
                                $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $location left row_y
    set index [llength $clusters]
    place_cluster $block $index $cluster_cells $masters $location
    set taken [claim $taken $location $cluster_width]
    lappend clusters [list [expr {$left + $cluster_width / 2}] [expr {$row_y + $row_height / 2}]]
    puts [format "Spare cluster %d added at (%.2f, %.2f) um: %s was %.2f um from a %s" $index \
              [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] $name \
              [expr {double($worst_distance) / $dbu}] $worst_kind]

    set bins [bin_clusters $clusters $reach]
    set still {}
    foreach cell $distant {
        lassign $cell other x y
        if {[kind_out_of_reach $bins $offsets $reach $spread $x $y] ne ""} {
            if {$other eq $name} {
                utl::error FLW 943 [format "%s stays beyond %.1f um of a spare with a cluster on the nearest free row." \
                                        $name [expr {double($reach) / $dbu}]]
            }
            lappend still $cell
        }
    }
    set distant $still
}

# ============================================================================
# Supply and summary
# ============================================================================
global_connect

set spare_count [expr {[llength $clusters] * [dict size $masters]}]
set cluster_area [expr {double($cluster_width) * $row_height / $dbu / $dbu}]
puts [format "Spare cells: %d clusters (%d on the grid, %d of them moved, %d added for %d distant cells), %d cells, %.1f um2" \
          [llength $clusters] $grid_clusters $moved [expr {[llength $clusters] - $grid_clusters}] $first_distant \
          $spare_count [expr {[llength $clusters] * $cluster_area}]]
