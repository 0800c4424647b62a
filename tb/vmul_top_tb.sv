// Cluster testbench

module vmul_top_tb;

  import vmul_pkg::*;
  import vmul_ref_pkg::*;

  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 3.217;
  localparam realtime RESET_SEEN_NS = 45.0;
  localparam realtime RESET_SETTLE_NS = 45.0;
  localparam realtime WATCHDOG_NS = 400000.0;
  localparam int MAX_WAITS = 32;
  localparam int ERROR_LIMIT = 10;
  localparam int RING = 16;
  localparam int LATENCY = 9;
  localparam int REPLAY_DEPTH = 16384;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(ACC_ENTRIES)};
  localparam logic [31:0] CORE_RESET_BIT = 32'h100;
  localparam int GATE_QUIET_CYCLES = 12;
  localparam int OVERRIDE_SETTLE_CYCLES = 8;

  `include "vmul_top_dut.svh"

  // Error count and the end of a run
  int errors = 0;
  string test_name = "";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_bench();
  end

  // Core clock from the period plusarg
  realtime clk_period = 0.943;
  realtime clk_low = 0.471;
  realtime clk_high = 0.472;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    clk_low = $floor(clk_period * 500.0) / 1000.0;
    clk_high = clk_period - clk_low;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // APB clock, 10 ns, with a phase that no core edge repeats
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Random words
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Core stimulus, one item a cycle
  typedef enum logic [1:0] {
    OPERANDS_GIVEN,
    OPERANDS_RANDOM,
    OPERANDS_PATTERN,
    OPERANDS_UNIFORM
  } operand_source_t;

  typedef struct packed {
    logic rst_n;
    logic valid;
    operand_source_t source;
    logic [6:0] width;
    logic [7:0] kind_a;
    logic [7:0] kind_b;
    logic [7:0] kind_c;
    logic [2:0] fwd_en;
    logic [31:0] op;
    logic [BUS_BITS-1:0] a;
    logic [BUS_BITS-1:0] b;
    logic [BUS_BITS-1:0] c;
  } core_item_t;

  core_item_t core_queue[$];
  int reset_cycles_left = 0;
  realtime last_rst_fall = 0.0;
  realtime last_rst_rise = 0.0;

  function automatic core_item_t idle_item();
    core_item_t item;
    item = '0;
    item.rst_n = 1'b1;
    item.source = OPERANDS_RANDOM;
    return item;
  endfunction

  // Drive the core inputs between rising edges
  always @(negedge clk) begin : drive_core
    core_item_t item;
    int queued;

    // Take the queue's size first, because Verilator may turn the branch into a select that reads it after the pop
    queued = core_queue.size();
    item = idle_item();
    if (queued != 0)
      item = core_queue.pop_front();

    // Draw the operands here, so that the pattern code is expanded once
    if (!item.valid) begin
      item.op = $urandom();
      item.fwd_en = 3'($urandom());
    end
    for (int operand = 0; operand < 3; operand++) begin
      logic [BUS_BITS-1:0] bus;
      int kind;
      kind = (operand == 0) ? int'(item.kind_a) : (operand == 1) ? int'(item.kind_b) : int'(item.kind_c);
      case (item.source)
        OPERANDS_RANDOM: bus = random_pattern_bus();
        OPERANDS_PATTERN: bus = pattern_bus(int'(item.width), kind);
        OPERANDS_UNIFORM: bus = {LANES{pattern_lane(int'(item.width), kind)}};
        default: bus = (operand == 0) ? item.a : (operand == 1) ? item.b : item.c;
      endcase
      if (operand == 0)
        item.a = bus;
      else if (operand == 1)
        item.b = bus;
      else
        item.c = bus;
    end
    if (reset_cycles_left > 0) begin
      item.rst_n = 1'b0;
      reset_cycles_left--;
    end

    // Record the reset edges for the APB checks
    if (item.rst_n && !rst_n)
      last_rst_rise = $realtime;
    if (!item.rst_n && rst_n)
      last_rst_fall = $realtime;

    rst_n = item.rst_n;
    iss_valid = item.valid;
    iss_fwd_en = item.fwd_en;
    iss_op = item.op;
    opnd_a = item.a;
    opnd_b = item.b;
    opnd_c = item.c;
    scan_in = SCAN_CHAINS'({$urandom(), $urandom()});
  end

  // Reference model state
  int unsigned cycle = 0;
  logic [3:0] rst_seen = 4'b1111;
  bit core_checking = 1'b0;

  bit history_valid [HISTORY];
  logic [4:0] history_vd [HISTORY];
  bit history_red [HISTORY];
  logic [BUS_BITS-1:0] history_data [HISTORY];

  bit entry_valid [ACC_ENTRIES];
  layout_t entry_layout [ACC_ENTRIES];
  logic [127:0] entry_value [LANES][ACC_ENTRIES];
  int unsigned entry_written [ACC_ENTRIES];

  logic [2:0] model_flags = '0;
  logic [31:0] model_op_count = '0;
  logic [31:0] model_err_count = '0;
  int unsigned model_accepted = 0;
  int unsigned model_resets = 0;
  int lanes_modelled = LANES;

  typedef struct {
    bit valid;
    logic [4:0] tag;
    bit err;
    logic [BUS_BITS-1:0] data;
    int unsigned issued;
    bit measured;
    bit dependent;
  } expect_t;

  expect_t expected [RING];

  // Workload figures, over the accepted operations numbered from begin to end
  int unsigned measure_begin = 0;
  int unsigned measure_end = 0;
  int unsigned measure_first = 0;
  int unsigned measure_last = 0;
  int unsigned measure_results = 0;
  int unsigned lane_correct [LANES];
  int unsigned lane_dependent [LANES];
  int unsigned latency_max = 0;
  int unsigned latency_min = 0;

  // Replay of the model's issue words
  bit replay_on = 1'b0;
  int replay_expect_lines = 0;
  int replay_index = 0;
  logic [519:0] replay_expect [REPLAY_DEPTH];

  function automatic void model_reset();
    for (int d = 0; d < HISTORY; d++)
      history_valid[d] = 1'b0;
    for (int e = 0; e < ACC_ENTRIES; e++)
      entry_valid[e] = 1'b0;
    for (int s = 0; s < RING; s++)
      expected[s].valid = 1'b0;
    model_flags = '0;
    model_op_count = '0;
    model_err_count = '0;
  endfunction

  function automatic bit op_illegal(op_t op);
    if (op.reserved)
      return 1'b1;
    if (op.dot && (op.fmt == FMT_64 || op.fmt == FMT_32))
      return 1'b1;
    if ((op.acc || op.wr) && int'(op.idx) >= ACC_ENTRIES)
      return 1'b1;
    return 1'b0;
  endfunction

  // Youngest producer of a register, as a distance, or 0
  function automatic int producer_distance(logic [4:0] register);
    for (int d = 1; d <= HISTORY; d++)
      if (history_valid[d-1] && history_vd[d-1] == register)
        return d;
    return 0;
  endfunction

  // Model one accepted operation
  function automatic void model_issue(logic [31:0] word, logic [2:0] fwd_en, logic [BUS_BITS-1:0] port_a,
                                      logic [BUS_BITS-1:0] port_b, logic [BUS_BITS-1:0] port_c,
                                      output logic [BUS_BITS-1:0] data, output bit err, output bit dependent);
    op_t op;
    bit legal;
    bit hazard;
    bit layout_error;
    logic [BUS_BITS-1:0] operand [3];
    logic [4:0] source [3];
    bit source_used [3];
    tile_ctrl_t ctrl;
    lane_out_t lane;
    layout_t layout;
    logic [127:0] entry;
    int width;
    logic [63:0] mask;
    logic [63:0] sum;
    logic [63:0] reduced;

    op = op_t'(word);
    legal = !op_illegal(op);
    hazard = 1'b0;
    layout_error = 1'b0;
    dependent = 1'b0;
    data = '0;
    operand[0] = port_a;
    operand[1] = port_b;
    operand[2] = port_c;
    source[0] = op.vs_a;
    source[1] = op.vs_b;
    source[2] = op.vs_c;
    source_used[0] = 1'b1;
    source_used[1] = 1'b1;
    source_used[2] = !op.acc;

    if (legal) begin
      // Scoreboard and bypass
      for (int s = 0; s < 3; s++) begin
        int d;
        if (!source_used[s] || !fwd_en[s])
          continue;
        d = producer_distance(source[s]);
        if (d >= 1 && d < BYPASS_FIRST)
          hazard = 1'b1;
        else if (d >= BYPASS_FIRST && d <= BYPASS_LAST) begin
          if (history_red[d-1])
            hazard = 1'b1;
          else
            operand[s] = history_data[d-1];
        end
      end

      // Addend and entry table
      layout = op_layout(op.fmt, op.dot);
      ctrl = op_tile_ctrl(op, ADDEND_C);
      if (op.acc) begin
        if (entry_valid[op.idx] && entry_layout[op.idx] == layout) begin
          ctrl.addend = ADDEND_ENTRY;
          dependent = (entry_written[op.idx] == cycle - 1);
        end else begin
          ctrl.addend = ADDEND_ZERO;
          layout_error = entry_valid[op.idx];
        end
      end

      // Lanes, with a bound read at run time so that the reference is not unrolled eight times
      for (int k = 0; k < lanes_modelled; k++) begin
        entry = (int'(op.idx) < ACC_ENTRIES) ? entry_value[k][op.idx] : '0;
        lane = lane_compute(ctrl, operand[0][64*k +: 64], operand[1][64*k +: 64], operand[2][64*k +: 64], entry);
        data[64*k +: 64] = lane.result;
        if (op.wr)
          entry_value[k][op.idx] = lane.entry;
      end
      if (op.wr) begin
        entry_valid[op.idx] = 1'b1;
        entry_layout[op.idx] = layout;
        entry_written[op.idx] = cycle;
      end

      // Cross-lane reduction into lane 0
      if (op.red) begin
        width = int'(result_bits(op.fmt, op.dot));
        mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
        reduced = '0;
        for (int e = 0; e < 64 / width; e++) begin
          sum = '0;
          for (int k = 0; k < LANES; k++)
            sum = sum + ((data[64*k +: 64] >> (e * width)) & mask);
          reduced = reduced | ((sum & mask) << (e * width));
        end
        data = '0;
        data[63:0] = reduced;
      end
    end

    err = !legal || hazard || layout_error;
    if (!legal)
      model_flags[2] = 1'b1;
    else begin
      if (hazard)
        model_flags[0] = 1'b1;
      if (layout_error)
        model_flags[1] = 1'b1;
    end
    model_op_count++;
    if (err)
      model_err_count++;

    // Result history for later consumers
    for (int d = HISTORY - 1; d > 0; d--) begin
      history_valid[d] = history_valid[d-1];
      history_vd[d] = history_vd[d-1];
      history_red[d] = history_red[d-1];
      history_data[d] = history_data[d-1];
    end
    history_valid[0] = 1'b1;
    history_vd[0] = op.vd;
    history_red[0] = legal && op.red;
    history_data[0] = data;
  endfunction

  function automatic void history_idle();
    for (int d = HISTORY - 1; d > 0; d--) begin
      history_valid[d] = history_valid[d-1];
      history_vd[d] = history_vd[d-1];
      history_red[d] = history_red[d-1];
      history_data[d] = history_data[d-1];
    end
    history_valid[0] = 1'b0;
  endfunction

  // Take each cycle's inputs at the rising edge that ends it
  always @(posedge clk) begin : model_core
    bit accepted;
    logic [BUS_BITS-1:0] data;
    bit err;
    bit dependent;
    int slot;

    rst_seen = {rst_seen[2:0], rst_n};
    accepted = iss_valid && (&rst_seen);
    if (accepted) begin
      model_issue(iss_op, iss_fwd_en, opnd_a, opnd_b, opnd_c, data, err, dependent);
      slot = int'((cycle + LATENCY) % RING);
      expected[slot].valid = 1'b1;
      expected[slot].tag = iss_op[15:11];
      expected[slot].err = err;
      expected[slot].data = data;
      expected[slot].issued = cycle;
      expected[slot].measured = model_accepted >= measure_begin && model_accepted < measure_end;
      expected[slot].dependent = dependent;
      model_accepted++;
    end else begin
      history_idle();
    end

    // Every core register is reset three cycles after rst_n is seen low
    if (!rst_seen[3]) begin
      model_reset();
      model_resets++;
      core_checking = 1'b1;
    end
    cycle++;
  end

  // Check every core output in the middle of each cycle
  always @(negedge clk) begin : check_core
    int slot;
    expect_t want;
    slot = int'(cycle % RING);
    want = expected[slot];
    expected[slot].valid = 1'b0;
    if (core_checking) begin
      if (wb_valid !== want.valid) begin
        fail($sformatf("cycle %0d: wb_valid %b, expected %b (issued in cycle %0d)", cycle, wb_valid, want.valid,
                       want.issued));
      end else if (!want.valid) begin
        if (wb_tag !== '0 || wb_err !== 1'b0 || wb_data !== '0)
          fail($sformatf("cycle %0d: idle writeback bus not zero: tag %h err %b data %h", cycle, wb_tag, wb_err,
                         wb_data));
      end else begin
        check_writeback(want);
        if (replay_on)
          check_replay();
      end
    end
  end

  task automatic check_writeback(expect_t want);
    int correct;
    if (wb_tag !== want.tag || wb_err !== want.err)
      fail($sformatf("cycle %0d: tag %0d err %b, expected tag %0d err %b (issued in cycle %0d)", cycle, wb_tag,
                     wb_err, want.tag, want.err, want.issued));
    correct = 0;
    for (int k = 0; k < LANES; k++) begin
      if (wb_data[64*k +: 64] !== want.data[64*k +: 64]) begin
        fail($sformatf("cycle %0d: lane %0d data %h, expected %h (issued in cycle %0d)", cycle, k,
                       wb_data[64*k +: 64], want.data[64*k +: 64], want.issued));
      end else if (want.measured && wb_tag === want.tag && wb_err === want.err) begin
        lane_correct[k]++;
        if (want.dependent)
          lane_dependent[k]++;
        correct++;
      end
    end
    if (want.measured) begin
      if (measure_results == 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_results++;
      if (correct != 0) begin
        if (latency_min == 0 || cycle - want.issued < latency_min)
          latency_min = cycle - want.issued;
        if (cycle - want.issued > latency_max)
          latency_max = cycle - want.issued;
      end
    end
  endtask

  task automatic check_replay();
    logic [519:0] line;
    if (replay_index >= replay_expect_lines) begin
      fail($sformatf("replay: writeback %0d beyond the %0d expected lines", replay_index + 1, replay_expect_lines));
      replay_index++;
      return;
    end
    line = replay_expect[replay_index];
    if (wb_tag !== line[519:515] || wb_err !== line[514] || wb_data !== line[511:0])
      fail($sformatf("replay: writeback %0d is tag %0d err %b data %h, the model file has tag %0d err %b data %h",
                     replay_index + 1, wb_tag, wb_err, wb_data, line[519:515], line[514], line[511:0]));
    replay_index++;
  endtask

  // APB outputs rest at zero while pready is low
  bit apb_checking = 1'b0;

  always @(negedge pclk) begin : check_apb_idle
    if (!presetn)
      apb_checking <= 1'b1;
    if (apb_checking && apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0 || apb_prdata !== '0 || apb_pslverr !== 1'b0)
        fail($sformatf("APB outputs with pready %b: prdata %h pslverr %b", apb_pready, apb_prdata, apb_pslverr));
    end
  end

  `include "vmul_top_apb.sv"
  `include "vmul_top_gates.sv"
  `include "vmul_top_tests.sv"

endmodule
