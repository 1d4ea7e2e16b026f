`timescale 1ps/1ps
module stream_align_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [3:0] write_count_a = '0;
  logic [3:0] write_count_b = '0;
  logic       adc_reset_a = 1'b0;
  logic       adc_reset_b = 1'b0;
  logic       next_frame_a;
  logic       next_frame_b;
  logic [2:0] read_index;
  logic       word_valid;
  logic       paired;
  logic       running;
  logic       stream_error;
  logic       fifo_error;

  logic       stream_a = 1'b0;
  logic       stream_b = 1'b0;
  logic       frame_flip = 1'b0;
  int         errors = 0;

  stream_align u_dut (
    .clk, .rst, .write_count_a, .write_count_b, .adc_reset_a, .adc_reset_b,
    .next_frame_a, .next_frame_b, .read_index, .word_valid, .paired, .running,
    .stream_error, .fifo_error
  );

  always #444 clk = ~clk;

  // WRITE SIDES
  // Word w is a frame word when w is even, so the frame of an entry follows its index.
  always @(posedge clk) begin
    if (adc_reset_a)
      write_count_a <= '0;
    else if (stream_a)
      write_count_a <= write_count_a + 4'd1;
    if (adc_reset_b)
      write_count_b <= '0;
    else if (stream_b)
      write_count_b <= write_count_b + 4'd1;
  end

  assign next_frame_a = !read_index[0] ^ frame_flip;
  assign next_frame_b = !read_index[0];

  task automatic expect_state(input string name, input logic exp_paired, input logic exp_running,
                              input logic exp_stream, input logic exp_fifo);
    if (paired !== exp_paired || running !== exp_running || stream_error !== exp_stream
        || fifo_error !== exp_fifo) begin
      $display("ERROR %s: paired %b running %b stream_error %b fifo_error %b", name,
               paired, running, stream_error, fifo_error);
      errors++;
    end else begin
      $display("%s: paired %b running %b stream_error %b fifo_error %b", name,
               paired, running, stream_error, fifo_error);
    end
  endtask

  task automatic joint_reset();
    stream_a = 1'b0;
    stream_b = 1'b0;
    @(posedge clk);
    adc_reset_a <= 1'b1;
    adc_reset_b <= 1'b1;
    repeat (4) @(posedge clk);
    adc_reset_a <= 1'b0;
    adc_reset_b <= 1'b0;
    repeat (2) @(posedge clk);
    stream_a = 1'b1;
    stream_b = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // joint reset pairs and starts
    joint_reset();
    repeat (12) @(posedge clk);
    expect_state("joint reset", 1, 1, 0, 0);
    if (!word_valid) begin
      $display("ERROR no valid words after the start");
      errors++;
    end

    // lone reset of A unpairs and does not restart
    @(posedge clk);
    adc_reset_a <= 1'b1;
    repeat (4) @(posedge clk);
    adc_reset_a <= 1'b0;
    repeat (20) @(posedge clk);
    expect_state("lone reset A", 0, 0, 0, 0);

    // core reset leaves the flag clear
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);
    expect_state("core reset after lone reset", 0, 0, 0, 0);

    // overlapping resets count as joint
    stream_a = 1'b0;
    stream_b = 1'b0;
    @(posedge clk);
    adc_reset_a <= 1'b1;
    repeat (2) @(posedge clk);
    adc_reset_b <= 1'b1;
    repeat (2) @(posedge clk);
    adc_reset_a <= 1'b0;
    adc_reset_b <= 1'b0;
    repeat (2) @(posedge clk);
    stream_a = 1'b1;
    stream_b = 1'b1;
    repeat (12) @(posedge clk);
    expect_state("overlapping resets", 1, 1, 0, 0);

    // core reset keeps the pairing and restarts reading
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    expect_state("during core reset", 1, 0, 0, 0);
    rst <= 1'b0;
    repeat (12) @(posedge clk);
    expect_state("after core reset", 1, 1, 0, 0);

    // lone reset of B during a core reset
    rst <= 1'b1;
    @(posedge clk);
    adc_reset_b <= 1'b1;
    repeat (3) @(posedge clk);
    adc_reset_b <= 1'b0;
    rst <= 1'b0;
    repeat (20) @(posedge clk);
    expect_state("lone reset B in core reset", 0, 0, 0, 0);

    // frame error stops reading until the core reset
    joint_reset();
    repeat (12) @(posedge clk);
    expect_state("second joint reset", 1, 1, 0, 0);
    frame_flip = 1'b1;
    repeat (3) @(posedge clk);
    frame_flip = 1'b0;
    repeat (10) @(posedge clk);
    expect_state("frame error", 1, 0, 1, 0);
    if (word_valid) begin
      $display("ERROR valid words after a stream error");
      errors++;
    end
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (12) @(posedge clk);
    expect_state("core reset clears the stream error", 1, 1, 0, 0);

    // a stalled converter underflows and unpairs
    stream_b = 1'b0;
    repeat (10) @(posedge clk);
    expect_state("underflow", 0, 0, 0, 1);
    stream_b = 1'b1;

    // a converter running ahead overflows
    joint_reset();
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (12) @(posedge clk);
    expect_state("restart", 1, 1, 0, 0);
    @(posedge clk);
    write_count_a <= write_count_a + 4'd4;
    repeat (3) @(posedge clk);
    expect_state("overflow", 0, 0, 0, 1);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
