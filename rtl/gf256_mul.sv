// ------------------------------------------------------------------
// gf256_mul.sv
// GF(256) multiplier, field polynomial x^8 + x^4 + x^3 + x^2 + 1
// ------------------------------------------------------------------

module gf256_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^8 to x^14 reduced by the field polynomial
  localparam logic [7:0] REDUCE [8:14] = '{
    8'h1d,
    8'h3a,
    8'h74,
    8'he8,
    8'hcd,
    8'h87,
    8'h13
  };

  logic [14:0] full;

  // carry-less product
  always_comb begin
    full = '0;
    for (int k = 0; k < 8; k++) begin
      full = full ^ ({7'd0, a & {8{b[k]}}} << k);
    end
  end

  // reduction
  always_comb begin
    product = full[7:0];
    for (int k = 8; k < 15; k++) begin
      product = product ^ (REDUCE[k] & {8{full[k]}});
    end
  end

endmodule
