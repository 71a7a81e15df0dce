// Channel compressor top. Dispatch frames the ingest stream into layers and
// hands each to one of eight engines in a fixed rotation, and the merge takes
// their results back in ingest order for the quantizer and report format. The
// ingest bus runs east with a register stage at each engine pair, and the
// configuration and status cross to pclk by four-phase handshakes.
module chcomp
  import chcomp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // ingest stream from the channel estimator
  input  logic ingest_valid,
  output logic ingest_ready,
  input  logic [127:0] ingest_data,
  input  logic ingest_last,

  // report stream to the fronthaul packer
  output logic report_valid,
  input  logic report_ready,
  output logic [REPORT_W-1:0] report_data,
  output logic report_last,

  // configuration
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets, two stages in each domain
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset;
  logic apb_reset;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  assign core_reset = ~core_rst_n;
  assign apb_reset = ~apb_rst_n;

  // one reset register for each engine, placed beside it
  logic [ENGINES-1:0] engine_rst_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_rst_n <= '0;
    end else begin
      engine_rst_n <= '1;
    end
  end

  // configuration crossing
  logic fetch_req;
  logic fetch_ack;
  logic pending;
  logic held_enable;
  logic [ENGINES-1:0] held_mask;
  logic [SHIFT_W-1:0] held_shift;
  logic fetched;
  logic cfg_enable;
  logic [ENGINES-1:0] cfg_mask;
  logic [SHIFT_W-1:0] cfg_scale;
  logic cfg_load;

  logic status_req;
  logic [3:0] status_index;
  logic status_ack;
  logic [31:0] status_data;
  logic core_alive;

  apb_regs u_apb_regs (
    .pclk(pclk),
    .reset(apb_reset),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .fetch_req(fetch_req),
    .fetch_ack(fetch_ack),
    .pending(pending),
    .held_enable(held_enable),
    .held_mask(held_mask),
    .held_shift(held_shift),
    .status_req(status_req),
    .status_index(status_index),
    .status_ack(status_ack),
    .status_data(status_data),
    .core_alive(core_alive)
  );

  logic dispatch_idle;

  config_fetch u_config_fetch (
    .clk(clk),
    .reset(core_reset),
    .idle(dispatch_idle),
    .pending(pending),
    .fetch_req(fetch_req),
    .fetch_ack(fetch_ack),
    .held_enable(held_enable),
    .held_mask(held_mask),
    .held_shift(held_shift),
    .fetched(fetched),
    .enable(cfg_enable),
    .mask(cfg_mask),
    .shift(cfg_scale),
    .load(cfg_load)
  );

  // dispatch and the order of layers
  logic [4:0] order_count;
  logic order_push;
  logic [3:0] order_data;
  logic order_pop;
  logic order_valid;
  logic [3:0] order_head;
  logic layer_started;

  logic [4:0] bus_valid;
  logic [4:0] bus_ready;
  logic [4:0][2:0] bus_engine;
  logic [4:0][SHIFT_W-1:0] bus_shift;
  logic [4:0][127:0] bus_data;

  ingest_dispatch u_ingest_dispatch (
    .clk(clk),
    .reset(core_reset),
    .ingest_valid(ingest_valid),
    .ingest_ready(ingest_ready),
    .ingest_data(ingest_data),
    .ingest_last(ingest_last),
    .fetched(fetched),
    .enable(cfg_enable),
    .mask(cfg_mask),
    .shift(cfg_scale),
    .load(cfg_load),
    .bus_valid(bus_valid[0]),
    .bus_ready(bus_ready[0]),
    .bus_engine(bus_engine[0]),
    .bus_shift(bus_shift[0]),
    .bus_data(bus_data[0]),
    .order_count(order_count),
    .order_push(order_push),
    .order_data(order_data),
    .idle(dispatch_idle),
    .layer_started(layer_started)
  );

  order_fifo u_order_fifo (
    .clk(clk),
    .reset(core_reset),
    .push(order_push),
    .push_data(order_data),
    .pop(order_pop),
    .head_valid(order_valid),
    .head_data(order_head),
    .count(order_count)
  );

  // ingest bus, one stage at each engine pair from west to east
  logic [ENGINES-1:0] ing_valid;
  logic [ENGINES-1:0] ing_ready;

  for (genvar p = 0; p < 4; p++) begin : g_bus
    ingest_stage #(
      .PAIR(p)
    ) u_stage (
      .clk(clk),
      .reset(core_reset),
      .in_valid(bus_valid[p]),
      .in_ready(bus_ready[p]),
      .in_engine(bus_engine[p]),
      .in_shift(bus_shift[p]),
      .in_data(bus_data[p]),
      .out_valid(bus_valid[p+1]),
      .out_ready(bus_ready[p+1]),
      .out_engine(bus_engine[p+1]),
      .out_shift(bus_shift[p+1]),
      .out_data(bus_data[p+1]),
      .ing_valid(ing_valid[2*p +: 2]),
      .ing_ready(ing_ready[2*p +: 2])
    );
  end

  // the last stage keeps every beat
  assign bus_ready[4] = 1'b0;

  // results in ingest order
  logic [ENGINES-1:0] res_valid;
  logic [ENGINES-1:0] res_ready;
  logic [ENGINES-1:0][RES_W-1:0] res_data;
  logic [ENGINES-1:0] res_last;

  logic word_valid;
  logic word_ready;
  logic [RES_W-1:0] word_data;
  logic [5:0] word_index;
  logic word_malformed;

  result_merge u_result_merge (
    .clk(clk),
    .reset(core_reset),
    .head_valid(order_valid),
    .head_data(order_head),
    .head_pop(order_pop),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_index(word_index),
    .word_malformed(word_malformed)
  );

  // quantizer and report
  logic header_load;
  logic delays_load;
  logic tap_grant;
  logic tap_start;
  logic code_valid;
  logic [6:0] code;

  quantizer u_quantizer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_index(word_index),
    .header_load(header_load),
    .delays_load(delays_load),
    .tap_grant(tap_grant),
    .tap_start(tap_start),
    .code_valid(code_valid),
    .code(code)
  );

  logic sent;
  logic sent_malformed;
  logic sent_saturated;
  logic [7:0] sent_gap;
  logic [15:0] sent_cycles;

  report_format u_report_format (
    .clk(clk),
    .reset(core_reset),
    .header_load(header_load),
    .delays_load(delays_load),
    .word_data(word_data),
    .word_malformed(word_malformed),
    .tap_grant(tap_grant),
    .tap_start(tap_start),
    .code_valid(code_valid),
    .code(code),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .report_last(report_last),
    .sent(sent),
    .sent_malformed(sent_malformed),
    .sent_saturated(sent_saturated),
    .sent_gap(sent_gap),
    .sent_cycles(sent_cycles)
  );

  status_bridge u_status_bridge (
    .clk(clk),
    .reset(core_reset),
    .fetched(fetched),
    .layer_started(layer_started),
    .sent(sent),
    .sent_malformed(sent_malformed),
    .sent_saturated(sent_saturated),
    .sent_gap(sent_gap),
    .sent_cycles(sent_cycles),
    .status_req(status_req),
    .status_index(status_index),
    .status_ack(status_ack),
    .status_data(status_data),
    .core_alive(core_alive)
  );

  // The top chains, bits 32 and 33, are stitched after placement.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // engines, pair p is engines 2p and 2p+1

  chcomp_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .ing_valid(ing_valid[0]),
    .ing_ready(ing_ready[0]),
    .ing_data(bus_data[1]),
    .cfg_shift(bus_shift[1]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_data(res_data[0]),
    .res_last(res_last[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  chcomp_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .ing_valid(ing_valid[1]),
    .ing_ready(ing_ready[1]),
    .ing_data(bus_data[1]),
    .cfg_shift(bus_shift[1]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_data(res_data[1]),
    .res_last(res_last[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  chcomp_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .ing_valid(ing_valid[2]),
    .ing_ready(ing_ready[2]),
    .ing_data(bus_data[2]),
    .cfg_shift(bus_shift[2]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_data(res_data[2]),
    .res_last(res_last[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  chcomp_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .ing_valid(ing_valid[3]),
    .ing_ready(ing_ready[3]),
    .ing_data(bus_data[2]),
    .cfg_shift(bus_shift[2]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_data(res_data[3]),
    .res_last(res_last[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  chcomp_engine u_engine4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .ing_valid(ing_valid[4]),
    .ing_ready(ing_ready[4]),
    .ing_data(bus_data[3]),
    .cfg_shift(bus_shift[3]),
    .res_valid(res_valid[4]),
    .res_ready(res_ready[4]),
    .res_data(res_data[4]),
    .res_last(res_last[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  chcomp_engine u_engine5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .ing_valid(ing_valid[5]),
    .ing_ready(ing_ready[5]),
    .ing_data(bus_data[3]),
    .cfg_shift(bus_shift[3]),
    .res_valid(res_valid[5]),
    .res_ready(res_ready[5]),
    .res_data(res_data[5]),
    .res_last(res_last[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  chcomp_engine u_engine6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .ing_valid(ing_valid[6]),
    .ing_ready(ing_ready[6]),
    .ing_data(bus_data[4]),
    .cfg_shift(bus_shift[4]),
    .res_valid(res_valid[6]),
    .res_ready(res_ready[6]),
    .res_data(res_data[6]),
    .res_last(res_last[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  chcomp_engine u_engine7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .ing_valid(ing_valid[7]),
    .ing_ready(ing_ready[7]),
    .ing_data(bus_data[4]),
    .cfg_shift(bus_shift[4]),
    .res_valid(res_valid[7]),
    .res_ready(res_ready[7]),
    .res_data(res_data[7]),
    .res_last(res_last[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

endmodule
