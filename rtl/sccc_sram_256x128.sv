// ----------------------------------------------------------------------------
// sccc_sram_256x128.sv: registered wrapper of the channel buffer macro
// ----------------------------------------------------------------------------

module sccc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         read_issued;
  logic         read_returned;
  logic         macro_clock;

  // Macro inputs
  always_ff @(posedge clk) begin
    chip_enable  <= read || write;
    write_enable <= write;
    if (read || write) begin
      macro_address <= address;
    end
    if (write) begin
      macro_write_data <= write_data;
    end
  end

  // The macro's view charges clock energy on every edge, enabled or not,
  // so the macro is clocked only at edges where ce_in is high. The gate
  // takes chip_enable itself, the register that drives ce_in.
  sccc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_address),
    .we_in   (write_enable),
    .wd_in   (macro_write_data),
    .clk     (macro_clock),
    .ce_in   (chip_enable)
  );

  // Output register, loaded only in the cycle after a macro read, because
  // the macro output is undefined after an idle cycle. A request with both
  // read and write set is a write.
  always_ff @(posedge clk) begin
    read_issued   <= read && !write;
    read_returned <= read_issued;
    if (read_returned) begin
      read_data <= macro_read_data;
    end
  end

endmodule
