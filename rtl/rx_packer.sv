// ------------------------------------------------------------------
// rx_packer.sv
// Read-channel framing and column-word packing
// ------------------------------------------------------------------

module rx_packer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ready_reset,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [15:0]  rx_data,
  input  logic         rx_last,
  input  logic [1:0]   rx_id,

  output logic         chan_wr_en,
  output logic         chan_wr_buf,
  output logic [4:0]   chan_wr_addr,
  output logic [255:0] chan_wr_data,
  output logic [1:0]   chan_full,
  output logic [5:0]   chan_info0,
  output logic [5:0]   chan_info1,
  input  logic [1:0]   chan_release
);

  localparam logic [4:0] LAST_COLUMN   = 5'd26;
  localparam logic [2:0] LAST_CODEWORD = 3'd7;
  localparam logic [3:0] LAST_BEAT     = 4'd15;

  // pin register
  logic        hold_valid;
  logic [15:0] hold_data;
  logic        hold_last;
  logic [1:0]  hold_id;

  // packing state
  logic [255:0] word;
  logic [3:0]   beat_count;
  logic         word_complete;
  logic [4:0]   column;
  logic [2:0]   codeword;
  logic         fill_buffer;

  // framing state
  logic         padding;
  logic         dropping;
  logic         framing_error;
  logic [1:0]   sector_pickup;

  // next state
  logic         write_word;
  logic         slot_free;
  logic         column_end;
  logic [4:0]   column_after;
  logic [2:0]   codeword_after;
  logic [4:0]   beat_column;
  logic [2:0]   beat_codeword;
  logic [3:0]   beat_position;
  logic         sector_start;
  logic         sector_end;
  logic         take_pad;
  logic         take_beat;
  logic         drop_beat;
  logic         accept;
  logic         early_last;
  logic         missing_last;
  logic         hold_valid_next;
  logic         word_complete_next;
  logic         padding_next;
  logic         dropping_next;
  logic [1:0]   chan_full_next;
  logic         fill_buffer_next;
  logic         drain_next;

  // word write
  assign write_word     = word_complete & ~chan_full[fill_buffer];
  assign slot_free      = ~word_complete | write_word;
  assign column_end     = (column == LAST_COLUMN);
  assign column_after   = column_end ? 5'd0 : column + 5'd1;
  assign codeword_after = column_end ? codeword + 3'd1 : codeword;

  // position of the next beat packed
  assign beat_column   = word_complete ? column_after : column;
  assign beat_codeword = word_complete ? codeword_after : codeword;
  assign beat_position = word_complete ? 4'd0 : beat_count;
  assign sector_start  = (beat_codeword == 3'd0) & (beat_column == 5'd0) & (beat_position == 4'd0);
  assign sector_end    = (beat_codeword == LAST_CODEWORD) & (beat_column == LAST_COLUMN) & (beat_position == LAST_BEAT);

  // beat selection
  assign take_pad     = slot_free & padding;
  assign take_beat    = slot_free & hold_valid & ~padding & ~dropping;
  assign drop_beat    = hold_valid & dropping;
  assign accept       = rx_valid & rx_ready;
  assign early_last   = take_beat & hold_last & ~sector_end;
  assign missing_last = take_beat & ~hold_last & sector_end;

  // next state for the ready decision
  assign hold_valid_next    = accept | (hold_valid & ~take_beat & ~drop_beat);
  assign word_complete_next = ((take_pad | take_beat) & (beat_position == LAST_BEAT)) | (word_complete & ~write_word);
  assign padding_next       = early_last | (padding & ~(take_pad & sector_end));
  assign dropping_next      = missing_last | (dropping & ~(drop_beat & hold_last));
  assign fill_buffer_next   = fill_buffer ^ (write_word & column_end);

  always_comb begin
    chan_full_next = chan_full & ~chan_release;
    if (write_word && column_end) begin
      chan_full_next[fill_buffer] = 1'b1;
    end
  end

  // The ready register looks one cycle ahead. It is set only when the pin
  // register will be empty or drained in the coming cycle. A dropped beat
  // never meets a complete word, so dropping needs no term here.
  assign drain_next = ~word_complete_next | ~chan_full_next[fill_buffer_next];

  always_ff @(posedge clk) begin
    if (core_reset | ready_reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ~padding_next & (~hold_valid_next | drain_next);
    end
  end

  // pin register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= rx_data;
      hold_last <= rx_last;
      hold_id   <= rx_id;
    end
  end

  // column word
  always_ff @(posedge clk) begin
    if (take_pad) begin
      word <= {16'd0, word[255:16]};
    end else if (take_beat) begin
      word <= {hold_data, word[255:16]};
    end
  end

  // word position
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_count    <= 4'd0;
      word_complete <= 1'b0;
      column        <= 5'd0;
      codeword      <= 3'd0;
      fill_buffer   <= 1'b0;
    end else begin
      word_complete <= word_complete_next;
      fill_buffer   <= fill_buffer_next;
      if (take_pad || take_beat) begin
        beat_count <= beat_position + 4'd1;
      end
      if (write_word) begin
        column   <= column_after;
        codeword <= codeword_after;
      end
    end
  end

  // sector framing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      padding       <= 1'b0;
      dropping      <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      padding  <= padding_next;
      dropping <= dropping_next;
      if (early_last || missing_last) begin
        framing_error <= 1'b1;
      end else if (take_beat && sector_start) begin
        framing_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat && sector_start) begin
      sector_pickup <= hold_id;
    end
  end

  // buffer hand-over
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chan_full <= 2'b00;
    end else begin
      chan_full <= chan_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && column_end && !fill_buffer) begin
      chan_info0 <= {framing_error & (codeword == LAST_CODEWORD), sector_pickup, codeword};
    end
    if (write_word && column_end && fill_buffer) begin
      chan_info1 <= {framing_error & (codeword == LAST_CODEWORD), sector_pickup, codeword};
    end
  end

  // write port
  assign chan_wr_en   = write_word;
  assign chan_wr_buf  = fill_buffer;
  assign chan_wr_addr = column;
  assign chan_wr_data = word;

endmodule
