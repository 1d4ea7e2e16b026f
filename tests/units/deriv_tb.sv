`timescale 1ns / 1ps
module deriv_tb #(
  parameter int DIFF_TAPS = 7
);

  localparam int HALF    = (DIFF_TAPS - 1) / 2;
  localparam int SUM_C   = DIFF_TAPS == 5 ? 9 : DIFF_TAPS == 7 ? 55 : DIFF_TAPS == 9 ? 875 : 2877;
  localparam int D_W     = 18 + $clog2(SUM_C);
  localparam int LATENCY = (3 + HALF) / 4 + 1;
  localparam int SIDE_W  = 48;
  localparam int WORDS   = 6000;

  logic                clk = 1'b0;
  logic                rst;
  logic                in_valid;
  logic [4*17-1:0]     in_y;
  logic [SIDE_W-1:0]   in_side;
  logic                out_valid;
  logic [4*17-1:0]     out_y;
  logic [4*D_W-1:0]    out_d;
  logic [SIDE_W-1:0]   out_side;

  always #5 clk = ~clk;

  deriv #(.DIFF_TAPS(DIFF_TAPS), .SIDE_W(SIDE_W)) dut (.*);

  function automatic int tap(input int i);
    case (DIFF_TAPS)
      5: return i == 1 ? 8 : -1;
      7: return i == 1 ? 45 : i == 2 ? -9 : 1;
      9: return i == 1 ? 672 : i == 2 ? -168 : i == 3 ? 32 : -3;
      default: return i == 1 ? 2100 : i == 2 ? -600 : i == 3 ? 150 : i == 4 ? -25 : 2;
    endcase
  endfunction

  // sample stream, 16 zero samples ahead of the first word
  localparam int LEAD = 16;
  longint stream [LEAD + 4 * (WORDS + 8)];
  logic              valid_of [WORDS + 8];
  logic [SIDE_W-1:0] side_of [WORDS + 8];

  function automatic longint sample(input int n);
    return stream[LEAD + n];
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    int kind;
    logic [16:0] y;
    longint d;
    int w;

    foreach (stream[i])
      stream[i] = 0;
    rst = 1;
    in_valid = 0;
    in_y = '0;
    in_side = '0;
    repeat (4) @(negedge clk);
    rst = 0;

    kind = 0;
    for (int c = 0; c < WORDS + LATENCY; c++) begin
      if (c % 500 == 0)
        kind = $urandom_range(0, 3);
      if (c < WORDS) begin
        in_valid = $urandom_range(0, 9) != 0;
        for (int j = 0; j < 4; j++) begin
          case (kind)
            0: y = 17'($urandom);
            1: y = 17'(16 * (4 * c + j) % 16384);
            2: y = $urandom_range(0, 1) != 0 ? 17'h0ffff : 17'h10000;
            default: y = 17'($signed(17'($urandom)) >>> 6);
          endcase
          if (!in_valid)
            y = '0;
          in_y[17*j +: 17] = y;
          stream[LEAD + 4 * c + j] = longint'($signed(y));
        end
        in_side = SIDE_W'({$urandom, $urandom});
        valid_of[c] = in_valid;
        side_of[c] = in_side;
      end else begin
        in_valid = 0;
        in_y = '0;
        in_side = '0;
      end

      @(negedge clk);
      w = c + 1 - LATENCY;
      if (w >= 0 && w < WORDS - 2) begin
        checked++;
        if (out_valid !== valid_of[w] || out_side !== side_of[w]) begin
          errors++;
          $display("ERROR word %0d: valid or side not aligned", w);
        end
        for (int j = 0; j < 4; j++) begin
          d = 0;
          for (int i = 1; i <= HALF; i++)
            d += tap(i) * (sample(4 * w + j + i) - sample(4 * w + j - i));
          if (out_d[D_W*j +: D_W] !== D_W'(d) || longint'($signed(out_y[17*j +: 17])) != sample(4 * w + j)) begin
            errors++;
            if (errors < 10)
              $display("ERROR word %0d lane %0d: d %h expected %h", w, j, out_d[D_W*j +: D_W], D_W'(d));
          end
        end
      end
    end

    if (errors == 0 && checked > WORDS - 10)
      $display("PASS deriv DIFF_TAPS=%0d (%0d words)", DIFF_TAPS, checked);
    else
      $display("FAIL deriv DIFF_TAPS=%0d: %0d errors in %0d words", DIFF_TAPS, errors, checked);
    $finish;
  end

endmodule
