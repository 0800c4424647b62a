// Cross-lane reduction

module vmul_reduce
  import vmul_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 cg_force,
  input  logic [BUS_BITS-1:0]  tile_results,
  input  logic                 reduce_valid,
  input  logic                 reduce_red,
  input  layout_t              reduce_layout,
  input  layout_t              result_layout,
  output logic [BUS_BITS-1:0]  reduce_lanes,
  output logic [LANE_BITS-1:0] reduce_sum
);

  // Top bit of every result element
  // A layout names the width of the sum, so its result elements are half as
  // wide (L128 gives 64-bit elements).
  function automatic logic [LANE_BITS-1:0] element_tops(layout_t layout);
    logic [LANE_BITS-1:0] tops;
    for (int i = 0; i < LANE_BITS; i++) begin
      case (layout)
        LAYOUT_L128: tops[i] = (i % 64 == 63);
        LAYOUT_L64: tops[i] = (i % 32 == 31);
        LAYOUT_L32: tops[i] = (i % 16 == 15);
        default: tops[i] = (i % 8 == 7);
      endcase
    end
    return tops;
  endfunction

  // One 3:2 level with the carries out of element tops dropped
  function automatic logic [2*LANE_BITS-1:0] carry_save(logic [LANE_BITS-1:0] x,
                                                        logic [LANE_BITS-1:0] y,
                                                        logic [LANE_BITS-1:0] z,
                                                        logic [LANE_BITS-1:0] tops);
    logic [LANE_BITS-1:0] sum;
    logic [LANE_BITS-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) & ~tops;
    return {carry[LANE_BITS-2:0], 1'b0, sum};
  endfunction

  logic [LANE_BITS-1:0]   lane [LANES];
  logic [LANE_BITS-1:0]   reduce_tops;
  logic [LANE_BITS-1:0]   result_tops;
  logic [2*LANE_BITS-1:0] level1_low;
  logic [2*LANE_BITS-1:0] level1_high;
  logic [2*LANE_BITS-1:0] level2_low;
  logic [2*LANE_BITS-1:0] level2_high;
  logic [2*LANE_BITS-1:0] level3;
  logic [2*LANE_BITS-1:0] level4;
  logic [LANE_BITS-1:0]   sum_word;
  logic [LANE_BITS-1:0]   carry_word;
  logic                   pair_enable;
  logic                   rest_enable;
  logic [LANES-1:0]       lane_clk;

  for (genvar k = 0; k < LANES; k++) begin : g_split
    assign lane[k] = tile_results[k*LANE_BITS +: LANE_BITS];
  end

  // Compress eight lanes to a carry-save pair in four levels
  assign reduce_tops = element_tops(reduce_layout);
  assign level1_low = carry_save(lane[0], lane[1], lane[2], reduce_tops);
  assign level1_high = carry_save(lane[3], lane[4], lane[5], reduce_tops);
  assign level2_low = carry_save(level1_low[LANE_BITS-1:0], level1_low[2*LANE_BITS-1:LANE_BITS],
                                 level1_high[LANE_BITS-1:0], reduce_tops);
  assign level2_high = carry_save(level1_high[2*LANE_BITS-1:LANE_BITS], lane[6], lane[7], reduce_tops);
  assign level3 = carry_save(level2_low[LANE_BITS-1:0], level2_low[2*LANE_BITS-1:LANE_BITS],
                             level2_high[LANE_BITS-1:0], reduce_tops);
  assign level4 = carry_save(level3[LANE_BITS-1:0], level3[2*LANE_BITS-1:LANE_BITS],
                             level2_high[2*LANE_BITS-1:LANE_BITS], reduce_tops);

  // Gate RED by lane
  // Lanes 2 to 7 stay closed on a reduction, since they return zero.
  assign pair_enable = reduce_valid | cg_force;
  assign rest_enable = (reduce_valid & ~reduce_red) | cg_force;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vmul_clock_gate u_gate (
      .clk      (clk),
      .enable   (k < 2 ? pair_enable : rest_enable),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[k])
    );
  end

  // Register the lanes, with the pair in lanes 0 and 1 on a reduction
  always_ff @(posedge lane_clk[0]) begin
    reduce_lanes[0 +: LANE_BITS] <= reduce_red ? level4[LANE_BITS-1:0] : lane[0];
  end

  always_ff @(posedge lane_clk[1]) begin
    reduce_lanes[LANE_BITS +: LANE_BITS] <= reduce_red ? level4[2*LANE_BITS-1:LANE_BITS] : lane[1];
  end

  for (genvar k = 2; k < LANES; k++) begin : g_rest
    always_ff @(posedge lane_clk[k]) begin
      reduce_lanes[k*LANE_BITS +: LANE_BITS] <= lane[k];
    end
  end

  // Add the pair with no carry across element boundaries
  // The element tops are kept out of the add and put back by XOR.
  assign result_tops = element_tops(result_layout);
  assign sum_word = reduce_lanes[0 +: LANE_BITS];
  assign carry_word = reduce_lanes[LANE_BITS +: LANE_BITS];
  assign reduce_sum = ((sum_word & ~result_tops) + (carry_word & ~result_tops))
                    ^ ((sum_word ^ carry_word) & result_tops);

  // Check the override
  assert property (@(posedge clk) cg_force |-> pair_enable && rest_enable);

endmodule
