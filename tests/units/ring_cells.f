rtl/sccc_pkg.sv
rtl/sccc_sync.sv
rtl/sccc_reset_sync.sv
rtl/sccc_clock_gate.sv
rtl/cells/ICGx1_ASAP7_75t_R.sv
