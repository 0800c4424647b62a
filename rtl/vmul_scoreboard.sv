// Issue scoreboard

module vmul_scoreboard
  import vmul_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  op_t        iss_op,
  input  logic [2:0] iss_fwd_en,
  input  logic       stage_valid,
  input  op_t        stage_op,
  input  logic       stage_illegal,
  output tile_ctrl_t tile_ctrl,
  output logic       op_event,
  output logic       err_event,
  output logic       hazard_event,
  output logic       layout_event,
  output logic       illegal_event,
  output logic       reduce_valid,
  output logic       reduce_red,
  output layout_t    reduce_layout,
  output logic       result_valid,
  output logic [4:0] result_tag,
  output logic       result_err,
  output logic       result_red,
  output layout_t    result_layout
);

  localparam int SOURCES = 3;
  localparam int SOURCE_C = 2;
  localparam int META_STAGES = 7;

  // Producers one to nine cycles ahead of the word in STG
  logic       candidate_valid [1:HISTORY];
  logic [4:0] candidate_vd [1:HISTORY];
  logic       candidate_red [1:HISTORY];
  logic       history_valid [1:HISTORY-1];
  logic [4:0] history_vd [1:HISTORY-1];
  logic       history_red [1:HISTORY-1];

  logic [4:0] source_register [SOURCES];
  logic       source_enabled [SOURCES];
  logic       next_hazard [SOURCES];
  logic [2:0] next_select [SOURCES];
  logic       source_hazard [SOURCES];
  logic [2:0] source_select [SOURCES];

  logic             table_valid [ACC_ENTRIES];
  layout_t          table_layout [ACC_ENTRIES];
  logic             entry_valid;
  layout_t          entry_layout;
  layout_t          layout;
  logic             legal;
  logic             hazard;
  logic             layout_error;
  logic             err;
  addend_t          addend;

  logic             meta_valid [1:META_STAGES];
  logic [4:0]       meta_vd [1:META_STAGES];
  logic             meta_err [1:META_STAGES];
  logic             meta_red [1:META_STAGES];
  layout_t          meta_layout [1:META_STAGES];

  // Line up the producers as the next word will see them
  always_comb begin
    candidate_valid[1] = stage_valid;
    candidate_vd[1] = stage_op.vd;
    candidate_red[1] = stage_op.red & ~stage_illegal;
    for (int d = 2; d <= HISTORY; d++) begin
      candidate_valid[d] = history_valid[d-1];
      candidate_vd[d] = history_vd[d-1];
      candidate_red[d] = history_red[d-1];
    end
  end

  // Shift the history every cycle, idle ones included
  always_ff @(posedge clk) begin
    for (int d = 1; d < HISTORY; d++) begin
      history_vd[d] <= candidate_vd[d];
      history_red[d] <= candidate_red[d];
      if (!reset_n)
        history_valid[d] <= 1'b0;
      else
        history_valid[d] <= candidate_valid[d];
    end
  end

  // Choose the sources that may be forwarded
  assign source_register[0] = iss_op.vs_a;
  assign source_register[1] = iss_op.vs_b;
  assign source_register[SOURCE_C] = iss_op.vs_c;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      source_enabled[s] = iss_fwd_en[s];
    source_enabled[SOURCE_C] = iss_fwd_en[SOURCE_C] & ~iss_op.acc;
  end

  // Find the youngest producer of each source
  // The compare runs on the port word in cycle 0 and only its outcome is
  // registered, because the control word must cross the spine in cycle 1.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      next_hazard[s] = 1'b0;
      next_select[s] = SEL_PORT;
      for (int d = HISTORY; d >= 1; d--) begin
        if (source_enabled[s] && candidate_valid[d] && candidate_vd[d] == source_register[s]) begin
          if (d < BYPASS_FIRST || candidate_red[d]) begin
            next_hazard[s] = 1'b1;
            next_select[s] = SEL_PORT;
          end else begin
            next_hazard[s] = 1'b0;
            next_select[s] = 3'(d - BYPASS_FIRST + 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      source_hazard[s] <= next_hazard[s];
      source_select[s] <= next_select[s];
    end
  end

  // Read the entry table
  always_comb begin
    entry_valid = 1'b0;
    entry_layout = LAYOUT_L128;
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      if (stage_op.idx == IDX_BITS'(e)) begin
        entry_valid = table_valid[e];
        entry_layout = table_layout[e];
      end
    end
  end

  // Decide the addend and the errors
  assign legal = ~stage_illegal;
  assign layout = op_layout(stage_op.fmt, stage_op.dot);
  assign layout_error = legal & stage_op.acc & entry_valid & (entry_layout != layout);
  assign hazard = legal & (source_hazard[0] | source_hazard[1] | source_hazard[SOURCE_C]);
  assign err = stage_illegal | hazard | layout_error;

  always_comb begin
    if (!legal)
      addend = ADDEND_ZERO;
    else if (!stage_op.acc)
      addend = ADDEND_C;
    else if (entry_valid && !layout_error)
      addend = ADDEND_ENTRY;
    else
      addend = ADDEND_ZERO;
  end

  // Form the tile control word
  // An illegal word goes to the tiles as a zero-addend operation on the
  // port operands, and its B was staged as zero, so every lane returns zero.
  always_comb begin
    tile_ctrl = '0;
    tile_ctrl.addend = addend;
    if (legal) begin
      tile_ctrl.fmt = stage_op.fmt;
      tile_ctrl.dot = stage_op.dot;
      tile_ctrl.sgn = stage_op.sgn;
      tile_ctrl.hi = stage_op.hi;
      tile_ctrl.wr = stage_op.wr;
      tile_ctrl.idx = stage_op.idx;
      tile_ctrl.sel_a = source_select[0];
      tile_ctrl.sel_b = source_select[1];
      tile_ctrl.sel_c = source_select[SOURCE_C];
    end
  end

  // Update the entry table in issue order
  always_ff @(posedge clk) begin
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      if (!reset_n) begin
        table_valid[e] <= 1'b0;
      end else if (stage_valid && legal && stage_op.wr && stage_op.idx == IDX_BITS'(e)) begin
        table_valid[e] <= 1'b1;
        table_layout[e] <= layout;
      end
    end
  end

  // Report events for the status registers
  assign op_event = stage_valid;
  assign err_event = stage_valid & err;
  assign hazard_event = stage_valid & hazard;
  assign layout_event = stage_valid & layout_error;
  assign illegal_event = stage_valid & stage_illegal;

  // Carry the writeback fields down to cycle 8
  always_ff @(posedge clk) begin
    meta_vd[1] <= stage_op.vd;
    meta_err[1] <= err;
    meta_red[1] <= stage_op.red & legal;
    meta_layout[1] <= layout;
    for (int j = 2; j <= META_STAGES; j++) begin
      meta_vd[j] <= meta_vd[j-1];
      meta_err[j] <= meta_err[j-1];
      meta_red[j] <= meta_red[j-1];
      meta_layout[j] <= meta_layout[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int j = 1; j <= META_STAGES; j++)
        meta_valid[j] <= 1'b0;
    end else begin
      meta_valid[1] <= stage_valid;
      for (int j = 2; j <= META_STAGES; j++)
        meta_valid[j] <= meta_valid[j-1];
    end
  end

  assign reduce_valid = meta_valid[META_STAGES-1];
  assign reduce_red = meta_red[META_STAGES-1];
  assign reduce_layout = meta_layout[META_STAGES-1];
  assign result_valid = meta_valid[META_STAGES];
  assign result_tag = meta_vd[META_STAGES];
  assign result_err = meta_err[META_STAGES];
  assign result_red = meta_red[META_STAGES];
  assign result_layout = meta_layout[META_STAGES];

endmodule
