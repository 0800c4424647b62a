// Writeback registers

module vmul_writeback
  import vmul_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 cg_force,
  input  logic                 result_valid,
  input  logic [4:0]           result_tag,
  input  logic                 result_err,
  input  logic                 result_red,
  input  logic [BUS_BITS-1:0]  reduce_lanes,
  input  logic [LANE_BITS-1:0] reduce_sum,
  output logic                 wb_valid,
  output logic [4:0]           wb_tag,
  output logic                 wb_err,
  output logic [BUS_BITS-1:0]  wb_data
);

  logic                 load;
  logic                 data_enable;
  logic [LANE_BITS-1:0] lane_result [LANES];
  logic [LANES-1:0]     lane_clk;

  assign load = result_valid & reset_n;

  // Register the control fields, zero when no result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_valid <= 1'b0;
      wb_tag <= '0;
      wb_err <= 1'b0;
    end else begin
      wb_valid <= result_valid;
      wb_tag <= result_valid ? result_tag : '0;
      wb_err <= result_valid & result_err;
    end
  end

  // Select the lanes
  always_comb begin
    lane_result[0] = result_red ? reduce_sum : reduce_lanes[0 +: LANE_BITS];
    for (int k = 1; k < LANES; k++)
      lane_result[k] = result_red ? '0 : reduce_lanes[k*LANE_BITS +: LANE_BITS];
  end

  // Gate the data by lane
  // The gate also opens for the cycle after a result and during reset, so
  // that the bus is loaded with zeros whenever wb_valid falls.
  assign data_enable = result_valid | wb_valid | ~reset_n | cg_force;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vmul_clock_gate u_gate (
      .clk      (clk),
      .enable   (data_enable),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[k])
    );

    always_ff @(posedge lane_clk[k]) begin
      wb_data[k*LANE_BITS +: LANE_BITS] <= load ? lane_result[k] : '0;
    end
  end

  // Check the override
  assert property (@(posedge clk) cg_force |-> data_enable);

endmodule
