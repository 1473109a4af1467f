# ----------------------------------------------------------------------------
# sccc_dec_func.sdc: functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 38  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 400 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# Clock-path transitions are held to 60 ps at every corner, which keeps
# clock-to-output and clock gate delays on the flat part of their tables.
set_max_transition 60 -clock_path [all_clocks]

# ============================================================================
# Case analysis
# ============================================================================
# Scan enable is low in this mode. The layout flow sets SCAN_EN_FREE and
# leaves it free, so that shift paths also get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports s_axis_tready]
set_load 20 [get_ports m_axis_t*]
set_load 10 [get_ports ring_out_*]
set_load 10 [get_ports scan_out*]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# symbol stream, demodulator abuts the north edge
set symbol_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_outside -max 440 $symbol_inputs
set_input_delay  {*}$core_outside -min 0   $symbol_inputs
set_output_delay {*}$core_outside -max 440 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# decision stream, router across a channel on the south edge
set decision_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 560 $decision_outputs
set_output_delay {*}$core_outside -min 0   $decision_outputs
set_input_delay  {*}$core_outside -max 560 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# register ring; the ring master launches ring_rst_n like its data
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_input_delay  {*}$ring_outside -max 10000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0     $ring_inputs
set_output_delay {*}$ring_outside -max 10000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0     [get_ports ring_out_*]

# scan ports; a chain may start or end in either clock domain
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -max 250 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_input_delay  {*}$ring_outside -max 250 $scan_inputs -add_delay
set_input_delay  {*}$ring_outside -min 0   $scan_inputs -add_delay
set_output_delay {*}$core_outside -max 250 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
set_output_delay {*}$ring_outside -max 250 [get_ports scan_out*] -add_delay
set_output_delay {*}$ring_outside -min 0   [get_ports scan_out*] -add_delay

# core reset, asynchronous
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# ============================================================================
# Exceptions
# ============================================================================
# rst_n is asynchronous and enters through the two-flop reset synchronizer.
# Its path is bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and ring_clk are asynchronous. Every crossing passes a two-flop
# synchronizer, or carries a configuration word that stays stable while its
# request is synchronized, so the data path is bounded to one core period
# (well inside the two synchronizer cycles) and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate. Their
# setup and hold times both grow by it.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
