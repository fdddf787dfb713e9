// ------------------------------------------------------------------
// flip_lane.sv
// Symbol vote and estimate update of one lane
// ------------------------------------------------------------------

module flip_lane (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       select,
  input  logic [7:0] channel0,
  input  logic [7:0] channel1,
  input  logic [5:0] estimate_in,
  input  logic [5:0] candidate0,
  input  logic [5:0] candidate1,
  input  logic [5:0] candidate2,
  input  logic       pass_zero,
  input  logic       no_flip,
  output logic [5:0] delta,
  output logic [5:0] estimate_out
);

  logic       gated_clk;
  logic [7:0] channel_read;
  logic [5:0] estimate_read;
  logic [5:0] symbol;
  logic [1:0] reliability;
  logic [5:0] estimate;
  logic [5:0] u0;
  logic [5:0] u1;
  logic [5:0] u2;
  logic [5:0] base;
  logic [5:0] sum;
  logic       equal01;
  logic       equal02;
  logic       equal12;
  logic       zero0;
  logic       zero1;
  logic       zero2;
  logic       match0;
  logic       match1;
  logic       match2;
  logic       agree;
  logic [3:0] score0;
  logic [3:0] score1;
  logic [3:0] score2;
  logic [3:0] score_channel;
  logic [3:0] score_estimate;
  logic       best0;
  logic       best1;
  logic       best2;
  logic       best_channel;
  logic [5:0] flip_delta;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // memory outputs, then the stage across the array
  always_ff @(posedge gated_clk) begin
    channel_read  <= select ? channel1 : channel0;
    estimate_read <= estimate_in;
    symbol        <= channel_read[5:0];
    reliability   <= channel_read[7:6];
    estimate      <= estimate_read;
  end

  // candidates, cycle A
  always_ff @(posedge gated_clk) begin
    u0 <= candidate0;
    u1 <= candidate1;
    u2 <= candidate2;
  end

  // vote, cycle B
  // The candidates are compared through u, because v_r = v_q exactly when
  // u_r = u_q, v_r = x when u_r = 0, and v_r = y when u_r = x + y.
  assign sum     = estimate ^ symbol;
  assign equal01 = u0 == u1;
  assign equal02 = u0 == u2;
  assign equal12 = u1 == u2;
  assign zero0   = u0 == 6'd0;
  assign zero1   = u1 == 6'd0;
  assign zero2   = u2 == 6'd0;
  assign match0  = u0 == sum;
  assign match1  = u1 == sum;
  assign match2  = u2 == sum;
  assign agree   = sum == 6'd0;

  // scores
  assign score0         = {1'b0, 2'd1 + 2'(equal01) + 2'(equal02), 1'b0} + {2'd0, reliability & {2{match0}}};
  assign score1         = {1'b0, 2'd1 + 2'(equal01) + 2'(equal12), 1'b0} + {2'd0, reliability & {2{match1}}};
  assign score2         = {1'b0, 2'd1 + 2'(equal02) + 2'(equal12), 1'b0} + {2'd0, reliability & {2{match2}}};
  assign score_channel  = {1'b0, 2'(match0) + 2'(match1) + 2'(match2), 1'b0} + {2'd0, reliability};
  assign score_estimate = {1'b0, 2'(zero0) + 2'(zero1) + 2'(zero2), 1'b0} + {2'd0, reliability & {2{agree}}};

  // first best in the order v0, v1, v2, y
  assign best0        = score0 >= score1 && score0 >= score2 && score0 >= score_channel;
  assign best1        = !best0 && score1 >= score2 && score1 >= score_channel;
  assign best2        = !best0 && !best1 && score2 >= score_channel;
  assign best_channel = !best0 && !best1 && !best2;

  // flip only above the score of the estimate
  assign flip_delta = (u0  & {6{best0 && score0 > score_estimate}})
                    | (u1  & {6{best1 && score1 > score_estimate}})
                    | (u2  & {6{best2 && score2 > score_estimate}})
                    | (sum & {6{best_channel && score_channel > score_estimate}});

  always_ff @(posedge gated_clk) begin
    delta <= pass_zero ? symbol : flip_delta & {6{~no_flip}};
    base  <= estimate & {6{~pass_zero}};
  end

  // estimate write, one stage after the vote
  always_ff @(posedge gated_clk) begin
    estimate_out <= base ^ delta;
  end

endmodule
