// ----------------------------------------------------------------------------
// sccc_reset_sync.sv: core reset synchronizer
// ----------------------------------------------------------------------------

module sccc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic core_rst
);

  logic rst_n_sync;

  // Asynchronous rst_n, both edges through the synchronizer
  sccc_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // Held inactive in shift, so that chain data passing the synchronizer does
  // not toggle the whole reset tree on every shift cycle.
  assign core_rst = !rst_n_sync && !scan_en;

endmodule
