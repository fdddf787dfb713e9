// ------------------------------------------------------------------
// sram_256x256.sv
// Wrapper of the fakeram7_256x256 single-port macro
// ------------------------------------------------------------------

module sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic enable;
  logic write;

  // memory held still in test mode, so scan shift leaves its contents
  assign enable = ce & ~test_mode;
  assign write  = we & ~test_mode;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
