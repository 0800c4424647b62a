// Cluster reset check

`timescale 1ns/1ps

module top_xcheck_tb;

  localparam int CORE_RESET_STAGES = 3;
  localparam int APB_RESET_STAGES = 1;
  localparam int CHECK_CYCLES = 128;
  localparam int CROSSING_CYCLES = 6;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         wb_valid;
  logic [4:0]   wb_tag;
  logic         wb_err;
  logic [511:0] wb_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [36:0]  scan_out;
  int           checked;
  int           unknown;
  int           scan_unknown;
  string        first_unknown[$];
  bit           reported[string];
  string        hold_off;
  bit           hold_rst_n;
  string        phase;

  // Run pclk apart from clk, as the two are asynchronous
  always #0.4715 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Leave every field unknown that a valid or select qualifies
  vmul_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .iss_valid(1'b0),
    .iss_op('x),
    .iss_fwd_en(3'b111),
    .opnd_a('x),
    .opnd_b('x),
    .opnd_c('x),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_err(wb_err),
    .wb_data(wb_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_paddr('x),
    .apb_pwdata('x),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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
    check("wb_valid", wb_valid);
    check("wb_tag", wb_tag);
    check("wb_err", wb_err);
    check("wb_data", wb_data);
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
    check("apb_prdata", apb_prdata);
    scan_unknown += $isunknown(scan_out);
`ifdef PROBES
    `include "probes.svh"
`endif
  endtask

  initial begin
    if (!$value$plusargs("hold_off=%s", hold_off)) hold_off = "";
    rst_n = hold_off == "rst_n" ? 1'b1 : 1'b0;
    presetn = hold_off == "presetn" ? 1'b1 : 1'b0;
    if (hold_off != "") $display("xcheck: vmul_top, %s held off", hold_off);
    hold_rst_n = $test$plusargs("hold_rst_n");

    // Apply each reset for its stages, from unknown state
    // With +hold_rst_n the core reset lasts until the first request from
    // pclk has crossed. The request is low from the first pclk edge under
    // presetn and reaches ack after the two synchronizer flops and ack
    // itself, so rst_n is held twice those three clk edges past presetn.
    fork
      begin
        if (hold_rst_n) begin
          $display("xcheck: vmul_top, rst_n low until %0d clk cycles after presetn", CROSSING_CYCLES);
          wait (presetn === 1'b1);
          repeat (CROSSING_CYCLES) @(posedge clk);
        end else begin
          if (hold_off != "rst_n") $display("xcheck: vmul_top, rst_n low for %0d cycles", CORE_RESET_STAGES);
          repeat (CORE_RESET_STAGES) @(posedge clk);
        end
        #0.2 rst_n = 1'b1;
        repeat (CORE_RESET_STAGES) @(posedge clk);
      end
      begin
        if (hold_off != "presetn") $display("xcheck: vmul_top, presetn low for %0d pclk cycle", APB_RESET_STAGES);
        repeat (APB_RESET_STAGES) @(posedge pclk);
        #1 presetn = 1'b1;
        repeat (APB_RESET_STAGES) @(posedge pclk);
      end
    join

    // Check in both clk phases, idle
    $display("xcheck: vmul_top, resets released, checking %0d clk cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2 phase = $sformatf("cycle %0d high", cycle);
      check_all();
      @(negedge clk);
      #0.2 phase = $sformatf("cycle %0d low", cycle);
      check_all();
      if (cycle > 0 && cycle % 32 == 0) $display("xcheck: vmul_top, cycle %0d, %0d unknown so far", cycle, unknown);
    end

    foreach (first_unknown[i]) $display("xcheck: vmul_top, unknown: %s", first_unknown[i]);
    $display("xcheck: vmul_top, %0d samples, %0d unknown", checked, unknown);
    $display("xcheck: vmul_top, scan_out unknown in %0d of %0d samples, not judged", scan_unknown, 2 * CHECK_CYCLES);
    if (unknown == 0) begin
      $display("xcheck: vmul_top PASS");
      $finish;
    end
    $display("xcheck: vmul_top FAIL");
    $fatal(1);
  end

endmodule
