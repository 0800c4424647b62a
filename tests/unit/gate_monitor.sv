// Clock-gate pulse monitor

// Count the pulses of every clock-gate cell
// The monitor is bound into the kit's gate cell, which keeps its name in the
// RTL and in the netlists. Sign-off's benches may not reach inside the
// design, so this file is compiled only into the project's own runs of them.
module vmul_gate_monitor (
  input logic gated_clock
);

  initial vmul_ref_pkg::gate_cells++;

  always @(posedge gated_clock)
    vmul_ref_pkg::gate_pulses++;

endmodule

bind ICGx1_ASAP7_75t_R vmul_gate_monitor u_gate_monitor (.gated_clock(GCLK));
