// ------------------------------------------------------------------
// reset_xcheck_tb.sv
// Control outputs known after reset, from unknown start
// ------------------------------------------------------------------

module reset_xcheck_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------
  localparam real CORE_PERIOD_NS  = 1.0;
  localparam real CFG_PERIOD_NS   = 4.006;
  localparam real CFG_START_NS    = 0.37;
  localparam int  RESET_CFG_TICKS = 8;
  localparam int  AFTER_CFG_TICKS = 16;
  localparam int  WATCHDOG_NS     = 2000;
  localparam int  REPORT_LIMIT    = 10;

  // The block is in reset from the third edge after the reset input
  // falls, and its registers take the reset value on the next edge
  localparam int  RESET_SETTLE    = 4;

  // The pass-through has no reset: its valid is known two edges after a
  // known wp_in_valid
  localparam int  PASS_SETTLE     = 2;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;
  logic          cfg_clk       = 1'b0;
  logic          cfg_rst_n     = 1'b0;
  logic          rx_valid      = 1'b0;
  wire           rx_ready;
  logic [15:0]   rx_data       = '0;
  logic          rx_last       = 1'b0;
  logic [1:0]    rx_id         = '0;
  wire           m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  wire  [63:0]   m_axis_tdata;
  wire           m_axis_tlast;
  wire  [1:0]    m_axis_tid;
  wire  [1:0]    m_axis_tuser;
  logic          reg_req       = 1'b0;
  logic          reg_we        = 1'b0;
  logic [7:0]    reg_addr      = '0;
  logic [31:0]   reg_wdata     = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic [255:0]  wp_in_data    = '0;
  logic          wp_in_valid   = 1'b0;
  logic [6:0]    wp_in_side    = '0;
  wire  [255:0]  wp_out_data;
  wire           wp_out_valid;
  wire  [6:0]    wp_out_side;
  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [15:0]   scan_in       = '0;
  wire  [15:0]   scan_out;

  fec_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_id         (rx_id),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .wp_in_data    (wp_in_data),
    .wp_in_valid   (wp_in_valid),
    .wp_in_side    (wp_in_side),
    .wp_out_data   (wp_out_data),
    .wp_out_valid  (wp_out_valid),
    .wp_out_side   (wp_out_side),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_START_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------
  // Checks at falling edges
  // ----------------------------------------------------------------
  int core_edges;
  int cfg_edges;
  int core_checks;
  int cfg_checks;
  int failures;

  initial begin
    core_edges  = 0;
    cfg_edges   = 0;
    core_checks = 0;
    cfg_checks  = 0;
    failures    = 0;
  end

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= RESET_SETTLE) begin
      core_checks++;
      if ($isunknown({rx_ready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser})) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $error("unknown core output at %0t (clk edge %0d, rst_n %b): rx_ready %b tvalid %b tlast %b tid %b tuser %b",
                 $realtime, core_edges, rst_n, rx_ready, m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tuser);
        end
      end
    end
    if (core_edges >= PASS_SETTLE && $isunknown(wp_out_valid)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $error("unknown wp_out_valid at %0t (clk edge %0d)", $realtime, core_edges);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= RESET_SETTLE) begin
      cfg_checks++;
      if ($isunknown(reg_ack)) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $error("unknown reg_ack at %0t (cfg_clk edge %0d, cfg_rst_n %b)", $realtime, cfg_edges, cfg_rst_n);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------
  initial begin
    repeat (RESET_CFG_TICKS) @(posedge cfg_clk);
    @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (AFTER_CFG_TICKS) @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (core_checks == 0 || cfg_checks == 0) begin
      $error("no output was checked (%0d core, %0d register port)", core_checks, cfg_checks);
    end
    $display("FIGURE xcheck_core_samples %0d", core_checks);
    $display("FIGURE xcheck_cfg_samples %0d", cfg_checks);
    if (failures == 0 && core_checks > 0 && cfg_checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown samples", failures);
      $display("XCHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog at %0t", $realtime);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
