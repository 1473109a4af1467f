# ----------------------------------------------------------------------------
# timing_model.tcl: Liberty model of the block at one corner
# ----------------------------------------------------------------------------
# Reads ODB, CORNER (slow or fast), SPEF and SDC, and writes LIB. One corner
# a session: with several loaded, every model takes the slow corner's
# clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [dict get {slow SS typical TT fast FF} $::env(CORNER)]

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
# The SDC comes without its set_driving_cell lines, which would put the
# driver's delay on the clock port into every arc. scan_en is held at 0, as
# in the chip's functional mode.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Model
# ============================================================================
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$tag -cell_name $design $::env(LIB)
