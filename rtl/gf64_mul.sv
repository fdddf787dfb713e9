// ------------------------------------------------------------------
// gf64_mul.sv
// GF(64) multiplier, field polynomial x^6 + x + 1
// ------------------------------------------------------------------

module gf64_mul (
  input  logic [5:0] a,
  input  logic [5:0] b,
  output logic [5:0] product
);

  logic [10:0] full;

  // carry-less product
  always_comb begin
    full = '0;
    for (int k = 0; k < 6; k++) begin
      full = full ^ ({5'd0, a & {6{b[k]}}} << k);
    end
  end

  // reduction, x^6 = x + 1
  assign product[0] = full[0] ^ full[6];
  assign product[1] = full[1] ^ full[6] ^ full[7];
  assign product[2] = full[2] ^ full[7] ^ full[8];
  assign product[3] = full[3] ^ full[8] ^ full[9];
  assign product[4] = full[4] ^ full[9] ^ full[10];
  assign product[5] = full[5] ^ full[10];

endmodule
