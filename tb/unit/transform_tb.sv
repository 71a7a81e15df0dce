// Unit testbench of transform: serves the matrix buffer from a case's beats and
// checks every bank write, the saturation flag and the handshake of each layer.
module transform_tb;
  import chcomp_pkg::*;

  parameter int LANES = chcomp_pkg::LANES;

  localparam int READS = BEAMS * SUBBANDS * 4 / LANES;
  localparam int HALF_WORDS = 2 * 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [SHIFT_W-1:0] shift = '0;
  logic mat_rd_en;
  logic [7:0] mat_rd_addr;
  logic [31:0] mat_rd_data = '0;
  logic bank_wr_en;
  logic bank_wr_half;
  logic [7:0] bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic busy;
  logic done;
  logic sat;

  always #5 clk = ~clk;

  transform #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .shift(shift),
    .mat_rd_en(mat_rd_en),
    .mat_rd_addr(mat_rd_addr),
    .mat_rd_data(mat_rd_data),
    .bank_wr_en(bank_wr_en),
    .bank_wr_half(bank_wr_half),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .busy(busy),
    .done(done),
    .sat(sat)
  );

  // case files
  logic [127:0] beats [$];
  logic [127:0] bank [$];
  logic [127:0] shifts [$];
  logic [127:0] flags [$];
  int errors = 0;

  task automatic read_hex(input string path, ref logic [127:0] words [$]);
    int file;
    int line_number;
    string line;
    logic [127:0] word;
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
      if ($sscanf(line, "%h", word) != 1) begin
        $display("ERROR: %s line %0d is not hex: %s", path, line_number, line);
        errors++;
        continue;
      end
      words.push_back(word);
    end
    $fclose(file);
  endtask

  // matrix buffer with the wrapper's two-cycle read latency
  logic [31:0] matrix [256];
  logic read_1 = 1'b0;
  logic read_2 = 1'b0;
  logic [7:0] address_1 = '0;
  logic [7:0] address_2 = '0;

  always @(negedge clk) begin
    if (read_2) begin
      mat_rd_data <= matrix[address_2];
    end else begin
      mat_rd_data <= $urandom;
    end
    read_2 <= read_1;
    address_2 <= address_1;
    read_1 <= mat_rd_en === 1'b1;
    address_1 <= mat_rd_addr;
  end

  // monitor of one layer
  int layer = -1;
  int cycle = 0;
  int start_cycle = 0;
  int first_write = -1;
  int done_cycle = -1;
  int reads = 0;
  int writes = 0;
  int mismatches = 0;
  int layer_errors = 0;
  bit written [HALF_WORDS];
  int first_write_latency = -1;
  int done_latency = -1;

  // cycle k is the one that ends with rising edge k + 1, the start cycle is 0
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (!rst && layer >= 0) begin
      if (mat_rd_en === 1'b1) begin
        reads++;
      end else if (mat_rd_en !== 1'b0) begin
        $display("ERROR: layer %0d cycle %0d: mat_rd_en is %b", layer, cycle - start_cycle, mat_rd_en);
        layer_errors++;
      end
      if (bank_wr_en === 1'b1) begin
        check_write();
      end else if (bank_wr_en !== 1'b0) begin
        $display("ERROR: layer %0d cycle %0d: bank_wr_en is %b", layer, cycle - start_cycle, bank_wr_en);
        layer_errors++;
      end
      if (done === 1'b1) begin
        if (done_cycle >= 0) begin
          $display("ERROR: layer %0d: second done at cycle %0d", layer, cycle - start_cycle);
          layer_errors++;
        end
        done_cycle = cycle - start_cycle;
      end else if (done !== 1'b0) begin
        $display("ERROR: layer %0d cycle %0d: done is %b", layer, cycle - start_cycle, done);
        layer_errors++;
      end
      if (cycle > start_cycle && done_cycle < 0 && busy !== 1'b1) begin
        $display("ERROR: layer %0d cycle %0d: busy low before done", layer, cycle - start_cycle);
        layer_errors++;
      end
    end
  end

  task automatic check_write();
    int address;
    int index;
    int line;
    logic [63:0] expected;
    logic [127:0] word;
    address = 32'(bank_wr_addr);
    index = 256 * 32'(bank_wr_half) + address;
    if ($isunknown({bank_wr_half, bank_wr_addr})) begin
      $display("ERROR: layer %0d cycle %0d: unknown write address", layer, cycle - start_cycle);
      layer_errors++;
      return;
    end
    if (first_write < 0) begin
      first_write = cycle - start_cycle;
    end
    writes++;
    if (written[index]) begin
      $display("ERROR: layer %0d: half %0d address %0d written twice", layer, bank_wr_half, bank_wr_addr);
      layer_errors++;
    end
    written[index] = 1'b1;
    line = 256 * layer + address;
    word = bank[line];
    expected = bank_wr_half ? word[127:64] : word[63:0];
    if (bank_wr_data !== expected) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("ERROR: layer %0d half %0d address %0d: wrote %h, expected %h", layer, bank_wr_half,
                 bank_wr_addr, bank_wr_data, expected);
      end
    end
  endtask

  // one layer
  task automatic run_layer(input int index);
    logic [127:0] beat;
    for (int t = 0; t < BEATS; t++) begin
      beat = beats[BEATS * index + t];
      for (int k = 0; k < 4; k++) begin
        matrix[{3'(4 * (t % 2) + k), 5'(t / 2)}] = beat[32 * k +: 32];
      end
    end
    @(negedge clk);
    layer = index;
    reads = 0;
    writes = 0;
    mismatches = 0;
    layer_errors = 0;
    first_write = -1;
    done_cycle = -1;
    for (int k = 0; k < HALF_WORDS; k++) begin
      written[k] = 1'b0;
    end
    shift = shifts[index][SHIFT_W-1:0];
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    shift = shifts[index][SHIFT_W-1:0];
    fork
      begin
        wait (done_cycle >= 0);
      end
      begin
        repeat (4 * READS) @(negedge clk);
      end
    join_any
    disable fork;
    @(negedge clk);
    if (done_cycle < 0) begin
      $display("ERROR: layer %0d: no done", index);
      layer_errors++;
    end
    if (sat !== flags[index][0]) begin
      $display("ERROR: layer %0d: sat %b, expected %b", index, sat, flags[index][0]);
      layer_errors++;
    end
    if (busy !== 1'b0) begin
      $display("ERROR: layer %0d: busy after done", index);
      layer_errors++;
    end
    if (reads != READS) begin
      $display("ERROR: layer %0d: %0d reads, expected %0d", index, reads, READS);
      layer_errors++;
    end
    if (writes != HALF_WORDS) begin
      $display("ERROR: layer %0d: %0d writes, expected %0d", index, writes, HALF_WORDS);
      layer_errors++;
    end
    if (mismatches > 0) begin
      $display("ERROR: layer %0d: %0d writes differ", index, mismatches);
      layer_errors++;
    end
    if (first_write_latency < 0) begin
      first_write_latency = first_write;
      done_latency = done_cycle;
    end else if (first_write != first_write_latency || done_cycle != done_latency) begin
      $display("ERROR: layer %0d: latency changed", index);
      layer_errors++;
    end
    $display("layer %0d: shift %0d, sat %b, first write at %0d, done at %0d, %0d errors", index, shift, sat,
             first_write, done_cycle, layer_errors);
    errors += layer_errors;
    layer = -1;
  endtask

  // case list
  initial begin
    string directory;
    string name;
    string prefix;
    int layers;
    int passed;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "random";
    end
    prefix = {directory, "/engine_", name};
    read_hex({prefix, ".beats.hex"}, beats);
    read_hex({prefix, ".bank.hex"}, bank);
    read_hex({prefix, ".shift.hex"}, shifts);
    read_hex({prefix, ".tsat.hex"}, flags);
    layers = beats.size() / BEATS;
    if (layers == 0 || beats.size() != BEATS * layers || bank.size() != 256 * layers
        || shifts.size() != layers || flags.size() != layers) begin
      $display("ERROR: case %s: %0d beats, %0d bank words, %0d shifts, %0d flags do not make whole layers", name,
               beats.size(), bank.size(), shifts.size(), flags.size());
      errors++;
      layers = 0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    passed = 0;
    for (int index = 0; index < layers; index++) begin
      int errors_before;
      errors_before = errors;
      run_layer(index);
      if (errors == errors_before) begin
        passed++;
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end

    $display("transform LANES=%0d case %s: first write %0d cycles and done %0d cycles after start", LANES, name,
             first_write_latency, done_latency);
    $display("layers: %0d passed, %0d failed", passed, layers - passed);
    if (errors == 0 && layers > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "transform unit test failed");
    end
  end

endmodule
