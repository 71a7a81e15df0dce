// Scan shift checker: a pseudo-random pattern into every chain, compared at its output.
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // chain table, one line a chain: index, length, inverted
  string table_file;
  int window;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];

  // pattern history, one bit a chain and cycle
  bit history [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int reported [CHAINS];
  int cycle = 0;
  int cycles = 0;
  bit running = 1'b0;

  initial begin
    int handle;
    int chain;
    int chain_length;
    int chain_inverted;
    int fields;
    string line;

    scan_in = 'x;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan-shift: no +chains=FILE");
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 256;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan-shift: cannot read %s", table_file);
    end
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%d %d %d", chain, chain_length, chain_inverted);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || listed[chain]) begin
        $fatal(1, "scan-shift: bad line in %s: %s", table_file, line);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      listed[chain] = 1'b1;
    end
    $fclose(handle);

    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $fatal(1, "scan-shift: chain %0d is missing from %s", k, table_file);
      end
      if (length[k] + window > cycles) begin
        cycles = length[k] + window;
      end
      lfsr[k] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (k + 1));
      first_known[k] = -1;
    end
    running = 1'b1;
  end

  // Drive on the falling edge and sample there, half a cycle from the capture.
  always @(negedge clk) begin
    if (running) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
            if (reported[k]++ < 3) begin
              $display("scan-shift: chain %0d is %b at cycle %0d", k, scan_out[k], cycle);
            end
          end else if (scan_out[k] !== (history[k][cycle - length[k]] ^ inverted[k])) begin
            mismatches[k]++;
            if (reported[k]++ < 3) begin
              $display("scan-shift: chain %0d gives %b at cycle %0d, expected %b", k, scan_out[k], cycle,
                       history[k][cycle - length[k]] ^ inverted[k]);
            end
          end
          compared[k]++;
        end
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle;
        end
      end

      if (cycle == cycles) begin
        finish();
      end

      // next pattern bit, 32-bit Galois LFSR
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = (lfsr[k] >> 1) ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
        scan_in[k] <= lfsr[k][0];
        history[k].push_back(lfsr[k][0]);
      end
      cycle++;
    end
  end

  task automatic finish();
    int failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      // Every flop starts unknown, so nothing known may come out before the pattern.
      bit early = first_known[k] >= 0 && first_known[k] < length[k];
      bit bad = mismatches[k] > 0 || unknown[k] > 0 || early || compared[k] < window;
      $display("scan-shift: chain %0d %s, length %0d, %s, first known bit at cycle %0d, %0d bits compared, %0d wrong, %0d unknown",
               k, bad ? "FAIL" : "pass", length[k], inverted[k] ? "inverted" : "not inverted", first_known[k],
               compared[k], mismatches[k], unknown[k]);
      failed += bad;
    end
    if (failed > 0) begin
      $error("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan-shift: PASS");
    end
    $finish;
  endtask

endmodule
