`timescale 1ns / 1ps
module gain_track_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst;
  logic [3:0]  pair_high;
  logic [3:0]  pair_low;
  logic [3:0]  error_positive;
  logic [3:0]  error_negative;
  logic        gain_en;
  logic        offset_en;
  logic [4:0]  gain_shift;
  logic [4:0]  offset_shift;
  logic        host_ratio_we;
  logic [15:0] host_ratio;
  logic        host_offset_we;
  logic [11:0] host_offset;
  logic [15:0] ratio;
  logic [11:0] offset_b;

  always #5 clk = ~clk;

  gain_track dut (.*);

  longint ratio_acc;
  longint offset_acc;
  longint ratio_step;
  longint offset_step;
  int     errors = 0;
  int     saturated_high = 0;
  int     saturated_low = 0;
  int     host_meets_step = 0;

  function automatic longint sign_sum(input logic [3:0] selected);
    longint total;
    total = 0;
    for (int j = 0; j < 4; j++) begin
      if (selected[j] && error_positive[j])
        total++;
      else if (selected[j] && error_negative[j])
        total--;
    end
    return total;
  endfunction

  initial begin
    longint next_ratio_step;
    longint next_offset_step;
    int bias;

    rst = 1;
    pair_high = '0;
    pair_low = '0;
    error_positive = '0;
    error_negative = '0;
    gain_en = 0;
    offset_en = 0;
    gain_shift = '0;
    offset_shift = '0;
    host_ratio_we = 0;
    host_ratio = '0;
    host_offset_we = 0;
    host_offset = '0;
    repeat (3) @(negedge clk);
    rst = 0;
    ratio_acc = 64'sh0_8000_0000;
    offset_acc = 0;
    ratio_step = 0;
    offset_step = 0;
    bias = 0;

    for (int c = 0; c < CYCLES; c++) begin
      if (c % 1000 == 0) begin
        bias = $urandom_range(0, 2);
        gain_shift = 5'($urandom_range(0, 20));
        offset_shift = 5'($urandom_range(0, 20));
        gain_en = $urandom_range(0, 3) != 0;
        offset_en = $urandom_range(0, 3) != 0;
      end
      pair_high = 4'($urandom);
      pair_low = 4'($urandom);
      error_positive = 4'($urandom);
      error_negative = ~error_positive & 4'($urandom);
      if (bias == 1)
        error_negative = '0;
      if (bias == 2)
        error_positive = '0;
      host_ratio_we = $urandom_range(0, 99) == 0;
      case ($urandom_range(0, 3))
        0: host_ratio = 16'hfffe;
        1: host_ratio = 16'h0001;
        default: host_ratio = 16'($urandom);
      endcase
      host_offset_we = $urandom_range(0, 99) == 0;
      case ($urandom_range(0, 3))
        0: host_offset = 12'h7fe;
        1: host_offset = 12'h801;
        default: host_offset = 12'($urandom);
      endcase

      // step registered at this edge, accumulators from the previous step
      next_ratio_step = gain_en ? sign_sum(pair_high) << (gain_shift > 16 ? 16 : gain_shift) : 0;
      next_offset_step = offset_en ? -(sign_sum(pair_low) << (offset_shift > 16 ? 16 : offset_shift)) : 0;
      if (host_ratio_we) begin
        if (ratio_step != 0)
          host_meets_step++;
        ratio_acc = longint'(host_ratio) << 16;
      end else begin
        ratio_acc += ratio_step;
        if (ratio_acc > 64'sh0_ffff_ffff) begin
          ratio_acc = 64'sh0_ffff_ffff;
          saturated_high++;
        end
        if (ratio_acc < 0) begin
          ratio_acc = 0;
          saturated_low++;
        end
      end
      if (host_offset_we) begin
        offset_acc = longint'($signed(host_offset)) <<< 16;
      end else begin
        offset_acc += offset_step;
        if (offset_acc > 64'sh7ff_ffff) begin
          offset_acc = 64'sh7ff_ffff;
          saturated_high++;
        end
        if (offset_acc < -64'sh800_0000) begin
          offset_acc = -64'sh800_0000;
          saturated_low++;
        end
      end
      ratio_step = next_ratio_step;
      offset_step = next_offset_step;

      @(negedge clk);
      if (ratio !== 16'(ratio_acc >> 16) || offset_b !== 12'(offset_acc >>> 16)) begin
        errors++;
        if (errors < 10)
          $display("ERROR cycle %0d: ratio %h offset %h expected %h %h", c, ratio, offset_b,
                   16'(ratio_acc >> 16), 12'(offset_acc >>> 16));
      end
      if (dut.ratio_acc !== 32'(ratio_acc) || dut.offset_acc !== 28'(offset_acc)) begin
        errors++;
        if (errors < 10)
          $display("ERROR cycle %0d: accumulator low bits differ", c);
      end
    end

    $display("coverage: saturated high %0d, low %0d, host write over a step %0d", saturated_high, saturated_low,
             host_meets_step);
    if (saturated_high == 0 || saturated_low == 0 || host_meets_step == 0)
      errors++;
    if (errors == 0)
      $display("PASS gain_track (%0d cycles)", CYCLES);
    else
      $display("FAIL gain_track: %0d errors", errors);
    $finish;
  end

endmodule
