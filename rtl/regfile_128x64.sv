// ------------------------------------------------------------------
// regfile_128x64.sv
// Wrapper of the fakeregfile_128x64 register file
// ------------------------------------------------------------------

module regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read;
  logic write;

  // memory held still in test mode, so scan shift leaves its contents
  assign read  = ren & ~test_mode;
  assign write = wen & ~test_mode;

  // full-word writes only
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
