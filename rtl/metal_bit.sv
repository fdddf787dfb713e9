// ------------------------------------------------------------------
// metal_bit.sv
// Metal-programmable constant bit and its read gate
// ------------------------------------------------------------------

module metal_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  output logic read
);

  logic tie_high;
  logic tie_low;
  logic metal;

  // Both tie cells stay in the base layers, so that a later metal-only
  // change can move the bit's net from one to the other.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  assign metal = VALUE ? tie_high : tie_low;

  // The bit reaches the read multiplexer through a cell of its own, so
  // that synthesis cannot fold the constant into the multiplexer.
  AND2x2_ASAP7_75t_R u_read (
    .A (metal),
    .B (select),
    .Y (read)
  );

endmodule
