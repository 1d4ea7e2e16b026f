`timescale 1ns / 1ps
module fusion_tb;

  localparam int WORDS = 12000;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [79:0] in_za;
  logic [79:0] in_zb;
  logic [3:0]  in_ovr_a;
  logic [3:0]  in_ovr_b;
  logic [39:0] in_code_a;
  logic [39:0] in_code_b;
  logic [2:0]  align;
  logic [9:0]  knee_lo;
  logic [2:0]  knee_shift;
  logic [9:0]  ovl_lo;
  logic [9:0]  ovl_mid;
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
  logic        hist_valid;
  logic [63:0] hist_data;

  always #5 clk = ~clk;

  fusion dut (.*);

  // MODEL STATE
  longint ratio_acc;
  longint offset_acc;
  longint ratio_step;
  longint offset_step;
  longint high_sum [$];
  longint low_sum [$];
  logic [63:0] expected_data [$];
  logic        expected_valid [$];
  logic [63:0] last_data;

  longint prev_za [4];
  longint prev_zb [4];
  bit     prev_ovr_a [4];
  bit     prev_ovr_b [4];
  int     prev_code_a [4];
  int     prev_code_b [4];

  int errors = 0;
  int checked = 0;
  int n_window = 0;
  int n_blend = 0;
  int n_clamp_high = 0;
  int n_clamp_low = 0;
  int n_zero = 0;

  function automatic longint floor_shift(input longint value, input int shift);
    return value >>> shift;
  endfunction

  initial begin
    longint za [8];
    longint zb [8];
    bit     ovr_a [8];
    bit     ovr_b [8];
    int     code_a [8];
    int     code_b [8];
    int     delay_a;
    int     delay_b;
    int     kind;
    longint a;
    longint b;
    longint sb;
    longint w;
    longint f;
    longint out;
    longint level;
    longint high_total;
    longint low_total;
    logic [63:0] word;
    bit     window;
    int     code;
    int     al;

    rst = 1;
    in_valid = 0;
    in_za = '0;
    in_zb = '0;
    in_ovr_a = '0;
    in_ovr_b = '0;
    in_code_a = '0;
    in_code_b = '0;
    align = '0;
    knee_lo = 10'h3c0;
    knee_shift = 3'd2;
    ovl_lo = 10'h100;
    ovl_mid = 10'h200;
    gain_en = 1;
    offset_en = 1;
    gain_shift = 5'd8;
    offset_shift = 5'd8;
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
    last_data = 'x;
    for (int j = 0; j < 4; j++) begin
      prev_za[j] = 0;
      prev_zb[j] = 0;
      prev_ovr_a[j] = 0;
      prev_ovr_b[j] = 0;
      prev_code_a[j] = 0;
      prev_code_b[j] = 0;
    end
    high_sum.push_back(0);
    high_sum.push_back(0);
    low_sum.push_back(0);
    low_sum.push_back(0);
    kind = 0;

    for (int c = 0; c < WORDS + 8; c++) begin
      // settings change only between phases, with the pipeline empty
      if (c % 1000 < 8) begin
        in_valid = 0;
        if (c % 1000 == 4) begin
          kind = (c / 1000) % 4;
          knee_lo = 10'($urandom_range(300, 1000));
          knee_shift = 3'($urandom);
          ovl_lo = 10'($urandom_range(0, 200));
          ovl_mid = 10'($urandom_range(200, 400));
          gain_shift = 5'($urandom_range(0, 16));
          offset_shift = 5'($urandom_range(0, 16));
          gain_en = kind != 3 && $urandom_range(0, 3) != 0;
          offset_en = $urandom_range(0, 3) != 0;
        end
      end else begin
        in_valid = c < WORDS && $urandom_range(0, 19) != 0;
      end
      if ($urandom_range(0, 30) == 0)
        align = 3'($urandom);

      for (int j = 0; j < 4; j++) begin
        code = $urandom_range(0, 1023);
        if ($urandom_range(0, 30) == 0)
          code = $urandom_range(0, 1) != 0 ? 1023 : 0;
        a = kind == 2 ? longint'($signed(20'($urandom))) : 16 * code + longint'($urandom_range(0, 40)) - 20;
        b = kind == 2 ? longint'($signed(20'($urandom))) : a / 16 + longint'($urandom_range(0, 6)) - 3 + (kind == 1 ? 20 : 0);
        // exact pairs at a ratio of 16.0 give errors of exactly zero
        if (kind == 3) begin
          a = 16 * code;
          b = longint'(code) + longint'($signed(offset_b)) + longint'($urandom_range(0, 2)) - 1;
        end
        in_za[20*j +: 20] = 20'(a);
        in_zb[20*j +: 20] = 20'(b);
        in_code_a[10*j +: 10] = 10'(code);
        in_code_b[10*j +: 10] = 10'($urandom_range(0, 30) == 0 ? 0 : code / 16);
        in_ovr_a[j] = $urandom_range(0, 9) == 0;
        in_ovr_b[j] = $urandom_range(0, 19) == 0;
      end
      host_ratio_we = $urandom_range(0, 400) == 0 || (kind == 3 && c % 1000 == 5);
      host_ratio = $urandom_range(0, 1) != 0 || kind == 3 ? 16'h8000 : 16'($urandom_range(16'h7000, 16'h9000));
      host_offset_we = $urandom_range(0, 400) == 0;
      host_offset = 12'($urandom_range(0, 64) - 32);

      // paired samples
      for (int j = 0; j < 4; j++) begin
        za[j] = prev_za[j];
        zb[j] = prev_zb[j];
        ovr_a[j] = prev_ovr_a[j];
        ovr_b[j] = prev_ovr_b[j];
        code_a[j] = prev_code_a[j];
        code_b[j] = prev_code_b[j];
        za[4+j] = longint'($signed(in_za[20*j +: 20]));
        zb[4+j] = longint'($signed(in_zb[20*j +: 20]));
        ovr_a[4+j] = in_ovr_a[j];
        ovr_b[4+j] = in_ovr_b[j];
        code_a[4+j] = int'(in_code_a[10*j +: 10]);
        code_b[4+j] = int'(in_code_b[10*j +: 10]);
      end
      al = int'($signed(align));
      delay_a = al < 0 ? (al == -4 ? 3 : -al) : 0;
      delay_b = al > 0 ? al : 0;

      high_total = 0;
      low_total = 0;
      for (int j = 0; j < 4; j++) begin
        int ia;
        int ib;
        ia = 4 + j - delay_a;
        ib = 4 + j - delay_b;
        sb = floor_shift((zb[ib] - longint'($signed(offset_b))) * longint'(ratio), 11);
        if (ovr_a[ia])
          w = 64;
        else begin
          w = floor_shift(za[ia] - 16 * longint'(knee_lo), int'(knee_shift));
          if (w < 0)
            w = 0;
          if (w > 64)
            w = 64;
        end
        f = za[ia] + floor_shift((sb - za[ia]) * w, 6);
        out = floor_shift(f + 8, 4);
        if (in_valid && w > 0 && w < 64)
          n_blend++;
        if (out < 0) begin
          out = 0;
          n_clamp_low += in_valid;
        end
        if (out > 16383) begin
          out = 16383;
          n_clamp_high += in_valid;
        end
        word[16*j +: 16] = {w != 0, ovr_a[ia] && ovr_b[ib], 14'(out)};

        level = floor_shift(za[ia], 4);
        window = in_valid && !ovr_a[ia] && !ovr_b[ib] && code_a[ia] != 0 && code_a[ia] != 1023
                 && code_b[ib] != 0 && code_b[ib] != 1023 && level >= longint'(ovl_lo) && level < longint'(knee_lo);
        if (window) begin
          n_window++;
          n_zero += za[ia] == sb;
          if (level >= longint'(ovl_mid))
            high_total += za[ia] > sb ? 1 : za[ia] < sb ? -1 : 0;
          else
            low_total += za[ia] > sb ? 1 : za[ia] < sb ? -1 : 0;
        end
      end
      expected_data.push_back(word);
      expected_valid.push_back(in_valid);
      high_sum.push_back(high_total);
      low_sum.push_back(low_total);

      // accumulators at this edge, then the step registered from the word two cycles back
      if (host_ratio_we)
        ratio_acc = longint'(host_ratio) << 16;
      else begin
        ratio_acc += ratio_step;
        if (ratio_acc > 64'sh0_ffff_ffff)
          ratio_acc = 64'sh0_ffff_ffff;
        if (ratio_acc < 0)
          ratio_acc = 0;
      end
      if (host_offset_we)
        offset_acc = longint'($signed(host_offset)) <<< 16;
      else begin
        offset_acc += offset_step;
        if (offset_acc > 64'sh7ff_ffff)
          offset_acc = 64'sh7ff_ffff;
        if (offset_acc < -64'sh800_0000)
          offset_acc = -64'sh800_0000;
      end
      ratio_step = gain_en ? high_sum.pop_front() << gain_shift : 0;
      offset_step = offset_en ? -(low_sum.pop_front() << offset_shift) : 0;
      if (!gain_en)
        void'(high_sum.pop_front());
      if (!offset_en)
        void'(low_sum.pop_front());

      for (int j = 0; j < 4; j++) begin
        prev_za[j] = za[4+j];
        prev_zb[j] = zb[4+j];
        prev_ovr_a[j] = ovr_a[4+j];
        prev_ovr_b[j] = ovr_b[4+j];
        prev_code_a[j] = code_a[4+j];
        prev_code_b[j] = code_b[4+j];
      end

      @(negedge clk);
      if (ratio !== 16'(ratio_acc >> 16) || offset_b !== 12'(offset_acc >>> 16)) begin
        errors++;
        if (errors < 10)
          $display("ERROR cycle %0d: ratio %h offset %h expected %h %h", c, ratio, offset_b, 16'(ratio_acc >> 16),
                   12'(offset_acc >>> 16));
      end
      if (expected_data.size() == 5) begin
        logic v;
        v = expected_valid.pop_front();
        word = expected_data.pop_front();
        if (v)
          last_data = word;
        checked += v;
        if (hist_valid !== v || (v && hist_data !== last_data)) begin
          errors++;
          if (errors < 10)
            $display("ERROR cycle %0d: hist %b %h expected %b %h", c, hist_valid, hist_data, v, last_data);
        end
      end
    end

    $display("coverage: window pairs %0d (zero error %0d), blended %0d, clamped high %0d, low %0d", n_window, n_zero,
             n_blend, n_clamp_high, n_clamp_low);
    if (n_window == 0 || n_zero == 0 || n_blend == 0 || n_clamp_high == 0 || n_clamp_low == 0)
      errors++;
    if (errors == 0 && checked > WORDS / 2)
      $display("PASS fusion (%0d words)", checked);
    else
      $display("FAIL fusion: %0d errors, %0d words", errors, checked);
    $finish;
  end

endmodule
