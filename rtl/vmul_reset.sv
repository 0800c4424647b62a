// Core reset distribution

module vmul_reset
  import vmul_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [LANES-1:0] tile_reset_n,
  output logic             core_reset_n,
  output logic             issue_ready
);

  logic reset_stage1;
  logic reset_stage2;

  // Register the port, then copy the second stage
  // Each tile takes its own copy and adds the third stage inside, while the
  // top's units take theirs through a third stage here, so every core
  // register leaves reset on the same edge.
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
    tile_reset_n <= {LANES{reset_stage1}};
    core_reset_n <= reset_stage2;
  end

  // Accept only when rst_n was high this cycle and the three before
  assign issue_ready = rst_n & reset_stage1 & reset_stage2 & core_reset_n;

endmodule
