`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = 16;
  localparam integer EXTRA = 32;
  localparam integer MAX_CYCLES = 4096;

  reg core_clk = 0, adc_a_clk = 0, adc_b_clk = 0, cfg_clk = 0;
  reg scan_en = 1;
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
    .cfg_rdata(cfg_rdata), .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in),
    .scan_out(scan_out));

  // FLOP PROBES
  `include "probes.vh"

  // CHAIN PLAN
  integer length [0:CHAINS-1];
  integer polarity [0:CHAINS-1];
  integer first [0:CHAINS-1];
  reg [31:0] chain_word [0:CHAINS-1];
  reg [1:0] flop_word [0:FLOPS-1];
  reg [1023:0] chain_file, flop_file;
  integer longest, total, seed;

  // RESULTS
  reg [15:0] sent [0:MAX_CYCLES-1];
  reg [FLOPS-1:0] expected_state;
  integer bits [0:CHAINS-1];
  integer bits_wrong [0:CHAINS-1];
  integer load_wrong [0:CHAINS-1];
  integer capture_wrong [0:CHAINS-1];
  integer gated [0:CHAINS-1];
  integer unknown_captures, passed, chain, cycle, position, flop, pulses;
  reg expected, bit_in;

  task automatic pulse;
    begin
      pulses = pulses + 1;
      #2.5 {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b1111;
      #5   {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b0000;
      #2.5;
    end
  endtask

  task automatic compare_out(input integer chain_index, input reg value);
    begin
      bits[chain_index] = bits[chain_index] + 1;
      if (scan_out[chain_index] !== value)
        bits_wrong[chain_index] = bits_wrong[chain_index] + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("flops=%s", flop_file)) begin
      $display("FAIL no chain plan given (+chains=FILE +flops=FILE)");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_word[chain] = 0;
    $readmemh(chain_file, chain_word);
    $readmemh(flop_file, flop_word);

    longest = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_word[chain] >> 1;
      polarity[chain] = chain_word[chain] & 1;
      first[chain] = total;
      total = total + length[chain];
      if (length[chain] < 1) begin
        $display("FAIL chain %0d: no length in %0s", chain, chain_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      bits[chain] = 0;
      bits_wrong[chain] = 0;
      load_wrong[chain] = 0;
      capture_wrong[chain] = 0;
      gated[chain] = 0;
    end
    if (total != FLOPS || 2 * longest + EXTRA >= MAX_CYCLES) begin
      $display("FAIL plan of %0d flops for %0d probes, longest chain %0d", total, FLOPS, longest);
      $finish;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    unknown_captures = 0;
    pulses = 0;

    // LOAD
    // The bits are chosen so that every chain holds 0, 1, 0, 1 from scan_in onwards at the
    // flop outputs, so two neighbours that trade places always show. Chains shorter than the
    // longest first take random bits, which they shift out while the load goes on.
    #5;
    for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
      scan_in = $random(seed);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain])
          compare_out(chain, sent[cycle - length[chain]][chain] ^ polarity[chain]);
        position = longest - 1 - cycle;
        if (position < length[chain])
          scan_in[chain] = position[0] ^ flop_word[first[chain] + position][0];
      end
      sent[cycle] = scan_in;
      pulse;
    end

    sample_out;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (position = 0; position < length[chain]; position = position + 1) begin
        flop = first[chain] + position;
        expected_state[flop] = position[0];
        if (probe_out[flop] !== position[0]) begin
          if (load_wrong[chain] == 0)
            $display("chain %0d: flop %0d loaded %b, %b expected", chain, position,
                     probe_out[flop], position[0]);
          load_wrong[chain] = load_wrong[chain] + 1;
        end
      end

    // CAPTURE
    // A flop behind a clock gate whose enable is low keeps its loaded value.
    scan_en = 0;
    #2.5 sample_d;
    {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b1111;
    #2.5 sample_clk;
    #2.5 {core_clk, adc_a_clk, adc_b_clk, cfg_clk} = 4'b0000;
    pulses = pulses + 1;
    sample_out;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (position = 0; position < length[chain]; position = position + 1) begin
        flop = first[chain] + position;
        if (probe_clk[flop] === 1'b1)
          expected_state[flop] = probe_d[flop] ^ flop_word[flop][1];
        else
          gated[chain] = gated[chain] + 1;
        if (expected_state[flop] !== 1'b0 && expected_state[flop] !== 1'b1)
          unknown_captures = unknown_captures + 1;
        if (probe_out[flop] !== expected_state[flop])
          capture_wrong[chain] = capture_wrong[chain] + 1;
      end
    #2.5 scan_en = 1;

    // UNLOAD
    // The captured bits come out first, then each chain sees its length plus EXTRA new bits.
    for (cycle = 0; cycle <= longest + EXTRA; cycle = cycle + 1) begin
      scan_in = $random(seed);
      sent[cycle] = scan_in;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < length[chain]) begin
          flop = first[chain] + length[chain] - 1 - cycle;
          expected = expected_state[flop] ^ polarity[chain] ^ flop_word[flop][0];
        end else begin
          expected = sent[cycle - length[chain]][chain] ^ polarity[chain];
        end
        compare_out(chain, expected);
      end
      pulse;
    end

    // REPORT
    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (bits_wrong[chain] == 0 && load_wrong[chain] == 0 && capture_wrong[chain] == 0) begin
        passed = passed + 1;
        $display("PASS chain %0d: %0d flops, %0s, %0d bits out, loaded, captured with %0d gated",
                 chain, length[chain], polarity[chain] ? "inverting" : "non-inverting",
                 bits[chain], gated[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits out wrong, %0d flops loaded wrong, %0d captured wrong",
                 chain, length[chain], bits_wrong[chain], bits[chain], load_wrong[chain],
                 capture_wrong[chain]);
      end
    end
    $display("SUMMARY %0d of %0d chains pass, %0d cycles, %0d of %0d captures unknown",
             passed, CHAINS, pulses, unknown_captures, FLOPS);
    $finish;
  end
endmodule
