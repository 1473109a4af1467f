# ----------------------------------------------------------------------------
# leakage_report.tcl: leakage power at TT, 25 C
# ----------------------------------------------------------------------------
# Reads DB, a routed database. The SRAMs have typical views only, and those
# are the kit's placeholders, so their share is an estimate.
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

# ============================================================================
# Libraries and layout
# ============================================================================
foreach vt {L R SL} {
    foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz
                   OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib
                   SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
        read_liberty $library/asap7sc7p5t_[format $group $vt]
    }
}
set srams {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
foreach sram $srams {
    read_liberty $library/$sram.lib
}
read_db $::env(DB)

# ============================================================================
# Leakage by group
# ============================================================================
# Leakage does not depend on activity, so no workload is read. Taps,
# fillers and decaps have no Liberty view and are left out.
proc leakage {cells} {
    if {![llength $cells]} {
        return 0.0
    }
    with_output_to_variable text {report_power -instances $cells -format json}
    set total 0.0
    foreach {match value} [regexp -all -inline {"leakage"\s*:\s*([-0-9.eE+]+)} $text] {
        set total [expr {$total + $value}]
    }
    return $total
}

set groups {SLVT {} LVT {} RVT {} SRAM {}}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell in $srams} {
        dict lappend groups SRAM $inst
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict lappend groups [dict get {SL SLVT L LVT R RVT} $flavour] $inst
    }
}

set total 0.0
puts [format "%-6s %8s %14s" group cells "leakage (uW)"]
dict for {group cells} $groups {
    set watts [leakage $cells]
    set total [expr {$total + $watts}]
    puts [format "%-6s %8d %14.2f%s" $group [llength $cells] [expr {$watts * 1e6}] \
              [expr {$group eq "SRAM" ? "  (estimate, typical-only view)" : ""}]]
}
puts [format "%-6s %8s %14.2f" all "" [expr {$total * 1e6}]]
