# ----------------------------------------------------------------------------
# power_groups.tcl: block power by sign-off group and by unit
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_common.tcl]

set signoff $::env(SIGNOFF_DIR)
set power   [read_instance_power $signoff/power/instances.tsv]

# ============================================================================
# Sign-off groups
# ============================================================================
# Sign-off counts a cell as clock if any output carries a clock, an SRAM
# as macro, any other register as sequential and every other standard cell
# as combinational. Its macro figure adds the limits' assumed SRAM power to
# that of the macro instances.
set member [read_clock_groups $signoff/power/clocks.log]

# The limits of the ECO include those of the frozen design.
proc read_assumed {path} {
    set assumed [dict create]
    set section ""
    set number 0
    foreach line [file_lines $path] {
        incr number
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
            continue
        }
        if {$section eq "" && [regexp {^include\s*=\s*"([^"]+)"} $line -> included]} {
            set assumed [dict merge [read_assumed $included] $assumed]
        } elseif {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> cell value]} {
            dict set assumed $cell [expr {$value * 1e-3}]
        } elseif {$section eq "power.macro_mw" && ![regexp {^\s*(#.*)?$} $line]} {
            fail "$path line $number can't be read: $line"
        }
    }
    return $assumed
}
set assumed [read_assumed $::env(LIMITS)]

# ============================================================================
# Sums
# ============================================================================
set groups {clock sequential combinational macro}
foreach group $groups {
    set cells($group) 0
    foreach part {internal switching leakage total assumed} {
        set sum($group,$part) 0.0
    }
}

# The loop runs in a proc, where Tcl keeps variables in local slots. At
# global level it takes ten times as long.
proc add_up {} {
    upvar power power member member assumed assumed sum sum cells cells units units unit_power unit_power
    dict for {name values} $power {
        lassign $values cell internal switching leakage total
        if {[string match fakeram* $cell]} {
            set group macro
            if {![dict exists $assumed $cell]} {
                fail "$::env(LIMITS) assumes no power for $cell"
            }
            set sum(macro,assumed) [expr {$sum(macro,assumed) + [dict get $assumed $cell]}]
        } elseif {[dict exists $member $name]} {
            set group [dict get $member $name]
        } elseif {[physical $cell]} {
            if {$total != 0} {
                fail "$name ($cell) has power but no logic"
            }
            continue
        } else {
            set group combinational
        }
        incr cells($group)
        foreach part {internal switching leakage total} {
            set sum($group,$part) [expr {$sum($group,$part) + [set $part]}]
        }
        set unit [unit_of $name]
        dict incr units $unit
        if {![info exists unit_power($unit,$group)]} {
            set unit_power($unit,$group) 0.0
        }
        set unit_power($unit,$group) [expr {$unit_power($unit,$group) + $total}]
    }
}
set units [dict create]
add_up

foreach group $groups {
    set sum($group,total) [expr {$sum($group,total) + $sum($group,assumed)}]
}

set report [open $::env(REPORT) w]

# ============================================================================
# Power by group
# ============================================================================
title $report "Power by sign-off group"
puts $report "Power at TT on the workload, in mW, from sign-off's instance table and"
puts $report "groups. Taps, fillers and decaps are not counted as cells."
puts $report ""

set rows [list {group cells internal switching leakage "SRAM assumed" total "sign-off"}]
set all [dict create cells 0 internal 0.0 switching 0.0 leakage 0.0 assumed 0.0 total 0.0]
set worst_difference 0.0
foreach group $groups {
    set figure [read_figure $signoff/report.json ${group}_power_mw]
    set worst_difference [expr {max($worst_difference, abs($sum($group,total) * 1e3 - $figure))}]
    lappend rows [list $group $cells($group) [mw $sum($group,internal)] [mw $sum($group,switching)] \
                      [mw $sum($group,leakage)] [mw $sum($group,assumed)] [mw $sum($group,total)] \
                      [format %.3f $figure]]
    dict incr all cells $cells($group)
    foreach part {internal switching leakage assumed total} {
        dict set all $part [expr {[dict get $all $part] + $sum($group,$part)}]
    }
}

set total_figure [read_figure $signoff/report.json power_mw]
set worst_difference [expr {max($worst_difference, abs([dict get $all total] * 1e3 - $total_figure))}]
set sum_row  [list sum [dict get $all cells]]
set part_row [list "sign-off" -]
foreach part {internal switching leakage} {
    set figure [read_figure $signoff/report.json ${part}_power_mw]
    set worst_difference [expr {max($worst_difference, abs([dict get $all $part] * 1e3 - $figure))}]
    lappend sum_row [mw [dict get $all $part]]
    lappend part_row [format %.3f $figure]
}
lappend rows [list {*}$sum_row [mw [dict get $all assumed]] [mw [dict get $all total]] [format %.3f $total_figure]]
lappend rows [list {*}$part_row - [format %.3f $total_figure] -]
table $report $rows

if {$worst_difference > 1e-6} {
    fail [format "the groups differ from sign-off's figures by up to %.6f mW" $worst_difference]
}
puts $report [format "Every group and the sum agree with sign-off's figures to within %.1e mW." $worst_difference]
puts $report "Sign-off adds the assumed SRAM power of the limits' \[power.macro_mw\] table"
puts $report "to its macro and total figures:"
puts $report ""
foreach {cell value} $assumed {
    puts $report [format "- %s: %.1f mW a macro" $cell [expr {$value * 1e3}]]
}
puts $report ""

# ============================================================================
# Power by unit
# ============================================================================
title $report "Power by unit"
puts $report "Cells are counted under their top-level instance, the engines of each tile"
puts $report "apart, and cells that the layout flow added by the kind of their name."
puts $report ""

set order {}
dict for {unit count} $units {
    set total 0.0
    foreach group $groups {
        if {[info exists unit_power($unit,$group)]} {
            set total [expr {$total + $unit_power($unit,$group)}]
        }
    }
    lappend order [list $unit $count $total]
}
set instance_total [expr {[dict get $all total] - [dict get $all assumed]}]
set rows [list [list unit cells {*}$groups total share]]
set check 0.0
foreach entry [lsort -real -decreasing -index 2 $order] {
    lassign $entry unit count total
    set row [list $unit $count]
    foreach group $groups {
        if {[info exists unit_power($unit,$group)]} {
            lappend row [mw $unit_power($unit,$group)]
        } else {
            lappend row -
        }
    }
    lappend rows [list {*}$row [mw $total] [format %.1f%% [expr {100 * $total / $instance_total}]]]
    set check [expr {$check + $total}]
}
set row [list "sum of units" [dict get $all cells]]
foreach group $groups {
    lappend row [mw [expr {$sum($group,total) - $sum($group,assumed)}]]
}
lappend rows [list {*}$row [mw $check] 100.0%]
lappend rows [list "SRAM assumed" - - - - [mw $sum(macro,assumed)] [mw $sum(macro,assumed)] -]
lappend rows [list "sign-off total" - - - - - [format %.3f $total_figure] -]
table $report $rows

if {abs($check - $instance_total) > 1e-9} {
    fail "the units do not add up to the instance total"
}
close $report
puts [format "PASS  power by group and unit: %.3f mW, the sign-off figure, in %s" \
          [expr {[dict get $all total] * 1e3}] $::env(REPORT)]
