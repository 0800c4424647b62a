// Accumulator file

module vmul_acc_file
  import vmul_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [ACC_ENTRIES-1:0] gate_enable,
  input  logic [ACC_ENTRIES-1:0] write,
  input  logic [ACC_ENTRIES-1:0] read,
  input  logic [SUM_BITS-1:0]    starts,
  input  logic [SUM_BITS-1:0]    tree_sum,
  input  logic [SUM_BITS-1:0]    tree_carry,
  output logic [SUM_BITS-1:0]    acc_sum,
  output logic [SUM_BITS-1:0]    acc_carry
);

  logic [ACC_ENTRIES-1:0] entry_clk;
  logic [ACC_ENTRIES-1:0][SUM_BITS-1:0] entry_sum;
  logic [ACC_ENTRIES-1:0][SUM_BITS-1:0] entry_carry;
  logic [SUM_BITS-1:0] read_sum;
  logic [SUM_BITS-1:0] read_carry;
  logic [SUM_BITS-1:0] partial_sum;
  logic [SUM_BITS-1:0] partial_carry;

  // Select the entry, or zero
  always_comb begin
    read_sum = '0;
    read_carry = '0;
    for (int e = 0; e < ACC_ENTRIES; e++) begin
      read_sum = read_sum | ({SUM_BITS{read[e]}} & entry_sum[e]);
      read_carry = read_carry | ({SUM_BITS{read[e]}} & entry_carry[e]);
    end
  end

  // Add the entry pair
  assign {partial_carry, partial_sum} = csa(tree_sum, tree_carry, read_sum, starts);
  assign {acc_carry, acc_sum} = csa(partial_sum, partial_carry, read_carry, starts);

  // Write the new pair back
  for (genvar e = 0; e < ACC_ENTRIES; e++) begin : g_entry
    logic [SUM_BITS-1:0] stored_sum;
    logic [SUM_BITS-1:0] stored_carry;

    vmul_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (write[e]) begin
        stored_sum <= acc_sum;
        stored_carry <= acc_carry;
      end
    end

    assign entry_sum[e] = stored_sum;
    assign entry_carry[e] = stored_carry;
  end

endmodule
