# ----------------------------------------------------------------------------
# patch_map.tcl: gatesyn mapping of a metal-only change onto spare kinds
# ----------------------------------------------------------------------------
# Called as: gatesyn tools/patch_map.tcl FUNCTIONS.v MAPPED.v

set source  [lindex $argv 0]
set output  [lindex $argv 1]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================
# RVT at SS, the flavour and corner of the spares
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz
               INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# Spare kinds only (specification 12.4)
set_dont_use [get_lib_cells *]
unset_dont_use {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
                AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R
                BUFx4_ASAP7_75t_R}

# ============================================================================
# Build and write
# ============================================================================
read_rtl -top eco_patch $source
synthesize -goal area
report_cell_usage
write_netlist -flat $output
