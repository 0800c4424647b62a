// Tree merge with addend and sign constant

module vmul_merge
  import vmul_pkg::*;
(
  input  logic [TREE_ROWS-1:0][SUM_BITS-1:0] tree_low,
  input  logic [TREE_ROWS-1:0][SUM_BITS-1:0] tree_high,
  input  logic [LANE_BITS-1:0]               c,
  input  fmt_t                               fmt,
  input  logic                               dot,
  input  logic                               sgn,
  input  logic                               hi,
  input  logic                               add_c,
  output logic [SUM_BITS-1:0]                sum,
  output logic [SUM_BITS-1:0]                carry
);

  // Sum the sign constants per field
  function automatic logic [SUM_BITS-1:0] sign_constant(int width, int products, int field);
    logic [SUM_BITS-1:0] one_field;
    logic [SUM_BITS-1:0] total;
    one_field = '0;
    for (int j = 0; j < width / 2; j++) begin
      one_field = one_field - (SUM_BITS'(products) << (2 * j + width + 1));
    end
    if (field < SUM_BITS) one_field = one_field & ((SUM_BITS'(1) << field) - 1);
    total = '0;
    for (int f = 0; f < SUM_BITS / field; f++) begin
      total = total | (one_field << (f * field));
    end
    return total;
  endfunction

  // Extend or shift C
  function automatic logic [SUM_BITS-1:0] addend_row(logic [LANE_BITS-1:0] value, logic extend, logic upper, int width);
    logic [SUM_BITS-1:0] row;
    row = '0;
    for (int i = 0; i < LANE_BITS / width; i++) begin
      for (int n = 0; n < width; n++) begin
        if (upper) begin
          row[2*i*width+width+n] = value[i*width+n];
        end else begin
          row[2*i*width+n] = value[i*width+n];
          row[2*i*width+width+n] = extend & value[i*width+width-1];
        end
      end
    end
    return row;
  endfunction

  // Count levels down to a pair
  function automatic int levels_to_pair(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) levels++;
    return levels;
  endfunction

  localparam logic [SUM_BITS-1:0] CONSTANT_64 = sign_constant(64, 1, 128);
  localparam logic [SUM_BITS-1:0] CONSTANT_32 = sign_constant(32, 1, 64);
  localparam logic [SUM_BITS-1:0] CONSTANT_16 = sign_constant(16, 1, 32);
  localparam logic [SUM_BITS-1:0] CONSTANT_8 = sign_constant(8, 1, 16);
  localparam logic [SUM_BITS-1:0] CONSTANT_DOT16 = sign_constant(16, 4, 128);
  localparam logic [SUM_BITS-1:0] CONSTANT_DOT8 = sign_constant(8, 4, 64);
  localparam int ROWS = 2 * TREE_ROWS + 2;
  localparam int LEVELS = levels_to_pair(ROWS);

  layout_t layout;
  logic packed_high;
  logic [SUM_BITS-1:0] starts;
  logic [SUM_BITS-1:0] addend;
  logic [SUM_BITS-1:0] constant;
  logic [ROWS-1:0][SUM_BITS-1:0] first_rows;

  assign layout = op_layout(fmt, dot);
  assign starts = field_starts(layout);
  assign packed_high = hi & ~dot & (fmt != FMT_64);

  // Form the C row
  always_comb begin
    case (layout)
      LAYOUT_L128: addend = addend_row(c, sgn, 1'b0, 64);
      LAYOUT_L64: addend = addend_row(c, sgn, packed_high, 32);
      LAYOUT_L32: addend = addend_row(c, sgn, packed_high, 16);
      default: addend = addend_row(c, sgn, packed_high, 8);
    endcase
    if (!add_c) addend = '0;
  end

  // Pick the sign constant of the mode
  always_comb begin
    case (fmt)
      FMT_64: constant = CONSTANT_64;
      FMT_32: constant = CONSTANT_32;
      FMT_16: constant = dot ? CONSTANT_DOT16 : CONSTANT_16;
      default: constant = dot ? CONSTANT_DOT8 : CONSTANT_8;
    endcase
  end

  assign first_rows = {constant, addend, tree_high, tree_low};

  // Compress to one pair
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    logic [COUNT-1:0][SUM_BITS-1:0] rows;

    if (l == 0) begin : g_first
      assign rows = first_rows;
    end else begin : g_next
      localparam int ABOVE = rows_after(ROWS, l - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar q = 0; q < ABOVE_GROUPS; q++) begin : g_csa
        assign {rows[2*q+1], rows[2*q]} = csa(g_level[l-1].rows[3*q], g_level[l-1].rows[3*q+1], g_level[l-1].rows[3*q+2], starts);
      end

      for (genvar p = 0; p < ABOVE % 3; p++) begin : g_pass
        assign rows[2*ABOVE_GROUPS+p] = g_level[l-1].rows[3*ABOVE_GROUPS+p];
      end
    end
  end

  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
