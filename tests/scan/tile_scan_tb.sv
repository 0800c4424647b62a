// Lane tile scan shift

`timescale 1ns/1ps

module tile_scan_tb;

  localparam int CHAINS = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       out_res;

  // Shift at 100 MHz with every functional input unknown
  always #5 clk = ~clk;

  vmul_tile dut (
    .clk(clk),
    .rst_n(1'bx),
    .cg_force(1'bx),
    .in_valid(1'bx),
    .in_ctrl('x),
    .in_a('x),
    .in_b('x),
    .in_c('x),
    .out_res(out_res),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.LEVEL("vmul_tile"), .CHAINS(CHAINS)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
