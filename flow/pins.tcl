# ----------------------------------------------------------------------------
# pins.tcl: port edges and layers
# ----------------------------------------------------------------------------
# The flow places the pins with M4 and M6 on the west and east edges and M5
# and M7 on the north and south edges.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set third_low  [format %.3f [expr {$die_width / 3}]]
set third_high [format %.3f [expr {2 * $die_width / 3}]]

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
