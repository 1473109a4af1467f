# ----------------------------------------------------------------------------
# spare_cells_bad.tcl: spare cell hook run on a faulted database
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set layout   $::env(DB)
set fault    $::env(FAULT)

# ============================================================================
# Layout
# ============================================================================
# Without the RVT library the layout is an empty block over the LVT cells
# alone, since the hook looks up its masters before anything else.
if {$fault eq "no_rvt"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    odb::dbBlock_create [odb::dbChip_create [ord::get_db]] sccc_dec
} elseif {[file readable $layout]} {
    read_db $layout
} else {
    puts "FAIL  no database at $layout"
    exit 1
}
set block [ord::get_db_block]

# ============================================================================
# Fault
# ============================================================================
switch $fault {
    none - no_rvt {
    }
    again {
        source flow/spare_cells.tcl
    }
    no_rows {
        foreach row [$block getRows] {
            odb::dbRow_destroy $row
        }
    }
    stray_cell - far_cell {
        # One cell 10 um east of the core, which a cluster at the row ends
        # serves, or 200 um, where no row reaches.
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set offset [dict get {stray_cell 10 far_cell 200} $fault]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
                $inst setLocation [expr {[$core xMax] + $offset * $dbu}] [expr {[$core yMin] + round(13.1 * $dbu)}]
                puts "Moved: [$inst getName]"
                break
            }
        }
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
source flow/spare_cells.tcl
