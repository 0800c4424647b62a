// Partial products

module vmul_partial_products
  import vmul_pkg::*;
(
  input  logic [LANE_BITS-1:0]             a,
  input  logic [BOOTH_DIGITS-1:0]          digit_one,
  input  logic [BOOTH_DIGITS-1:0]          digit_two,
  input  logic [BOOTH_DIGITS-1:0]          digit_neg,
  input  logic [7:0]                       correction,
  input  array_mode_t                      mode,
  input  logic                             sgn,
  output logic [PP_ROWS-1:0][SUM_BITS-1:0] rows_low,
  output logic [PP_ROWS-1:0][SUM_BITS-1:0] rows_high
);

  localparam int GROUPS = BOOTH_DIGITS / GROUP_DIGITS;

  logic [ARRAY_MODES-1:0] mode_bits;
  logic [BOOTH_DIGITS-1:0] element_first;
  logic [BOOTH_DIGITS-1:0] neg_below;
  logic [GROUPS-1:0][SUM_BITS-1:0] multiplicand;
  logic [GROUPS-1:0][SUM_BITS-1:0] window;
  logic [GROUPS-1:0][SUM_BITS-1:0] sign_column;
  logic [GROUPS-1:0][SUM_BITS-1:0] first_column;
  logic [1:0][TREE_DIGITS-1:0][SUM_BITS-1:0] booth_rows;
  logic [1:0][EXTRA_ROWS-1:0][SUM_BITS-1:0] extra_rows;

  // Place element bits at a column
  function automatic logic [SUM_BITS-1:0] place(
    logic [LANE_BITS-1:0] value,
    logic extend,
    int lsb,
    int width,
    int base
  );
    logic [SUM_BITS-1:0] row;
    logic top;
    row = '0;
    for (int n = 0; n < LANE_BITS; n++) begin
      if (n < width) row[base+n] = value[lsb+n];
    end
    top = extend & value[lsb+width-1];
    row[base+width] = top;
    row[base+width+1] = top;
    return row;
  endfunction

  // Build one extra row
  function automatic logic [SUM_BITS-1:0] extra_row(
    logic [LANE_BITS-1:0] value,
    logic add,
    logic last_neg,
    int lsb,
    int width,
    int base
  );
    logic [SUM_BITS-1:0] row;
    row = '0;
    for (int n = 0; n < LANE_BITS; n++) begin
      if (n < width) row[base+width+n] = add & value[lsb+n];
    end
    row[base+width-2] = last_neg;
    return row;
  endfunction

  function automatic logic [SUM_BITS-1:0] column(int position);
    return SUM_BITS'(1) << position;
  endfunction

  assign mode_bits = mode;
  assign neg_below = {digit_neg[BOOTH_DIGITS-2:0], 1'b0};

  // Mark the first digit of each element
  always_comb begin
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      element_first[k] = 1'b0;
      for (int q = 0; q < ARRAY_MODES; q++) begin
        element_first[k] = element_first[k] | (mode_bits[q] & ((2 * k) % mode_width(q) == 0));
      end
    end
  end

  // Place each group's multiplicand.
  // Every group of four digits lies inside one element in every mode.
  always_comb begin
    for (int m = 0; m < GROUPS; m++) begin
      multiplicand[m] = '0;
      window[m] = '0;
      first_column[m] = '0;
      sign_column[m] = '0;
      for (int q = 0; q < ARRAY_MODES; q++) begin
        multiplicand[m] = multiplicand[m]
                        | ({SUM_BITS{mode_bits[q]}} & place(a, sgn, group_lsb(q, m), mode_width(q), group_base(q, m)));
        window[m] = window[m] | ({SUM_BITS{mode_bits[q]}} & span(group_base(q, m), mode_width(q)));
        first_column[m] = first_column[m] | ({SUM_BITS{mode_bits[q]}} & column(group_base(q, m)));
        sign_column[m] = sign_column[m] | ({SUM_BITS{mode_bits[q]}} & column(group_base(q, m) + mode_width(q) + 1));
      end
    end
  end

  // Select, negate and window each Booth row.
  // The sign bit is inverted, and the merge adds the per-mode constant that
  // completes the sign extension. The negation bit of the digit below goes
  // two columns under the row, where the row itself is empty.
  always_comb begin
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      logic [SUM_BITS-1:0] one_row;
      logic [SUM_BITS-1:0] two_row;
      logic [SUM_BITS-1:0] select;
      logic [SUM_BITS-1:0] row;
      one_row = multiplicand[k/4] << (2 * (k % 4));
      two_row = multiplicand[k/4] << (2 * (k % 4) + 1);
      select = ({SUM_BITS{digit_one[k]}} & one_row) | ({SUM_BITS{digit_two[k]}} & two_row);
      row = select ^ {SUM_BITS{digit_neg[k]}} ^ (sign_column[k/4] << (2 * (k % 4)));
      row = row & (window[k/4] << (2 * (k % 4)));
      row = row | ({SUM_BITS{neg_below[k] & ~element_first[k]}} & ((first_column[k/4] << (2 * (k % 4))) >> 2));
      booth_rows[k/TREE_DIGITS][k%TREE_DIGITS] = row;
    end
  end

  // Add each element's extra row.
  // It holds the unsigned correction and the negation bit of the last digit.
  always_comb begin
    extra_rows = '0;
    for (int q = 0; q < ARRAY_MODES; q++) begin
      for (int i = 0; i < 8; i++) begin
        if (i < LANE_BITS / mode_width(q)) begin
          extra_rows[last_digit(q, i)/TREE_DIGITS][extra_slot(q, i)] =
            extra_rows[last_digit(q, i)/TREE_DIGITS][extra_slot(q, i)]
            | ({SUM_BITS{mode_bits[q]}} & extra_row(a, correction[(i*mode_width(q)+mode_width(q))/8-1],
                                                    digit_neg[last_digit(q, i)], i * mode_width(q), mode_width(q),
                                                    element_field(q, i)));
        end
      end
    end
  end

  // Split the rows between trees
  always_comb begin
    for (int t = 0; t < TREE_DIGITS; t++) begin
      rows_low[t] = booth_rows[0][t];
      rows_high[t] = booth_rows[1][t];
    end
    for (int e = 0; e < EXTRA_ROWS; e++) begin
      rows_low[TREE_DIGITS+e] = extra_rows[0][e];
      rows_high[TREE_DIGITS+e] = extra_rows[1][e];
    end
  end

endmodule
