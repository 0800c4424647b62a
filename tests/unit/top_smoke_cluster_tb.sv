// Cluster smoke test

`timescale 1ns/1ps

module top_smoke_cluster_tb;

  import vmul_pkg::*;
  import vmul_ref_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam int LATENCY = 9;
  localparam int RANDOM_CYCLES = 400;

  `include "vmul_top_dut.svh"

  always #(CLK_HALF * 1ns) clk = ~clk;
  always #(PCLK_HALF * 1ns) pclk = ~pclk;

  // Reference state, in issue order
  typedef struct {
    logic       valid;
    logic [4:0] vd;
    logic       red;
    logic [63:0] results [LANES];
  } producer_t;

  typedef struct {
    logic        valid;
    logic [4:0]  tag;
    logic        err;
    logic [BUS_BITS-1:0] data;
  } writeback_t;

  producer_t    history [1:HISTORY];
  logic         table_valid [ACC_ENTRIES];
  layout_t      table_layout [ACC_ENTRIES];
  logic [127:0] entries [LANES][ACC_ENTRIES];
  writeback_t   expected [int];
  int unsigned  rst_history;
  int unsigned  cycle;
  int unsigned  accepted;
  int unsigned  errors;
  int unsigned  writebacks;
  int unsigned  failures;
  int unsigned  bypasses;
  int unsigned  hazards;
  int unsigned  reductions;
  int unsigned  counted;

  function automatic logic word_illegal(op_t op);
    return op.reserved | (op.dot & (op.fmt == FMT_64 | op.fmt == FMT_32))
         | ((op.acc | op.wr) & (op.idx >= IDX_BITS'(ACC_ENTRIES)));
  endfunction

  function automatic int unsigned result_width(op_t op);
    if (op.dot)
      return (op.fmt == FMT_16) ? 64 : 32;
    return 64 >> op.fmt;
  endfunction

  // Run one accepted operation through the reference
  function automatic writeback_t issue(op_t op, logic [2:0] fwd_en, logic [BUS_BITS-1:0] a_bus,
                                       logic [BUS_BITS-1:0] b_bus, logic [BUS_BITS-1:0] c_bus,
                                       output producer_t producer);
    writeback_t  wb;
    tile_ctrl_t  ctrl;
    logic [4:0]  registers [3];
    logic [63:0] operand [3][LANES];
    logic [63:0] results [LANES];
    logic        hazard;
    logic        layout_error;
    lane_out_t   out;
    int unsigned width;
    logic [63:0] total;

    wb.valid = 1'b1;
    wb.tag = op.vd;
    producer.valid = 1'b1;
    producer.vd = op.vd;
    producer.red = 1'b0;
    for (int k = 0; k < LANES; k++)
      producer.results[k] = '0;
    if (word_illegal(op)) begin
      wb.err = 1'b1;
      wb.data = '0;
      return wb;
    end

    // Route the sources
    registers[0] = op.vs_a;
    registers[1] = op.vs_b;
    registers[2] = op.vs_c;
    hazard = 1'b0;
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < LANES; k++) begin
        if (s == 0) operand[s][k] = a_bus[k*64 +: 64];
        if (s == 1) operand[s][k] = b_bus[k*64 +: 64];
        if (s == 2) operand[s][k] = c_bus[k*64 +: 64];
      end
      if (!fwd_en[s] || (s == 2 && op.acc))
        continue;
      for (int d = 1; d <= HISTORY; d++) begin
        if (history[d].valid && history[d].vd == registers[s]) begin
          if (d < BYPASS_FIRST || history[d].red) begin
            hazard = 1'b1;
            hazards++;
          end else begin
            for (int k = 0; k < LANES; k++)
              operand[s][k] = history[d].results[k];
            bypasses++;
          end
          break;
        end
      end
    end

    // Pick the addend
    ctrl = op_tile_ctrl(op, ADDEND_C);
    layout_error = 1'b0;
    if (!op.acc)
      ctrl.addend = ADDEND_C;
    else if (!table_valid[op.idx])
      ctrl.addend = ADDEND_ZERO;
    else if (table_layout[op.idx] != op_layout(op.fmt, op.dot)) begin
      ctrl.addend = ADDEND_ZERO;
      layout_error = 1'b1;
    end else
      ctrl.addend = ADDEND_ENTRY;

    // Compute every lane
    for (int k = 0; k < LANES; k++) begin
      out = lane_compute(ctrl, operand[0][k], operand[1][k], operand[2][k],
                         op.acc || op.wr ? entries[k][op.idx] : '0);
      results[k] = out.result;
      if (op.wr)
        entries[k][op.idx] = out.entry;
    end
    if (op.wr) begin
      table_valid[op.idx] = 1'b1;
      table_layout[op.idx] = op_layout(op.fmt, op.dot);
    end

    // Reduce across lanes
    wb.data = '0;
    for (int k = 0; k < LANES; k++)
      wb.data[k*64 +: 64] = results[k];
    if (op.red) begin
      reductions++;
      width = result_width(op);
      wb.data = '0;
      for (int e = 0; e < 64 / width; e++) begin
        total = '0;
        for (int k = 0; k < LANES; k++)
          total = total + (results[k] >> (e * width));
        total = total & ((64'd1 << width) - 64'd1);
        wb.data[63:0] = wb.data[63:0] | (total << (e * width));
      end
    end
    wb.err = hazard | layout_error;
    producer.red = op.red;
    producer.results = results;
    return wb;
  endfunction

  // Clear the reference on a core reset
  function automatic void reset_reference();
    for (int d = 1; d <= HISTORY; d++)
      history[d].valid = 1'b0;
    for (int e = 0; e < ACC_ENTRIES; e++)
      table_valid[e] = 1'b0;
    expected.delete();
  endfunction

  // Step the reference by one cycle with the inputs now on the ports
  function automatic void step_reference();
    producer_t producer;
    writeback_t wb;
    producer.valid = 1'b0;
    if (iss_valid && rst_n && rst_history[2:0] == 3'b111) begin
      wb = issue(op_t'(iss_op), iss_fwd_en, opnd_a, opnd_b, opnd_c, producer);
      expected[cycle + LATENCY] = wb;
      accepted++;
      counted++;
      errors += wb.err;
    end
    for (int d = HISTORY; d > 1; d--)
      history[d] = history[d-1];
    history[1] = producer;
    if (!rst_history[2]) begin
      reset_reference();
      counted = 0;
    end
    rst_history = {rst_history[1:0], rst_n};
  endfunction

  // Compare the writeback bus with the reference
  task automatic check_outputs();
    writeback_t want;
    want = '{valid: 1'b0, tag: '0, err: 1'b0, data: '0};
    if (expected.exists(cycle)) begin
      want = expected[cycle];
      expected.delete(cycle);
    end
    // Judge nothing before the first reset has reached the writeback registers
    if (cycle <= RESET_STAGES)
      return;
    if (wb_valid !== want.valid || wb_tag !== want.tag || wb_err !== want.err || wb_data !== want.data) begin
      failures++;
      if (failures <= 10)
        $display("top_smoke_cluster: cycle %0d got valid %b tag %0d err %b data %h, want %b %0d %b %h",
                 cycle, wb_valid, wb_tag, wb_err, wb_data, want.valid, want.tag, want.err, want.data);
    end
    writebacks += want.valid;
  endtask

  // Build an operation word
  function automatic logic [31:0] word(int fmt, int dot, int sgn, int hi, int acc, int wr, int idx,
                                       int red, int vd, int vs_a, int vs_b, int vs_c);
    op_t op;
    op = '0;
    op.fmt = fmt_t'(fmt);
    op.dot = dot[0];
    op.sgn = sgn[0];
    op.hi = hi[0];
    op.acc = acc[0];
    op.wr = wr[0];
    op.idx = idx[2:0];
    op.red = red[0];
    op.vd = vd[4:0];
    op.vs_a = vs_a[4:0];
    op.vs_b = vs_b[4:0];
    op.vs_c = vs_c[4:0];
    return op;
  endfunction

  function automatic logic [BUS_BITS-1:0] random_bus();
    logic [BUS_BITS-1:0] bus;
    for (int i = 0; i < BUS_BITS / 32; i++)
      bus[i*32 +: 32] = $urandom;
    return bus;
  endfunction

  function automatic logic [31:0] random_word();
    int fmt;
    int dot;
    fmt = $urandom_range(0, 3);
    dot = (fmt >= 2) ? $urandom_range(0, 1) : 0;
    if ($urandom_range(0, 19) == 0)
      dot = 1;
    return word(fmt, dot, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 2) == 0,
                $urandom_range(0, 2) == 0, $urandom_range(0, 4), $urandom_range(0, 5) == 0,
                $urandom_range(0, 5), $urandom_range(0, 5), $urandom_range(0, 5), $urandom_range(0, 5))
         | ($urandom_range(0, 39) == 0 ? 32'h8000_0000 : 32'h0);
  endfunction

  // Drive one cycle and check the one before it
  task automatic cycle_step(logic valid, logic [31:0] op, logic [2:0] fwd_en, logic reset_low);
    @(negedge clk);
    check_outputs();
    iss_valid = valid;
    iss_op = op;
    iss_fwd_en = fwd_en;
    opnd_a = random_bus();
    opnd_b = random_bus();
    opnd_c = random_bus();
    rst_n = ~reset_low;
    step_reference();
    cycle++;
  endtask

  // APB read, driven and sampled on the falling edge
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(negedge pclk);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Read OP_COUNT on request, while the clk side keeps stepping
  logic        read_start = 1'b0;
  logic        read_done = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    wait (read_start);
    apb_read(ADDR_OP_COUNT, read_data, read_error);
    read_done = 1'b1;
  end

  initial begin
    logic [31:0] data;
    logic        error;
    rst_history = 0;
    cycle = 0;
    reset_reference();

    // Reset both domains
    $display("top_smoke_cluster: reset");
    repeat (8) cycle_step(1'b0, '0, 3'b111, 1'b1);
    presetn = 1'b1;

    // Issue in the first accepted cycle after reset
    $display("top_smoke_cluster: directed operations");
    cycle_step(1'b1, word(0, 0, 1, 0, 0, 1, 0, 0, 1, 2, 3, 4), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 0, 1, 1, 0, 0, 0, 0, 2, 3, 4, 5), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 0, 1, 0, 1, 1, 0, 0, 3, 5, 6, 7), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 0, 1, 0, 1, 1, 0, 0, 4, 5, 6, 7), 3'b111, 1'b0);
    cycle_step(1'b1, word(1, 0, 1, 0, 1, 1, 0, 0, 5, 5, 6, 7), 3'b111, 1'b0);
    cycle_step(1'b1, word(3, 1, 0, 1, 0, 0, 0, 1, 6, 8, 9, 10), 3'b111, 1'b0);
    cycle_step(1'b1, word(2, 0, 0, 0, 0, 0, 0, 0, 7, 1, 11, 12), 3'b111, 1'b0);
    cycle_step(1'b0, '0, 3'b111, 1'b0);
    cycle_step(1'b1, word(3, 0, 1, 0, 0, 0, 0, 1, 8, 13, 2, 14), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 1, 0, 0, 0, 0, 0, 0, 9, 13, 2, 14), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 0, 0, 0, 0, 0, 0, 0, 10, 6, 6, 6), 3'b111, 1'b0);
    cycle_step(1'b1, word(0, 0, 0, 0, 0, 0, 0, 0, 11, 9, 9, 9), 3'b011, 1'b0);
    repeat (12) cycle_step(1'b0, '0, 3'b111, 1'b0);

    // Random traffic with a short core reset in the middle
    $display("top_smoke_cluster: random traffic");
    for (int i = 0; i < RANDOM_CYCLES; i++)
      cycle_step($urandom_range(0, 3) != 0, random_word(), 3'($urandom), i == RANDOM_CYCLES / 2);
    repeat (12) cycle_step(1'b0, '0, 3'b111, 1'b0);

    // Read the operation count
    $display("top_smoke_cluster: registers");
    read_start = 1'b1;
    while (!read_done)
      cycle_step(1'b0, '0, 3'b111, 1'b0);
    data = read_data;
    error = read_error;
    $display("top_smoke_cluster: %0d operations, %0d written back, %0d bypasses, %0d hazards, %0d reductions",
             accepted, writebacks, bypasses, hazards, reductions);
    if (error) begin
      failures++;
      $display("top_smoke_cluster: OP_COUNT read failed");
    end else begin
      $display("top_smoke_cluster: OP_COUNT reads %0d, %0d accepted since the last reset", data, counted);
      if (data != counted)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "top_smoke_cluster: FAIL, %0d mismatches", failures);
    $display("top_smoke_cluster: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200us);
    $fatal(1, "top_smoke_cluster: FAIL, watchdog");
  end

endmodule
