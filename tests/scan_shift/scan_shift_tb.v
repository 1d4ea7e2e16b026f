`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = 16;
  localparam integer EXTRA = 32;
  localparam integer MAX_CYCLES = 8192;

  reg core_clk = 0, adc_a_clk = 0, adc_b_clk = 0, cfg_clk = 0;
  reg [15:0] scan_in = 0;
  wire hist_valid, cfg_ack;
  wire [63:0] hist_data;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  sogamoso_dfe dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .adc_a_clk(adc_a_clk), .adc_b_clk(adc_b_clk),
    .adc_a_rst_n(1'b1), .adc_b_rst_n(1'b1), .adc_a_valid(1'b0), .adc_b_valid(1'b0),
    .adc_a_frame(1'b0), .adc_b_frame(1'b0), .adc_a_data(44'd0), .adc_b_data(44'd0),
    .hist_valid(hist_valid), .hist_data(hist_data), .cfg_clk(cfg_clk), .cfg_rst_n(1'b1),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(16'd0), .cfg_wdata(32'd0), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in),
    .scan_out(scan_out));

  // CHAIN LENGTHS
  integer length [0:CHAINS-1];
  integer longest, total;
  reg [1023:0] length_file;

  // RESULTS
  reg [15:0] sent [0:MAX_CYCLES-1];
  integer same [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer compared, passed, chain, cycle, seed;
  reg expected;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL no chain lengths given (+lengths=FILE)");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = -1;
    $readmemh(length_file, length);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("FAIL chain %0d: no length in %0s", chain, length_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      same[chain] = 0;
      inverted[chain] = 0;
      unknown[chain] = 0;
    end

    // Every chain sees at least its length plus EXTRA bits after its first bit comes out.
    total = 2 * longest + EXTRA;
    if (total >= MAX_CYCLES) begin
      $display("FAIL chains too long for the bench: %0d cycles needed", total);
      $finish;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;

    // SHIFT
    // Each pass samples scan_out after `cycle` rising edges, then sets the next scan_in bits
    // halfway through the low phase.
    #5;
    for (cycle = 0; cycle <= total; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain];
          if (scan_out[chain] === expected)
            same[chain] = same[chain] + 1;
          else if (scan_out[chain] === !expected)
            inverted[chain] = inverted[chain] + 1;
          else
            unknown[chain] = unknown[chain] + 1;
        end
      end
      scan_in = $random(seed);
      sent[cycle] = scan_in;
      #2.5 {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b1111;
      #5   {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b0000;
      #2.5;
    end

    // REPORT
    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared = total + 1 - length[chain];
      if (unknown[chain] == 0 && (same[chain] == compared || inverted[chain] == compared)) begin
        passed = passed + 1;
        $display("PASS chain %0d: %0d flops, %0d bits back %0s", chain, length[chain], compared,
                 same[chain] == compared ? "equal" : "inverted");
      end else begin
        $display("FAIL chain %0d: %0d flops, of %0d bits %0d equal, %0d inverted, %0d X or Z",
                 chain, length[chain], compared, same[chain], inverted[chain], unknown[chain]);
      end
    end
    $display("SUMMARY %0d of %0d chains shift, %0d cycles", passed, CHAINS, total);
    $finish;
  end
endmodule
