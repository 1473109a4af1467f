# ----------------------------------------------------------------------------
# path_report.tcl: worst paths, clock arrivals, endpoint skew, SRAM hold buffers
# ----------------------------------------------------------------------------
# Reads DB (or DEF), SPEF_DIR with one SPEF a corner (SS.spef, FF.spef), MODE
# and CORNER (slow for setup, fast for hold), and writes REPORT. One mode and
# one corner a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set corner   $::env(CORNER)
set tag      [dict get {slow SS fast FF} $corner]
set side     [dict get {slow max fast min} $corner]
set check    [dict get {max setup min hold} $side]
set endpoint_count 20
set branch_count   5

set report [open $::env(REPORT) w]

proc say {args} {
    puts $::report [format {*}$args]
}

proc fail {message} {
    puts "FAIL  $::mode $::corner: $message"
    exit 1
}

# ============================================================================
# Libraries and layout
# ============================================================================
foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

if {[info exists ::env(DB)] && $::env(DB) ne ""} {
    set layout $::env(DB)
    if {![file readable $layout]} {
        fail "no database at $layout"
    }
    read_db $layout
} else {
    set layout $::env(DEF)
    if {![file readable $layout]} {
        fail "no layout at $layout"
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/sccc_dec_$mode.sdc
set_propagated_clock [all_clocks]

# The SDC's port loads are set before the parasitics are read, so that
# their nets are timed with both.
set spef $::env(SPEF_DIR)/$tag.spef
if {![file readable $spef]} {
    fail "no parasitics at $spef"
}
if {[catch {read_spef $spef} message]} {
    fail "the parasitics in $spef can't be read: $message"
}

# A driver without parasitics is allowed only where its net has no load,
# like the unused carry outputs of full adders.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr bare
        continue
    }
    set net [get_property $pin net]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare} {
    fail "$bare loaded nets of $layout have no parasitics in $spef"
}

say "Path report of %s" $layout
say "mode %s, corner %s (%s), parasitics %s" $mode $corner $check $spef

# ============================================================================
# Path figures
# ============================================================================
# Clock and delay figures come from the timer's own report of the path,
# the stage count from its points. The launch and capture latencies are the
# ones that the check uses (late and early for setup, early and late for
# hold).
proc path_figures {end} {
    set start  [get_property $end startpoint]
    set finish [get_property $end endpoint]
    with_output_to_variable text {
        report_checks -path_delay $::side -from $start -to $finish -format full -digits 3
    }
    set figures [dict create start [get_full_name $start] end [get_full_name $finish] \
                     launch "" capture "" crpr 0.0 uncertainty 0.0 margin 0.0 \
                     input_delay "" output_delay "" bound "" slack ""]
    set phase launch
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Path Group: (.*)$} $line -> group]} {
            dict set figures group $group
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
            dict set figures $phase $value
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $line -> value]} {
            dict set figures input_delay $value
        } elseif {$phase eq "launch" && ![dict exists $figures first]
                  && [regexp {^-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+\S+\s+\(\S+\)$} $line -> time]} {
            dict set figures first $time
        } elseif {$phase eq "launch" && [regexp {^(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
            dict set figures arrival $time
            set phase capture
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
            dict set figures uncertainty [expr {abs($value)}]
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set figures crpr $value
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> value]} {
            dict set figures margin [expr {abs($value)}]
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $line -> value]} {
            dict set figures output_delay [expr {abs($value)}]
        } elseif {[regexp {^(-?[0-9.]+)\s+-?[0-9.]+\s+(max_delay|min_delay)$} $line -> value]} {
            dict set figures bound $value
        } elseif {[regexp {^(-?[0-9.]+)\s+slack} $line -> value]} {
            dict set figures slack $value
        }
    }
    if {[dict get $figures slack] eq "" || ![dict exists $figures first] || ![dict exists $figures arrival]} {
        fail "no report of the path from [dict get $figures start] to [dict get $figures end]"
    }
    if {abs([dict get $figures slack] - [get_property $end slack]) > 0.01} {
        fail "the report of the path to [dict get $figures end] gives another slack"
    }

    # Repair names the hold buffers that it inserts hold<N>.
    set points [get_property $end points]
    set stages 0
    set hold_buffers 0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr stages
        if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
            incr hold_buffers
        }
    }
    dict set figures stages $stages
    dict set figures hold_buffers $hold_buffers
    dict set figures data [expr {[dict get $figures arrival] - [dict get $figures first]}]
    return $figures
}

