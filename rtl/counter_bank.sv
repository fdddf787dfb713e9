// ------------------------------------------------------------------
// counter_bank.sv
// Event counters and their read handshake
// ------------------------------------------------------------------

module counter_bank (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        event_codeword,
  input  logic        event_codeword_fail,
  input  logic [4:0]  event_passes,
  input  logic [2:0]  event_rs_corrected,
  input  logic        event_rs_fail,
  input  logic        event_sector,
  input  logic        event_framing,

  input  logic        count_req,
  input  logic [2:0]  count_select,
  output logic        count_ack,
  output logic [31:0] count_value
);

  // event registers
  logic       codeword_seen;
  logic       codeword_fail_seen;
  logic [4:0] passes_seen;
  logic [2:0] rs_corrected_seen;
  logic       rs_fail_seen;
  logic       sector_seen;
  logic       framing_seen;

  // counters, in register order
  logic [31:0] codewords;
  logic [31:0] codewords_fail;
  logic [31:0] passes;
  logic [31:0] rs_corrected;
  logic [31:0] rs_fail;
  logic [31:0] sectors;
  logic [31:0] framing_errors;

  logic        req_seen;
  logic [31:0] selected;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      codeword_seen      <= 1'b0;
      codeword_fail_seen <= 1'b0;
      passes_seen        <= 5'd0;
      rs_corrected_seen  <= 3'd0;
      rs_fail_seen       <= 1'b0;
      sector_seen        <= 1'b0;
      framing_seen       <= 1'b0;
    end else begin
      codeword_seen      <= event_codeword;
      codeword_fail_seen <= event_codeword_fail;
      passes_seen        <= event_codeword ? event_passes : 5'd0;
      rs_corrected_seen  <= event_rs_corrected;
      rs_fail_seen       <= event_rs_fail;
      sector_seen        <= event_sector;
      framing_seen       <= event_framing;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      codewords      <= 32'd0;
      codewords_fail <= 32'd0;
      passes         <= 32'd0;
      rs_corrected   <= 32'd0;
      rs_fail        <= 32'd0;
      sectors        <= 32'd0;
      framing_errors <= 32'd0;
    end else begin
      codewords      <= codewords      + {31'd0, codeword_seen};
      codewords_fail <= codewords_fail + {31'd0, codeword_fail_seen};
      passes         <= passes         + {27'd0, passes_seen};
      rs_corrected   <= rs_corrected   + {29'd0, rs_corrected_seen};
      rs_fail        <= rs_fail        + {31'd0, rs_fail_seen};
      sectors        <= sectors        + {31'd0, sector_seen};
      framing_errors <= framing_errors + {31'd0, framing_seen};
    end
  end

  // read handshake
  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (count_req),
    .data_out (req_seen)
  );

  always_comb begin
    case (count_select)
      3'd0:    selected = codewords;
      3'd1:    selected = codewords_fail;
      3'd2:    selected = passes;
      3'd3:    selected = rs_corrected;
      3'd4:    selected = rs_fail;
      3'd5:    selected = sectors;
      default: selected = framing_errors;
    endcase
  end

  // follows the request, so no reset
  always_ff @(posedge clk) begin
    count_ack <= req_seen;
  end

  // count_select is stable while the request is high
  always_ff @(posedge clk) begin
    if (req_seen && !count_ack) begin
      count_value <= selected;
    end
  end

endmodule
