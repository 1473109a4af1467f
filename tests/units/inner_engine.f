rtl/sccc_pkg.sv
rtl/cells/ICGx1_ASAP7_75t_R.sv
rtl/sccc_clock_gate.sv
rtl/sccc_acs.sv
rtl/sccc_engine_scale.sv
rtl/sccc_engine_schedule.sv
rtl/sccc_engine_subwindow_store.sv
rtl/sccc_engine_boundary_store.sv
rtl/sccc_inner_derotate.sv
rtl/sccc_inner_projection.sv
rtl/sccc_inner_channel.sv
rtl/sccc_inner_phase_sums.sv
rtl/sccc_inner_engine.sv
tb/boundary_index_check.sv
