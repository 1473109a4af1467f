# ----------------------------------------------------------------------------
# spare_report.tcl: spare cells, their ties and their reach
# ----------------------------------------------------------------------------
# Reads DEF (a placed or routed layout) and DB, the database of the same
# layout. A DEF carries no dont_touch, so that is read from DB alone, and
# without DB the check fails.
set platform $::env(FLOW_HOME)/platforms/asap7
set layout   $::env(DEF)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set bound    25.0
set kinds    {NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 INVx1 BUFx4 TIEHIx1 TIELOx1}
set failures 0

proc report {ok text} {
    upvar #0 failures failures
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Libraries and layout
# ============================================================================
# Leakage is read at TT, 25 C.
foreach vt {L R SL} {
    foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz
                   OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib
                   SIMPLE_%sVT_TT_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

foreach file [list $layout $database] {
    if {$file ne "" && ![file readable $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

# The database is read first for its dont_touch marks and then cleared, so
# that everything else comes from the DEF.
set untouched {}
set database_spares 0
if {$database ne ""} {
    read_db $database
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr database_spares
            if {![$inst isDoNotTouch]} {
                lappend untouched [$inst getName]
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_tie_* [$net getName]] && ![$net isDoNotTouch]} {
            lappend untouched [$net getName]
        }
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
        read_lef $platform/lef/$sram.lef
    }
}
read_def $layout
set block [ord::get_db_block]

# ============================================================================
# Spares by kind
# ============================================================================
set spares {}
set clusters {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} kind
        dict lappend spares $kind [list $name {*}$centre $area]
        dict lappend clusters $cluster $inst
    } else {
        lappend cells [list $name {*}$centre]
    }
}

set spare_count 0
set spare_area 0.0
set spare_insts {}
puts [format "%-8s %6s %10s" kind spares "area (um2)"]
foreach kind $kinds {
    set area 0.0
    set found [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
    foreach spare $found {
        set area [expr {$area + [lindex $spare 3]}]
        lappend spare_insts [lindex $spare 0]
    }
    incr spare_count [llength $found]
    set spare_area [expr {$spare_area + $area}]
    puts [format "%-8s %6d %10.2f" $kind [llength $found] $area]
}
puts [format "%-8s %6d %10.2f  (%.2f%% of %.0f um2 of standard cells)" all $spare_count $spare_area \
          [expr {100 * $spare_area / $cell_area}] $cell_area]
report [expr {[dict size $clusters] > 0 && $spare_count == 12 * [dict size $clusters]}] \
    "[dict size $clusters] clusters, $spare_count spares of the [llength $kinds] kinds"

# ============================================================================
# Ties
# ============================================================================
# Every input of a cluster is on spare_tie_N, driven by its own TIELOx1.
set loose {}
set broken {}
set spread 0.0
dict for {cluster insts} $clusters {
    set net [$block findNet spare_tie_$cluster]
    set tie [$block findInst spare_${cluster}_tielo]
    if {[llength $insts] != 12 || $net eq "NULL" || $tie eq "NULL" || [[$tie findITerm L] getNet] ne $net} {
        lappend broken $cluster
        continue
    }
    set tie_x [[$tie getBBox] xMin]
    set tie_y [[$tie getBBox] yMin]
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne $net} {
                lappend loose "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
        set distance [um [expr {abs([[$inst getBBox] xMin] - $tie_x) + abs([[$inst getBBox] yMin] - $tie_y)}]]
        set spread [expr {max($spread, $distance)}]
    }
}
report [expr {![llength $broken]}] \
    "every cluster whole: 12 cells and a TIELOx1 on spare_tie_N ([llength $broken] not: [lrange $broken 0 7])"
report [expr {![llength $loose]}] \
    "every spare input on its cluster's tie net ([llength $loose] not: [lrange $loose 0 7])"
puts [format "info  largest distance from a tie cell to a cell of its cluster %.2f um" $spread]

if {$database eq ""} {
    report 0 "dont_touch not checked: a DEF carries none, and no DB was given"
} else {
    report [expr {![llength $untouched] && $database_spares == $spare_count}] \
        "dont_touch on every spare and tie net of [file tail $database], $database_spares spares there\
         ([llength $untouched] not: [lrange $untouched 0 7])"
}

# ============================================================================
# Distance to the nearest spare of each kind
# ============================================================================
# Spares are binned by the bound, so that a spare within the bound of a
# cell lies in the cell's bin or one next to it. A cell with none there is
# measured against every spare of the kind.
set reach [expr {round($bound * [$block getDbUnitsPerMicron])}]

proc nearest {bins all x y reach} {
    set best ""
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach spare [dict get $bins $key] {
                set distance [expr {abs($x - [lindex $spare 1]) + abs($y - [lindex $spare 2])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    if {$best ne "" && $best <= $reach} {
        return $best
    }
    foreach spare $all {
        set distance [expr {abs($x - [lindex $spare 1]) + abs($y - [lindex $spare 2])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

foreach kind $kinds {
    if {![dict exists $spares $kind]} {
        report 0 "$kind: no spare"
        continue
    }
    set bins {}
    foreach spare [dict get $spares $kind] {
        dict lappend bins [list [expr {[lindex $spare 1] / $reach}] [expr {[lindex $spare 2] / $reach}]] $spare
    }
    set worst 0
    set worst_cell ""
    set over 0
    foreach cell $cells {
        lassign $cell name x y
        set distance [nearest $bins [dict get $spares $kind] $x $y $reach]
        if {$distance > $reach} {
            incr over
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell [format "%s at (%.2f, %.2f)" $name [um $x] [um $y]]
        }
    }
    report [expr {$over == 0}] [format "%-8s largest distance %6.2f um of %.0f, %s; %d cells beyond" \
                                    $kind [um $worst] $bound $worst_cell $over]
}

# ============================================================================
# Leakage at TT, 25 C
# ============================================================================
# Leakage does not depend on activity, so no workload is read.
proc leakage {cells} {
    with_output_to_variable text {report_power -instances $cells -format json}
    set total 0.0
    foreach {match value} [regexp -all -inline {"leakage"\s*:\s*([-0-9.eE+]+)} $text] {
        set total [expr {$total + $value}]
    }
    return $total
}

if {[llength $spare_insts]} {
    puts [format "info  spare leakage at TT, 25 C: %.4f uW in %d cells" \
              [expr {[leakage [get_cells $spare_insts]] * 1e6}] [llength $spare_insts]]
}

puts [format "%s  spare cells: %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
