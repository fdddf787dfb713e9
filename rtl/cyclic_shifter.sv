// ------------------------------------------------------------------
// cyclic_shifter.sv
// 32-way rotation of 6-bit symbols
// ------------------------------------------------------------------

module cyclic_shifter (
  input  logic [191:0] data_in,
  input  logic [4:0]   amount,
  output logic [191:0] data_out
);

  localparam int WIDTH = 6;
  localparam int TOTAL = 192;

  // symbol i of the output is symbol (i + amount) mod 32 of the input
  logic [TOTAL-1:0] stage [6];

  assign stage[0] = data_in;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    localparam int STEP = WIDTH << k;
    assign stage[k+1] = amount[k] ? {stage[k][STEP-1:0], stage[k][TOTAL-1:STEP]} : stage[k];
  end

  assign data_out = stage[5];

endmodule
