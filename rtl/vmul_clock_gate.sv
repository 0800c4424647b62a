// Clock gate

module vmul_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Kit integrated clock gate: latch on the low phase, test enable on SE
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
