// ------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern flushed through every scan chain
// ------------------------------------------------------------------

module scan_shift_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Shift timing
  // ----------------------------------------------------------------
  localparam int  CHAINS       = 16;
  localparam real PERIOD_NS    = 10.0;
  localparam real EDGE_NS      = 4.0;
  localparam real SAMPLE_NS    = 0.5;
  localparam real DRIVE_NS     = 1.0;
  localparam int  EXTRA_CYCLES = 64;
  localparam int  REPORT_LIMIT = 5;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic          clk           = 1'b0;
  logic          rst_n         = 1'b1;
  logic          cfg_clk       = 1'b0;
  logic          cfg_rst_n     = 1'b1;
  logic          rx_valid      = 1'b0;
  wire           rx_ready;
  logic [15:0]   rx_data       = '0;
  logic          rx_last       = 1'b0;
  logic [1:0]    rx_id         = '0;
  wire           m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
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
  logic          scan_en       = 1'b1;
  logic          test_mode     = 1'b1;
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
  // Both clocks rise 4 ns into each cycle and fall 9 ns into it, so a
  // chain of rising or of falling flip-flops returns a bit driven at
  // 1 ns exactly its length in cycles later, when sampled at 0.5 ns.
  initial begin
    #(EDGE_NS);
    forever begin
      clk     = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk     = 1'b0;
      cfg_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ----------------------------------------------------------------
  // Chains from the netlist
  // ----------------------------------------------------------------
  int          length   [CHAINS];
  bit          parity   [CHAINS];
  int          checked  [CHAINS];
  int          wrong    [CHAINS];
  logic [15:0] driven   [$];
  int          longest;
  int          cycles;
  int          value;
  int          failures;
  logic        expected;

  initial begin
    longest  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        failures++;
        length[chain] = 1;
      end
      if (!$value$plusargs($sformatf("scan_parity_%0d=%%d", chain), value) || value < 0 || value > 1) begin
        $error("no parity for chain %0d", chain);
        failures++;
        value = 0;
      end
      parity[chain]  = value[0];
      checked[chain] = 0;
      wrong[chain]   = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + EXTRA_CYCLES;

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[cycle - length[chain]][chain] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #(DRIVE_NS - SAMPLE_NS);
      scan_in = 16'($urandom);
      driven.push_back(scan_in);
      #(PERIOD_NS - DRIVE_NS);
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] > 0 || checked[chain] == 0) begin
        failures++;
        $error("chain %0d (%0d flip-flops, parity %0d): %0d of %0d bits wrong",
               chain, length[chain], parity[chain], wrong[chain], checked[chain]);
      end else begin
        $display("chain %0d (%0d flip-flops, parity %0d): %0d bits returned", chain, length[chain], parity[chain],
                 checked[chain]);
      end
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
