// Lane tile smoke test

module tile_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vmul_pkg::*;

  localparam int LATENCY = 6;
  localparam int MAX_CYCLES = 40000;

  `include "vmul_tile_dut.svh"

  // Reference state
  int cycle;
  int checks;
  int errors;
  int issued;
  logic expected_valid [MAX_CYCLES];
  logic [LANE_BITS-1:0] expected [MAX_CYCLES];
  logic [SUM_BITS-1:0] entry [ACC_ENTRIES];
  layout_t entry_layout [ACC_ENTRIES];
  logic entry_written [ACC_ENTRIES];
  int mode_count [6];
  int addend_count [4];
  int select_count [3][8];
  logic reset_level;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Extend the low bits of a value
  function automatic logic [SUM_BITS-1:0] ext(logic [SUM_BITS-1:0] value, int width, logic sgn);
    logic [SUM_BITS-1:0] mask;
    mask = (SUM_BITS'(1) << width) - 1;
    value = value & mask;
    if (sgn && value[width-1]) value = value | ~mask;
    return value;
  endfunction

  // Compute the sums of one operation
  function automatic logic [SUM_BITS-1:0] reference_sum(
    tile_ctrl_t ctrl,
    logic [LANE_BITS-1:0] a,
    logic [LANE_BITS-1:0] b,
    logic [LANE_BITS-1:0] c,
    logic [SUM_BITS-1:0] acc
  );
    int width;
    logic [SUM_BITS-1:0] total;
    logic [SUM_BITS-1:0] product;
    logic [SUM_BITS-1:0] addend;
    logic [SUM_BITS-1:0] field;
    logic [SUM_BITS-1:0] mask;
    width = 64 >> ctrl.fmt;
    total = '0;
    if (ctrl.dot && ctrl.fmt == FMT_16) begin
      field = '0;
      for (int j = 0; j < 4; j++) begin
        field = field + ext(a >> (16 * j), 16, ctrl.sgn) * ext(b >> (16 * j), 16, ctrl.sgn);
      end
      case (ctrl.addend)
        ADDEND_C: addend = ext(c, 64, ctrl.sgn);
        ADDEND_ENTRY: addend = acc;
        default: addend = '0;
      endcase
      total = field + addend;
    end else if (ctrl.dot && ctrl.fmt == FMT_8) begin
      mask = (SUM_BITS'(1) << 64) - 1;
      for (int g = 0; g < 2; g++) begin
        field = '0;
        for (int j = 4 * g; j < 4 * g + 4; j++) begin
          field = field + ext(a >> (8 * j), 8, ctrl.sgn) * ext(b >> (8 * j), 8, ctrl.sgn);
        end
        case (ctrl.addend)
          ADDEND_C: addend = ext(c >> (32 * g), 32, ctrl.sgn);
          ADDEND_ENTRY: addend = acc >> (64 * g);
          default: addend = '0;
        endcase
        total = total | (((field + addend) & mask) << (64 * g));
      end
    end else begin
      mask = (width == 64) ? '1 : (SUM_BITS'(1) << (2 * width)) - 1;
      for (int i = 0; i < 64 / width; i++) begin
        product = ext(a >> (i * width), width, ctrl.sgn) * ext(b >> (i * width), width, ctrl.sgn);
        case (ctrl.addend)
          ADDEND_C: begin
            if (ctrl.hi && width != 64) begin
              addend = ext(c >> (i * width), width, 1'b0) << width;
            end else begin
              addend = ext(c >> (i * width), width, ctrl.sgn);
            end
          end
          ADDEND_ENTRY: addend = acc >> (2 * i * width);
          default: addend = '0;
        endcase
        total = total | (((product + addend) & mask) << (2 * i * width));
      end
    end
    return total;
  endfunction

  // Take the low or high half of every element's sum
  function automatic logic [LANE_BITS-1:0] reference_result(logic [SUM_BITS-1:0] total, layout_t layout, logic hi);
    int width;
    logic [LANE_BITS-1:0] part;
    logic [LANE_BITS-1:0] result;
    width = 64 >> layout;
    if (width == 64) return hi ? total[127:64] : total[63:0];
    result = '0;
    for (int i = 0; i < 64 / width; i++) begin
      part = LANE_BITS'(total >> (2 * i * width + (hi ? width : 0)));
      part = part & ((LANE_BITS'(1) << width) - 1);
      result = result | (part << (i * width));
    end
    return result;
  endfunction

  // Draw an operand, biased to extremes
  function automatic logic [LANE_BITS-1:0] draw_operand();
    logic [LANE_BITS-1:0] value;
    case ($urandom_range(0, 9))
      0: value = '0;
      1: value = '1;
      2: value = 64'h8080_8080_8080_8080 << $urandom_range(0, 7);
      3: value = {8{8'h7f}};
      4: value = {$urandom, $urandom} & {8{8'h81}};
      5: value = {32{2'b10}};
      default: value = {$urandom, $urandom};
    endcase
    return value;
  endfunction

  // Draw a legal control word.
  // An entry addend is drawn only where the entry holds the same layout.
  function automatic tile_ctrl_t draw_ctrl(int cycle_now, int mode_choice, int acc_choice);
    tile_ctrl_t ctrl;
    int mode;
    int distance;
    mode = (mode_choice >= 0) ? mode_choice : $urandom_range(0, 5);
    case (mode)
      0: begin ctrl.fmt = FMT_64; ctrl.dot = 1'b0; end
      1: begin ctrl.fmt = FMT_32; ctrl.dot = 1'b0; end
      2: begin ctrl.fmt = FMT_16; ctrl.dot = 1'b0; end
      3: begin ctrl.fmt = FMT_8; ctrl.dot = 1'b0; end
      4: begin ctrl.fmt = FMT_16; ctrl.dot = 1'b1; end
      default: begin ctrl.fmt = FMT_8; ctrl.dot = 1'b1; end
    endcase
    ctrl.sgn = 1'($urandom);
    ctrl.hi = 1'($urandom);
    ctrl.wr = 1'($urandom);
    ctrl.idx = IDX_BITS'($urandom_range(0, ACC_ENTRIES - 1));
    if (acc_choice >= 0) begin
      ctrl.idx = IDX_BITS'(acc_choice);
      ctrl.wr = 1'b1;
    end
    case ($urandom_range(0, 3))
      0: ctrl.addend = addend_t'(2'd2);
      1: ctrl.addend = addend_t'(2'd3);
      default: ctrl.addend = ADDEND_C;
    endcase
    if (entry_written[ctrl.idx] && entry_layout[ctrl.idx] == op_layout(ctrl.fmt, ctrl.dot) && ($urandom_range(0, 1) == 1 || acc_choice >= 0)) begin
      ctrl.addend = ADDEND_ENTRY;
    end
    ctrl.sel_a = 3'($urandom_range(0, 7));
    ctrl.sel_b = 3'($urandom_range(0, 7));
    ctrl.sel_c = 3'($urandom_range(0, 7));
    if (ctrl.sel_a >= 1 && ctrl.sel_a <= 5) begin
      distance = int'(ctrl.sel_a) + 4;
      if (cycle_now < distance || !expected_valid[cycle_now - distance]) ctrl.sel_a = 3'd0;
    end
    if (ctrl.sel_b >= 1 && ctrl.sel_b <= 5) begin
      distance = int'(ctrl.sel_b) + 4;
      if (cycle_now < distance || !expected_valid[cycle_now - distance]) ctrl.sel_b = 3'd6;
    end
    if (ctrl.sel_c >= 1 && ctrl.sel_c <= 5) begin
      distance = int'(ctrl.sel_c) + 4;
      if (cycle_now < distance || !expected_valid[cycle_now - distance]) ctrl.sel_c = 3'd7;
    end
    return ctrl;
  endfunction

  // Apply the bypass select
  function automatic logic [LANE_BITS-1:0] bypassed(logic [2:0] sel, logic [LANE_BITS-1:0] port, int cycle_now);
    if (sel >= 1 && sel <= 5) return expected[cycle_now - 4 - int'(sel)];
    return port;
  endfunction

  // Build a control word
  function automatic tile_ctrl_t make_ctrl(fmt_t fmt, logic sgn, addend_t addend, logic wr, int idx);
    tile_ctrl_t ctrl;
    ctrl = '0;
    ctrl.fmt = fmt;
    ctrl.sgn = sgn;
    ctrl.addend = addend;
    ctrl.wr = wr;
    ctrl.idx = IDX_BITS'(idx);
    return ctrl;
  endfunction

  // Compare the result due now
  task automatic check_due();
    if (cycle >= LATENCY && expected_valid[cycle - LATENCY]) begin
      checks++;
      if (out_res !== expected[cycle - LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("tile smoke: MISMATCH cycle %0d got %h expected %h", cycle - LATENCY, out_res, expected[cycle - LATENCY]);
        end
      end
    end
  endtask

  // Present a known operation
  task automatic present(tile_ctrl_t ctrl, logic [LANE_BITS-1:0] a, logic [LANE_BITS-1:0] b, logic [LANE_BITS-1:0] c);
    logic [LANE_BITS-1:0] op_a;
    logic [LANE_BITS-1:0] op_b;
    logic [LANE_BITS-1:0] op_c;
    logic [SUM_BITS-1:0] total;
    layout_t layout;
    @(negedge clk);
    check_due();
    rst_n = reset_level;
    in_valid = 1'b1;
    in_ctrl = ctrl;
    in_a = a;
    in_b = b;
    in_c = c;
    op_a = bypassed(ctrl.sel_a, a, cycle);
    op_b = bypassed(ctrl.sel_b, b, cycle);
    op_c = bypassed(ctrl.sel_c, c, cycle);
    layout = op_layout(ctrl.fmt, ctrl.dot);
    total = reference_sum(ctrl, op_a, op_b, op_c, entry[ctrl.idx]);
    expected[cycle] = reference_result(total, layout, ctrl.hi);
    expected_valid[cycle] = 1'b1;
    if (ctrl.wr) begin
      entry[ctrl.idx] = total;
      entry_layout[ctrl.idx] = layout;
      entry_written[ctrl.idx] = 1'b1;
    end
    mode_count[ctrl.dot ? 4 + int'(ctrl.fmt == FMT_8) : int'(ctrl.fmt)]++;
    addend_count[ctrl.addend]++;
    select_count[0][ctrl.sel_a]++;
    select_count[1][ctrl.sel_b]++;
    select_count[2][ctrl.sel_c]++;
    issued++;
    cycle++;
  endtask

  // Present a random operation
  task automatic step(int mode_choice, int acc_choice);
    tile_ctrl_t ctrl;
    ctrl = draw_ctrl(cycle, mode_choice, acc_choice);
    present(ctrl, draw_operand(), draw_operand(), draw_operand());
  endtask

  // Present what the tile must not take.
  // Each of these writes entry 0 if it is wrongly taken.
  task automatic noise(logic valid);
    @(negedge clk);
    check_due();
    rst_n = reset_level;
    in_valid = valid;
    in_ctrl = tile_ctrl_t'($urandom);
    in_ctrl.wr = 1'b1;
    in_ctrl.idx = '0;
    in_a = {$urandom, $urandom};
    in_b = {$urandom, $urandom};
    in_c = {$urandom, $urandom};
    expected_valid[cycle] = 1'b0;
    cycle++;
  endtask

  // Run random traffic
  task automatic traffic(int cycles, int idle_one_in);
    repeat (cycles) begin
      if ($urandom_range(1, idle_one_in) == 1) noise(1'b0);
      else step(-1, -1);
    end
  endtask

  // Present operations through a reset.
  // The release cycle gets one too, because the tile's own reset copy is still low there.
  task automatic reset_tile(int cycles);
    reset_level = 1'b0;
    repeat (cycles) noise(1'b1);
    reset_level = 1'b1;
    noise(1'b1);
  endtask

  task automatic report(string phase);
    $display("tile smoke: %s at cycle %0d, %0d issued, %0d checked, %0d errors", phase, cycle, issued, checks, errors);
  endtask

  initial begin
    int seed;
    logic [LANE_BITS-1:0] keep_a;
    logic [LANE_BITS-1:0] keep_b;
    logic [LANE_BITS-1:0] keep_c;
    logic [SUM_BITS-1:0] kept_entry;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tile smoke: seed %0d, %0d entries", seed, ACC_ENTRIES);
    cycle = 0;
    checks = 0;
    errors = 0;
    issued = 0;
    reset_level = 1'b0;
    rst_n = 1'b0;
    cg_force = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_ctrl = '0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    for (int k = 0; k < MAX_CYCLES; k++) expected_valid[k] = 1'b0;
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      entry[e] = '0;
      entry_layout[e] = LAYOUT_L128;
      entry_written[e] = 1'b0;
    end

    // Leave reset and issue at once
    reset_tile(4);
    report("reset");
    traffic(6000, 5);
    report("random");

    // Run accumulate chains in every mode
    for (int mode = 0; mode < 6; mode++) begin
      for (int e = 0; e < ACC_ENTRIES; e++) begin
        repeat (41) step(mode, e);
      end
    end
    report("chains");

    // Hold every clock gate open
    cg_force = 1'b1;
    traffic(1500, 3);
    cg_force = 1'b0;
    report("forced gates");

    // Keep entry 0 through a reset
    repeat (LATENCY + 2) noise(1'b0);
    keep_a = draw_operand();
    keep_b = draw_operand();
    keep_c = draw_operand();
    present(make_ctrl(FMT_64, 1'b1, ADDEND_C, 1'b1, 0), keep_a, keep_b, keep_c);
    kept_entry = entry[0];
    repeat (LATENCY + 2) noise(1'b0);
    reset_tile(3);
    for (int e = 1; e < ACC_ENTRIES; e++) entry_written[e] = 1'b0;
    entry[0] = kept_entry;
    present(make_ctrl(FMT_64, 1'b1, ADDEND_ENTRY, 1'b1, 0), keep_b, keep_a, keep_c);
    report("quiet reset");

    // Reset in mid-traffic.
    // Results and writes in flight are lost.
    traffic(200, 4);
    for (int k = cycle - LATENCY; k < cycle; k++) expected_valid[k] = 1'b0;
    reset_tile(2);
    for (int e = 0; e < ACC_ENTRIES; e++) entry_written[e] = 1'b0;
    traffic(1500, 4);
    report("busy reset");

    // Accumulate alternating Booth digits
    present(make_ctrl(FMT_64, 1'b1, ADDEND_C, 1'b1, 1), {32{2'b10}}, {32{2'b01}}, '1);
    for (int n = 0; n < 200; n++) begin
      present(make_ctrl(FMT_64, 1'b1, ADDEND_ENTRY, 1'b1, 1), {32{2'b10}} ^ {64{n[0]}}, {32{2'b01}} ^ {64{n[0]}}, '1);
    end
    report("alternating");

    repeat (LATENCY + 1) noise(1'b0);
    report("drain");

    // Require every mode, addend and select
    for (int m = 0; m < 6; m++) begin
      if (mode_count[m] == 0) errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (addend_count[k] == 0) errors++;
    end
    for (int o = 0; o < 3; o++) begin
      for (int s = 0; s < 8; s++) begin
        if (select_count[o][s] == 0) errors++;
      end
    end
    $display("tile smoke: modes %0d %0d %0d %0d %0d %0d, addends %0d %0d %0d %0d", mode_count[0], mode_count[1], mode_count[2], mode_count[3], mode_count[4], mode_count[5], addend_count[0], addend_count[1], addend_count[2], addend_count[3]);
    $display("tile smoke: B selects %0d %0d %0d %0d %0d %0d %0d %0d", select_count[1][0], select_count[1][1], select_count[1][2], select_count[1][3], select_count[1][4], select_count[1][5], select_count[1][6], select_count[1][7]);
    if (errors != 0 || checks < 8000) begin
      $fatal(1, "tile smoke: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("tile smoke: PASS, %0d checks", checks);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(MAX_CYCLES * 1.0 - 10);
    $fatal(1, "tile smoke: FAIL, watchdog expired");
  end

endmodule
