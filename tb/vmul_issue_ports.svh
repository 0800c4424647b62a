// Issue and operand ports

  logic                iss_valid = 1'b0;
  logic [31:0]         iss_op = '0;
  logic [2:0]          iss_fwd_en = '0;
  logic [BUS_BITS-1:0] opnd_a = '0;
  logic [BUS_BITS-1:0] opnd_b = '0;
  logic [BUS_BITS-1:0] opnd_c = '0;
