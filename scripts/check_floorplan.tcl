# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Reads DEF (placed layout), FLOW_CONFIG (the flow's config.mk) and the pin
# plan; prints a line for each target and exits 1 if any is missed.
source [file join [file dirname [info script]] .. flow scan_trace.tcl]
source [file join [file dirname [info script]] .. flow pin_plan.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report {ok text} {
    upvar #0 failures failures
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# ============================================================================
# Targets
# ============================================================================
set target_aspect      3.5
set target_utilization 0.54
set utilization_ceiling 0.72
set minimum_rows       312
set pin_channel        5.0
set chain_count        6
set scan_fanout_limit  64

set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
set halo [dict get $settings MACRO_ROWS_HALO_Y]

# ============================================================================
# Outline and utilization
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - $target_aspect) < 0.02}] \
    [format "die %.2f x %.2f um, aspect %.3f (target %.1f)" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows [expr {round([um [$core dy]] / $row_height)}]
set needed_rows [expr {$minimum_rows + 2 * round($halo / $row_height)}]
report [expr {$rows >= $needed_rows}] \
    [format "core %.2f x %.2f um, %d rows (at least %d: %d for the channel buffers and their halo)" \
         [um [$core dx]] [um [$core dy]] $rows $needed_rows $minimum_rows]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
report [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $utilization_ceiling}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2; start target %.0f%%, at most %.0f%% placed)" \
         [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $utilization_ceiling}]]

# ============================================================================
# Macros
# ============================================================================
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# The macro edge that its signal pins touch: west, east, south or north.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        foreach {side touches} [list west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
                                     south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
            if {$touches} {
                dict incr sides $side
            }
        }
    }
    set best ""
    set most 0
    dict for {side count} $sides {
        if {$count > $most} {
            set best $side
            set most $count
        }
    }
    return $best
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                  && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set names {chbuf_west u_chbuf_0?u_macro chbuf_east u_chbuf_1?u_macro i2o_even u_i2o_even?u_macro
           i2o_odd u_i2o_odd?u_macro o2i_even u_o2i_even?u_macro o2i_odd u_o2i_odd?u_macro phase u_phase?u_macro}
set found {}
dict for {key pattern} $names {
    set match [find_macro $pattern]
    report [expr {[llength $match] == 1}] "one macro matches $pattern"
    if {[llength $match] == 1} {
        dict set found $key [lindex $match 0]
    }
}

if {[dict size $found] == 7} {
    set west [dict get $found chbuf_west]
    set east [dict get $found chbuf_east]
    set column_left  [[$west getBBox] xMax]
    set column_right [[$east getBBox] xMin]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]

    report [expr {[$west getOrient] eq "MY" && [pin_edge $west] eq "east"}] \
        "u_chbuf_0 in MY with its pins facing east into the column ([$west getOrient], [pin_edge $west])"
    report [expr {[$east getOrient] eq "R0" && [pin_edge $east] eq "west"}] \
        "u_chbuf_1 in R0 with its pins facing west into the column ([$east getOrient], [pin_edge $east])"
    report [expr {$column_left < $middle && $middle < $column_right}] \
        [format "column from %.2f to %.2f um holds the middle of the core" [um $column_left] [um $column_right]]
    foreach wall [list $west $east] {
        report [expr {[um [[$wall getBBox] dy]] > [um [[$wall getBBox] dx]]}] "[plain_name $wall] stands upright"
    }

    # Each pin edge of the SRAMs in the column faces a channel free of macros.
    set row_bottom {}
    foreach key {i2o_even i2o_odd o2i_even o2i_odd phase} {
        set inst [dict get $found $key]
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set inside [expr {[$box xMin] >= $column_left && [$box xMax] <= $column_right}]
        report [expr {$inside && $edge in {west east}}] \
            "[plain_name $inst] inside the column, [$inst getOrient], pins facing $edge"
        set reach [expr {round($pin_channel * [[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$edge eq "west"} {
            set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        }
        set clear 1
        foreach other $macros {
            if {$other ne $inst && [overlaps $channel [box_list [$other getBBox]]]} {
                set clear 0
            }
        }
        report $clear [format "[plain_name $inst] pin channel of %.1f um is free of macros" $pin_channel]
        if {$key ne "phase"} {
            lappend row_bottom [$box yMin]
        }
    }
    report [expr {[llength [lsort -unique $row_bottom]] == 1}] "the four extrinsic SRAMs stand in one row"
}

# Macros lie inside the core, on the manufacturing grid, and apart.
set illegal {}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set apart 1
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_list $box] [box_list [$other getBBox]]]} {
            set apart 0
        }
    }
    if {!$inside || !$on_grid || !$apart || ![$inst isFixed]} {
        lappend illegal [plain_name $inst]
    }
}
report [expr {[llength $illegal] == 0}] "[llength $macros] macros fixed, inside the core, on grid and apart ($illegal)"

