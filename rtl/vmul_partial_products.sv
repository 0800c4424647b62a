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

  // Mark a Booth row's columns
  function automatic logic [SUM_BITS-1:0] span(int base, int width);
    logic [SUM_BITS-1:0] row;
    row = '0;
    for (int n = 0; n < SUM_BITS; n++) begin
      if (n >= base && n <= base + width + 1) row[n] = 1'b1;
    end
    return row;
  endfunction

  function automatic logic [SUM_BITS-1:0] column(int position);
    return SUM_BITS'(1) << position;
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

  assign neg_below = {digit_neg[BOOTH_DIGITS-2:0], 1'b0};

  // Mark the first digit of each element
  always_comb begin
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      element_first[k] = (mode.width64 & (k == 0))
                       | (mode.width32 & (k % 16 == 0))
                       | ((mode.width16 | mode.dot16) & (k % 8 == 0))
                       | ((mode.width8 | mode.dot8) & (k % 4 == 0));
    end
  end

  // Place each group's multiplicand.
  // In a dot product the four products of a group start on the same column.
  // Every group of four digits lies inside one element in every mode.
  always_comb begin
    for (int m = 0; m < GROUPS; m++) begin
      multiplicand[m] = ({SUM_BITS{mode.width64}} & place(a, sgn, 0, 64, 8 * m))
                      | ({SUM_BITS{mode.width32}} & place(a, sgn, 32 * (m / 4), 32, 8 * m + 32 * (m / 4)))
                      | ({SUM_BITS{mode.width16}} & place(a, sgn, 16 * (m / 2), 16, 8 * m + 16 * (m / 2)))
                      | ({SUM_BITS{mode.width8}} & place(a, sgn, 8 * m, 8, 16 * m))
                      | ({SUM_BITS{mode.dot16}} & place(a, sgn, 16 * (m / 2), 16, 8 * (m % 2)))
                      | ({SUM_BITS{mode.dot8}} & place(a, sgn, 8 * m, 8, 64 * (m / 4)));
      window[m] = ({SUM_BITS{mode.width64}} & span(8 * m, 64))
                | ({SUM_BITS{mode.width32}} & span(8 * m + 32 * (m / 4), 32))
                | ({SUM_BITS{mode.width16}} & span(8 * m + 16 * (m / 2), 16))
                | ({SUM_BITS{mode.width8}} & span(16 * m, 8))
                | ({SUM_BITS{mode.dot16}} & span(8 * (m % 2), 16))
                | ({SUM_BITS{mode.dot8}} & span(64 * (m / 4), 8));
      first_column[m] = ({SUM_BITS{mode.width64}} & column(8 * m))
                      | ({SUM_BITS{mode.width32}} & column(8 * m + 32 * (m / 4)))
                      | ({SUM_BITS{mode.width16}} & column(8 * m + 16 * (m / 2)))
                      | ({SUM_BITS{mode.width8}} & column(16 * m))
                      | ({SUM_BITS{mode.dot16}} & column(8 * (m % 2)))
                      | ({SUM_BITS{mode.dot8}} & column(64 * (m / 4)));
      sign_column[m] = ({SUM_BITS{mode.width64}} & column(8 * m + 65))
                     | ({SUM_BITS{mode.width32}} & column(8 * m + 32 * (m / 4) + 33))
                     | ({SUM_BITS{mode.width16}} & column(8 * m + 16 * (m / 2) + 17))
                     | ({SUM_BITS{mode.width8}} & column(16 * m + 9))
                     | ({SUM_BITS{mode.dot16}} & column(8 * (m % 2) + 17))
                     | ({SUM_BITS{mode.dot8}} & column(64 * (m / 4) + 9));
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
    extra_rows[1][0] = {SUM_BITS{mode.width64}} & extra_row(a, correction[7], digit_neg[31], 0, 64, 0);
    for (int i = 0; i < 2; i++) begin
      extra_rows[i][0] = extra_rows[i][0]
                       | ({SUM_BITS{mode.width32}} & extra_row(a, correction[4*i+3], digit_neg[16*i+15], 32 * i, 32, 64 * i));
    end
    for (int i = 0; i < 4; i++) begin
      extra_rows[i/2][0] = extra_rows[i/2][0]
                         | ({SUM_BITS{mode.width16}} & extra_row(a, correction[2*i+1], digit_neg[8*i+7], 16 * i, 16, 32 * i));
      extra_rows[i/2][i%2] = extra_rows[i/2][i%2]
                           | ({SUM_BITS{mode.dot16}} & extra_row(a, correction[2*i+1], digit_neg[8*i+7], 16 * i, 16, 0));
    end
    for (int i = 0; i < 8; i++) begin
      extra_rows[i/4][0] = extra_rows[i/4][0]
                         | ({SUM_BITS{mode.width8}} & extra_row(a, correction[i], digit_neg[4*i+3], 8 * i, 8, 16 * i));
      extra_rows[i/4][i%4] = extra_rows[i/4][i%4]
                           | ({SUM_BITS{mode.dot8}} & extra_row(a, correction[i], digit_neg[4*i+3], 8 * i, 8, 64 * (i / 4)));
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
