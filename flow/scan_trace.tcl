# ----------------------------------------------------------------------------
# scan_trace.tcl: clock domains and synchronizers of scan flops
# ----------------------------------------------------------------------------
# Shared by the chain stitching and the floorplan check.
namespace eval scan_trace {}

# Buffers and inverters are passed through when tracing a net to its source.
proc scan_trace::is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc scan_trace::is_port {object} {
    return [string match *dbBTerm* $object]
}

proc scan_trace::driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_trace::single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

# The clock port that reaches a clock pin, through repeaters and clock gates;
# an inverted clock gets the suffix _inverted.
proc scan_trace::clock_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [scan_trace::driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[scan_trace::is_port $driver]} {
            return [expr {$inverted ? "[$driver getName]_inverted" : [$driver getName]}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_trace::is_repeater $inst]} {
            if {[string match INV* $master] || [string match CKINV* $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[scan_trace::single_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The register or port behind a data pin, through repeaters; "" for logic.
proc scan_trace::data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [scan_trace::driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[scan_trace::is_port $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[scan_trace::is_repeater $inst]} {
            set net [[scan_trace::single_input $inst] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        } else {
            return ""
        }
    }
    return ""
}

# A dict of scan flop to clock port, and one of first synchronizer stage to
# its second stage. A first stage takes its data straight from a register
# of the other clock, or from an asynchronous port, and a second stage takes
# its data straight from the first in the same clock. Capture registers of
# held configuration words have no second stage and are not listed.
proc scan_trace::domains {block} {
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set domains $inst [scan_trace::clock_port [$inst findITerm CLK]]
        }
    }
    return $domains
}

proc scan_trace::synchronizers {block domains asynchronous_ports} {
    set firsts {}
    dict for {flop domain} $domains {
        set source [scan_trace::data_source [$flop findITerm D]]
        if {$source eq ""} {
            continue
        }
        if {[dict exists $domains $source]} {
            if {[dict get $domains $source] ne $domain} {
                dict set firsts $flop 1
            }
        } elseif {[scan_trace::is_port $source] && [$source getName] in $asynchronous_ports} {
            dict set firsts $flop 1
        }
    }
    set pairs {}
    dict for {flop domain} $domains {
        set source [scan_trace::data_source [$flop findITerm D]]
        if {[dict exists $firsts $source] && [dict get $domains $source] eq $domain
            && ![dict exists $pairs $source]} {
            dict set pairs $source $flop
        }
    }
    return $pairs
}
