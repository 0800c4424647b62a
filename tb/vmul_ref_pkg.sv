// Lane arithmetic reference

package vmul_ref_pkg;

  import vmul_pkg::*;

  // Clock-gate cells and their pulses, counted where a monitor is bound
  // into every gate cell (tests/unit/gate_monitor.sv)
  int unsigned gate_cells = 0;
  int unsigned gate_pulses = 0;

  function automatic string gate_check_text(bit enabled);
    if (enabled)
      return "checked";
    return "not checked (no +gate_check)";
  endfunction

  // Lane outcome: the result and the entry after the operation
  typedef struct packed {
    logic [127:0] entry;
    logic [63:0]  result;
  } lane_out_t;

  // Mask of the low bits of a 128-bit word
  function automatic logic [127:0] low_mask(int unsigned bits);
    if (bits >= 128)
      return '1;
    return (128'd1 << bits) - 128'd1;
  endfunction

  // Sign- or zero-extend the low bits of a word to 128 bits
  function automatic logic [127:0] extend(logic [127:0] value, int unsigned bits, logic sgn);
    logic [127:0] mask;
    mask = low_mask(bits);
    value = value & mask;
    if (sgn && value[bits - 1])
      value = value | ~mask;
    return value;
  endfunction

  // Take a field of a word
  function automatic logic [127:0] field(logic [127:0] word, int unsigned position, int unsigned bits);
    return (word >> position) & low_mask(bits);
  endfunction

  // Result element width of an operation
  function automatic int unsigned result_bits(fmt_t fmt, logic dot);
    if (dot && fmt == FMT_16)
      return 64;
    if (dot && fmt == FMT_8)
      return 32;
    return 64 >> fmt;
  endfunction

  // Tile control word of an op word, with the addend select given
  function automatic tile_ctrl_t op_tile_ctrl(op_t op, addend_t addend);
    tile_ctrl_t ctrl;
    ctrl = '0;
    ctrl.fmt = op.fmt;
    ctrl.dot = op.dot;
    ctrl.sgn = op.sgn;
    ctrl.hi = op.hi;
    ctrl.addend = addend;
    ctrl.wr = op.wr;
    ctrl.idx = op.idx;
    return ctrl;
  endfunction

  // One lane of one operation
  //
  // The addend select follows the tile control word: C, entry idx, or zero.
  // The tile never receives dot with fmt 64 or 32, because the top turns such
  // a word into a zero operation, so dot is ignored for those widths here.
  function automatic lane_out_t lane_compute(tile_ctrl_t ctrl, logic [63:0] a, logic [63:0] b,
                                             logic [63:0] c, logic [127:0] entry);
    lane_out_t out;
    logic [127:0] sums;
    logic [127:0] product;
    logic [127:0] addend;
    logic [127:0] total;
    int unsigned width;
    int unsigned sum_width;
    int unsigned result_width;
    int unsigned groups;
    bit packed_high;

    sums = '0;
    out.result = '0;

    // Dot products: one 128-bit or two 64-bit sums of four products
    if (ctrl.dot && (ctrl.fmt == FMT_16 || ctrl.fmt == FMT_8)) begin
      width = (ctrl.fmt == FMT_16) ? 16 : 8;
      groups = (ctrl.fmt == FMT_16) ? 1 : 2;
      sum_width = 128 / groups;
      result_width = sum_width / 2;
      for (int g = 0; g < groups; g++) begin
        case (ctrl.addend)
          ADDEND_C: addend = extend(field(c, g * result_width, result_width), result_width, ctrl.sgn);
          ADDEND_ENTRY: addend = field(entry, g * sum_width, sum_width);
          default: addend = '0;
        endcase
        total = addend;
        for (int j = 0; j < 4; j++) begin
          product = extend(field(a, (4 * g + j) * width, width), width, ctrl.sgn)
                  * extend(field(b, (4 * g + j) * width, width), width, ctrl.sgn);
          total = total + extend(product, 2 * width, ctrl.sgn);
        end
        total = total & low_mask(sum_width);
        sums = sums | (total << (g * sum_width));
        out.result = out.result | 64'(field(total, ctrl.hi ? result_width : 0, result_width) << (g * result_width));
      end

    // Single and packed products
    end else begin
      width = 64 >> ctrl.fmt;
      sum_width = 2 * width;
      packed_high = ctrl.hi && ctrl.fmt != FMT_64;
      for (int i = 0; i < 64 / width; i++) begin
        case (ctrl.addend)
          ADDEND_C: begin
            if (packed_high)
              addend = field(c, i * width, width) << width;
            else
              addend = extend(field(c, i * width, width), width, ctrl.sgn);
          end
          ADDEND_ENTRY: addend = field(entry, i * sum_width, sum_width);
          default: addend = '0;
        endcase
        product = extend(field(a, i * width, width), width, ctrl.sgn)
                * extend(field(b, i * width, width), width, ctrl.sgn);
        total = (product + addend) & low_mask(sum_width);
        sums = sums | (total << (i * sum_width));
        out.result = out.result | 64'(field(total, ctrl.hi ? width : 0, width) << (i * width));
      end
    end

    out.entry = ctrl.wr ? sums : entry;
    return out;
  endfunction

endpackage
