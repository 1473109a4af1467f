# ----------------------------------------------------------------------------
# write_sdc.tcl: stand-alone SDC of one mode
# ----------------------------------------------------------------------------
# Reads ODB, MODE, SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST, and writes SDC.
# The mode's own SDC sources the sign-off command's SDC procedures, which
# place each port budget at the mean clock arrival. It is read here on the
# routed block and written out again, so that every budget keeps its
# -reference_pin (one register, nearest the mean at all three corners) and
# the file needs no other file, variable or path of this machine.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)

# ============================================================================
# Libraries and layout
# ============================================================================
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {L R SL} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
}

read_db $::env(ODB)
read_spef -corner slow    $::env(SPEF_SLOW)
read_spef -corner typical $::env(SPEF_TYPICAL)
read_spef -corner fast    $::env(SPEF_FAST)

# ============================================================================
# Constraints
# ============================================================================
# The functional SDC leaves scan_en free where SCAN_EN_FREE is set. The
# chip's functional mode holds it at 0.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/[[ord::get_db_block] getName]_$mode.sdc
set_propagated_clock [all_clocks]

set written $::env(SDC).written
write_sdc $written

# ============================================================================
# Clean-up
# ============================================================================
# The writer names the slow library of each driving cell and lists the
# session's Liberty files. Both are dropped, since the chip reads other
# files at each corner.
set file [open $written]
set lines [split [read $file] "\n"]
close $file

set file [open $::env(SDC) w]
foreach line $lines {
    if {[string match "# libraries:*" $line]} {
        continue
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $file $line
}
close $file
file delete $written
