# ----------------------------------------------------------------------------
# clock_report_bad.tcl: routed layout with a slow column tree
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# ============================================================================
# Column's tree in RVT
# ============================================================================
# Every buffer of the builder's tree below the column buffer is swapped for
# its RVT twin, which has the same footprint and pins, so that the routed
# wires still reach them. The column's registers then come late and their
# clock edges slow.
set block   [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_*_clknet_trunk_column [$inst getName]] || ![string match *_ASAP7_75t_L $master]} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]R]
    incr swapped
}
if {!$swapped} {
    puts "No buffer of the column's tree is found."
    exit 1
}
puts "Fault: $swapped buffers of the column's tree swapped for RVT"
write_def $::env(BAD_DEF)
