// ------------------------------------------------------------------
// gf64_scale.sv
// GF(64) product with a coefficient in matrix form
// ------------------------------------------------------------------

module gf64_scale (
  input  logic [5:0]  a,
  input  logic [35:0] matrix,
  output logic [5:0]  product
);

  // bits 6k+5 to 6k of the matrix hold coefficient * x^k
  always_comb begin
    product = '0;
    for (int k = 0; k < 6; k++) begin
      product = product ^ (matrix[6*k +: 6] & {6{a[k]}});
    end
  end

endmodule
