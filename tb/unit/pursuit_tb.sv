// Unit testbench of pursuit against the reference model's engine case files (+case=PATH_PREFIX).
module pursuit_tb;
  import chcomp_pkg::*;

  parameter int LANES = chcomp_pkg::LANES;

  localparam int WORDS = 256;
  localparam int PASS_WORDS = 256;
  localparam int WRITTEN = 6 * WORDS;
  localparam int READS = 8 * PASS_WORDS;
  localparam int GAP_LIMIT = 9;
  localparam int MAX_LAYERS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic first_bank = 1'b0;

  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] bank_rdata;
  logic bank_release;
  logic busy;
  logic tap_valid;
  logic [2:0] tap_index;
  logic [DELAY_W-1:0] tap_delay;
  logic [BEAMS*SAMPLE_W-1:0] tap_coef;
  logic done;
  logic sat;
  logic [7:0] gap_max;
  logic [15:0] layer_cycles;

  always #5 clk = ~clk;

  pursuit #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .first_bank(first_bank),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .bank_release(bank_release),
    .busy(busy),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_delay(tap_delay),
    .tap_coef(tap_coef),
    .done(done),
    .sat(sat),
    .gap_max(gap_max),
    .layer_cycles(layer_cycles)
  );

  // case files
  logic [127:0] bank_file [MAX_LAYERS * WORDS];
  logic [127:0] resid_file [MAX_LAYERS * WRITTEN];
  logic [263:0] taps_file [MAX_LAYERS * 8];
  logic sat_file [MAX_LAYERS];
  int layers;
  int errors = 0;

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") begin
      return c - "0";
    end
    if (c >= "a" && c <= "f") begin
      return c - "a" + 10;
    end
    if (c >= "A" && c <= "F") begin
      return c - "A" + 10;
    end
    return -1;
  endfunction

  // Reads one line per entry of exactly `digits` hex digits and returns the count, or -1 on a bad line.
  task automatic read_lines(input string path, input int digits, input int limit,
                            output int count, ref logic [263:0] values [MAX_LAYERS * WRITTEN]);
    int fd;
    string line;
    int n;
    int value;
    logic [263:0] word;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      count = -1;
      return;
    end
    while ($fgets(line, fd) > 0) begin
      n = 0;
      word = '0;
      for (int i = 0; i < line.len(); i++) begin
        value = hex_digit(line[i]);
        if (value >= 0) begin
          word = {word[259:0], 4'(value)};
          n++;
        end else if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          n = -1000;
        end
      end
      if (n == 0) begin
        continue;
      end
      if (n != digits || count >= limit) begin
        $display("ERROR %s line %0d: expected %0d hex digits", path, count + 1, digits);
        count = -1;
        $fclose(fd);
        return;
      end
      values[count] = word;
      count++;
    end
    $fclose(fd);
  endtask

  logic [263:0] scratch [MAX_LAYERS * WRITTEN];

  task automatic load_case(input string prefix);
    int count;
    read_lines({prefix, ".bank.hex"}, 32, MAX_LAYERS * WORDS, count, scratch);
    if (count <= 0 || count % WORDS != 0) begin
      $fatal(1, "FAIL pursuit_tb: bad %s.bank.hex", prefix);
    end
    layers = count / WORDS;
    for (int i = 0; i < count; i++) begin
      bank_file[i] = scratch[i][127:0];
    end
    read_lines({prefix, ".resid.hex"}, 32, MAX_LAYERS * WRITTEN, count, scratch);
    if (count != layers * WRITTEN) begin
      $fatal(1, "FAIL pursuit_tb: %s.resid.hex has %0d words for %0d layers", prefix, count, layers);
    end
    for (int i = 0; i < count; i++) begin
      resid_file[i] = scratch[i][127:0];
    end
    read_lines({prefix, ".taps.hex"}, 66, MAX_LAYERS * 8, count, scratch);
    if (count != layers * 8) begin
      $fatal(1, "FAIL pursuit_tb: %s.taps.hex has %0d taps for %0d layers", prefix, count, layers);
    end
    for (int i = 0; i < count; i++) begin
      taps_file[i] = scratch[i];
    end
    read_lines({prefix, ".sat.hex"}, 1, MAX_LAYERS, count, scratch);
    if (count != layers) begin
      $fatal(1, "FAIL pursuit_tb: %s.sat.hex has %0d flags for %0d layers", prefix, count, layers);
    end
    for (int i = 0; i < count; i++) begin
      sat_file[i] = scratch[i][0];
    end
  endtask

  // A failing check prints its line and the run ends with FAIL after 20 of them.
  function automatic void report_error(input string text);
    $display("ERROR %s", text);
    errors++;
    if (errors >= 20) begin
      $display("FAIL pursuit_tb: 20 errors");
      $fatal(1, "FAIL");
    end
  endfunction

  // residual banks, two-cycle read latency and read data held like the wrappers
  logic [127:0] memory [2][WORDS];
  logic [1:0][127:0] macro_rdata;
  logic [1:0] read_pending;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_pending[b] <= bank_ce[b] & ~bank_we[b];
      if (bank_ce[b] && bank_we[b]) begin
        memory[b][bank_addr[b]] <= bank_wdata[b];
      end else if (bank_ce[b]) begin
        macro_rdata[b] <= memory[b][bank_addr[b]];
      end
      if (read_pending[b]) begin
        bank_rdata[b] <= macro_rdata[b];
      end
    end
  end

  // checks on every cycle
  int layer;
  int cycle;
  int read_count;
  int write_count;
  int tap_count;
  int pass_first_read;
  int pass_last_read;
  int layer_first_read;
  int gap_seen;
  int pass_span;
  logic layer_bank;
  logic released;
  logic released_bank;
  logic checking;
  logic expect_busy;
  bit sat_exact;

  function automatic logic read_bank_of(input int pass);
    if (pass <= 2) begin
      return layer_bank;
    end
    return layer_bank ^ logic'(pass % 2);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && checking) begin
      if (expect_busy && !busy) begin
        report_error($sformatf("cycle %0d: busy low before done", cycle));
      end
      if (start && busy && !done) begin
        report_error($sformatf("cycle %0d: start while busy", cycle));
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_we[b] && !bank_ce[b]) begin
          report_error($sformatf("cycle %0d: bank %0d write enable without chip enable", cycle, b));
        end
      end
      if (bank_ce[0] && bank_ce[1] && bank_we[0] == bank_we[1]) begin
        report_error($sformatf("cycle %0d: both banks %s in one cycle", cycle,
                               bank_we[0] ? "written" : "read"));
      end
      if (released && bank_ce[released_bank]) begin
        report_error($sformatf("cycle %0d: access to bank %0d after its release", cycle, released_bank));
      end

      // reads
      for (int b = 0; b < 2; b++) begin
        if (bank_ce[b] && !bank_we[b]) begin
          automatic int pass = read_count / PASS_WORDS + 1;
          automatic int word = read_count % PASS_WORDS;
          if (read_count >= READS) begin
            report_error($sformatf("cycle %0d: read beyond pass 8", cycle));
          end else if (logic'(b) != read_bank_of(pass) || bank_addr[b] != 8'(word)) begin
            report_error($sformatf("cycle %0d: pass %0d read %0d went to bank %0d address %0d",
                                   cycle, pass, word, b, bank_addr[b]));
          end
          if (word == 0) begin
            if (pass == 1) begin
              layer_first_read = cycle;
            end else if (cycle - pass_last_read > gap_seen) begin
              gap_seen = cycle - pass_last_read;
            end
            pass_first_read = cycle;
          end
          if (word == PASS_WORDS - 1) begin
            pass_last_read = cycle;
            pass_span = cycle - pass_first_read + 1;
          end
          if (pass == 7 && word == PASS_WORDS - 1 && !bank_release) begin
            report_error($sformatf("cycle %0d: no bank_release at the last read of pass 7", cycle));
          end
          read_count++;
        end
      end
      if (bank_release) begin
        if (released || read_count != 7 * PASS_WORDS) begin
          report_error($sformatf("cycle %0d: bank_release after %0d reads", cycle, read_count));
        end
        released = 1'b1;
        released_bank = read_bank_of(7);
      end

      // writes
      for (int b = 0; b < 2; b++) begin
        if (bank_ce[b] && bank_we[b]) begin
          automatic int pass = write_count / WORDS + 2;
          automatic int word = write_count % WORDS;
          automatic logic [127:0] expected = resid_file[layer * WRITTEN + write_count];
          if (write_count >= WRITTEN) begin
            report_error($sformatf("cycle %0d: write beyond pass 7", cycle));
          end else begin
            if (logic'(b) == read_bank_of(pass) || bank_addr[b] != 8'(word)) begin
              report_error($sformatf("cycle %0d: pass %0d write %0d went to bank %0d address %0d",
                                     cycle, pass, word, b, bank_addr[b]));
            end
            if (bank_wdata[b] !== expected) begin
              report_error($sformatf("cycle %0d: layer %0d pass %0d address %0d wrote %h, expected %h",
                                     cycle, layer, pass, word, bank_wdata[b], expected));
            end
            if (read_count <= (pass - 1) * PASS_WORDS + word) begin
              report_error($sformatf("cycle %0d: pass %0d wrote address %0d before reading it",
                                     cycle, pass, word));
            end
          end
          write_count++;
        end
      end

      // taps; at one lane the next pass's first read comes before the tap
      if (tap_valid) begin
        automatic logic [263:0] expected = taps_file[layer * 8 + tap_count];
        automatic int reads_before = (tap_count + 1) * PASS_WORDS;
        if (tap_count >= 8 || tap_index != 3'(tap_count)) begin
          report_error($sformatf("cycle %0d: tap index %0d, expected %0d", cycle, tap_index, tap_count));
        end else if (tap_delay != expected[262:256] || tap_coef !== expected[255:0]) begin
          report_error($sformatf("cycle %0d: layer %0d tap %0d is %h %h, expected %h %h",
                                 cycle, layer, tap_count, tap_delay, tap_coef, expected[263:256],
                                 expected[255:0]));
        end
        if (read_count < reads_before || read_count > reads_before + 1) begin
          report_error($sformatf("cycle %0d: tap %0d after %0d reads", cycle, tap_count, read_count));
        end
        tap_count++;
      end

      // layer end
      if (done) begin
        if (tap_count != 8) begin
          report_error($sformatf("cycle %0d: done after %0d taps", cycle, tap_count));
        end
        if (read_count != READS || write_count != WRITTEN || !released) begin
          report_error($sformatf("cycle %0d: done after %0d reads, %0d writes, release %0d",
                                 cycle, read_count, write_count, released));
        end
        if (gap_max != 8'(gap_seen) || gap_seen > GAP_LIMIT) begin
          report_error($sformatf("cycle %0d: gap_max %0d, measured %0d, limit %0d",
                                 cycle, gap_max, gap_seen, GAP_LIMIT));
        end
        if (layer_cycles != 16'(pass_last_read - layer_first_read + 1)) begin
          report_error($sformatf("cycle %0d: layer_cycles %0d, measured %0d",
                                 cycle, layer_cycles, pass_last_read - layer_first_read + 1));
        end
        if (sat_exact ? sat != sat_file[layer] : sat && !sat_file[layer]) begin
          report_error($sformatf("cycle %0d: layer %0d sat %0d, case file %0d",
                                 cycle, layer, sat, sat_file[layer]));
        end
        $display("layer %0d: gap %0d cycles, pass %0d cycles (first to last read), layer %0d cycles, sat %0d",
                 layer, gap_max, pass_span, layer_cycles, sat);
        expect_busy <= 1'b0;
        layer++;
      end
    end

    // A start is taken when idle or in the done cycle.
    if (rst) begin
      expect_busy <= 1'b0;
    end else if (start && (!busy || done)) begin
      expect_busy <= 1'b1;
      layer_bank = first_bank;
      read_count = 0;
      write_count = 0;
      tap_count = 0;
      gap_seen = 0;
      released = 1'b0;
    end
  end

  task automatic check_idle(input string when);
    if ($isunknown({busy, done, tap_valid, tap_index, bank_ce, bank_we, bank_release, sat, gap_max,
                    layer_cycles})) begin
      report_error($sformatf("%s: a control output is unknown", when));
    end else if (busy || done || tap_valid || bank_ce != 2'b00 || bank_release) begin
      report_error($sformatf("%s: not idle", when));
    end
  endtask

  task automatic start_layer(input int index);
    first_bank = logic'(index % 2);
    for (int a = 0; a < WORDS; a++) begin
      memory[first_bank][a] = bank_file[index * WORDS + a];
      memory[~first_bank][a] = {$urandom, $urandom, $urandom, $urandom};
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // The run begins with a layer cut short by a reset in pass 2. Then layer k starts in the done cycle
  // of layer k - 1 (k % 3 == 1), on the cycle after it (k % 3 == 2) or five cycles later.
  initial begin
    string prefix;
    int timeout;
    if (!$value$plusargs("case=%s", prefix)) begin
      prefix = "tests/cases/engine_random";
    end
    sat_exact = $test$plusargs("sat_exact");
    load_case(prefix);
    $display("pursuit_tb: %s, %0d layers, LANES %0d", prefix, layers, LANES);

    cycle = 0;
    layer = 0;
    checking = 1'b0;
    expect_busy = 1'b0;
    released = 1'b0;
    released_bank = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    check_idle("after reset");

    // reset in mid-layer
    start_layer(0);
    repeat (PASS_WORDS * 4 / LANES + 300) @(negedge clk);
    if (!busy) begin
      report_error("layer cut short: not running");
    end
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check_idle("after a reset in mid-layer");
    checking = 1'b1;

    for (int k = 0; k < layers; k++) begin
      timeout = 0;
      if (k % 3 == 1) begin
        while (!done && timeout < 20000) begin
          @(negedge clk);
          timeout++;
        end
      end else begin
        while (busy && timeout < 20000) begin
          @(negedge clk);
          timeout++;
        end
        if (k % 3 == 0) begin
          repeat (5) @(negedge clk);
        end
      end
      if (timeout >= 20000) begin
        report_error($sformatf("layer %0d: no done", k - 1));
      end
      start_layer(k);
    end
    timeout = 0;
    while (busy && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    @(negedge clk);
    check_idle("after the last layer");
    if (layer != layers) begin
      report_error($sformatf("%0d of %0d layers done", layer, layers));
    end

    if (errors != 0) begin
      $display("FAIL pursuit_tb: %s LANES %0d, %0d errors", prefix, LANES, errors);
      $fatal(1, "FAIL");
    end
    $display("PASS pursuit_tb: %s LANES %0d, %0d layers", prefix, LANES, layers);
    $finish;
  end

endmodule
