// ------------------------------------------------------------------
// sector_writer.sv
// Final estimates repacked into sector-buffer words
// ------------------------------------------------------------------

module sector_writer (
  input  logic         clk,
  input  logic         core_reset,

  input  logic [1:0]   bank_full,
  input  logic [95:0]  bank_flags0,
  input  logic [95:0]  bank_flags1,
  input  logic [5:0]   bank_info0,
  input  logic [5:0]   bank_info1,
  output logic [1:0]   bank_release,

  output logic         wr_est_rd_en,
  output logic [5:0]   wr_est_rd_addr,
  input  logic         wr_est_rd_grant,
  input  logic [191:0] est_rd_data,

  output logic         buffer_write,
  output logic         buffer_select,
  output logic [7:0]   buffer_address,
  output logic [255:0] buffer_wdata,

  input  logic         sector_drained,
  input  logic         drained_buffer,

  output logic         codeword_valid,
  input  logic         codeword_ready,
  output logic [95:0]  codeword_flags,
  output logic [2:0]   codeword_number,
  output logic         codeword_buffer,

  output logic [1:0]   buffer_pickup0,
  output logic [1:0]   buffer_pickup1,
  output logic [1:0]   buffer_framing
);

  localparam logic [4:0] INFO_COLUMNS  = 5'd24;
  localparam logic [4:0] LAST_COLUMN   = 5'd23;
  localparam logic [2:0] LAST_CODEWORD = 3'd7;

  // ================================================================
  // Bank and sector-buffer ownership
  // ================================================================

  logic       bank;
  logic       reading;
  logic [4:0] column;
  logic       sector_buffer;
  logic [1:0] buffer_busy;
  logic [5:0] info;
  logic       start;
  logic       handoff;
  logic       arrive;
  logic [4:0] arrive_column;

  assign info            = bank ? bank_info1 : bank_info0;
  assign codeword_number = info[2:0];
  assign codeword_flags  = bank ? bank_flags1 : bank_flags0;
  assign codeword_buffer = sector_buffer;
  assign buffer_select   = sector_buffer;

  // A sector starts only in a drained buffer.
  assign start   = !reading && !codeword_valid && bank_full[bank] && (info[2:0] != 3'd0 || !buffer_busy[sector_buffer]);
  assign handoff = codeword_valid && codeword_ready;

  // The first read goes out in the cycle in which bank_full rises,
  // because only 26 cycles of the read port are free at the pass limit.
  assign wr_est_rd_en   = start || reading && column != INFO_COLUMNS;
  assign wr_est_rd_addr = {bank, column};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank           <= 1'b0;
      reading        <= 1'b0;
      column         <= 5'd0;
      codeword_valid <= 1'b0;
      bank_release   <= 2'b00;
      sector_buffer  <= 1'b0;
      buffer_busy    <= 2'b00;
      arrive         <= 1'b0;
    end else begin
      arrive       <= wr_est_rd_en && wr_est_rd_grant;
      bank_release <= {handoff && bank, handoff && !bank};

      if (start) begin
        reading <= 1'b1;
      end
      if (wr_est_rd_en && wr_est_rd_grant) begin
        column <= column + 5'd1;
      end
      if (arrive && arrive_column == LAST_COLUMN) begin
        reading        <= 1'b0;
        column         <= 5'd0;
        codeword_valid <= 1'b1;
      end

      if (handoff) begin
        codeword_valid <= 1'b0;
        bank           <= !bank;
        if (info[2:0] == LAST_CODEWORD) begin
          sector_buffer <= !sector_buffer;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (start && info[2:0] == 3'd0 && sector_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (sector_drained && drained_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // ================================================================
  // Repacking, four 192-bit columns into three 256-bit words
  // ================================================================

  logic [191:0] previous;

  always_ff @(posedge clk) begin
    if (wr_est_rd_en && wr_est_rd_grant) begin
      arrive_column <= column;
    end
    if (arrive) begin
      previous <= est_rd_data;
    end
    if (arrive) begin
      case (arrive_column[1:0])
        2'd1: buffer_wdata <= {est_rd_data[63:0], previous};
        2'd2: buffer_wdata <= {est_rd_data[127:0], previous[191:64]};
        2'd3: buffer_wdata <= {est_rd_data, previous[191:128]};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= arrive && arrive_column[1:0] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_address <= 8'(info[2:0]) * 8'd18;
    end else if (buffer_write) begin
      buffer_address <= buffer_address + 8'd1;
    end
  end

  // ================================================================
  // Sector pickup and framing, kept per buffer
  // ================================================================

  always_ff @(posedge clk) begin
    if (start && info[2:0] == 3'd0 && !sector_buffer) begin
      buffer_pickup0 <= info[4:3];
    end
    if (start && info[2:0] == 3'd0 && sector_buffer) begin
      buffer_pickup1 <= info[4:3];
    end
    for (int b = 0; b < 2; b++) begin
      if (start && info[2:0] == LAST_CODEWORD && sector_buffer == 1'(b)) begin
        buffer_framing[b] <= info[5];
      end
    end
  end

endmodule
