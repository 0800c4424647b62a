// Scan shift checker

module scan_shift_check #(
  parameter string LEVEL  = "",
  parameter int    CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // The walking one follows the alternating fill at an offset of its own in
  // each chain, so that two chains of equal length swapped at the ports
  // still disagree.
  localparam int MARK_BITS = CHAINS + 4;

  int    length [CHAINS];
  int    parity [CHAINS];
  string label  [CHAINS];
  int    first_known [CHAINS];
  int    compared [CHAINS];
  int    wrong [CHAINS];
  int    unknown [CHAINS];
  int    first_wrong [CHAINS];
  int    cycles;

  function automatic logic pattern(int chain, int t);
    if (t < length[chain]) return logic'((t + chain) % 2);
    if (t < length[chain] + MARK_BITS) return logic'(t - length[chain] == 2 + chain);
    return 1'b0;
  endfunction

  // Read the chain table that the trace wrote
  task automatic read_table();
    string path;
    string line;
    int    fd;
    int    port;
    int    bits;
    int    odd;
    string name;
    int    seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan-sim: %s FAIL, no chain table given (+chains=FILE)", LEVEL);
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("scan-sim: %s FAIL, cannot read %s", LEVEL, path);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    seen = 0;
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %s", port, bits, odd, name) != 4 || port < 0 || port >= CHAINS) begin
        $display("scan-sim: %s FAIL, unreadable table line: %s", LEVEL, line);
        $fatal(1);
      end
      length[port] = bits;
      parity[port] = odd;
      label[port]  = name;
      seen++;
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("scan-sim: %s FAIL, chain %0d missing from %s", LEVEL, c, path);
        $fatal(1);
      end
    end
    $display("scan-sim: %s, %0d chains read from %s", LEVEL, seen, path);
  endtask

  initial begin
    int    longest;
    int    failed;
    string verdict;

    scan_in = 'x;
    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) longest = length[c];
      first_known[c] = -1;
      first_wrong[c] = -1;
      compared[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
    end
    cycles = 2 * longest + MARK_BITS + 2;
    $display("scan-sim: %s, shifting %0d cycles, longest chain %0d flops", LEVEL, cycles, longest);

    // Sample each output, then present the next bit, mid-cycle
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = t;
        if (t >= length[c] && t < 2 * length[c] + MARK_BITS) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (pattern(c, t - length[c]) ^ logic'(parity[c] == 1))) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = t;
          end
        end
        scan_in[c] = pattern(c, t);
      end
      if (t > 0 && t % 500 == 0) $display("scan-sim: %s, cycle %0d of %0d", LEVEL, t, cycles);
    end

    // Judge every chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string problem;
      problem = "";
      if (length[c] <= 0) problem = "no length recorded";
      else if (first_known[c] < 0) problem = "scan_out never known";
      else if (first_known[c] != length[c]) problem = $sformatf("data out after %0d cycles", first_known[c]);
      else if (unknown[c] > 0) problem = $sformatf("%0d unknown bits", unknown[c]);
      else if (wrong[c] > 0) problem = $sformatf("%0d wrong bits, first in cycle %0d", wrong[c], first_wrong[c]);
      else if (parity[c] < 0) problem = "polarity unknown, the trace broke";
      verdict = problem == "" ? "PASS" : "FAIL";
      if (problem != "") failed++;
      $display("scan-sim: %s chain %0d %s: %0d flops, %s, %s, %0d bits compared, %0d wrong, %0d unknown, %s%s",
               LEVEL, c, label[c], length[c], parity[c] == 1 ? "inverting" : parity[c] == 0 ? "non-inverting" : "polarity unknown",
               first_known[c] < 0 ? "no data out" : $sformatf("first out after %0d cycles", first_known[c]), compared[c], wrong[c], unknown[c], verdict,
               problem == "" ? "" : {" (", problem, ")"});
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) $display("scan-sim: %s PASS, %0d chains shifted", LEVEL, CHAINS);
    else begin
      $display("scan-sim: %s FAIL, %0d of %0d chains", LEVEL, failed, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