# Latency of a clock pin as sign-off counts it, midway between early and
# late, for a rising edge. Empty where the pin has no clock arrival.
proc pin_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Clock pin of the launching register or SRAM, empty for a port.
proc start_clock_pin {end} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        return ""
    }
    return [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
}

proc worst_text {ends} {
    if {![llength $ends]} {
        return "-"
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# A leaf driver, the driver above it, and the SRAM clock that the one above
# also drives, if any.
proc branch_text {driver} {
    if {$driver eq ""} {
        return "the clock port"
    }
    set units [$::block getDbUnitsPerMicron]
    lassign [$driver getLocation] x y
    set text [format "%s (%s) at (%.0f, %.0f)" [$driver getName] [master_name $driver] \
                  [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set above $::parent($driver)
    if {$above eq ""} {
        return "$text, on the port net"
    }
    set loads [expr {[llength [[[$above getFirstOutput] getNet] getITerms]] - 1}]
    append text [format " below %s (%s, %d loads)" [$above getName] [master_name $above] $loads]
    if {[info exists ::feeds_sram($above)]} {
        append text ", which also drives the clock of [$::feeds_sram($above) getName]"
    }
    return $text
}

proc master_name {inst} {
    return [lindex [split [[$inst getMaster] getName] _] 0]
}

proc odb_master {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    return [expr {$inst eq "NULL" ? "" : [$inst getMaster]}]
}

# A register's name without its bit indices and the suffix that synthesis
# gives it, such as g_tile[1].u_outer.beta for g_tile[1].u_outer.beta[3][8].
proc register_bank {name} {
    set dot [string last . $name]
    set leaf [string range $name [expr {$dot + 1}] end]
    regsub {\$_.*$} $leaf "" leaf
    regsub -all {\[[0-9]+\]} $leaf "" leaf
    return [string range $name 0 $dot]$leaf
}

# Pin names without the suffixes that synthesis gives registers
proc short {name} {
    regsub {\$_[^/]*} $name "" name
    return $name
}

# What sets the path: a port budget, an SRAM, a crossing bound, the scan
# input, a register loop (an engine's recursion) or plain logic depth.
proc path_limit {end figures} {
    set start  [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[get_property $start is_port]} {
        return "input budget of [get_full_name $start], [dict get $figures input_delay] ps"
    }
    if {[get_property $finish is_port]} {
        return "output budget of [get_full_name $finish], [dict get $figures output_delay] ps"
    }
    set start_cell  [get_cells -of_objects $start]
    set finish_cell [get_cells -of_objects $finish]
    set start_master [odb_master $start]
    if {$start_master ne "" && [$start_master isBlock]} {
        return "SRAM read of [get_full_name $start_cell]"
    }
    set finish_master [odb_master $finish]
    if {$finish_master ne "" && [$finish_master isBlock]} {
        return "SRAM input [get_full_name $finish]"
    }
    if {[dict get $figures bound] ne ""} {
        return "clock-domain crossing bound of [dict get $figures bound] ps"
    }
    if {[get_full_name $finish_cell] in $::latches} {
        return "latch [short [get_full_name $finish_cell]], a half-cycle path"
    }
    if {[get_property $finish name] eq "SI"} {
        return "scan input of [short [get_full_name $finish_cell]]"
    }
    foreach pin [get_pins -quiet -of_objects $start_cell -filter "name == D"] {
        foreach cell [get_fanin -to $pin -flat -only_cells -levels 3] {
            set inst [$::block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                return "output register of SRAM [get_full_name $cell]"
            }
        }
    }
    set bank [register_bank [get_full_name $finish_cell]]
    if {$bank eq [register_bank [get_full_name $start_cell]]} {
        return "recursion of $bank, a register bank that feeds itself ([dict get $figures stages] stages)"
    }
    set back [find_timing_paths -path_delay max -from [get_property $end endpoint_clock_pin] \
                  -to $start_cell -group_path_count 1]
    if {[llength $back]} {
        return "register loop, the endpoint feeds the startpoint again ([dict get $figures stages] stages)"
    }
    return "logic depth, [dict get $figures stages] stages"
}

# ============================================================================
# Worst paths
# ============================================================================
set found [find_timing_paths -path_delay $side -group_path_count $endpoint_count \
               -endpoint_path_count 1 -sort_by_slack]
set ends {}
set seen {}
foreach end [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $found] {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    lappend ends $end
}
if {![llength $ends]} {
    fail "no $check path is timed"
}
set ends [lrange $ends 0 [expr {$endpoint_count - 1}]]

set latches [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]

set worst [lindex $ends 0]
set figures [path_figures $worst]
set start_pin [start_clock_pin $worst]
set end_pin   [get_property $worst endpoint_clock_pin]

say ""
say "================================================================================"
say "1. Worst %s path" $check
say "================================================================================"
say "%-22s %s" "startpoint" [dict get $figures start]
say "%-22s %s" "endpoint" [dict get $figures end]
say "%-22s %s" "path group" [dict get $figures group]
say "%-22s %d (%d hold buffers)" "stages (cells)" [dict get $figures stages] [dict get $figures hold_buffers]
say "%-22s %8.1f ps" "data delay" [dict get $figures data]
foreach {label key} {"launch clock latency" launch "capture clock latency" capture} {
    set value [dict get $figures $key]
    say "%-22s %8s ps" $label [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
if {$start_pin ne "" && [set nominal_launch [pin_latency $start_pin]] ne ""} {
    say "%-22s %8.1f ps at the start clock pin" "launch, nominal" $nominal_launch
}
if {$end_pin ne "" && [set nominal_capture [pin_latency $end_pin]] ne ""} {
    say "%-22s %8.1f ps at the end clock pin" "capture, nominal" $nominal_capture
}
say "%-22s %8.1f ps given back" "clock pessimism (CRPR)" [expr {abs([dict get $figures crpr])}]
say "%-22s %8.1f ps" "uncertainty" [dict get $figures uncertainty]
say "%-22s %8.1f ps" "library $check time" [dict get $figures margin]
say "%-22s %8.1f ps" "slack" [dict get $figures slack]
say "%-22s %s" "limited by" [path_limit $worst $figures]

# ============================================================================
# Clock arrivals by sink group
# ============================================================================
# Walls of the SRAM column
foreach wall {u_chbuf_0 u_chbuf_1} {
    set box ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $wall.* [$inst getName]]} {
            set box [$inst getBBox]
        }
    }
    if {$box eq ""} {
        fail "no macro $wall for the column walls"
    }
    set walls($wall) [list [$box xMin] [$box xMax]]
}
set west_edge [lindex $walls(u_chbuf_0) 0]
set east_edge [lindex $walls(u_chbuf_1) 1]

# Engine clock gates: the ICG cells of the engines' gate wrappers. The
# SRAM wrappers have gates of the same kind, and the gates that synthesis
# inferred for enables lie below the engines' gates or in the column.
set sram_wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        lappend sram_wrappers [string range $name 0 [expr {[string last . $name] - 1}]]
    }
}
set engine_gates {}
set sram_gates {}
foreach cell [get_cells -filter "ref_name =~ ICGx*" *] {
    set name [get_full_name $cell]
    set wrapper [string range $name 0 [expr {[string first .u_clock_gate. $name] - 1}]]
    if {$wrapper eq ""} {
        continue
    }
    if {$wrapper in $sram_wrappers} {
        dict set sram_gates [$block findInst $name] $wrapper
    } else {
        dict set engine_gates [$block findInst $name] $wrapper
    }
}
if {![dict size $engine_gates]} {
    fail "no engine clock gate (ICG of a u_clock_gate wrapper) is found"
}

# Walk of each clock tree from its port: every sink with its group, its
# leaf driver and the driver above that.
proc walk_clock {port} {
    global block engine_gates west_edge east_edge
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        fail "no net for the clock port $port"
    }
    set queue [list [list $net "" 0]]
    set sinks {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net engine gated
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set output ""
            if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                set output Y
                set next_engine $engine
                set next_gated  $gated
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
                set next_engine [expr {[dict exists $engine_gates $inst] ? [dict get $engine_gates $inst] : $engine}]
                set next_gated  1
            }
            if {$output ne ""} {
                set ::parent($inst) $driver
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $next_engine $next_gated]
                }
                continue
            }
            lassign [$inst getLocation] x y
            if {[$master isBlock]} {
                set group "SRAM clock pins"
                # The tree buffer that the SRAM hangs from lies above its
                # own clock buffer and gate.
                set above $driver
                while {$above ne "" && ([string match clkbuf_sram_* [$above getName]]
                                        || [dict exists $::sram_gates $above])} {
                    set above $::parent($above)
                }
                if {$above ne ""} {
                    set ::feeds_sram($above) $inst
                }
            } elseif {$port ne "clk"} {
                set group "$port registers"
            } elseif {$engine ne ""} {
                set group "$engine gate"
            } elseif {$x < $west_edge} {
                set group "west of the walls"
            } elseif {$x > $east_edge} {
                set group "east of the walls"
            } elseif {$gated} {
                set group "column, enable gates"
            } else {
                set group "column, ungated"
            }
            lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $group $driver $x $y]
        }
    }
    return $sinks
}

