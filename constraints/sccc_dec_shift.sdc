# ----------------------------------------------------------------------------
# sccc_dec_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clock ports at 100 MHz during shift.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every output carries at least the 10 fF of the shift tester.
set_load 10 [get_ports s_axis_tready]
set_load 20 [get_ports m_axis_t*]
set_load 10 [get_ports ring_out_*]
set_load 10 [get_ports scan_out*]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains; a chain may start or end in either clock domain
set_input_delay  {*}$core_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_en scan_in*}]
set_input_delay  {*}$ring_outside -max 2000 [get_ports {scan_en scan_in*}] -add_delay
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_en scan_in*}] -add_delay
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0    [get_ports scan_out*]
set_output_delay {*}$ring_outside -max 2000 [get_ports scan_out*] -add_delay
set_output_delay {*}$ring_outside -min 0    [get_ports scan_out*] -add_delay

# functional ports, held by the tester during shift
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

set_input_delay {*}$core_outside 0 [get_ports rst_n]

# ============================================================================
# Exceptions
# ============================================================================
# rst_n is asynchronous and enters through the two-flop reset synchronizer.
# Its path is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The tester keeps the rising edges of clk and ring_clk within 4 ns of each
# other in every shift cycle, because the lockup latch, where a chain changes
# domain, holds the bit of the ring_clk part only while ring_clk is high. No
# constraint here can check that window. The functional crossings pass
# synchronizers, so paths between the clocks are bounded to one shift period
# and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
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
