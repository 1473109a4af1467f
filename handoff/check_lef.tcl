# ----------------------------------------------------------------------------
# check_lef.tcl: pins of the abstract by edge, layer and plan
# ----------------------------------------------------------------------------
# Reads LEF (the abstract) and NETLIST (the netlist with supply ports).
# Fails where a pin lies off its edge or layers or off the pin plan, or where
# the abstract and the netlist differ in ports or directions.
source [file join [file dirname [info script]] .. flow pin_plan.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set failed 0
proc fail {message} {
    puts "FAIL  $message"
    set ::failed 1
}

set masters [lmap master [[lindex [[ord::get_db] getLibs] end] getMasters] { $master getName }]
if {[llength $masters] != 1} {
    puts "FAIL  the abstract holds [llength $masters] macros: $masters"
    exit 1
}
set master [[ord::get_db] findMaster [lindex $masters 0]]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "macro %s  %.3f x %.3f um  %d pins" [$master getName] \
          [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# ============================================================================
# Edges and layers of the specification
# ============================================================================
set rules {
    {clk rst_n s_axis_*}                    north  {M5 M7}
    {m_axis_*}                              south  {M5 M7}
    {ring_clk ring_rst_n ring_in_* scan_*}  west   {M4 M6}
    {ring_out_*}                            east   {M4 M6}
    {VDD VSS}                               supply {M8 M9}
}

proc rule_of {name} {
    foreach {patterns edge layers} $::rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $edge $layers]
            }
        }
    }
    return {}
}

proc on_edge {box edge} {
    switch $edge {
        north { expr {[$box yMax] == $::height} }
        south { expr {[$box yMin] == 0} }
        west  { expr {[$box xMin] == 0} }
        east  { expr {[$box xMax] == $::width} }
    }
}

set checked 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lassign [rule_of $name] edge layers
    if {$edge eq ""} {
        fail "$name matches no edge of the specification"
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "$name has no shape"
        continue
    }
    set used [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {$edge eq "supply"} {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            fail "$name is not a supply pin"
        }
        if {$used ne $layers} {
            fail "$name lies on [join $used {, }], not on [join $layers { and }]"
        }
        incr checked
        continue
    }
    foreach layer $used {
        if {$layer ni $layers} {
            fail "$name lies on $layer, outside [join $layers {, }]"
        }
    }
    foreach box $boxes {
        if {![on_edge $box $edge]} {
            fail [format "%s has a shape off the %s edge at (%.3f %.3f)" $name $edge \
                      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            break
        }
    }
    incr checked
}

# ============================================================================
# Signal pins against the pin plan
# ============================================================================
# The abstract's origin is the die's lower-left corner, so its shapes compare
# with the plan as they stand.
proc shape_text {layer corners} {
    return [format "%s %.3f %.3f %.3f %.3f" $layer {*}$corners]
}

set planned {}
foreach {name layer edge x1 y1 x2 y2} $pin_plan {
    dict set planned $name [shape_text $layer [list $x1 $y1 $x2 $y2]]
}

set matched 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $planned $name]} {
        fail "$name is not in the pin plan"
        continue
    }
    set plan [dict get $planned $name]
    dict unset planned $name
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
            lappend shapes [shape_text [[$box getTechLayer] getName] $corners]
        }
    }
    if {$shapes ne [list $plan]} {
        fail "$name lies at [join $shapes {, }], the pin plan gives $plan"
        continue
    }
    incr matched
}
foreach name [dict keys $planned] {
    fail "$name of the pin plan has no pin in the abstract"
}

# ============================================================================
# Ports against the netlist
# ============================================================================
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set ports {}
foreach {line direction range msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
    if {$range eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}

set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "$name of the netlist has no pin in the abstract"
    } elseif {[dict get $pins $name] ne $direction} {
        fail "$name is an [dict get $pins $name] in the abstract and an $direction in the netlist"
    }
}
dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
        fail "$name of the abstract is no port of the netlist"
    }
}

if {$failed} {
    exit 1
}
puts "PASS  $checked pins on the edges and layers of the specification, as in the netlist"
puts "PASS  $matched signal pins on the layer and rectangle of the pin plan"
