// Multiply-accumulate cluster

module vmul_top
  import vmul_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   iss_valid,
  input  logic [31:0]            iss_op,
  input  logic [2:0]             iss_fwd_en,
  input  logic [BUS_BITS-1:0]    opnd_a,
  input  logic [BUS_BITS-1:0]    opnd_b,
  input  logic [BUS_BITS-1:0]    opnd_c,
  output logic                   wb_valid,
  output logic [4:0]             wb_tag,
  output logic                   wb_err,
  output logic [BUS_BITS-1:0]    wb_data,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN_FIRST = TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // Reset and override
  logic [LANES-1:0] tile_reset_n;
  logic             core_reset_n;
  logic             issue_ready;
  logic             cg_force;

  // Staging and control
  logic                stage_valid;
  logic [LANES-1:0]    lane_valid;
  op_t                 stage_op;
  logic                stage_illegal;
  logic [BUS_BITS-1:0] stage_a;
  logic [BUS_BITS-1:0] stage_b;
  logic [BUS_BITS-1:0] stage_c;
  tile_ctrl_t          tile_ctrl;

  // Events and writeback fields
  logic       op_event;
  logic       err_event;
  logic       hazard_event;
  logic       layout_event;
  logic       illegal_event;
  logic       reduce_valid;
  logic       reduce_red;
  layout_t    reduce_layout;
  logic       result_valid;
  logic [4:0] result_tag;
  logic       result_err;
  logic       result_red;
  layout_t    result_layout;

  // Results
  logic [BUS_BITS-1:0]  tile_results;
  logic [BUS_BITS-1:0]  reduce_lanes;
  logic [LANE_BITS-1:0] reduce_sum;

  // Register crossing
  logic        request;
  logic        request_access;
  logic        request_write;
  logic [2:0]  request_word;
  logic [2:0]  request_clear;
  logic        ctrl_cg_force;
  logic        ack;
  logic [31:0] return_data;
  logic        return_flag;

  // Scan, stitched after placement
  logic [LANES*TILE_SCAN_CHAINS-1:0] tile_scan_out;

  assign scan_out = '0;

  vmul_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .tile_reset_n(tile_reset_n),
    .core_reset_n(core_reset_n),
    .issue_ready (issue_ready)
  );

  vmul_stage u_stage (
    .clk          (clk),
    .scan_en      (scan_en),
    .cg_force     (cg_force),
    .issue_ready  (issue_ready),
    .iss_valid    (iss_valid),
    .iss_op       (op_t'(iss_op)),
    .opnd_a       (opnd_a),
    .opnd_b       (opnd_b),
    .opnd_c       (opnd_c),
    .stage_valid  (stage_valid),
    .lane_valid   (lane_valid),
    .stage_op     (stage_op),
    .stage_illegal(stage_illegal),
    .stage_a      (stage_a),
    .stage_b      (stage_b),
    .stage_c      (stage_c)
  );

  vmul_scoreboard u_scoreboard (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .iss_op       (op_t'(iss_op)),
    .iss_fwd_en   (iss_fwd_en),
    .stage_valid  (stage_valid),
    .stage_op     (stage_op),
    .stage_illegal(stage_illegal),
    .tile_ctrl    (tile_ctrl),
    .op_event     (op_event),
    .err_event    (err_event),
    .hazard_event (hazard_event),
    .layout_event (layout_event),
    .illegal_event(illegal_event),
    .reduce_valid (reduce_valid),
    .reduce_red   (reduce_red),
    .reduce_layout(reduce_layout),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_err   (result_err),
    .result_red   (result_red),
    .result_layout(result_layout)
  );

  // Place a tile in every lane
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int LOW = k * LANE_BITS;

    vmul_tile u_tile (
      .clk     (clk),
      .rst_n   (tile_reset_n[k]),
      .cg_force(cg_force),
      .in_valid(lane_valid[k]),
      .in_ctrl (tile_ctrl),
      .in_a    (stage_a[LOW +: LANE_BITS]),
      .in_b    (stage_b[LOW +: LANE_BITS]),
      .in_c    (stage_c[LOW +: LANE_BITS]),
      .out_res (tile_results[LOW +: LANE_BITS]),
      .scan_en (scan_en),
      .scan_in (scan_in[TILE_SCAN_FIRST + k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out(tile_scan_out[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  vmul_reduce u_reduce (
    .clk          (clk),
    .scan_en      (scan_en),
    .cg_force     (cg_force),
    .tile_results (tile_results),
    .reduce_valid (reduce_valid),
    .reduce_red   (reduce_red),
    .reduce_layout(reduce_layout),
    .result_layout(result_layout),
    .reduce_lanes (reduce_lanes),
    .reduce_sum   (reduce_sum)
  );

  vmul_writeback u_writeback (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .cg_force    (cg_force),
    .result_valid(result_valid),
    .result_tag  (result_tag),
    .result_err  (result_err),
    .result_red  (result_red),
    .reduce_lanes(reduce_lanes),
    .reduce_sum  (reduce_sum),
    .wb_valid    (wb_valid),
    .wb_tag      (wb_tag),
    .wb_err      (wb_err),
    .wb_data     (wb_data)
  );

  // Connect the register block across the clocks
  vmul_apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_reset_n  (core_reset_n),
    .ack           (ack),
    .return_data   (return_data),
    .return_flag   (return_flag),
    .request       (request),
    .request_access(request_access),
    .request_write (request_write),
    .request_word  (request_word),
    .request_clear (request_clear),
    .ctrl_cg_force (ctrl_cg_force)
  );

  vmul_status_sync u_status_sync (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .op_event      (op_event),
    .err_event     (err_event),
    .hazard_event  (hazard_event),
    .layout_event  (layout_event),
    .illegal_event (illegal_event),
    .request       (request),
    .request_access(request_access),
    .request_write (request_write),
    .request_word  (request_word),
    .request_clear (request_clear),
    .ctrl_cg_force (ctrl_cg_force),
    .ack           (ack),
    .return_data   (return_data),
    .return_flag   (return_flag),
    .cg_force      (cg_force)
  );

endmodule
