// ------------------------------------------------------------------
// sector_buffer_mux.sv
// Port sharing of the two sector buffers
// ------------------------------------------------------------------

module sector_buffer_mux (
  input  logic         write_enable,
  input  logic         write_select,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         fill_read,
  input  logic         fill_select,
  input  logic [7:0]   fill_address,
  input  logic [3:0]   fill_pair,
  output logic         fill_grant,
  output logic [15:0]  fill_data,

  input  logic         solve_read,
  input  logic         solve_write,
  input  logic         solve_select,
  input  logic [7:0]   solve_address,
  input  logic [4:0]   solve_byte,
  input  logic [7:0]   solve_value,

  input  logic         drain_read,
  input  logic         drain_select,
  input  logic [7:0]   drain_address,
  input  logic [1:0]   drain_beat,
  output logic [63:0]  drain_data,

  output logic         buffer0_ce,
  output logic         buffer0_we,
  output logic [7:0]   buffer0_addr,
  output logic [255:0] buffer0_wdata,
  input  logic [255:0] buffer0_rdata,

  output logic         buffer1_ce,
  output logic         buffer1_we,
  output logic [7:0]   buffer1_addr,
  output logic [255:0] buffer1_wdata,
  input  logic [255:0] buffer1_rdata
);

  // Writer before read-back; the solver and the drain own their
  // buffer alone.
  logic [255:0] rdata [2];
  logic [255:0] solve_mask;
  logic [1:0]   write_hit;
  logic [1:0]   fill_hit;
  logic [1:0]   solve_hit;
  logic [1:0]   drain_hit;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [255:0] wdata [2];

  assign rdata[0] = buffer0_rdata;
  assign rdata[1] = buffer1_rdata;

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      solve_mask[8*m +: 8] = solve_byte == 5'(m) ? solve_value : 8'd0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_hit[b] = write_enable && write_select == 1'(b);
    assign fill_hit[b]  = fill_read && fill_select == 1'(b) && !write_hit[b];
    assign solve_hit[b] = (solve_read || solve_write) && solve_select == 1'(b);
    assign drain_hit[b] = drain_read && drain_select == 1'(b);
    assign ce[b]        = write_hit[b] || fill_hit[b] || solve_hit[b] || drain_hit[b];
    assign we[b]        = write_hit[b] || solve_write && solve_select == 1'(b);

    always_comb begin
      if (write_hit[b]) begin
        addr[b] = write_address;
      end else if (fill_hit[b]) begin
        addr[b] = fill_address;
      end else if (solve_hit[b]) begin
        addr[b] = solve_address;
      end else begin
        addr[b] = drain_address;
      end
    end

    // in-place correction, the word read in the cycle before
    assign wdata[b] = write_hit[b] ? write_data : rdata[b] ^ solve_mask;
  end

  assign buffer0_ce    = ce[0];
  assign buffer0_we    = we[0];
  assign buffer0_addr  = addr[0];
  assign buffer0_wdata = wdata[0];
  assign buffer1_ce    = ce[1];
  assign buffer1_we    = we[1];
  assign buffer1_addr  = addr[1];
  assign buffer1_wdata = wdata[1];

  assign fill_grant = !(write_enable && write_select == fill_select);
  assign fill_data  = 16'(rdata[fill_select] >> {fill_pair, 4'd0});
  assign drain_data = 64'(rdata[drain_select] >> {drain_beat, 6'd0});

endmodule
