# ----------------------------------------------------------------------------
# pins.tcl: port edges and layers
# ----------------------------------------------------------------------------
# The flow places the pins with M4 and M6 on the west and east edges and M5
# and M7 on the north and south edges.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# North and south pins stay over the column between the channel-buffer
# walls, within the middle third, so that no port wire has to pass the
# narrow gap between a wall's end and the die edge.
set walls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_chbuf_[01].u_macro$} [string map {\\ {}} [$inst getName]]]} {
        lappend walls [$inst getBBox]
    }
}
set inner_left  [tcl::mathfunc::min {*}[lmap wall $walls { $wall xMax }]]
set inner_right [tcl::mathfunc::max {*}[lmap wall $walls { $wall xMin }]]
set third_low  [format %.3f [expr {max($die_width / 3, double($inner_left) / $dbu + 2.0)}]]
set third_high [format %.3f [expr {min(2 * $die_width / 3, double($inner_right) / $dbu - 2.0)}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# ============================================================================
# North: core clock, reset and symbol stream
# ============================================================================
set_io_pin_constraint -region top:$third_low-$third_high \
    -pin_names [port_names {clk rst_n s_axis_*}]

# ============================================================================
# South: decision stream
# ============================================================================
set_io_pin_constraint -region bottom:$third_low-$third_high \
    -pin_names [port_names {m_axis_*}]

# ============================================================================
# West: ring in, ring clock and scan
# ============================================================================
set_io_pin_constraint -region left:* \
    -pin_names [port_names {ring_clk ring_rst_n ring_in_* scan_*}]

# ============================================================================
# East: ring out
# ============================================================================
set_io_pin_constraint -region right:* \
    -pin_names [port_names {ring_out_*}]
