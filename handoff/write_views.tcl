# ----------------------------------------------------------------------------
# write_views.tcl: abstract LEF and netlists of the routed block
# ----------------------------------------------------------------------------
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
set out    $::env(OUT)

# ============================================================================
# Abstract
# ============================================================================
# Every layer in use is blocked over the whole die, so the top routes no
# wire across the block and meets its pins at the edges alone.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# ============================================================================
# Netlists
# ============================================================================
# The logic netlist leaves out every cell without function: taps, fillers,
# decap cells. The LVS netlist keeps the decap cells, which hold
# transistors, and leaves out taps and fillers, which hold none.
set physical   {}
set no_devices {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical $name
        }
        if {$type eq "CORE_WELLTAP" || ($type eq "CORE_SPACER" && [string match FILLER* $name])} {
            lappend no_devices $name
        }
    }
}

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $no_devices $out/${design}_lvs.v