# Rows and cells keep out of the macro halo.
set reach [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach row [$block getRows] {
        if {[overlaps $keep_out [box_list [$row getBBox]]]} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] [format "no row within the %.2f um macro halo (%d found)" $halo $intruders]

# ============================================================================
# Pins
# ============================================================================
set die_width [$die dx]
set pin_rules {
    north {clk rst_n s_axis_*}                                  {M5 M7} middle
    south {m_axis_*}                                            {M5 M7} middle
    west  {ring_clk ring_rst_n ring_in_* scan_en scan_in* scan_out*} {M4 M6} any
    east  {ring_out_*}                                          {M4 M6} any
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [plain_name $bterm]
    set rule ""
    foreach {side patterns layers span} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $side $layers $span]
            }
        }
    }
    set pins [$bterm getBPins]
    if {$rule eq "" || [llength $pins] != 1} {
        lappend misplaced $name
        continue
    }
    lassign $rule side layers span
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set in_span [expr {$span eq "any" || ($centre >= $die_width / 3.0 && $centre <= 2.0 * $die_width / 3.0)}]
    if {!$on_edge || !$in_span || $layer ni $layers} {
        lappend misplaced "$name ($layer)"
    }
}
report [expr {[llength $misplaced] == 0}] \
    "$pin_count signal pins on their edge, span and layer ([llength $misplaced] not: [lrange $misplaced 0 7])"

# Every signal pin is fixed on the layer and rectangle of the pin plan.
set planned {}
foreach {name layer edge x1 y1 x2 y2} $pin_plan {
    dict set planned $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
}
set off_plan {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name $bterm]
    set pins [$bterm getBPins]
    if {![dict exists $planned $name]} {
        lappend off_plan "$name (not planned)"
        continue
    }
    set boxes [concat {*}[lmap bpin $pins { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
        lappend off_plan "$name ([llength $boxes] shapes)"
    } else {
        set box [lindex $boxes 0]
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ne [dict get $planned $name]} {
            lappend off_plan [format "%s (%s %.3f %.3f)" $name [lindex $shape 0] [um [lindex $shape 1]] [um [lindex $shape 2]]]
        } elseif {[[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend off_plan "$name ([[lindex $pins 0] getPlacementStatus])"
        }
    }
    dict unset planned $name
}
lappend off_plan {*}[lmap name [dict keys $planned] { string cat $name " (no port)" }]
report [expr {[llength $off_plan] == 0}] \
    "$pin_count signal pins fixed on the layer and rectangle of the pin plan ([llength $off_plan] not: [lrange $off_plan 0 7])"

foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    report [expr {[llength $layers] > 0 && [llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]] == 0}] \
        "$net supply pins on M8 and M9 only ($layers)"
}

# Every supply pin of every cell and macro is on its supply net.
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
report [expr {[llength $open_supplies] == 0}] \
    "every supply pin on its supply net ([llength $open_supplies] open: [lrange $open_supplies 0 3])"

# ============================================================================
# Routing layers
# ============================================================================
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signal routing up to M7 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
report [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
    "signal routing from M1 or M2 (MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER])"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_wires
            }
        }
    }
}
report [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

# ============================================================================
# Engine tiles
# ============================================================================
set centroids {}
for {set window 0} {$window < 4} {incr window} {
    set prefix "g_tile\[$window\]"
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} {
            lassign [$inst getLocation] x y
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    report [expr {$count > 0}] "engine tile $window has $count cells"
    dict set centroids $window [expr {$count ? $sum / $count : 0}]
}
if {[dict size $found] == 7} {
    lassign [lmap window {0 1 2 3} { dict get $centroids $window }] x0 x1 x2 x3
    report [expr {$x1 < $x0 && $x0 < $column_left && $column_right < $x2 && $x2 < $x3}] \
        [format "tiles in window order from the middle outward: 1 at %.0f, 0 at %.0f, 2 at %.0f, 3 at %.0f um" \
             [um $x1] [um $x0] [um $x2] [um $x3]]
}

# ============================================================================
# Scan chains
# ============================================================================
set domains [scan_trace::domains $block]
set pairs [scan_trace::synchronizers $block $domains {rst_n}]

# The next scan element behind a net: scan inputs of flops, lockup latch
# data pins and scan outputs, seen through repeaters.
proc scan_followers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name $bterm]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[scan_trace::is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set visited {}
set lengths {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set last_domain ""
    set crossed_by_latch 0
    while 1 {
        set next [scan_followers $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index forks or stops after $length flops ([llength $next] followers)"
            break
        }
        set next [lindex $next 0]
        if {[scan_trace::is_port $next]} {
            if {[plain_name $next] ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends on [plain_name $next]"
            }
            break
        }
        set inst [$next getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set crossed_by_latch 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[dict exists $visited $inst]} {
            lappend chain_faults "[plain_name $inst] is in two chains or a loop"
            break
        }
        dict set visited $inst $index
        set domain [dict get $domains $inst]
        if {$last_domain ne "" && $domain ne $last_domain && !$crossed_by_latch} {
            lappend chain_faults "chain $index goes from $last_domain to $domain at [plain_name $inst] without a lockup latch"
        }
        set crossed_by_latch 0
        set last_domain $domain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index stops at [plain_name $inst]"
            break
        }
    }
    if {$last ne "" && [dict exists $pairs $last]} {
        lappend chain_faults "chain $index ends on synchronizer stage [plain_name $last]"
    }
    lappend lengths $length
}
set flop_count [dict size $domains]
report [expr {[dict size $visited] == $flop_count}] \
    "every scan flop in a chain ([dict size $visited] of $flop_count)"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
