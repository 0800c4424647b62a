// Lane tile reset check

`timescale 1ns/1ps

module tile_xcheck_tb;

  localparam int RESET_STAGES = 1;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] out_res;
  logic [3:0]  scan_out;
  int          checked;
  int          unknown;
  string       first_unknown[$];
  bit          reported[string];
  string       hold_off;
  string       phase;

  always #0.4715 clk = ~clk;

  // Leave every operand and control field unknown, since in_valid is low
  vmul_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .cg_force(1'b0),
    .in_valid(1'b0),
    .in_ctrl('x),
    .in_a('x),
    .in_b('x),
    .in_c('x),
    .out_res(out_res),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  function automatic void check(string name, logic [511:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown.size() < 8 && !reported.exists(name)) begin
        reported[name] = 1'b1;
        first_unknown.push_back({name, ", first in ", phase});
      end
    end
  endfunction

  task automatic check_all();
    check("scan_out", scan_out);
`ifdef PROBES
    `include "probes.svh"
`endif
  endtask

  initial begin
    if (!$value$plusargs("hold_off=%s", hold_off)) hold_off = "";

    // Start from unknown state and apply rst_n for its stage
    rst_n = hold_off == "rst_n" ? 1'b1 : 1'b0;
    if (hold_off == "rst_n") $display("xcheck: vmul_tile, rst_n held off");
    else $display("xcheck: vmul_tile, rst_n low for %0d cycle", RESET_STAGES);
    repeat (RESET_STAGES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (RESET_STAGES) @(posedge clk);

    // Check in both clock phases, idle
    $display("xcheck: vmul_tile, reset released, checking %0d cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2 phase = $sformatf("cycle %0d high", cycle);
      check_all();
      @(negedge clk);
      #0.2 phase = $sformatf("cycle %0d low", cycle);
      check_all();
    end

    foreach (first_unknown[i]) $display("xcheck: vmul_tile, unknown: %s", first_unknown[i]);
    $display("xcheck: vmul_tile, %0d samples, %0d unknown", checked, unknown);
    if (unknown == 0) begin
      $display("xcheck: vmul_tile PASS");
      $finish;
    end
    $display("xcheck: vmul_tile FAIL");
    $fatal(1);
  end

endmodule
