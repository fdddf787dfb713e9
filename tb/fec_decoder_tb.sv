// ------------------------------------------------------------------
// fec_decoder_tb.sv
// Self-checking top-level testbench of fec_decoder
// ------------------------------------------------------------------

module fec_decoder_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------
  localparam int          RX_BEATS_MAX     = 20480;
  localparam int          AXIS_BEATS_MAX   = 4096;
  localparam int          COUNTERS         = 7;
  localparam int          SECTOR_BEATS     = 3456;
  localparam int          SECTOR_OUT_BEATS = 512;
  localparam int          SECTOR_CYCLES    = 3456;
  localparam int          CODEWORD_BEATS   = 432;
  localparam int          COLUMN_BEATS     = 16;
  localparam int          CODEWORD_SLOTS   = 27;
  localparam int          PASS_LIMIT_MAX   = 16;
  localparam int          CONTROL_LATENCY  = 64;
  localparam int          RUN_CYCLES_MAX   = 200000;
  localparam int          ERRORS_MAX       = 20;
  localparam real         CFG_PERIOD_NS    = 4.006;
  localparam real         CFG_START_NS     = 0.37;
  localparam string       CASE_DIR         = "tests/cases/";

  localparam bit [19:0]   RX_EMPTY         = 20'hFFFFF;
  localparam bit [71:0]   AXIS_EMPTY       = {72{1'b1}};

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam bit [7:0]    ADDRESS_ID       = 8'h00;
  localparam bit [7:0]    ADDRESS_CONTROL  = 8'h01;
  localparam bit [7:0]    ADDRESS_STATUS   = 8'h02;
  localparam bit [7:0]    ADDRESS_REVISION = 8'h03;
  localparam bit [7:0]    ADDRESS_COUNTER  = 8'h10;
  localparam bit [31:0]   ID_VALUE         = 32'h44464543;
  localparam bit [31:0]   CONTROL_DEFAULT  = 32'h00000010;
  localparam bit [31:0]   REVISION_VALUE   = 32'h00010200;

  localparam int          CODEWORDS        = 0;
  localparam int          CODEWORDS_FAIL   = 1;
  localparam int          PASSES           = 2;
  localparam int          RS_CORRECTED     = 3;
  localparam int          RS_FAIL          = 4;
  localparam int          SECTORS          = 5;
  localparam int          FRAMING_ERRORS   = 6;

  // Handshake bounds in cfg_clk cycles
  localparam int          ACK_FAST         = 4;
  localparam int          ACK_SLOW         = 256;
  localparam int          ACK_FALL         = 8;

  // Sink ready patterns
  localparam int          READY_HIGH       = 0;
  localparam int          READY_SPARSE     = 1;
  localparam int          READY_LONG_LOW   = 2;
  localparam int          READY_HOLD_LAST  = 3;
  localparam int          READY_LOW        = 4;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          cfg_clk;
  logic          cfg_rst_n;
  logic          rx_valid;
  wire           rx_ready;
  logic [15:0]   rx_data;
  logic          rx_last;
  logic [1:0]    rx_id;
  wire           m_axis_tvalid;
  logic          m_axis_tready;
  wire  [63:0]   m_axis_tdata;
  wire           m_axis_tlast;
  wire  [1:0]    m_axis_tid;
  wire  [1:0]    m_axis_tuser;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic [255:0]  wp_in_data;
  logic          wp_in_valid;
  logic [6:0]    wp_in_side;
  wire  [255:0]  wp_out_data;
  wire           wp_out_valid;
  wire  [6:0]    wp_out_side;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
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
  // Run settings
  // ----------------------------------------------------------------
  string         test_name;
  int            seed;
  real           period_ns;
  real           core_drive_delay;
  real           core_sample_delay;
  int            errors;

  // ----------------------------------------------------------------
  // Random streams
  // ----------------------------------------------------------------
  bit   [31:0]   random_rx;
  bit   [31:0]   random_sink;
  bit   [31:0]   random_write_path;
  bit   [31:0]   random_register;

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic bit [31:0] next_rx();
    random_rx = xorshift(random_rx);
    return random_rx;
  endfunction

  function automatic bit [31:0] next_sink();
    random_sink = xorshift(random_sink);
    return random_sink;
  endfunction

  function automatic bit [31:0] next_write_path();
    random_write_path = xorshift(random_write_path);
    return random_write_path;
  endfunction

  function automatic bit [31:0] next_register();
    random_register = xorshift(random_register);
    return random_register;
  endfunction

  // ----------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------
  int            cycle;

  task automatic finish_fail();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1, "%0d mismatches", errors);
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors >= ERRORS_MAX) begin
      finish_fail();
    end
  endtask

  task automatic fail_now(input string message);
    errors++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
    finish_fail();
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  function automatic real read_period();
    string text;
    real   value;
    value = 1.0;
    if ($value$plusargs("period_ns=%s", text)) begin
      value = text.atoreal();
    end
    return value;
  endfunction

  initial begin
    real half;
    clk  = 1'b0;
    half = read_period() / 2.0;
    if (half > 0.0) begin
      forever begin
        #(half);
        clk = ~clk;
      end
    end
  end

  // Odd period and start offset make cfg_clk drift across clk
  initial begin
    cfg_clk = 1'b0;
    #(CFG_START_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ----------------------------------------------------------------
  // Core domain state
  // ----------------------------------------------------------------
  real           core_edge_time;
  bit   [3:0]    core_reset_seen = 4'b1111;
  bit            core_reset_next = 1'b1;
  bit            core_in_reset;
  bit            core_was_in_reset;
  bit            ready_cleared;
  bit            core_defined;
  int            core_resets;
  int            core_leave_cycle;

  // Read channel source
  bit   [19:0]   rx_queue[$];
  bit            rx_enable;
  bit            rx_flush;
  bit            rx_gaps;
  bit            rx_transfer;
  int            rx_gap_left;
  int            rx_accepted;
  int            rx_sector_beat;
  int            rx_expect_stall;
  bit            rx_stall_seen;
  int            rx_ready_low_cycles;
  int            rx_first_after_reset;
  int            rx_gap_cycles;
  bit            rx_ready_late;
  bit            rx_stalled;
  int            rx_stall_ends[$];
  int            rx_hold_beat;

  // Sector stream sink
  bit   [68:0]   axis_expect[$];
  int            ready_mode;
  int            ready_left;
  bit            ready_level;
  bit            axis_held;
  bit   [68:0]   axis_held_beat;
  bit   [68:0]   axis_previous_beat;
  bit            axis_previous_known;
  int            axis_beats;
  int            axis_sector_beat;
  int            sectors_seen;
  int            tlast_cycles[$];
  real           tlast_times[$];
  bit            tlast_waiting;
  bit            tlast_release;
  int            ready_low_cycles;
  int            ready_low_run;
  int            ready_low_longest;

  // Pass-through model
  bit            wp_next_valid;
  bit   [6:0]    wp_next_side;
  bit   [255:0]  wp_next_data;
  bit            stage1_defined;
  bit            stage1_valid;
  bit   [6:0]    stage1_side;
  bit            stage1_data_defined;
  bit   [255:0]  stage1_data;
  bit            stage2_defined;
  bit            stage2_valid;
  bit   [6:0]    stage2_side;
  bit            stage2_data_defined;
  bit   [255:0]  stage2_data;
  int            wp_burst_left;
  int            wp_mode;
  int            wp_valid_beats;
  bit            wp_busy;

  // Expected counters since the last core reset
  bit   [31:0]   counter_sum[COUNTERS];

  // ----------------------------------------------------------------
  // Core cycle: one sample and drive point per clk cycle
  // ----------------------------------------------------------------
  always begin
    @(posedge clk);
    core_edge_time = $realtime;
    #(core_sample_delay);
    core_step();
  end

  task automatic core_step();
    bit [68:0] beat;
    bit [68:0] expected;
    cycle++;

    // Reset as the logic sees it, three registers behind rst_n, and
    // rx_ready cleared one edge ahead of the logic
    core_reset_seen   = {core_reset_seen[2:0], core_reset_next};
    core_reset_next   = rst_n;
    core_was_in_reset = core_in_reset;
    core_in_reset     = !core_reset_seen[3];
    ready_cleared     = !core_reset_seen[2] || !core_reset_seen[3];
    if (core_in_reset) begin
      core_defined = 1'b1;
      if (!core_was_in_reset) begin
        core_resets++;
        axis_expect.delete();
        axis_held        = 1'b0;
        axis_sector_beat = 0;
        tlast_waiting    = 1'b0;
        foreach (counter_sum[i]) begin
          counter_sum[i] = 32'd0;
        end
      end
    end
    if (cycle > RUN_CYCLES_MAX) begin
      fail_now("watchdog: run exceeded its cycle limit");
    end

    write_path_step();
    if (!core_defined) begin
      rx_valid      = 1'b0;
      m_axis_tready = 1'b0;
      return;
    end

    // Control outputs after reset
    if ($isunknown(rx_ready) || $isunknown(m_axis_tvalid)) begin
      report_error("rx_ready or m_axis_tvalid unknown after reset");
    end
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown({m_axis_tlast, m_axis_tid, m_axis_tuser, m_axis_tdata})) begin
        report_error("m_axis beat unknown while tvalid is high");
      end
    end

    // Read channel
    if (rx_transfer) begin
      rx_transfer = 1'b0;
      void'(rx_queue.pop_front());
      rx_accepted++;
      if (rx_last) begin
        if (rx_sector_beat < SECTOR_BEATS - 1 && !rx_gaps) begin
          rx_expect_stall = 2;
          rx_stall_seen   = 1'b0;
        end
        rx_sector_beat = 0;
      end else begin
        rx_sector_beat++;
      end
      rx_valid = 1'b0;
      if (rx_gaps) begin
        draw_rx_gap();
      end
    end
    if (ready_cleared && rx_ready !== 1'b0) begin
      report_error("rx_ready high while the core reset clears it");
    end
    if (core_was_in_reset && !core_in_reset) begin
      core_leave_cycle = cycle;
      if (rx_ready !== 1'b1) begin
        report_error("rx_ready low in the first cycle after the core left reset");
        rx_ready_late = 1'b1;
      end
    end else if (rx_ready_late && rx_ready === 1'b1) begin
      rx_ready_late = 1'b0;
      $display("rx_ready rose %0d cycles after the core left reset", cycle - core_leave_cycle);
    end
    if (!ready_cleared && rx_ready === 1'b0) begin
      rx_ready_low_cycles++;
      rx_stall_seen = 1'b1;
    end
    if (rx_flush) begin
      rx_flush = 1'b0;
      rx_queue.delete();
      rx_valid       = 1'b0;
      rx_sector_beat = 0;
      rx_gap_left    = 0;
    end
    if (!rx_enable) begin
      rx_valid = 1'b0;
    end else if (!rx_valid && rx_queue.size() > 0 && rx_accepted != rx_hold_beat) begin
      if (rx_gap_left > 0) begin
        rx_gap_left--;
        rx_gap_cycles++;
      end else begin
        rx_valid = 1'b1;
        rx_id    = rx_queue[0][19:18];
        rx_last  = rx_queue[0][17];
        rx_data  = rx_queue[0][15:0];
      end
    end
    if (!rx_valid) begin
      rx_data = 16'(next_rx());
      rx_last = 1'(next_rx());
      rx_id   = 2'(next_rx());
    end
    if (rx_valid && rx_ready === 1'b1) begin
      rx_transfer = 1'b1;
      if (rx_stalled) begin
        rx_stall_ends.push_back(rx_accepted);
      end
      // The holding register may take one beat while padding starts
      if (rx_expect_stall > 0) begin
        rx_expect_stall--;
        if (rx_expect_stall == 0 && !rx_stall_seen) begin
          report_error("rx_ready stayed high while padding a short sector");
        end
      end
      if (rx_first_after_reset < 0) begin
        rx_first_after_reset = cycle - core_leave_cycle;
      end
    end
    rx_stalled = rx_valid && rx_ready !== 1'b1;

    // Sector stream: hold rule, reset rule
    beat = {m_axis_tlast, m_axis_tuser, m_axis_tid, m_axis_tdata};
    if (core_in_reset) begin
      if (m_axis_tvalid !== 1'b0) begin
        report_error("m_axis_tvalid high while the core is in reset");
      end
    end else if (axis_held) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error("m_axis_tvalid fell before the beat was taken");
      end else if (beat !== axis_held_beat) begin
        report_error($sformatf("m_axis beat changed while held: %h, was %h", beat, axis_held_beat));
      end
    end

    // Sector stream: between beats the outputs hold the last beat
    if (!core_in_reset && axis_previous_known && m_axis_tvalid !== 1'b1 && beat !== axis_previous_beat) begin
      report_error($sformatf("m_axis outputs changed while m_axis_tvalid is low: %h, was %h", beat, axis_previous_beat));
    end
    axis_previous_beat  = beat;
    axis_previous_known = !core_in_reset;

    // Sector stream: ready for the next edge
    m_axis_tready = next_ready();
    if (m_axis_tready) begin
      ready_low_run = 0;
    end else begin
      ready_low_cycles++;
      ready_low_run++;
      if (ready_low_run > ready_low_longest) begin
        ready_low_longest = ready_low_run;
      end
    end
    axis_held      = (m_axis_tvalid === 1'b1) && !m_axis_tready;
    axis_held_beat = beat;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (axis_expect.size() == 0) begin
        report_error($sformatf("unexpected m_axis beat %0d: %h", axis_beats, beat));
      end else begin
        expected = axis_expect.pop_front();
        if (beat != expected) begin
          report_error($sformatf("m_axis beat %0d (sector %0d beat %0d): got last %b user %b id %b data %h, expected last %b user %b id %b data %h",
                                 axis_beats, sectors_seen, axis_sector_beat,
                                 beat[68], beat[67:66], beat[65:64], beat[63:0],
                                 expected[68], expected[67:66], expected[65:64], expected[63:0]));
        end
      end
      axis_beats++;
      if (m_axis_tlast) begin
        axis_sector_beat = 0;
        sectors_seen++;
        tlast_cycles.push_back(cycle + 1);
        tlast_times.push_back(core_edge_time + period_ns);
        tlast_waiting = 1'b0;
        tlast_release = 1'b0;
      end else begin
        axis_sector_beat++;
      end
    end
  endtask

  // Gap after a read-channel beat
  task automatic draw_rx_gap();
    bit [31:0] draw;
    draw = next_rx();
    if (draw[11:0] == 12'd1) begin
      rx_gap_left = 100 + int'(next_rx() % 300);
    end else if (draw[16:12] == 5'd0) begin
      rx_gap_left = 1 + int'(next_rx() % 8);
    end
  endtask

  // Sink ready for the next edge
  function automatic bit next_ready();
    bit [31:0] draw;
    case (ready_mode)
      READY_HIGH: begin
        return 1'b1;
      end
      READY_SPARSE: begin
        draw = next_sink();
        return draw[2:0] != 3'd0;
      end
      READY_LONG_LOW: begin
        if (ready_left == 0) begin
          draw = next_sink();
          ready_level = !ready_level;
          if (!ready_level && draw[2:0] != 3'd0) begin
            ready_left = 800 + int'(next_sink() % 400);
          end else if (!ready_level) begin
            ready_left = 1 + int'(next_sink() % 24);
          end else begin
            ready_left = 16 + int'(next_sink() % 184);
          end
        end
        ready_left--;
        draw = next_sink();
        return ready_level && draw[3:0] != 4'd0;
      end
      READY_LOW: begin
        return 1'b0;
      end
      READY_HOLD_LAST: begin
        if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && !tlast_release) begin
          tlast_waiting = 1'b1;
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Write-path pass-through: random traffic, all bits every cycle
  // ----------------------------------------------------------------
  task automatic write_path_step();
    bit [31:0] draw;

    // Model of the two stages at the edge just passed
    stage2_defined = stage1_defined;
    stage2_valid   = stage1_valid;
    stage2_side    = stage1_side;
    if (stage1_defined && stage1_valid) begin
      stage2_data         = stage1_data;
      stage2_data_defined = stage1_data_defined;
    end
    stage1_defined = 1'b1;
    stage1_valid   = wp_next_valid;
    stage1_side    = wp_next_side;
    if (wp_next_valid) begin
      stage1_data         = wp_next_data;
      stage1_data_defined = 1'b1;
    end

    // Outputs
    if (stage2_defined) begin
      if (wp_out_valid !== stage2_valid) begin
        report_error($sformatf("wp_out_valid %b, expected %b", wp_out_valid, stage2_valid));
      end
      if (wp_out_side !== stage2_side) begin
        report_error($sformatf("wp_out_side %h, expected %h", wp_out_side, stage2_side));
      end
    end
    if (stage2_data_defined && wp_out_data !== stage2_data) begin
      report_error($sformatf("wp_out_data %h, expected %h", wp_out_data, stage2_data));
    end

    // Inputs for the next edge
    if (wp_burst_left == 0) begin
      draw          = next_write_path();
      wp_mode       = int'(draw[1:0]);
      if (wp_busy && wp_mode == 1) begin
        wp_mode = 0;
      end
      wp_burst_left = 1 + int'(draw[9:2]);
    end
    wp_burst_left--;
    draw = next_write_path();
    case (wp_mode)
      0:       wp_next_valid = 1'b1;
      1:       wp_next_valid = 1'b0;
      default: wp_next_valid = draw[0];
    endcase
    wp_next_side = 7'(draw >> 1);
    for (int word = 0; word < 8; word++) begin
      wp_next_data[32*word +: 32] = next_write_path();
    end
    if (wp_next_valid) begin
      wp_valid_beats++;
    end
    wp_in_valid = wp_next_valid;
    wp_in_side  = wp_next_side;
    wp_in_data  = wp_next_data;
  endtask

  // ----------------------------------------------------------------
  // Register port monitor
  // ----------------------------------------------------------------
  bit   [3:0]    cfg_reset_seen = 4'b1111;
  bit            cfg_reset_next = 1'b1;
  bit            cfg_in_reset;
  bit            cfg_was_in_reset;
  bit            cfg_defined;
  bit            request_seen;
  bit            request_next;
  bit            ack_previous;
  bit   [31:0]   rdata_previous;
  int            request_cycles;
  int            ack_high_cycles;
  int            ack_limit;

  always begin
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.75);
    register_monitor_step();
  end

  task automatic register_monitor_step();
    bit rising;
    cfg_reset_seen   = {cfg_reset_seen[2:0], cfg_reset_next};
    cfg_reset_next   = cfg_rst_n;
    cfg_was_in_reset = cfg_in_reset;
    cfg_in_reset     = !cfg_reset_seen[2];
    request_seen     = request_next;
    request_next     = reg_req;
    if (cfg_in_reset) begin
      cfg_defined = 1'b1;
    end
    if (!cfg_defined) begin
      return;
    end

    if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
      report_error("reg_ack or reg_rdata unknown after reset");
    end
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) begin
      report_error($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    if (cfg_in_reset) begin
      if (reg_ack !== 1'b0) begin
        report_error("reg_ack high while the register port is in reset");
      end
      ack_previous    = 1'b0;
      request_cycles  = 0;
      ack_high_cycles = 0;
      return;
    end

    rising = reg_ack === 1'b1 && !ack_previous;
    if (request_seen && !ack_previous) begin
      request_cycles++;
    end
    if (rising) begin
      if (!request_seen) begin
        report_error("reg_ack rose without a request");
      end
      if (request_cycles > ack_limit) begin
        report_error($sformatf("reg_ack after %0d cfg_clk cycles, limit %0d", request_cycles, ack_limit));
      end
      request_cycles = 0;
    end else if (reg_ack !== 1'b1 && request_cycles == ack_limit + 1) begin
      report_error($sformatf("no reg_ack within %0d cfg_clk cycles", ack_limit));
    end
    if (ack_previous && reg_ack !== 1'b1 && request_seen) begin
      report_error("reg_ack fell while reg_req was high");
    end
    if (ack_previous && reg_ack === 1'b1 && reg_rdata !== rdata_previous) begin
      report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
    end
    if (reg_ack === 1'b1 && !request_seen) begin
      ack_high_cycles++;
      if (ack_high_cycles == ACK_FALL + 1) begin
        report_error("reg_ack stayed high after reg_req fell");
      end
    end else begin
      ack_high_cycles = 0;
    end
    ack_previous   = reg_ack === 1'b1;
    rdata_previous = reg_rdata;
  endtask

  // ----------------------------------------------------------------
  // Register port requester
  // ----------------------------------------------------------------
  real           request_time;
  real           ack_time;
  real           ack_rise_time;
  bit   [31:0]   control_value = CONTROL_DEFAULT;
  bit            release_on_request;
  int            register_reads;
  int            register_writes;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  task automatic cfg_point();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.25);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) cfg_point();
  endtask

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, input int limit);
    int waited;
    cfg_point();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      cfg_point();
      waited++;
      if (waited > ACK_SLOW) begin
        fail_now("reg_ack never fell before a new request");
      end
    end
    ack_limit    = limit;
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_req      = 1'b1;
    request_time = $realtime;
    if (release_on_request) begin
      tlast_release = 1'b1;
    end
    waited = 0;
    do begin
      cfg_point();
      waited++;
      if (waited > ACK_SLOW + 8) begin
        fail_now($sformatf("no reg_ack for address %h", address));
      end
    end while (reg_ack !== 1'b1);
    ack_time  = $realtime;
    read_data = reg_rdata;
    reg_req   = 1'b0;
    reg_we    = 1'(next_register());
    reg_addr  = 8'(next_register());
    reg_wdata = next_register();
    if (write) begin
      register_writes++;
    end else begin
      register_reads++;
    end
    if (write && address == ADDRESS_CONTROL) begin
      control_value = control_stored(data);
    end
  endtask

  function automatic bit [31:0] control_stored(input bit [31:0] data);
    bit [4:0] limit;
    limit = data[4:0];
    if (limit == 5'd0) begin
      limit = 5'd1;
    end else if (limit > 5'd16) begin
      limit = 5'd16;
    end
    return {23'd0, data[8], 3'd0, limit};
  endfunction

  function automatic bit [7:0] counter_address(input int index);
    return ADDRESS_COUNTER + 8'(index);
  endfunction

  function automatic int limit_for(input bit [7:0] address);
    if (address <= ADDRESS_REVISION) begin
      return ACK_FAST;
    end
    return ACK_SLOW;
  endfunction

  function automatic bit [31:0] register_expected(input bit [7:0] address);
    if (address == ADDRESS_ID) begin
      return ID_VALUE;
    end
    if (address == ADDRESS_CONTROL) begin
      return control_value;
    end
    if (address == ADDRESS_REVISION) begin
      return REVISION_VALUE;
    end
    if (address >= ADDRESS_COUNTER && address < counter_address(COUNTERS)) begin
      return counter_sum[3'(address - ADDRESS_COUNTER)];
    end
    return 32'd0;
  endfunction

  // A write returns the value before it, or zero at a counter
  task automatic register_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] old_value;
    bit [31:0] read_data;
    old_value = register_expected(address);
    if (address >= ADDRESS_COUNTER && address < counter_address(COUNTERS)) begin
      old_value = 32'd0;
    end
    register_access(1'b1, address, data, read_data, ACK_SLOW);
    if (read_data !== old_value) begin
      report_error($sformatf("write of %h to register %h returned %h, expected the old value %h",
                             data, address, read_data, old_value));
    end
  endtask

  task automatic register_read(input bit [7:0] address, output bit [31:0] data);
    register_access(1'b0, address, 32'(next_register()), data, limit_for(address));
  endtask

  task automatic register_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  // ----------------------------------------------------------------
  // Core-side waits
  // ----------------------------------------------------------------
  task automatic core_point();
    @(posedge clk);
    #(core_drive_delay);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_point();
  endtask

  function automatic bit drained();
    return rx_queue.size() == 0 && !rx_valid && axis_expect.size() == 0;
  endfunction

  // Waits until the queued traffic has left, reading counters meanwhile
  task automatic wait_drained(input int limit, input bit read_counters, input string what);
    int         start;
    int         index;
    bit [31:0]  value;
    bit [31:0]  floor_value[COUNTERS];
    start = cycle;
    index = 0;
    foreach (floor_value[i]) begin
      floor_value[i] = 32'd0;
    end
    while (!drained()) begin
      if (read_counters) begin
        register_read(counter_address(index), value);
        if (value < floor_value[index] || value > counter_sum[index]) begin
          report_error($sformatf("%s: counter %0d read %0d, outside %0d to %0d",
                                 what, index, value, floor_value[index], counter_sum[index]));
        end
        floor_value[index] = value;
        index = (index + 1) % COUNTERS;
      end else begin
        core_point();
      end
      if (cycle - start > limit) begin
        fail_now($sformatf("%s: traffic not drained after %0d cycles (%0d beats to send, %0d to receive)",
                           what, limit, rx_queue.size(), axis_expect.size()));
      end
    end
    core_cycles(16);
  endtask

  task automatic check_counters(input string what);
    bit [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      register_read(counter_address(index), value);
      if (value !== counter_sum[index]) begin
        report_error($sformatf("%s: counter %0d read %0d, expected %0d", what, index, value, counter_sum[index]));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Test cases
  // ----------------------------------------------------------------
  bit   [19:0]   case_rx     [0:RX_BEATS_MAX];
  bit   [71:0]   case_axis   [0:AXIS_BEATS_MAX];
  bit   [31:0]   case_counts [0:COUNTERS];
  bit   [31:0]   case_meta   [0:4];
  int            case_rx_beats;
  int            case_axis_beats;
  bit   [31:0]   case_control;
  bit            randomize_id;

  // Reads one case and checks its files
  task automatic read_case(input string name);
    foreach (case_rx[i]) begin
      case_rx[i] = RX_EMPTY;
    end
    foreach (case_axis[i]) begin
      case_axis[i] = AXIS_EMPTY;
    end
    foreach (case_counts[i]) begin
      case_counts[i] = 32'hFFFFFFFF;
    end
    foreach (case_meta[i]) begin
      case_meta[i] = 32'hFFFFFFFF;
    end
    $readmemh({CASE_DIR, name, ".rx.hex"}, case_rx);
    $readmemh({CASE_DIR, name, ".axis.hex"}, case_axis);
    $readmemh({CASE_DIR, name, ".counters.hex"}, case_counts);
    $readmemh({CASE_DIR, name, ".meta.hex"}, case_meta);

    if (case_meta[3] === 32'hFFFFFFFF || case_meta[4] !== 32'hFFFFFFFF) begin
      fail_now($sformatf("case %s: meta file missing or not four lines", name));
    end
    if (case_counts[COUNTERS - 1] === 32'hFFFFFFFF || case_counts[COUNTERS] !== 32'hFFFFFFFF) begin
      fail_now($sformatf("case %s: counters file missing or not seven lines", name));
    end
    case_rx_beats   = int'(case_meta[0]);
    case_axis_beats = int'(case_meta[1]);
    if (case_rx_beats < 1 || case_rx_beats > RX_BEATS_MAX) begin
      fail_now($sformatf("case %s: %0d read-channel beats", name, case_rx_beats));
    end
    if (case_axis_beats < SECTOR_OUT_BEATS || case_axis_beats > AXIS_BEATS_MAX || case_axis_beats % SECTOR_OUT_BEATS != 0) begin
      fail_now($sformatf("case %s: %0d sector-stream beats", name, case_axis_beats));
    end
    if (case_meta[2] < 1 || case_meta[2] > 16 || case_meta[3] > 1) begin
      fail_now($sformatf("case %s: pass limit %0d, overflow policy %0d", name, case_meta[2], case_meta[3]));
    end
    if (case_rx[case_rx_beats] !== RX_EMPTY || case_axis[case_axis_beats] !== AXIS_EMPTY) begin
      fail_now($sformatf("case %s: more lines than the meta file gives", name));
    end
    for (int i = 0; i < case_rx_beats; i++) begin
      if (case_rx[i][16] !== 1'b0) begin
        fail_now($sformatf("case %s: read-channel line %0d missing or malformed", name, i));
      end
    end
    for (int i = 0; i < case_axis_beats; i++) begin
      if (case_axis[i][71:69] !== 3'b000 || case_axis[i][68] !== 1'((i % SECTOR_OUT_BEATS) == SECTOR_OUT_BEATS - 1)) begin
        fail_now($sformatf("case %s: sector-stream line %0d missing or malformed", name, i));
      end
    end
    if (case_counts[SECTORS] != 32'(case_axis_beats / SECTOR_OUT_BEATS)) begin
      fail_now($sformatf("case %s: counters file disagrees with the beat count", name));
    end
    case_control = {23'd0, case_meta[3][0], 3'd0, case_meta[2][4:0]};
  endtask

  // Queues the case's beats
  task automatic queue_case(input bit count);
    bit first;
    bit [19:0] value;
    first = 1'b1;
    for (int i = 0; i < case_rx_beats; i++) begin
      value = case_rx[i];
      if (randomize_id && !first) begin
        value[19:18] = 2'(next_rx());
      end
      first = value[17];
      rx_queue.push_back(value);
    end
    for (int i = 0; i < case_axis_beats; i++) begin
      axis_expect.push_back(case_axis[i][68:0]);
    end
    if (count) begin
      foreach (counter_sum[i]) begin
        counter_sum[i] += case_counts[i];
      end
    end
  endtask

  task automatic apply_settings(input bit [31:0] value);
    if (control_value != value) begin
      register_write(ADDRESS_CONTROL, value);
      register_expect(ADDRESS_CONTROL, value, "settings");
      core_cycles(128);
    end
  endtask

  function automatic int drain_limit();
    return 6 * case_rx_beats + 30000;
  endfunction

  // Sends one case and checks its beats and counters
  task automatic run_case(input string name, input bit read_counters);
    int start;
    read_case(name);
    apply_settings(case_control);
    start = cycle;
    queue_case(1'b1);
    wait_drained(drain_limit(), read_counters, name);
    check_counters(name);
    $display("case %s: %0d beats in, %0d out, %0d cycles", name, case_rx_beats, case_axis_beats, cycle - start);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  task automatic wait_core_running();
    int waited;
    waited = 0;
    while (!core_defined || core_in_reset || core_reset_seen != 4'b1111) begin
      core_point();
      waited++;
      if (waited > 100) begin
        fail_now("core did not leave reset");
      end
    end
  endtask

  task automatic wait_core_reset();
    int waited;
    waited = 0;
    while (!core_in_reset) begin
      core_point();
      waited++;
      if (waited > 100) begin
        fail_now("core reset did not act");
      end
    end
  endtask

  task automatic core_reset_pulse(input int length);
    core_point();
    rst_n = 1'b0;
    wait_core_reset();
    core_cycles(length);
    rst_n = 1'b1;
    wait_core_running();
    register_expect(counter_address(CODEWORDS), 32'd0, "first counter read after the core reset");
  endtask

  // Register-port reset, then a read in the first cycle after it ends
  task automatic cfg_reset_pulse(input int length, input bit [7:0] address, input bit [31:0] expected);
    bit [31:0] data;
    cfg_point();
    cfg_rst_n = 1'b0;
    cfg_cycles(length);
    reg_req   = 1'b0;
    cfg_rst_n = 1'b1;
    control_value = CONTROL_DEFAULT;
    cfg_cycles(3);
    ack_limit    = ACK_FAST;
    reg_we       = 1'b0;
    reg_addr     = address;
    reg_req      = 1'b1;
    request_time = $realtime;
    cfg_point();
    if (!cfg_was_in_reset || cfg_in_reset) begin
      fail_now("bench: request not in the first cycle after the register-port reset");
    end
    while (reg_ack !== 1'b1) begin
      cfg_point();
      if ($realtime - request_time > 2.0 * ACK_SLOW * CFG_PERIOD_NS) begin
        fail_now("no reg_ack for the first request after the register-port reset");
      end
    end
    data    = reg_rdata;
    reg_req = 1'b0;
    if (data !== expected) begin
      report_error($sformatf("first read after the register-port reset: %h, expected %h", data, expected));
    end
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------
  task automatic test_workload();
    int interval;
    int longest;
    ready_mode = READY_HIGH;
    rx_gaps    = 1'b0;
    rx_ready_low_cycles = 0;

    // The case twice, so that four intervals are in steady state
    read_case("workload");
    apply_settings(case_control);
    queue_case(1'b1);
    queue_case(1'b1);
    wait_drained(2 * drain_limit(), 1'b0, "workload");
    check_counters("workload");
    if (tlast_cycles.size() < 3) begin
      report_error("workload: fewer than three sectors for the interval");
    end else begin
      longest = 0;
      for (int i = 2; i < tlast_cycles.size(); i++) begin
        interval = tlast_cycles[i] - tlast_cycles[i - 1];
        if (interval > longest) begin
          longest = interval;
        end
      end
      $display("FIGURE sector_cycles %0d", longest);
      for (int i = 1; i < tlast_cycles.size(); i++) begin
        $display("workload: interval %0d is %0d cycles", i, tlast_cycles[i] - tlast_cycles[i - 1]);
      end
      if (longest > SECTOR_CYCLES) begin
        report_error($sformatf("sector interval %0d cycles, above %0d", longest, SECTOR_CYCLES));
      end
    end
  endtask

  // The case twice, so that backpressure reaches the read channel
  task automatic test_backpressure();
    ready_mode   = READY_LONG_LOW;
    rx_gaps      = 1'b1;
    randomize_id = 1'b1;
    rx_ready_low_cycles = 0;
    read_case("mixed");
    queue_case(1'b1);
    queue_case(1'b1);
    wait_drained(2 * drain_limit(), 1'b1, "mixed");
    check_counters("mixed");
    if (rx_ready_low_cycles == 0) begin
      report_error("bench: backpressure never reached rx_ready");
    end
  endtask

  task automatic test_framing();
    ready_mode = READY_SPARSE;
    rx_gaps    = 1'b0;
    run_case("framing", 1'b0);
  endtask

  task automatic test_single_errors();
    ready_mode = READY_SPARSE;
    rx_gaps    = 1'b1;
    run_case("single_errors", 1'b1);
  endtask

  // RS outcomes: overflow policies, then an uncorrectable codeword
  task automatic test_overflow();
    ready_mode = READY_SPARSE;
    run_case("overflow_policy0", 1'b0);
    run_case("overflow_policy1", 1'b0);
    rx_gaps = 1'b1;
    run_case("uncorrectable", 1'b1);
  endtask

  // Each case drains with the input idle behind it
  task automatic test_fail_then_clean();
    ready_mode = READY_SPARSE;
    run_case("fail_then_clean", 1'b0);
    run_case("tail_failed", 1'b0);
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    int        accepted;
    ready_mode = READY_HIGH;
    read_case("mixed");
    queue_case(1'b1);
    while (axis_beats < 100) begin
      core_point();
      if (cycle > 40000) begin
        fail_now("core_reset: no sector stream before the reset");
      end
    end
    register_read(counter_address(CODEWORDS), value);
    if (value == 0 || value > counter_sum[CODEWORDS]) begin
      report_error($sformatf("core_reset: %0d codewords before the reset", value));
    end
    core_point();
    if (rx_queue.size() == 0 || rx_sector_beat == 0 || axis_sector_beat == 0) begin
      report_error("bench: core reset not in mid-sector traffic");
    end
    $display("core_reset: reset at read beat %0d of a sector, sector-stream beat %0d",
             rx_sector_beat, axis_sector_beat);

    // Reset in mid-traffic, write path never idle
    wp_busy   = 1'b1;
    core_cycles(4);
    accepted  = wp_valid_beats;
    rst_n     = 1'b0;
    rx_enable = 1'b0;
    wait_core_reset();
    rx_flush = 1'b1;
    core_cycles(16);
    register_expect(ADDRESS_STATUS, 32'd1, "status in core reset");
    for (int index = 0; index < COUNTERS; index++) begin
      register_access(1'b0, counter_address(index), 32'd0, value, ACK_FAST);
      if (value !== 32'd0) begin
        report_error($sformatf("counter %0d read %0d in core reset", index, value));
      end
    end

    // First beat offered in the first cycle out of reset
    read_case("single_errors");
    queue_case(1'b1);
    rx_enable            = 1'b1;
    rx_first_after_reset = -1;
    core_cycles(8);
    rst_n    = 1'b1;
    wait_core_running();
    register_expect(counter_address(CODEWORDS), 32'd0, "first counter read after the core reset");
    $display("core_reset: %0d write-path beats across the reset", wp_valid_beats - accepted);
    wp_busy = 1'b0;
    if (rx_first_after_reset != 0) begin
      report_error($sformatf("core_reset: first beat taken %0d cycles after the core left reset", rx_first_after_reset));
    end
    core_cycles(32);
    register_expect(ADDRESS_STATUS, 32'd0, "status after core reset");
    register_expect(counter_address(CODEWORDS), 32'd0, "codewords after core reset");
    wait_drained(drain_limit(), 1'b0, "single_errors after core reset");
    check_counters("single_errors after core reset");

    // Counter reads that meet the core reset on their way
    for (int offset = 0; offset < 2; offset++) begin
      counter_read_at_core_reset(offset);
    end
  endtask

  // rst_n falls at the first clk drive point after the request or one
  // cfg_clk cycle later, so that the reset reaches the register port
  // while the read waits for the core
  task automatic counter_read_at_core_reset(input int offset);
    bit [31:0] value;
    bit [31:0] counted;
    counted = counter_sum[PASSES];
    fork
      register_read(counter_address(PASSES), value);
      begin
        cfg_point();
        cfg_cycles(offset);
        core_point();
        rst_n = 1'b0;
      end
    join
    if (value !== 32'd0 && value !== counted) begin
      report_error($sformatf("counter read across the core reset: %0d, expected 0 or %0d", value, counted));
    end
    wait_core_reset();
    core_cycles(8);
    rst_n = 1'b1;
    wait_core_running();
    register_expect(ADDRESS_STATUS, 32'd0, "status after a counter read across the core reset");
    register_expect(counter_address(PASSES), 32'd0, "counter after a counter read across the core reset");
  endtask

  // Counters of the reference model for the pass_limit_4 input at limit
  // 16. The sector stream is the same as at limit 4.
  localparam bit [31:0] LIMIT_16_COUNTS [COUNTERS] = '{32'd8, 32'd0, 32'd28, 32'd0, 32'd0, 32'd1, 32'd0};

  task automatic run_default_limit(input string what);
    read_case("pass_limit_4");
    queue_case(1'b0);
    foreach (counter_sum[i]) begin
      counter_sum[i] += LIMIT_16_COUNTS[i];
    end
    wait_drained(drain_limit(), 1'b0, what);
    check_counters(what);
    $display("case %s: passed", what);
  endtask

  task automatic test_cfg_reset();
    ready_mode = READY_SPARSE;

    // Reset in mid-traffic during a counter read, settings unchanged by it
    read_case("single_errors");
    queue_case(1'b1);
    while (rx_accepted < 1500) begin
      core_point();
      if (cycle > 20000) begin
        fail_now("cfg_reset: read channel stalled");
      end
    end
    cfg_point();
    ack_limit = ACK_SLOW;
    reg_we    = 1'b0;
    reg_addr  = counter_address(CODEWORDS);
    reg_req   = 1'b1;
    cfg_reset_pulse(6, ADDRESS_STATUS, 32'd0);
    wait_drained(drain_limit(), 1'b1, "single_errors across a register-port reset");
    check_counters("single_errors across a register-port reset");

    // Odd number of writes, reset during a counter read
    register_write(ADDRESS_CONTROL, 32'd4);
    core_cycles(128);
    cfg_point();
    ack_limit = ACK_SLOW;
    reg_we    = 1'b0;
    reg_addr  = counter_address(PASSES);
    reg_req   = 1'b1;
    cfg_reset_pulse(6, ADDRESS_CONTROL, CONTROL_DEFAULT);
    core_cycles(256);
    run_default_limit("pass_limit_4 at the default limit after an odd number of writes");

    // Even number of writes
    register_write(ADDRESS_CONTROL, 32'd4);
    register_write(ADDRESS_CONTROL, 32'd4);
    register_expect(ADDRESS_CONTROL, 32'd4, "control before the register-port reset");
    core_cycles(128);
    cfg_reset_pulse(5, ADDRESS_ID, ID_VALUE);
    register_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "control after the register-port reset");
    core_cycles(256);
    run_default_limit("pass_limit_4 at the default limit after an even number of writes");

    // Even number of writes, then a core reset alone
    register_write(ADDRESS_CONTROL, 32'd9);
    register_write(ADDRESS_CONTROL, 32'd4);
    core_cycles(128);
    core_reset_pulse(12);
    register_expect(ADDRESS_CONTROL, 32'd4, "control after the core reset");
    run_case("pass_limit_4", 1'b0);
  endtask


  task automatic sweep_registers(input string what);
    for (int address = 0; address < 256; address++) begin
      register_expect(8'(address), register_expected(8'(address)), what);
    end
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] lower;
    bit [31:0] upper;
    bit [31:0] floor_value;
    bit [31:0] alternate;
    int        straddles;
    int        writes;
    ready_mode = READY_HOLD_LAST;

    // Map after reset
    register_expect(ADDRESS_ID, ID_VALUE, "id");
    register_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "control default");
    register_expect(ADDRESS_STATUS, 32'd0, "status");
    register_expect(ADDRESS_REVISION, REVISION_VALUE, "revision");
    sweep_registers("map after reset");

    // CONTROL write rules
    for (int limit = 0; limit < 32; limit++) begin
      data = {next_register()} & 32'hFFFFFFE0 | 32'(limit);
      register_write(ADDRESS_CONTROL, data);
      register_expect(ADDRESS_CONTROL, control_stored(data), $sformatf("control after writing %h", data));
    end
    register_write(ADDRESS_CONTROL, 32'hFFFFFFFF);
    register_expect(ADDRESS_CONTROL, 32'h00000110, "control after writing all ones");
    register_write(ADDRESS_CONTROL, 32'h00000000);
    register_expect(ADDRESS_CONTROL, 32'h00000001, "control after writing zero");
    register_write(ADDRESS_CONTROL, CONTROL_DEFAULT);

    // Writes elsewhere are ignored
    for (int address = 0; address < 256; address++) begin
      if (8'(address) != ADDRESS_CONTROL) begin
        register_write(8'(address), next_register());
      end
    end
    register_write(ADDRESS_REVISION, ~REVISION_VALUE);
    register_write(ADDRESS_REVISION, 32'hFFFFFFFF);
    register_expect(ADDRESS_REVISION, REVISION_VALUE, "revision after writes");
    sweep_registers("map after writes elsewhere");

    // Settings written while codewords start, sector count read while it changes
    read_case("single_errors");
    alternate = CONTROL_DEFAULT;
    if (case_counts[CODEWORDS_FAIL] == 0) begin
      alternate = control_stored(case_counts[PASSES] - case_counts[CODEWORDS] + 1);
    end
    $display("registers: CONTROL alternates between %h and %h during the case", CONTROL_DEFAULT, alternate);
    queue_case(1'b1);
    straddles   = 0;
    writes      = 0;
    floor_value = 0;
    while (!drained()) begin
      if (tlast_waiting) begin
        lower = sectors_seen;
        release_on_request = 1'b1;
        register_read(counter_address(SECTORS), value);
        release_on_request = 1'b0;
        upper = 0;
        foreach (tlast_times[i]) begin
          if (tlast_times[i] < ack_time) begin
            upper++;
          end
        end
        if (upper > lower) begin
          straddles++;
        end
        if (value < lower || value > upper) begin
          report_error($sformatf("sector count read %0d while it changed, outside %0d to %0d", value, lower, upper));
        end
      end else if (writes % 2 == 0) begin
        register_write(ADDRESS_CONTROL, (writes % 4 == 0) ? alternate : CONTROL_DEFAULT);
        writes++;
      end else begin
        register_read(counter_address(CODEWORDS), value);
        if (value < floor_value || value > counter_sum[CODEWORDS]) begin
          report_error($sformatf("codeword count read %0d, outside %0d to %0d", value, floor_value, counter_sum[CODEWORDS]));
        end
        floor_value = value;
        writes++;
      end
      if (cycle > 60000) begin
        fail_now("registers: case not drained");
      end
    end
    if (straddles == 0) begin
      report_error("registers: no sector count read met a change");
    end
    register_write(ADDRESS_CONTROL, CONTROL_DEFAULT);
    core_cycles(16);
    check_counters("single_errors with register traffic");

    // Counter writes are ignored
    for (int index = 0; index < COUNTERS; index++) begin
      register_write(counter_address(index), next_register());
    end
    sweep_registers("map after the case");
  endtask

  // Cases of one setting back to back, under backpressure
  task automatic test_stream();
    string names[6];
    int    beats;
    names      = '{"single_errors", "uncorrectable", "fail_then_clean", "overflow_policy0", "tail_failed", "dense"};
    ready_mode = READY_LONG_LOW;
    rx_gaps    = 1'b1;
    beats      = 0;
    foreach (names[i]) begin
      read_case(names[i]);
      if (case_control != CONTROL_DEFAULT) begin
        fail_now($sformatf("stream: case %s needs other settings", names[i]));
      end
      queue_case(1'b1);
      beats += case_rx_beats;
    end
    wait_drained(6 * beats + 30000, 1'b1, "stream");
    check_counters("stream");
  endtask

  // Codewords decoded in their last pass, each with the next one behind it
  task automatic test_last_pass();
    int first;
    int low_run;
    int waited;
    int beat;
    int behind;
    read_case("last_pass");
    if (case_counts[CODEWORDS_FAIL] != 0 || case_counts[PASSES] != case_counts[CODEWORDS] * case_meta[2]) begin
      fail_now("last_pass: the case holds a codeword that is not decoded in its last pass");
    end
    apply_settings(case_control);
    ready_mode = READY_LOW;
    first      = rx_accepted;
    queue_case(1'b1);

    // The sink holds two sectors, so that the decoder waits for a bank
    // and both channel buffers fill
    low_run = 0;
    waited  = 0;
    while (low_run < 64) begin
      core_point();
      low_run = rx_stalled ? low_run + 1 : 0;
      waited++;
      if (waited > 4 * SECTOR_BEATS) begin
        fail_now("last_pass: the read channel never stalled under the held sink");
      end
    end
    rx_stall_ends.delete();
    ready_mode = READY_HIGH;
    wait_drained(drain_limit(), 1'b0, "last_pass");
    check_counters("last_pass");

    // A stall that ends with beat 17 of codeword n + 2 on offer, the
    // packer holding its first column word, ends when codeword n releases
    // its channel buffer at its last slot, with n + 1 in the other buffer
    behind = 0;
    foreach (rx_stall_ends[i]) begin
      beat = rx_stall_ends[i] - first;
      $display("last_pass: stall ended on beat %0d of codeword %0d", beat % CODEWORD_BEATS, beat / CODEWORD_BEATS);
      if (beat >= 2 * CODEWORD_BEATS && beat % CODEWORD_BEATS <= COLUMN_BEATS + 1) begin
        behind++;
      end
    end
    $display("last_pass: %0d codewords ended at the pass limit with the next one waiting", behind);
    if (behind == 0) begin
      report_error("last_pass: no codeword ended at the pass limit with the next one waiting");
    end
  endtask

  // Passes of the pass_limit_4 codewords at limit 16, from the reference
  // model. At limit 1 each of them fails after its single pass.
  localparam int LIMIT_16_PASSES [8] = '{5, 6, 2, 3, 3, 3, 2, 4};

  // Counters of the reference model for the same input with limits 1 and
  // 16 in turn, codeword 0 at limit 1. The sector stream is unchanged.
  localparam bit [31:0] ALTERNATE_COUNTS [COUNTERS] = '{32'd8, 32'd4, 32'd20, 32'd45, 32'd0, 32'd1, 32'd0};

  // A free decoder starts a codeword three clk edges after its last beat
  // is taken. The packer shifts the beat into the column word, writes the
  // word and marks the buffer full, and slot 0 issues at the next edge.
  localparam int START_DELAY = 3;

  // Half the time precision, against rounding of real times
  localparam real TIME_SLACK_NS = 0.0005;

  task automatic expect_codeword_counts(input int codewords, input int failed, input int passes, input string what);
    bit [31:0] value;
    register_read(counter_address(CODEWORDS), value);
    if (value !== 32'(codewords)) begin
      report_error($sformatf("%s: %0d codewords ended, expected %0d", what, value, codewords));
    end
    register_read(counter_address(CODEWORDS_FAIL), value);
    if (value !== 32'(failed)) begin
      report_error($sformatf("%s: %0d codewords failed, expected %0d", what, value, failed));
    end
    register_read(counter_address(PASSES), value);
    if (value !== 32'(passes)) begin
      report_error($sformatf("%s: %0d passes, expected %0d", what, value, passes));
    end
  endtask

  // Every codeword of pass_limit_4 starts at the first clk edge at least
  // CONTROL_LATENCY cycles after reg_ack of a CONTROL write rose, and the
  // write alternates the pass limit between 1 and 16
  task automatic test_control_latency();
    real      period;
    real      cfg_edge;
    real      phase;
    real      target;
    real      release_edge;
    real      start_time;
    int       first;
    int       limit;
    int       quarter;
    int       ack_cycles;
    int       waited;
    int       codewords;
    int       failed;
    int       passes;
    int       ended_cycle;
    bit [3:0] planned [2];
    bit [3:0] quarters [2];
    string    what;
    ready_mode = READY_HIGH;
    rx_gaps    = 1'b0;
    read_case("pass_limit_4");
    if (case_rx_beats != SECTOR_BEATS || control_value != CONTROL_DEFAULT) begin
      fail_now("control_latency: case or settings not as expected");
    end

    // Period as simulated, after rounding to the time precision
    core_point();
    period = core_edge_time;
    core_point();
    period = core_edge_time - period;

    first        = rx_accepted;
    rx_hold_beat = first + CODEWORD_BEATS - 1;
    queue_case(1'b0);
    foreach (counter_sum[i]) begin
      counter_sum[i] += ALTERNATE_COUNTS[i];
    end
    codewords   = 0;
    failed      = 0;
    passes      = 0;
    ended_cycle = cycle;
    quarters    = '{4'b0000, 4'b0000};
    planned     = '{4'b0000, 4'b0000};
    register_expect(ADDRESS_CONTROL, CONTROL_DEFAULT, "control_latency default settings");
    ack_cycles  = int'($floor((ack_rise_time - request_time) / CFG_PERIOD_NS + 0.5));

    for (int codeword = 0; codeword < 8; codeword++) begin
      limit = (codeword % 2 == 0) ? 1 : PASS_LIMIT_MAX;
      what  = $sformatf("control_latency codeword %0d", codeword);

      // Last beat held, the codeword before it ended
      waited = 0;
      while (rx_accepted < rx_hold_beat || cycle < ended_cycle) begin
        core_point();
        waited++;
        if (waited > 2 * CODEWORD_BEATS) begin
          fail_now($sformatf("%s: read channel stalled", what));
        end
      end
      expect_codeword_counts(codewords, failed, passes, what);

      // Request placed so that reg_ack rises in the middle half of a
      // quarter of the clk cycle that no write of the same limit has met.
      // The acknowledge is expected as many cycles after the request as in
      // the access before.
      waited = 0;
      do begin
        cfg_point();
        cfg_edge = $realtime - 0.25 * CFG_PERIOD_NS + (1 + ack_cycles) * CFG_PERIOD_NS;
        phase    = (cfg_edge - core_edge_time) / period;
        phase    = 4.0 * (phase - $floor(phase));
        quarter  = int'($floor(phase));
        waited++;
        if (waited > 400) begin
          fail_now($sformatf("%s: cfg_clk never reached an unused quarter of the clk cycle", what));
        end
      end while (planned[codeword % 2][quarter] || phase - quarter < 0.25 || phase - quarter >= 0.75);
      planned[codeword % 2][quarter] = 1'b1;
      register_write(ADDRESS_CONTROL, 32'(limit));
      ack_cycles = int'($floor((ack_rise_time - request_time) / CFG_PERIOD_NS + 0.5));

      // Last beat taken so that the codeword starts at the first clk edge
      // at least CONTROL_LATENCY cycles after reg_ack rose
      target = ack_rise_time + CONTROL_LATENCY * period;
      core_point();
      while (core_edge_time + (START_DELAY + 1) * period < target - TIME_SLACK_NS) begin
        core_point();
      end
      release_edge = core_edge_time;
      rx_hold_beat = (codeword < 7) ? first + (codeword + 2) * CODEWORD_BEATS - 1 : -1;
      core_point();
      if (!rx_transfer || rx_accepted != first + (codeword + 1) * CODEWORD_BEATS - 1) begin
        report_error($sformatf("%s: last beat not taken in its planned cycle", what));
      end
      start_time = release_edge + (START_DELAY + 1) * period;
      phase      = (ack_rise_time - release_edge) / period;
      phase      = phase - $floor(phase);
      quarters[codeword % 2][int'($floor(4.0 * phase))] = 1'b1;
      $display("%s: limit %0d written, reg_ack at %.3f of the clk cycle, start %.3f cycles after it",
               what, limit, phase, (start_time - ack_rise_time) / period);
      if (start_time < target - TIME_SLACK_NS || start_time >= target + period - TIME_SLACK_NS) begin
        report_error($sformatf("%s: start placed %.3f cycles after reg_ack", what, (start_time - ack_rise_time) / period));
      end

      codewords++;
      if (limit == 1) begin
        failed++;
        passes++;
      end else begin
        passes += LIMIT_16_PASSES[codeword];
      end
      ended_cycle = cycle + START_DELAY + PASS_LIMIT_MAX * CODEWORD_SLOTS + 32;
    end

    while (cycle < ended_cycle) begin
      core_point();
    end
    expect_codeword_counts(codewords, failed, passes, "control_latency after codeword 7");
    if (quarters[0] != 4'b1111 || quarters[1] != 4'b1111) begin
      report_error($sformatf("control_latency: reg_ack met quarters %b (limit 1) and %b (limit 16) of the clk cycle",
                             quarters[0], quarters[1]));
    end
    wait_drained(drain_limit(), 1'b0, "control_latency");
    check_counters("control_latency");
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    period_ns = read_period();
    if (period_ns <= 0.0) begin
      $display("ERROR: bad +period_ns");
      $display("BENCH FAIL");
      $fatal(1, "bad +period_ns");
    end
    core_drive_delay  = 0.2 * period_ns;
    core_sample_delay = 0.4 * period_ns;
    random_rx         = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761);
    random_sink       = 32'h7F4A7C15 ^ (32'(seed) * 32'd2246822519);
    random_write_path = 32'h165667B1 ^ (32'(seed) * 32'd3266489917);
    random_register   = 32'h27D4EB2F ^ (32'(seed) * 32'd668265263);
    if (random_rx == 0 || random_sink == 0 || random_write_path == 0 || random_register == 0) begin
      random_rx         = 32'h1;
      random_sink       = 32'h2;
      random_write_path = 32'h3;
      random_register   = 32'h4;
    end

    // Bench state, set here because gate-level runs fill the rest at random
    errors               = 0;
    cycle                = 0;
    core_reset_seen      = 4'b1111;
    core_reset_next      = 1'b1;
    core_in_reset        = 1'b0;
    core_was_in_reset    = 1'b0;
    ready_cleared        = 1'b0;
    core_defined         = 1'b0;
    core_resets          = 0;
    core_leave_cycle     = 0;
    rx_enable            = 1'b1;
    rx_flush             = 1'b0;
    rx_gaps              = 1'b0;
    rx_transfer          = 1'b0;
    rx_gap_left          = 0;
    rx_accepted          = 0;
    rx_sector_beat       = 0;
    rx_expect_stall      = 0;
    rx_stall_seen        = 1'b0;
    rx_ready_low_cycles  = 0;
    rx_first_after_reset = 0;
    rx_gap_cycles        = 0;
    rx_ready_late        = 1'b0;
    rx_stalled           = 1'b0;
    rx_hold_beat         = -1;
    ready_low_cycles     = 0;
    ready_low_run        = 0;
    ready_low_longest    = 0;
    register_reads       = 0;
    register_writes      = 0;
    randomize_id         = 1'b0;
    ready_mode           = READY_HIGH;
    ready_left           = 0;
    ready_level          = 1'b1;
    axis_held            = 1'b0;
    axis_held_beat       = 69'd0;
    axis_previous_beat   = 69'd0;
    axis_previous_known  = 1'b0;
    axis_beats           = 0;
    axis_sector_beat     = 0;
    sectors_seen         = 0;
    tlast_waiting        = 1'b0;
    tlast_release        = 1'b0;
    stage1_defined       = 1'b0;
    stage1_valid         = 1'b0;
    stage1_side          = 7'd0;
    stage1_data_defined  = 1'b0;
    stage1_data          = 256'd0;
    stage2_defined       = 1'b0;
    stage2_valid         = 1'b0;
    stage2_side          = 7'd0;
    stage2_data_defined  = 1'b0;
    stage2_data          = 256'd0;
    wp_burst_left        = 0;
    wp_mode              = 0;
    wp_valid_beats       = 0;
    wp_busy              = 1'b0;
    cfg_reset_seen       = 4'b1111;
    cfg_reset_next       = 1'b1;
    cfg_in_reset         = 1'b0;
    cfg_was_in_reset     = 1'b0;
    cfg_defined          = 1'b0;
    request_seen         = 1'b0;
    request_next         = 1'b0;
    ack_previous         = 1'b0;
    rdata_previous       = 32'd0;
    request_cycles       = 0;
    ack_high_cycles      = 0;
    ack_limit            = ACK_SLOW;
    ack_rise_time        = 0.0;
    control_value        = CONTROL_DEFAULT;
    release_on_request   = 1'b0;
    foreach (counter_sum[i]) begin
      counter_sum[i] = 32'd0;
    end

    // Ports
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    rx_valid      = 1'b0;
    rx_data       = 16'd0;
    rx_last       = 1'b0;
    rx_id         = 2'd0;
    m_axis_tready = 1'b0;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = 8'd0;
    reg_wdata     = 32'd0;
    wp_in_data    = 256'd0;
    wp_in_valid   = 1'b0;
    wp_in_side    = 7'd0;
    wp_next_data  = 256'd0;
    wp_next_valid = 1'b0;
    wp_next_side  = 7'd0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 16'd0;

    // Both resets from the start
    cfg_cycles(8);
    cfg_rst_n = 1'b1;
    core_cycles(8);
    rst_n = 1'b1;
    wait_core_running();
    cfg_cycles(4);

    case (test_name)
      "workload":        test_workload();
      "backpressure":    test_backpressure();
      "framing":         test_framing();
      "single_errors":   test_single_errors();
      "overflow":        test_overflow();
      "fail_then_clean": test_fail_then_clean();
      "core_reset":      test_core_reset();
      "cfg_reset":       test_cfg_reset();
      "registers":       test_registers();
      "stream":          test_stream();
      "last_pass":       test_last_pass();
      "control_latency": test_control_latency();
      default:           fail_now($sformatf("unknown +test=%s", test_name));
    endcase

    core_cycles(8);
    $display("test %s seed %0d: %0d sectors, %0d beats out, %0d write-path beats, %0d errors",
             test_name, seed, sectors_seen, axis_beats, wp_valid_beats, errors);
    $display("traffic: rx gaps %0d cycles, rx_ready low %0d cycles, m_axis_tready low %0d cycles (longest %0d), %0d register reads, %0d writes",
             rx_gap_cycles, rx_ready_low_cycles, ready_low_cycles, ready_low_longest, register_reads, register_writes);
    if (errors != 0) begin
      finish_fail();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
