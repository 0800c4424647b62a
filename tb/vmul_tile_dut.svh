// Lane tile under test

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        cg_force = 1'b0;
  logic                        in_valid = 1'b0;
  tile_ctrl_t                  in_ctrl = '0;
  logic [LANE_BITS-1:0]        in_a = '0;
  logic [LANE_BITS-1:0]        in_b = '0;
  logic [LANE_BITS-1:0]        in_c = '0;
  logic [LANE_BITS-1:0]        out_res;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  vmul_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .cg_force(cg_force),
    .in_valid(in_valid),
    .in_ctrl(in_ctrl),
    .in_a(in_a),
    .in_b(in_b),
    .in_c(in_c),
    .out_res(out_res),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
