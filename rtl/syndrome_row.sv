// ------------------------------------------------------------------
// syndrome_row.sv
// Syndrome registers of one block row with shifters
// ------------------------------------------------------------------

module syndrome_row (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [4:0]   shift_forward,
  input  logic [4:0]   shift_backward,
  input  logic [35:0]  scale_stored,
  input  logic [35:0]  scale_backward,
  input  logic [191:0] delta,
  output logic [191:0] candidate,
  output logic [31:0]  check_flags
);

  logic         gated_clk;
  logic [191:0] syndrome;
  logic [191:0] returned;
  logic [191:0] update;
  logic [191:0] kept;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // forward path, cycle A
  // The registers hold h^-1 * S for the column of the next cycle A, so
  // this path is a rotation only.
  cyclic_shifter u_forward (
    .data_in  (syndrome),
    .amount   (shift_forward),
    .data_out (candidate)
  );

  // backward path, cycle C
  cyclic_shifter u_backward (
    .data_in  (delta),
    .amount   (shift_backward),
    .data_out (returned)
  );

  for (genvar c = 0; c < 32; c++) begin : g_backward
    gf64_scale u_scale (
      .a       (returned[6*c +: 6]),
      .matrix  (scale_backward),
      .product (update[6*c +: 6])
    );
  end

  // rescale to the next column, zero matrix on replace
  for (genvar c = 0; c < 32; c++) begin : g_stored
    gf64_scale u_scale (
      .a       (syndrome[6*c +: 6]),
      .matrix  (scale_stored),
      .product (kept[6*c +: 6])
    );
  end

  // syndrome registers
  always_ff @(posedge gated_clk) begin
    syndrome <= update ^ kept;
  end

  // check flags, unchanged by a nonzero scale
  for (genvar c = 0; c < 32; c++) begin : g_flag
    assign check_flags[c] = |syndrome[6*c +: 6];
  end

endmodule
