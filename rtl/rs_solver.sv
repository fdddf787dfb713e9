// ------------------------------------------------------------------
// rs_solver.sv
// RS(36,32) errors-and-erasures solver with in-place correction
// ------------------------------------------------------------------

module rs_solver (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        overflow_fail,

  input  logic        sector_accumulated,
  input  logic        accumulated_buffer,

  input  logic        rf_turn,
  output logic        rf_read,
  output logic [6:0]  rf_address,
  input  logic [63:0] syndrome_rdata,
  input  logic [63:0] erasure_rdata,

  output logic        buffer_read,
  output logic        buffer_write,
  output logic        buffer_select,
  output logic [7:0]  buffer_address,
  output logic [4:0]  buffer_byte,
  output logic [7:0]  buffer_value,

  output logic        sector_solved,
  output logic        solved_buffer,
  output logic        solved_uncorrectable,

  output logic [2:0]  event_rs_corrected,
  output logic        event_rs_fail
);

  // Every codeword takes one period of 18 cycles in each of three
  // stages (algebra, root search, correction), whatever its data.
  localparam logic [4:0] LAST_CYCLE  = 5'd17;
  localparam logic [7:0] LAST_PERIOD = 8'd129;

  // alpha^(35 - p), locator of position p, zero past position 35
  localparam logic [7:0] LOCATOR [64] = '{
    8'h9c, 8'h4e, 8'h27, 8'h9d, 8'hc0, 8'h60, 8'h30, 8'h18,
    8'h0c, 8'h06, 8'h03, 8'h8f, 8'hc9, 8'hea, 8'h75, 8'hb4,
    8'h5a, 8'h2d, 8'h98, 8'h4c, 8'h26, 8'h13, 8'h87, 8'hcd,
    8'he8, 8'h74, 8'h3a, 8'h1d, 8'h80, 8'h40, 8'h20, 8'h10,
    8'h08, 8'h04, 8'h02, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00
  };

  // alpha^-1 to alpha^-8
  localparam logic [7:0] ALPHA_INVERSE [1:8] = '{
    8'h8e,
    8'h47,
    8'had,
    8'hd8,
    8'h6c,
    8'h36,
    8'h1b,
    8'h83
  };

  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] result;
    result = {1'b0, value[3], 1'b0, value[2], 1'b0, value[1], 1'b0, value[0]};
    result = result ^ (8'h1d & {8{value[4]}});
    result = result ^ (8'h74 & {8{value[5]}});
    result = result ^ (8'hcd & {8{value[6]}});
    result = result ^ (8'h13 & {8{value[7]}});
    return result;
  endfunction

  // ================================================================
  // Control, on the free-running clock
  // ================================================================

  logic       busy;
  logic       running;
  logic [4:0] cycle;
  logic [7:0] period;
  logic       slot;
  logic       policy_fail;
  logic [6:0] fetch_count;
  logic       fetch_wait;
  logic       fetch_full;
  logic       uncorrectable;
  logic       correct_active;
  logic [6:0] correct_codeword;

  logic       solver_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || core_reset),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  assign rf_read          = rf_turn && busy && !fetch_full && !fetch_wait && !fetch_count[6];
  assign rf_address       = {slot, fetch_count[5:0]};
  assign correct_active   = period[7:1] != 7'd0;
  assign correct_codeword = period[6:0] - 7'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy          <= 1'b0;
      running       <= 1'b0;
      cycle         <= 5'd0;
      period        <= 8'd0;
      slot          <= 1'b0;
      policy_fail   <= 1'b0;
      fetch_count   <= 7'd0;
      fetch_wait    <= 1'b0;
      fetch_full    <= 1'b0;
      sector_solved <= 1'b0;
    end else begin
      fetch_wait    <= rf_read;
      sector_solved <= running && cycle == LAST_CYCLE && period == LAST_PERIOD;

      // sector start
      if (sector_accumulated) begin
        busy        <= 1'b1;
        slot        <= accumulated_buffer;
        policy_fail <= overflow_fail;
        fetch_count <= 7'd0;
      end else if (rf_read) begin
        fetch_count <= fetch_count + 7'd1;
      end

      // fetch buffer, emptied by each odd codeword
      if (fetch_wait) begin
        fetch_full <= 1'b1;
      end else if (running && cycle == 5'd0 && period[0]) begin
        fetch_full <= 1'b0;
      end

      // periods
      if (busy && !running && fetch_full) begin
        running <= 1'b1;
      end
      if (running) begin
        if (cycle == LAST_CYCLE) begin
          cycle  <= 5'd0;
          period <= period + 8'd1;
          if (period == LAST_PERIOD) begin
            running <= 1'b0;
            busy    <= 1'b0;
            period  <= 8'd0;
          end
        end else begin
          cycle <= cycle + 5'd1;
        end
      end
    end
  end

  assign solved_buffer        = slot;
  assign solved_uncorrectable = uncorrectable;
  assign buffer_select        = slot;

  // ================================================================
  // Fetch buffer, two codewords of one register-file word
  // ================================================================

  logic [63:0] fetch_syndrome;
  logic [63:0] fetch_erasure;

  always_ff @(posedge solver_clk) begin
    if (fetch_wait) begin
      fetch_syndrome <= syndrome_rdata;
      fetch_erasure  <= erasure_rdata;
    end
  end

  // ================================================================
  // Stage 1: erasure locator, modified syndromes, error locator,
  // locator and evaluator polynomials, consistency
  // ================================================================

  logic [31:0] load_syndrome;
  logic [31:0] load_erasure;
  logic [2:0]  load_count;

  assign load_syndrome = period[0] ? fetch_syndrome[63:32] : fetch_syndrome[31:0];
  assign load_erasure  = period[0] ? fetch_erasure[63:32]  : fetch_erasure[31:0];
  assign load_count    = load_erasure[27] ? 3'd0 : load_erasure[26:24];

  logic [7:0] syndrome [4];
  logic [7:0] locator [4];
  logic [2:0] erasures;
  logic       algebra_fail;
  logic [7:0] pair_low;
  logic [7:0] pair_high;
  logic [7:0] determinant;
  logic [7:0] gamma [1:4];
  logic [7:0] modified [1:3];
  logic [7:0] two_linear;
  logic [7:0] two_square;
  logic [7:0] sigma [3];
  logic [2:0] total;
  logic [7:0] lambda [1:4];
  logic [7:0] omega [4];

  logic [7:0] sum_low;
  logic [7:0] sum_high;

  assign sum_low  = locator[0] ^ locator[1];
  assign sum_high = locator[2] ^ locator[3];

  // three multipliers used in turn
  logic [7:0] operand_a [3];
  logic [7:0] operand_b [3];
  logic [7:0] product [3];

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    gf256_mul u_multiplier (
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );
  end

  always_comb begin
    operand_a = '{default: 8'd0};
    operand_b = '{default: 8'd0};
    case (cycle)
      5'd1: begin
        operand_a = '{locator[0], locator[2], syndrome[0]};
        operand_b = '{locator[1], locator[3], syndrome[2]};
      end
      5'd2: begin
        operand_a = '{sum_low, sum_low, pair_low};
        operand_b = '{sum_high, pair_high, sum_high};
      end
      5'd3: begin
        operand_a = '{pair_low, gamma[1], gamma[2]};
        operand_b = '{pair_high, syndrome[0], syndrome[0]};
      end
      5'd4: begin
        operand_a = '{gamma[1], gamma[1], gamma[2]};
        operand_b = '{syndrome[1], syndrome[2], syndrome[1]};
      end
      5'd5: begin
        operand_a = '{gamma[3], syndrome[1], syndrome[0]};
        operand_b = '{syndrome[0], syndrome[2], syndrome[3]};
      end
      5'd6: begin
        operand_a[0] = syndrome[1];
        operand_b[0] = syndrome[3];
      end
      5'd8: begin
        operand_a = '{gamma[1], gamma[2], gamma[1]};
        operand_b = '{sigma[0], sigma[0], sigma[1]};
      end
      5'd9: begin
        operand_a = '{gamma[3], gamma[2], gamma[4]};
        operand_b = '{sigma[0], sigma[1], sigma[0]};
      end
      5'd10: begin
        operand_a = '{gamma[3], syndrome[0], modified[1]};
        operand_b = '{sigma[1], sigma[0], sigma[0]};
      end
      5'd11: begin
        operand_a = '{syndrome[0], modified[2], modified[1]};
        operand_b = '{sigma[1], sigma[0], sigma[1]};
      end
      5'd12: begin
        operand_a = '{syndrome[0], modified[3], modified[2]};
        operand_b = '{sigma[2], sigma[0], sigma[1]};
      end
      5'd13: begin
        operand_a[0] = modified[1];
        operand_b[0] = sigma[2];
      end
      default: begin
      end
    endcase
  end

  // error count and error locator
  logic       all_zero;
  logic       two_errors;
  logic [7:0] first_term;
  logic [7:0] second_term;
  logic       inconsistent;

  always_comb begin
    case (erasures)
      3'd0: begin
        all_zero    = {syndrome[0], modified[1], modified[2], modified[3]} == 32'd0;
        first_term  = syndrome[0];
        second_term = modified[1];
      end
      3'd1: begin
        all_zero    = {modified[1], modified[2], modified[3]} == 24'd0;
        first_term  = modified[1];
        second_term = modified[2];
      end
      3'd2: begin
        all_zero    = {modified[2], modified[3]} == 16'd0;
        first_term  = modified[2];
        second_term = modified[3];
      end
      3'd3: begin
        all_zero    = modified[3] == 8'd0;
        first_term  = modified[3];
        second_term = 8'd0;
      end
      default: begin
        all_zero    = 1'b1;
        first_term  = 8'd0;
        second_term = 8'd0;
      end
    endcase
  end

  assign two_errors = erasures == 3'd0 && !all_zero && determinant != 8'd0;

  always_comb begin
    inconsistent = 1'b0;
    for (int k = 0; k < 4; k++) begin
      inconsistent = inconsistent || (3'(k) >= total && omega[k] != 8'd0);
    end
  end

  always_ff @(posedge solver_clk) begin
    if (running) begin
      case (cycle)
        5'd0: begin
          for (int k = 0; k < 4; k++) begin
            syndrome[k] <= load_syndrome[8*k +: 8];
            locator[k]  <= 3'(k) < load_count ? LOCATOR[load_erasure[6*k +: 6]] : 8'd0;
          end
          erasures     <= load_count;
          algebra_fail <= load_erasure[27] && policy_fail;
        end
        5'd1: begin
          pair_low    <= product[0];
          pair_high   <= product[1];
          determinant <= square(syndrome[1]) ^ product[2];
        end
        5'd2: begin
          gamma[1] <= sum_low ^ sum_high;
          gamma[2] <= pair_low ^ pair_high ^ product[0];
          gamma[3] <= product[1] ^ product[2];
        end
        5'd3: begin
          gamma[4]    <= product[0];
          modified[1] <= syndrome[1] ^ product[1];
          modified[2] <= syndrome[2] ^ product[2];
        end
        5'd4: begin
          modified[2] <= modified[2] ^ product[0];
          modified[3] <= syndrome[3] ^ product[1] ^ product[2];
        end
        5'd5: begin
          modified[3] <= modified[3] ^ product[0];
          two_linear  <= product[1] ^ product[2];
        end
        5'd6: begin
          two_square <= square(syndrome[2]) ^ product[0];
        end
        5'd7: begin
          if (all_zero) begin
            sigma <= '{8'd1, 8'd0, 8'd0};
            total <= erasures;
          end else if (two_errors) begin
            sigma <= '{determinant, two_linear, two_square};
            total <= 3'd2;
          end else begin
            sigma        <= '{first_term, second_term, 8'd0};
            total        <= erasures + 3'd1;
            algebra_fail <= algebra_fail || erasures == 3'd3;
          end
        end
        5'd8: begin
          lambda[1] <= product[0] ^ sigma[1];
          lambda[2] <= product[1] ^ product[2] ^ sigma[2];
        end
        5'd9: begin
          lambda[3] <= product[0] ^ product[1];
          lambda[4] <= product[2];
        end
        5'd10: begin
          lambda[4] <= lambda[4] ^ product[0];
          omega[0]  <= product[1];
          omega[1]  <= product[2];
        end
        5'd11: begin
          omega[1] <= omega[1] ^ product[0];
          omega[2] <= product[1] ^ product[2];
        end
        5'd12: begin
          omega[2] <= omega[2] ^ product[0];
          omega[3] <= product[1] ^ product[2];
        end
        5'd13: begin
          omega[3] <= omega[3] ^ product[0];
        end
        5'd14: begin
          algebra_fail <= algebra_fail || inconsistent;
        end
        default: begin
        end
      endcase
    end
  end

  // ================================================================
  // Stage 2: root search over positions 35 to 0, two a cycle
  // ================================================================

  logic [7:0] search_lambda [5];
  logic [7:0] search_omega [4];
  logic [2:0] search_total;
  logic       search_fail;
  logic [7:0] step_lambda [1:4];
  logic [7:0] next_lambda [1:4];
  logic [7:0] step_omega [1:3];
  logic [7:0] next_omega [1:3];

  for (genvar k = 1; k <= 4; k++) begin : g_lambda_step
    gf256_mul u_step (
      .a       (search_lambda[k]),
      .b       (ALPHA_INVERSE[k]),
      .product (step_lambda[k])
    );
    gf256_mul u_next (
      .a       (search_lambda[k]),
      .b       (ALPHA_INVERSE[2*k]),
      .product (next_lambda[k])
    );
  end

  for (genvar k = 1; k <= 3; k++) begin : g_omega_step
    gf256_mul u_step (
      .a       (search_omega[k]),
      .b       (ALPHA_INVERSE[k]),
      .product (step_omega[k])
    );
    gf256_mul u_next (
      .a       (search_omega[k]),
      .b       (ALPHA_INVERSE[2*k]),
      .product (next_omega[k])
    );
  end

  // evaluations at positions 35 - 2c (first) and 34 - 2c (second)
  logic [7:0] first_value;
  logic [7:0] first_numerator;
  logic [7:0] first_denominator;
  logic [7:0] second_value;
  logic [7:0] second_numerator;
  logic [7:0] second_denominator;
  logic       first_root;
  logic       second_root;
  logic [5:0] first_position;
  logic [5:0] second_position;

  assign first_value        = search_lambda[0] ^ search_lambda[1] ^ search_lambda[2] ^ search_lambda[3] ^ search_lambda[4];
  assign first_numerator    = search_omega[0] ^ search_omega[1] ^ search_omega[2] ^ search_omega[3];
  assign first_denominator  = search_lambda[1] ^ search_lambda[3];
  assign second_value       = search_lambda[0] ^ step_lambda[1] ^ step_lambda[2] ^ step_lambda[3] ^ step_lambda[4];
  assign second_numerator   = search_omega[0] ^ step_omega[1] ^ step_omega[2] ^ step_omega[3];
  assign second_denominator = step_lambda[1] ^ step_lambda[3];
  assign first_root         = first_value == 8'd0;
  assign second_root        = second_value == 8'd0;
  assign first_position     = 6'd35 - {cycle, 1'b0};
  assign second_position    = 6'd34 - {cycle, 1'b0};

  // Root list, restarted in cycle 0. The count wraps only for an
  // all-zero locator (36 roots, ending at 4), which occurs only when
  // one or two roots are expected, so it never matches falsely.
  logic [5:0] root_position [4];
  logic [7:0] root_numerator [4];
  logic [7:0] root_denominator [4];
  logic [2:0] root_count;
  logic [2:0] count_base;
  logic [2:0] second_index;
  logic [2:0] count_sum;

  assign count_base   = cycle == 5'd0 ? 3'd0 : root_count;
  assign second_index = count_base + 3'(first_root);
  assign count_sum    = second_index + 3'(second_root);

  always_ff @(posedge solver_clk) begin
    if (running) begin
      if (cycle == LAST_CYCLE) begin
        search_lambda <= '{sigma[0], lambda[1], lambda[2], lambda[3], lambda[4]};
        search_omega  <= omega;
      end else begin
        search_lambda[1:4] <= next_lambda;
        search_omega[1:3]  <= next_omega;
      end
      if (cycle == 5'd0) begin
        search_total <= total;
        search_fail  <= algebra_fail;
      end

      for (int i = 0; i < 4; i++) begin
        if (first_root && count_base == 3'(i)) begin
          root_position[i]    <= first_position;
          root_numerator[i]   <= first_numerator;
          root_denominator[i] <= first_denominator;
        end
        if (second_root && second_index == 3'(i)) begin
          root_position[i]    <= second_position;
          root_numerator[i]   <= second_numerator;
          root_denominator[i] <= second_denominator;
        end
      end
      root_count <= count_sum;
    end
  end

  // ================================================================
  // Stage 3: error values by Forney's rule, read-modify-write
  // ================================================================

  logic [5:0] error_position [4];
  logic [7:0] error_value [4];
  logic [7:0] error_denominator [4];
  logic [2:0] error_count;
  logic [2:0] error_total;
  logic       error_fail;
  logic [7:0] reciprocal;
  logic [7:0] table_inverse;
  logic [7:0] forney_product;
  logic [1:0] inverse_index;
  logic [1:0] value_index;

  assign inverse_index = 2'(cycle - 5'd1);
  assign value_index   = 2'(cycle - 5'd2);

  gf256_inverse u_inverse (
    .value   (error_denominator[inverse_index]),
    .inverse (table_inverse)
  );

  gf256_mul u_forney (
    .a       (error_value[value_index]),
    .b       (reciprocal),
    .product (forney_product)
  );

  always_ff @(posedge solver_clk) begin
    if (running) begin
      if (cycle == 5'd0) begin
        error_position    <= root_position;
        error_value       <= root_numerator;
        error_denominator <= root_denominator;
        error_count       <= root_count;
        error_total       <= search_total;
        error_fail        <= search_fail;
      end
      if (cycle >= 5'd1 && cycle <= 5'd4) begin
        reciprocal <= table_inverse;
      end
      if (cycle >= 5'd2 && cycle <= 5'd5) begin
        error_value[value_index] <= forney_product;
      end
    end
  end

  // slot i read in cycle 4 + 2i and written in cycle 5 + 2i
  logic       correctable;
  logic [3:0] apply;
  logic [2:0] changed;
  logic       rmw_cycle;
  logic [1:0] rmw_index;

  assign correctable = !error_fail && error_count == error_total;
  assign rmw_cycle   = running && correct_active && cycle >= 5'd3 && cycle <= 5'd10;
  assign rmw_index   = 2'((cycle - 5'd3) >> 1);

  always_comb begin
    changed = 3'd0;
    for (int i = 0; i < 4; i++) begin
      apply[i] = correctable && 3'(i) < error_total && error_value[i] != 8'd0;
      changed  = changed + 3'(apply[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_read        <= 1'b0;
      buffer_write       <= 1'b0;
      event_rs_corrected <= 3'd0;
      event_rs_fail      <= 1'b0;
      uncorrectable      <= 1'b0;
    end else begin
      buffer_read        <= rmw_cycle && cycle[0] && apply[rmw_index] && !error_position[rmw_index][5];
      buffer_write       <= rmw_cycle && !cycle[0] && apply[rmw_index] && !error_position[rmw_index][5];
      event_rs_corrected <= 3'd0;
      event_rs_fail      <= 1'b0;
      if (running && correct_active && cycle == 5'd12) begin
        event_rs_corrected <= changed;
        event_rs_fail      <= !correctable;
      end
      if (sector_accumulated) begin
        uncorrectable <= 1'b0;
      end else if (running && correct_active && cycle == 5'd12 && !correctable) begin
        uncorrectable <= 1'b1;
      end
    end
  end

  always_ff @(posedge solver_clk) begin
    if (rmw_cycle) begin
      buffer_address <= {1'b0, error_position[rmw_index][4:0], correct_codeword[6:5]};
      buffer_byte    <= correct_codeword[4:0];
      buffer_value   <= error_value[rmw_index];
    end
  end

endmodule
