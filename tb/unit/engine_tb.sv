// Unit testbench of chcomp_engine: streams a case's layers back to back and
// checks every result word, the port handshakes and the sharing of the SRAMs.
module engine_tb;
  import chcomp_pkg::*;

  // engine period limit at two lanes
  localparam int LAYER_LIMIT = 4250;
  localparam int LOOP_LIMIT = 9;
  localparam logic [RES_W-1:0] TIMING_FIELDS = 64'h7FFF_FF80_0000_0000;

  localparam realtime HALF_PERIOD = 0.4521;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [127:0] ing_data = '0;
  logic [SHIFT_W-1:0] cfg_shift = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RES_W-1:0] res_data;
  logic res_last;
  logic [ENGINE_CHAINS-1:0] scan_out;

  chcomp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .cfg_shift(cfg_shift),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // case files
  string case_name;
  int repeats;
  int seed;
  bit backpressure;
  bit stalls;
  logic [127:0] beats [$];
  logic [127:0] shifts [$];
  logic [127:0] words [$];
  int errors = 0;

  function automatic bit is_hex(input string line);
    byte character;
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_hex(input string path, ref logic [127:0] lines [$]);
    int file;
    int line_number;
    string line;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0) begin
        continue;
      end
      if (!is_hex(line) || $sscanf(line, "%h", value) != 1) begin
        $display("ERROR: %s line %0d is not hex: %s", path, line_number, line);
        errors++;
        continue;
      end
      lines.push_back(value);
    end
    $fclose(file);
  endtask

  int layers;
  int total_layers;
  int total_words;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    if (!$value$plusargs("repeat=%d", repeats)) begin
      repeats = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    backpressure = $test$plusargs("backpressure");
    stalls = $test$plusargs("stalls");
    read_hex({"tests/cases/engine_", case_name, ".beats.hex"}, beats);
    read_hex({"tests/cases/engine_", case_name, ".shift.hex"}, shifts);
    read_hex({"tests/cases/engine_", case_name, ".res.hex"}, words);
    layers = beats.size() / BEATS;
    if (layers == 0 || beats.size() != layers * BEATS || shifts.size() != layers || words.size() != layers * RESULT_WORDS) begin
      $display("ERROR: case %s has %0d beats, %0d shifts and %0d result words", case_name, beats.size(), shifts.size(), words.size());
      errors++;
    end
    total_layers = layers * repeats;
    total_words = total_layers * RESULT_WORDS;
    $display("case %s: %0d layers x %0d, backpressure %0d, stalls %0d, seed %0d", case_name, layers, repeats, backpressure, stalls, seed);
    void'($urandom(seed));
  end

  // cycle count and reset
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One reset after start, and optionally a second in mid-traffic.
  int reset_cycle;

  initial begin
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    if (reset_cycle > 0) begin
      wait (cycle >= longint'(reset_cycle));
      @(negedge clk);
      rst_n = 1'b0;
      $display("reset at cycle %0d", cycle);
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
    end
  end

  // The engine registers rst_n, so its reset acts one edge later. Nothing is
  // judged before that edge, because the engine may start in any state.
  logic reset_seen = 1'b0;
  logic engine_running = 1'b0;

  always @(posedge clk) begin
    if (!dut.rst_n_reg) begin
      reset_seen <= 1'b1;
    end
    engine_running <= dut.rst_n_reg & reset_seen;
  end

  // ingest driver, the shift of a layer is valid on its first beat only
  int beat_number = 0;

  always @(posedge clk) begin
    if (!dut.rst_n_reg) begin
      beat_number <= 0;
    end else if (reset_seen & ing_valid & ing_ready) begin
      beat_number <= beat_number + 1;
    end
  end

  always @(posedge clk) begin
    int next;
    next = beat_number;
    if (!dut.rst_n_reg) begin
      next = 0;
    end else if (reset_seen && ing_valid && ing_ready) begin
      next++;
    end
    if (dut.rst_n_reg & ing_valid & ~ing_ready) begin
      ing_valid <= 1'b1;
    end else if (errors == 0 && next < total_layers * BEATS && (!stalls || $urandom_range(3) != 0)) begin
      ing_valid <= 1'b1;
      ing_data <= beats[next % (layers * BEATS)];
      if (next % BEATS == 0) begin
        cfg_shift <= shifts[(next / BEATS) % layers][SHIFT_W-1:0];
      end else begin
        cfg_shift <= SHIFT_W'($urandom);
      end
    end else begin
      ing_valid <= 1'b0;
      ing_data <= {4{$urandom}};
      cfg_shift <= SHIFT_W'($urandom);
    end
  end

  // result sink
  always @(posedge clk) begin
    res_ready <= backpressure ? ($urandom_range(2) != 0) : 1'b1;
  end

  int word_number = 0;
  longint last_word_cycle [$];
  int loop_field_max = 0;
  int cycles_field_max = 0;

  always @(posedge clk) begin
    if (!dut.rst_n_reg) begin
      word_number <= 0;
      last_word_cycle.delete();
    end else if (reset_seen & res_valid & res_ready) begin
      logic [RES_W-1:0] expected;
      logic [RES_W-1:0] mask;
      int index;
      index = word_number % (layers * RESULT_WORDS);
      expected = words[index][RES_W-1:0];
      mask = (index % RESULT_WORDS == 0) ? ~TIMING_FIELDS : '1;
      if (word_number >= total_words) begin
        $display("ERROR: cycle %0d: result word %0d beyond the %0d expected", cycle, word_number, total_words);
        errors++;
      end else if ((res_data & mask) !== (expected & mask)) begin
        $display("ERROR: cycle %0d: layer %0d word %0d is %016h, expected %016h", cycle, word_number / RESULT_WORDS,
                 word_number % RESULT_WORDS, res_data, expected);
        errors++;
      end
      if (res_last !== (word_number % RESULT_WORDS == RESULT_WORDS - 1)) begin
        $display("ERROR: cycle %0d: res_last %b on word %0d", cycle, res_last, word_number % RESULT_WORDS);
        errors++;
      end
      if (word_number % RESULT_WORDS == 0) begin
        if (int'(res_data[62:55]) > loop_field_max) begin
          loop_field_max = int'(res_data[62:55]);
        end
        if (int'(res_data[54:39]) > cycles_field_max) begin
          cycles_field_max = int'(res_data[54:39]);
        end
      end
      if (word_number % RESULT_WORDS == RESULT_WORDS - 1) begin
        last_word_cycle.push_back(cycle);
      end
      word_number <= word_number + 1;
    end
  end

  // result handshake: a word stays until it is taken
  logic held_valid = 1'b0;
  logic [RES_W:0] held_word;

  always @(posedge clk) begin
    if (engine_running & held_valid & ({res_valid, res_last, res_data} !== {1'b1, held_word})) begin
      $display("ERROR: cycle %0d: result word changed or withdrawn before it was taken", cycle);
      errors++;
    end
    held_valid <= dut.rst_n_reg & res_valid & ~res_ready;
    held_word <= {res_last, res_data};
  end

  // ingest handshake: low in reset, high one cycle in four at most
  longint last_ready_cycle = -8;

  always @(posedge clk) begin
    if (reset_seen) begin
      if ($isunknown({ing_ready, res_valid, res_last})) begin
        $display("ERROR: cycle %0d: unknown control output after reset", cycle);
        errors++;
      end
      if (ing_ready) begin
        if (!engine_running) begin
          $display("ERROR: cycle %0d: ing_ready high in reset", cycle);
          errors++;
        end
        if (cycle - last_ready_cycle < 4) begin
          $display("ERROR: cycle %0d: ing_ready again after %0d cycles", cycle, cycle - last_ready_cycle);
          errors++;
        end
        last_ready_cycle <= cycle;
      end
    end
  end

  // SRAM sharing: one user per bank and per matrix buffer
  always @(posedge clk) begin
    if (engine_running) begin
      for (int j = 0; j < 2; j++) begin
        if (dut.transform_bank[j] & dut.bank_wr_en & dut.bank_ce[j]) begin
          $display("ERROR: cycle %0d: transform and pursuit both drive bank %0d", cycle, j);
          errors++;
        end
        if (dut.bank_wr_en & dut.transform_bank == 2'b00) begin
          $display("ERROR: cycle %0d: transform writes outside its layer's bank", cycle);
          errors++;
        end
      end
      if (dut.ingest_write_en & (dut.buffer_state[dut.ingest_buffer] != 2'd0)) begin
        $display("ERROR: cycle %0d: ingest writes a buffer it does not own", cycle);
        errors++;
      end
      if (dut.mat_rd_en & (dut.buffer_state[dut.transform_buffer] != 2'd1)) begin
        $display("ERROR: cycle %0d: transform reads a buffer it does not own", cycle);
        errors++;
      end
      if (dut.coef_write_en & (dut.buffer_state[dut.coef_write_buffer] != 2'd2)) begin
        $display("ERROR: cycle %0d: coefficient write to a buffer not in pursuit", cycle);
        errors++;
      end
      if (dut.result_read_en & (dut.buffer_state[dut.result_buffer] != 2'd3)) begin
        $display("ERROR: cycle %0d: result reads a buffer it does not own", cycle);
        errors++;
      end
    end
  end

  // pursuit loop gaps seen at the bank ports, 256 reads a pass
  longint last_read_cycle = 0;
  int read_count = 0;
  int gap_max_seen = 0;

  always @(posedge clk) begin
    if (dut.pursuit_start) begin
      read_count <= 0;
    end else if (engine_running & (|(dut.bank_ce & ~dut.bank_we))) begin
      if (read_count % 256 == 0 && read_count > 0 && cycle - last_read_cycle > longint'(gap_max_seen)) begin
        gap_max_seen <= int'(cycle - last_read_cycle);
      end
      read_count <= read_count + 1;
      last_read_cycle <= cycle;
    end
  end

  // end of run
  initial begin
    longint limit;
    longint period;
    longint period_min;
    longint period_max;
    longint period_sum;
    int periods;
    #1;
    limit = 20000 + longint'(reset_cycle) + longint'(total_layers) * (backpressure || stalls ? 9000 : 6000) * (longint'(3) - longint'(LANES));
    wait ((word_number >= total_words && total_words > 0 && cycle > longint'(reset_cycle)) || total_words == 0 || cycle > limit || errors > 20);
    repeat (200) @(posedge clk);
    if (word_number < total_words) begin
      $display("ERROR: %0d of %0d result words after %0d cycles", word_number, total_words, cycle);
      errors++;
    end
    if (res_valid) begin
      $display("ERROR: result valid after the last layer");
      errors++;
    end
    period_min = 0;
    period_max = 0;
    period_sum = 0;
    periods = 0;
    for (int k = 2; k < last_word_cycle.size(); k++) begin
      period = last_word_cycle[k] - last_word_cycle[k - 1];
      if (periods == 0 || period < period_min) begin
        period_min = period;
      end
      if (period > period_max) begin
        period_max = period;
      end
      period_sum += period;
      periods++;
    end
    if (periods > 0) begin
      $display("layer period: min %0d, max %0d, mean %0d cycles over %0d layers", period_min, period_max,
               period_sum / longint'(periods), periods);
      $display("FIGURE layer_cycles %0d", period_max);
      if (LANES == 2 && !backpressure && !stalls && period_max > longint'(LAYER_LIMIT)) begin
        $display("ERROR: layer period %0d above %0d", period_max, LAYER_LIMIT);
        errors++;
      end
    end
    $display("pursuit loop: %0d cycles at the banks, %0d in the result words; layer cycles field up to %0d",
             gap_max_seen, loop_field_max, cycles_field_max);
    $display("FIGURE loop_cycles %0d", gap_max_seen);
    if (gap_max_seen > LOOP_LIMIT || loop_field_max > LOOP_LIMIT) begin
      $display("ERROR: pursuit loop above %0d cycles", LOOP_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "engine unit test failed");
    end
  end

endmodule
