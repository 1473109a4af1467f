# ----------------------------------------------------------------------------
# route_clock_bad.tcl: leaf correction run without the core clock
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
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
read_db $::env(DB)

# ============================================================================
# Fault
# ============================================================================
# The core clock is declared under another name, so no register is on clk.
set file [open constraints/sccc_dec_func.sdc]
set constraints [read $file]
close $file
set bad_sdc $::env(RESULTS_DIR)/no_clk.sdc
set file [open $bad_sdc w]
puts $file [regsub -all {\mclk\M} $constraints core_clk]
close $file
puts "Fault: clk renamed core_clk in $bad_sdc"

set ::clock_tree_built 1
read_sdc $bad_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
source flow/route_clock.tcl
