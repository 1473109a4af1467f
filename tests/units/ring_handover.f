rtl/sccc_pkg.sv
rtl/sccc_sync.sv
rtl/sccc_reset_sync.sv
rtl/sccc_ring_node.sv
rtl/sccc_config_capture.sv
