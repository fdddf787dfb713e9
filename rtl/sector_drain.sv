// ------------------------------------------------------------------
// sector_drain.sv
// Corrected sector sent as 512 AXI4-Stream beats
// ------------------------------------------------------------------

module sector_drain (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        sector_solved,
  input  logic        solved_buffer,
  input  logic        solved_uncorrectable,
  input  logic [1:0]  buffer_pickup0,
  input  logic [1:0]  buffer_pickup1,
  input  logic [1:0]  buffer_framing,

  output logic        buffer_read,
  output logic        buffer_select,
  output logic [7:0]  buffer_address,
  output logic [1:0]  buffer_beat,
  input  logic [63:0] buffer_data,

  output logic        sector_drained,
  output logic        drained_buffer,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tid,
  output logic [1:0]  m_axis_tuser,

  output logic        event_sector,
  output logic        event_framing
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  // ================================================================
  // Sector order and buffer reads
  // ================================================================

  logic [1:0] solved;
  logic [1:0] uncorrectable;
  logic       current;
  logic       draining;
  logic [8:0] beat;
  logic       word_valid;
  logic [1:0] sector_id;
  logic [1:0] sector_user;
  logic       skid_valid;
  logic       take;
  logic       last_take;

  assign take           = draining && word_valid && !skid_valid;
  assign last_take      = take && beat == LAST_BEAT;
  assign buffer_select  = current;
  assign buffer_beat    = beat[1:0];
  assign buffer_read    = draining && (!word_valid || take && beat[1:0] == 2'd3 && beat != LAST_BEAT);
  assign buffer_address = {1'b0, beat[8:2] + 7'(word_valid)};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      solved         <= 2'b00;
      current        <= 1'b0;
      draining       <= 1'b0;
      beat           <= 9'd0;
      word_valid     <= 1'b0;
      sector_drained <= 1'b0;
    end else begin
      sector_drained <= last_take;

      for (int b = 0; b < 2; b++) begin
        if (sector_solved && solved_buffer == 1'(b)) begin
          solved[b] <= 1'b1;
        end else if (last_take && current == 1'(b)) begin
          solved[b] <= 1'b0;
        end
      end

      if (!draining && solved[current]) begin
        draining <= 1'b1;
      end
      if (buffer_read) begin
        word_valid <= 1'b1;
      end
      if (take) begin
        beat <= beat + 9'd1;
      end
      if (last_take) begin
        draining   <= 1'b0;
        word_valid <= 1'b0;
        current    <= !current;
      end
    end
  end

  assign drained_buffer = !current;

  always_ff @(posedge clk) begin
    if (sector_solved) begin
      uncorrectable[solved_buffer] <= solved_uncorrectable;
    end
    if (!draining && solved[current]) begin
      sector_id   <= current ? buffer_pickup1 : buffer_pickup0;
      sector_user <= {uncorrectable[current], buffer_framing[current]};
    end
  end

  // ================================================================
  // Output register and skid register, so that m_axis_tready
  // only loads registers
  // ================================================================

  logic [63:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_id;
  logic [1:0]  skid_user;
  logic        load_output;

  assign load_output = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      event_sector  <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_sector  <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      event_framing <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser[0];
      if (load_output) begin
        m_axis_tvalid <= skid_valid || take;
        skid_valid    <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // sideband known after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tid   <= 2'd0;
      m_axis_tuser <= 2'd0;
    end else if (load_output && skid_valid) begin
      m_axis_tlast <= skid_last;
      m_axis_tid   <= skid_id;
      m_axis_tuser <= skid_user;
    end else if (load_output && take) begin
      m_axis_tlast <= beat == LAST_BEAT;
      m_axis_tid   <= sector_id;
      m_axis_tuser <= sector_user;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (load_output && take) begin
      m_axis_tdata <= buffer_data;
    end
    if (!load_output && take) begin
      skid_data <= buffer_data;
      skid_last <= beat == LAST_BEAT;
      skid_id   <= sector_id;
      skid_user <= sector_user;
    end
  end

endmodule
