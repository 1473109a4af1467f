# ----------------------------------------------------------------------------
# metal_eco.tcl: metal-only change on spare cells, rerouted in place
# ----------------------------------------------------------------------------
# Reads START (the routed database), SDC and PATCH, and writes
# OUT/6_final.odb and OUT/6_final.def.
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set out      $::env(OUT)

# ============================================================================
# Libraries and layout
# ============================================================================
# The corners of the flow's routing step, so that the router times as there.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $library/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
        read_liberty -corner $corner $library/$sram.lib
    }
}

read_db $::env(START)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Patch
# ============================================================================
# One statement a line: "gate NAME MASTER PIN=NET ..." puts a new gate on a
# spare, and "move INSTANCE PIN NET" moves an input pin. Gates keep the
# order of the patch, in which a gate's inputs come from existing nets or
# from earlier gates.
set gate_order {}
set gates {}
set moves {}
set patch [open $::env(PATCH)]
set line_number 0
foreach line [split [read $patch] "\n"] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line {}]]
    switch -- [lindex $words 0] {
        "" {
            continue
        }
        gate {
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
                    utl::error FLW 948 "Patch line $line_number: '$word' is no PIN=NET pair."
                }
                dict set pins $pin $net
            }
            set name [lindex $words 1]
            lappend gate_order $name
            dict set gates $name [list [lindex $words 2] $pins]
        }
        move {
            if {[llength $words] != 4} {
                utl::error FLW 948 "Patch line $line_number: a move names an instance, a pin and a net."
            }
            lappend moves [lrange $words 1 3]
        }
        default {
            utl::error FLW 948 "Patch line $line_number is neither a gate nor a move: $line"
        }
    }
}
close $patch

# ============================================================================
# Names
# ============================================================================
# A net that the patch names must exist, unless a gate drives it. Each gate
# names every signal pin of its master.
set new_nets {}
foreach name $gate_order {
    lassign [dict get $gates $name] master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 946 "Master $master_name of gate $name does not exist."
    }
    set inputs {}
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    if {[lsort [dict keys $pins]] ne [lsort [concat $inputs $output]]} {
        utl::error FLW 948 "Gate $name gives pins [lsort [dict keys $pins]], $master_name has [lsort [concat $inputs $output]]."
    }
    foreach pin $inputs {
        set net [dict get $pins $pin]
        if {[$block findNet $net] eq "NULL" && ![dict exists $new_nets $net]} {
            utl::error FLW 946 "Net $net at $name/$pin does not exist."
        }
    }
    set net [dict get $pins $output]
    if {[$block findNet $net] ne "NULL" || [dict exists $new_nets $net]} {
        utl::error FLW 948 "Gate $name would drive $net, which has a driver already."
    }
    dict set new_nets $net $name
    dict set gates $name [list $master_name $pins $inputs $output]
}

foreach move $moves {
    lassign $move inst_name pin net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 946 "Instance $inst_name of the patch does not exist."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        utl::error FLW 946 "Input pin $inst_name/$pin of the patch does not exist."
    }
    if {[$block findNet $net] eq "NULL" && ![dict exists $new_nets $net]} {
        utl::error FLW 946 "Net $net for $inst_name/$pin does not exist."
    }
}
puts [format "patch       %d gates, %d pins moved, %d new nets" \
          [llength $gate_order] [llength $moves] [dict size $new_nets]]

