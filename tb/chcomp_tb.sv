`timescale 1ns/1ps

// Clock-gate watch, shared by the bench and the checkers in the gate cells
package gate_watch;
  typedef enum int {
    UNIT_OTHER,
    UNIT_INGEST,
    UNIT_TRANSFORM,
    UNIT_PURSUIT,
    UNIT_CONTROL,
    UNIT_RESULT,
    UNIT_MATRIX,
    UNIT_BANK,
    UNIT_QUANTIZER,
    UNIT_APB
  } unit_t;
  localparam int UNITS = 10;

  // domain state, set by the bench in the middle of each low clock phase
  bit core_quiet = 1'b0;
  bit core_reset = 1'b0;
  bit apb_quiet = 1'b0;
  bit apb_reset = 1'b0;
  bit apb_writing = 1'b0;

  string fault = "";
  int watched [UNITS] = '{default: 0};
  longint edges [UNITS] = '{default: 0};

  function automatic bit has_text(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Instance paths keep the RTL's names, also in the flattened design that the
  // mutant check simulates, so the unit is read from the path.
  function automatic unit_t unit_of(input string path);
    if (has_text(path, "u_apb_regs.u_gate")) return UNIT_APB;
    if (has_text(path, "u_quantizer.u_gate")) return UNIT_QUANTIZER;
    if (has_text(path, "u_matrix.u_sram.u_gate")) return UNIT_MATRIX;
    if (has_text(path, "u_bank.u_low.u_gate") || has_text(path, "u_bank.u_high.u_gate")) return UNIT_BANK;
    if (has_text(path, "u_ingest.u_gate")) return UNIT_INGEST;
    if (has_text(path, "u_transform.u_gate")) return UNIT_TRANSFORM;
    if (has_text(path, "u_pursuit.u_gate")) return UNIT_PURSUIT;
    if (has_text(path, "u_control.u_gate")) return UNIT_CONTROL;
    if (has_text(path, "u_result.u_gate")) return UNIT_RESULT;
    return UNIT_OTHER;
  endfunction
endpackage

// Top-level testbench of chcomp: every report word against the reference vectors.
module chcomp_tb;
  import chcomp_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_LAYERS = 256;
  localparam int MAX_CASE_BEATS = 8192;
  localparam int MAX_SERIALS = 2048;
  localparam int APB_TIMEOUT = 100;
  localparam int REPORT_TIMEOUT = 30000;
  localparam int INGEST_TIMEOUT = 30000;
  localparam int SOURCE_IDLE_MAX = 8;
  localparam int LAYER_LIMIT = 4250;
  localparam int LOOP_LIMIT = 9;
  localparam int PASS_SPAN = 511;
  localparam logic [6:0] STRONGEST_CODE = 7'b111_0000;
  localparam int VECTOR_SHIFTS [2] = '{5, 3};

  // The bench allows a fetched configuration this long to reach dispatch,
  // counted from the end of the APB write or reset that changed it.
  localparam real CONFIG_SETTLE_NS = 1500.0;

  // Layers between first beat and last report word with a single engine in
  // the rotation: two in the engine, one in the report path and one held in
  // the ingest stages.
  localparam int SINGLE_ENGINE_LAYERS = 4;

  // clocks
  real clk_period = 0.9042;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.9042;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the core clock's edges and drifts against it
  initial begin
    #3.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ingest_valid = 1'b0;
  logic ingest_ready;
  logic [127:0] ingest_data = '0;
  logic ingest_last = 1'b0;
  logic report_valid;
  logic report_ready = 1'b0;
  logic [REPORT_W-1:0] report_data;
  logic report_last;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;

  chcomp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ingest_valid(ingest_valid),
    .ingest_ready(ingest_ready),
    .ingest_data(ingest_data),
    .ingest_last(ingest_last),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .report_last(report_last),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string case_dir = "tests/cases";
  longint cycle = 0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Reference vectors
  // ---------------------------------------------------------------------

  logic [128:0] beat_memory [MAX_BEATS];
  int beat_total = 0;
  int layer_total = 0;
  int layer_first [MAX_LAYERS];
  int layer_beats [MAX_LAYERS];
  bit layer_malformed [MAX_LAYERS];
  bit layer_zero [MAX_LAYERS];
  bit layer_has_shift [MAX_LAYERS][8];
  int case_first [string];
  int case_count [string];
  logic [63:0] layer_words [MAX_LAYERS][8][8];
  string layer_name [MAX_LAYERS];

  // Lines are read into wider words preset to an impossible top digit, so the
  // first untouched entry marks the end of the file.
  logic [131:0] in_buffer [MAX_CASE_BEATS];
  logic [67:0] out_buffer [MAX_CASE_BEATS];
  logic [23:0] index_buffer [MAX_LAYERS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int first_layer, output int count);
    string path;
    int beats;
    int layers;
    int words;
    int length;
    int start;
    int found;
    bit last;
    bit malformed;
    bit zero;

    first_layer = layer_total;

    // ingest beats
    path = {case_dir, "/", name, ".in.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
    end
    foreach (in_buffer[i]) begin
      in_buffer[i] = {4'hF, 128'h0};
    end
    $readmemh(path, in_buffer);
    beats = 0;
    while (beats < MAX_CASE_BEATS && in_buffer[beats][131:128] != 4'hF) begin
      if (in_buffer[beats][131:129] != 3'b000) begin
        fail($sformatf("%s line %0d is not {last, data}", path, beats + 1));
      end
      beats++;
    end
    if (beats == 0 || beats == MAX_CASE_BEATS || beat_total + beats > MAX_BEATS) begin
      fail($sformatf("%s holds %0d beats, outside what the bench takes", path, beats));
    end

    // layer table
    path = {case_dir, "/", name, ".layers.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
    end
    foreach (index_buffer[i]) begin
      index_buffer[i] = 24'hF0_0000;
    end
    $readmemh(path, index_buffer);
    layers = 0;
    while (layers < MAX_LAYERS && index_buffer[layers][23:20] == 4'h0) begin
      layers++;
    end
    if (layers == 0 || layer_total + layers > MAX_LAYERS) begin
      fail($sformatf("%s lists %0d layers, outside what the bench takes", path, layers));
    end

    // Frame the beats as the specification does and hold the table to it.
    found = 0;
    length = 0;
    start = 0;
    zero = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      last = in_buffer[beat][128];
      length++;
      if (in_buffer[beat][127:0] != '0) begin
        zero = 1'b0;
      end
      if (last || length == BEATS) begin
        malformed = !(last && length == BEATS);
        if (found >= layers) begin
          fail($sformatf("%s frames more layers than its table lists", name));
        end
        if (index_buffer[found][19:4] != 16'(start) || index_buffer[found][3:0] != {3'b000, malformed}) begin
          fail($sformatf("%s layer %0d: table says first beat %0d malformed %0d, framing gives %0d and %0d",
                         name, found, index_buffer[found][19:4], index_buffer[found][3:0], start, malformed));
        end
        layer_first[layer_total + found] = beat_total + start;
        layer_beats[layer_total + found] = length;
        layer_malformed[layer_total + found] = malformed;
        layer_zero[layer_total + found] = zero;
        layer_name[layer_total + found] = $sformatf("%s layer %0d", name, found);
        for (int shift = 0; shift < 8; shift++) begin
          layer_has_shift[layer_total + found][shift] = 1'b0;
        end
        found++;
        length = 0;
        start = beat + 1;
        zero = 1'b1;
      end
    end
    if (length != 0) begin
      fail($sformatf("%s ends inside a layer", name));
    end
    if (found != layers) begin
      fail($sformatf("%s frames %0d layers, its table lists %0d", name, found, layers));
    end
    for (int beat = 0; beat < beats; beat++) begin
      beat_memory[beat_total + beat] = in_buffer[beat][128:0];
    end

    // expected reports, one file per shift
    foreach (VECTOR_SHIFTS[entry]) begin
      int shift;
      shift = VECTOR_SHIFTS[entry];
      path = {case_dir, "/", name, $sformatf(".s%0d.out.hex", shift)};
      if (!file_exists(path)) begin
        continue;
      end
      foreach (out_buffer[i]) begin
        out_buffer[i] = {4'hF, 64'h0};
      end
      $readmemh(path, out_buffer);
      words = 0;
      while (words < MAX_CASE_BEATS && out_buffer[words][67:64] == 4'h0) begin
        words++;
      end
      if (words != 8 * layers) begin
        fail($sformatf("%s holds %0d words for %0d layers", path, words, layers));
      end
      for (int layer = 0; layer < layers; layer++) begin
        layer_has_shift[layer_total + layer][shift] = 1'b1;
        for (int word = 0; word < TAPS; word++) begin
          layer_words[layer_total + layer][shift][word] = out_buffer[8 * layer + word][63:0];
        end
        check_vector_rules(layer_total + layer, shift);
      end
    end
    if (!layer_has_shift[layer_total][5]) begin
      fail($sformatf("%s has no reports at shift 5", name));
    end

    layer_total += layers;
    beat_total += beats;
    count = layers;
    $display("loaded %s: %0d beats, %0d layers", name, beats, layers);
  endtask

  // Rules of the report format that hold for any layer, applied to the vectors
  // themselves so that a report is only ever compared with a well-formed one.
  task automatic check_vector_rules(input int layer, input int shift);
    logic [63:0] word [TAPS];
    logic [5:0] index;
    bit coded;
    bit phased;
    string where;

    where = $sformatf("%s at shift %0d", layer_name[layer], shift);
    for (int tap = 0; tap < TAPS; tap++) begin
      word[tap] = layer_words[layer][shift][tap];
    end
    index = {word[0][63], word[1][63], word[2][63], word[3][63], word[4][63], word[5][63]};
    coded = 1'b0;
    phased = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        coded |= word[tap][7 * beam + 4 +: 3] != 3'd0;
        phased |= word[tap][7 * beam +: 4] != 4'd0;
      end
    end

    if (word[7][63] != layer_malformed[layer]) begin
      fail($sformatf("vector %s: malformed flag %0d, framing gives %0d", where, word[7][63], layer_malformed[layer]));
    end
    if (coded && word[index[5:3]][7 * index[2:0] +: 7] != STRONGEST_CODE) begin
      fail($sformatf("vector %s: strongest coefficient (tap %0d beam %0d) is not amplitude 7 phase 0",
                     where, index[5:3], index[2:0]));
    end
    if (!coded && (phased || index != 6'd0)) begin
      fail($sformatf("vector %s: a zero strongest coefficient needs every code and the index at 0", where));
    end
    if (layer_zero[layer]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (word[tap][62:0] != '0 || (tap < 7 && word[tap][63])) begin
          fail($sformatf("vector %s: an all-zero layer must give all-zero words, word %0d is %h", where, tap, word[tap]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------

  // Edges seen with each reset pin low or high. A reset pin changes just after
  // an edge of its clock, so these counts are exact at the sampling points.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 3) begin
        core_reset_seen <= 1'b1;
      end
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
      if (apb_low_edges >= 3) begin
        apb_reset_seen <= 1'b1;
      end
    end else begin
      apb_high_edges <= apb_high_edges + 1;
      apb_low_edges <= 0;
    end
  end

  // The coming edge must find the domain in reset. The two-stage synchronizer
  // lets the first three edges after the pin falls go by, and holds the reset
  // for the first two edges after the pin rises. With test_mode high the pins
  // reach the flops directly, so the coming edge is in reset exactly when the
  // pin is low.
  function automatic bit core_held();
    if (test_mode) begin
      return !rst_n;
    end
    return (!rst_n && core_low_edges + 1 >= 4) || (rst_n && core_reset_seen && core_high_edges + 1 <= 2);
  endfunction

  function automatic bit apb_held();
    if (test_mode) begin
      return !presetn;
    end
    return (!presetn && apb_low_edges + 1 >= 4) || (presetn && apb_reset_seen && apb_high_edges + 1 <= 2);
  endfunction

  task automatic core_reset(input int hold_cycles);
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Shift expected for each layer
  // ---------------------------------------------------------------------

  // A layer started inside a change window may carry the old or the new shift,
  // but once one layer of the window carries the new one, every later one must.
  int shift_now = 5;
  int shift_next = 5;
  bit shift_window = 1'b0;
  real shift_window_end = 0.0;
  int shift_epoch = 0;
  bit epoch_switched [64];

  // ---------------------------------------------------------------------
  // Ingest source
  // ---------------------------------------------------------------------

  typedef struct {
    int layer;
    int serial;
    int shift_old;
    int shift_new;
    int epoch;
  } pending_t;

  int send_queue [$];
  pending_t pending [$];
  bit source_pause = 1'b0;
  int source_gap_percent = 0;
  int source_layer = -1;
  int source_beat = 0;
  int started_total = 0;
  int started_since_reset = 0;
  longint serial_last_cycle [MAX_SERIALS];
  int inflight_limit = 0;
  int inflight_peak = 0;

  task automatic layer_started(input int layer);
    pending_t entry;
    if (started_total >= MAX_SERIALS) begin
      fail("more layers than the bench records");
    end
    if (shift_window && $realtime >= shift_window_end) begin
      shift_now = shift_next;
      shift_window = 1'b0;
    end
    entry.layer = layer;
    entry.serial = started_total;
    entry.shift_old = shift_now;
    entry.shift_new = shift_window ? shift_next : shift_now;
    entry.epoch = shift_epoch;
    if (!layer_has_shift[layer][entry.shift_old] || !layer_has_shift[layer][entry.shift_new]) begin
      fail($sformatf("%s has no vectors at shift %0d or %0d", layer_name[layer], entry.shift_old, entry.shift_new));
    end
    serial_last_cycle[started_total] = cycle;
    pending.push_back(entry);
    started_total++;
    started_since_reset++;
    if (inflight_limit > 0 && started_total - reports_total > inflight_peak) begin
      inflight_peak = started_total - reports_total;
    end
    if (inflight_limit > 0 && started_total - reports_total > inflight_limit) begin
      fail($sformatf("%0d layers in flight with one engine in the rotation", started_total - reports_total));
    end
  endtask

  initial begin : ingest_source
    bit fire;
    int idle;
    longint offered_since;
    fire = 1'b0;
    idle = 0;
    offered_since = 0;
    forever begin
      @(negedge clk);

      // the beat taken at the last edge
      if (fire) begin
        if (source_beat == 0) begin
          layer_started(source_layer);
        end
        if (source_beat == layer_beats[source_layer] - 1) begin
          serial_last_cycle[started_total - 1] = cycle;
          source_layer = -1;
          source_beat = 0;
        end else begin
          source_beat++;
        end
        if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
          idle = $urandom_range(SOURCE_IDLE_MAX, 1);
        end
      end

      // A core reset loses a partly sent layer, so it is sent again whole.
      if (!rst_n && source_layer >= 0) begin
        source_beat = 0;
      end

      if (source_layer < 0 && !source_pause && send_queue.size() > 0) begin
        source_layer = send_queue.pop_front();
        source_beat = 0;
      end

      // Nothing is offered while a falling reset is still in the synchronizer,
      // so that the cut between lost and kept layers is clean.
      if (source_layer >= 0 && idle == 0 && !(!rst_n && core_low_edges < 3)) begin
        ingest_valid = 1'b1;
        {ingest_last, ingest_data} = beat_memory[layer_first[source_layer] + source_beat];
      end else begin
        ingest_valid = 1'b0;
        ingest_last = 1'($urandom_range(1));
        ingest_data = {$urandom, $urandom, $urandom, $urandom};
      end
      if (idle > 0 && !ingest_valid) begin
        idle--;
      end

      #(clk_period / 4.0);
      if (core_reset_seen && $isunknown(ingest_ready)) begin
        fail("ingest_ready is unknown");
      end
      if (core_held() && ingest_ready === 1'b1) begin
        fail("ingest_ready is high while the core is in reset");
      end
      fire = ingest_valid && ingest_ready === 1'b1;
      if (fire || !ingest_valid) begin
        offered_since = cycle;
      end
      if (cycle - offered_since > INGEST_TIMEOUT) begin
        fail($sformatf("no beat taken for %0d cycles, %0d layers started, %0d reported", INGEST_TIMEOUT, started_total,
                       reports_total));
      end
    end
  end

  // ---------------------------------------------------------------------
  // Report sink and checker
  // ---------------------------------------------------------------------

  int sink_ready_percent = 100;
  int sink_stall = 0;
  int reports_total = 0;
  int reports_since_reset = 0;
  int malformed_since_reset = 0;
  int saturated_since_reset = 0;
  int dropped_total = 0;
  int word_index = 0;
  longint report_cycle [MAX_SERIALS];
  longint report_latency [MAX_SERIALS];
  longint last_word_cycle = 0;
  int reports_at_shift [8];

  function automatic bit report_matches(input int layer, input int shift, input logic [63:0] got [TAPS]);
    for (int word = 0; word < TAPS; word++) begin
      if (got[word] !== layer_words[layer][shift][word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_report(input logic [63:0] got [TAPS]);
    pending_t entry;
    bit old_match;
    bit new_match;
    int shift;

    entry = pending.pop_front();
    old_match = report_matches(entry.layer, entry.shift_old, got);
    new_match = report_matches(entry.layer, entry.shift_new, got);
    if (!old_match && !new_match) begin
      $display("report %0d, %s, shift %0d%s:", reports_total, layer_name[entry.layer], entry.shift_old,
               entry.shift_old != entry.shift_new ? $sformatf(" or %0d", entry.shift_new) : "");
      for (int word = 0; word < TAPS; word++) begin
        $display("  word %0d got %h expected %h%s", word, got[word], layer_words[entry.layer][entry.shift_old][word],
                 got[word] !== layer_words[entry.layer][entry.shift_old][word] ? "  mismatch" : "");
      end
      fail($sformatf("report mismatch on %s", layer_name[entry.layer]));
    end
    if (entry.shift_old != entry.shift_new) begin
      if (new_match && !old_match) begin
        epoch_switched[entry.epoch] = 1'b1;
      end else if (old_match && !new_match && epoch_switched[entry.epoch]) begin
        fail($sformatf("%s carries shift %0d after an earlier layer carried shift %0d", layer_name[entry.layer],
                       entry.shift_old, entry.shift_new));
      end
    end
    shift = old_match ? entry.shift_old : entry.shift_new;
    reports_at_shift[shift]++;
    reports_total++;
    reports_since_reset++;
    malformed_since_reset += int'(got[7][63]);
    saturated_since_reset += int'(got[6][63]);
  endtask

  initial begin : report_sink
    bit fire;
    bit held;
    bit hold_valid;
    logic [63:0] data;
    logic last;
    logic [63:0] held_data;
    logic held_last;
    logic [63:0] got [TAPS];
    bit flushed;
    fire = 1'b0;
    hold_valid = 1'b0;
    flushed = 1'b0;
    data = '0;
    last = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    forever begin
      @(negedge clk);

      // the word taken at the last edge
      if (fire) begin
        if (pending.size() == 0) begin
          fail($sformatf("report word %h with no layer outstanding", data));
        end
        if (word_index == 0) begin
          report_cycle[reports_total] = cycle;
          report_latency[reports_total] = cycle - serial_last_cycle[pending[0].serial];
        end
        got[word_index] = data;
        if (last != (word_index == TAPS - 1)) begin
          fail($sformatf("report_last is %0d on word %0d of %s", last, word_index, layer_name[pending[0].layer]));
        end
        last_word_cycle = cycle;
        word_index++;
        if (word_index == TAPS) begin
          check_report(got);
          word_index = 0;
        end
      end

      // A core reset loses every layer in flight and any report half sent.
      if (!rst_n && core_low_edges >= 3 && !flushed) begin
        dropped_total += pending.size();
        pending.delete();
        word_index = 0;
        reports_since_reset = 0;
        malformed_since_reset = 0;
        saturated_since_reset = 0;
        started_since_reset = 0;
        flushed = 1'b1;
        hold_valid = 1'b0;
      end
      if (rst_n) begin
        flushed = 1'b0;
      end
      if (pending.size() == 0) begin
        last_word_cycle = cycle;
      end

      if (sink_stall > 0) begin
        report_ready = 1'b0;
        sink_stall--;
      end else begin
        report_ready = $urandom_range(99) < sink_ready_percent;
      end

      #(clk_period / 4.0);
      held = core_held();
      if (core_reset_seen && $isunknown(report_valid)) begin
        fail("report_valid is unknown");
      end
      if (held && report_valid === 1'b1) begin
        fail("report_valid is high while the core is in reset");
      end
      if (hold_valid && rst_n && !held && core_reset_seen) begin
        if (report_valid !== 1'b1 || report_data !== held_data || report_last !== held_last) begin
          fail($sformatf("report word %h changed or withdrew before it was taken", held_data));
        end
      end
      fire = report_valid === 1'b1 && report_ready && core_reset_seen;
      data = report_data;
      last = report_last;
      hold_valid = report_valid === 1'b1 && !report_ready;
      held_data = report_data;
      held_last = report_last;
      if (fire && $isunknown({report_data, report_last})) begin
        fail("report word is unknown");
      end
      if (pending.size() > 0 && cycle - last_word_cycle > REPORT_TIMEOUT) begin
        fail($sformatf("no report word for %0d cycles with %0d layers outstanding", REPORT_TIMEOUT, pending.size()));
      end
    end
  end

  // ---------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------

  // Every access goes through one process, which also holds the checks, so
  // the runs only post requests.
  typedef enum int {
    APB_PLAIN,
    APB_VALUE,
    APB_SLVERR,
    APB_ZERO_AT_ONCE,
    APB_ZERO,
    APB_LATE
  } apb_check_t;

  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_request_expected = '0;
  apb_check_t apb_request_check = APB_PLAIN;
  string apb_request_what = "";
  logic [31:0] apb_result = '0;
  bit apb_result_slverr = 1'b0;
  int apb_result_waits = 0;
  int apb_writes = 0;

  function automatic bit is_core_register(input logic [11:0] address);
    return address >= REG_STATUS && address <= REG_LAYER_MAX && address[1:0] == 2'b00;
  endfunction

  initial begin : apb_master
    string access;
    bit setup_held;
    forever begin
      while (!apb_pending) begin
        @(negedge pclk);
      end

      // setup phase, then access phase until apb_ready
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_request_write;
      apb_addr = apb_request_address;
      apb_wdata = apb_request_write ? apb_request_data : $urandom;

      // A setup phase that the APB reset still held back may cost a wait cycle.
      #(pclk_period / 4.0);
      setup_held = apb_held();
      @(negedge pclk);
      apb_enable = 1'b1;
      apb_result_waits = 0;
      forever begin
        #(pclk_period / 4.0);
        if (apb_ready === 1'b1) begin
          break;
        end
        apb_result_waits++;
        if (apb_result_waits > APB_TIMEOUT) begin
          fail($sformatf("%s: APB %s of 0x%03h got no apb_ready in %0d cycles", apb_request_what,
                         apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT));
        end
        @(negedge pclk);
      end
      apb_result = apb_rdata;
      apb_result_slverr = apb_slverr;
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = 12'($urandom);

      access = $sformatf("%s: %s of 0x%03h gives data 0x%08h, apb_slverr %0d, %0d wait cycles", apb_request_what,
                         apb_request_write ? "write" : "read", apb_request_address, apb_result, apb_result_slverr,
                         apb_result_waits);
      if ($isunknown({apb_result, apb_result_slverr})) begin
        fail({access, "; unknown"});
      end
      case (apb_request_check)
        APB_PLAIN, APB_VALUE: begin
          if (apb_result_slverr) begin
            fail({access, "; expected no error"});
          end
          if ((apb_request_write || !is_core_register(apb_request_address)) && apb_result_waits != 0 && !setup_held) begin
            fail({access, "; writes and pclk registers complete in the first access cycle"});
          end
          if (apb_request_check == APB_VALUE && apb_result !== apb_request_expected) begin
            fail($sformatf("%s; expected 0x%08h", access, apb_request_expected));
          end
        end
        APB_SLVERR: begin
          if (!apb_result_slverr || apb_result !== 32'h0) begin
            fail({access, "; expected apb_slverr and data 0"});
          end
        end
        APB_ZERO_AT_ONCE: begin
          if (apb_result_slverr || apb_result !== 32'h0 || apb_result_waits != 0) begin
            fail({access, "; a core register in a core reset reads 0 in the first access cycle"});
          end
        end
        APB_ZERO: begin
          if (apb_result_slverr || apb_result !== 32'h0) begin
            fail({access, "; expected 0"});
          end
        end
        APB_LATE: begin
          if (apb_result_slverr) begin
            fail({access, "; expected no error"});
          end
        end
      endcase
      if (apb_request_write && !apb_result_slverr) begin
        apb_writes++;
      end
      apb_pending = 1'b0;
    end
  end

  initial begin : apb_monitor
    forever begin
      @(negedge pclk);
      #(pclk_period / 4.0);
      if (apb_reset_seen && $isunknown(apb_ready)) begin
        fail("apb_ready is unknown");
      end
      if (apb_held() && apb_ready === 1'b1) begin
        fail("apb_ready is high while the APB side is in reset");
      end
    end
  end

  // An access posted now starts its setup phase at the next falling pclk edge.
  task automatic apb_call(input apb_check_t check, input bit write, input logic [11:0] address,
                          input logic [31:0] data, input string what);
    apb_request_check = check;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_expected = data;
    apb_request_what = what;
    apb_pending = 1'b1;
    while (apb_pending) begin
      @(posedge pclk);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    apb_call(APB_PLAIN, 1'b1, address, value, "register write");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_call(APB_PLAIN, 1'b0, address, 32'h0, "register read");
    value = apb_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_call(APB_VALUE, 1'b0, address, expected, what);
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_call(APB_SLVERR, write, address, data, "access outside the map");
  endtask

  task automatic expect_core_zero(input logic [11:0] address);
    apb_call(APB_ZERO_AT_ONCE, 1'b0, address, 32'h0, "core register in a core reset");
  endtask

  task automatic write_scale(input int value);
    wait_window_closed();
    shift_epoch++;
    shift_next = value;
    shift_window = 1'b1;
    shift_window_end = 1.0e12;
    write_register(REG_SCALE, 32'(value));
    shift_window_end = $realtime + CONFIG_SETTLE_NS;
  endtask

  task automatic wait_window_closed();
    while (shift_window && $realtime < shift_window_end) begin
      @(negedge clk);
    end
    if (shift_window) begin
      shift_now = shift_next;
      shift_window = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------

  // The core is quiet once no layer is offered or outstanding and the reset
  // lies well behind, for QUIET_SETTLE cycles in a row. A reset counts once
  // the pin has been low for RESET_DEPTH edges, which covers the synchronizer
  // and the engines' own reset register.
  localparam int QUIET_SETTLE = 32;
  localparam int RESET_DEPTH = 8;

  int core_calm_cycles = 0;
  int apb_calm_cycles = 0;
  int core_quiet_total = 0;
  int core_reset_total = 0;
  int apb_quiet_total = 0;

  initial begin : core_gate_state
    forever begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (rst_n && core_reset_seen && core_high_edges > RESET_DEPTH && pending.size() == 0 && source_layer < 0) begin
        core_calm_cycles++;
      end else begin
        core_calm_cycles = 0;
      end
      gate_watch::core_quiet = core_calm_cycles >= QUIET_SETTLE;
      gate_watch::core_reset = !rst_n && core_low_edges >= RESET_DEPTH;
      core_quiet_total += int'(gate_watch::core_quiet);
      core_reset_total += int'(gate_watch::core_reset);
      if (gate_watch::fault != "") begin
        fail(gate_watch::fault);
      end
    end
  end

  initial begin : apb_gate_state
    forever begin
      @(negedge pclk);
      #(pclk_period / 4.0);
      if (presetn && apb_reset_seen && apb_high_edges > RESET_DEPTH && !apb_sel) begin
        apb_calm_cycles++;
      end else begin
        apb_calm_cycles = 0;
      end
      gate_watch::apb_quiet = apb_calm_cycles >= 2;
      apb_quiet_total += int'(gate_watch::apb_quiet);
      gate_watch::apb_reset = !presetn && apb_low_edges >= RESET_DEPTH;
      gate_watch::apb_writing = apb_sel && apb_enable && apb_write;
    end
  end

  // Gated cycles that each unit needs for one reported layer, over all its
  // gates, from the accesses and steps of the specification.
  function automatic longint gate_cycles_needed(input gate_watch::unit_t unit, input int layers);
    case (unit)
      gate_watch::UNIT_INGEST: return 64'(layers) * 256;
      gate_watch::UNIT_TRANSFORM: return 64'(layers) * 512;
      gate_watch::UNIT_PURSUIT: return 64'(layers) * 8 * PASS_SPAN;
      gate_watch::UNIT_CONTROL: return 64'(layers) * 64;
      gate_watch::UNIT_RESULT: return 64'(layers) * 34;
      gate_watch::UNIT_MATRIX: return 64'(layers) * (256 + 512 + 64 + 64);
      gate_watch::UNIT_BANK: return 64'(layers) * (512 + 8 * 512 + 6 * 512);
      gate_watch::UNIT_QUANTIZER: return 64'(layers) * 34;
      gate_watch::UNIT_APB: return 64'(apb_writes);
      default: return 0;
    endcase
  endfunction

  task automatic check_gates();
    gate_watch::unit_t unit;
    string line;
    if (gate_watch::fault != "") begin
      fail(gate_watch::fault);
    end
    // The checkers come with tb/gate_check.sv, which only the extra bench of sign-off compiles.
    if (gate_watch::watched.sum() == 0) begin
      $display("clock gates: no checker bound");
      return;
    end
    line = "clock gates:";
    for (int index = 1; index < gate_watch::UNITS; index++) begin
      unit = gate_watch::unit_t'(index);
      line = {line, $sformatf(" %s %0d x %0d", unit.name(), gate_watch::watched[index], gate_watch::edges[index])};
      if (gate_watch::watched[index] > 0 && gate_watch::edges[index] < gate_cycles_needed(unit, reports_total)) begin
        fail($sformatf("clock gates of %s ran %0d cycles for %0d layers, at least %0d needed", unit.name(),
                       gate_watch::edges[index], reports_total, gate_cycles_needed(unit, reports_total)));
      end
    end
    $display("%s, %0d unmatched; clk quiet %0d and in reset %0d cycles, pclk quiet %0d cycles", line,
             gate_watch::watched[0], core_quiet_total, core_reset_total, apb_quiet_total);
  endtask

  // ---------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------

  longint watchdog_cycles = 100000;

  initial begin : watchdog
    @(posedge clk);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: the run did not finish in %0d cycles (%0d layers started, %0d reported, %0d queued)",
                   watchdog_cycles, started_total, reports_total, send_queue.size()));
  end

  task automatic release_resets();
    repeat (4) @(posedge pclk);
    apb_reset_release();
    repeat (5 + $urandom_range(20)) @(posedge clk);
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic send(input int first, input int count);
    for (int layer = first; layer < first + count; layer++) begin
      send_queue.push_back(layer);
    end
  endtask

  task automatic wait_started(input int count);
    while (started_total < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reports(input int count);
    while (reports_total < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_source_mid_layer(input int beat);
    while (!(source_layer >= 0 && source_beat >= beat)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained();
    while (send_queue.size() > 0 || source_layer >= 0 || pending.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // With enable or mask at 0, no layer may start once the fetch has landed.
  task automatic expect_ingest_stopped(input string why);
    int started;
    if (send_queue.size() == 0 && source_layer < 0) begin
      fail("bench: nothing left to offer while checking that ingest stopped");
    end
    #(CONFIG_SETTLE_NS);
    started = started_total;
    #(3.0 * CONFIG_SETTLE_NS);
    if (started_total != started) begin
      fail($sformatf("%s: %0d layers started after the fetch", why, started_total - started));
    end
    if (send_queue.size() == 0 && source_layer < 0) begin
      fail("bench: the source ran dry while checking that ingest stopped");
    end
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_LAYERS_IN, 32'(started_since_reset), {what, ": LAYERS_IN"});
    expect_register(REG_LAYERS_OUT, 32'(reports_since_reset), {what, ": LAYERS_OUT"});
    expect_register(REG_MALFORMED, 32'(malformed_since_reset), {what, ": MALFORMED"});
    expect_register(REG_SATURATED, 32'(saturated_since_reset), {what, ": SATURATED"});
  endtask

  task automatic check_performance(output int loop_max, output int layer_max);
    logic [31:0] value;
    read_register(REG_LOOP_MAX, value);
    loop_max = int'(value);
    if (value == 0 || value > LOOP_LIMIT) begin
      fail($sformatf("LOOP_MAX reads %0d, the pursuit loop must take 1 to %0d cycles", value, LOOP_LIMIT));
    end
    read_register(REG_LAYER_MAX, value);
    layer_max = int'(value);
    if (value == 0 || value > LAYER_LIMIT) begin
      fail($sformatf("LAYER_MAX reads %0d, a layer must take at most %0d cycles", value, LAYER_LIMIT));
    end

    // A pass reads 256 words, one every second cycle, so it spans 511 cycles
    // from its first read to its last. Seven gaps of at most LOOP_MAX join
    // the eight passes, and both ends count.
    if (layer_max > 8 * PASS_SPAN + 7 * (loop_max - 1)) begin
      fail($sformatf("LAYER_MAX %0d is more than eight passes and seven gaps of LOOP_MAX %0d allow (%0d)", layer_max,
                     loop_max, 8 * PASS_SPAN + 7 * (loop_max - 1)));
    end
  endtask

  task automatic finish_run();
    wait_drained();

    // nothing may follow the last report
    repeat (1000) @(negedge clk);
    if (pending.size() != 0 || word_index != 0) begin
      fail("report words left over at the end of the run");
    end
    $display("test=%s: %0d layers started, %0d reported, %0d lost in core resets, %0d at shift 5, %0d at shift 3",
             test_name, started_total, reports_total, dropped_total, reports_at_shift[5], reports_at_shift[3]);
    check_gates();
    $display("BENCH PASS");
    $finish;
  endtask

  // The fetch takes a few handshakes, so STATUS is polled for a while.
  task automatic wait_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(REG_STATUS, value);
      if (value === expected) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  task automatic run_workload();
    int first;
    int count;
    int samples;
    longint period;
    longint period_max;
    longint period_sum;
    longint latency_max;
    longint latency_sum;
    int loop_max;
    int layer_max;

    first = case_first["workload"];
    count = case_count["workload"];
    if (count < 24) begin
      fail("the workload needs at least 24 layers");
    end
    watchdog_cycles = 40000;
    release_resets();
    write_register(REG_MASK, 32'hFF);
    write_register(REG_SCALE, 32'd5);
    write_register(REG_CTRL, 32'd1);
    send(first, count);
    wait_reports(count);
    check_counters("after the workload");
    check_performance(loop_max, layer_max);

    // Reports k and k + 8 come from one engine. The first and last eight are
    // the fill and the drain, the rest is the steady state.
    samples = 0;
    period_max = 0;
    period_sum = 0;
    latency_max = 0;
    latency_sum = 0;
    for (int k = 8; k + 8 < count; k++) begin
      period = report_cycle[k + 8] - report_cycle[k];
      period_max = period > period_max ? period : period_max;
      period_sum += period;
      latency_max = report_latency[k] > latency_max ? report_latency[k] : latency_max;
      latency_sum += report_latency[k];
      samples++;
    end
    if (samples == 0) begin
      fail("the workload is too short for a steady state");
    end
    $display("steady state over reports 8 to %0d: report k to k+8 mean %0.1f max %0d cycles", count - 9,
             real'(period_sum) / samples, period_max);
    $display("latency from last beat to first report word: idle engine %0d cycles, steady state mean %0.1f max %0d",
             report_latency[0], real'(latency_sum) / samples, latency_max);
    $display("LAYER_MAX %0d cycles, LOOP_MAX %0d cycles", layer_max, loop_max);
    if (period_max > LAYER_LIMIT) begin
      fail($sformatf("an engine took %0d cycles for a layer, the limit is %0d", period_max, LAYER_LIMIT));
    end
    $display("FIGURE layer_cycles %0d", period_max);
    $display("FIGURE report_interval_cycles %0.2f", real'(period_sum) / samples / 8.0);
    $display("FIGURE loop_cycles %0d", loop_max);
    $display("FIGURE latency_cycles %0.1f", real'(latency_sum) / samples);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    finish_run();
  endtask

  task automatic run_directed();
    int first;
    int count;
    logic [63:0] word;
    int delay;
    bit repeated;
    // q, 8 - q, 8 + q and 16 - q in quadrants I to IV, with q = j just above the j-th sector bound and j - 1 just below
    logic [3:0] phase_bound_code [2][4] = '{'{4'd1, 4'd6, 4'd11, 4'd12}, '{4'd0, 4'd9, 4'd6, 4'd3}};

    first = case_first["directed"];
    count = case_count["directed"];
    if (count != 10) begin
      fail("the directed case must hold its ten layers");
    end

    // What the specification says of each directed layer, held on the
    // vectors in their stated order: path, tie, zero, sat, twopath, repeat,
    // the two edge layers, the rounding layer, which has no rule of its own,
    // and the phase-bound layer.
    for (int tap = 1; tap < TAPS; tap++) begin
      word = layer_words[first][5][tap];
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (word[7 * beam + 4 +: 3] != 3'd0) begin
          fail($sformatf("vector: single path, tap %0d beam %0d carries amplitude %0d", tap, beam, word[7 * beam + 4 +: 3]));
        end
      end
    end
    if (layer_words[first][5][0][62:56] != 7'd37) begin
      fail("vector: the single path at delay 37 is not the first tap");
    end
    if (layer_words[first + 1][5][0][62:56] != 7'd1) begin
      fail("vector: delays 1 and 2 tie, so the first tap must be delay 1");
    end
    if (!layer_zero[first + 2]) begin
      fail("vector: the third directed layer is not all zero");
    end
    if (!layer_words[first + 3][5][6][63] || !layer_words[first + 4][3][6][63]) begin
      fail("vector: the saturation and two-path layers must set the saturation flag");
    end
    repeated = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      delay = layer_words[first + 5][5][tap][62:56];
      for (int other = 0; other < tap; other++) begin
        repeated |= layer_words[first + 5][5][other][62:56] == 7'(delay);
      end
    end
    if (!repeated) begin
      fail("vector: the repeated-delay layer picks no delay twice");
    end
    for (int edge_index = 6; edge_index < 8; edge_index++) begin
      if (layer_words[first + edge_index][5][6][63] || !layer_words[first + edge_index][3][6][63]) begin
        fail("vector: the edge layers must saturate at shift 3 only");
      end
    end
    // The phase-bound layer at shift 5: against a real c_max, beams 1 to 4 of
    // word 0 (delay 37) lie just above the first to fourth sector bound, in
    // quadrants I to IV, and those of word 1 (delay 41) just below them, in
    // quadrants IV to I.
    for (int bound = 0; bound < 4; bound++) begin
      if (layer_words[first + 9][5][0][7 * (bound + 1) +: 4] != phase_bound_code[0][bound]
          || layer_words[first + 9][5][1][7 * (bound + 1) +: 4] != phase_bound_code[1][bound]) begin
        fail($sformatf("vector: the phase-bound layer's codes on the two sides of sector bound %0d are not %0d and %0d",
                       bound + 1, phase_bound_code[0][bound], phase_bound_code[1][bound]));
      end
    end
    if (layer_words[first + 9][5][0][62:56] != 7'd37 || layer_words[first + 9][5][1][62:56] != 7'd41) begin
      fail("vector: the phase-bound layer's first two taps are not delays 37 and 41");
    end

    watchdog_cycles = 30000;
    release_resets();
    write_register(REG_CTRL, 32'd1);

    // all eight at shift 5, then again at shift 3
    send(first, count);
    wait_started(count);
    source_pause = 1'b1;
    wait_drained();
    write_scale(3);
    wait_window_closed();
    source_pause = 1'b0;
    send(first, count);
    wait_reports(2 * count);
    check_counters("after the directed layers");
    finish_run();
  endtask

  task automatic run_framing();
    int first;
    int count;
    first = case_first["framing"];
    count = case_count["framing"];
    watchdog_cycles = 30000;
    release_resets();
    write_register(REG_CTRL, 32'd1);

    // once back to back, once with idle cycles between beats
    send(first, count);
    wait_started(count);
    source_gap_percent = 30;
    send(first, count);
    wait_reports(2 * count);
    check_counters("after the framing stream");
    finish_run();
  endtask

  task automatic run_mask();
    int first;
    int count;
    first = case_first["random"];
    count = 40;
    watchdog_cycles = 90000;
    release_resets();
    write_register(REG_CTRL, 32'd1);
    send(first, count);

    // narrow and widen the rotation while layers are in flight
    wait_started(6);
    write_register(REG_MASK, 32'hFE);
    wait_started(12);
    write_register(REG_MASK, 32'h0F);
    wait_started(18);
    write_register(REG_MASK, 32'h00);
    expect_ingest_stopped("MASK at 0");

    // one engine in the rotation holds two layers at most
    write_register(REG_MASK, 32'h01);
    #(CONFIG_SETTLE_NS);
    source_pause = 1'b1;
    while (started_total - reports_total > SINGLE_ENGINE_LAYERS) begin
      @(negedge clk);
    end
    source_pause = 1'b0;
    inflight_limit = SINGLE_ENGINE_LAYERS;
    wait_started(started_total + 3);
    inflight_limit = 0;
    $display("one engine in the rotation: %0d layers in flight at most", inflight_peak);
    write_register(REG_MASK, 32'h81);

    // enable at 0 stops ingest as well
    wait_started(28);
    write_register(REG_CTRL, 32'd0);
    expect_ingest_stopped("enable at 0");
    write_register(REG_CTRL, 32'd1);
    wait_started(32);
    write_register(REG_MASK, 32'hFF);
    wait_reports(count);
    check_counters("after the mask changes");
    finish_run();
  endtask

  task automatic run_scale();
    int first;
    int count;
    first = case_first["scale"];
    count = case_count["scale"];
    if (!layer_has_shift[first][3]) begin
      fail("the scale case needs reports at shift 3");
    end
    watchdog_cycles = 40000;
    release_resets();
    write_register(REG_CTRL, 32'd1);
    send(first, count);
    send(first, count);

    wait_started(9);
    repeat ($urandom_range(200)) @(negedge clk);
    write_scale(3);
    wait_started(21);
    repeat ($urandom_range(200)) @(negedge clk);
    write_scale(5);
    wait_reports(2 * count);
    if (reports_at_shift[3] == 0) begin
      fail("no report carried shift 3");
    end
    check_counters("after the scale changes");
    finish_run();
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    first = case_first["random"];
    count = case_count["random"];
    watchdog_cycles = 90000;
    release_resets();
    write_register(REG_CTRL, 32'd1);
    source_gap_percent = 10;
    sink_ready_percent = 60;
    send(first, count);

    // long stalls of the report stream between stretches of random ready
    while (reports_total < count - 8) begin
      repeat (500 + $urandom_range(2500)) @(negedge clk);
      sink_stall = 200 + $urandom_range(700);
      while (sink_stall > 0) begin
        @(negedge clk);
      end
    end
    wait_reports(count);
    check_counters("after the stalls");
    finish_run();
  endtask

  // Each engine alone in the rotation, with a core reset between, so that
  // LAYER_MAX and LOOP_MAX come from that engine only. The engines are
  // identical and start idle, so they must agree on the same layer.
  task automatic run_engines();
    int first;
    int loop_max;
    int layer_max;
    int loop_first;
    int layer_first;

    first = case_first["workload"];
    watchdog_cycles = 60000;
    release_resets();
    loop_first = 0;
    layer_first = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      write_register(REG_MASK, 32'(1 << engine));
      if (engine == 0) begin
        write_register(REG_CTRL, 32'd1);
      end else begin
        core_reset(10 + $urandom_range(20));
      end
      send(first + engine, 1);
      wait_drained();
      check_counters($sformatf("engine %0d alone", engine));
      check_performance(loop_max, layer_max);
      if (engine == 0) begin
        loop_first = loop_max;
        layer_first = layer_max;
      end else if (loop_max != loop_first || layer_max != layer_first) begin
        fail($sformatf("engine %0d alone gives LOOP_MAX %0d and LAYER_MAX %0d, engine 0 gave %0d and %0d", engine,
                       loop_max, layer_max, loop_first, layer_first));
      end
    end
    $display("every engine alone: LOOP_MAX %0d, LAYER_MAX %0d", loop_first, layer_first);
    finish_run();
  endtask

  // Core reset alone in mid-traffic, after an even or odd number of writes.
  task automatic run_core_reset(input bit odd);
    int first;
    int count;
    first = case_first["scale"];
    count = case_count["scale"];
    watchdog_cycles = 60000;
    shift_now = 3;
    shift_next = 3;
    release_resets();

    // Enable goes last, so the fetch that enables dispatch also brings shift 3.
    write_register(REG_SCALE, 32'd3);
    if (odd) begin
      write_register(REG_MASK, 32'hFF);
    end
    write_register(REG_CTRL, 32'd1);
    if (apb_writes % 2 != int'(odd)) begin
      fail("bench: wrong number of writes before the core reset");
    end
    send(first, count);
    send(first, count);

    // even: in the middle of a layer's beats; odd: in the middle of a report
    wait_reports(2);
    if (odd) begin
      sink_ready_percent = 30;
      while (word_index < 3) begin
        @(negedge clk);
      end
    end else begin
      wait_source_mid_layer(8 + $urandom_range(40));
    end
    $display("core reset after %0d writes: %0d layers started, %0d reported, beat %0d of a layer, word %0d of a report",
             apb_writes, started_total, reports_total, source_beat, word_index);
    core_reset(20 + $urandom_range(30));
    sink_ready_percent = 100;

    // the registers keep their values and ingest resumes at shift 3
    wait_drained();
    if (started_since_reset < 8) begin
      fail("too few layers after the core reset");
    end
    check_counters("after the core reset");
    expect_register(REG_CTRL, 32'd1, "CTRL after a core reset");
    expect_register(REG_SCALE, 32'd3, "SCALE after a core reset");
    expect_register(REG_STATUS, 32'd1, "STATUS when idle");

    // Once more with test_mode raised during the reset, so that the pin
    // releases the core at once and no synchronizer stands in the way.
    if (!odd) begin
      core_reset_bypassed();
      send(first, count);
      wait_drained();
      if (started_since_reset != count) begin
        fail($sformatf("%0d layers started after the reset in test mode, %0d sent", started_since_reset, count));
      end
      check_counters("after the reset in test mode");
      expect_register(REG_SCALE, 32'd3, "SCALE after the reset in test mode");
    end
    finish_run();
  endtask

  task automatic core_reset_bypassed();
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(clk_period / 8.0);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
    $display("core reset released in test mode at cycle %0d", cycle);
  endtask

  // APB reset alone in mid-traffic, after an even or odd number of writes.
  task automatic run_apb_reset(input bit odd);
    int first;
    int count;
    int started;

    first = case_first["scale"];
    count = case_count["scale"];
    watchdog_cycles = 60000;
    shift_now = 3;
    shift_next = 3;
    release_resets();

    // Enable goes last, so the fetch that enables dispatch also brings shift 3.
    write_register(REG_SCALE, 32'd3);
    if (odd) begin
      write_register(REG_MASK, 32'hFF);
    end
    write_register(REG_CTRL, 32'd1);
    if (apb_writes % 2 != int'(odd)) begin
      fail("bench: wrong number of writes before the APB reset");
    end
    send(first, count);
    send(first, count);

    wait_reports(2);
    wait_source_mid_layer(8 + $urandom_range(40));
    $display("APB reset after %0d writes: %0d layers started, %0d reported", apb_writes, started_total, reports_total);
    apb_reset_assert();
    started = started_total;
    repeat (6 + $urandom_range(10)) @(posedge pclk);

    // An access starts in the first pclk cycle after the reset ends.
    apb_reset_release();
    apb_writes = 0;
    if (odd) begin
      apb_call(APB_LATE, 1'b1, REG_SCALE, 32'd3, "write in the first cycle after an APB reset");
      expect_register(REG_SCALE, 32'd3, "SCALE written in the first cycle after an APB reset");
    end else begin
      apb_call(APB_ZERO, 1'b0, REG_CTRL, 32'h0, "read in the first cycle after an APB reset");
      expect_register(REG_SCALE, 32'd5, "SCALE after an APB reset");
    end
    expect_register(REG_CTRL, 32'd0, "CTRL after an APB reset");
    expect_register(REG_MASK, 32'hFF, "MASK after an APB reset");
    expect_register(REG_ID, ID_VALUE, "ID after an APB reset");

    // enable is 0 again, so ingest stops at the next layer boundary
    expect_ingest_stopped("enable at 0 after an APB reset");
    if (started_total > started + 2) begin
      fail($sformatf("%0d layers started after the APB reset", started_total - started));
    end

    // Dispatch takes the fetched shift with enable, so every layer from here on
    // carries it: 5 from the reset, or 3 from the first write.
    shift_now = odd ? 3 : 5;
    shift_next = shift_now;
    write_register(REG_CTRL, 32'd1);
    wait_drained();
    if (dropped_total != 0) begin
      fail("layers were lost in an APB reset");
    end
    check_counters("after the APB reset");
    finish_run();
  endtask

  task automatic run_status();
    int first;
    int count;
    int loop_max;
    int layer_max;
    logic [31:0] value;

    first = case_first["framing"];
    count = case_count["framing"];
    watchdog_cycles = 60000;

    // APB leaves reset first: core registers read 0 at once, pclk ones their defaults
    repeat (4) @(posedge pclk);
    apb_reset_release();
    repeat (2) @(posedge pclk);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'd0, "CTRL default");
    expect_register(REG_MASK, 32'hFF, "MASK default");
    expect_register(REG_SCALE, 32'd5, "SCALE default");
    for (logic [11:0] address = REG_STATUS; address <= REG_LAYER_MAX; address += 12'd4) begin
      expect_core_zero(address);
    end

    // then the core: STATUS shows the fetch
    @(posedge clk);
    #(clk_period / 8.0);
    rst_n = 1'b1;
    wait_status(32'd1, "STATUS after the first fetch");
    for (logic [11:0] address = REG_LAYERS_IN; address <= REG_LAYER_MAX; address += 12'd4) begin
      expect_register(address, 32'd0, "counter after reset");
    end

    // addresses outside the map, unaligned ones and read-only registers
    expect_slverr(1'b0, 12'h02C, 32'h0);
    expect_slverr(1'b0, 12'hFFC, 32'h0);
    expect_slverr(1'b0, 12'h006, 32'h0);
    expect_slverr(1'b0, 12'h011, 32'h0);
    expect_slverr(1'b1, REG_ID, 32'h1234_5678);
    expect_slverr(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    expect_slverr(1'b1, REG_LAYERS_IN, 32'h0000_0005);
    expect_slverr(1'b1, 12'h005, 32'h0000_0000);
    expect_slverr(1'b1, 12'h009, 32'h0000_0001);
    expect_slverr(1'b1, 12'h030, 32'h0000_0001);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_MASK, 32'hFF, "MASK after an unaligned write");
    expect_register(REG_SCALE, 32'd5, "SCALE after an unaligned write");
    expect_register(REG_CTRL, 32'd0, "CTRL after a write outside the map");
    expect_register(REG_LAYERS_IN, 32'd0, "LAYERS_IN after a write");

    // register read-back
    write_register(REG_MASK, 32'h5A);
    expect_register(REG_MASK, 32'h5A, "MASK read-back");
    write_register(REG_SCALE, 32'd6);
    expect_register(REG_SCALE, 32'd6, "SCALE read-back");
    write_register(REG_SCALE, 32'd5);
    write_register(REG_MASK, 32'hFF);

    // enable at 0 holds the first layer back
    send(first, count);
    repeat (3000) @(negedge clk);
    if (started_total != 0) begin
      fail("a layer started with enable at 0");
    end
    write_register(REG_CTRL, 32'd1);
    wait_started(3);
    read_register(REG_STATUS, value);
    if (value !== 32'h3) begin
      fail($sformatf("STATUS reads 0x%08h with layers in flight, expected 0x3", value));
    end
    send(first, count);
    wait_drained();
    expect_register(REG_STATUS, 32'h1, "STATUS when idle");
    check_counters("after traffic");
    check_performance(loop_max, layer_max);

    // A core reset during a status read ends it with 0.
    send(first, count);
    wait_started(2 * count + 2);
    fork
      core_reset(1500);
      begin
        #(2 * clk_period);
        apb_call(APB_ZERO, 1'b0, REG_LAYERS_IN, 32'h0, "read as a core reset starts");
        repeat (20) @(posedge pclk);
        for (logic [11:0] address = REG_STATUS; address <= REG_LAYER_MAX; address += 12'd4) begin
          expect_core_zero(address);
        end
        expect_register(REG_CTRL, 32'd1, "CTRL in a core reset");
        if (rst_n) begin
          fail("bench: the core reset ended before the reads");
        end
      end
    join

    // counters start again from 0 after the reset
    wait_drained();
    check_counters("after a core reset");
    wait_status(32'h1, "STATUS after a core reset");
    finish_run();
  endtask

  initial begin
    string needed [$];
    int first;
    int count;

    for (int epoch = 0; epoch < 64; epoch++) begin
      epoch_switched[epoch] = 1'b0;
    end
    for (int shift = 0; shift < 8; shift++) begin
      reports_at_shift[shift] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    $display("test=%s, cases from %s, clk %0.4f ns, pclk %0.1f ns", test_name, case_dir, clk_period, pclk_period);

    if (test_name == "workload" || test_name == "engines") begin
      needed = '{"workload"};
    end else if (test_name == "directed") begin
      needed = '{"directed"};
    end else if (test_name == "framing" || test_name == "status") begin
      needed = '{"framing"};
    end else if (test_name == "mask" || test_name == "backpressure") begin
      needed = '{"random"};
    end else begin
      needed = '{"scale"};
    end
    foreach (needed[entry]) begin
      load_case(needed[entry], first, count);
      case_first[needed[entry]] = first;
      case_count[needed[entry]] = count;
    end

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "directed") begin
      run_directed();
    end else if (test_name == "framing") begin
      run_framing();
    end else if (test_name == "mask") begin
      run_mask();
    end else if (test_name == "scale") begin
      run_scale();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "core_reset_even") begin
      run_core_reset(1'b0);
    end else if (test_name == "core_reset_odd") begin
      run_core_reset(1'b1);
    end else if (test_name == "apb_reset_even") begin
      run_apb_reset(1'b0);
    end else if (test_name == "apb_reset_odd") begin
      run_apb_reset(1'b1);
    end else if (test_name == "status") begin
      run_status();
    end else if (test_name == "engines") begin
      run_engines();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

endmodule
