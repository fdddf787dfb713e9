// ------------------------------------------------------------------
// config_regs.sv
// Register port, register map and domain crossings
// ------------------------------------------------------------------

module config_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_core_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [4:0]  pass_limit,
  output logic        overflow_fail,

  input  logic        event_codeword,
  input  logic        event_codeword_fail,
  input  logic [4:0]  event_passes,
  input  logic [2:0]  event_rs_corrected,
  input  logic        event_rs_fail,
  input  logic        event_sector,
  input  logic        event_framing
);

  localparam logic [31:0] BLOCK_ID         = 32'h4446_4543;
  localparam logic [7:0]  ADDRESS_ID       = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL  = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS   = 8'h02;
  localparam logic [7:0]  ADDRESS_REVISION = 8'h03;
  localparam logic [7:0]  REVISION_MAJOR   = 8'd1;
  localparam logic [7:0]  REVISION_MINOR   = 8'd2;
  localparam logic [7:0]  REVISION_METAL   = 8'h00;
  localparam logic [4:0]  PASS_LIMIT_MAX   = 5'd16;
  localparam logic [4:0]  PASS_LIMIT_MIN   = 5'd1;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COUNT,
    PORT_ANSWER,
    PORT_DONE
  } port_state_t;

  // pin registers
  logic        req_pin;
  logic        we_pin;
  logic [7:0]  addr_pin;
  logic [4:0]  limit_pin;
  logic        overflow_pin;

  // register file
  logic [4:0]  control_pass_limit;
  logic        control_overflow_fail;

  // port
  port_state_t port_state;
  logic        counter_address;
  logic [31:0] read_value;
  logic [4:0]  pass_limit_written;
  logic        revision_select;
  logic [7:0]  revision_metal;

  // crossings
  logic        settings_req;
  logic        settings_req_seen;
  logic        settings_ack;
  logic [5:0]  settings_hold;
  logic        count_req;
  logic        count_ack;
  logic        count_ack_seen;
  logic [2:0]  count_select;
  logic [31:0] count_value;
  logic [31:0] count_capture;

  always_ff @(posedge cfg_clk) begin
    req_pin      <= reg_req;
    we_pin       <= reg_we;
    addr_pin     <= reg_addr;
    limit_pin    <= reg_wdata[4:0];
    overflow_pin <= reg_wdata[8];
  end

  // address decode
  assign counter_address = (addr_pin[7:3] == 5'b00010) & (addr_pin[2:0] != 3'b111);

  // metal-programmable revision bits
  assign revision_select = (addr_pin == ADDRESS_REVISION);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal
    metal_bit #(
      .VALUE (REVISION_METAL[bit_index])
    ) u_metal_bit (
      .select (revision_select),
      .read   (revision_metal[bit_index])
    );
  end

  always_comb begin
    case (addr_pin)
      ADDRESS_ID:       read_value = BLOCK_ID;
      ADDRESS_CONTROL:  read_value = {23'd0, control_overflow_fail, 3'd0, control_pass_limit};
      ADDRESS_STATUS:   read_value = {31'd0, cfg_core_reset};
      ADDRESS_REVISION: read_value = {8'd0, REVISION_MAJOR, REVISION_MINOR, revision_metal};
      default:          read_value = 32'd0;
    endcase
  end

  always_comb begin
    if (limit_pin == 5'd0) begin
      pass_limit_written = PASS_LIMIT_MIN;
    end else if (limit_pin > PASS_LIMIT_MAX) begin
      pass_limit_written = PASS_LIMIT_MAX;
    end else begin
      pass_limit_written = limit_pin;
    end
  end

  // request handling
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      port_state            <= PORT_IDLE;
      reg_ack               <= 1'b0;
      reg_rdata             <= 32'd0;
      count_req             <= 1'b0;
      control_pass_limit    <= PASS_LIMIT_MAX;
      control_overflow_fail <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (req_pin && counter_address && !we_pin) begin
            if (cfg_core_reset) begin
              port_state <= PORT_DONE;
              reg_ack    <= 1'b1;
            end else if (!count_ack_seen) begin
              port_state <= PORT_COUNT;
              count_req  <= 1'b1;
            end
          end else if (req_pin) begin
            port_state <= PORT_DONE;
            reg_ack    <= 1'b1;
            reg_rdata  <= read_value;
            if (we_pin && addr_pin == ADDRESS_CONTROL) begin
              control_pass_limit    <= pass_limit_written;
              control_overflow_fail <= overflow_pin;
            end
          end
        end
        PORT_COUNT: begin
          if (cfg_core_reset) begin
            port_state <= PORT_DONE;
            reg_ack    <= 1'b1;
            count_req  <= 1'b0;
          end else if (count_ack_seen) begin
            port_state <= PORT_ANSWER;
            count_req  <= 1'b0;
          end
        end
        PORT_ANSWER: begin
          port_state <= PORT_DONE;
          reg_ack    <= 1'b1;
          reg_rdata  <= count_capture;
        end
        default: begin
          if (!req_pin) begin
            port_state <= PORT_IDLE;
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
          end
        end
      endcase
    end
  end

  // counter read crossing
  always_ff @(posedge cfg_clk) begin
    if (port_state == PORT_IDLE) begin
      count_select <= addr_pin[2:0];
    end
  end

  sync_cell u_count_ack_sync (
    .clk      (cfg_clk),
    .data_in  (count_ack),
    .data_out (count_ack_seen)
  );

  // count_value is stable while the acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (count_ack_seen) begin
      count_capture <= count_value;
    end
  end

  counter_bank u_counter_bank (
    .clk                 (clk),
    .core_reset          (core_reset),
    .event_codeword      (event_codeword),
    .event_codeword_fail (event_codeword_fail),
    .event_passes        (event_passes),
    .event_rs_corrected  (event_rs_corrected),
    .event_rs_fail       (event_rs_fail),
    .event_sector        (event_sector),
    .event_framing       (event_framing),
    .count_req           (count_req),
    .count_select        (count_select),
    .count_ack           (count_ack),
    .count_value         (count_value)
  );

  // settings crossing
  sync_cell u_settings_req_sync (
    .clk      (cfg_clk),
    .data_in  (settings_req),
    .data_out (settings_req_seen)
  );

  // The acknowledge follows the synchronised request and has no reset. A
  // reset of either side returns it to low through the request.
  always_ff @(posedge cfg_clk) begin
    settings_ack <= settings_req_seen;
  end

  // The held copy has no reset, so a register-port reset never changes
  // it while the core may still be sampling it.
  always_ff @(posedge cfg_clk) begin
    if (settings_req_seen && !settings_ack) begin
      settings_hold <= {control_overflow_fail, control_pass_limit};
    end
  end

  settings_copy u_settings_copy (
    .clk           (clk),
    .core_reset    (core_reset),
    .settings_req  (settings_req),
    .settings_ack  (settings_ack),
    .settings_hold (settings_hold),
    .pass_limit    (pass_limit),
    .overflow_fail (overflow_fail)
  );

endmodule
