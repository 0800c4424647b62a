// Cluster testbench clock-gate checks

  // With the override in effect every gate opens at every edge. Without it no
  // gate opens once iss_valid has been low for GATE_QUIET_CYCLES edges, which
  // covers the writeback of the last operation and the zeros loaded after it,
  // and an issue opens the staging gates at its own edge. A core reset opens
  // the writeback gates and clears the core domain's copy of CTRL, so the
  // edges judged follow GATE_QUIET_CYCLES of rst_n high. A change of CTRL is
  // judged after a pclk cycle and OVERRIDE_SETTLE_CYCLES clk edges, past the
  // six that the interface allows it.
  logic [GATE_QUIET_CYCLES-1:0] valid_edges = '0;
  logic [GATE_QUIET_CYCLES-1:0] reset_edges = '0;
  bit override_known = 1'b0;
  realtime override_since = 0.0;
  int override_edges = 0;
  int unsigned pulses_seen = 0;
  int unsigned gate_checks = 0;
  bit gate_check = $test$plusargs("gate_check");

  function automatic void override_changed(bit known);
    override_known = known;
    override_since = $realtime;
    override_edges = 0;
  endfunction

  // Keep the issue and the reset of the last edges
  always @(posedge clk) begin : sample_gate_inputs
    valid_edges = {valid_edges[GATE_QUIET_CYCLES-2:0], iss_valid};
    reset_edges = {reset_edges[GATE_QUIET_CYCLES-2:0], rst_n === 1'b1};
  end

  // Judge the gates that opened at the last rising edge
  always @(negedge clk) begin : check_gates
    int unsigned pulses;
    bit settled;
    pulses = gate_pulses - pulses_seen;
    pulses_seen = gate_pulses;
    if ($realtime >= override_since + 2.0 * PCLK_HALF)
      override_edges++;
    settled = override_known && override_edges >= OVERRIDE_SETTLE_CYCLES && (&reset_edges);
    if (gate_check && core_checking && settled) begin
      if (gate_cells == 0) begin
        fail("clock gates: no gate cell is monitored");
        finish_bench();
      end
      if (ctrl_model) begin
        gate_checks++;
        if (pulses != gate_cells)
          fail($sformatf("clock gates: %0d of %0d opened at the edge before cycle %0d with CG_FORCE set", pulses,
                         gate_cells, cycle));
      end else if (valid_edges == '0) begin
        gate_checks++;
        if (pulses != 0)
          fail($sformatf("clock gates: %0d of %0d opened at the edge before cycle %0d, %0d or more edges after an issue",
                         pulses, gate_cells, cycle, GATE_QUIET_CYCLES));
      end else if (valid_edges[0]) begin
        gate_checks++;
        if (pulses == 0)
          fail($sformatf("clock gates: none opened at the edge before cycle %0d, which took an issue", cycle));
      end
    end
  end
