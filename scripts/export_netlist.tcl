# ----------------------------------------------------------------------------
# export_netlist.tcl: write a layout step as a logic netlist
# ----------------------------------------------------------------------------
read_db $::env(ODB)
set block [ord::get_db_block]

# Tap, fill and decap cells have no function and no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

# Ports named in REMOVE_PORTS are taken off; their nets stay inside.
if {[info exists ::env(REMOVE_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(REMOVE_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
