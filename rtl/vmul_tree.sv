// Compression tree, first levels

module vmul_tree
  import vmul_pkg::*;
(
  input  logic [PP_ROWS-1:0][SUM_BITS-1:0]   rows_in,
  input  logic [SUM_BITS-1:0]                starts,
  output logic [TREE_ROWS-1:0][SUM_BITS-1:0] rows_out
);

  // Compress rows three at a time
  for (genvar l = 0; l <= TREE_LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(PP_ROWS, l);
    logic [COUNT-1:0][SUM_BITS-1:0] rows;

    if (l == 0) begin : g_first
      assign rows = rows_in;
    end else begin : g_next
      localparam int ABOVE = rows_after(PP_ROWS, l - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar q = 0; q < ABOVE_GROUPS; q++) begin : g_csa
        assign {rows[2*q+1], rows[2*q]} = csa(g_level[l-1].rows[3*q], g_level[l-1].rows[3*q+1], g_level[l-1].rows[3*q+2], starts);
      end

      for (genvar p = 0; p < ABOVE % 3; p++) begin : g_pass
        assign rows[2*ABOVE_GROUPS+p] = g_level[l-1].rows[3*ABOVE_GROUPS+p];
      end
    end
  end

  assign rows_out = g_level[TREE_LEVELS].rows;

endmodule