say ""
say "================================================================================"
say "2. Clock arrivals by sink group, %s" $tag
say "================================================================================"
say "Latency is midway between the early and late arrival of the active edge,"
say "as sign-off counts it. Sign-off's skew takes the registers alone. The"
say "walls stand at x = %.1f to %.1f um (u_chbuf_0) and %.1f to %.1f um (u_chbuf_1)," \
    {*}[lmap edge [concat $walls(u_chbuf_0) $walls(u_chbuf_1)] {expr {double($edge) / [$block getDbUnitsPerMicron]}}]
say "and %d engine and %d SRAM clock gates are found." [dict size $engine_gates] [dict size $sram_gates]

foreach clock {clk ring_clk} {
    set period  [get_property [get_clocks $clock] period]
    set falling {}
    foreach pin [all_registers -clock_pins -fall_clock $clock] {
        dict set falling [get_full_name $pin] 1
    }
    set sinks [walk_clock $clock]
    if {![llength $sinks]} {
        fail "$clock reaches no sink"
    }
    array unset members
    array unset leaf_members
    set registers {}
    foreach sink $sinks {
        lassign $sink name group driver x y
        set pin [get_pins $name]
        # The SDC's clocks keep the default waveform, so a falling-edge
        # sink (the lockup latch) counts from half the period.
        if {[dict exists $falling [get_full_name $pin]]} {
            set early [get_property $pin arrival_min_fall]
            set late  [get_property $pin arrival_max_fall]
            set latency [expr {($early + $late) / 2 - $period / 2}]
        } else {
            set latency [pin_latency $pin]
        }
        if {$latency eq ""} {
            continue
        }
        lappend members($group) [list $latency [short [get_full_name $pin]]]
        if {$group ne "SRAM clock pins"} {
            lappend registers [list $latency [short [get_full_name $pin]] $driver [get_full_name [get_cells -of_objects $pin]]]
            lappend leaf_members($driver) $latency
        }
    }
    if {![llength $registers]} {
        fail "$clock has no register with a clock arrival"
    }
    if {$clock eq "clk" && ![llength [array names members "SRAM clock pins"]]} {
        fail "clk reaches no SRAM clock pin"
    }

    say ""
    say "%s, %d sinks" $clock [llength $sinks]
    say "%-22s %6s %8s %8s %8s %8s  %s" group sinks min max mean spread "earliest / latest"
    set bounds {}
    foreach group [lsort [array names members]] {
        set sorted [lsort -real -index 0 $members($group)]
        set low  [lindex $sorted 0]
        set high [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}[lmap member $sorted {lindex $member 0}]] / [llength $sorted]}]
        say "%-22s %6d %8.1f %8.1f %8.1f %8.1f  %s / %s" $group [llength $sorted] \
            [lindex $low 0] [lindex $high 0] $mean [expr {[lindex $high 0] - [lindex $low 0]}] \
            [lindex $low 1] [lindex $high 1]
        dict set bounds $group [list [lindex $low 0] [lindex $high 0]]
    }
    set sorted [lsort -real -index 0 $registers]
    set low  [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap member $sorted {lindex $member 0}]] / [llength $sorted]}]
    say "%-22s %6d %8.1f %8.1f %8.1f %8.1f  skew of %s (sign-off's figure)" "registers" \
        [llength $sorted] $low $high $mean [expr {$high - $low}] $clock

    if {[dict size $bounds] > 1} {
        say ""
        say "Group pairs with the largest spread (latest of the first, earliest of the second):"
        set pairs {}
        dict for {late_group late_bounds} $bounds {
            dict for {early_group early_bounds} $bounds {
                lappend pairs [list [expr {[lindex $late_bounds 1] - [lindex $early_bounds 0]}] $late_group $early_group]
            }
        }
        foreach pair [lrange [lsort -real -decreasing -index 0 $pairs] 0 4] {
            say "  %6.1f ps  %-22s against %s" {*}$pair
        }
    }

    # The leaf branches at both ends of the register arrivals. Each line
    # gives the skew that is left once that branch and those listed above
    # it are taken out.
    set leaves {}
    foreach driver [array names leaf_members] {
        set values [lsort -real $leaf_members($driver)]
        lappend leaves [list $driver [lindex $values 0] [lindex $values end] [llength $values]]
    }
    set latest   [lsort -real -decreasing -index 2 $leaves]
    set earliest [lsort -real -increasing -index 1 $leaves]
    set count    [expr {min($branch_count, [llength $leaves] / 2)}]
    foreach {title kept} [list "Latest leaf branches" $latest "Earliest leaf branches" $earliest] {
        say ""
        say "%s of %s:" $title $clock
        say "%8s %8s %5s  %-7s  %s" min max regs skew "leaf driver below its driver; $check slack into and out of the branch"
        for {set rank 0} {$rank < $count} {incr rank} {
            lassign [lindex $kept $rank] driver first last size
            set rest [lrange $kept [expr {$rank + 1}] end]
            if {$kept eq $latest} {
                set left [expr {[tcl::mathfunc::max {*}[lmap leaf $rest {lindex $leaf 2}]] - $low}]
            } else {
                set left [expr {$high - [tcl::mathfunc::min {*}[lmap leaf $rest {lindex $leaf 1}]]}]
            }
            say "%8.1f %8.1f %5d  %6.1f   %s" $first $last $size $left [branch_text $driver]
            set cells [get_cells [lmap register $registers {
                if {[lindex $register 2] ne $driver} continue
                lindex $register 3
            }]]
            set into [find_timing_paths -path_delay $side -to $cells -group_path_count 1]
            set from [find_timing_paths -path_delay $side -group_path_count 1 \
                          -from [get_pins -of_objects $cells -filter "is_register_clock"]]
            say "%33s %s ps, %s ps" "" [worst_text $into] [worst_text $from]
        }
    }
    set middle [lrange $latest $count end]
    set middle [lmap leaf $middle {
        if {[lsearch -exact [lrange $earliest 0 [expr {$count - 1}]] $leaf] >= 0} continue
        set leaf
    }]
    say ""
    say "Register skew of %s without the branches of both lists: %.1f ps" $clock \
        [expr {[tcl::mathfunc::max {*}[lmap leaf $middle {lindex $leaf 2}]] - [tcl::mathfunc::min {*}[lmap leaf $middle {lindex $leaf 1}]]}]
}

