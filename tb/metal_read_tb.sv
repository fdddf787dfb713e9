// ------------------------------------------------------------------
// metal_read_tb.sv
// REVISION read with each metal bit forced
// ------------------------------------------------------------------

module metal_read_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------
  localparam real       CORE_PERIOD_NS   = 1.0;
  localparam real       CFG_PERIOD_NS    = 4.006;
  localparam real       CFG_START_NS     = 0.37;
  localparam int        RESET_CFG_TICKS  = 8;
  localparam int        AFTER_CFG_TICKS  = 16;
  localparam int        ACK_LIMIT        = 16;
  localparam int        WATCHDOG_NS      = 5000;
  localparam bit [7:0]  ADDRESS_REVISION = 8'h03;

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
  // Forces of the netlist's metal bits
  // ----------------------------------------------------------------
  // The file is written per netlist and holds METAL_BITS,
  // force_metal(bit_index, level) and release_metal(bit_index).
  `include "metal_forces.svh"

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_START_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------
  int failures = 0;

  task automatic cfg_point();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.25);
  endtask

  task automatic read_register(input bit [7:0] address, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      cfg_point();
      waited++;
      if (waited > ACK_LIMIT) begin
        $error("reg_ack never fell before a new request");
        failures++;
        read_data = 'x;
        return;
      end
    end
    reg_we   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    waited   = 0;
    do begin
      cfg_point();
      waited++;
      if (waited > ACK_LIMIT) begin
        $error("no reg_ack for address %h within %0d cycles", address, ACK_LIMIT);
        failures++;
        reg_req   = 1'b0;
        read_data = 'x;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req   = 1'b0;
    reg_addr  = '0;
  endtask

  task automatic check_read(input string label, input bit [31:0] expected);
    logic [31:0] read_data;
    read_register(ADDRESS_REVISION, read_data);
    $display("metal read %s value %h expected %h", label, read_data, expected);
    if (read_data !== expected) begin
      $error("%s: REVISION reads %h, expected %h", label, read_data, expected);
      failures++;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  bit [31:0] expected;

  initial begin
    if (!$value$plusargs("metal_expected=%h", expected)) begin
      $error("no +metal_expected=HEX given");
      $display("METAL READ FAIL no expected value");
      $finish;
    end

    repeat (RESET_CFG_TICKS) @(posedge cfg_clk);
    @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (AFTER_CFG_TICKS) cfg_point();

    check_read("none", expected);

    for (int bit_index = 0; bit_index < METAL_BITS; bit_index++) begin
      force_metal(bit_index, ~expected[bit_index]);
      cfg_point();
      check_read($sformatf("bit %0d", bit_index), expected ^ (32'd1 << bit_index));
      release_metal(bit_index);
    end

    // A read after the releases shows that no force is left behind
    cfg_point();
    check_read("released", expected);

    if (failures == 0) begin
      $display("METAL READ PASS %0d bits", METAL_BITS);
    end else begin
      $display("METAL READ FAIL %0d wrong reads", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog at %0t", $realtime);
    $display("METAL READ FAIL watchdog");
    $finish;
  end

endmodule
