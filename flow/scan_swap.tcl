# ----------------------------------------------------------------------------
# scan_swap.tcl: replace flops by their scan twins
# ----------------------------------------------------------------------------
set db     [ord::get_db]
set block  [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flops to scan flops
# ============================================================================
# DFFHQNxN becomes SDFHxN of the same Vt, with the same D, CLK and QN. The
# scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        utl::error FLW 910 "No scan twin for [$inst getName] ($name)."
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# ============================================================================
# Clock gate test enables
# ============================================================================
# Clock gates that synthesis inferred have their test enable tied low; it
# must open them during shift, as the engine gates of the source do.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set constant [expr {$net eq "NULL"}]
    if {!$constant} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
    }
    if {!$constant} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}

puts "Scan swap: $swapped flops replaced, $opened clock gate test enables moved to scan_en"
