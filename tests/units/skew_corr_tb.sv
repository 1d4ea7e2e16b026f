`timescale 1ns / 1ps
module skew_corr_tb #(
  parameter int DIFF_TAPS = 7
);

  localparam int SUM_C      = DIFF_TAPS == 5 ? 9 : DIFF_TAPS == 7 ? 55 : DIFF_TAPS == 9 ? 875 : 2877;
  localparam int D_W        = 18 + $clog2(SUM_C);
  localparam int SKEW_SHIFT = DIFF_TAPS == 5 ? 17 : DIFF_TAPS == 7 ? 19 : DIFF_TAPS == 9 ? 23 : 24;
  localparam int SIDE_W     = 12;
  localparam int VECTORS    = 20000;

  logic              clk = 1'b0;
  logic              rst;
  logic              in_valid;
  logic [16:0]       in_y;
  logic [D_W-1:0]    in_d;
  logic [11:0]       in_k;
  logic [SIDE_W-1:0] in_side;
  logic              out_valid;
  logic [19:0]       out_z;
  logic [1:0]        out_d_sign;
  logic [SIDE_W-1:0] out_side;

  always #5 clk = ~clk;

  skew_corr #(.DIFF_TAPS(DIFF_TAPS), .SIDE_W(SIDE_W)) dut (.*);

  typedef struct {
    logic              valid;
    logic [19:0]       z;
    logic [1:0]        d_sign;
    logic [SIDE_W-1:0] side;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      checked = 0;

  function automatic logic [D_W-1:0] random_d(input int kind);
    longint value;
    value = longint'({$urandom, $urandom});
    case (kind)
      0: return D_W'(value);
      1: return D_W'(value >>> (64 - 8));
      2: return {1'b0, {(D_W - 1){1'b1}}};
      3: return {1'b1, {(D_W - 1){1'b0}}};
      default: return '0;
    endcase
  endfunction

  initial begin
    longint y;
    longint d;
    longint k;
    longint z;
    expect_t item;

    rst = 1;
    in_valid = 0;
    in_y = '0;
    in_d = '0;
    in_k = '0;
    in_side = '0;
    repeat (3) @(negedge clk);
    rst = 0;

    for (int i = 0; i < VECTORS + 2; i++) begin
      in_valid = 1'($urandom);
      in_y = 17'($urandom);
      in_d = random_d($urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 4));
      case ($urandom_range(0, 7))
        0: in_k = 12'h7ff;
        1: in_k = 12'h800;
        default: in_k = 12'($urandom);
      endcase
      in_side = SIDE_W'($urandom);

      y = longint'($signed(in_y));
      d = longint'($signed(in_d));
      k = longint'($signed(in_k));
      z = y - ((k * d) >>> SKEW_SHIFT);
      item.valid = in_valid;
      item.z = 20'(z);
      item.d_sign = {d < 0, d != 0};
      item.side = in_side;
      expected.push_back(item);

      @(negedge clk);
      if (expected.size() >= 2) begin
        item = expected.pop_front();
        checked++;
        if (out_valid !== item.valid || out_z !== item.z || out_d_sign !== item.d_sign || out_side !== item.side) begin
          errors++;
          if (errors < 10)
            $display("ERROR vector %0d: z %h sign %b expected %h %b", checked, out_z, out_d_sign, item.z, item.d_sign);
        end
      end
    end

    if (errors == 0 && checked >= VECTORS)
      $display("PASS skew_corr DIFF_TAPS=%0d (%0d vectors)", DIFF_TAPS, checked);
    else
      $display("FAIL skew_corr DIFF_TAPS=%0d: %0d errors in %0d vectors", DIFF_TAPS, errors, checked);
    $finish;
  end

endmodule
