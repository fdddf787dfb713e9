// ------------------------------------------------------------------
// settings_copy.sv
// Core-side copy of CONTROL by handshake
// ------------------------------------------------------------------

module settings_copy (
  input  logic       clk,
  input  logic       core_reset,
  output logic       settings_req,
  input  logic       settings_ack,
  input  logic [5:0] settings_hold,
  output logic [4:0] pass_limit,
  output logic       overflow_fail
);

  logic ack_seen;

  sync_cell u_ack_sync (
    .clk      (clk),
    .data_in  (settings_ack),
    .data_out (ack_seen)
  );

  // The request repeats without end, so a reset of either side alone
  // ends in a fresh copy once both levels have returned to low.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settings_req <= 1'b0;
    end else if (settings_req && ack_seen) begin
      settings_req <= 1'b0;
    end else if (!settings_req && !ack_seen) begin
      settings_req <= 1'b1;
    end
  end

  // settings_hold is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (settings_req && ack_seen) begin
      pass_limit    <= settings_hold[4:0];
      overflow_fail <= settings_hold[5];
    end
  end

endmodule
