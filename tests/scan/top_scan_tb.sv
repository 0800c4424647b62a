// Cluster scan shift

`timescale 1ns/1ps

module top_scan_tb;

  localparam int CHAINS = 37;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              wb_valid;
  logic [4:0]        wb_tag;
  logic              wb_err;
  logic [511:0]      wb_data;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  // Pulse both clocks together at 100 MHz with every functional input unknown
  always #5 clk = ~clk;

  vmul_top dut (
    .clk(clk),
    .rst_n(1'bx),
    .pclk(clk),
    .presetn(1'bx),
    .iss_valid(1'bx),
    .iss_op('x),
    .iss_fwd_en('x),
    .opnd_a('x),
    .opnd_b('x),
    .opnd_c('x),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_err(wb_err),
    .wb_data(wb_data),
    .apb_psel(1'bx),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_paddr('x),
    .apb_pwdata('x),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.LEVEL("vmul_top"), .CHAINS(CHAINS)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
