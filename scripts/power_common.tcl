# ----------------------------------------------------------------------------
# power_common.tcl: readers and tables of the power reports
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc readable {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    return $path
}

# Whole lines of a file. A file that does not end in a newline was cut off.
proc file_lines {path} {
    set file [open [readable $path]]
    set text [read $file]
    close $file
    if {$text eq "" || [string index $text end] ne "\n"} {
        fail "$path is empty or ends in the middle of a line"
    }
    return [split [string range $text 0 end-1] "\n"]
}

# Layout names escape the brackets of generate blocks, sign-off's do not.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc physical {cell} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} $cell]
}

# ============================================================================
# Sign-off outputs
# ============================================================================
# Power of every instance at TT on the workload: name -> {cell internal
# switching leakage total}, in watts.
proc read_instance_power {path} {
    set lines [file_lines $path]
    if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$path has no header line"
    }
    set power [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        set values [lrange $fields 2 end]
        if {[llength $fields] != 6 || [lsearch -not [lmap value $values {string is double -strict $value}] 1] >= 0} {
            fail "$path line $number can't be read: $line"
        }
        dict set power [lindex $fields 0] [lrange $fields 1 end]
    }
    return $power
}

# Toggle rate (per second) and probability of 1 of every pin of the workload
# run: instance.pin -> {rate probability}. The lines after the first foreach
# apply the values in sign-off's own session.
proc read_activity {path} {
    set prefix {set "::so::activity(}
    set activity [dict create]
    set number 0
    set applied 0
    foreach line [file_lines $path] {
        incr number
        if {$applied} {
            continue
        }
        set close [string last {)" } $line]
        set values [split [string range $line $close+4 end-1] " "]
        if {[string equal -length 20 $prefix $line] && $close > 20
            && [string range $line $close+3 $close+3] eq "\{" && [string index $line end] eq "\}"
            && [llength $values] == 2 && [string is double -strict [lindex $values 0]]
            && [string is double -strict [lindex $values 1]]} {
            dict set activity [plain [string range $line 20 $close-1]] $values
        } elseif {[string match "foreach *" $line]} {
            set applied 1
        } else {
            fail "$path line $number can't be read: $line"
        }
    }
    if {!$applied} {
        fail "$path ends before the lines that apply the activity"
    }
    return $activity
}

# Sign-off's clock and sequential groups: instance -> group. The log ends
# with the line that its session prints last.
proc read_clock_groups {path} {
    set lines [file_lines $path]
    if {[lindex $lines end] ne "SCRIPT FINISHED"} {
        fail "$path ends before its last line"
    }
    set groups [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^GROUP (clock|sequential) (.+)$} $line -> group name]} {
            dict set groups $name $group
        } elseif {![regexp {^(CLOCK \S+ \S+ [0-9]+|SCRIPT FINISHED)$} $line]} {
            fail "$path line $number can't be read: $line"
        }
    }
    return $groups
}

proc pin_activity {activity pin} {
    if {![dict exists $activity $pin]} {
        fail "no activity of $pin"
    }
    return [dict get $activity $pin]
}

# One number of sign-off's report.json
proc read_figure {path name} {
    set file [open [readable $path]]
    set text [read $file]
    close $file
    if {![regexp "\"$name\": (\[-0-9.eE+\]+)," $text -> value]} {
        fail "$path gives no figure $name"
    }
    return $value
}

# ============================================================================
# Units
# ============================================================================
# The top-level instance that a cell belongs to, the engine within a tile,
# or the kind of cell that the layout flow added.
proc unit_of {name} {
    set name [plain $name]
    if {[regexp {^(g_tile\[[0-9]+\]\.u_(inner|outer))\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    foreach {pattern unit} {
        clkbuf*       "clock tree buffers"
        clkload*      "clock tree buffers"
        hold*         "hold buffers"
        rebuffer*     "repair buffers"
        load_slew*    "slew buffers"
        remap*        "restructured logic"
        input*        "port buffers"
        output*       "port buffers"
        scan_lockup*  "scan lockup latch"
        _*_           "top-level logic"
        clockgate*    "top-level logic"
        FILLER*       "physical cells"
        TAP*          "physical cells"
        PHY_EDGE*     "physical cells"
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return "other top-level cells"
}

# ============================================================================
# Tables
# ============================================================================
# A reStructuredText simple table, header first. Numbers are set right.
proc table {channel rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set index 0
    puts $channel $rule
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            if {[regexp {^[-+]?[0-9][0-9.,]*%?$} $cell] || $cell eq "-"} {
                lappend cells [format "%*s" $width $cell]
            } else {
                lappend cells [format "%-*s" $width $cell]
            }
        }
        puts $channel [string trimright [join $cells "  "]]
        if {$index == 0} {
            puts $channel $rule
        }
        incr index
    }
    puts $channel $rule
    puts $channel ""
}

proc title {channel text} {
    puts $channel $text
    puts $channel [string repeat - [string length $text]]
    puts $channel ""
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}
