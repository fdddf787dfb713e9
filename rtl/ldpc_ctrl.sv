// ------------------------------------------------------------------
// ldpc_ctrl.sv
// Slot schedule, stop test and bank ownership
// ------------------------------------------------------------------

module ldpc_ctrl
  import fec_code_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  // channel buffers
  input  logic [1:0]   chan_full,
  input  logic [5:0]   chan_info0,
  input  logic [5:0]   chan_info1,
  output logic [1:0]   chan_release,
  output logic         chan_rd_en,
  output logic         chan_rd_buf,
  output logic [4:0]   chan_rd_addr,

  // estimate banks
  output logic         est_rd_en,
  output logic [5:0]   est_rd_addr,
  output logic         est_wr_en,
  output logic [5:0]   est_wr_addr,
  output logic [1:0]   bank_full,
  output logic [95:0]  bank_flags0,
  output logic [95:0]  bank_flags1,
  output logic [5:0]   bank_info0,
  output logic [5:0]   bank_info1,
  input  logic [1:0]   bank_release,

  // settings and events
  input  logic [4:0]   pass_limit,
  output logic         event_codeword,
  output logic         event_codeword_fail,
  output logic [4:0]   event_passes,

  // syndrome rows
  input  logic [95:0]  check_flags,
  output logic [2:0]   row_enable,
  output logic [14:0]  row_shift_forward,
  output logic [14:0]  row_shift_backward,
  output logic [107:0] row_scale_stored,
  output logic [107:0] row_scale_backward,

  // lanes
  output logic [31:0]  lane_enable,
  output logic [31:0]  lane_select,
  output logic [31:0]  lane_pass_zero,
  output logic [31:0]  lane_no_flip
);

  localparam logic [4:0] LAST_COLUMN = 5'(COLUMNS - 1);

  // code table reads, zero past the last column
  function automatic logic [4:0] shift_of(input int row, input logic [4:0] column);
    shift_of = 5'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column == 5'(j)) begin
        shift_of = SHIFT[row][j];
      end
    end
  endfunction

  function automatic logic [5:0] coefficient_of(input int row, input logic [4:0] column);
    coefficient_of = 6'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column == 5'(j)) begin
        coefficient_of = COEF[row][j];
      end
    end
  endfunction

  function automatic logic [5:0] inverse_of(input int row, input logic [4:0] column);
    inverse_of = 6'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column == 5'(j)) begin
        inverse_of = COEF_INV[row][j];
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Issue stage: memory reads, two cycles ahead of cycle A
  // ----------------------------------------------------------------
  logic       issue_valid;
  logic [4:0] issue_column;
  logic [3:0] issue_pass;
  logic       issue_bank;
  logic       issue_estimate;
  logic [3:0] last_pass;
  logic       start_bank;
  logic       issue_last;
  logic       issue_end;
  logic       ready;
  logic       free;
  logic       start;

  // stop test
  logic       test;
  logic       zero;
  logic       ending;
  logic       stop;

  // pipeline stages
  logic       data_valid;
  logic [4:0] data_column;
  logic [3:0] data_pass;
  logic       data_bank;
  logic       data_last;
  logic       forward_valid;
  logic [4:0] forward_column;
  logic [3:0] forward_pass;
  logic       forward_bank;
  logic       forward_last;
  logic       vote_valid;
  logic [4:0] vote_column;
  logic [3:0] vote_pass;
  logic       vote_bank;
  logic       vote_last;
  logic       update_valid;
  logic [4:0] update_column;
  logic [3:0] update_pass;
  logic       update_bank;
  logic       update_last;
  logic       update_hold;
  logic [4:0] write_column;
  logic [3:0] write_pass;
  logic       write_bank;
  logic       write_last;

  assign issue_last = issue_pass == last_pass;
  assign issue_end  = issue_valid && issue_column == LAST_COLUMN && issue_last;
  assign ready      = start_bank ? chan_full[1] && !bank_full[1] : chan_full[0] && !bank_full[0];
  assign free       = !issue_valid || issue_end || stop;
  assign start      = free && ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid    <= 1'b0;
      issue_column   <= 5'd0;
      issue_pass     <= 4'd0;
      issue_estimate <= 1'b0;
      start_bank     <= 1'b0;
    end else if (start) begin
      issue_valid    <= 1'b1;
      issue_column   <= 5'd0;
      issue_pass     <= 4'd0;
      issue_estimate <= 1'b0;
      start_bank     <= !start_bank;
    end else if (free) begin
      issue_valid    <= 1'b0;
      issue_estimate <= 1'b0;
    end else if (issue_column == LAST_COLUMN) begin
      issue_column   <= 5'd0;
      issue_pass     <= issue_pass + 4'd1;
      issue_estimate <= issue_pass != 4'd0;
    end else begin
      issue_column   <= issue_column + 5'd1;
      issue_estimate <= issue_pass != 4'd0 && !(issue_pass == 4'd1 && issue_column == 5'd0);
    end
  end

  // pass limit 16 wraps to a last pass of 15
  always_ff @(posedge clk) begin
    if (start) begin
      issue_bank <= start_bank;
      last_pass  <= pass_limit[3:0] - 4'd1;
    end
  end

  assign chan_rd_en   = issue_valid;
  assign chan_rd_buf  = issue_bank;
  assign chan_rd_addr = issue_column;
  assign est_rd_en    = issue_estimate;
  assign est_rd_addr  = {issue_bank, issue_column};

  // ----------------------------------------------------------------
  // Slot pipeline
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid    <= 1'b0;
      forward_valid <= 1'b0;
      vote_valid    <= 1'b0;
      update_valid  <= 1'b0;
      est_wr_en     <= 1'b0;
    end else begin
      data_valid    <= issue_valid && !stop;
      forward_valid <= data_valid && !stop;
      vote_valid    <= forward_valid && !stop;
      update_valid  <= vote_valid && !stop;
      est_wr_en     <= update_valid && !stop && !update_hold;
    end
  end

  always_ff @(posedge clk) begin
    data_column    <= issue_column;
    data_pass      <= issue_pass;
    data_bank      <= issue_bank;
    data_last      <= issue_last;
    forward_column <= data_column;
    forward_pass   <= data_pass;
    forward_bank   <= data_bank;
    forward_last   <= data_last;
    vote_column    <= forward_column;
    vote_pass      <= forward_pass;
    vote_bank      <= forward_bank;
    vote_last      <= forward_last;
    update_column  <= vote_column;
    update_pass    <= vote_pass;
    update_bank    <= vote_bank;
    update_last    <= vote_last;
    write_column   <= update_column;
    write_pass     <= update_pass;
    write_bank     <= update_bank;
    write_last     <= update_last;
  end

  // The no-flip slots 27 and 28 neither read nor write the estimates, which
  // leaves the sector writer its 24 reads in the next codeword's pass 0.
  assign update_hold = update_pass == 4'd1 && update_column < 5'd2;
  assign est_wr_addr = {write_bank, write_column};

  // ----------------------------------------------------------------
  // Row and lane controls, one copy per row and per lane
  // ----------------------------------------------------------------
  // The syndrome registers of row r hold h[r][j]^-1 * S, j being the
  // column that the next cycle A reads. Each update rescales them from
  // the column now in cycle A to the next, and scales the returned delta
  // to the same column. Every factor is nonzero, so the flags hold.
  logic [17:0]  issue_inverse;
  logic [17:0]  data_coefficient;
  logic [17:0]  vote_coefficient;
  logic [17:0]  stored_ratio;
  logic [17:0]  backward_ratio;
  logic [107:0] scale_stored;
  logic [107:0] scale_backward;
  logic         replace;

  // inverse of the issue column
  // It must change only with the column: a change while the column holds
  // scales the kept syndromes and the returned deltas by unequal factors.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (start) begin
        issue_inverse[6*r +: 6] <= COEF_INV[r][0];
      end else if (!free) begin
        issue_inverse[6*r +: 6] <= inverse_of(r, issue_column == LAST_COLUMN ? 5'd0 : issue_column + 5'd1);
      end
    end
  end

  // coefficients of the data and vote columns
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      data_coefficient[6*r +: 6] <= coefficient_of(r, issue_column);
      vote_coefficient[6*r +: 6] <= coefficient_of(r, forward_column);
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    gf64_mul u_stored_ratio (
      .a       (issue_inverse[6*r +: 6]),
      .b       (data_coefficient[6*r +: 6]),
      .product (stored_ratio[6*r +: 6])
    );
    gf64_mul u_backward_ratio (
      .a       (issue_inverse[6*r +: 6]),
      .b       (vote_coefficient[6*r +: 6]),
      .product (backward_ratio[6*r +: 6])
    );

    // matrix form, column k holding ratio * x^k
    for (genvar k = 0; k < 6; k++) begin : g_power
      gf64_mul u_stored (
        .a       (stored_ratio[6*r +: 6]),
        .b       (6'(1 << k)),
        .product (scale_stored[36*r + 6*k +: 6])
      );
      gf64_mul u_backward (
        .a       (backward_ratio[6*r +: 6]),
        .b       (6'(1 << k)),
        .product (scale_backward[36*r + 6*k +: 6])
      );
    end
  end

  // slot 0 replaces the syndromes
  assign replace = vote_pass == 4'd0 && vote_column == 5'd0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_shift_forward[5*r +: 5]  <= shift_of(r, data_column);
      row_shift_backward[5*r +: 5] <= 5'd0 - shift_of(r, vote_column);
    end
    row_scale_stored   <= scale_stored & {108{~replace}};
    row_scale_backward <= scale_backward;
    lane_select        <= {32{issue_bank}};
    lane_pass_zero     <= {32{forward_pass == 4'd0}};
    lane_no_flip       <= {32{forward_pass == 4'd1 && forward_column < 5'd2}};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_enable  <= '0;
      lane_enable <= '0;
    end else begin
      row_enable  <= {3{vote_valid && !stop}};
      lane_enable <= {32{(issue_valid || data_valid || forward_valid || vote_valid) && !stop}};
    end
  end

  // ----------------------------------------------------------------
  // Stop test, in the write cycle of each pass's last column
  // ----------------------------------------------------------------
  // The first discarded slot still adds its delta to the syndrome rows,
  // one edge after the flags are taken. Nothing reads that sum, and slot
  // 0 of the next codeword replaces it.
  assign test   = est_wr_en && write_column == LAST_COLUMN;
  assign zero   = !(|check_flags);
  assign ending = test && (write_last || zero);
  assign stop   = test && !write_last && zero;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_full           <= 2'b00;
      chan_release        <= 2'b00;
      event_codeword      <= 1'b0;
      event_codeword_fail <= 1'b0;
      event_passes        <= 5'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_full[b]    <= (ending && write_bank == 1'(b)) || (bank_full[b] && !bank_release[b]);
        chan_release[b] <= (issue_end || stop) && issue_bank == 1'(b);
      end
      event_codeword      <= ending;
      event_codeword_fail <= ending && !zero;
      event_passes        <= ({1'b0, write_pass} + 5'd1) & {5{ending}};
    end
  end

  // flag sets and codeword information per bank
  always_ff @(posedge clk) begin
    if (ending && !write_bank) begin
      bank_flags0 <= check_flags;
    end
    if (ending && write_bank) begin
      bank_flags1 <= check_flags;
    end
    if (start && !start_bank) begin
      bank_info0 <= chan_info0;
    end
    if (start && start_bank) begin
      bank_info1 <= chan_info1;
    end
  end

endmodule
