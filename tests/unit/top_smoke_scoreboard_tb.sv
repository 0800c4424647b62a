// Scoreboard smoke test

`timescale 1ns/1ps

module top_smoke_scoreboard_tb;

  import vmul_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam int RANDOM_CYCLES = 2000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic                cg_force = 1'b0;
  `include "vmul_issue_ports.svh"

  logic [LANES-1:0]    tile_reset_n;
  logic                core_reset_n;
  logic                issue_ready;
  logic                stage_valid;
  logic [LANES-1:0] lane_valid;
  op_t                 stage_op;
  logic                stage_illegal;
  logic [BUS_BITS-1:0] stage_a;
  logic [BUS_BITS-1:0] stage_b;
  logic [BUS_BITS-1:0] stage_c;
  tile_ctrl_t          tile_ctrl;
  logic                op_event;
  logic                err_event;
  logic                hazard_event;
  logic                layout_event;
  logic                illegal_event;
  logic                reduce_valid;
  logic                reduce_red;
  layout_t             reduce_layout;
  logic                result_valid;
  logic [4:0]          result_tag;
  logic                result_err;
  logic                result_red;
  layout_t             result_layout;

  always #(CLK_HALF * 1ns) clk = ~clk;

  vmul_reset u_reset (.*);
  vmul_stage u_stage (.iss_op(op_t'(iss_op)), .*);
  vmul_scoreboard u_scoreboard (.reset_n(core_reset_n), .iss_op(op_t'(iss_op)), .*);

  // Expected outcome of one issue
  typedef struct {
    logic       valid;
    tile_ctrl_t ctrl;
    logic       err;
    logic       hazard;
    logic       layout;
    logic       illegal;
    logic [4:0] vd;
  } outcome_t;

  logic       history_valid [1:HISTORY];
  logic [4:0] history_vd [1:HISTORY];
  logic       history_red [1:HISTORY];
  logic       table_valid [ACC_ENTRIES];
  layout_t    table_layout [ACC_ENTRIES];
  outcome_t   pending [int];
  int unsigned cycle;
  int unsigned failures;
  int unsigned checked;
  int unsigned selects [6];
  int unsigned hazards;
  int unsigned layouts;
  int unsigned illegals;

  function automatic logic word_illegal(op_t op);
    return op.reserved | (op.dot & (op.fmt == FMT_64 | op.fmt == FMT_32))
         | ((op.acc | op.wr) & (op.idx >= IDX_BITS'(ACC_ENTRIES)));
  endfunction

  // Decide what the scoreboard must do with an accepted word
  function automatic outcome_t decide(op_t op, logic [2:0] fwd_en);
    outcome_t   out;
    logic [4:0] registers [3];
    logic [2:0] select [3];
    layout_t    layout;
    out.valid = 1'b1;
    out.vd = op.vd;
    out.ctrl = '0;
    out.ctrl.addend = ADDEND_ZERO;
    out.hazard = 1'b0;
    out.layout = 1'b0;
    out.illegal = word_illegal(op);
    out.err = out.illegal;
    if (out.illegal)
      return out;
    registers[0] = op.vs_a;
    registers[1] = op.vs_b;
    registers[2] = op.vs_c;
    for (int s = 0; s < 3; s++) begin
      select[s] = SEL_PORT;
      if (!fwd_en[s] || (s == 2 && op.acc))
        continue;
      for (int d = 1; d <= HISTORY; d++) begin
        if (history_valid[d] && history_vd[d] == registers[s]) begin
          if (d < BYPASS_FIRST || history_red[d])
            out.hazard = 1'b1;
          else
            select[s] = 3'(d - BYPASS_FIRST + 1);
          break;
        end
      end
    end
    layout = op_layout(op.fmt, op.dot);
    if (!op.acc)
      out.ctrl.addend = ADDEND_C;
    else if (table_valid[op.idx] && table_layout[op.idx] == layout)
      out.ctrl.addend = ADDEND_ENTRY;
    else
      out.layout = table_valid[op.idx];
    if (op.wr) begin
      table_valid[op.idx] = 1'b1;
      table_layout[op.idx] = layout;
    end
    out.ctrl.fmt = op.fmt;
    out.ctrl.dot = op.dot;
    out.ctrl.sgn = op.sgn;
    out.ctrl.hi = op.hi;
    out.ctrl.wr = op.wr;
    out.ctrl.idx = op.idx;
    out.ctrl.sel_a = select[0];
    out.ctrl.sel_b = select[1];
    out.ctrl.sel_c = select[2];
    out.err = out.hazard | out.layout;
    return out;
  endfunction

  // Compare cycle 1 and cycle 8 of earlier issues
  task automatic check_cycle();
    outcome_t want;
    int       late;
    if (pending.exists(cycle)) begin
      want = pending[cycle];
      checked++;
      if (!stage_valid || tile_ctrl !== want.ctrl || err_event !== want.err || hazard_event !== want.hazard
          || layout_event !== want.layout || illegal_event !== want.illegal) begin
        failures++;
        if (failures <= 10)
          $display("top_smoke_scoreboard: cycle %0d ctrl %h err %b hazard %b layout %b illegal %b, want %h %b %b %b %b",
                   cycle, tile_ctrl, err_event, hazard_event, layout_event, illegal_event,
                   want.ctrl, want.err, want.hazard, want.layout, want.illegal);
      end
      if (want.illegal && stage_b !== '0) begin
        failures++;
        $display("top_smoke_scoreboard: cycle %0d B not zeroed for an illegal word", cycle);
      end
      if (!want.illegal && stage_b !== '1) begin
        failures++;
        $display("top_smoke_scoreboard: cycle %0d B zeroed for a legal word", cycle);
      end
      selects[want.ctrl.sel_a]++;
      hazards += want.hazard;
      layouts += want.layout;
      illegals += want.illegal;
    end else if (stage_valid || op_event) begin
      failures++;
      $display("top_smoke_scoreboard: cycle %0d operation in STG with none issued", cycle);
    end
    late = cycle - 7;
    if (pending.exists(late)) begin
      want = pending[late];
      pending.delete(late);
      if (!result_valid || result_tag !== want.vd || result_err !== want.err) begin
        failures++;
        $display("top_smoke_scoreboard: cycle %0d writeback fields %b %0d %b, want 1 %0d %b",
                 cycle, result_valid, result_tag, result_err, want.vd, want.err);
      end
    end else if (result_valid) begin
      failures++;
      $display("top_smoke_scoreboard: cycle %0d writeback valid with none due", cycle);
    end
  endtask

  // Drive one cycle on the falling edge
  task automatic step(logic valid, logic [31:0] op, logic [2:0] fwd_en);
    logic accept;
    op_t  fields;
    @(negedge clk);
    check_cycle();
    iss_valid = valid;
    iss_op = op;
    iss_fwd_en = fwd_en;
    accept = valid && rst_n && issue_ready;
    if (accept)
      pending[cycle + 1] = decide(op_t'(op), fwd_en);
    for (int d = HISTORY; d > 1; d--) begin
      history_valid[d] = history_valid[d-1];
      history_vd[d] = history_vd[d-1];
      history_red[d] = history_red[d-1];
    end
    fields = op_t'(op);
    history_valid[1] = accept;
    history_vd[1] = fields.vd;
    history_red[1] = fields.red & ~word_illegal(fields);
    cycle++;
  endtask

  function automatic logic [31:0] word(int fmt, int dot, int acc, int wr, int idx, int red,
                                       int vd, int vs_a, int vs_b, int vs_c);
    op_t op;
    op = '0;
    op.fmt = fmt_t'(fmt);
    op.dot = dot[0];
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

  // Hold B at all ones, so that an illegal word's zero shows in stage_b
  initial begin
    opnd_b = '1;
    for (int d = 1; d <= HISTORY; d++)
      history_valid[d] = 1'b0;
    for (int e = 0; e < ACC_ENTRIES; e++)
      table_valid[e] = 1'b0;
    cycle = 0;

    $display("top_smoke_scoreboard: reset");
    repeat (4) step(1'b0, '0, 3'b111);
    rst_n = 1'b1;
    repeat (3) step(1'b1, word(0, 0, 0, 0, 0, 0, 1, 2, 3, 4), 3'b111);

    // Sweep the distance with idle cycles between
    $display("top_smoke_scoreboard: distances 1 to 12");
    for (int d = 1; d <= 12; d++) begin
      for (int red = 0; red < 2; red++) begin
        step(1'b1, word(0, 0, 0, 0, 0, red, 20, 0, 0, 0), 3'b111);
        for (int i = 1; i < d; i++)
          step(i % 2 == 0, word(1, 0, 0, 0, 0, 0, 21 + i % 3, 30, 30, 30), 3'b111);
        step(1'b1, word(2, 0, 0, 0, 0, 0, 25, 20, 20, 20), 3'($urandom_range(0, 7)));
        repeat (10) step(1'b0, '0, 3'b111);
      end
    end

    // Random words over few registers and entries
    $display("top_smoke_scoreboard: random words");
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic [31:0] op;
      op = $urandom;
      op[31] = ($urandom_range(0, 29) == 0);
      op[15:11] = 5'($urandom_range(0, 4));
      op[20:16] = 5'($urandom_range(0, 4));
      op[25:21] = 5'($urandom_range(0, 4));
      op[30:26] = 5'($urandom_range(0, 4));
      op[9:7] = ($urandom_range(0, 7) == 0) ? 3'($urandom_range(4, 7)) : 3'($urandom_range(0, 3));
      step($urandom_range(0, 2) != 0, op, 3'($urandom));
    end
    repeat (10) step(1'b0, '0, 3'b111);

    $display("top_smoke_scoreboard: %0d issues checked, selects %0d %0d %0d %0d %0d %0d, %0d hazards, %0d layout errors, %0d illegal",
             checked, selects[0], selects[1], selects[2], selects[3], selects[4], selects[5], hazards, layouts, illegals);
    if (failures != 0)
      $fatal(1, "top_smoke_scoreboard: FAIL, %0d mismatches", failures);
    $display("top_smoke_scoreboard: PASS");
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "top_smoke_scoreboard: FAIL, watchdog");
  end

endmodule
