# ----------------------------------------------------------------------------
# readback_top.tcl: block as a black box in a small top
# ----------------------------------------------------------------------------
# Reads LEF, LIB, SDC (the hand-off functional SDC), CORNER, PORTS, FIGURES
# (the routed block's own port figures) and WORK. Fails on a pin without a
# shape or off the block's edge, on pins that LEF and Liberty do not share,
# and on a port figure more than 5 ps from the block's.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set work     $::env(WORK)
source [file dirname [info script]]/port_figures.tcl

set failed 0
proc fail {message} {
    puts "FAIL  $message"
    set ::failed 1
}

# ============================================================================
# Views
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
read_liberty $::env(LIB)

set master [[lindex [[ord::get_db] getLibs] end] getMasters]
set design [$master getName]

# ============================================================================
# Top
# ============================================================================
# One wrapper port for each signal pin of the abstract, buses by their
# highest bit.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set width 0
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}

set top ${design}_chip
file mkdir $work
set file [open $work/$top.v w]
puts $file "module $top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat "." $name "(" $name ")" }]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $work/$top.v
link_design $top

# ============================================================================
# Pins in LEF and Liberty
# ============================================================================
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lib_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$design]] { get_name $pin }]
foreach name $lef_pins {
    if {$name ni $lib_pins} {
        fail "$name is in the LEF, not in the Liberty"
    }
}
foreach name $lib_pins {
    if {$name ni $lef_pins} {
        fail "$name is in the Liberty, not in the LEF"
    }
}

# ============================================================================
# Placement
# ============================================================================
# The die leaves 20 um around the block.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] \
                       [expr {[$master getHeight] + 2 * $margin}]]
place_inst -name u_block -location {20 20} -status FIRM

set inst    [$block findInst u_block]
set outline [$inst getBBox]
set die     [$block getDieArea]
set shaped  0
foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set geometries [$iterm getGeometries]
    if {![llength $geometries]} {
        fail "$name has no shape"
        continue
    }
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "$name is connected to no net of the top"
    }
    set box [$iterm getBBox]
    if {![$die contains $box]} {
        fail "$name lies outside the die"
    } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}
              && [$box xMin] != [$outline xMin] && [$box xMax] != [$outline xMax]
              && [$box yMin] != [$outline yMin] && [$box yMax] != [$outline yMax]} {
        fail "$name does not reach the block's edge"
    }
    incr shaped
}
puts [format "placed %s at (20, 20) in a die of %.3f x %.3f um, %d of %d pins with shapes" $design \
          [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $shaped [llength [$inst getITerms]]]

# ============================================================================
# Constraints
# ============================================================================
# Clocks, loads, case analysis and the global derates come from the
# hand-off SDC. Its port budgets and macro derates name pins inside the
# block, so each port gets a budget of 0 on its own clock instead. The
# derates count: the model's check arcs hold the block's derates, and its
# clock-to-output arcs take the top's.
set file [open $::env(SDC)]
set clock_of {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis) } $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} \
                   $line -> direction clock port]} {
        dict set clock_of $port $clock 1
    }
}
close $file

dict for {port clocks} $clock_of {
    set direction [get_property [get_ports $port] direction]
    set add {}
    foreach clock [dict keys $clocks] {
        set_${direction}_delay 0 -clock $clock {*}$add [get_ports $port]
        set add -add_delay
    }
}

# ============================================================================
# Figures against the block's
# ============================================================================
set block_figures {}
set file [open $::env(FIGURES)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
        dict set block_figures {*}$line
    }
}
close $file

set model_figures [port_figures $::env(PORTS)]
set limit 5.0
set compared 0
set worst {}
puts [format "%-20s %-6s %-9s %9s %9s %10s" port corner figure Liberty block difference]
dict for {port kinds} $model_figures {
    dict for {kind model} $kinds {
        set own [expr {[dict exists $block_figures $port $kind] ? [dict get $block_figures $port $kind] : "none"}]
        if {$model eq "" || $own eq "none"} {
            fail "$port $kind: no figure in [expr {$model eq {} ? {the Liberty} : {the block}}]"
            continue
        }
        set difference [expr {round(($model - $own) * 100) / 100.0}]
        puts [format "%-20s %-6s %-9s %9.2f %9.2f %10.2f" $port $tag $kind $model $own $difference]
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
            dict set worst $kind [list $port $difference]
        }
        if {abs($difference) > $limit} {
            fail [format "%s %s %s: Liberty %.2f ps, block %.2f ps" $port $tag $kind $model $own]
        }
        incr compared
    }
}
dict for {kind entry} $worst {
    puts [format "worst %-9s %s %+.2f ps at %s" $kind $tag [lindex $entry 1] [lindex $entry 0]]
}

if {$failed} {
    exit 1
}
puts "PASS  $tag: $compared port figures within $limit ps of the block's, every pin shaped and on the edge"
