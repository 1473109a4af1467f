# ----------------------------------------------------------------------------
# port_timing.tcl: port figures of the routed block at one corner
# ----------------------------------------------------------------------------
# Reads ODB, CORNER, SPEF, SDC and PORTS, and writes FIGURES, a line for
# each port and figure, in ps.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [dict get {slow SS typical TT fast FF} $::env(CORNER)]
source [file dirname [info script]]/port_figures.tcl

# ============================================================================
# Libraries and layout
# ============================================================================
foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

read_db   $::env(ODB)
read_spef $::env(SPEF)

# ============================================================================
# Constraints
# ============================================================================
# The same SDC as the model's, without drivers, and with no uncertainty.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ============================================================================
# Figures
# ============================================================================
set file [open $::env(FIGURES) w]
dict for {port kinds} [port_figures $::env(PORTS)] {
    dict for {kind value} $kinds {
        if {$value eq ""} {
            puts $file [format "%-20s %-9s none" $port $kind]
        } else {
            puts $file [format "%-20s %-9s %.2f" $port $kind $value]
        }
    }
}
close $file
