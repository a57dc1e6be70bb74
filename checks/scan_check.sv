`timescale 1ns/1ps

module spu_scan_check;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;
  localparam int PATTERN_BITS = 128;  // bits seen at each scan output

  // Both clocks come from one source, so the ring-led chain crosses its lockup latch in phase.
  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  spu dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .vox_valid     (1'b0),
    .vox_ready     (),
    .vox_coord     (32'd0),
    .vox_feat      (512'd0),
    .vox_last      (1'b0),
    .par_valid     (),
    .par_ready     (1'b0),
    .par_coord     (),
    .par_mask      (),
    .par_feat      (),
    .par_last      (),
    .map_valid     (),
    .map_ready     (1'b0),
    .map_data      (),
    .map_last      (),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 shift_clk = ~shift_clk;

  // CHAIN REPORT
  // Each line is a port, a position or "latch", and a register. Every scan flop inverts, because
  // the kit's scan flop has only QN, and the lockup latch does not.
  int length [CHAINS];
  int latches [CHAINS];
  int longest = 0;

  task automatic read_report();
    string report;
    string position;
    string register;
    int    file;
    int    port;

    if (!$value$plusargs("chains=%s", report))
      $fatal(1, "no chain report given (+chains=FILE)");
    file = $fopen(report, "r");
    if (file == 0)
      $fatal(1, "chain report %s cannot be read", report);
    while ($fscanf(file, "%d %s %s", port, position, register) == 3) begin
      if (port < 0 || port >= CHAINS)
        $fatal(1, "chain report names port %0d", port);
      if (position == "latch")
        latches[port]++;
      else if (position.atoi() != length[port] + 1)
        $fatal(1, "chain %0d: position %s out of order in the report", port, position);
      else
        length[port]++;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] == 0 || length[chain] > LONGEST)
        $fatal(1, "chain %0d: %0d flops in the report", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
  endtask

  // SHIFT
  // A bit driven in cycle t reaches the scan output in cycle t + length, inverted once a flop.
  logic [CHAINS-1:0] sent [LONGEST + PATTERN_BITS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic expected;

  initial begin
    read_report();
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge shift_clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          checked[chain]++;
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: bit %0d left as %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      sent[cycle] = $urandom();
      scan_in = sent[cycle];
    end

    // RESULT
    foreach (length[chain])
      $display("chain %0d: %0d flops, %0d lockup latch, %s, %0d of %0d bits wrong", chain, length[chain],
               latches[chain], length[chain][0] ? "inverting" : "not inverting", errors[chain], checked[chain]);
    if (errors.sum() != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
