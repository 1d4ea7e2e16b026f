`timescale 1ns/1ps
module reset_x_tb;
  reg core_clk = 0, adc_a_clk = 0, adc_b_clk = 0, cfg_clk = 0;
  reg core_rst_n = 0, adc_a_rst_n = 0, adc_b_rst_n = 0, cfg_rst_n = 0;
  wire hist_valid, cfg_ack;
  wire [63:0] hist_data;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  always #0.444 core_clk = ~core_clk;
  always #0.444 adc_a_clk = ~adc_a_clk;
  always #0.444 adc_b_clk = ~adc_b_clk;
  always #4 cfg_clk = ~cfg_clk;
  sogamoso_dfe dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .adc_a_clk(adc_a_clk), .adc_b_clk(adc_b_clk),
    .adc_a_rst_n(adc_a_rst_n), .adc_b_rst_n(adc_b_rst_n), .adc_a_valid(1'b0), .adc_b_valid(1'b0),
    .adc_a_frame(1'b0), .adc_b_frame(1'b0), .adc_a_data(44'd0), .adc_b_data(44'd0),
    .hist_valid(hist_valid), .hist_data(hist_data), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(16'd0), .cfg_wdata(32'd0), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out));
  // With +no_reset the resets are never asserted, which must leave outputs unknown
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1; adc_a_rst_n = 1; adc_b_rst_n = 1; cfg_rst_n = 1;
    end
    #100;
    core_rst_n = 1; adc_a_rst_n = 1; adc_b_rst_n = 1; cfg_rst_n = 1;
    #100;
    if (^{hist_valid, cfg_ack, scan_out} === 1'bx) begin
      $display("FAIL control outputs unknown after reset: hist_valid %b cfg_ack %b scan_out %b", hist_valid, cfg_ack, scan_out);
      $finish;
    end
    $display("PASS control outputs known after reset: hist_valid %b cfg_ack %b", hist_valid, cfg_ack);
    $finish;
  end
endmodule
