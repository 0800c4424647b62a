// Operand staging

module vmul_stage
  import vmul_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                cg_force,
  input  logic                issue_ready,
  input  logic                iss_valid,
  input  op_t                 iss_op,
  input  logic [BUS_BITS-1:0] opnd_a,
  input  logic [BUS_BITS-1:0] opnd_b,
  input  logic [BUS_BITS-1:0] opnd_c,
  output logic                stage_valid,
  output logic [LANES-1:0]    lane_valid,
  output op_t                 stage_op,
  output logic                stage_illegal,
  output logic [BUS_BITS-1:0] stage_a,
  output logic [BUS_BITS-1:0] stage_b,
  output logic [BUS_BITS-1:0] stage_c
);

  logic             illegal;
  logic             load_enable;
  logic             control_clk;
  logic [LANES-1:0] lane_clk;
  logic [15:0]      stage_word;

  // Decode illegal words
  assign illegal = iss_op.reserved
                 | (iss_op.dot & (iss_op.fmt == FMT_64 | iss_op.fmt == FMT_32))
                 | ((iss_op.acc | iss_op.wr) & (iss_op.idx >= IDX_BITS'(ACC_ENTRIES)));

  // Register the valid bit
  always_ff @(posedge clk) begin
    stage_valid <= iss_valid & issue_ready;
  end

  // Gate the staging registers
  assign load_enable = iss_valid | cg_force;

  vmul_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (load_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // Stage the low half of the word
  // The source fields are used in cycle 0 alone, by the scoreboard's compare.
  always_ff @(posedge control_clk) begin
    stage_word <= iss_op[15:0];
    stage_illegal <= illegal;
  end

  assign stage_op = op_t'({16'b0, stage_word});

  // Stage each lane under its own gate
  // B is loaded as zero for an illegal word here rather than on the way into
  // the tiles, because the spine crossing in the next cycle leaves no room.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_BITS;

    vmul_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_enable),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[lane])
    );

    // Copy the valid bit for each tile
    // One register per lane sits beside its column, so that the tile's input
    // valid does not cross the spine in the cycle that the tile samples it.
    always_ff @(posedge clk) begin
      lane_valid[lane] <= iss_valid & issue_ready;
    end

    always_ff @(posedge lane_clk[lane]) begin
      stage_a[LOW +: LANE_BITS] <= opnd_a[LOW +: LANE_BITS];
      stage_b[LOW +: LANE_BITS] <= illegal ? '0 : opnd_b[LOW +: LANE_BITS];
      stage_c[LOW +: LANE_BITS] <= opnd_c[LOW +: LANE_BITS];
    end
  end

  // Check the override
  assert property (@(posedge clk) cg_force |-> load_enable);

endmodule
