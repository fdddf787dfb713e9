// ------------------------------------------------------------------
// fec_decoder.sv
// Read-path FEC decoder top level
// ------------------------------------------------------------------

module fec_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // read channel
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [15:0]  rx_data,
  input  logic         rx_last,
  input  logic [1:0]   rx_id,

  // sector stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid,
  output logic [1:0]   m_axis_tuser,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // write-path pass-through
  input  logic [255:0] wp_in_data,
  input  logic         wp_in_valid,
  input  logic [6:0]   wp_in_side,
  output logic [255:0] wp_out_data,
  output logic         wp_out_valid,
  output logic [6:0]   wp_out_side,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ================================================================
  // Resets
  // ================================================================

  logic core_reset;
  logic cfg_reset;
  logic cfg_core_reset;
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_core_reset_n;

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  sync_cell u_cfg_reset_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_reset_n)
  );

  // core reset as seen by the register port
  sync_cell u_cfg_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (rst_n),
    .data_out (cfg_core_reset_n)
  );

  logic core_reset_early;

  // The logic leaves and enters reset one cycle after rx_ready's register,
  // so no read-channel beat is taken in a cycle that the reset clears.
  assign core_reset_early = ~core_reset_n;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_early;
  end

  assign cfg_reset      = ~cfg_reset_n;
  assign cfg_core_reset = ~cfg_core_reset_n;

  // Scan chains are stitched after placement, and the outputs stay tied low
  // until then.
  assign scan_out = 16'd0;

  // ================================================================
  // Input packer and channel buffers
  // ================================================================

  logic         chan_wr_en;
  logic         chan_wr_buf;
  logic [4:0]   chan_wr_addr;
  logic [255:0] chan_wr_data;
  logic [1:0]   chan_full;
  logic [5:0]   chan_info0;
  logic [5:0]   chan_info1;
  logic [1:0]   chan_release;
  logic         chan_rd_en;
  logic         chan_rd_buf;
  logic [4:0]   chan_rd_addr;
  logic [255:0] chan_rd_data0;
  logic [255:0] chan_rd_data1;
  logic [1:0]   chan_write;
  logic [1:0]   chan_read;

  rx_packer u_rx_packer (
    .clk          (clk),
    .core_reset   (core_reset),
    .ready_reset  (core_reset_early),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_last      (rx_last),
    .rx_id        (rx_id),
    .chan_wr_en   (chan_wr_en),
    .chan_wr_buf  (chan_wr_buf),
    .chan_wr_addr (chan_wr_addr),
    .chan_wr_data (chan_wr_data),
    .chan_full    (chan_full),
    .chan_info0   (chan_info0),
    .chan_info1   (chan_info1),
    .chan_release (chan_release)
  );

  // The packer writes only a buffer that is not full and the decoder reads
  // only a full one, so the two never meet on one buffer.
  assign chan_write[0] = chan_wr_en & ~chan_wr_buf;
  assign chan_write[1] = chan_wr_en & chan_wr_buf;
  assign chan_read[0]  = chan_rd_en & ~chan_rd_buf;
  assign chan_read[1]  = chan_rd_en & chan_rd_buf;

  sram_64x256 u_chan_buf0 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (chan_write[0] | chan_read[0]),
    .we    (chan_write[0]),
    .addr  ({1'b0, chan_write[0] ? chan_wr_addr : chan_rd_addr}),
    .wdata (chan_wr_data),
    .rdata (chan_rd_data0)
  );

  sram_64x256 u_chan_buf1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (chan_write[1] | chan_read[1]),
    .we    (chan_write[1]),
    .addr  ({1'b0, chan_write[1] ? chan_wr_addr : chan_rd_addr}),
    .wdata (chan_wr_data),
    .rdata (chan_rd_data1)
  );

  // ================================================================
  // LDPC decoder
  // ================================================================

  logic         est_wr_en;
  logic [5:0]   est_wr_addr;
  logic [191:0] est_wr_data;
  logic         est_rd_en;
  logic [5:0]   est_rd_addr;
  logic [191:0] est_rd_data;
  logic         wr_est_rd_en;
  logic [5:0]   wr_est_rd_addr;
  logic         wr_est_rd_grant;
  logic         est_read;
  logic [5:0]   est_read_addr;
  logic [1:0]   bank_full;
  logic [95:0]  bank_flags0;
  logic [95:0]  bank_flags1;
  logic [5:0]   bank_info0;
  logic [5:0]   bank_info1;
  logic [1:0]   bank_release;
  logic [4:0]   pass_limit;
  logic         overflow_fail;
  logic         event_codeword;
  logic         event_codeword_fail;
  logic [4:0]   event_passes;

  logic [95:0]        check_flags;
  logic [2:0]         row_enable;
  logic [14:0]        row_shift_forward;
  logic [14:0]        row_shift_backward;
  logic [107:0]       row_scale_stored;
  logic [107:0]       row_scale_backward;
  logic [2:0][191:0]  row_candidate;
  logic [31:0]        lane_enable;
  logic [31:0]        lane_select;
  logic [31:0]        lane_pass_zero;
  logic [31:0]        lane_no_flip;
  logic [191:0]       lane_delta;

  ldpc_ctrl u_ldpc_ctrl (
    .clk                     (clk),
    .core_reset              (core_reset),
    .chan_full               (chan_full),
    .chan_info0              (chan_info0),
    .chan_info1              (chan_info1),
    .chan_release            (chan_release),
    .chan_rd_en              (chan_rd_en),
    .chan_rd_buf             (chan_rd_buf),
    .chan_rd_addr            (chan_rd_addr),
    .est_rd_en               (est_rd_en),
    .est_rd_addr             (est_rd_addr),
    .est_wr_en               (est_wr_en),
    .est_wr_addr             (est_wr_addr),
    .bank_full               (bank_full),
    .bank_flags0             (bank_flags0),
    .bank_flags1             (bank_flags1),
    .bank_info0              (bank_info0),
    .bank_info1              (bank_info1),
    .bank_release            (bank_release),
    .pass_limit              (pass_limit),
    .event_codeword          (event_codeword),
    .event_codeword_fail     (event_codeword_fail),
    .event_passes            (event_passes),
    .check_flags             (check_flags),
    .row_enable              (row_enable),
    .row_shift_forward       (row_shift_forward),
    .row_shift_backward      (row_shift_backward),
    .row_scale_stored        (row_scale_stored),
    .row_scale_backward      (row_scale_backward),
    .lane_enable             (lane_enable),
    .lane_select             (lane_select),
    .lane_pass_zero          (lane_pass_zero),
    .lane_no_flip            (lane_no_flip)
  );

  // symbol lanes
  for (genvar i = 0; i < 32; i++) begin : g_lane
    flip_lane u_lane (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .enable       (lane_enable[i]),
      .select       (lane_select[i]),
      .channel0     (chan_rd_data0[8*i +: 8]),
      .channel1     (chan_rd_data1[8*i +: 8]),
      .estimate_in  (est_rd_data[6*i +: 6]),
      .candidate0   (row_candidate[0][6*i +: 6]),
      .candidate1   (row_candidate[1][6*i +: 6]),
      .candidate2   (row_candidate[2][6*i +: 6]),
      .pass_zero    (lane_pass_zero[i]),
      .no_flip      (lane_no_flip[i]),
      .delta        (lane_delta[6*i +: 6]),
      .estimate_out (est_wr_data[6*i +: 6])
    );
  end

  // syndrome rows
  for (genvar r = 0; r < 3; r++) begin : g_row
    syndrome_row u_syndrome_row (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .enable         (row_enable[r]),
      .shift_forward  (row_shift_forward[5*r +: 5]),
      .shift_backward (row_shift_backward[5*r +: 5]),
      .scale_stored   (row_scale_stored[36*r +: 36]),
      .scale_backward (row_scale_backward[36*r +: 36]),
      .delta          (lane_delta),
      .candidate      (row_candidate[r]),
      .check_flags    (check_flags[32*r +: 32])
    );
  end

  // estimate read port, decoder first
  assign est_read        = est_rd_en | wr_est_rd_en;
  assign est_read_addr   = est_rd_en ? est_rd_addr : wr_est_rd_addr;
  assign wr_est_rd_grant = wr_est_rd_en & ~est_rd_en;

  regfile_64x64 u_est_rf0 (
    .clk   (clk),
    .test_mode (test_mode),
    .ren   (est_read),
    .raddr (est_read_addr),
    .rdata (est_rd_data[63:0]),
    .wen   (est_wr_en),
    .waddr (est_wr_addr),
    .wdata (est_wr_data[63:0])
  );

  regfile_64x64 u_est_rf1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ren   (est_read),
    .raddr (est_read_addr),
    .rdata (est_rd_data[127:64]),
    .wen   (est_wr_en),
    .waddr (est_wr_addr),
    .wdata (est_wr_data[127:64])
  );

  regfile_64x64 u_est_rf2 (
    .clk   (clk),
    .test_mode (test_mode),
    .ren   (est_read),
    .raddr (est_read_addr),
    .rdata (est_rd_data[191:128]),
    .wen   (est_wr_en),
    .waddr (est_wr_addr),
    .wdata (est_wr_data[191:128])
  );

  // ================================================================
  // Sector writer and Reed-Solomon path
  // ================================================================

  logic         sector_write;
  logic         sector_write_select;
  logic [7:0]   sector_write_address;
  logic [255:0] sector_write_data;
  logic         sector_drained;
  logic         drained_buffer;
  logic         codeword_valid;
  logic         codeword_ready;
  logic [95:0]  codeword_flags;
  logic [2:0]   codeword_number;
  logic         codeword_buffer;
  logic [1:0]   buffer_pickup0;
  logic [1:0]   buffer_pickup1;
  logic [1:0]   buffer_framing;

  logic         fill_read;
  logic         fill_select;
  logic [7:0]   fill_address;
  logic [3:0]   fill_pair;
  logic         fill_grant;
  logic [15:0]  fill_data;
  logic         rs_rf_read;
  logic [6:0]   rs_rf_read_address;
  logic [63:0]  syndrome_rdata;
  logic [63:0]  erasure_rdata;
  logic         rs_rf_write;
  logic [6:0]   rs_rf_write_address;
  logic [63:0]  syndrome_wdata;
  logic [63:0]  erasure_wdata;
  logic         solver_turn;
  logic         solver_read;
  logic [6:0]   solver_address;
  logic         sector_accumulated;
  logic         accumulated_buffer;

  logic         solve_read;
  logic         solve_write;
  logic         solve_select;
  logic [7:0]   solve_address;
  logic [4:0]   solve_byte;
  logic [7:0]   solve_value;
  logic         sector_solved;
  logic         solved_buffer;
  logic         solved_uncorrectable;
  logic [2:0]   event_rs_corrected;
  logic         event_rs_fail;

  logic         drain_read;
  logic         drain_select;
  logic [7:0]   drain_address;
  logic [1:0]   drain_beat;
  logic [63:0]  drain_data;
  logic         event_sector;
  logic         event_framing;

  logic         sector_buf0_ce;
  logic         sector_buf0_we;
  logic [7:0]   sector_buf0_addr;
  logic [255:0] sector_buf0_wdata;
  logic [255:0] sector_buf0_rdata;
  logic         sector_buf1_ce;
  logic         sector_buf1_we;
  logic [7:0]   sector_buf1_addr;
  logic [255:0] sector_buf1_wdata;
  logic [255:0] sector_buf1_rdata;

  sector_writer u_sector_writer (
    .clk             (clk),
    .core_reset      (core_reset),
    .bank_full       (bank_full),
    .bank_flags0     (bank_flags0),
    .bank_flags1     (bank_flags1),
    .bank_info0      (bank_info0),
    .bank_info1      (bank_info1),
    .bank_release    (bank_release),
    .wr_est_rd_en    (wr_est_rd_en),
    .wr_est_rd_addr  (wr_est_rd_addr),
    .wr_est_rd_grant (wr_est_rd_grant),
    .est_rd_data     (est_rd_data),
    .buffer_write    (sector_write),
    .buffer_select   (sector_write_select),
    .buffer_address  (sector_write_address),
    .buffer_wdata    (sector_write_data),
    .sector_drained  (sector_drained),
    .drained_buffer  (drained_buffer),
    .codeword_valid  (codeword_valid),
    .codeword_ready  (codeword_ready),
    .codeword_flags  (codeword_flags),
    .codeword_number (codeword_number),
    .codeword_buffer (codeword_buffer),
    .buffer_pickup0  (buffer_pickup0),
    .buffer_pickup1  (buffer_pickup1),
    .buffer_framing  (buffer_framing)
  );

  rs_accumulator u_rs_accumulator (
    .clk                (clk),
    .core_reset         (core_reset),
    .codeword_valid     (codeword_valid),
    .codeword_ready     (codeword_ready),
    .codeword_flags     (codeword_flags),
    .codeword_number    (codeword_number),
    .codeword_buffer    (codeword_buffer),
    .buffer_read        (fill_read),
    .buffer_select      (fill_select),
    .buffer_address     (fill_address),
    .buffer_pair        (fill_pair),
    .buffer_grant       (fill_grant),
    .buffer_data        (fill_data),
    .rf_read            (rs_rf_read),
    .rf_read_address    (rs_rf_read_address),
    .syndrome_rdata     (syndrome_rdata),
    .erasure_rdata      (erasure_rdata),
    .rf_write           (rs_rf_write),
    .rf_write_address   (rs_rf_write_address),
    .syndrome_wdata     (syndrome_wdata),
    .erasure_wdata      (erasure_wdata),
    .solver_turn        (solver_turn),
    .solver_read        (solver_read),
    .solver_address     (solver_address),
    .sector_accumulated (sector_accumulated),
    .accumulated_buffer (accumulated_buffer)
  );

  regfile_128x64 u_rs_syn_rf (
    .clk   (clk),
    .test_mode (test_mode),
    .ren   (rs_rf_read),
    .raddr (rs_rf_read_address),
    .rdata (syndrome_rdata),
    .wen   (rs_rf_write),
    .waddr (rs_rf_write_address),
    .wdata (syndrome_wdata)
  );

  regfile_128x64 u_rs_era_rf (
    .clk   (clk),
    .test_mode (test_mode),
    .ren   (rs_rf_read),
    .raddr (rs_rf_read_address),
    .rdata (erasure_rdata),
    .wen   (rs_rf_write),
    .waddr (rs_rf_write_address),
    .wdata (erasure_wdata)
  );

  rs_solver u_rs_solver (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .overflow_fail        (overflow_fail),
    .sector_accumulated   (sector_accumulated),
    .accumulated_buffer   (accumulated_buffer),
    .rf_turn              (solver_turn),
    .rf_read              (solver_read),
    .rf_address           (solver_address),
    .syndrome_rdata       (syndrome_rdata),
    .erasure_rdata        (erasure_rdata),
    .buffer_read          (solve_read),
    .buffer_write         (solve_write),
    .buffer_select        (solve_select),
    .buffer_address       (solve_address),
    .buffer_byte          (solve_byte),
    .buffer_value         (solve_value),
    .sector_solved        (sector_solved),
    .solved_buffer        (solved_buffer),
    .solved_uncorrectable (solved_uncorrectable),
    .event_rs_corrected   (event_rs_corrected),
    .event_rs_fail        (event_rs_fail)
  );

  sector_drain u_sector_drain (
    .clk                  (clk),
    .core_reset           (core_reset),
    .sector_solved        (sector_solved),
    .solved_buffer        (solved_buffer),
    .solved_uncorrectable (solved_uncorrectable),
    .buffer_pickup0       (buffer_pickup0),
    .buffer_pickup1       (buffer_pickup1),
    .buffer_framing       (buffer_framing),
    .buffer_read          (drain_read),
    .buffer_select        (drain_select),
    .buffer_address       (drain_address),
    .buffer_beat          (drain_beat),
    .buffer_data          (drain_data),
    .sector_drained       (sector_drained),
    .drained_buffer       (drained_buffer),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tid           (m_axis_tid),
    .m_axis_tuser         (m_axis_tuser),
    .event_sector         (event_sector),
    .event_framing        (event_framing)
  );

  // sector buffers
  sector_buffer_mux u_sector_buffer_mux (
    .write_enable  (sector_write),
    .write_select  (sector_write_select),
    .write_address (sector_write_address),
    .write_data    (sector_write_data),
    .fill_read     (fill_read),
    .fill_select   (fill_select),
    .fill_address  (fill_address),
    .fill_pair     (fill_pair),
    .fill_grant    (fill_grant),
    .fill_data     (fill_data),
    .solve_read    (solve_read),
    .solve_write   (solve_write),
    .solve_select  (solve_select),
    .solve_address (solve_address),
    .solve_byte    (solve_byte),
    .solve_value   (solve_value),
    .drain_read    (drain_read),
    .drain_select  (drain_select),
    .drain_address (drain_address),
    .drain_beat    (drain_beat),
    .drain_data    (drain_data),
    .buffer0_ce    (sector_buf0_ce),
    .buffer0_we    (sector_buf0_we),
    .buffer0_addr  (sector_buf0_addr),
    .buffer0_wdata (sector_buf0_wdata),
    .buffer0_rdata (sector_buf0_rdata),
    .buffer1_ce    (sector_buf1_ce),
    .buffer1_we    (sector_buf1_we),
    .buffer1_addr  (sector_buf1_addr),
    .buffer1_wdata (sector_buf1_wdata),
    .buffer1_rdata (sector_buf1_rdata)
  );

  sram_256x256 u_sector_buf0 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (sector_buf0_ce),
    .we    (sector_buf0_we),
    .addr  (sector_buf0_addr),
    .wdata (sector_buf0_wdata),
    .rdata (sector_buf0_rdata)
  );

  sram_256x256 u_sector_buf1 (
    .clk   (clk),
    .test_mode (test_mode),
    .ce    (sector_buf1_ce),
    .we    (sector_buf1_we),
    .addr  (sector_buf1_addr),
    .wdata (sector_buf1_wdata),
    .rdata (sector_buf1_rdata)
  );

  // ================================================================
  // Register port and write path
  // ================================================================

  config_regs u_config_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .cfg_clk             (cfg_clk),
    .cfg_reset           (cfg_reset),
    .cfg_core_reset      (cfg_core_reset),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .pass_limit          (pass_limit),
    .overflow_fail       (overflow_fail),
    .event_codeword      (event_codeword),
    .event_codeword_fail (event_codeword_fail),
    .event_passes        (event_passes),
    .event_rs_corrected  (event_rs_corrected),
    .event_rs_fail       (event_rs_fail),
    .event_sector        (event_sector),
    .event_framing       (event_framing)
  );

  write_passthrough u_write_passthrough (
    .clk          (clk),
    .scan_en      (scan_en),
    .wp_in_data   (wp_in_data),
    .wp_in_valid  (wp_in_valid),
    .wp_in_side   (wp_in_side),
    .wp_out_data  (wp_out_data),
    .wp_out_valid (wp_out_valid),
    .wp_out_side  (wp_out_side)
  );

endmodule
