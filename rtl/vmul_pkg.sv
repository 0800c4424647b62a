// Cluster package

package vmul_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int LANE_BITS = 64;
  localparam int BUS_BITS = LANES * LANE_BITS;
  localparam int SUM_BITS = 128;
  localparam int ACC_ENTRIES = 6;
  localparam int IDX_BITS = 3;
  localparam int CTRL_BITS = 20;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CLK_CHAINS + TOP_PCLK_CHAINS + LANES * TILE_SCAN_CHAINS;

  // Core reset stages from the rst_n port to every register
  localparam int TOP_RESET_STAGES = 2;
  localparam int TILE_RESET_STAGES = 1;
  localparam int RESET_STAGES = TOP_RESET_STAGES + TILE_RESET_STAGES;

  // Bypass history
  localparam int BYPASS_FIRST = 5;
  localparam int BYPASS_LAST = 9;
  localparam int HISTORY = 9;

  // Element width codes
  typedef enum logic [1:0] {
    FMT_64 = 2'd0,
    FMT_32 = 2'd1,
    FMT_16 = 2'd2,
    FMT_8  = 2'd3
  } fmt_t;

  // Accumulator layouts: sum width per element
  typedef enum logic [1:0] {
    LAYOUT_L128 = 2'd0,
    LAYOUT_L64  = 2'd1,
    LAYOUT_L32  = 2'd2,
    LAYOUT_L16  = 2'd3
  } layout_t;

  // Addend select in the tile control word
  typedef enum logic [1:0] {
    ADDEND_C     = 2'd0,
    ADDEND_ENTRY = 2'd1,
    ADDEND_ZERO  = 2'd2
  } addend_t;

  // Operand select: port, or result history R6 to R10
  localparam logic [2:0] SEL_PORT = 3'd0;
  localparam logic [2:0] SEL_R6 = 3'd1;
  localparam logic [2:0] SEL_R10 = 3'd5;

  // Decoded-op word
  typedef struct packed {
    logic       reserved;
    logic [4:0] vs_c;
    logic [4:0] vs_b;
    logic [4:0] vs_a;
    logic [4:0] vd;
    logic       red;
    logic [2:0] idx;
    logic       wr;
    logic       acc;
    logic       hi;
    logic       sgn;
    logic       dot;
    fmt_t       fmt;
  } op_t;

  // Tile control word, in_ctrl[19:0]
  typedef struct packed {
    logic [2:0] sel_c;
    logic [2:0] sel_b;
    logic [2:0] sel_a;
    logic [2:0] idx;
    logic       wr;
    addend_t    addend;
    logic       hi;
    logic       sgn;
    logic       dot;
    fmt_t       fmt;
  } tile_ctrl_t;

  // APB register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_OP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h010;
  localparam logic [15:0] ID_CODE = 16'h564D;
  localparam logic [7:0] ID_REVISION = 8'h01;

  // Layout of an operation
  function automatic layout_t op_layout(fmt_t fmt, logic dot);
    layout_t layout;
    case (fmt)
      FMT_64: layout = LAYOUT_L128;
      FMT_32: layout = LAYOUT_L64;
      FMT_16: layout = dot ? LAYOUT_L128 : LAYOUT_L32;
      default: layout = dot ? LAYOUT_L64 : LAYOUT_L16;
    endcase
    return layout;
  endfunction

  // Multiplier array
  localparam int BOOTH_DIGITS = LANE_BITS / 2;
  localparam int GROUP_DIGITS = 4;
  localparam int TREE_DIGITS = BOOTH_DIGITS / 2;
  localparam int EXTRA_ROWS = 4;
  localparam int PP_ROWS = TREE_DIGITS + EXTRA_ROWS;

  // Five 3:2 levels in E2 take each tree from 20 rows, its tallest column
  // (dot8), to four. E3 then merges both trees, C and the constant row.
  localparam int TREE_LEVELS = 5;

  // One-hot mode of the multiplier array
  typedef struct packed {
    logic dot8;
    logic dot16;
    logic width8;
    logic width16;
    logic width32;
    logic width64;
  } array_mode_t;

  function automatic array_mode_t op_array_mode(fmt_t fmt, logic dot);
    array_mode_t mode;
    mode = '0;
    case (fmt)
      FMT_64: mode.width64 = 1'b1;
      FMT_32: mode.width32 = 1'b1;
      FMT_16: begin
        mode.dot16 = dot;
        mode.width16 = ~dot;
      end
      default: begin
        mode.dot8 = dot;
        mode.width8 = ~dot;
      end
    endcase
    return mode;
  endfunction

  // Array modes in the bit order of array_mode_t
  localparam int ARRAY_MODES = 6;

  // Give each mode's element width
  function automatic int mode_width(int mode);
    case (mode)
      0: return 64;
      1: return 32;
      2: return 16;
      4: return 16;
      default: return 8;
    endcase
  endfunction

  // Find the first column of a digit group.
  // Dot modes start every product of a dot group on the group's own column.
  function automatic int group_base(int mode, int group);
    case (mode)
      0: return 8 * group;
      1: return 8 * group + 32 * (group / 4);
      2: return 8 * group + 16 * (group / 2);
      3: return 16 * group;
      4: return 8 * (group % 2);
      default: return 64 * (group / 4);
    endcase
  endfunction

  // Find the first A bit of a digit group's element
  function automatic int group_lsb(int mode, int group);
    return (8 * group / mode_width(mode)) * mode_width(mode);
  endfunction

  // Find the first column of an element's sum
  function automatic int element_field(int mode, int element);
    case (mode)
      4: return 0;
      5: return 64 * (element / 4);
      default: return 2 * element * mode_width(mode);
    endcase
  endfunction

  // Pick the extra row of an element within its tree
  function automatic int extra_slot(int mode, int element);
    case (mode)
      4: return element % 2;
      5: return element % 4;
      default: return 0;
    endcase
  endfunction

  // Find the last Booth digit of an element
  function automatic int last_digit(int mode, int element);
    return (element * mode_width(mode) + mode_width(mode)) / 2 - 1;
  endfunction

  // Mark a Booth row's columns
  function automatic logic [SUM_BITS-1:0] span(int base, int width);
    logic [SUM_BITS-1:0] row;
    row = '0;
    for (int n = 0; n < SUM_BITS; n++) begin
      if (n >= base && n <= base + width + 1) row[n] = 1'b1;
    end
    return row;
  endfunction

  // Mark the first column of each field
  function automatic logic [SUM_BITS-1:0] field_starts(layout_t layout);
    logic [SUM_BITS-1:0] starts;
    for (int c = 0; c < SUM_BITS; c++) begin
      case (layout)
        LAYOUT_L128: starts[c] = (c == 0);
        LAYOUT_L64: starts[c] = (c % 64 == 0);
        LAYOUT_L32: starts[c] = (c % 32 == 0);
        default: starts[c] = (c % 16 == 0);
      endcase
    end
    return starts;
  endfunction

  // Compress three rows per field
  function automatic logic [2*SUM_BITS-1:0] csa(
    logic [SUM_BITS-1:0] x,
    logic [SUM_BITS-1:0] y,
    logic [SUM_BITS-1:0] z,
    logic [SUM_BITS-1:0] starts
  );
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    carry = carry & ~starts;
    return {carry, sum};
  endfunction

  // Count rows after 3:2 levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int TREE_ROWS = rows_after(PP_ROWS, TREE_LEVELS);

  // Mark the columns each row can reach
  function automatic logic [PP_ROWS-1:0][SUM_BITS-1:0] pp_reach(int half);
    logic [PP_ROWS-1:0][SUM_BITS-1:0] reach;
    int width;
    int digit;
    int base;
    int element_count;
    reach = '0;
    for (int mode = 0; mode < ARRAY_MODES; mode++) begin
      width = mode_width(mode);
      for (int t = 0; t < TREE_DIGITS; t++) begin
        digit = half * TREE_DIGITS + t;
        base = group_base(mode, digit / GROUP_DIGITS) + 2 * (digit % GROUP_DIGITS);
        reach[t] = reach[t] | span(base, width);
        if ((2 * digit) % width != 0) reach[t][base-2] = 1'b1;
      end
      element_count = LANE_BITS / width;
      for (int i = 0; i < 8; i++) begin
        if (i < element_count && last_digit(mode, i) / TREE_DIGITS == half) begin
          base = element_field(mode, i);
          reach[TREE_DIGITS+extra_slot(mode, i)][base+width-2] = 1'b1;
          for (int n = 0; n < LANE_BITS; n++) begin
            if (n < width) reach[TREE_DIGITS+extra_slot(mode, i)][base+width+n] = 1'b1;
          end
        end
      end
    end
    return reach;
  endfunction

  // Follow the reach through the first tree levels
  function automatic logic [TREE_ROWS-1:0][SUM_BITS-1:0] tree_reach(logic [PP_ROWS-1:0][SUM_BITS-1:0] rows);
    logic [PP_ROWS-1:0][SUM_BITS-1:0] level;
    logic [PP_ROWS-1:0][SUM_BITS-1:0] next;
    int count;
    level = rows;
    count = PP_ROWS;
    for (int l = 0; l < TREE_LEVELS; l++) begin
      next = '0;
      for (int q = 0; q < count / 3; q++) begin
        next[2*q] = level[3*q] | level[3*q+1] | level[3*q+2];
        next[2*q+1] = ((level[3*q] & level[3*q+1]) | (level[3*q] & level[3*q+2]) | (level[3*q+1] & level[3*q+2])) << 1;
      end
      for (int p = 0; p < count % 3; p++) begin
        next[2*(count/3)+p] = level[3*(count/3)+p];
      end
      level = next;
      count = rows_after(count, 1);
    end
    return level[TREE_ROWS-1:0];
  endfunction

endpackage