report [expr {[llength $lengths] == $chain_count && $spread >= 0 && $spread <= 2}] \
    "$chain_count balanced chains (lengths $lengths)"
report [expr {[llength $chain_faults] == 0}] \
    "chains run from scan_in to scan_out, change clock only through a lockup latch and end on no synchronizer first stage ([lrange $chain_faults 0 3])"

# The scan enable reaches every scan flop and clock gate through a tree.
set widest 0
set reached 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[scan_trace::is_repeater $inst]} {
            lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enables 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        incr enables
    }
}
report [expr {$reached == $enables && $widest <= $scan_fanout_limit}] \
    "scan_en reaches $reached of $enables scan enables, at most $widest loads a net (limit $scan_fanout_limit)"

# ============================================================================
# SRAM clock gates
# ============================================================================
# A bypassed or always open SRAM gate passes every functional test, because
# a wrapper loads its output register only after a read. Each macro clock
# pin must be reached from clk only through its own wrapper's gate, whose
# ENA is that wrapper's chip_enable register and whose SE is scan_en, all
# through repeaters.

# The source behind a pin through repeaters, and whether it is inverted.
proc repeated_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [scan_trace::driver $net]
        if {$driver eq "" || [scan_trace::is_port $driver] || ![scan_trace::is_repeater [$driver getInst]]} {
            return [list $driver $inverted]
        }
        set inst [$driver getInst]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[scan_trace::single_input $inst] getNet]
    }
    return [list "" $inverted]
}

proc source_name {source inverted} {
    if {$source eq ""} {
        return "nothing"
    }
    set name [expr {[scan_trace::is_port $source] ? "port [plain_name $source]"
                    : "[plain_name [$source getInst]]/[[$source getMTerm] getName]"}]
    return [expr {$inverted ? "$name, inverted" : $name}]
}

set gate_faults {}
foreach inst $macros {
    set sram [plain_name $inst]
    set wrapper [string range $sram 0 [expr {[string last . $sram] - 1}]]
    set gate_name $wrapper.u_clock_gate.u_icg
    lassign [repeated_source [$inst findITerm clk]] source inverted
    if {$source eq "" || [scan_trace::is_port $source] || [plain_name [$source getInst]] ne $gate_name
        || [[$source getMTerm] getName] ne "GCLK" || $inverted} {
        lappend gate_faults "$sram/clk from [source_name $source $inverted]"
        continue
    }
    set gate [$source getInst]

    foreach {pin port} {CLK clk SE scan_en} {
        lassign [repeated_source [$gate findITerm $pin]] source inverted
        if {$source eq "" || ![scan_trace::is_port $source] || [plain_name $source] ne $port || $inverted} {
            lappend gate_faults "$gate_name/$pin from [source_name $source $inverted]"
        }
    }

    # The kit's flip-flops drive QN, so ENA takes it through an inverter.
    lassign [repeated_source [$gate findITerm ENA]] source inverted
    set register ""
    set output ""
    if {$source ne "" && ![scan_trace::is_port $source]} {
        set register [lindex [split [plain_name [$source getInst]] $] 0]
        set output [[$source getMTerm] getName]
    }
    if {$register ne "$wrapper.chip_enable" || !(($output eq "QN" && $inverted) || ($output eq "Q" && !$inverted))} {
        lappend gate_faults "$gate_name/ENA from [source_name $source $inverted]"
    }
}
report [expr {[llength $gate_faults] == 0}] \
    "SRAM clock gates: every macro clk pin reached from clk only through its own wrapper's gate, ENA on its chip_enable register, SE on scan_en ([llength $gate_faults] faults: [lrange $gate_faults 0 3])"

# ============================================================================
# Verdict
# ============================================================================
puts [expr {$failures ? "CHECK FAIL: $failures targets missed" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
