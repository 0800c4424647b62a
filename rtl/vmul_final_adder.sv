// Final adder and result format

module vmul_final_adder
  import vmul_pkg::*;
(
  input  logic [SUM_BITS-1:0]  sum,
  input  logic [SUM_BITS-1:0]  carry,
  input  layout_t              layout,
  input  logic                 hi,
  output logic [LANE_BITS-1:0] result
);

  localparam int PREFIX_LEVELS = 7;

  logic [SUM_BITS-1:0] starts;
  logic [SUM_BITS-1:0] cut;
  logic [SUM_BITS-1:0] half_sum;
  logic [SUM_BITS-1:0] generate_bits [PREFIX_LEVELS+1];
  logic [SUM_BITS-1:0] propagate_bits [PREFIX_LEVELS+1];
  logic [SUM_BITS-1:0] carry_in;
  logic [SUM_BITS-1:0] total;

  assign starts = field_starts(layout);
  assign cut = starts >> 1;
  assign half_sum = sum ^ carry;

  // Stop every carry below a field start
  assign generate_bits[0] = sum & carry & ~cut;
  assign propagate_bits[0] = half_sum & ~cut;

  // Build the Kogge-Stone prefix
  for (genvar l = 0; l < PREFIX_LEVELS; l++) begin : g_prefix
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i < SUM_BITS; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign carry_in = {generate_bits[PREFIX_LEVELS][SUM_BITS-2:0], 1'b0};
  assign total = half_sum ^ carry_in;

  // Take each element's half
  always_comb begin
    case (layout)
      LAYOUT_L128: begin
        result = hi ? total[127:64] : total[63:0];
      end
      LAYOUT_L64: begin
        for (int i = 0; i < 2; i++) begin
          result[32*i+:32] = hi ? total[64*i+32+:32] : total[64*i+:32];
        end
      end
      LAYOUT_L32: begin
        for (int i = 0; i < 4; i++) begin
          result[16*i+:16] = hi ? total[32*i+16+:16] : total[32*i+:16];
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          result[8*i+:8] = hi ? total[16*i+8+:8] : total[16*i+:8];
        end
      end
    endcase
  end

endmodule