# ============================================================================
# Positions
# ============================================================================
# A standard cell counts at its centre. A macro counts at the pin, since
# its centre can lie 20 um from its pin edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return [centre [$iterm getInst]]
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# Driver of an existing net, or of the inputs of the gate that drives a
# new one.
proc sources {net_name} {
    if {[dict exists $::new_nets $net_name]} {
        lassign [dict get $::gates [dict get $::new_nets $net_name]] master pins inputs
        set points {}
        foreach pin $inputs {
            lappend points {*}[sources [dict get $pins $pin]]
        }
        return $points
    }
    set net [$::block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [pin_point $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return {}
}

# ============================================================================
# Spares
# ============================================================================
# A spare is free while every input sits on a spare tie net and its output
# is open.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Spare choice
# ============================================================================
# The reach binds only the pins that a spare drives. Its inputs may come
# from any distance (quasi-static flags such as last_pass lie 40 um and more
# away), and timing judges them.
set reach  25.0
set chosen {}
set used   {}

# Pins that a gate drives: the moved pins on its output net, and the spares
# of the later gates that it feeds.
proc sink_points {name} {
    lassign [dict get $::gates $name] master pins inputs output
    set net [dict get $pins $output]
    set points {}
    foreach move $::moves {
        lassign $move inst_name pin target
        if {$target eq $net} {
            lappend points [pin_point [[$::block findInst $inst_name] findITerm $pin]]
        }
    }
    foreach later [consumers $net] {
        lappend points [centre [dict get $::chosen $later]]
    }
    return $points
}

proc consumers {net} {
    set found {}
    dict for {name gate} $::gates {
        lassign $gate master pins inputs
        foreach pin $inputs {
            if {[dict get $pins $pin] eq $net} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

proc farthest {spare points} {
    set worst 0.0
    foreach point $points {
        set worst [expr {max($worst, [distance [centre $spare] $point])}]
    }
    return $worst
}

proc free_spares {master_name} {
    set found {}
    if {[dict exists $::spares $master_name]} {
        foreach spare [dict get $::spares $master_name] {
            if {![dict exists $::used [$spare getName]] && [is_free $spare]} {
                lappend found $spare
            }
        }
    }
    return $found
}

# Gates go from the outputs backwards, so that a gate that feeds a later one
# measures its reach to that gate's spare. Of the gates whose loads are
# settled, the one with the fewest spares in reach goes first: two gates on
# the same cells otherwise can both want the one spare that only one of
# them can use.
set pending $gate_order
while {[llength $pending]} {
    set next ""
    foreach name $pending {
        lassign [dict get $gates $name] master_name pins inputs output
        set ready 1
        foreach later [consumers [dict get $pins $output]] {
            if {![dict exists $chosen $later]} {
                set ready 0
            }
        }
        if {!$ready} {
            continue
        }
        set sinks [sink_points $name]
        set candidates {}
        foreach spare [free_spares $master_name] {
            if {[farthest $spare $sinks] <= $reach} {
                lappend candidates $spare
            }
        }
        if {$next eq "" || [llength $candidates] < [llength $next_candidates]} {
            set next $name
            set next_candidates $candidates
            set next_sinks $sinks
        }
    }
    set name $next
    lassign [dict get $gates $name] master_name pins inputs

    if {![llength $next_candidates]} {
        set free [free_spares $master_name]
        set taken 0
        foreach gate [dict keys $chosen] {
            if {[lindex [dict get $gates $gate] 0] eq $master_name} {
                incr taken
            }
        }
        if {![llength $free]} {
            utl::error FLW 945 "No free $master_name is left for $name ($taken taken by other gates of the patch)."
        }
        set nearest 1e30
        foreach spare $free {
            set nearest [expr {min($nearest, [farthest $spare $next_sinks])}]
        }
        utl::error FLW 945 [format "No free %s within %.0f um of the %d pins that %s drives: the nearest of %d free ones is %.1f um away, %d taken by other gates of the patch." \
                                $master_name $reach [llength $next_sinks] $name [llength $free] $nearest $taken]
    }

    # Nearest to the mean position of all that the gate joins
    set anchors $next_sinks
    foreach pin $inputs {
        lappend anchors {*}[sources [dict get $pins $pin]]
    }
    set x 0
    set y 0
    foreach point $anchors {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set mean [list [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]]
    set best ""
    foreach spare $next_candidates {
        set to_mean [distance [centre $spare] $mean]
        if {$best eq "" || $to_mean < $best_distance} {
            set best $spare
            set best_distance $to_mean
        }
    }
    dict set chosen $name $best
    dict set used [$best getName] $name
    set pending [lsearch -all -inline -not -exact $pending $name]
}

# ============================================================================
# Start state
# ============================================================================
# Placement of every instance, and each net's wiring by layer. The router
# can move wires of nets that the patch does not touch, so every net is
# compared after routing.
proc placement {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
                                             [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    return $places
}

proc wiring {} {
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set result {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set layers {}
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict lappend layers [[[$via getBottomLayer] getUpperLayer] getName] \
                    [list [$via getName] [$shape xMin] [$shape yMin]]
            } else {
                dict lappend layers [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        dict for {layer items} $layers {
            dict set result [$net getName] $layer [lsort $items]
        }
    }
    return $result
}

set places_before [placement]
set wires_before  [wiring]

# ============================================================================
# Reconnection
# ============================================================================
# Spares, tie nets and some flow cells are dont_touch. The mark is lifted
# for each edit and set again, so that later repair leaves used spares
# alone as well.
proc reconnect {iterm net reason_old reason_new} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        dict lappend ::touched [$old getName] $reason_old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict lappend ::touched [$net getName] $reason_new
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Layers as the flow stored them in the database (signals M2 to M7, clocks
# from M4), and the flow's own hook before global routing. Its repair part
# needs the flow's procs, so HOLD_REPAIR_ARGS is cleared to leave it out.
set tech [$db getTech]
set_routing_layers \
    -signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
    -clock  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
unset -nocomplain ::env(HOLD_REPAIR_ARGS)
source [file join [file dirname [info script]] .. flow global_route.tcl]

file mkdir $out
set touched {}
set route_start [clock milliseconds]
global_route -start_incremental

foreach name $gate_order {
    lassign [dict get $gates $name] master_name pins inputs output
    set spare [dict get $chosen $name]
    foreach pin $inputs {
        reconnect [$spare findITerm $pin] [patch_net [dict get $pins $pin]] "tie load taken" "load added"
    }
    reconnect [$spare findITerm $output] [patch_net [dict get $pins $output]] - "new"
}

foreach move $moves {
    lassign $move inst_name pin net
    reconnect [[$block findInst $inst_name] findITerm $pin] [patch_net $net] "load moved off" "load added"
}

# ============================================================================
# Routing
# ============================================================================
# Wires of every net whose pins changed go, and the router builds them
# again around the wiring that stays.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental
set global_time [expr {([clock milliseconds] - $route_start) / 1000.0}]

set detail_start [clock milliseconds]
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1
set detail_time [expr {([clock milliseconds] - $detail_start) / 1000.0}]

set drc_count 0
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    set drc_count [$markers getMarkerCount]
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set antenna_count [check_antennas -report_file $out/antenna.log]

# ============================================================================
# Placement check
# ============================================================================
set places_after [placement]
set changed_places {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend changed_places $name
    }
}
if {[dict size $places_after] != [dict size $places_before] || [llength $changed_places]} {
    utl::error FLW 947 [format "Placement changed: %d instances before, %d after, %d moved or resized (%s)." \
                            [dict size $places_before] [dict size $places_after] \
                            [llength $changed_places] [lrange $changed_places 0 4]]
}

# ============================================================================
# Report
# ============================================================================
puts ""
puts [format "%-6s %-22s %-22s %-14s %8s %8s" spare instance master gate drives inputs]
foreach name $gate_order {
    lassign [dict get $gates $name] master_name pins inputs
    set spare [dict get $chosen $name]
    set drivers {}
    foreach pin $inputs {
        set net [dict get $pins $pin]
        if {[dict exists $new_nets $net]} {
            lappend drivers [centre [dict get $chosen [dict get $new_nets $net]]]
        } else {
            lappend drivers {*}[sources $net]
        }
    }
    puts [format "%-6s %-22s %-22s %-14s %5.1f um %5.1f um" spare [$spare getName] $master_name $name \
              [farthest $spare [sink_points $name]] [farthest $spare $drivers]]
}

puts ""
foreach name [lsort -dictionary [dict keys $touched]] {
    set net [$block findNet $name]
    puts [format "%-8s %-32s %3d pins  %s" touched $name [llength [$net getITerms]] \
              [join [lsort -unique [dict get $touched $name]] ", "]]
}

# Nets whose wiring changed on each layer
set wires_after [wiring]
set counts {}
set moved_nets {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    set after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    set kind [expr {[[$block findNet $name] getSigType] eq "CLOCK" ? "clock" : "signal"}]
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} {
            dict incr counts $layer,$kind
            dict set moved_nets $name $kind
        }
    }
}

puts ""
puts [format "%-6s %-6s %8s %8s" layer "" signal clock]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getNumber]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set name [$layer getName]
    set signal [expr {[dict exists $counts $name,signal] ? [dict get $counts $name,signal] : 0}]
    set clock  [expr {[dict exists $counts $name,clock] ? [dict get $counts $name,clock] : 0}]
    if {[$layer getNumber] <= $top || $signal || $clock} {
        puts [format "%-6s %-6s %8d %8d" layer $name $signal $clock]
    }
}

set untouched {signal 0 clock 0}
dict for {name kind} $moved_nets {
    if {![dict exists $touched $name]} {
        dict incr untouched $kind
    }
}
puts ""
puts [format "routing     %d touched nets, %d nets rewired in all, %d untouched signal and %d clock nets among them" \
          [dict size $touched] [dict size $moved_nets] [dict get $untouched signal] [dict get $untouched clock]]
puts [format "routing     edits and global routing %.1f s, detailed routing %.1f s, %d DRC markers left" \
          $global_time $detail_time $drc_count]
puts [format "wiring      %d nets of two pins or more without wire %s" [llength $unrouted] [lrange $unrouted 0 4]]
puts [format "antenna     %d violations (the kit's LEF views carry no antenna rules)" $antenna_count]
puts [format "placement   %d instances, none added, removed, moved or resized" [dict size $places_after]]

write_db  $out/6_final.odb
write_def $out/6_final.def
