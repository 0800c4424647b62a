// Lane tile testbench

module vmul_tile_tb;

  import vmul_pkg::*;
  import vmul_ref_pkg::*;

  localparam int LATENCY = 6;
  localparam int SLOTS = 64;
  localparam int MODES = 6;
  localparam int MAX_ERRORS = 8;
  localparam int WARMUP = 32;
  localparam int STAGE_GATES = 5;
  localparam int GATE_CELLS = STAGE_GATES + ACC_ENTRIES;
  localparam int GATE_HISTORY = 8;

  // Power virus operands
  //
  // Radix-4 Booth digit i of B is -2*b[2i+1] + b[2i] + b[2i-1]. B alternates
  // between 0x6666...6666, whose digits are -2 and +2 in turn, and
  // 0xCCCC...CCCD, whose digits are +1 and -1 in turn, so every digit flips
  // its sign and moves between magnitudes 1 and 2 on every cycle, and every
  // one, two and negate select toggles. A alternates between 0xAAAA... and
  // 0x5555..., which is A shifted left by one, so each partial product row
  // also inverts every bit between the 2A and A selections.
  localparam logic [63:0] VIRUS_A_EVEN = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] VIRUS_A_ODD = 64'h5555_5555_5555_5555;
  localparam logic [63:0] VIRUS_B_EVEN = 64'h6666_6666_6666_6666;
  localparam logic [63:0] VIRUS_B_ODD = 64'hCCCC_CCCC_CCCC_CCCD;

  // Operation at the tile ports, and its state in the model
  typedef struct {
    bit          valid;
    tile_ctrl_t  ctrl;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    bit          known;
    bit          dependent;
    bit          measured;
    bit          has_expected;
    logic [63:0] expected;
    int          issue;
  } tile_op_t;

  `include "vmul_tile_dut.svh"

  // Run options
  string       test_name = "random";
  int unsigned seed = 1;
  string       cg_option = "0";
  int          length = 0;
  real         period_ns = 0.943;

  // Results by cycle of out_res
  logic [63:0] result_value [SLOTS];
  bit          result_known [SLOTS];
  bit          result_file [SLOTS];
  logic [63:0] result_file_value [SLOTS];
  tile_op_t    result_op [SLOTS];

  // Operations presented one to four cycles ago
  tile_op_t    pipe [1:4];

  // Driven cycles, as the clock gates see them
  bit          driven_accept [GATE_HISTORY];
  bit          driven_write [GATE_HISTORY];
  logic        driven_force [GATE_HISTORY];
  logic        driven_reset [GATE_HISTORY];
  int unsigned pulses_seen = 0;
  int          gate_checks = 0;
  bit          gate_check = 1'b0;

  // Accumulator entries after the entry stage
  logic [127:0] entry_value [ACC_ENTRIES];
  bit           entry_known [ACC_ENTRIES];
  layout_t      entry_layout [ACC_ENTRIES];

  // Accumulator entries as the issuing side sees them
  bit           plan_known [ACC_ENTRIES];
  layout_t      plan_layout [ACC_ENTRIES];
  int           plan_writer [ACC_ENTRIES];

  // Bench state
  bit       running = 1'b0;
  tile_op_t next_op;
  event     cycle_done;
  int   cycle = 0;
  logic reset_before = 1'b0;
  logic reset_level = 1'b0;
  int   checks = 0;
  int   errors = 0;
  int   accepted = 0;
  int   model_disagreements = 0;

  // Workload measurement
  int          measured_results = 0;
  int          measured_dependent = 0;
  int          window_first = -1;
  int          window_last = -1;
  logic [63:0] observed [int];
  logic [63:0] measured_expected [int];

  // Read the plusargs
  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cg_force=%s", cg_option));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("period_ns=%f", period_ns));
    gate_check = $test$plusargs("gate_check");
    void'($urandom(seed));
  endfunction

  // Run the clock
  task automatic run_clock();
    int unsigned period_ps;
    int unsigned low_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #((period_ps - low_ps) * 1ps);
      clk = 1'b0;
    end
  endtask

  // Stop a run that hangs
  task automatic run_watchdog();
    #(period_ns * 200000.0 * 1ns);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog expired");
    $finish;
  endtask

  // Operand patterns
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] repeat_element(int unsigned width, logic [63:0] element);
    logic [63:0] word;
    word = '0;
    for (int position = 0; position < 64; position += width)
      word = word | ((element & 64'(low_mask(width))) << position);
    return word;
  endfunction

  // Pick an operand rich in corner elements
  function automatic logic [63:0] pick_operand(int unsigned width);
    logic [63:0] word;
    logic [63:0] element;
    logic [63:0] mask;
    mask = 64'(low_mask(width));
    case ($urandom % 8)
      0, 1: return random_word();
      2: return '0;
      3: return '1;
      default: begin
        word = '0;
        for (int position = 0; position < 64; position += width) begin
          case ($urandom % 7)
            0: element = 64'd0;
            1: element = 64'd1;
            2: element = mask;
            3: element = 64'd1 << (width - 1);
            4: element = mask >> 1;
            5: element = mask - 64'd1;
            default: element = random_word() & mask;
          endcase
          word = word | (element << position);
        end
        return word;
      end
    endcase
  endfunction

  // Control fields of the six modes
  function automatic tile_ctrl_t mode_ctrl(int mode);
    tile_ctrl_t ctrl;
    ctrl = '0;
    case (mode)
      0: ctrl.fmt = FMT_64;
      1: ctrl.fmt = FMT_32;
      2: ctrl.fmt = FMT_16;
      3: ctrl.fmt = FMT_8;
      4: begin
        ctrl.fmt = FMT_16;
        ctrl.dot = 1'b1;
      end
      default: begin
        ctrl.fmt = FMT_8;
        ctrl.dot = 1'b1;
      end
    endcase
    return ctrl;
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      0: return "64";
      1: return "32";
      2: return "16";
      3: return "8";
      4: return "dot16";
      default: return "dot8";
    endcase
  endfunction

  // Pick a mode that writes the given layout
  function automatic int mode_for_layout(layout_t layout);
    case (layout)
      LAYOUT_L128: return ($urandom % 2) ? 4 : 0;
      LAYOUT_L64: return ($urandom % 2) ? 5 : 1;
      LAYOUT_L32: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic layout_t mode_layout(int mode);
    tile_ctrl_t ctrl;
    ctrl = mode_ctrl(mode);
    return op_layout(ctrl.fmt, ctrl.dot);
  endfunction

  function automatic int unsigned operand_width(tile_ctrl_t ctrl);
    return 64 >> ctrl.fmt;
  endfunction

  function automatic int unsigned addend_width(tile_ctrl_t ctrl);
    return result_bits(ctrl.fmt, ctrl.dot);
  endfunction

  // Idle cycle with random data on the inputs
  function automatic tile_op_t idle_op();
    tile_op_t op;
    op = '{default: '0};
    op.ctrl = tile_ctrl_t'($urandom);
    op.a = random_word();
    op.b = random_word();
    op.c = random_word();
    return op;
  endfunction

  // Operation that the tile must ignore while in reset
  function automatic tile_op_t garbage_op();
    tile_op_t op;
    op = idle_op();
    op.valid = 1'b1;
    op.ctrl.wr = 1'b1;
    return op;
  endfunction

  // History select that the next operation can forward from
  function automatic bit history_ready(int select);
    int source;
    source = cycle + 2 - select;
    return source >= 0 && result_known[source % SLOTS];
  endfunction

  function automatic logic [2:0] port_select();
    case ($urandom % 3)
      0: return 3'd0;
      1: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [2:0] random_select(int forward_percent);
    int ready [$];
    for (int select = 1; select <= 5; select++)
      if (history_ready(select))
        ready.push_back(select);
    if (ready.size() > 0 && ($urandom % 100) < forward_percent)
      return 3'(ready[$urandom % ready.size()]);
    return port_select();
  endfunction

  // Pick an entry that holds a known value
  function automatic int known_entry();
    int start;
    start = $urandom % ACC_ENTRIES;
    for (int n = 0; n < ACC_ENTRIES; n++)
      if (plan_known[(start + n) % ACC_ENTRIES])
        return (start + n) % ACC_ENTRIES;
    return -1;
  endfunction

  // Random legal operation
  function automatic tile_op_t legal_op(int forward_percent, int entry_percent, int write_percent);
    tile_op_t op;
    int mode;
    int entry;
    op = idle_op();
    op.valid = 1'b1;
    mode = $urandom % MODES;
    entry = -1;
    if (($urandom % 100) < entry_percent)
      entry = known_entry();
    if (entry >= 0)
      mode = mode_for_layout(plan_layout[entry]);
    op.ctrl = mode_ctrl(mode);
    op.ctrl.sgn = $urandom;
    op.ctrl.hi = $urandom;
    if (entry >= 0) begin
      op.ctrl.addend = ADDEND_ENTRY;
      op.ctrl.idx = 3'(entry);
    end else begin
      case ($urandom % 5)
        0: op.ctrl.addend = addend_t'(2'd2);
        1: op.ctrl.addend = addend_t'(2'd3);
        default: op.ctrl.addend = ADDEND_C;
      endcase
      op.ctrl.idx = 3'($urandom % ACC_ENTRIES);
    end
    op.ctrl.wr = ($urandom % 100) < write_percent;
    op.ctrl.sel_a = random_select(forward_percent);
    op.ctrl.sel_b = random_select(forward_percent);
    op.ctrl.sel_c = random_select(forward_percent);
    op.a = pick_operand(operand_width(op.ctrl));
    op.b = pick_operand(operand_width(op.ctrl));
    op.c = pick_operand(addend_width(op.ctrl));
    return op;
  endfunction

  // Operand as the tile selects it
  function automatic logic [63:0] select_operand(logic [2:0] select, logic [63:0] port, inout bit known);
    int source;
    if (select < 3'd1 || select > 3'd5)
      return port;
    source = cycle + 2 - int'(select);
    if (source < 0 || !result_known[source % SLOTS]) begin
      known = 1'b0;
      return '0;
    end
    return result_value[source % SLOTS];
  endfunction

  function automatic string describe(tile_op_t op);
    return $sformatf("fmt %0d dot %0d sgn %0d hi %0d addend %0d wr %0d idx %0d sel %0d/%0d/%0d a %h b %h c %h",
                     op.ctrl.fmt, op.ctrl.dot, op.ctrl.sgn, op.ctrl.hi, op.ctrl.addend, op.ctrl.wr,
                     op.ctrl.idx, op.ctrl.sel_a, op.ctrl.sel_b, op.ctrl.sel_c, op.a, op.b, op.c);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("too many mismatches");
      $finish;
    end
  endfunction

  // Compare out_res in the current cycle
  function automatic void check_outputs();
    int slot;
    logic [63:0] expected;
    tile_op_t op;
    slot = cycle % SLOTS;
    op = result_op[slot];
    observed[cycle] = out_res;
    if (result_file[slot] && result_known[slot] && result_value[slot] !== result_file_value[slot]) begin
      model_disagreements++;
      fail($sformatf("reference %h and model file %h disagree for the operation of cycle %0d: %s",
                     result_value[slot], result_file_value[slot], op.issue, describe(op)));
    end
    if (!result_file[slot] && !result_known[slot])
      return;
    expected = result_file[slot] ? result_file_value[slot] : result_value[slot];
    checks++;
    if (out_res !== expected) begin
      fail($sformatf("out_res %h, expected %h, operation of cycle %0d: %s",
                     out_res, expected, op.issue, describe(op)));
      return;
    end
    if (op.measured) begin
      measured_results++;
      if (op.dependent)
        measured_dependent++;
    end
  endfunction

  // Entry stage of an operation, four cycles after it was presented
  function automatic void execute(tile_op_t op, int slot, logic reset_high);
    lane_out_t lane;
    bit known;
    known = op.known && reset_high;
    if (op.ctrl.addend == ADDEND_ENTRY)
      if (!entry_known[op.ctrl.idx] || entry_layout[op.ctrl.idx] != op_layout(op.ctrl.fmt, op.ctrl.dot))
        known = 1'b0;
    lane = lane_compute(op.ctrl, op.a, op.b, op.c, entry_value[op.ctrl.idx]);
    if (op.ctrl.wr) begin
      entry_value[op.ctrl.idx] = lane.entry;
      entry_known[op.ctrl.idx] = known;
      entry_layout[op.ctrl.idx] = op_layout(op.ctrl.fmt, op.ctrl.dot);
    end
    result_value[slot] = lane.result;
    result_known[slot] = known;
    result_file[slot] = op.has_expected && reset_high;
    result_file_value[slot] = op.expected;
    result_op[slot] = op;
    if (op.measured)
      measured_expected[op.issue] = lane.result;
  endfunction

  // Advance the model by the cycle just driven
  function automatic void update_model(tile_op_t op);
    int slot;
    bit known;
    slot = (cycle + 2) % SLOTS;
    result_known[slot] = 1'b0;
    result_file[slot] = 1'b0;
    result_op[slot] = '{default: '0};
    if (pipe[4].valid)
      execute(pipe[4], slot, reset_before);
    for (int stage = 4; stage > 1; stage--)
      pipe[stage] = pipe[stage - 1];
    pipe[1] = '{default: '0};

    // Note what the clock gates of this cycle follow
    driven_accept[cycle % GATE_HISTORY] = op.valid && reset_before;
    driven_write[cycle % GATE_HISTORY] = op.valid && reset_before && op.ctrl.wr && op.ctrl.idx < ACC_ENTRIES;
    driven_force[cycle % GATE_HISTORY] = cg_force;
    driven_reset[cycle % GATE_HISTORY] = reset_level;

    // Take the operation when the tile's registered reset is high
    if (op.valid && reset_before) begin
      accepted++;
      known = 1'b1;
      pipe[1] = op;
      pipe[1].issue = cycle;
      pipe[1].a = select_operand(op.ctrl.sel_a, op.a, known);
      pipe[1].b = select_operand(op.ctrl.sel_b, op.b, known);
      pipe[1].c = select_operand(op.ctrl.sel_c, op.c, known);
      pipe[1].known = known;
      pipe[1].dependent = op.ctrl.addend == ADDEND_ENTRY && plan_writer[op.ctrl.idx] == cycle - 1;
      if (op.ctrl.wr) begin
        plan_known[op.ctrl.idx] = known && (op.ctrl.addend != ADDEND_ENTRY || plan_known[op.ctrl.idx]);
        plan_layout[op.ctrl.idx] = op_layout(op.ctrl.fmt, op.ctrl.dot);
        plan_writer[op.ctrl.idx] = cycle;
      end
    end

    // Reset clears every operation in flight at the end of this cycle
    if (!reset_before) begin
      for (int stage = 1; stage <= 4; stage++)
        pipe[stage].valid = 1'b0;
      for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
        plan_known[entry] = entry_known[entry];
        plan_layout[entry] = entry_layout[entry];
        plan_writer[entry] = -10;
      end
    end
    reset_before = reset_level;
  endfunction

  // Compare the gated clocks of the last rising edge with the stages it loads
  //
  // The edge ends cycle e. It loads R1 with an operation accepted in cycle e
  // and R(s+1) with one accepted in cycle e - s, unless a reset cancelled it,
  // which takes rst_n high in cycles e - s to e - 2. A write loads its entry
  // together with R5. The override, registered in the tile, opens every gate
  // one cycle after it is sampled, and only while the registered reset is high.
  function automatic void check_gates();
    int edge_cycle;
    int past;
    int pulses;
    int expected;
    bit alive;
    bit forced;
    pulses = int'(gate_pulses - pulses_seen);
    pulses_seen = gate_pulses;
    edge_cycle = cycle - 1;
    if (!gate_check || edge_cycle < GATE_HISTORY)
      return;

    // Stop when the monitors did not reach every gate, since no edge could then be judged
    if (gate_cells != GATE_CELLS) begin
      $display("BENCH FAIL: %0d clock-gate cells are monitored, the tile has %0d", gate_cells, GATE_CELLS);
      $error("clock gates not monitored");
      $finish;
    end
    forced = driven_reset[(edge_cycle - 2) % GATE_HISTORY] === 1'b1
          && driven_force[(edge_cycle - 1) % GATE_HISTORY] === 1'b1;
    expected = 0;
    if (forced) begin
      expected = GATE_CELLS;
    end else begin
      alive = 1'b1;
      for (int stage = 0; stage < STAGE_GATES; stage++) begin
        past = (edge_cycle - stage) % GATE_HISTORY;
        if (stage >= 2)
          alive = alive && driven_reset[past] === 1'b1;
        if (alive && driven_accept[past]) begin
          expected++;
          if (stage == STAGE_GATES - 1 && driven_write[past])
            expected++;
        end
      end
    end
    gate_checks++;
    if (pulses != expected)
      fail($sformatf("clock gates: %0d of %0d opened at the edge ending cycle %0d, expected %0d (override %0b)",
                     pulses, gate_cells, edge_cycle, expected, forced));
  endfunction

  // Check, drive and model one cycle
  //
  // Inputs change and outputs are read on the falling edge, so that netlist
  // runs without delays see no race with the rising edge.
  always @(negedge clk) begin
    if (running) begin
      check_gates();
      check_outputs();
      rst_n = reset_level;
      if (cg_option == "1")
        cg_force = 1'b1;
      else if (cg_option == "toggle")
        cg_force = $urandom;
      else
        cg_force = 1'b0;
      in_valid = next_op.valid;
      in_ctrl = next_op.ctrl;
      in_a = next_op.a;
      in_b = next_op.b;
      in_c = next_op.c;
      update_model(next_op);
      cycle++;
      next_op = idle_op();
      -> cycle_done;
    end
  end

  // Hand the next cycle's operation to the cycle process
  task automatic step(tile_op_t op);
    next_op = op;
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(idle_op());
  endtask

  // Hold rst_n low, then wait out the tile's registered reset
  task automatic apply_reset(int cycles);
    reset_level = 1'b0;
    repeat (cycles) step(garbage_op());
    reset_level = 1'b1;
    step(garbage_op());
  endtask

  task automatic drain();
    idle(LATENCY + 2);
  endtask

  // Start every run from reset
  task automatic start();
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_known[slot] = 1'b0;
      result_file[slot] = 1'b0;
    end
    for (int stage = 1; stage <= 4; stage++)
      pipe[stage] = '{default: '0};
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      entry_known[entry] = 1'b0;
      entry_layout[entry] = LAYOUT_L128;
      plan_known[entry] = 1'b0;
      plan_writer[entry] = -10;
    end
    apply_reset(4);
  endtask

  // Power virus and throughput figures
  task automatic run_workload();
    tile_op_t op;
    int operations;
    int first_issue;
    int latency;
    int worst_latency;
    logic [63:0] addend_word;

    operations = (length > 0) ? length : 2000;
    start();
    $display("workload: %0d signed 64x64 multiply-adds into entry 1", operations);
    addend_word = random_word();
    first_issue = cycle;
    for (int n = 0; n < operations; n++) begin
      op = idle_op();
      op.valid = 1'b1;
      op.ctrl = mode_ctrl(0);
      op.ctrl.sgn = 1'b1;
      op.ctrl.hi = n[1];
      op.ctrl.addend = (n == 0) ? ADDEND_C : ADDEND_ENTRY;
      op.ctrl.wr = 1'b1;
      op.ctrl.idx = 3'd1;
      op.ctrl.sel_a = SEL_PORT;
      op.ctrl.sel_b = SEL_PORT;
      op.ctrl.sel_c = SEL_PORT;
      op.a = n[0] ? VIRUS_A_ODD : VIRUS_A_EVEN;
      op.b = n[0] ? VIRUS_B_ODD : VIRUS_B_EVEN;
      op.c = n[0] ? ~addend_word : addend_word;
      op.measured = n >= WARMUP;
      if (n == WARMUP)
        window_first = cycle + LATENCY;
      if (n == operations - 1)
        window_last = cycle + LATENCY;
      step(op);
      if (n % 500 == 499)
        $display("workload: %0d operations presented", n + 1);
    end
    drain();
    idle(8);

    // Latency: first cycle in which each measured result appears
    worst_latency = 0;
    for (int issue = first_issue + WARMUP; issue < first_issue + operations; issue++) begin
      latency = -1;
      for (int t = issue + 1; t <= issue + 12; t++)
        if (observed.exists(t) && measured_expected.exists(issue) && observed[t] === measured_expected[issue]) begin
          latency = t - issue;
          break;
        end
      if (latency < 0)
        fail($sformatf("result of the operation of cycle %0d never appeared", issue));
      else if (latency > worst_latency)
        worst_latency = latency;
    end
    $display("FIGURE lane_ops_per_cycle %0.3f",
             real'(measured_results) / real'(window_last - window_first + 1));
    $display("FIGURE dependent_acc_per_cycle %0.3f",
             real'(measured_dependent) / real'(window_last - window_first + 1));
    $display("FIGURE madd_latency_cycles %0d", worst_latency);
  endtask

  // Every mode, signedness and half, with every addend select
  task automatic run_modes();
    tile_op_t op;
    tile_op_t base;
    int entry;
    start();
    for (int mode = 0; mode < MODES; mode++) begin
      for (int sgn = 0; sgn < 2; sgn++) begin
        entry = (2 * mode + sgn) % ACC_ENTRIES;
        for (int trial = 0; trial < 12; trial++) begin
          base = idle_op();
          base.valid = 1'b1;
          base.ctrl = mode_ctrl(mode);
          base.ctrl.sgn = sgn[0];
          base.ctrl.idx = 3'(entry);
          base.ctrl.sel_a = port_select();
          base.ctrl.sel_b = port_select();
          base.ctrl.sel_c = port_select();

          // Take the carry and sign out of the low half: 1 * -1 + 2, then the extremes
          case (trial)
            0: begin
              base.a = repeat_element(operand_width(base.ctrl), 64'd1);
              base.b = '1;
              base.c = repeat_element(addend_width(base.ctrl), 64'd2);
            end
            1: begin
              base.a = '1;
              base.b = '1;
              base.c = '1;
            end
            2: begin
              base.a = repeat_element(operand_width(base.ctrl), 64'd1 << (operand_width(base.ctrl) - 1));
              base.b = base.a;
              base.c = repeat_element(addend_width(base.ctrl), 64'd1 << (addend_width(base.ctrl) - 1));
            end
            3: begin
              base.a = repeat_element(operand_width(base.ctrl), 64'd1 << (operand_width(base.ctrl) - 1));
              base.b = '1;
              base.c = '1;
            end
            4: begin
              base.a = repeat_element(operand_width(base.ctrl), 64'(low_mask(operand_width(base.ctrl) - 1)));
              base.b = base.a;
              base.c = '1;
            end
            default: begin
              base.a = pick_operand(operand_width(base.ctrl));
              base.b = pick_operand(operand_width(base.ctrl));
              base.c = pick_operand(addend_width(base.ctrl));
            end
          endcase

          // Low and high of C plus the product, writing the entry
          op = base;
          op.ctrl.addend = ADDEND_C;
          op.ctrl.wr = 1'b1;
          step(op);
          op.ctrl.hi = 1'b1;
          op.ctrl.wr = 1'b0;
          step(op);

          // Low and high of the entry plus the product
          op.ctrl.addend = ADDEND_ENTRY;
          op.ctrl.hi = 1'b0;
          step(op);
          op.ctrl.hi = 1'b1;
          op.ctrl.wr = 1'b1;
          step(op);

          // Low and high of the product alone
          op.ctrl.addend = addend_t'(2'd2);
          op.ctrl.hi = 1'b0;
          op.ctrl.wr = 1'b0;
          step(op);
          op.ctrl.addend = addend_t'(2'd3);
          op.ctrl.hi = 1'b1;
          step(op);
        end
        $display("modes: %s %s done, %0d results checked", mode_name(mode), sgn ? "signed" : "unsigned", checks);
      end
    end
    drain();
  endtask

  // Accumulate chains, dot products above all
  task automatic run_dot();
    tile_op_t op;
    int chains;
    int links;
    int entry;
    int layout_mode;
    int gap;
    start();
    chains = (length > 0) ? length : 48;
    for (int chain = 0; chain < chains; chain++) begin
      entry = chain % ACC_ENTRIES;
      layout_mode = (chain % 3 == 2) ? $urandom % MODES : ((chain % 2) ? 5 : 4);
      links = 4 + $urandom % 20;
      gap = (chain % 4 == 3) ? 1 + $urandom % 6 : 0;

      // Start the chain from C
      op = legal_op(0, 0, 100);
      op.ctrl = mode_ctrl(layout_mode);
      op.ctrl.sgn = $urandom;
      op.ctrl.hi = $urandom;
      op.ctrl.addend = ADDEND_C;
      op.ctrl.wr = 1'b1;
      op.ctrl.idx = 3'(entry);
      step(op);

      // Accumulate, mixing modes of one layout, with other entries between
      for (int link = 0; link < links; link++) begin
        op = legal_op(30, 0, 100);
        op.ctrl = mode_ctrl(mode_for_layout(mode_layout(layout_mode)));
        op.ctrl.sgn = $urandom;
        op.ctrl.hi = $urandom;
        op.ctrl.addend = ADDEND_ENTRY;
        op.ctrl.wr = ($urandom % 8) != 0;
        op.ctrl.idx = 3'(entry);
        op.ctrl.sel_a = random_select(20);
        op.ctrl.sel_b = random_select(20);
        op.ctrl.sel_c = random_select(20);
        op.a = pick_operand(operand_width(op.ctrl));
        op.b = pick_operand(operand_width(op.ctrl));
        op.c = pick_operand(addend_width(op.ctrl));
        step(op);
        if (gap > 0)
          idle($urandom % (gap + 1));

        // Keep other operations from rewriting the chain's entry
        if (($urandom % 6) == 0) begin
          op = legal_op(20, 50, 30);
          if (op.ctrl.idx == 3'(entry) && op.ctrl.addend != ADDEND_ENTRY)
            op.ctrl.wr = 1'b0;
          step(op);
        end
      end
      if (chain % 8 == 7)
        $display("dot: %0d chains done, %0d results checked", chain + 1, checks);
    end
    drain();
  endtask

  // Every history select, with idle cycles between producer and consumer
  task automatic run_bypass();
    tile_op_t op;
    int rounds;
    start();
    for (int select = 1; select <= 5; select++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        step(legal_op(0, 30, 50));

        // Fill the distance with idle cycles, operations or both
        for (int n = 0; n < select + 3; n++) begin
          case (pattern % 4)
            0: step(idle_op());
            1: step(legal_op(0, 30, 50));
            2: step(n % 2 ? idle_op() : legal_op(0, 30, 50));
            default: step($urandom % 2 ? idle_op() : legal_op(0, 30, 50));
          endcase
        end

        // Consume the producer on one, two or all sources
        op = legal_op(0, 30, 50);
        op.ctrl.sel_a = 3'(select);
        op.ctrl.sel_b = (pattern & 1) ? 3'(select) : random_select(100);
        op.ctrl.sel_c = (pattern & 2) ? 3'(select) : port_select();
        if (op.ctrl.addend == ADDEND_ENTRY && (pattern & 4))
          op.ctrl.addend = ADDEND_C;
        step(op);
        idle(pattern % 3);
      end
      $display("bypass: select %0d done, %0d results checked", select, checks);
    end

    // Chains of forwarded results with random gaps
    rounds = (length > 0) ? length : 1200;
    for (int n = 0; n < rounds; n++) begin
      if (($urandom % 3) == 0)
        step(idle_op());
      else
        step(legal_op(85, 25, 40));
    end
    $display("bypass: random forwarding done, %0d results checked", checks);
    drain();
  endtask

  // Reset alone in mid-traffic, and an operation in the first cycle after it
  task automatic run_reset();
    int pulses [8] = '{1, 2, 1, 3, 5, 1, 2, 9};
    tile_op_t op;
    tile_op_t killed;
    tile_op_t first;
    int entry;
    int traffic;
    start();
    foreach (pulses[p]) begin

      // Give every entry a known value
      for (int e = 0; e < ACC_ENTRIES; e++) begin
        op = legal_op(0, 0, 100);
        op.ctrl.addend = ADDEND_C;
        op.ctrl.idx = 3'(e);
        step(op);
      end

      // Traffic up to the reset
      traffic = 16 + $urandom % 24;
      for (int n = 0; n < traffic; n++)
        step(($urandom % 4) == 0 ? idle_op() : legal_op(60, 40, 50));

      // The tile still takes the first low cycle, but reset must cancel its entry write
      reset_level = 1'b0;
      killed = legal_op(0, 0, 100);
      step(killed);
      repeat (pulses[p] - 1) step(garbage_op());
      reset_level = 1'b1;
      step(garbage_op());

      // First accepted cycle: read back the entry that the cancelled operation named
      first = legal_op(100, 100, 100);
      entry = killed.ctrl.idx;
      if (plan_known[entry]) begin
        first.ctrl = mode_ctrl(mode_for_layout(plan_layout[entry]));
        first.ctrl.sgn = $urandom;
        first.ctrl.hi = $urandom;
        first.ctrl.addend = ADDEND_ENTRY;
        first.ctrl.wr = 1'b1;
        first.ctrl.idx = 3'(entry);
        first.ctrl.sel_a = random_select(100);
        first.ctrl.sel_b = random_select(50);
        first.ctrl.sel_c = random_select(50);
      end else begin
        $display("reset: entry %0d is not known before pulse %0d", entry, p);
        first.ctrl.wr = 1'b1;
        entry = first.ctrl.idx;
      end
      step(first);

      // Accumulate on the entry just written, in the next cycle
      op = first;
      op.ctrl.addend = ADDEND_ENTRY;
      op.ctrl.hi = ~first.ctrl.hi;
      op.ctrl.sel_a = port_select();
      op.ctrl.sel_b = port_select();
      op.ctrl.sel_c = port_select();
      op.a = pick_operand(operand_width(op.ctrl));
      op.b = pick_operand(operand_width(op.ctrl));
      op.c = pick_operand(addend_width(op.ctrl));
      step(op);
      for (int n = 0; n < 12; n++)
        step(($urandom % 4) == 0 ? idle_op() : legal_op(60, 60, 50));
      $display("reset: pulse %0d of %0d cycles done, %0d results checked", p, pulses[p], checks);
    end
    drain();
  endtask

  // Random operations with random idle cycles
  task automatic run_random();
    int operations;
    start();
    operations = (length > 0) ? length : 3000;
    for (int n = 0; n < operations; n++) begin
      if (($urandom % 4) == 0)
        idle(1 + (($urandom % 4) == 0 ? $urandom % 10 : 0));
      step(legal_op(40, 35, 50));
      if (n % 1000 == 999)
        $display("random: %0d operations, %0d results checked", n + 1, checks);
    end
    drain();
  endtask

  // Operations and results written by the reference model
  task automatic run_cases();
    string path;
    string line;
    int file;
    int lines;
    logic [275:0] word;
    tile_op_t op;
    path = "tests/cases/tile_model.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: %s is missing", path);
      $error("no model vectors");
      $finish;
    end
    start();
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        $display("BENCH FAIL: unreadable line in %s: %s", path, line);
        $error("bad vector line");
        $finish;
      end
      op = idle_op();
      op.valid = 1'b1;
      op.ctrl = tile_ctrl_t'(word[275:256]);
      op.a = word[255:192];
      op.b = word[191:128];
      op.c = word[127:64];
      op.has_expected = 1'b1;
      op.expected = word[63:0];
      step(op);
      lines++;
    end
    $fclose(file);
    drain();
    $display("cases: %0d operations from %s, %0d where the reference disagrees with the file",
             lines, path, model_disagreements);
    if (lines == 0)
      fail("the model file holds no operations");
  endtask

  // Run the selected test
  initial begin
    int minimum;
    read_options();
    fork
      run_clock();
      run_watchdog();
    join_none
    $display("vmul_tile_tb: test %s, seed %0d, cg_force %s, period %0.3f ns, clock gates %s", test_name, seed,
             cg_option, period_ns, gate_check_text(gate_check));
    minimum = 100;
    next_op = idle_op();
    running = 1'b1;
    case (test_name)
      "workload": run_workload();
      "modes": run_modes();
      "dot": run_dot();
      "bypass": run_bypass();
      "reset": run_reset();
      "random": run_random();
      "cases": run_cases();
      default: begin
        running = 1'b0;
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    running = 1'b0;
    $display("%s: %0d cycles, %0d operations accepted, %0d results checked, %0d clock-gate edges checked, %0d mismatches",
             test_name, cycle, accepted, checks, gate_checks, errors);
    if (errors > 0 || checks < minimum || (gate_check && gate_checks == 0)) begin
      $display("BENCH FAIL");
      $error("%0d mismatches, %0d results checked, %0d clock-gate edges checked", errors, checks, gate_checks);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
