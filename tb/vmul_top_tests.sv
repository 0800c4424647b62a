// Cluster testbench sequences

  typedef struct packed {
    fmt_t fmt;
    logic dot;
  } mode_t;

  localparam mode_t MODES [6] = '{
    '{FMT_64, 1'b0}, '{FMT_32, 1'b0}, '{FMT_16, 1'b0}, '{FMT_8, 1'b0}, '{FMT_16, 1'b1}, '{FMT_8, 1'b1}
  };

  localparam logic [4:0] FREE_REGISTER = 5'd16;

  int next_vd = 0;
  bit traffic_run = 1'b0;

  // Operation with its own destination and sources that nothing writes
  function automatic op_t plain_op(mode_t mode, bit sgn, bit hi);
    op_t op;
    op = '0;
    op.fmt = mode.fmt;
    op.dot = mode.dot;
    op.sgn = sgn;
    op.hi = hi;
    op.vd = 5'(next_vd);
    next_vd = (next_vd + 1) % 16;
    op.vs_a = FREE_REGISTER + 5'($urandom_range(0, 15));
    op.vs_b = FREE_REGISTER + 5'($urandom_range(0, 15));
    op.vs_c = FREE_REGISTER + 5'($urandom_range(0, 15));
    return op;
  endfunction

  function automatic mode_t random_mode();
    return MODES[$urandom_range(0, 5)];
  endfunction

  // Element patterns: zero, minus one, most negative, most positive, one, mixed, random
  function automatic logic [63:0] pattern_lane(int width, int kind);
    logic [63:0] value;
    logic [63:0] element;
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    value = '0;
    for (int i = 0; i < 64 / width; i++) begin
      case (kind % 8)
        0: element = '0;
        1: element = mask;
        2: element = 64'd1 << (width - 1);
        3: element = mask >> 1;
        4: element = 64'd1;
        5: element = (i % 2 == 1) ? mask : (64'd1 << (width - 1));
        default: element = random_word();
      endcase
      value = value | ((element & mask) << (i * width));
    end
    return value;
  endfunction

  function automatic logic [BUS_BITS-1:0] pattern_bus(int width, int kind);
    logic [BUS_BITS-1:0] bus;
    for (int k = 0; k < LANES; k++)
      bus[64*k +: 64] = pattern_lane(width, kind + k);
    return bus;
  endfunction

  function automatic logic [BUS_BITS-1:0] random_pattern_bus();
    logic [BUS_BITS-1:0] bus;
    for (int k = 0; k < LANES; k++)
      bus[64*k +: 64] = pattern_lane(8 << $urandom_range(0, 3), $urandom_range(0, 11));
    return bus;
  endfunction

  // Queue one cycle of core stimulus
  task automatic push_op(op_t op, logic [BUS_BITS-1:0] a, logic [BUS_BITS-1:0] b, logic [BUS_BITS-1:0] c,
                         logic [2:0] fwd_en = 3'b111, logic reset_n = 1'b1);
    core_item_t item;
    item = '0;
    item.rst_n = reset_n;
    item.valid = 1'b1;
    item.source = OPERANDS_GIVEN;
    item.fwd_en = fwd_en;
    item.op = op;
    item.a = a;
    item.b = b;
    item.c = c;
    core_queue.push_back(item);
  endtask

  // Operations whose operands the driver draws from a recipe
  task automatic push_recipe(op_t op, operand_source_t source, int width, int kind_a, int kind_b, int kind_c,
                             logic [2:0] fwd_en = 3'b111, logic reset_n = 1'b1);
    core_item_t item;
    item = '0;
    item.rst_n = reset_n;
    item.valid = 1'b1;
    item.source = source;
    item.width = 7'(width);
    item.kind_a = 8'(kind_a);
    item.kind_b = 8'(kind_b);
    item.kind_c = 8'(kind_c);
    item.fwd_en = fwd_en;
    item.op = op;
    core_queue.push_back(item);
  endtask

  task automatic push_random_op(op_t op, logic [2:0] fwd_en = 3'b111, logic reset_n = 1'b1);
    push_recipe(op, OPERANDS_RANDOM, 0, 0, 0, 0, fwd_en, reset_n);
  endtask

  task automatic push_idle(int cycles, logic reset_n = 1'b1);
    core_item_t item;
    item = idle_item();
    item.rst_n = reset_n;
    for (int n = 0; n < cycles; n++)
      core_queue.push_back(item);
  endtask

  // Wait until every queued operation is written back
  task automatic core_drain();
    while (core_queue.size() != 0)
      @(negedge clk);
    repeat (LATENCY + 3)
      @(negedge clk);
  endtask

  // Mixed operation on a small register set, so that dependences are frequent
  function automatic op_t random_op(bit allow_illegal);
    op_t op;
    int pick;
    op = plain_op(random_mode(), 1'($urandom()), 1'($urandom()));
    op.vd = 5'($urandom_range(0, 7));
    op.vs_a = 5'($urandom_range(0, 11));
    op.vs_b = 5'($urandom_range(0, 11));
    op.vs_c = 5'($urandom_range(0, 11));
    op.acc = ($urandom_range(0, 9) < 4);
    op.wr = ($urandom_range(0, 9) < 5);
    op.idx = 3'($urandom_range(0, ACC_ENTRIES - 1));
    op.red = ($urandom_range(0, 9) < 2);
    if (allow_illegal) begin
      pick = $urandom_range(0, 39);
      if (pick == 0)
        op.reserved = 1'b1;
      else if (pick == 1)
        op.fmt = fmt_t'($urandom_range(0, 1));
      else if (pick == 2)
        op.idx = 3'($urandom_range(ACC_ENTRIES, 7));
      if (pick == 1)
        op.dot = 1'b1;
    end
    return op;
  endfunction

  function automatic logic [2:0] random_fwd();
    return ($urandom_range(0, 7) == 0) ? 3'($urandom()) : 3'b111;
  endfunction

  task automatic push_random_ops(int count, int idle_percent, bit allow_illegal);
    for (int n = 0; n < count; n++) begin
      if (int'($urandom_range(0, 99)) < idle_percent)
        push_idle(1);
      else
        push_random_op(random_op(allow_illegal), random_fwd());
    end
  endtask

  // Keep a few operations queued while traffic_run is set
  task automatic run_traffic(bit allow_illegal);
    while (traffic_run) begin
      if (core_queue.size() < 4)
        push_random_ops(4, 20, allow_illegal);
      @(negedge clk);
    end
  endtask

  // Quiet reads of the core-domain registers
  task automatic read_core_registers();
    apb_result_t r;
    apb_read(ADDR_STATUS, r);
    apb_read(ADDR_OP_COUNT, r);
    apb_read(ADDR_ERR_COUNT, r);
  endtask

  task automatic wait_reset_settled();
    while (!rst_n || $realtime < last_rst_rise + RESET_SETTLE_NS)
      @(negedge pclk);
  endtask

  // Power virus
  //
  // Radix-4 Booth digit i is -2*b[2i+1] + b[2i] + b[2i-1]. B alternates between
  // 0x6666...6, whose digits are -2, +2, -2, ..., and 0xCCCC...CD, whose digits
  // are +1, -1, +1, ..., so the one, two and negate selects of all 32 digits flip
  // every cycle. A alternates between 0x5555...5 with the double digits and
  // 0xAAAA...A with the single ones, which makes 2A of one cycle equal A of the
  // next and so turns over every partial-product bit as the negate flips.
  localparam logic [63:0] BOOTH_B_DOUBLE = 64'h6666_6666_6666_6666;
  localparam logic [63:0] BOOTH_B_SINGLE = 64'hCCCC_CCCC_CCCC_CCCD;
  localparam logic [63:0] BOOTH_A_DOUBLE = 64'h5555_5555_5555_5555;
  localparam logic [63:0] BOOTH_A_SINGLE = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam int WORKLOAD_OPS = 400;
  localparam int WORKLOAD_WARMUP = 24;

  task automatic test_workload();
    op_t op;
    logic [BUS_BITS-1:0] a;
    logic [BUS_BITS-1:0] b;
    logic [BUS_BITS-1:0] c;
    int unsigned window;
    int unsigned total;
    int unsigned slowest;
    real lane_ops;
    real dependent;

    $display("workload: %0d signed 64x64 multiply-adds accumulating into entry 0 in every lane", WORKLOAD_OPS);
    op = plain_op(MODES[0], 1'b1, 1'b0);
    op.acc = 1'b1;
    op.wr = 1'b1;
    op.idx = '0;
    op.vd = 5'd1;
    op.vs_a = 5'd2;
    op.vs_b = 5'd3;
    op.vs_c = 5'd4;
    measure_begin = model_accepted + WORKLOAD_WARMUP;
    measure_end = model_accepted + WORKLOAD_OPS;
    for (int n = 0; n < WORKLOAD_OPS; n++) begin
      a = {LANES{(n % 2 == 0) ? BOOTH_A_DOUBLE : BOOTH_A_SINGLE}};
      b = {LANES{(n % 2 == 0) ? BOOTH_B_DOUBLE : BOOTH_B_SINGLE}};
      c = ~a;
      push_op(op, a, b, c);
    end
    core_drain();

    // Report the steady state
    window = measure_last - measure_first + 1;
    total = 0;
    slowest = lane_dependent[0];
    for (int k = 0; k < LANES; k++) begin
      total += lane_correct[k];
      if (lane_dependent[k] < slowest)
        slowest = lane_dependent[k];
    end
    lane_ops = real'(total) / real'(window);
    dependent = real'(slowest) / real'(window);
    $display("workload: %0d writebacks checked over %0d cycles from cycle %0d", measure_results, window,
             measure_first);
    $display("FIGURE lane_ops_per_cycle %0.3f", lane_ops);
    $display("FIGURE dependent_acc_per_cycle %0.3f", dependent);
    if (latency_min == latency_max && latency_max != 0)
      $display("FIGURE madd_latency_cycles %0d", latency_max);
    else
      fail($sformatf("workload: latency varied from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // Every width, signedness and half
  task automatic test_modes();
    op_t op;
    logic [BUS_BITS-1:0] a;
    logic [BUS_BITS-1:0] b;
    logic [BUS_BITS-1:0] c;
    int width;
    int entry;

    $display("modes: accumulates on entries not written since reset");
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      op = plain_op(random_mode(), 1'($urandom()), 1'($urandom()));
      op.acc = 1'b1;
      op.idx = 3'(e);
      push_random_op(op);
    end

    $display("modes: signed 64x64 with A=1, B=-1, C=2, and unsigned carries out of the low half");
    a = '0;
    b = '0;
    c = '0;
    for (int k = 0; k < LANES; k++) begin
      a[64*k +: 64] = (k < 4) ? 64'd1 : '1;
      b[64*k +: 64] = '1;
      c[64*k +: 64] = (k < 4) ? 64'd2 : '1;
    end
    for (int sgn = 0; sgn < 2; sgn++)
      for (int hi = 0; hi < 2; hi++)
        push_op(plain_op(MODES[0], 1'(sgn), 1'(hi)), a, b, c);

    $display("modes: every width and signedness, low and high halves, corner operands");
    for (int m = 0; m < 6; m++)
      for (int sgn = 0; sgn < 2; sgn++)
        for (int kind = 0; kind < 8; kind++)
          for (int hi = 0; hi < 2; hi++)
            push_recipe(plain_op(MODES[m], 1'(sgn), 1'(hi)), OPERANDS_PATTERN, 64 >> MODES[m].fmt, kind, 3 * kind + 1,
                        5 * kind + 2);
    core_drain();

    $display("modes: accumulate chains in every layout, back to back and with gaps");
    for (int m = 0; m < 6; m++)
      for (int sgn = 0; sgn < 2; sgn++) begin
        entry = (2 * m + sgn) % ACC_ENTRIES;
        op = plain_op(MODES[m], 1'(sgn), 1'b0);
        op.wr = 1'b1;
        op.idx = 3'(entry);
        push_random_op(op);
        for (int n = 0; n < 8; n++) begin
          op = plain_op(MODES[m], 1'(sgn), 1'(n % 2));
          op.acc = 1'b1;
          op.wr = (n != 5);
          op.idx = 3'(entry);
          push_random_op(op);
          if (n == 3)
            push_idle(2);
        end
      end
    core_drain();

    $display("modes: reduction across lanes in every width");
    for (int m = 0; m < 6; m++)
      for (int sgn = 0; sgn < 2; sgn++)
        for (int hi = 0; hi < 2; hi++) begin
          width = 64 >> MODES[m].fmt;
          op = plain_op(MODES[m], 1'(sgn), 1'(hi));
          op.red = 1'b1;
          push_recipe(op, OPERANDS_UNIFORM, width, 3, 3, 1);
          push_random_op(op);
        end

    $display("modes: reduction that writes and accumulates per lane");
    op = plain_op(MODES[1], 1'b1, 1'b0);
    op.red = 1'b1;
    op.wr = 1'b1;
    op.idx = '0;
    push_random_op(op);
    op.acc = 1'b1;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b1, 1'b1);
    op.acc = 1'b1;
    op.idx = '0;
    push_random_op(op);
    core_drain();

    $display("modes: illegal words of every kind");
    op = plain_op(MODES[0], 1'b1, 1'b0);
    op.wr = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b0, 1'b0);
    op.reserved = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b1, 1'b1);
    op.acc = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b1, 1'b0);
    op.dot = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b1, 1'b0);
    op.dot = 1'b1;
    op.red = 1'b1;
    push_random_op(op);
    for (int idx = ACC_ENTRIES; idx < 8; idx++) begin
      op = plain_op(random_mode(), 1'b1, 1'b0);
      op.idx = 3'(idx);
      op.acc = 1'b1;
      push_random_op(op);
      op.acc = 1'b0;
      op.wr = 1'b1;
      push_random_op(op);
      op.acc = 1'b1;
      op.red = 1'b1;
      push_random_op(op);
      op.acc = 1'b0;
      op.wr = 1'b0;
      op.red = 1'b0;
      push_random_op(op);
    end
    op = plain_op(MODES[0], 1'b1, 1'b0);
    op.acc = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    core_drain();

    $display("modes: layout mismatches and relayout");
    op = plain_op(MODES[1], 1'b0, 1'b0);
    op.wr = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op = plain_op(MODES[2], 1'b0, 1'b0);
    op.acc = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b0, 1'b1);
    op.acc = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op = plain_op(MODES[5], 1'b1, 1'b0);
    op.acc = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op = plain_op(MODES[2], 1'b1, 1'b0);
    op.acc = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op.hi = 1'b1;
    push_random_op(op);
    op = plain_op(MODES[3], 1'b1, 1'b0);
    op.acc = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd2;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b0, 1'b0);
    op.wr = 1'b1;
    op.idx = 3'd3 % ACC_ENTRIES;
    push_random_op(op);
    op = plain_op(MODES[4], 1'b0, 1'b1);
    op.acc = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd3 % ACC_ENTRIES;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b1, 1'b1);
    op.acc = 1'b1;
    op.idx = 3'd3 % ACC_ENTRIES;
    push_random_op(op);
    core_drain();

    read_core_registers();
    apb_expect(ADDR_STATUS, 32'h6);
  endtask

  // Producer and consumer at a distance, with the cycles between idle, busy or mixed
  typedef enum int {
    PRODUCER_PLAIN,
    PRODUCER_RED,
    PRODUCER_ILLEGAL,
    PRODUCER_ILLEGAL_RED
  } producer_t;

  localparam logic [4:0] BYPASS_REGISTER = 5'd9;

  task automatic bypass_case(int distance, int fill, int source, producer_t producer, logic [2:0] fwd_en,
                             bit consumer_acc = 1'b0);
    op_t op;
    op = plain_op(random_mode(), 1'($urandom()), 1'($urandom()));
    op.vd = BYPASS_REGISTER;
    op.red = (producer == PRODUCER_RED || producer == PRODUCER_ILLEGAL_RED);
    op.reserved = (producer == PRODUCER_ILLEGAL || producer == PRODUCER_ILLEGAL_RED);
    push_random_op(op);
    for (int i = 1; i < distance; i++) begin
      if (fill == 0 || (fill == 2 && i % 2 == 1)) begin
        push_idle(1);
      end else begin
        op = plain_op(random_mode(), 1'($urandom()), 1'($urandom()));
        op.vd = 5'(10 + i % 6);
        op.red = ($urandom_range(0, 3) == 0);
        push_random_op(op);
      end
    end
    op = plain_op(random_mode(), 1'($urandom()), 1'($urandom()));
    op.vd = 5'd20;
    op.acc = consumer_acc;
    op.idx = '0;
    if (source == 0 || source == 3)
      op.vs_a = BYPASS_REGISTER;
    if (source == 1 || source == 3)
      op.vs_b = BYPASS_REGISTER;
    if (source == 2 || source == 3)
      op.vs_c = BYPASS_REGISTER;
    push_random_op(op, fwd_en);
  endtask

  task automatic test_bypass();
    op_t op;

    $display("bypass: distances 1 to 12 for each source, gaps idle, busy and mixed");
    for (int d = 1; d <= 12; d++)
      for (int fill = 0; fill < 3; fill++)
        for (int source = 0; source < 4; source++)
          bypass_case(d, fill, source, PRODUCER_PLAIN, 3'b111);
    core_drain();

    $display("bypass: forwarding disabled per source");
    for (int d = 1; d <= 10; d++)
      for (int source = 0; source < 3; source++) begin
        bypass_case(d, d % 3, source, PRODUCER_PLAIN, ~(3'b001 << source));
        bypass_case(d, d % 3, 3, PRODUCER_PLAIN, ~(3'b001 << source));
      end
    core_drain();

    $display("bypass: reduction and illegal producers");
    for (int d = 1; d <= 11; d++) begin
      bypass_case(d, d % 3, d % 4, PRODUCER_RED, 3'b111);
      bypass_case(d, (d + 1) % 3, 3, PRODUCER_ILLEGAL, 3'b111);
      bypass_case(d, (d + 2) % 3, d % 3, PRODUCER_ILLEGAL_RED, 3'b111);
    end
    core_drain();

    $display("bypass: C of an accumulate is no source");
    for (int d = 1; d <= 10; d++) begin
      bypass_case(d, 1, 2, PRODUCER_PLAIN, 3'b111, 1'b1);
      bypass_case(d, 0, 2, PRODUCER_RED, 3'b111, 1'b1);
    end
    core_drain();

    $display("bypass: the youngest producer decides");
    for (int older = 2; older <= 12; older++)
      for (int younger = 1; younger < older; younger += 2) begin
        op = plain_op(random_mode(), 1'b0, 1'b0);
        op.vd = BYPASS_REGISTER;
        op.red = (older % 3 == 0);
        push_random_op(op);
        for (int i = 1; i < older; i++) begin
          if (i == older - younger) begin
            op = plain_op(random_mode(), 1'b1, 1'b1);
            op.vd = BYPASS_REGISTER;
            push_random_op(op);
          end else begin
            push_idle(1);
          end
        end
        op = plain_op(random_mode(), 1'b1, 1'b0);
        op.vs_a = BYPASS_REGISTER;
        op.vs_b = BYPASS_REGISTER;
        push_random_op(op);
      end
    core_drain();

    $display("bypass: an illegal consumer reports only ILLEGAL");
    apb_expect(ADDR_STATUS, 32'h5);
    begin
      apb_result_t r;
      apb_write(ADDR_STATUS, 32'h5, r);
    end
    op = plain_op(MODES[0], 1'b0, 1'b0);
    op.vd = BYPASS_REGISTER;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b0, 1'b0);
    op.reserved = 1'b1;
    op.vs_a = BYPASS_REGISTER;
    push_random_op(op);
    core_drain();
    apb_expect(ADDR_STATUS, 32'h4);
    read_core_registers();
  endtask

  // Every register, the handshake, write one to clear and unmapped offsets
  task automatic test_apb();
    apb_result_t r;
    op_t op;
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h03C, 12'h100, 12'h400, 12'h800,
                                   12'hFFC, 12'h017};

    $display("apb: first STATUS read after reset");
    apb_expect(ADDR_STATUS, 32'h0);

    $display("apb: ID at every byte offset, writes to read-only registers");
    for (int offset = 0; offset < 4; offset++)
      apb_read(ADDR_ID + 12'(offset), r);
    apb_write(ADDR_ID, $urandom(), r);
    apb_write(ADDR_OP_COUNT, $urandom(), r);
    apb_write(ADDR_ERR_COUNT + 12'd2, $urandom(), r);
    apb_read(ADDR_ID, r);
    apb_expect(ADDR_OP_COUNT, 32'h0);
    apb_expect(ADDR_ERR_COUNT + 12'd3, 32'h0);

    $display("apb: CTRL");
    apb_read(ADDR_CTRL, r);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, r);
    apb_read(ADDR_CTRL + 12'd1, r);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, r);
    apb_read(ADDR_CTRL, r);
    apb_write(ADDR_CTRL, 32'h1, r);
    apb_read(ADDR_CTRL, r);

    $display("apb: unmapped offsets");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], r);
      apb_write(unmapped[i], '1, r);
    end
    apb_read(ADDR_CTRL, r);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_OP_COUNT, 32'h0);

    $display("apb: sticky flags from a hazard, a layout mismatch and an illegal word");
    op = plain_op(MODES[0], 1'b0, 1'b0);
    op.vd = 5'd3;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b0, 1'b0);
    op.vs_b = 5'd3;
    push_random_op(op);
    core_drain();
    apb_expect(ADDR_STATUS, 32'h1);
    op = plain_op(MODES[2], 1'b0, 1'b0);
    op.wr = 1'b1;
    push_random_op(op);
    op = plain_op(MODES[3], 1'b0, 1'b0);
    op.acc = 1'b1;
    push_random_op(op);
    core_drain();
    apb_expect(ADDR_STATUS, 32'h3);
    op = plain_op(MODES[3], 1'b0, 1'b0);
    op.reserved = 1'b1;
    push_random_op(op);
    core_drain();
    apb_expect(ADDR_STATUS, 32'h7);
    apb_expect(ADDR_OP_COUNT, 32'd5);
    apb_expect(ADDR_ERR_COUNT, 32'd3);

    $display("apb: write one to clear");
    apb_write(ADDR_STATUS, 32'h0, r);
    apb_expect(ADDR_STATUS, 32'h7);
    apb_write(ADDR_STATUS, 32'hFFFF_FFF8, r);
    apb_expect(ADDR_STATUS, 32'h7);
    apb_write(ADDR_STATUS, 32'h2, r);
    apb_expect(ADDR_STATUS, 32'h5);
    apb_write(ADDR_STATUS, 32'h1, r);
    apb_expect(ADDR_STATUS, 32'h4);
    apb_write(ADDR_STATUS, 32'h4, r);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_ERR_COUNT, 32'd3);

    $display("apb: back-to-back handshakes");
    for (int n = 0; n < 12; n++) begin
      case (n % 4)
        0: apb_read(ADDR_STATUS, r);
        1: apb_read(ADDR_OP_COUNT, r);
        2: apb_write(ADDR_STATUS, 32'h0, r);
        default: apb_read(ADDR_ERR_COUNT, r);
      endcase
    end

    $display("apb: reads while traffic runs");
    traffic_run = 1'b1;
    fork
      run_traffic(1'b1);
      begin
        for (int n = 0; n < 24; n++) begin
          case (n % 5)
            0: apb_read(ADDR_STATUS, r);
            1: apb_read(ADDR_OP_COUNT, r);
            2: apb_read(ADDR_ID, r);
            3: apb_read(ADDR_ERR_COUNT, r);
            default: apb_read(ADDR_CTRL, r);
          endcase
          if (n % 3 == 0)
            repeat (n % 4) @(negedge pclk);
        end
        traffic_run = 1'b0;
      end
    join
    core_drain();
    read_core_registers();

    $display("apb: HAZARD cleared while hazards keep setting it");
    apb_write(ADDR_STATUS, 32'h7, r);
    traffic_run = 1'b1;
    fork
      while (traffic_run) begin
        op = plain_op(MODES[0], 1'b0, 1'b0);
        op.vd = 5'd4;
        push_random_op(op);
        op = plain_op(MODES[0], 1'b0, 1'b0);
        op.vs_a = 5'd4;
        push_random_op(op);
        @(negedge clk);
        @(negedge clk);
      end
      begin
        repeat (3) @(negedge pclk);
        apb_write(ADDR_STATUS, 32'h1, r);
        repeat (4) @(negedge pclk);
        traffic_run = 1'b0;
      end
    join
    core_drain();
    apb_expect(ADDR_STATUS, 32'h1);

    $display("apb: CG_FORCE on with traffic");
    apb_write(ADDR_CTRL, 32'h1, r);
    repeat (2) @(negedge pclk);
    push_random_ops(300, 15, 1'b1);
    core_drain();
    read_core_registers();
    apb_write(ADDR_CTRL, 32'h0, r);
    apb_read(ADDR_CTRL, r);
    push_random_ops(100, 15, 1'b1);
    core_drain();
    read_core_registers();
  endtask

  // Operations across a core reset: the discard window, ignored issues and the first accepted cycle
  task automatic reset_in_traffic(int low_cycles);
    op_t op;
    core_item_t item;
    push_random_ops(24, 10, 1'b1);
    for (int n = 0; n < 9; n++) begin
      op = random_op(1'b0);
      op.vd = 5'(n % 8);
      push_random_op(op);
    end
    for (int n = 0; n < low_cycles + 3; n++) begin
      op = random_op(1'b1);
      op.wr = 1'b1;
      op.idx = 3'd0;
      push_random_op(op, 3'b111, n >= low_cycles);
    end
    op = plain_op(MODES[0], 1'b1, 1'b0);
    op.wr = 1'b1;
    op.idx = 3'd0;
    op.vs_a = 5'd7;
    op.vs_b = 5'd6;
    push_random_op(op);
    op = plain_op(MODES[0], 1'b1, 1'b1);
    op.acc = 1'b1;
    op.wr = 1'b1;
    op.idx = 3'd0;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b0, 1'b0);
    op.acc = 1'b1;
    op.idx = 3'd1;
    push_random_op(op);
    push_random_ops(20, 10, 1'b1);
  endtask

  // Run the core clock at another period
  task automatic set_core_period(realtime period);
    clk_low = $floor(period * 500.0) / 1000.0;
    clk_high = period - clk_low;
  endtask

  localparam int QUIET_RESET_CYCLES [4] = '{1, 2, 4, 9};
  localparam realtime SLOW_CLK_NS = 8.0;
  localparam realtime SLOW_SETTLE_NS = 120.0;
  localparam int BUSY_RESET_CYCLES [4] = '{1, 3, 6, 12};

  task automatic test_core_reset();
    apb_result_t r;
    int resets;

    $display("core reset: pulses of 1, 2, 4 and 9 cycles in mid-traffic with APB quiet");
    for (int n = 0; n < 4; n++) begin
      resets = model_resets;
      reset_in_traffic(QUIET_RESET_CYCLES[n]);
      core_drain();
      if (model_resets == resets)
        fail("core reset: the reset did not reach the model");
      wait_reset_settled();
      read_core_registers();
    end

    $display("core reset: held in reset, with reads and writes of every register");
    push_random_ops(30, 10, 1'b1);
    core_drain();
    reset_cycles_left = 400;
    #(RESET_SEEN_NS + 10.0);
    apb_read(ADDR_STATUS, r);
    apb_read(ADDR_OP_COUNT, r);
    apb_read(ADDR_ERR_COUNT, r);
    apb_write(ADDR_STATUS, 32'h7, r);
    apb_read(ADDR_ID, r);
    apb_write(ADDR_CTRL, 32'h1, r);
    apb_read(ADDR_CTRL, r);
    apb_write(ADDR_OP_COUNT, 32'h1, r);
    apb_read(ADDR_STATUS + 12'd1, r);
    apb_read(12'h024, r);

    $display("core reset: access in the first APB cycle after rst_n rises");
    while (!rst_n)
      @(negedge clk);
    apb_read(ADDR_STATUS, r);
    wait_reset_settled();
    $display("core reset: first STATUS read after the reset");
    apb_expect(ADDR_STATUS, 32'h0);
    read_core_registers();

    $display("core reset: long reset while a read waits");
    push_random_ops(20, 10, 1'b1);
    core_drain();
    fork
      apb_read(ADDR_OP_COUNT, r, CLASS_RESET_DURING);
      begin
        wait (apb_in_access);
        #(10.0);
        reset_cycles_left = 150;
      end
    join
    wait_reset_settled();
    apb_expect(ADDR_OP_COUNT, 32'h0);

    $display("core reset: pulses of 1, 3, 6 and 12 cycles with APB busy");
    traffic_run = 1'b1;
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          reset_in_traffic(BUSY_RESET_CYCLES[n]);
          while (core_queue.size() != 0)
            @(negedge clk);
          repeat (20) @(negedge clk);
        end
        traffic_run = 1'b0;
      end
      while (traffic_run) begin
        apb_read(ADDR_OP_COUNT, r);
        apb_read(ADDR_STATUS, r);
        apb_read(ADDR_ERR_COUNT, r);
      end
    join
    core_drain();
    wait_reset_settled();
    read_core_registers();

    // The core domain takes a request two or three clk edges after it rises,
    // which at this period comes after the next pclk edge, so the request
    // fields of the clear handshake must still hold when it is taken.
    $display("core reset: first reads after a reset with clk at %0.1f ns, slower than a third of pclk", SLOW_CLK_NS);
    set_core_period(SLOW_CLK_NS);
    push_random_ops(20, 10, 1'b1);
    core_drain();
    reset_cycles_left = 3;
    while (reset_cycles_left != 0 || !rst_n)
      @(negedge clk);
    #(SLOW_SETTLE_NS);
    apb_expect(ADDR_STATUS, 32'h0);
    read_core_registers();
    push_random_ops(20, 10, 1'b1);
    core_drain();
    read_core_registers();
    set_core_period(clk_period);
  endtask

  // Short core resets while an APB read waits on the handshake
  task automatic test_reset_pulse();
    apb_result_t r;
    int waits;
    realtime offset;

    $display("reset pulse: wait states of an undisturbed read");
    push_random_ops(20, 10, 1'b1);
    core_drain();
    apb_read(ADDR_OP_COUNT, r);
    waits = r.waits;
    $display("reset pulse: OP_COUNT read took %0d wait states", waits);

    for (int width = 1; width <= 4; width += 3)
      for (int place = 0; place < 2; place++) begin
        offset = PCLK_HALF * 2.0 * real'(waits) * (place == 0 ? 0.3 : 0.45);
        if (offset < PCLK_HALF + 1.0)
          offset = PCLK_HALF + 1.0;
        $display("reset pulse: %0d clk cycles at %0.1f ns into the access, traffic running", width, offset);
        push_random_ops(20, 10, 1'b0);
        traffic_run = 1'b1;
        fork
          run_traffic(1'b1);
          begin
            fork
              apb_read((place == 0) ? ADDR_OP_COUNT : ADDR_STATUS, r, CLASS_RESET_DURING);
              begin
                wait (apb_in_access);
                #(offset - PCLK_HALF);
                reset_cycles_left = width;
              end
            join
            apb_read(ADDR_STATUS, r);
            apb_read(ADDR_OP_COUNT, r);
            apb_read(ADDR_ERR_COUNT, r);
            traffic_run = 1'b0;
          end
        join
        core_drain();
        read_core_registers();
      end

    $display("reset pulse: STATUS read right after a pulse in an idle core");
    reset_cycles_left = 1;
    @(negedge pclk);
    apb_read(ADDR_STATUS, r);
    wait_reset_settled();
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_OP_COUNT, 32'h0);
  endtask

  // APB reset alone, with the core running
  task automatic test_apb_reset();
    apb_result_t r;
    op_t op;

    $display("apb reset: flags and counters are kept, CTRL returns to zero");
    apb_write(ADDR_CTRL, 32'h1, r);
    op = plain_op(MODES[0], 1'b0, 1'b0);
    op.vd = 5'd3;
    push_random_op(op);
    op = plain_op(MODES[1], 1'b0, 1'b0);
    op.vs_a = 5'd3;
    push_random_op(op);
    op = plain_op(MODES[3], 1'b0, 1'b0);
    op.reserved = 1'b1;
    push_random_op(op);
    core_drain();
    apb_expect(ADDR_STATUS, 32'h5);
    presetn_pulse(2);
    apb_expect(ADDR_STATUS, 32'h5);
    apb_expect(ADDR_OP_COUNT, 32'd3);
    apb_expect(ADDR_CTRL, 32'h0);

    $display("apb reset: presetn in the cycle after a handshake read, core traffic running");
    traffic_run = 1'b1;
    fork
      run_traffic(1'b1);
      begin
        for (int n = 0; n < 6; n++) begin
          apb_write(ADDR_CTRL, 32'h1, r);
          case (n % 3)
            0: apb_read(ADDR_STATUS, r);
            1: apb_read(ADDR_OP_COUNT, r);
            default: apb_write(ADDR_STATUS, 32'h0, r);
          endcase
          presetn_pulse(1 + 2 * n);
          apb_read(ADDR_CTRL, r);
          apb_read(ADDR_ERR_COUNT, r);
        end
        traffic_run = 1'b0;
      end
    join
    core_drain();
    read_core_registers();
  endtask

  // Issue words and writebacks from the reference model
  logic [1571:0] issue_words [REPLAY_DEPTH];

  task automatic count_hex_lines(string path, output int lines, output bit found);
    int file;
    string line;
    lines = 0;
    file = $fopen(path, "r");
    found = (file != 0);
    if (!found)
      return;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "/" || line.substr(0, 0) == "\n")
        continue;
      lines++;
    end
    $fclose(file);
  endtask

  task automatic test_replay();
    string issue_path;
    string expect_path;
    int issue_lines;
    bit found;
    logic [1571:0] word;
    core_item_t item;

    issue_path = "tests/cases/top_model_issue.hex";
    expect_path = "tests/cases/top_model_expect.hex";
    count_hex_lines(issue_path, issue_lines, found);
    if (!found) begin
      fail($sformatf("replay: %s is missing", issue_path));
      return;
    end
    count_hex_lines(expect_path, replay_expect_lines, found);
    if (!found) begin
      fail($sformatf("replay: %s is missing", expect_path));
      return;
    end
    if (issue_lines == 0 || issue_lines > REPLAY_DEPTH || replay_expect_lines > REPLAY_DEPTH) begin
      fail($sformatf("replay: %0d issue lines and %0d writeback lines", issue_lines, replay_expect_lines));
      return;
    end
    $readmemh(issue_path, issue_words, 0, issue_lines - 1);
    if (replay_expect_lines != 0)
      $readmemh(expect_path, replay_expect, 0, replay_expect_lines - 1);
    $display("replay: %0d issue words, %0d writebacks expected", issue_lines, replay_expect_lines);

    // Reset, then one word a cycle from the first accepting cycle
    replay_on = 1'b1;
    replay_index = 0;
    push_idle(4, 1'b0);
    push_idle(3);
    for (int n = 0; n < issue_lines; n++) begin
      word = issue_words[n];
      item = '0;
      item.rst_n = 1'b1;
      item.source = OPERANDS_GIVEN;
      item.valid = word[1571];
      item.fwd_en = word[1570:1568];
      item.op = word[1567:1536];
      item.a = word[1535:1024];
      item.b = word[1023:512];
      item.c = word[511:0];
      core_queue.push_back(item);
    end
    core_drain();
    replay_on = 1'b0;
    if (replay_index != replay_expect_lines)
      fail($sformatf("replay: %0d writebacks seen, the model file has %0d", replay_index, replay_expect_lines));
  endtask

  // Random traffic in bursts, with reads during and after each
  task automatic test_random(int phases);
    apb_result_t r;
    int burst;
    int reset_at;

    for (int phase = 0; phase < phases; phase++) begin
      burst = $urandom_range(60, 160);
      reset_at = ($urandom_range(0, 2) == 0) ? $urandom_range(10, burst - 10) : -1;
      $display("random: burst %0d of %0d operations%s", phase, burst,
               (reset_at >= 0) ? ", with a core reset" : "");
      fork
        begin
          for (int n = 0; n < burst; n++) begin
            if (n == reset_at)
              push_idle($urandom_range(1, 6), 1'b0);
            push_random_ops(1, 25, 1'b1);
          end
        end
        begin
          for (int n = 0; n < 3; n++) begin
            case ($urandom_range(0, 2))
              0: apb_read(ADDR_STATUS, r);
              1: apb_read(ADDR_OP_COUNT, r);
              default: apb_read(ADDR_ERR_COUNT, r);
            endcase
          end
        end
      join
      core_drain();
      wait_reset_settled();
      read_core_registers();
      apb_write(ADDR_STATUS, 32'($urandom_range(0, 7)), r);
      apb_read(ADDR_STATUS, r);
      if ($urandom_range(0, 2) == 0)
        apb_write(ADDR_CTRL, 32'($urandom_range(0, 1)), r);
    end
  endtask

  // Start both domains out of reset and run the chosen test
  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int d = 0; d < HISTORY; d++)
      history_valid[d] = 1'b0;
    for (int s = 0; s < RING; s++)
      expected[s].valid = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_correct[k] = 0;
      lane_dependent[k] = 0;
    end
    reset_cycles_left = 10;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    override_changed(1'b1);
    wait_reset_settled();
    $display("%s: both resets released at %0.3f ns, clk period %0.3f ns, clock gates %s", test_name, $realtime,
             clk_period, gate_check_text(gate_check));

    case (test_name)
      "workload": test_workload();
      "modes": test_modes();
      "bypass": test_bypass();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "reset_pulse": test_reset_pulse();
      "apb_reset": test_apb_reset();
      "replay": test_replay();
      "random": test_random(8);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_drain();
    $display("%s: %0d operations accepted, %0d APB transfers, %0d core resets modelled, %0d clock-gate edges judged",
             test_name, model_accepted, apb_transfers, model_resets, gate_checks);
    if (gate_check && gate_checks == 0)
      fail("clock gates: no edge was judged");
    finish_bench();
  end
