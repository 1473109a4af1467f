# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of sccc_dec, flat, slow corner
# ----------------------------------------------------------------------------
# Called as: gatesyn tools/synth.tcl OUTPUT_DIR SOURCE_FILES..

set output_dir   [lindex $argv 0]
set source_files [lrange $argv 1 end]
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================
# Slow corner, LVT and RVT. The first file sets the units (ps, fF), so the
# SRAM views, which are in ns and pF, come last.
foreach vt {L R} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# Every flip-flop must have a scan twin of the same pins (DFFHQN to SDFH), so
# the Q-output, set-reset and latch cells are barred. The narrow cells are
# barred as in the platform, to ease pin access.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFLQN* *DFFASRHQN* *DHL* *DLL* *SDF*
              *x1p*_ASAP7* *xp*_ASAP7* *ICGx*DC*}

# ============================================================================
# Design
# ============================================================================
set_thread_count 4

# Registers pair one to one with the source, for the RTL sign-off check and
# for scan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and each cell is then grouped
# into its module, so that the flat netlist names every cell by its path
# (g_tile[2].u_outer._123_) and the floorplan can find a unit's cells.
set_keep_hierarchy -all -across

read_rtl -top sccc_dec {*}$source_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Enables with enough bits behind them get kit clock gates where that pays.
# A gate may take up to 48 bits, so that a 40-bit metric set of an outer
# engine hangs on one gate: fewer gates and leaf buffers draw less clock
# power, and launch and capture of a recursion share their clock path.
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -max_bits 48

# ============================================================================
# Build and write
# ============================================================================
# The stages and hints guide the equivalence check and leave the netlist as
# it is. The hints tell the check which clock gates stand for enables.
synthesize -effort medium -stages $output_dir/hints

report_results
report_cell_usage > $output_dir/cells.rpt
report_checks -path_count 5 > $output_dir/timing.rpt
report_memories > $output_dir/memories.rpt
write_netlist -flat -paths $output_dir/sccc_dec.v
write_hints $output_dir/hints
