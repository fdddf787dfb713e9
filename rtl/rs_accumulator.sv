// ------------------------------------------------------------------
// rs_accumulator.sv
// RS syndromes and erasure lists from written sector words
// ------------------------------------------------------------------

module rs_accumulator
  import fec_code_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  input  logic         codeword_valid,
  output logic         codeword_ready,
  input  logic [95:0]  codeword_flags,
  input  logic [2:0]   codeword_number,
  input  logic         codeword_buffer,

  output logic         buffer_read,
  output logic         buffer_select,
  output logic [7:0]   buffer_address,
  output logic [3:0]   buffer_pair,
  input  logic         buffer_grant,
  input  logic [15:0]  buffer_data,

  output logic         rf_read,
  output logic [6:0]   rf_read_address,
  input  logic [63:0]  syndrome_rdata,
  input  logic [63:0]  erasure_rdata,
  output logic         rf_write,
  output logic [6:0]   rf_write_address,
  output logic [63:0]  syndrome_wdata,
  output logic [63:0]  erasure_wdata,

  output logic         solver_turn,
  input  logic         solver_read,
  input  logic [6:0]   solver_address,

  output logic         sector_accumulated,
  output logic         accumulated_buffer
);

  localparam logic [3:0] LAST_PAIR     = 4'd15;
  localparam logic [2:0] LAST_CODEWORD = 3'd7;
  localparam logic [2:0] LIST_LENGTH   = 3'd4;

  // alpha^1 to alpha^3 for Horner's rule
  localparam logic [7:0] ALPHA_POWER [1:3] = '{
    8'h02,
    8'h04,
    8'h08
  };

  // ================================================================
  // Codeword state
  // ================================================================

  logic        active;
  logic [1:0]  phase;
  logic [1:0]  setup_count;
  logic [95:0] flags;
  logic [2:0]  number;
  logic        slot;
  logic [7:0]  word;
  logic [7:0]  final_word;
  logic [3:0]  pair;
  logic        word_valid;
  logic        issue;
  logic        final_step;
  logic        accept;

  assign accept         = codeword_valid && !active;
  assign codeword_ready = !active;
  assign solver_turn    = phase == 2'd3;
  assign issue          = active && word_valid && setup_count == 2'd0 && !solver_turn;
  assign final_step     = issue && pair == LAST_PAIR && word == final_word;

  // Word reads: the next word is read in the cycle that takes the last
  // pair of the current one, so no cycle is lost when it is granted.
  assign buffer_read    = active && (!word_valid || issue && pair == LAST_PAIR && word != final_word);
  assign buffer_select  = slot;
  assign buffer_address = word + 8'(word_valid);
  assign buffer_pair    = pair;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active      <= 1'b0;
      phase       <= 2'd0;
      setup_count <= 2'd0;
      word_valid  <= 1'b0;
      pair        <= 4'd0;
    end else begin
      phase <= phase + 2'd1;

      if (accept) begin
        active      <= 1'b1;
        setup_count <= 2'd2;
        word_valid  <= 1'b0;
        pair        <= 4'd0;
      end else begin
        if (setup_count != 2'd0) begin
          setup_count <= setup_count - 2'd1;
        end
        if (final_step) begin
          active <= 1'b0;
        end
        if (issue) begin
          pair <= pair + 4'd1;
        end
        if (buffer_read) begin
          word_valid <= buffer_grant;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      flags      <= codeword_flags;
      number     <= codeword_number;
      slot       <= codeword_buffer;
      word       <= 8'(codeword_number) * 8'd18;
      final_word <= 8'(codeword_number) * 8'd18 + 8'd17;
    end else if (issue && pair == LAST_PAIR) begin
      word <= word + 8'd1;
    end
  end

  // ================================================================
  // Suspect symbols, two block columns in a window
  // ================================================================

  // A step takes 16 stream bits, starting at bit 0, 4 or 2 of the
  // symbol at lane as step_phase is 0, 1 or 2.
  logic [31:0] window_low;
  logic [31:0] window_high;
  logic [4:0]  next_column;
  logic [4:0]  lane;
  logic [1:0]  step_phase;
  logic [31:0] column_suspect;
  logic [3:0]  nearby;
  logic [5:0]  lane_next;
  logic        shift_window;
  logic        first_suspect;
  logic        second_suspect;

  // table read without passing the last column
  function automatic logic [4:0] column_shift(input logic [1:0] row, input logic [4:0] column);
    logic [4:0] result;
    result = 5'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      result = column == 5'(j) ? SHIFT[row][j] : result;
    end
    return result;
  endfunction

  always_comb begin
    column_suspect = 32'd0;
    for (int r = 0; r < ROWS; r++) begin
      column_suspect = column_suspect | 32'({flags[32*r +: 32], flags[32*r +: 32]} >> column_shift(2'(r), next_column));
    end
  end

  assign nearby         = 4'({window_high, window_low} >> lane);
  assign first_suspect  = nearby[0] || nearby[1];
  assign second_suspect = step_phase == 2'd1 ? nearby[2] || nearby[3] : nearby[1] || nearby[2];
  assign lane_next      = 6'(lane) + (step_phase == 2'd0 ? 6'd2 : 6'd3);
  assign shift_window   = setup_count != 2'd0 || issue && lane_next[5];

  always_ff @(posedge clk) begin
    if (accept) begin
      next_column <= 5'd0;
      lane        <= 5'd0;
      step_phase  <= 2'd0;
    end else begin
      if (shift_window) begin
        window_low  <= window_high;
        window_high <= column_suspect;
        next_column <= next_column + 5'd1;
      end
      if (issue) begin
        lane       <= lane_next[4:0];
        step_phase <= step_phase == 2'd2 ? 2'd0 : step_phase + 2'd1;
      end
    end
  end

  // ================================================================
  // Read, update and write back
  // ================================================================

  assign rf_read         = issue || solver_read;
  assign rf_read_address = solver_turn ? solver_address : {slot, word[1:0], pair};

  logic        fold_valid;
  logic        fold_last;
  logic [6:0]  fold_address;
  logic [15:0] fold_bytes;
  logic [1:0]  fold_suspect;
  logic        fold_first;
  logic [5:0]  fold_position;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fold_valid <= 1'b0;
      fold_last  <= 1'b0;
    end else begin
      fold_valid <= issue;
      fold_last  <= final_step && number == LAST_CODEWORD;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fold_address  <= {slot, word[1:0], pair};
      fold_bytes    <= buffer_data;
      fold_suspect  <= {second_suspect, first_suspect};
      fold_first    <= word[7:2] == 6'd0;
      fold_position <= word[7:2];
    end
  end

  // Horner's rule and list append, one codeword in each half
  logic [63:0] syndrome_next;
  logic [63:0] erasure_next;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0]  value;
    logic [7:0]  previous [4];
    logic [7:0]  scaled [1:3];
    logic [31:0] list;
    logic [2:0]  count;
    logic [31:0] syndrome_half;
    logic [31:0] erasure_half;

    assign value = fold_bytes[8*h +: 8];
    assign list  = erasure_rdata[32*h +: 32];
    assign count = list[26:24];

    for (genvar m = 0; m < 4; m++) begin : g_previous
      assign previous[m] = syndrome_rdata[32*h + 8*m +: 8];
    end

    for (genvar m = 1; m <= 3; m++) begin : g_power
      gf256_mul u_scale (
        .a       (previous[m]),
        .b       (ALPHA_POWER[m]),
        .product (scaled[m])
      );
    end

    always_comb begin
      if (fold_first) begin
        syndrome_half = {value, value, value, value};
      end else begin
        syndrome_half = {scaled[3] ^ value, scaled[2] ^ value, scaled[1] ^ value, previous[0] ^ value};
      end
    end

    always_comb begin
      erasure_half = list;
      if (fold_first) begin
        erasure_half = {7'd0, fold_suspect[h], 24'd0};
      end else if (fold_suspect[h] && count == LIST_LENGTH) begin
        erasure_half[27] = 1'b1;
      end else if (fold_suspect[h]) begin
        // constant slices: a variable one simulates wrongly as a netlist
        case (count[1:0])
          2'd0: erasure_half[5:0]   = fold_position;
          2'd1: erasure_half[11:6]  = fold_position;
          2'd2: erasure_half[17:12] = fold_position;
          2'd3: erasure_half[23:18] = fold_position;
        endcase
        erasure_half[24 +: 3] = count + 3'd1;
      end
    end

    assign syndrome_next[32*h +: 32] = syndrome_half;
    assign erasure_next[32*h +: 32]  = erasure_half;
  end

  logic write_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rf_write           <= 1'b0;
      sector_accumulated <= 1'b0;
    end else begin
      rf_write           <= fold_valid;
      sector_accumulated <= rf_write && write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      rf_write_address <= fold_address;
      syndrome_wdata   <= syndrome_next;
      erasure_wdata    <= erasure_next;
      write_last       <= fold_last;
    end
    if (rf_write && write_last) begin
      accumulated_buffer <= rf_write_address[6];
    end
  end

endmodule
