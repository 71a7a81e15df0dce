// Unit testbench of the top. Every report is checked against the result words
// that its own engine sent, read at the engine ports, so any engine will do.
`timescale 1ns / 1ps

module top_tb;
  import chcomp_pkg::*;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5.0 pclk = ~pclk;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  chcomp dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "top unit test failed");
    end
  endfunction

  // reference quantizer and report
  typedef logic [RES_W-1:0] result_t [RESULT_WORDS];
  typedef logic [REPORT_W-1:0] report_t [8];

  longint amplitude_step [7] = '{735, 1467, 2927, 5841, 11654, 23253, 46396};
  longint sector_bound [4] = '{13036, 43790, 98082, 329472};

  function automatic logic [6:0] code_of(logic [31:0] c, logic [31:0] cmax);
    longint i;
    longint q;
    longint mi;
    longint mq;
    longint p;
    longint m;
    longint re;
    longint im;
    longint u;
    longint v;
    int amplitude;
    int sector;
    int phase;
    i = longint'($signed(c[31:16]));
    q = longint'($signed(c[15:0]));
    mi = longint'($signed(cmax[31:16]));
    mq = longint'($signed(cmax[15:0]));
    p = i * i + q * q;
    m = mi * mi + mq * mq;
    if (m == 0) begin
      return 7'd0;
    end
    amplitude = 0;
    for (int j = 0; j < 7; j++) begin
      if (65536 * p >= amplitude_step[j] * m) begin
        amplitude++;
      end
    end
    re = i * mi + q * mq;
    im = q * mi - i * mq;
    u = re < 0 ? -re : re;
    v = im < 0 ? -im : im;
    sector = 0;
    for (int k = 0; k < 4; k++) begin
      if (65536 * v >= sector_bound[k] * u) begin
        sector++;
      end
    end
    if (re == 0 && im == 0) begin
      phase = 0;
    end else if (re >= 0 && im >= 0) begin
      phase = sector;
    end else if (re < 0 && im >= 0) begin
      phase = 8 - sector;
    end else if (re < 0) begin
      phase = 8 + sector;
    end else begin
      phase = (16 - sector) % 16;
    end
    return {3'(amplitude), 4'(phase)};
  endfunction

  function automatic report_t expected_report(result_t r, bit malformed);
    report_t w;
    logic [31:0] cmax;
    logic [5:0] strongest;
    cmax = r[0][31:0];
    strongest = (cmax == 32'd0) ? 6'd0 : r[0][37:32];
    for (int k = 0; k < 8; k++) begin
      w[k] = '0;
      if (k < 6) begin
        w[k][63] = strongest[5 - k];
      end else if (k == 6) begin
        w[k][63] = r[0][38];
      end else begin
        w[k][63] = malformed;
      end
      w[k][62:56] = r[1][7*k +: 7];
      for (int b = 0; b < 8; b++) begin
        logic [63:0] word;
        word = r[2 + 4 * k + b / 2];
        w[k][7*b +: 7] = code_of((b % 2 == 1) ? word[63:32] : word[31:0], cmax);
      end
    end
    return w;
  endfunction

  // scoreboard
  class layer_c;
    logic [127:0] beats [64];
    bit malformed;
    int engine;
    logic [2:0] shift;
  endclass

  class result_c;
    logic [RES_W-1:0] words [RESULT_WORDS];
  endclass

  layer_c framed [$];
  layer_c assigned [$];
  int assigned_count;
  logic [127:0] partial [$];
  result_c results [ENGINES][$];
  logic [RES_W-1:0] result_words [ENGINES][$];
  int receive_count [ENGINES];
  layer_c receiving [ENGINES];
  logic [REPORT_W-1:0] report_words [$];

  int layers_sent;
  int layers_framed;
  int reports_checked;
  int reports_total;
  int model_layers_in;
  int model_layers_out;
  int model_malformed;
  int model_saturated;
  int model_loop_max;
  int model_layer_max;
  int last_engine;
  bit check_rotation;
  logic [7:0] model_mask;
  bit check_shift;
  int model_shift;
  int engines_used [ENGINES];
  int malformed_reports;
  int zero_reports;

  function automatic int successor(int last, logic [7:0] mask);
    for (int i = 1; i <= 8; i++) begin
      if (mask[(last + i) % 8]) begin
        return (last + i) % 8;
      end
    end
    return -1;
  endfunction

  task automatic flush_model();
    framed.delete();
    assigned.delete();
    partial.delete();
    report_words.delete();
    for (int e = 0; e < ENGINES; e++) begin
      results[e].delete();
      result_words[e].delete();
      receive_count[e] = 0;
    end
    model_layers_in = 0;
    model_layers_out = 0;
    model_malformed = 0;
    model_saturated = 0;
    model_loop_max = 0;
    model_layer_max = 0;
    last_engine = 7;
  endtask

  // Stimulus changes at the falling edge and monitors sample a quarter period
  // later, so both stay clear of the rising edge and of each other.
  event sample;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    ->sample;
  end

  // Port framing model. A layer is listed at its first beat, because its
  // engine sees that beat before the layer closes.
  layer_c open_layer;

  always @(sample) begin
    if (dut.core_reset) begin
      partial.delete();
    end else if (ingest_valid && ingest_ready) begin
      if (partial.size() == 0) begin
        model_layers_in++;
        open_layer = new();
        for (int t = 0; t < 64; t++) begin
          open_layer.beats[t] = 128'd0;
        end
        framed.push_back(open_layer);
      end
      open_layer.beats[partial.size()] = ingest_data;
      partial.push_back(ingest_data);
      if (ingest_last || partial.size() == 64) begin
        open_layer.malformed = !(ingest_last && partial.size() == 64);
        layers_framed++;
        partial.delete();
      end
    end
  end

  // no transfer while a domain is in reset, from the first edge that the
  // synchronized reset reaches
  logic core_reset_seen = 1'b0;
  logic core_reset_done = 1'b0;
  logic apb_reset_seen = 1'b0;
  logic apb_reset_done = 1'b0;

  always @(sample) begin
    if (core_reset_seen && dut.core_reset && ingest_ready) begin
      fail("ingest_ready high during core reset");
    end
    if (core_reset_done && $isunknown({ingest_ready, report_valid, report_last})) begin
      fail("unknown control output on the core side");
    end
    core_reset_done = core_reset_done | core_reset_seen;
    core_reset_seen = dut.core_reset;
  end

  always @(negedge pclk) begin
    #2.5;
    if (apb_reset_seen && dut.apb_reset && apb_ready) begin
      fail("apb_ready high during APB reset");
    end
    if (apb_reset_done && $isunknown({apb_ready, apb_slverr})) begin
      fail("unknown control output on the APB side");
    end
    apb_reset_done = apb_reset_done | apb_reset_seen;
    apb_reset_seen = dut.apb_reset;
  end

  // engine ports: beats in, result words out
  for (genvar e = 0; e < ENGINES; e++) begin : g_watch
    always @(sample) begin
      if (!dut.engine_rst_n[e]) begin
        receive_count[e] = 0;
        result_words[e].delete();
      end else begin
        if (dut.ing_valid[e] && dut.ing_ready[e]) begin
          logic [127:0] beat;
          logic [2:0] shift;
          beat = dut.bus_data[e / 2 + 1];
          shift = dut.bus_shift[e / 2 + 1];
          if (receive_count[e] == 0) begin
            if (framed.size() == 0) begin
              fail($sformatf("engine %0d got a beat with no layer framed", e));
            end else begin
              receiving[e] = framed.pop_front();
              receiving[e].engine = e;
              assigned.push_back(receiving[e]);
              assigned_count++;
              engines_used[e]++;
              if (check_rotation && e != successor(last_engine, model_mask)) begin
                fail($sformatf("layer went to engine %0d, rotation after %0d with mask %02h gives %0d",
                               e, last_engine, model_mask, successor(last_engine, model_mask)));
              end
              if (check_shift && shift != 3'(model_shift)) begin
                fail($sformatf("engine %0d got shift %0d, expected %0d", e, shift, model_shift));
              end
              receiving[e].shift = shift;
              last_engine = e;
            end
          end
          if (receiving[e] != null && shift != receiving[e].shift) begin
            fail($sformatf("engine %0d beat %0d: shift %0d changed within the layer", e, receive_count[e], shift));
          end
          if (receiving[e] != null && beat !== receiving[e].beats[receive_count[e]]) begin
            fail($sformatf("engine %0d beat %0d: %h, expected %h", e, receive_count[e], beat,
                           receiving[e].beats[receive_count[e]]));
          end
          receive_count[e] = (receive_count[e] + 1) % 64;
        end
        if (dut.res_valid[e] && dut.res_ready[e]) begin
          result_words[e].push_back(dut.res_data[e]);
          if (dut.res_last[e] != (result_words[e].size() == RESULT_WORDS)) begin
            fail($sformatf("engine %0d res_last on word %0d", e, result_words[e].size() - 1));
          end
          if (result_words[e].size() == RESULT_WORDS) begin
            result_c r;
            r = new();
            for (int w = 0; w < RESULT_WORDS; w++) begin
              r.words[w] = result_words[e][w];
            end
            results[e].push_back(r);
            result_words[e].delete();
          end
        end
      end
    end
  end

  // reports, in ingest order
  always @(sample) begin
    if (dut.core_reset) begin
      report_words.delete();
    end else if (report_valid && report_ready) begin
      report_words.push_back(report_data);
      if (report_last != (report_words.size() == 8)) begin
        fail($sformatf("report_last on word %0d", report_words.size() - 1));
      end
      if (report_words.size() == 8) begin
        layer_c layer;
        report_t expected;
        if (assigned.size() == 0) begin
          fail("report with no layer dispatched");
        end else begin
          layer = assigned.pop_front();
          if (results[layer.engine].size() == 0) begin
            fail($sformatf("report before engine %0d sent its result", layer.engine));
          end else begin
            result_c result;
            result_t r;
            result = results[layer.engine].pop_front();
            for (int w = 0; w < RESULT_WORDS; w++) begin
              r[w] = result.words[w];
            end
            expected = expected_report(r, layer.malformed);
            for (int k = 0; k < 8; k++) begin
              if (report_words[k] !== expected[k]) begin
                fail($sformatf("report %0d word %0d: %h, expected %h (engine %0d)", reports_checked, k,
                               report_words[k], expected[k], layer.engine));
              end
            end
            model_layers_out++;
            model_malformed += int'(layer.malformed);
            model_saturated += int'(r[0][38]);
            if (int'(r[0][62:55]) > model_loop_max) begin
              model_loop_max = int'(r[0][62:55]);
            end
            if (int'(r[0][54:39]) > model_layer_max) begin
              model_layer_max = int'(r[0][54:39]);
            end
            malformed_reports += int'(layer.malformed);
            zero_reports += int'(r[0][31:0] == 32'd0);
          end
          reports_checked++;
          reports_total++;
        end
        report_words.delete();
      end
    end
  end

  // report backpressure
  int ready_percent;

  always @(negedge clk) begin
    report_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  // ingest source
  class send_c;
    logic [127:0] beats [$];
    int last_at;
  endclass

  send_c to_send [$];
  bit source_abort;
  int gap_percent;

  function automatic logic [31:0] random_sample();
    int shift;
    logic signed [15:0] i;
    logic signed [15:0] q;
    shift = $urandom_range(0, 15);
    i = 16'($signed($urandom()) >>> (16 + shift));
    q = 16'($signed($urandom()) >>> (16 + shift));
    return {i, q};
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), random_sample()};
  endfunction

  // n beats, ingest_last on beat last_at (1-based), 0 for none
  task automatic queue_layer(int n, int last_at);
    send_c item;
    item = new();
    for (int t = 0; t < n; t++) begin
      item.beats.push_back(random_beat());
    end
    item.last_at = last_at;
    to_send.push_back(item);
    layers_sent++;
  endtask

  task automatic queue_beats(logic [127:0] beats [64]);
    send_c item;
    item = new();
    for (int t = 0; t < 64; t++) begin
      item.beats.push_back(beats[t]);
    end
    item.last_at = 64;
    to_send.push_back(item);
    layers_sent++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (to_send.size() != 0 && !source_abort) begin
        send_c item;
        item = to_send.pop_front();
        for (int t = 0; t < item.beats.size() && !source_abort; t++) begin
          while ($urandom_range(1, 100) <= gap_percent) begin
            ingest_valid = 1'b0;
            @(negedge clk);
          end
          ingest_valid = 1'b1;
          ingest_data = item.beats[t];
          ingest_last = (t + 1 == item.last_at);
          while (!ingest_ready && !source_abort) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        ingest_valid = 1'b0;
        ingest_last = 1'b0;
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int cycles);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 1;
    while (!apb_ready) begin
      @(negedge pclk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_check(logic [11:0] addr, logic [31:0] data, bit error_expected);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    apb_access(1'b1, addr, data, rdata, slverr, cycles);
    if (slverr != error_expected) begin
      fail($sformatf("write %03h: slverr %0d, expected %0d", addr, slverr, error_expected));
    end
    if (cycles != 1) begin
      fail($sformatf("write %03h took %0d access cycles", addr, cycles));
    end
    if (rdata != 32'd0) begin
      fail($sformatf("write %03h returned read data %h", addr, rdata));
    end
  endtask

  task automatic apb_read_check(logic [11:0] addr, logic [31:0] expected, bit error_expected);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    apb_access(1'b0, addr, 32'd0, rdata, slverr, cycles);
    if (slverr != error_expected || rdata !== expected) begin
      fail($sformatf("read %03h: %h slverr %0d, expected %h slverr %0d", addr, rdata, slverr, expected,
                     error_expected));
    end
    if (addr < 12'h00C || addr > 12'h024 || error_expected) begin
      if (cycles != 1) begin
        fail($sformatf("read %03h took %0d access cycles", addr, cycles));
      end
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output int cycles);
    bit slverr;
    apb_access(1'b0, addr, 32'd0, rdata, slverr, cycles);
    if (slverr) begin
      fail($sformatf("read %03h: slverr", addr));
    end
  endtask

  // waits and checks
  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((to_send.size() != 0 || ingest_valid || reports_checked < assigned_count || framed.size() != 0)
           && waited < limit) begin
      wait_clk(100);
      waited += 100;
    end
    if (waited >= limit) begin
      fail($sformatf("drain timed out: %0d to send, %0d framed, %0d reports of %0d", to_send.size(),
                     framed.size(), reports_checked, assigned_count));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int cycles;
    apb_read(REG_LAYERS_IN, value, cycles);
    if (value != 32'(model_layers_in)) fail($sformatf("LAYERS_IN %0d, expected %0d", value, model_layers_in));
    apb_read(REG_LAYERS_OUT, value, cycles);
    if (value != 32'(model_layers_out)) fail($sformatf("LAYERS_OUT %0d, expected %0d", value, model_layers_out));
    apb_read(REG_MALFORMED, value, cycles);
    if (value != 32'(model_malformed)) fail($sformatf("MALFORMED %0d, expected %0d", value, model_malformed));
    apb_read(REG_SATURATED, value, cycles);
    if (value != 32'(model_saturated)) fail($sformatf("SATURATED %0d, expected %0d", value, model_saturated));
    apb_read(REG_LOOP_MAX, value, cycles);
    if (value != 32'(model_loop_max)) fail($sformatf("LOOP_MAX %0d, expected %0d", value, model_loop_max));
    apb_read(REG_LAYER_MAX, value, cycles);
    if (value != 32'(model_layer_max)) fail($sformatf("LAYER_MAX %0d, expected %0d", value, model_layer_max));
    apb_read(REG_STATUS, value, cycles);
    if (value != 32'd1) fail($sformatf("STATUS %h when idle, expected 1", value));
  endtask

  // a layer with the given values in lane 0 of its beats
  task automatic queue_coefficients(logic [31:0] coefficients [64]);
    logic [127:0] beats [64];
    for (int t = 0; t < 64; t++) begin
      beats[t] = {$urandom(), $urandom(), 25'd0, 7'($urandom()), coefficients[t]};
    end
    queue_beats(beats);
  endtask

  // test sequence
  initial begin
    logic [31:0] value;
    int cycles;
    bit slverr;
    logic [31:0] coefficients [64];
    logic [127:0] zero_layer [64];
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("gap_percent=%d", gap_percent)) gap_percent = 20;
    flush_model();
    model_mask = 8'hFF;
    model_shift = 5;

    // reset, nothing accepted before the first fetch and enable
    wait_pclk(4);
    presetn = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
    wait_clk(300);
    if (ingest_ready) fail("ingest_ready high while disabled");

    // register map and defaults
    apb_read_check(REG_CTRL, 32'd0, 1'b0);
    apb_read_check(REG_MASK, 32'hFF, 1'b0);
    apb_read_check(REG_SCALE, 32'd5, 1'b0);
    apb_read_check(REG_ID, ID_VALUE, 1'b0);
    apb_read_check(REG_STATUS, 32'd1, 1'b0);
    apb_read_check(REG_LAYERS_IN, 32'd0, 1'b0);
    apb_read_check(REG_LAYER_MAX, 32'd0, 1'b0);
    apb_read_check(12'h02C, 32'd0, 1'b1);
    apb_read_check(12'h002, 32'd0, 1'b1);
    apb_read_check(12'h100, 32'd0, 1'b1);
    apb_read_check(12'hFFC, 32'd0, 1'b1);
    apb_write_check(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(REG_ID, 32'd0, 1'b1);
    apb_write_check(REG_LOOP_MAX, 32'd7, 1'b1);
    apb_write_check(12'h006, 32'd7, 1'b1);
    apb_write_check(12'h030, 32'd7, 1'b1);
    apb_read_check(REG_ID, ID_VALUE, 1'b0);
    apb_read_check(REG_MASK, 32'hFF, 1'b0);
    apb_write_check(REG_SCALE, 32'hFFFF_FFF3, 1'b0);
    apb_read_check(REG_SCALE, 32'd3, 1'b0);
    apb_write_check(REG_MASK, 32'h0000_01A5, 1'b0);
    apb_read_check(REG_MASK, 32'hA5, 1'b0);
    apb_write_check(REG_MASK, 32'hFF, 1'b0);
    wait_clk(300);
    if (ingest_ready) fail("ingest_ready high while disabled");

    // plain traffic
    $display("[%0t] plain traffic", $time);
    apb_write_check(REG_CTRL, 32'd1, 1'b0);
    apb_read_check(REG_CTRL, 32'd1, 1'b0);
    wait_pclk(10);
    model_shift = 3;
    check_rotation = 1'b1;
    check_shift = 1'b1;
    for (int n = 0; n < 20; n++) begin
      queue_layer(64, 64);
    end
    drain(200000);
    check_counters();

    // framing
    $display("[%0t] framing", $time);
    queue_layer(1, 1);
    queue_layer(64, 64);
    queue_layer(17, 17);
    queue_layer(63, 63);
    queue_layer(65, 65);
    queue_layer(64, 64);
    queue_layer(64, 0);
    queue_layer(2, 2);
    queue_layer(128, 0);
    queue_layer(64, 64);
    drain(200000);
    if (malformed_reports != 9) fail($sformatf("%0d malformed reports, expected 9", malformed_reports));
    check_counters();

    // crafted coefficients: zero layer, amplitude and phase boundaries
    $display("[%0t] quantizer cases", $time);
    for (int t = 0; t < 64; t++) begin
      zero_layer[t] = 128'd0;
    end
    queue_beats(zero_layer);
    coefficients[0] = {16'd256, 16'd0};
    for (int t = 1; t < 64; t++) begin
      int target;
      target = int'(amplitude_step[(t - 1) % 7]) + ((t % 2 == 0) ? 1 : -1) * (1 + (t / 14));
      coefficients[t] = 32'd0;
      for (int i = 0; i <= 255; i++) begin
        for (int q = 0; q <= 255; q++) begin
          if (i * i + q * q == target && coefficients[t] == 32'd0) begin
            coefficients[t] = {16'(i), 16'(q)};
          end
        end
      end
    end
    queue_coefficients(coefficients);
    coefficients[0] = {16'sd32767, 16'sd0};
    coefficients[1] = {16'sd16384, 16'sd3259};
    coefficients[2] = {16'sd16384, 16'sd3258};
    coefficients[3] = {16'sd16384, 16'sd10947};
    coefficients[4] = {16'sd16384, 16'sd10948};
    coefficients[5] = {16'sd16384, 16'sd24520};
    coefficients[6] = {16'sd16384, 16'sd24521};
    coefficients[7] = {16'sd256, 16'sd1287};
    coefficients[8] = {16'sd256, 16'sd1286};
    coefficients[9] = {16'sd0, 16'sd5};
    coefficients[10] = {16'sd0, -16'sd5};
    coefficients[11] = {-16'sd5, 16'sd0};
    coefficients[12] = {16'sd5, 16'sd0};
    coefficients[13] = {16'sd0, 16'sd0};
    for (int t = 14; t < 22; t++) begin
      coefficients[t] = {-coefficients[t - 13][31:16], coefficients[t - 13][15:0]};
    end
    for (int t = 22; t < 30; t++) begin
      coefficients[t] = {-coefficients[t - 21][31:16], -coefficients[t - 21][15:0]};
    end
    for (int t = 30; t < 38; t++) begin
      coefficients[t] = {coefficients[t - 29][31:16], -coefficients[t - 29][15:0]};
    end
    for (int t = 38; t < 64; t++) begin
      logic signed [15:0] a;
      logic signed [15:0] b;
      a = 16'($urandom_range(0, 20000));
      b = 16'(($urandom_range(0, 1) == 1) ? 16'(-int'(a) * 3 / 4) : 16'(int'(a) / 5));
      coefficients[t] = ($urandom_range(0, 1) == 1) ? {a, b} : {b, -a};
    end
    queue_coefficients(coefficients);
    coefficients[0] = {-16'sd32768, -16'sd32768};
    for (int t = 1; t < 64; t++) begin
      coefficients[t] = random_sample();
    end
    queue_coefficients(coefficients);
    drain(200000);
    if (zero_reports != 1) fail($sformatf("%0d reports with c_max zero, expected 1", zero_reports));

    // rotation with a mask, then mask changes under traffic
    $display("[%0t] mask", $time);
    apb_write_check(REG_MASK, 32'hB2, 1'b0);
    wait_pclk(10);
    model_mask = 8'hB2;
    for (int n = 0; n < 12; n++) begin
      queue_layer(64, 64);
    end
    drain(200000);
    check_rotation = 1'b0;
    for (int n = 0; n < 24; n++) begin
      queue_layer(64, 64);
    end
    wait_clk(2000);
    apb_write_check(REG_MASK, 32'h0F, 1'b0);
    wait_clk(3000);
    apb_write_check(REG_MASK, 32'hF0, 1'b0);
    wait_clk(3000);
    apb_write_check(REG_MASK, 32'h81, 1'b0);
    wait_clk(3000);
    apb_write_check(REG_MASK, 32'hFF, 1'b0);
    drain(400000);
    model_mask = 8'hFF;
    check_counters();

    // mask 0 and enable 0 stop dispatch at a boundary
    $display("[%0t] disable", $time);
    apb_write_check(REG_MASK, 32'h00, 1'b0);
    wait_pclk(10);
    value = 32'(model_layers_in);
    queue_layer(64, 64);
    wait_clk(3000);
    if (32'(model_layers_in) != value || partial.size() != 0) fail("beats accepted while the mask was 0");
    apb_write_check(REG_MASK, 32'hFF, 1'b0);
    drain(200000);
    for (int n = 0; n < 6; n++) begin
      queue_layer(64, 64);
    end
    wait_clk(200);
    apb_write_check(REG_CTRL, 32'd0, 1'b0);
    wait_clk(6000);
    if (to_send.size() == 0) fail("every layer was taken while disabled");
    value = 32'(to_send.size());
    wait_clk(3000);
    if (32'(to_send.size()) != value) fail("a layer was taken while disabled");
    apb_write_check(REG_CTRL, 32'd1, 1'b0);
    drain(200000);
    check_counters();

    // scale travels with the layer
    $display("[%0t] scale", $time);
    apb_write_check(REG_SCALE, 32'd7, 1'b0);
    wait_pclk(10);
    model_shift = 7;
    check_rotation = 1'b1;
    for (int n = 0; n < 4; n++) begin
      queue_layer(64, 64);
    end
    drain(200000);
    check_counters();

    // core reset alone, in mid-traffic
    $display("[%0t] core reset", $time);
    check_rotation = 1'b0;
    check_shift = 1'b0;
    for (int n = 0; n < 30; n++) begin
      queue_layer(64, 64);
    end
    wait_clk(5000);
    source_abort = 1'b1;
    rst_n = 1'b0;
    wait_clk(60);
    to_send.delete();
    apb_access(1'b0, REG_LAYERS_IN, 32'd0, value, slverr, cycles);
    if (value != 32'd0 || slverr || cycles != 1) begin
      fail($sformatf("LAYERS_IN read in core reset: %h after %0d cycles", value, cycles));
    end
    wait_clk(20);
    flush_model();
    assigned_count = 0;
    reports_checked = 0;
    source_abort = 1'b0;
    rst_n = 1'b1;
    queue_layer(64, 64);
    apb_read_check(REG_CTRL, 32'd1, 1'b0);
    apb_read_check(REG_MASK, 32'hFF, 1'b0);
    apb_read_check(REG_SCALE, 32'd7, 1'b0);
    check_rotation = 1'b1;
    check_shift = 1'b1;
    for (int n = 0; n < 10; n++) begin
      queue_layer(64, 64);
    end
    drain(200000);
    check_counters();

    // APB reset alone, in mid-traffic: defaults return, dispatch stops at a boundary
    $display("[%0t] APB reset", $time);
    for (int n = 0; n < 40; n++) begin
      queue_layer(64, 64);
    end
    wait_clk(3000);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(3);
    presetn = 1'b1;
    apb_access(1'b0, REG_CTRL, 32'd0, value, slverr, cycles);
    if (value != 32'd0 || slverr) fail($sformatf("CTRL right after APB reset: %h", value));
    apb_read_check(REG_MASK, 32'hFF, 1'b0);
    apb_read_check(REG_SCALE, 32'd5, 1'b0);
    wait_clk(8000);
    value = 32'(to_send.size());
    if (value == 32'd0) fail("every layer was taken after the APB reset");
    wait_clk(3000);
    if (32'(to_send.size()) != value) fail("a layer was taken after the APB reset");
    if (reports_checked != assigned_count) fail("layers in flight did not report after the APB reset");
    model_shift = 5;
    apb_write_check(REG_CTRL, 32'd1, 1'b0);
    drain(400000);
    check_counters();

    // access in the first cycle after the APB reset, to a core register
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(3);
    presetn = 1'b1;
    apb_access(1'b0, REG_LAYERS_OUT, 32'd0, value, slverr, cycles);
    if (value != 32'(model_layers_out)) fail($sformatf("LAYERS_OUT right after APB reset: %0d", value));
    apb_read_check(REG_CTRL, 32'd0, 1'b0);

    $display("[%0t] %0d layers sent, %0d reports checked, engines used %p", $time, layers_sent,
             reports_total, engines_used);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "top unit test hung");
  end

endmodule