# ============================================================================
# Skew on the worst endpoints
# ============================================================================
# For setup a capture clock later than the launch clock helps, for hold it
# hurts. The nominal skew uses sign-off's latencies, and the timed one is
# what the check pays with its derates and pessimism removal.
say ""
say "================================================================================"
say "3. Clock skew on the %d worst %s endpoints, %s" [llength $ends] $check $tag
say "================================================================================"
say "Launch and capture are the latencies that the check uses, CRPR the pessimism"
say "that it gives back. Nominal skew is capture minus launch at sign-off's"
say "latencies, timed skew is capture plus CRPR minus launch. Hold buffers are"
say "counted on the data path."
say ""
say "%8s %8s %8s %6s %8s %8s  %-6s %4s  %s" slack launch capture CRPR nominal timed effect hold "endpoint <- startpoint"
set timed_values {}
set helps 0
set hurts 0
set worst_cost 0.0
foreach end $ends {
    set figures [path_figures $end]
    set start_pin [start_clock_pin $end]
    set end_pin   [get_property $end endpoint_clock_pin]
    set launch  [dict get $figures launch]
    set capture [dict get $figures capture]
    set nominal ""
    if {$end_pin ne "" && $start_pin ne ""} {
        set first [pin_latency $start_pin]
        set last  [pin_latency $end_pin]
        if {$first ne "" && $last ne ""} {
            set nominal [expr {$last - $first}]
        }
    }
    set timed ""
    set effect "none"
    if {$launch ne "" && $capture ne ""} {
        set timed [expr {$capture + [dict get $figures crpr] - $launch}]
        lappend timed_values $timed
    }
    if {$nominal ne ""} {
        set gain [expr {$side eq "max" ? $nominal : -$nominal}]
        set effect [expr {$gain >= 0 ? "helps" : "hurts"}]
        if {$gain >= 0} {
            incr helps
        } else {
            incr hurts
            set worst_cost [expr {min($worst_cost, $gain)}]
        }
    }
    say "%8.1f %8s %8s %6.1f %8s %8s  %-6s %4d  %s <- %s" [dict get $figures slack] \
        [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
        [expr {$capture eq "" ? "-" : [format %.1f $capture]}] \
        [dict get $figures crpr] \
        [expr {$nominal eq "" ? "-" : [format %+.1f $nominal]}] \
        [expr {$timed eq "" ? "-" : [format %+.1f $timed]}] \
        $effect [dict get $figures hold_buffers] [short [dict get $figures end]] [short [dict get $figures start]]
}
say ""
say "Nominal skew helps %d and hurts %d of these %s checks, by at most %.1f ps." \
    $helps $hurts $check [expr {-$worst_cost}]
if {[llength $timed_values]} {
    say "Timed skew lies between %+.1f and %+.1f ps." \
        [tcl::mathfunc::min {*}$timed_values] [tcl::mathfunc::max {*}$timed_values]
}

# ============================================================================
# Hold buffers at SRAM inputs
# ============================================================================
say ""
say "================================================================================"
say "4. Hold buffers at SRAM inputs, %s slack into them" $check
say "================================================================================"
say "Hold buffers are counted in the chain of repeaters right before each input"
say "pin, and a buffer that serves several pins is counted once."
say ""
say "%-20s %6s %6s %8s %8s" SRAM inputs padded buffers slack
set total_inputs 0
set total_padded 0
set all_buffers {}
set all_inputs {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $srams]] {
    set inst [dict get $srams $name]
    set inputs 0
    set padded 0
    set buffers {}
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}
            || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        incr inputs
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set found 0
        set net [$iterm getNet]
        while {$net ne "NULL" && [set output [$net getFirstOutput]] ne "NULL"} {
            set driver [$output getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
                break
            }
            if {[string match hold* [$driver getName]]} {
                set found 1
                dict set buffers $driver 1
            }
            set net [[$driver findITerm A] getNet]
        }
        incr padded $found
    }
    set slack [worst_text [find_timing_paths -path_delay $side -to $pins -group_path_count 1]]
    say "%-20s %6d %6d %8d %8s" $name $inputs $padded [dict size $buffers] $slack
    incr total_inputs $inputs
    incr total_padded $padded
    set all_buffers [dict merge $all_buffers $buffers]
    lappend all_inputs {*}$pins
}
say "%-20s %6d %6d %8d %8s" "all" $total_inputs $total_padded [dict size $all_buffers] \
    [worst_text [find_timing_paths -path_delay $side -to $all_inputs -group_path_count 1]]

close $report
puts "PASS  $mode $corner: worst $check slack [format %.1f [get_property $worst slack]] ps, report in $::env(REPORT)"
