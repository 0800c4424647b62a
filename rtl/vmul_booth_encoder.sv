// Booth radix-4 encoder

module vmul_booth_encoder
  import vmul_pkg::*;
(
  input  logic [LANE_BITS-1:0]    b,
  input  fmt_t                    fmt,
  input  logic                    sgn,
  output logic [BOOTH_DIGITS-1:0] digit_one,
  output logic [BOOTH_DIGITS-1:0] digit_two,
  output logic [BOOTH_DIGITS-1:0] digit_neg,
  output logic [7:0]              correction
);

  logic [BOOTH_DIGITS-1:0] element_first;
  logic [7:0] element_last_byte;
  logic [LANE_BITS-1:0] b_below;

  // Mark element boundaries
  always_comb begin
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      case (fmt)
        FMT_64: element_first[k] = (k == 0);
        FMT_32: element_first[k] = (k % 16 == 0);
        FMT_16: element_first[k] = (k % 8 == 0);
        default: element_first[k] = (k % 4 == 0);
      endcase
    end
    for (int s = 0; s < 8; s++) begin
      case (fmt)
        FMT_64: element_last_byte[s] = (s == 7);
        FMT_32: element_last_byte[s] = (s % 4 == 3);
        FMT_16: element_last_byte[s] = (s % 2 == 1);
        default: element_last_byte[s] = 1'b1;
      endcase
    end
  end

  assign b_below = {b[LANE_BITS-2:0], 1'b0};

  // Encode each digit
  always_comb begin
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      logic high;
      logic middle;
      logic low;
      high = b[2*k+1];
      middle = b[2*k];
      low = b_below[2*k] & ~element_first[k];
      digit_one[k] = middle ^ low;
      digit_two[k] = (high & ~middle & ~low) | (~high & middle & low);
      digit_neg[k] = high;
    end
  end

  // Flag the unsigned correction
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      correction[s] = ~sgn & element_last_byte[s] & b[8*s+7];
    end
  end

endmodule
