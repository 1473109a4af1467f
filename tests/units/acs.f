rtl/sccc_pkg.sv
rtl/sccc_acs.sv
