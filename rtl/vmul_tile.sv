// Lane tile

module vmul_tile
  import vmul_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cg_force,
  input  logic                        in_valid,
  input  tile_ctrl_t                  in_ctrl,
  input  logic [LANE_BITS-1:0]        in_a,
  input  logic [LANE_BITS-1:0]        in_b,
  input  logic [LANE_BITS-1:0]        in_c,
  output logic [LANE_BITS-1:0]        out_res,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  typedef struct packed {
    fmt_t                fmt;
    logic                dot;
    logic                sgn;
    logic                hi;
    addend_t             addend;
    logic                wr;
    logic [IDX_BITS-1:0] idx;
  } stage_ctrl_t;

  localparam int STAGES = 5;
  localparam logic [TREE_ROWS-1:0][SUM_BITS-1:0] LOW_REACH = tree_reach(pp_reach(0));
  localparam logic [TREE_ROWS-1:0][SUM_BITS-1:0] HIGH_REACH = tree_reach(pp_reach(1));

  logic reset_n;
  logic gate_force;
  logic accept;
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic r4_valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;
  logic [ACC_ENTRIES-1:0] entry_write;
  logic [ACC_ENTRIES-1:0] entry_read;
  logic [ACC_ENTRIES-1:0] entry_enable;

  tile_ctrl_t r1_ctrl;
  logic [LANE_BITS-1:0] r1_a;
  logic [LANE_BITS-1:0] r1_b;
  logic [LANE_BITS-1:0] r1_c;

  stage_ctrl_t e1_ctrl;
  logic [LANE_BITS-1:0] e1_a;
  logic [LANE_BITS-1:0] e1_b;
  logic [LANE_BITS-1:0] e1_c;
  logic [BOOTH_DIGITS-1:0] e1_one;
  logic [BOOTH_DIGITS-1:0] e1_two;
  logic [BOOTH_DIGITS-1:0] e1_neg;
  logic [7:0] e1_correction;

  stage_ctrl_t r2_ctrl;
  array_mode_t r2_mode;
  logic [LANE_BITS-1:0] r2_a;
  logic [LANE_BITS-1:0] r2_c;
  logic [BOOTH_DIGITS-1:0] r2_one;
  logic [BOOTH_DIGITS-1:0] r2_two;
  logic [BOOTH_DIGITS-1:0] r2_neg;
  logic [7:0] r2_correction;

  logic [SUM_BITS-1:0] e2_starts;
  logic [PP_ROWS-1:0][SUM_BITS-1:0] e2_rows_low;
  logic [PP_ROWS-1:0][SUM_BITS-1:0] e2_rows_high;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] e2_tree_low;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] e2_tree_high;

  stage_ctrl_t r3_ctrl;
  logic [LANE_BITS-1:0] r3_c;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] r3_tree_low;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] r3_tree_high;

  logic [SUM_BITS-1:0] e3_sum;
  logic [SUM_BITS-1:0] e3_carry;

  logic [ACC_ENTRIES-1:0] e3_read;
  logic [ACC_ENTRIES-1:0] e3_write;

  layout_t r4_layout;
  logic r4_hi;
  logic [ACC_ENTRIES-1:0] r4_read;
  logic [ACC_ENTRIES-1:0] r4_write;
  logic [SUM_BITS-1:0] r4_sum;
  logic [SUM_BITS-1:0] r4_carry;

  logic [SUM_BITS-1:0] e4_starts;
  logic [SUM_BITS-1:0] e4_sum;
  logic [SUM_BITS-1:0] e4_carry;

  layout_t r5_layout;
  logic r5_hi;
  logic [SUM_BITS-1:0] r5_sum;
  logic [SUM_BITS-1:0] r5_carry;

  logic [LANE_BITS-1:0] e5_result;

  assign scan_out = '0;

  // Register reset and valids
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      gate_force <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      gate_force <= cg_force;
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  assign accept = in_valid & reset_n;

  // Gate each stage by valid
  // The override is registered here because the top's copy arrives too late
  // for the first stage's gate enable, which is due ahead of its clock.
  assign stage_enable[0] = accept | gate_force;
  assign stage_enable[1] = r1_valid | gate_force;
  assign stage_enable[2] = r2_valid | gate_force;
  assign stage_enable[3] = r3_valid | gate_force;
  assign stage_enable[4] = r4_valid | gate_force;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    vmul_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[s]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // Register the inputs (R1)
  always_ff @(posedge stage_clk[0]) begin
    r1_ctrl <= in_ctrl;
    r1_a <= in_a;
    r1_b <= in_b;
    r1_c <= in_c;
  end

  // Select operands and encode B (E1)
  vmul_bypass u_bypass (
    .clk(clk),
    .port_a(r1_a),
    .port_b(r1_b),
    .port_c(r1_c),
    .sel_a(r1_ctrl.sel_a),
    .sel_b(r1_ctrl.sel_b),
    .sel_c(r1_ctrl.sel_c),
    .r6(out_res),
    .operand_a(e1_a),
    .operand_b(e1_b),
    .operand_c(e1_c)
  );

  vmul_booth_encoder u_booth (
    .b(e1_b),
    .fmt(r1_ctrl.fmt),
    .sgn(r1_ctrl.sgn),
    .digit_one(e1_one),
    .digit_two(e1_two),
    .digit_neg(e1_neg),
    .correction(e1_correction)
  );

  // Drop dot for wide elements
  always_comb begin
    e1_ctrl.fmt = r1_ctrl.fmt;
    e1_ctrl.dot = r1_ctrl.dot & (r1_ctrl.fmt == FMT_16 || r1_ctrl.fmt == FMT_8);
    e1_ctrl.sgn = r1_ctrl.sgn;
    e1_ctrl.hi = r1_ctrl.hi;
    e1_ctrl.addend = r1_ctrl.addend;
    e1_ctrl.wr = r1_ctrl.wr;
    e1_ctrl.idx = r1_ctrl.idx;
  end

  always_ff @(posedge stage_clk[1]) begin
    r2_ctrl <= e1_ctrl;
    r2_mode <= op_array_mode(r1_ctrl.fmt, r1_ctrl.dot);
    r2_a <= e1_a;
    r2_c <= e1_c;
    r2_one <= e1_one;
    r2_two <= e1_two;
    r2_neg <= e1_neg;
    r2_correction <= e1_correction;
  end

  // Form and compress partial products (E2)
  assign e2_starts = field_starts(op_layout(r2_ctrl.fmt, r2_ctrl.dot));

  vmul_partial_products u_pp (
    .a(r2_a),
    .digit_one(r2_one),
    .digit_two(r2_two),
    .digit_neg(r2_neg),
    .correction(r2_correction),
    .mode(r2_mode),
    .sgn(r2_ctrl.sgn),
    .rows_low(e2_rows_low),
    .rows_high(e2_rows_high)
  );

  vmul_tree u_tree_lo (
    .rows_in(e2_rows_low),
    .starts(e2_starts),
    .rows_out(e2_tree_low)
  );

  vmul_tree u_tree_hi (
    .rows_in(e2_rows_high),
    .starts(e2_starts),
    .rows_out(e2_tree_high)
  );

  always_ff @(posedge stage_clk[2]) begin
    r3_ctrl <= r2_ctrl;
    r3_c <= r2_c;
  end

  // Register only the columns a tree row can reach.
  // The rest are zero in every mode and would be constant flops.
  for (genvar r = 0; r < TREE_ROWS; r++) begin : g_r3_row
    for (genvar c = 0; c < SUM_BITS; c++) begin : g_r3_column
      if (LOW_REACH[r][c]) begin : g_low
        logic held;
        always_ff @(posedge stage_clk[2]) begin
          held <= e2_tree_low[r][c];
        end
        assign r3_tree_low[r][c] = held;
      end else begin : g_low_zero
        assign r3_tree_low[r][c] = 1'b0;
      end

      if (HIGH_REACH[r][c]) begin : g_high
        logic held;
        always_ff @(posedge stage_clk[2]) begin
          held <= e2_tree_high[r][c];
        end
        assign r3_tree_high[r][c] = held;
      end else begin : g_high_zero
        assign r3_tree_high[r][c] = 1'b0;
      end
    end
  end

  // Merge trees, addend and constant (E3)
  vmul_merge u_merge (
    .tree_low(r3_tree_low),
    .tree_high(r3_tree_high),
    .c(r3_c),
    .fmt(r3_ctrl.fmt),
    .dot(r3_ctrl.dot),
    .sgn(r3_ctrl.sgn),
    .hi(r3_ctrl.hi),
    .add_c(r3_ctrl.addend == ADDEND_C),
    .sum(e3_sum),
    .carry(e3_carry)
  );

  // Decode entry selects a stage early.
  // The accumulate loop then starts at a register instead of the idx decode.
  always_comb begin
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      e3_read[e] = (r3_ctrl.addend == ADDEND_ENTRY) && (r3_ctrl.idx == IDX_BITS'(e));
      e3_write[e] = r3_ctrl.wr && (r3_ctrl.idx == IDX_BITS'(e));
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    r4_layout <= op_layout(r3_ctrl.fmt, r3_ctrl.dot);
    r4_hi <= r3_ctrl.hi;
    r4_read <= e3_read;
    r4_write <= e3_write;
    r4_sum <= e3_sum;
    r4_carry <= e3_carry;
  end

  // Accumulate and write entries (E4)
  assign e4_starts = field_starts(r4_layout);
  assign entry_read = r4_read;
  assign entry_write = {ACC_ENTRIES{r4_valid}} & r4_write;
  assign entry_enable = entry_write | {ACC_ENTRIES{gate_force}};

  vmul_acc_file u_acc (
    .clk(clk),
    .scan_en(scan_en),
    .gate_enable(entry_enable),
    .write(entry_write),
    .read(entry_read),
    .starts(e4_starts),
    .tree_sum(r4_sum),
    .tree_carry(r4_carry),
    .acc_sum(e4_sum),
    .acc_carry(e4_carry)
  );

  always_ff @(posedge stage_clk[4]) begin
    r5_layout <= r4_layout;
    r5_hi <= r4_hi;
    r5_sum <= e4_sum;
    r5_carry <= e4_carry;
  end

  // Add and format (E5)
  vmul_final_adder u_final (
    .sum(r5_sum),
    .carry(r5_carry),
    .layout(r5_layout),
    .hi(r5_hi),
    .result(e5_result)
  );

  // Register the result, never gated
  always_ff @(posedge clk) begin
    out_res <= e5_result;
  end

  // Check that the override opens every gate
  a_gates_forced: assert property (@(posedge clk) gate_force |-> (&stage_enable && &entry_enable));

endmodule
