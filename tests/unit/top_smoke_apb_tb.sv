// Register block smoke test

`timescale 1ns/1ps

module top_smoke_apb_tb;

  import vmul_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam int WAIT_LIMIT = 32;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(ACC_ENTRIES)};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  `include "vmul_apb_ports.svh"
  logic        op_event = 1'b0;
  logic        err_event = 1'b0;
  logic        hazard_event = 1'b0;
  logic        layout_event = 1'b0;
  logic        illegal_event = 1'b0;

  logic [LANES-1:0] tile_reset_n;
  logic        core_reset_n;
  logic        issue_ready;
  logic        request;
  logic        request_access;
  logic        request_write;
  logic [2:0]  request_word;
  logic [2:0]  request_clear;
  logic        ctrl_cg_force;
  logic        ack;
  logic [31:0] return_data;
  logic        return_flag;
  logic        cg_force;

  int unsigned failures;
  int unsigned checks;
  int unsigned waits;

  always #(CLK_HALF * 1ns) clk = ~clk;
  always #(PCLK_HALF * 1ns) pclk = ~pclk;

  vmul_reset u_reset (.*);
  vmul_apb_regs u_apb_regs (.*);
  vmul_status_sync u_status_sync (.reset_n(core_reset_n), .*);

  // Hold the answer fields to zero between answers
  always @(negedge pclk) begin
    if (presetn && !apb_pready && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      failures++;
      $display("top_smoke_apb: answer fields not zero without pready at %0t", $time);
    end
  end

  task automatic expect_value(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("top_smoke_apb: %s got %h, want %h", what, got, want);
    end
  endtask

  // One APB transfer, counting wait states
  // The bench drives and samples on the falling edge, clear of the DUT's.
  task automatic transfer(logic write, logic [11:0] address, logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > 200)
        $fatal(1, "top_smoke_apb: FAIL, transfer to %h never completes", address);
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_check(string what, logic [11:0] address, logic [31:0] want, logic want_error,
                            int max_waits);
    logic [31:0] data;
    logic        error;
    transfer(1'b0, address, '0, data, error);
    expect_value({what, " data"}, data, want);
    expect_value({what, " error"}, 32'(error), 32'(want_error));
    checks++;
    if (waits > max_waits) begin
      failures++;
      $display("top_smoke_apb: %s took %0d wait states", what, waits);
    end
  endtask

  task automatic write_check(string what, logic [11:0] address, logic [31:0] wdata, logic want_error);
    logic [31:0] data;
    logic        error;
    transfer(1'b1, address, wdata, data, error);
    expect_value({what, " error"}, 32'(error), 32'(want_error));
  endtask

  task automatic pulse(ref logic event_line, input int count);
    repeat (count) begin
      @(negedge clk);
      event_line = 1'b1;
      @(negedge clk);
      event_line = 1'b0;
    end
  endtask

  initial begin
    int          edges;
    logic [31:0] data;
    logic        error;
    $display("top_smoke_apb: reset both domains");
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    @(posedge pclk);
    presetn = 1'b1;

    // Answer at once
    $display("top_smoke_apb: immediate registers");
    read_check("ID", ADDR_ID, ID_VALUE, 1'b0, 0);
    read_check("unmapped read", 12'h020, '0, 1'b1, 0);
    write_check("unmapped write", 12'hFFC, 32'hFFFF_FFFF, 1'b1);
    write_check("OP_COUNT write", ADDR_OP_COUNT, 32'h1234, 1'b0);
    write_check("ID write", ADDR_ID, 32'h0, 1'b0);
    read_check("ID after write", ADDR_ID, ID_VALUE, 1'b0, 0);

    // Copy the override into the core domain
    $display("top_smoke_apb: clock-gate override");
    write_check("CTRL write", ADDR_CTRL, 32'h1, 1'b0);
    edges = 0;
    while (!cg_force && edges < 10) begin
      @(posedge clk);
      edges++;
    end
    expect_value("CTRL to cg_force edges within 4", 32'(edges <= 4 && cg_force), 32'h1);
    read_check("CTRL", ADDR_CTRL, 32'h1, 1'b0, 0);

    // Count and flag events
    $display("top_smoke_apb: counters and sticky flags");
    pulse(op_event, 5);
    pulse(err_event, 2);
    pulse(hazard_event, 1);
    read_check("OP_COUNT", ADDR_OP_COUNT, 32'd5, 1'b0, WAIT_LIMIT - 1);
    $display("top_smoke_apb: a core read took %0d wait states", waits);
    read_check("ERR_COUNT", ADDR_ERR_COUNT, 32'd2, 1'b0, WAIT_LIMIT - 1);
    read_check("STATUS", ADDR_STATUS, 32'h1, 1'b0, WAIT_LIMIT - 1);
    pulse(illegal_event, 1);
    write_check("STATUS clear hazard", ADDR_STATUS, 32'h1, 1'b0);
    read_check("STATUS after clear", ADDR_STATUS, 32'h4, 1'b0, WAIT_LIMIT - 1);

    // Set a flag on the very edge that clears it
    fork
      write_check("STATUS clear under set", ADDR_STATUS, 32'h2, 1'b0);
      begin
        wait (u_status_sync.take_access && u_status_sync.request_write);
        layout_event = 1'b1;
        @(posedge clk);
        @(negedge clk);
        layout_event = 1'b0;
      end
    join
    read_check("STATUS set wins", ADDR_STATUS, 32'h6, 1'b0, WAIT_LIMIT - 1);

    // Answer during a long core reset
    $display("top_smoke_apb: core in reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    read_check("STATUS in reset", ADDR_STATUS, 32'h100, 1'b0, 0);
    read_check("OP_COUNT in reset", ADDR_OP_COUNT, '0, 1'b1, 0);
    write_check("STATUS write in reset", ADDR_STATUS, 32'h7, 1'b1);
    expect_value("cg_force off in reset", 32'(cg_force), 32'h0);
    @(negedge clk);
    rst_n = 1'b1;
    transfer(1'b0, ADDR_STATUS, '0, data, error);
    checks++;
    if (error || (data !== 32'h0 && data !== 32'h100)) begin
      failures++;
      $display("top_smoke_apb: STATUS as reset ends got %h error %b", data, error);
    end
    repeat (4) @(posedge pclk);
    read_check("STATUS after reset", ADDR_STATUS, 32'h0, 1'b0, WAIT_LIMIT - 1);
    read_check("OP_COUNT after reset", ADDR_OP_COUNT, '0, 1'b0, WAIT_LIMIT - 1);
    expect_value("cg_force copied again", 32'(cg_force), 32'h1);

    // Short resets while a read waits
    for (int length = 1; length <= 4; length += 3) begin
      $display("top_smoke_apb: %0d-cycle core reset during a read", length);
      pulse(op_event, 3);
      fork
        read_check("OP_COUNT across reset", ADDR_OP_COUNT, '0, 1'b1, WAIT_LIMIT - 1);
        begin
          wait (u_apb_regs.state == u_apb_regs.HS_SETTLE);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      read_check("OP_COUNT after short reset", ADDR_OP_COUNT, '0, 1'b0, WAIT_LIMIT - 1);
    end

    // Reset the APB domain
    $display("top_smoke_apb: APB reset");
    @(posedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    presetn = 1'b1;
    read_check("CTRL after presetn", ADDR_CTRL, 32'h0, 1'b0, 0);
    repeat (6) @(posedge clk);
    expect_value("cg_force after presetn", 32'(cg_force), 32'h0);
    pulse(op_event, 2);
    read_check("OP_COUNT kept over presetn", ADDR_OP_COUNT, 32'd2, 1'b0, WAIT_LIMIT - 1);

    $display("top_smoke_apb: %0d checks, %0d failed", checks, failures);
    if (failures != 0)
      $fatal(1, "top_smoke_apb: FAIL");
    $display("top_smoke_apb: PASS");
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "top_smoke_apb: FAIL, watchdog");
  end

endmodule
