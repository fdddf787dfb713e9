// ------------------------------------------------------------------
// write_passthrough.sv
// Two register stages of the write-path bus
// ------------------------------------------------------------------

module write_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] wp_in_data,
  input  logic         wp_in_valid,
  input  logic [6:0]   wp_in_side,
  output logic [255:0] wp_out_data,
  output logic         wp_out_valid,
  output logic [6:0]   wp_out_side
);

  logic         north_valid;
  logic [6:0]   north_side;
  logic [255:0] north_data;
  logic         north_clk;
  logic         south_clk;

  // Neither stage is reset, so a core reset drops no beat on this path.

  // stage clocks
  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (wp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (north_valid),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  // north stage
  always_ff @(posedge clk) begin
    north_valid <= wp_in_valid;
    north_side  <= wp_in_side;
  end

  always_ff @(posedge north_clk) begin
    north_data <= wp_in_data;
  end

  // south stage
  always_ff @(posedge clk) begin
    wp_out_valid <= north_valid;
    wp_out_side  <= north_side;
  end

  always_ff @(posedge south_clk) begin
    wp_out_data <= north_data;
  end

endmodule
