// Operand bypass

module vmul_bypass
  import vmul_pkg::*;
(
  input  logic                 clk,
  input  logic [LANE_BITS-1:0] port_a,
  input  logic [LANE_BITS-1:0] port_b,
  input  logic [LANE_BITS-1:0] port_c,
  input  logic [2:0]           sel_a,
  input  logic [2:0]           sel_b,
  input  logic [2:0]           sel_c,
  input  logic [LANE_BITS-1:0] r6,
  output logic [LANE_BITS-1:0] operand_a,
  output logic [LANE_BITS-1:0] operand_b,
  output logic [LANE_BITS-1:0] operand_c
);

  logic [LANE_BITS-1:0] r7;
  logic [LANE_BITS-1:0] r8;
  logic [LANE_BITS-1:0] r9;
  logic [LANE_BITS-1:0] r10;

  // Shift the history every cycle
  always_ff @(posedge clk) begin
    r7 <= r6;
    r8 <= r7;
    r9 <= r8;
    r10 <= r9;
  end

  // Select each operand
  always_comb begin
    case (sel_a)
      SEL_R6: operand_a = r6;
      3'd2: operand_a = r7;
      3'd3: operand_a = r8;
      3'd4: operand_a = r9;
      SEL_R10: operand_a = r10;
      default: operand_a = port_a;
    endcase
    case (sel_b)
      SEL_R6: operand_b = r6;
      3'd2: operand_b = r7;
      3'd3: operand_b = r8;
      3'd4: operand_b = r9;
      SEL_R10: operand_b = r10;
      default: operand_b = port_b;
    endcase
    case (sel_c)
      SEL_R6: operand_c = r6;
      3'd2: operand_c = r7;
      3'd3: operand_c = r8;
      3'd4: operand_c = r9;
      SEL_R10: operand_c = r10;
      default: operand_c = port_c;
    endcase
  end

endmodule
