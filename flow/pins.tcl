# ----------------------------------------------------------------------------
# pins.tcl: signal pins fixed at the pin plan
# ----------------------------------------------------------------------------
# The neighbour blocks are built to the pins of release 1.0, so every signal
# pin is drawn from the pin plan and fixed, and the pin placer leaves it.
source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Plan against the netlist
# ============================================================================
set planned {}
foreach {name layer edge x1 y1 x2 y2} $pin_plan {
    dict set planned $name $layer
}
set ports {}
set unplanned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports $name
    if {![dict exists $planned $name]} {
        lappend unplanned $name
    }
}
set stale {}
foreach name [dict keys $planned] {
    if {$name ni $ports} {
        lappend stale $name
    }
}
if {[llength $unplanned] || [llength $stale]} {
    error "pin plan and netlist differ: no plan for {[lrange $unplanned 0 7]}, no port for {[lrange $stale 0 7]}"
}

# ============================================================================
# Pins
# ============================================================================
# place_pin draws a pin of even size about its centre, which cannot give
# the 69 nm M6 and M7 pins of release 1.0. The shape is drawn as planned
# and marked FIRM, which place_pins treats as fixed.
foreach {name layer edge x1 y1 x2 y2} $pin_plan {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    $bpin setPlacementStatus FIRM
}
puts "Pins: [llength $ports] signal pins fixed at the pin plan"
