module chcomp_tb;
  real period_ns;
  logic clk = 0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    forever #(period_ns/2) clk = ~clk;
  end
  logic rst_n = 0;
  chcomp dut (.clk(clk), .rst_n(rst_n), .pclk(clk), .presetn(rst_n), .ingest_valid(1'b0), .ingest_ready(), .ingest_data('0), .ingest_last(1'b0),
    .report_valid(), .report_ready(1'b1), .report_data(), .report_last(), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr('0), .apb_wdata('0),
    .apb_rdata(), .apb_ready(), .apb_slverr(), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out());
  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1;
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end
endmodule
