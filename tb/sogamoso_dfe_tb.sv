`timescale 1ns/1ps

module sogamoso_dfe_tb;

  localparam int     DEPTH = 65536;            // recorded converter words per converter
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam real    LATENCY_LIMIT = 20.0;     // core cycles
  localparam int     ACK_LIMIT = 40;           // cfg_clk cycles outside resets, nominal core_clk
  localparam real    NOMINAL_CORE_PERIOD = 0.888;

  localparam logic [15:0] ID_ADDR          = 16'h0000;
  localparam logic [15:0] CTRL_ADDR        = 16'h0001;
  localparam logic [15:0] STATUS_ADDR      = 16'h0002;
  localparam logic [15:0] ALIGN_ADDR       = 16'h0003;
  localparam logic [15:0] KNEE_ADDR        = 16'h0004;
  localparam logic [15:0] KNEE_HI_ADDR     = 16'h0005;
  localparam logic [15:0] GAIN_RATIO_ADDR  = 16'h0006;
  localparam logic [15:0] OFFSET_B_ADDR    = 16'h0007;
  localparam logic [15:0] OVERLAP_ADDR     = 16'h0008;
  localparam logic [15:0] LMS_CFG_ADDR     = 16'h0009;
  localparam logic [15:0] LMS_TIMEOUT_ADDR = 16'h000A;
  localparam logic [15:0] GAIN_CFG_ADDR    = 16'h000B;
  localparam logic [15:0] LMS_STATUS_ADDR  = 16'h000C;
  localparam logic [15:0] COMMAND_ADDR     = 16'h000D;
  localparam logic [15:0] WINDOWS_ADDR     = 16'h000E;
  localparam logic [15:0] SKEW_ADDR        = 16'h0010;
  localparam logic [15:0] TABLE_ADDR       = 16'h1000;
  localparam logic [15:0] SNAP_ADDR        = 16'h2000;

  localparam logic [31:0] TABLE_EN  = 32'h01;
  localparam logic [31:0] SKEW_EN   = 32'h02;
  localparam logic [31:0] GAIN_EN   = 32'h04;
  localparam logic [31:0] OFFSET_EN = 32'h08;
  localparam logic [31:0] SNAP_EN   = 32'h10;

  localparam int PAIRED      = 0;
  localparam int RUNNING     = 1;
  localparam int STREAM_ERR  = 2;
  localparam int FIFO_ERR    = 3;
  localparam int INIT_BUSY   = 4;
  localparam int SNAP_READY  = 5;
  localparam int SNAP_BUFFER = 6;
  localparam int SNAP_WAIT   = 7;

  localparam int SCENE_PULSES = 0;
  localparam int SCENE_LEVEL  = 1;
  localparam int SCENE_RAMP   = 2;

  localparam int SB_OFF   = 0;
  localparam int SB_EXACT = 1;
  localparam int SB_FLAGS = 2;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_a_clk = 1'b0;
  logic        adc_a_rst_n = 1'b0;
  logic        adc_a_valid = 1'b0;
  logic        adc_a_frame = 1'b0;
  logic [43:0] adc_a_data = '0;
  logic        adc_b_clk = 1'b0;
  logic        adc_b_rst_n = 1'b0;
  logic        adc_b_valid = 1'b0;
  logic        adc_b_frame = 1'b0;
  logic [43:0] adc_b_data = '0;
  logic        hist_valid;
  logic [63:0] hist_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sogamoso_dfe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_a_valid (adc_a_valid),
    .adc_a_frame (adc_a_frame),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .adc_b_valid (adc_b_valid),
    .adc_b_frame (adc_b_frame),
    .adc_b_data  (adc_b_data),
    .hist_valid  (hist_valid),
    .hist_data   (hist_data),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    checks = 0;
  real   core_period = 0.888;
  real   cfg_period = 8.0;
  real   watchdog_ns = 200000.0;
  int    ack_limit = ACK_LIMIT;

  int     diff_taps = 7;
  int     half_taps = 3;
  longint coef [1:5];
  int     skew_shift = 19;
  int     diff_gain = 60;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  int errors_seen = 0;

  // A step is reported as checked only if no error came since the previous step.
  function automatic void pass(input string message);
    checks++;
    if (errors == errors_seen)
      $display("CHECK %0.3f ns [%s] %s", $realtime, test_name, message);
    else
      $display("FAILED %0.3f ns [%s] %s", $realtime, test_name, message);
    errors_seen = errors;
  endfunction

  function automatic void set_taps(input int taps);
    diff_taps = taps;
    half_taps = (taps - 1) / 2;
    for (int i = 1; i <= 5; i++)
      coef[i] = 0;
    case (taps)
      5: begin
        coef[1] = 8; coef[2] = -1;
        diff_gain = 12; skew_shift = 17;
      end
      9: begin
        coef[1] = 672; coef[2] = -168; coef[3] = 32; coef[4] = -3;
        diff_gain = 840; skew_shift = 23;
      end
      11: begin
        coef[1] = 2100; coef[2] = -600; coef[3] = 150; coef[4] = -25; coef[5] = 2;
        diff_gain = 2520; skew_shift = 24;
      end
      default: begin
        coef[1] = 45; coef[2] = -9; coef[3] = 1;
        diff_gain = 60; skew_shift = 19;
      end
    endcase
  endfunction

  // Timeouts are written for the nominal core clock and stretch with a slower one.
  function automatic real core_time(input real nominal_ns);
    if (core_period > NOMINAL_CORE_PERIOD)
      return nominal_ns * core_period / NOMINAL_CORE_PERIOD;
    return nominal_ns;
  endfunction

  // CLOCKS
  real adc_first_edge [2] = '{0.5, 0.9};
  real adc_stretch [2] = '{0.0, 0.0};

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // A stretch lengthens one low phase, which moves the converter clock phase while it is in reset.
  task automatic adc_clock_loop(input int x);
    #(adc_first_edge[x]);
    forever begin
      if (x == 0) adc_a_clk = 1'b1;
      else adc_b_clk = 1'b1;
      #(core_period / 2.0);
      if (x == 0) adc_a_clk = 1'b0;
      else adc_b_clk = 1'b0;
      #(core_period / 2.0 + adc_stretch[x]);
      adc_stretch[x] = 0.0;
    end
  endtask

  task automatic cfg_clock_loop();
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  endtask

  // SCENE
  int  scene = SCENE_PULSES;
  real level [2] = '{100.0, 6.0};
  real noise_amp [2] = '{0.6, 0.6};
  real base_level = 30.0;
  real pulse_amp_max = 4000.0;
  real pulse_spacing = 32.0;
  real pulse_width = 2.5;
  real ramp_low = 60.0;
  real ramp_slope = 10.43;              // codes per sample
  real ramp_samples = 85.0;
  real mis_gain [2][8];
  real mis_offset [2][8];
  real mis_skew [2][8];
  bit  low_flag [2] = '{1'b1, 1'b1};
  bit  markers_on = 1'b1;
  bit  uniform_amp = 1'b0;             // pulse heights uniform instead of the fourth power
  int  marker_align = 0;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic real hash_uniform(input longint n, input int salt, input int unsigned key);
    int unsigned h;
    h = mix(n[31:0] ^ mix(salt * 32'h9e3779b9 + key) ^ mix(n[63:32] + 32'h51ed27));
    return real'(longint'(h)) / 4294967296.0;
  endfunction

  function automatic real uniform(input longint n, input int salt);
    return hash_uniform(n, salt, seed);
  endfunction

  function automatic void ideal_converters();
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++) begin
        mis_gain[x][s] = 1.0;
        mis_offset[x][s] = 0.0;
        mis_skew[x][s] = 0.0;
      end
  endfunction

  function automatic void random_mismatch(input real offset_codes, input real gain_error, input real skew_samples);
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++) begin
        mis_gain[x][s] = 1.0 + gain_error * (2.0 * uniform(8 * x + s, 901) - 1.0);
        mis_offset[x][s] = offset_codes * (2.0 * uniform(8 * x + s, 902) - 1.0);
        mis_skew[x][s] = skew_samples * (2.0 * uniform(8 * x + s, 903) - 1.0);
      end
  endfunction

  function automatic real analog(input int x, input real t);
    real    v;
    longint k0;
    real    center;
    real    u;
    real    arg;
    if (scene == SCENE_LEVEL)
      return level[x];
    if (scene == SCENE_RAMP)
      return ramp_low + ramp_slope * (t - ramp_samples * $floor(t / ramp_samples));
    v = base_level;
    k0 = longint'($floor(t / pulse_spacing));
    for (longint k = k0 - 2; k <= k0 + 2; k++) begin
      center = (real'(k) + 0.5 * uniform(k, 3)) * pulse_spacing;
      u = uniform(k, 5);
      if (!uniform_amp)
        u = u * u * u * u;
      arg = (t - center) / pulse_width;
      if (arg > -6.0 && arg < 6.0)
        v += pulse_amp_max * u * $exp(-0.5 * arg * arg);
    end
    if (x == 1)
      v = v / 16.0;
    return v;
  endfunction

  function automatic bit is_marker(input int x, input longint n);
    longint paired;
    paired = (x == 0) ? n : n + marker_align;
    return markers_on && (mix(paired[31:0] ^ (seed * 7919)) % 31 == 0);
  endfunction

  function automatic logic [10:0] sample_bits(input int x, input int sub, input longint n);
    real    v;
    longint code;
    bit     flag;
    v = analog(x, real'(n) + mis_skew[x][sub]) * mis_gain[x][sub] + mis_offset[x][sub];
    if (noise_amp[x] > 0.0)
      v += noise_amp[x] * (2.0 * uniform(n, 17 + x) - 1.0);
    code = longint'($floor(v + 0.5));
    flag = 1'b0;
    if (code > 1023) begin
      code = 1023;
      flag = 1'b1;
    end else if (code < 0) begin
      code = 0;
      flag = low_flag[x];
    end
    if (is_marker(x, n))
      flag = 1'b1;
    return {flag, code[9:0]};
  endfunction

  // CONVERTERS
  longint      conv_word [2] = '{0, 0};
  longint      conv_start [2] = '{NEVER, NEVER};
  bit          half_rate [2] = '{1'b0, 1'b0};   // valid on odd words only
  bit          frame_force_a [longint];
  bit          frame_force_b [longint];
  logic [43:0] rec_data [2][DEPTH];
  bit          rec_frame [2][DEPTH];
  bit          rec_valid [2][DEPTH];
  real         rec_time [2][DEPTH];

  function automatic int slot(input longint w);
    return int'(w & (DEPTH - 1));
  endfunction

  // Data is launched 80 to 400 ps after the edge, at a new delay for every word.
  task automatic converter_edge(input int x);
    longint      w;
    bit          frame;
    bit          valid;
    logic [43:0] data;
    real         launch_delay;
    conv_word[x] = conv_word[x] + 1;
    w = conv_word[x];
    valid = (w >= conv_start[x]) && !(half_rate[x] && w[0] == 1'b0);
    frame = (w[0] == 1'b0);
    if (x == 0 && frame_force_a.exists(w))
      frame = frame_force_a[w];
    if (x == 1 && frame_force_b.exists(w))
      frame = frame_force_b[w];
    for (int j = 0; j < 4; j++)
      data[11 * j +: 11] = sample_bits(x, frame ? j : j + 4, 4 * w + j);
    rec_data[x][slot(w)] = data;
    rec_frame[x][slot(w)] = frame;
    rec_valid[x][slot(w)] = valid;
    rec_time[x][slot(w)] = $realtime;
    launch_delay = 0.08 + 0.32 * uniform(w, 40 + x);
    #(launch_delay);
    if (x == 0) begin
      adc_a_valid = valid;
      adc_a_frame = frame;
      adc_a_data = data;
    end else begin
      adc_b_valid = valid;
      adc_b_frame = frame;
      adc_b_data = data;
    end
  endtask

  always @(posedge adc_a_clk) converter_edge(0);
  always @(posedge adc_b_clk) converter_edge(1);

  function automatic longint common_start();
    return ((conv_word[0] > conv_word[1]) ? conv_word[0] : conv_word[1]) + 8;
  endfunction

  // REGISTER AGENT STATE
  bit          agent_write;
  logic [15:0] agent_addr;
  logic [31:0] agent_data;
  logic [31:0] agent_rdata;
  bit          agent_hold;
  bit          agent_live = 1'b0;        // datapath write open on the port
  int          agent_posted = 0;
  int          agent_served = 0;

  // SHADOW SETTINGS
  // Index 0 holds the current settings, index 1 those before the last datapath write.
  logic [27:0] set_table [2][16][64];
  logic [11:0] set_skew [2][16];
  int          set_align [2];
  int          set_knee_lo [2];
  int          set_knee_shift [2];
  int          set_ratio [2];
  int          set_offset_b [2];
  real         window_start = -1.0;
  real         window_end = -1.0;

  function automatic logic [27:0] ideal_entry(input int e);
    return {12'h800, 16'(256 * e)};
  endfunction

  function automatic void copy_settings();
    for (int t = 0; t < 16; t++) begin
      for (int e = 0; e < 64; e++)
        set_table[1][t][e] = set_table[0][t][e];
      set_skew[1][t] = set_skew[0][t];
    end
    set_align[1] = set_align[0];
    set_knee_lo[1] = set_knee_lo[0];
    set_knee_shift[1] = set_knee_shift[0];
    set_ratio[1] = set_ratio[0];
    set_offset_b[1] = set_offset_b[0];
  endfunction

  function automatic void shadow_register_reset();
    for (int t = 0; t < 16; t++)
      set_skew[0][t] = '0;
    set_align[0] = 0;
    set_knee_lo[0] = 960;
    set_knee_shift[0] = 2;
    set_ratio[0] = 32'h8000;
    set_offset_b[0] = 0;
    marker_align = 0;

    // A write cut by a core reset is served again after it.
    if (agent_live)
      shadow_apply(agent_addr, agent_data);
    copy_settings();
  endfunction

  function automatic void shadow_tables_ideal();
    for (int t = 0; t < 16; t++)
      for (int e = 0; e < 64; e++)
        set_table[0][t][e] = ideal_entry(e);
    copy_settings();
  endfunction

  function automatic bit is_datapath(input logic [15:0] addr);
    return addr == ALIGN_ADDR || addr == KNEE_ADDR || addr == GAIN_RATIO_ADDR || addr == OFFSET_B_ADDR ||
           (addr >= SKEW_ADDR && addr < SKEW_ADDR + 16) || (addr >= TABLE_ADDR && addr < TABLE_ADDR + 1024);
  endfunction

  function automatic int align_value(input logic [2:0] field);
    int a;
    a = int'($signed(field));
    return (a < -3) ? -3 : a;
  endfunction

  function automatic void shadow_apply(input logic [15:0] addr, input logic [31:0] data);
    if (addr == ALIGN_ADDR) begin
      set_align[0] = align_value(data[2:0]);
      marker_align = set_align[0];
    end else if (addr == KNEE_ADDR) begin
      set_knee_lo[0] = int'(data[9:0]);
      set_knee_shift[0] = int'(data[18:16]);
    end else if (addr == GAIN_RATIO_ADDR)
      set_ratio[0] = int'(data[15:0]);
    else if (addr == OFFSET_B_ADDR)
      set_offset_b[0] = int'($signed(data[11:0]));
    else if (addr >= SKEW_ADDR && addr < SKEW_ADDR + 16)
      set_skew[0][addr - SKEW_ADDR] = data[11:0];
    else if (addr >= TABLE_ADDR && addr < TABLE_ADDR + 1024)
      set_table[0][(addr - TABLE_ADDR) / 64][(addr - TABLE_ADDR) % 64] = data[27:0];
  endfunction

  // REFERENCE MODEL
  bit model_missing;

  function automatic bit word_known(input int x, input longint w);
    return w <= conv_word[x] && w > conv_word[x] - DEPTH + 16;
  endfunction

  function automatic int model_sub(input int x, input longint n);
    int j;
    j = int'(n & 3);
    return rec_frame[x][slot(n >>> 2)] ? j : j + 4;
  endfunction

  function automatic bit model_flag(input int x, input longint n);
    int j;
    j = int'(n & 3);
    return rec_data[x][slot(n >>> 2)][11 * j + 10];
  endfunction

  function automatic logic [9:0] model_code(input int x, input longint n);
    int j;
    j = int'(n & 3);
    return rec_data[x][slot(n >>> 2)][11 * j +: 10];
  endfunction

  // Samples of words outside first..last were never read and enter as 0.
  function automatic longint model_y(input int k, input int x, input longint n, input longint first, input longint last);
    longint      w;
    logic [9:0]  code;
    logic [27:0] entry;
    w = n >>> 2;
    if (w < first || w > last)
      return 0;
    if (!word_known(x, w)) begin
      model_missing = 1'b1;
      return 0;
    end
    code = model_code(x, n);
    entry = set_table[k][8 * x + model_sub(x, n)][code[9:4]];
    return longint'($signed(entry[15:0])) + ((longint'(entry[27:16]) * longint'(code[3:0])) >>> 7);
  endfunction

  function automatic longint model_z(input int k, input int x, input longint n, input longint first, input longint last);
    longint y;
    longint d;
    longint coefficient;
    y = model_y(k, x, n, first, last);
    d = 0;
    for (int i = 1; i <= half_taps; i++)
      d += coef[i] * (model_y(k, x, n + i, first, last) - model_y(k, x, n - i, first, last));
    coefficient = longint'($signed(set_skew[k][8 * x + model_sub(x, n)]));
    return y - ((coefficient * d) >>> skew_shift);
  endfunction

  function automatic logic [15:0] model_field(input int k, input longint na, input longint nb, input longint first, input longint last);
    longint za;
    longint zb;
    longint sb;
    longint weight;
    longint f;
    longint o;
    bit     fa;
    bit     fb;
    za = model_z(k, 0, na, first, last);
    zb = model_z(k, 1, nb, first, last);
    fa = model_flag(0, na);
    fb = model_flag(1, nb);
    sb = ((zb - longint'(set_offset_b[k])) * longint'(set_ratio[k])) >>> 11;
    if (fa)
      weight = 64;
    else begin
      weight = (za - 16 * longint'(set_knee_lo[k])) >>> set_knee_shift[k];
      if (weight < 0) weight = 0;
      if (weight > 64) weight = 64;
    end
    f = za + (((sb - za) * weight) >>> 6);
    o = (f + 8) >>> 4;
    if (o < 0) o = 0;
    if (o > 16383) o = 16383;
    return {weight != 0, fa & fb, o[13:0]};
  endfunction

  // Output word r carries the samples of read word r of the undelayed stream.
  function automatic void pair_of(input int k, input longint r, input int i, output longint na, output longint nb);
    if (set_align[k] >= 0) begin
      na = 4 * r + i;
      nb = 4 * r + i - set_align[k];
    end else begin
      na = 4 * r + i + set_align[k];
      nb = 4 * r + i;
    end
  endfunction

  // SCOREBOARD
  int          sb_mode = SB_OFF;
  logic [63:0] obs_data [$];
  real         obs_time [$];
  bit          sb_aligned = 1'b0;
  bit          sb_failed = 1'b0;
  longint      sb_r = 0;
  longint      sb_first = 0;
  int          sb_fail_run = 0;
  longint      sb_words = 0;
  longint      sb_fields_masked = 0;
  int          sb_bursts = 0;
  int          sb_tails = 0;
  int          sb_short = 0;
  int          sb_mismatch_reports = 0;
  longint      sb_last_word = -1;       // read word index of the last output word of a burst
  longint      sb_last_read = -1;       // last read word that the tail of that burst depends on
  real         word_latency;
  real         worst_latency = 0.0;
  longint      latency_words = 0;

  bit          watch_on = 1'b0;
  int          watch_conv = 0;
  int          watch_sub = 0;
  longint      watch_changed = 0;
  longint      watch_wrong = 0;

  function automatic bit field_check(input int k, input longint r, input int i, input longint first, input longint last,
                                     input logic [15:0] seen, input bit flags_only, input real t_out,
                                     output real latency, output bit masked);
    longint      na;
    longint      nb;
    longint      delayed;
    logic [15:0] want;
    bit          fa;
    bit          fb;
    real         older;
    pair_of(k, r, i, na, nb);
    delayed = (set_align[k] >= 0) ? nb : na;
    latency = 0.0;
    masked = (delayed >>> 2) < first;
    if (masked)
      return 1'b1;
    if (!word_known(0, na >>> 2) || !word_known(1, nb >>> 2))
      return 1'b0;
    if (flags_only) begin
      fa = model_flag(0, na);
      fb = model_flag(1, nb);
      if (seen[14] != (fa & fb) || (fa && !seen[15]))
        return 1'b0;
    end else begin
      model_missing = 1'b0;
      want = model_field(k, na, nb, first, last);
      if (model_missing || want != seen)
        return 1'b0;
    end
    older = rec_time[0][slot(na >>> 2)];
    if (rec_time[1][slot(nb >>> 2)] < older)
      older = rec_time[1][slot(nb >>> 2)];
    // The block captures a word at the converter edge after the one that launched it.
    latency = (t_out - older - core_period) / core_period;
    return 1'b1;
  endfunction

  function automatic void report_field(input longint r, input int i, input longint first, input longint last, input logic [15:0] seen);
    longint na;
    longint nb;
    string  line;
    pair_of(0, r, i, na, nb);
    model_missing = 1'b0;
    line = $sformatf("hist_data word %0d field %0d: seen %04h expected %04h (A sample %0d sub-ADC %0d code %0d flag %0d, B sample %0d sub-ADC %0d code %0d flag %0d%s)",
                     r, i, seen, model_field(0, na, nb, first, last), na, model_sub(0, na), model_code(0, na), model_flag(0, na),
                     nb, model_sub(1, nb), model_code(1, nb), model_flag(1, nb), model_missing ? ", words not recorded" : "");
    fail(line);
  endfunction

  function automatic bit word_check(input longint r, input logic [63:0] seen, input real t_out, input longint first,
                                    input longint last, input bit report);
    bit     ok;
    bit     done;
    bit     masked;
    bit     flags_only;
    int     k_low;
    int     k_high;
    real    latency;
    longint na;
    longint nb;
    ok = 1'b1;
    word_latency = 0.0;
    flags_only = (sb_mode == SB_FLAGS);
    if (t_out < window_start) begin
      k_low = 1;
      k_high = 1;
    end else if (t_out <= window_end) begin
      k_low = 0;
      k_high = 1;
    end else begin
      k_low = 0;
      k_high = 0;
    end
    for (int i = 0; i < 4; i++) begin
      done = 1'b0;
      for (int k = k_low; k <= k_high && !done; k++)
        if (field_check(k, r, i, first, last, seen[16 * i +: 16], flags_only, t_out, latency, masked)) begin
          done = 1'b1;
          if (latency > word_latency)
            word_latency = latency;
          if (report && masked)
            sb_fields_masked++;
        end
      if (!done) begin
        ok = 1'b0;
        if (report && sb_mismatch_reports < 12) begin
          sb_mismatch_reports++;
          report_field(r, i, first, last, seen[16 * i +: 16]);
        end
      end else if (report && watch_on && !flags_only && t_out > window_end) begin
        pair_of(0, r, i, na, nb);
        if (model_field(0, na, nb, first, last) != model_field(1, na, nb, first, last)) begin
          watch_changed++;
          if (model_sub(watch_conv, watch_conv == 0 ? na : nb) != watch_sub)
            watch_wrong++;
        end
      end
    end
    return ok;
  endfunction

  function automatic void latency_assert(input longint r);
    if (word_latency > worst_latency)
      worst_latency = word_latency;
    latency_words++;
    if (word_latency > LATENCY_LIMIT + 1e-6)
      fail($sformatf("latency of output word %0d is %0.2f core cycles, above %0.0f", r, word_latency, LATENCY_LIMIT));
  endfunction

  function automatic void sb_clear();
    obs_data.delete();
    obs_time.delete();
    sb_aligned = 1'b0;
    sb_failed = 1'b0;
    sb_fail_run = 0;
  endfunction

  function automatic bit try_window(input longint r, input longint first, input int count);
    for (int j = 0; j < count; j++)
      if (!word_check(r + j, obs_data[j], obs_time[j], first, NEVER, 1'b0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void sb_try_align();
    longint top;
    longint first;
    int     markers;
    top = conv_word[0];
    for (longint r = top - 120; r <= top && !sb_aligned; r++) begin
      if (sb_mode == SB_EXACT) begin
        for (int h = 0; h < 5 && !sb_aligned; h++) begin
          first = (h == 0) ? -NEVER : r - 4 + h;
          if (try_window(r, first, 4)) begin
            sb_aligned = 1'b1;
            sb_r = r;
            sb_first = first;
          end
        end
      end else if (try_window(r, r, obs_data.size())) begin
        sb_aligned = 1'b1;
        sb_r = r;
        sb_first = r;
      end
    end
    if (sb_aligned && sb_mode == SB_FLAGS) begin
      markers = 0;
      foreach (obs_data[j])
        for (int i = 0; i < 4; i++)
          markers += obs_data[j][16 * i + 14];
      if (markers < 2)
        sb_aligned = 1'b0;
    end
  endfunction

  function automatic void sb_compare_head();
    if (word_check(sb_r, obs_data[0], obs_time[0], sb_first, NEVER, 1'b1)) begin
      latency_assert(sb_r);
      sb_words++;
      sb_fail_run = 0;
    end else begin
      sb_fail_run++;
      if (sb_fail_run >= 4) begin
        fail($sformatf("output stream lost from word %0d on, rest of this burst not compared", sb_r));
        sb_failed = 1'b1;
      end
    end
    void'(obs_data.pop_front());
    void'(obs_time.pop_front());
    sb_r++;
  endfunction

  function automatic void sb_service();
    int need;
    if (sb_mode == SB_OFF || sb_failed) begin
      obs_data.delete();
      obs_time.delete();
      return;
    end
    if (!sb_aligned) begin
      need = (sb_mode == SB_EXACT) ? 4 : 40;
      if (obs_data.size() < need || (sb_mode == SB_FLAGS && obs_data.size() % 20 != 0))
        return;
      sb_try_align();
      if (!sb_aligned) begin
        if (sb_mode == SB_FLAGS && obs_data.size() < 200)
          return;
        fail($sformatf("%s output of %0d words matches no read word index (pairing or datapath error)",
                       sb_mode == SB_EXACT ? "exact" : "flag", obs_data.size()));
        report_field(conv_word[0] - 20, 0, -NEVER, NEVER, obs_data[0][15:0]);
        sb_failed = 1'b1;
        obs_data.delete();
        obs_time.delete();
        return;
      end
      sb_bursts++;
    end
    while (obs_data.size() > 3 && !sb_failed)
      sb_compare_head();
  endfunction

  // The last read word is not known from outside, so the tail is tried with each plausible one.
  function automatic void sb_burst_end();
    longint last;
    bit     found;
    bit     all_ok;
    if (sb_mode != SB_OFF && !sb_failed) begin
      if (sb_aligned) begin
        found = 1'b0;
        for (int h = 0; h <= 3 && !found; h++) begin
          last = (h == 3) ? NEVER : sb_r + obs_data.size() - 1 + h;
          all_ok = 1'b1;
          for (int j = 0; j < obs_data.size(); j++)
            if (!word_check(sb_r + j, obs_data[j], obs_time[j], sb_first, last, 1'b0))
              all_ok = 1'b0;
          if (all_ok) begin
            found = 1'b1;
            sb_last_word = sb_r + obs_data.size() - 1;
            sb_last_read = last;
            for (int j = 0; j < obs_data.size(); j++) begin
              void'(word_check(sb_r + j, obs_data[j], obs_time[j], sb_first, last, 1'b0));
              latency_assert(sb_r + j);
              sb_words++;
            end
          end
        end
        if (!found)
          for (int j = 0; j < obs_data.size(); j++)
            void'(word_check(sb_r + j, obs_data[j], obs_time[j], sb_first, NEVER, 1'b1));
        if (!found)
          fail("last output words before hist_valid fell match no end of the read stream");
        sb_tails++;
      end else if (obs_data.size() > 0)
        sb_short++;
    end
    sb_clear();
  endfunction

  task automatic sb_start(input int mode);
    sb_clear();
    sb_mode = mode;
  endtask

  // OUTPUT MONITOR
  bit          monitor_on = 1'b0;
  bit          expect_running = 1'b0;
  bit          forbid_valid = 1'b0;
  bit          forbid_reported = 1'b0;
  bit          measure_on = 1'b0;
  longint      measure_words = 0;
  real         measure_start = 0.0;
  real         measure_stop = 0.0;
  logic [63:0] held_data;
  bit          last_valid = 1'b0;
  int          hold_exempt = 12;
  int          drops = 0;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (core_rst_n !== 1'b1)
        hold_exempt = 12;
      else if (hold_exempt > 0)
        hold_exempt--;
      if (hist_valid === 1'b1) begin
        if (forbid_valid && !forbid_reported) begin
          fail("hist_valid high while the streams must be off");
          forbid_reported = 1'b1;
        end
        if (measure_on)
          measure_words++;
        obs_data.push_back(hist_data);
        obs_time.push_back($realtime - core_period / 2.0);
        sb_service();
        held_data = hist_data;
        last_valid = 1'b1;
      end else begin
        if (hist_valid !== 1'b0 && hold_exempt == 0)
          fail("hist_valid unknown");
        if (last_valid) begin
          drops++;
          if (expect_running)
            fail("hist_valid dropped while the streams run");
          sb_burst_end();
        end
        last_valid = 1'b0;
        if (hold_exempt > 0)
          held_data = hist_data;
        else if (hist_data !== held_data) begin
          fail("hist_data changed while hist_valid is low");
          held_data = hist_data;
        end
      end
    end
  end

  // REGISTER PORT
  bit          request_open = 1'b0;
  bit          ack_seen = 1'b0;
  logic [31:0] ack_data;
  bit          last_ack = 1'b0;
  bit          rdata_check_on = 1'b0;
  int          ack_pulses = 0;
  int          accesses = 0;
  int          access_cycles_max = 0;
  int          access_cycles_last = 0;
  bit          ack_timeout = 1'b0;

  // Assertion of cfg_rst_n takes effect within 3 cfg_clk cycles, and a netlist's flops start at
  // any value, so the port is judged from the fourth edge after power-up.
  int          cfg_edges = 0;

  always @(posedge cfg_clk) begin
    #0.5;
    if (cfg_edges < 3) begin
      cfg_edges++;
    end else if (cfg_ack === 1'b1) begin
      ack_pulses++;
      if (!request_open)
        fail("cfg_ack with no request open");
      if (last_ack)
        fail("cfg_ack high for more than one cycle");
      if (cfg_we === 1'b1 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_ack for a write of %04h carries cfg_rdata %08h", cfg_addr, cfg_rdata));
      request_open = 1'b0;
      ack_seen = 1'b1;
      ack_data = cfg_rdata;
    end else if (rdata_check_on && cfg_rst_n === 1'b1 && cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %08h without cfg_ack", cfg_rdata));
    last_ack = (cfg_ack === 1'b1);
  end

  // Fields are driven 1 ns after the edge. With hold set, cfg_req stays high through the cycle after
  // cfg_ack, which is the latest drop the port allows.
  // A datapath write opens a window in which an output field may follow either the old or the new setting.
  task automatic cfg_agent();
    int cycles;
    bit live;
    forever begin
      wait (agent_posted != agent_served);
      live = agent_write && is_datapath(agent_addr);
      if (live) begin
        while ($realtime < window_end + 12.0 * core_period)
          @(negedge core_clk);
        copy_settings();

        // The core can take the write in any cycle after cfg_req rises, long before cfg_ack
        // comes back, so the new setting is allowed from the start of the window.
        shadow_apply(agent_addr, agent_data);
        agent_live = 1'b1;
        window_start = $realtime;
        window_end = 1.0e15;
      end
      cycles = 0;
      ack_timeout = 1'b0;
      @(posedge cfg_clk);
      #1.0;
      cfg_req = 1'b1;
      cfg_we = agent_write;
      cfg_addr = agent_addr;
      cfg_wdata = agent_write ? agent_data : 32'hA5A5_0000 ^ 32'(accesses);
      ack_seen = 1'b0;
      request_open = 1'b1;
      accesses++;
      do begin
        @(posedge cfg_clk);
        #1.0;
        if (core_rst_n === 1'b1 && cfg_rst_n === 1'b1)
          cycles++;
        if (cycles > ack_limit) begin
          fail($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of %04h", ack_limit, agent_write ? "write" : "read", agent_addr));
          ack_timeout = 1'b1;
          request_open = 1'b0;
        end
      end while (!ack_seen && !ack_timeout);
      agent_rdata = ack_data;
      if (agent_hold) begin
        @(posedge cfg_clk);
        #1.0;
      end
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = 16'(mix(accesses));
      cfg_wdata = mix(accesses + 1);
      if (cycles > access_cycles_max)
        access_cycles_max = cycles;
      access_cycles_last = cycles;
      if (live && !ack_timeout)
        window_end = $realtime + 40.0 * core_period;
      else if (live)
        window_end = $realtime;
      agent_live = 1'b0;
      agent_served++;
    end
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit hold);
    agent_write = write;
    agent_addr = addr;
    agent_data = data;
    agent_hold = hold;
    agent_posted++;
    wait (agent_served == agent_posted);
    rdata = agent_rdata;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data, 1'b1);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused, 1'b1);
  endtask

  task automatic reg_write_hold(input logic [15:0] addr, input logic [31:0] data, input bit hold);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused, hold);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic status_read(output logic [31:0] data);
    reg_read(STATUS_ADDR, data);
  endtask

  task automatic poll_status(input int index, input bit value, input real timeout_ns, input string what);
    logic [31:0] data;
    real         t0;
    t0 = $realtime;
    status_read(data);
    while (data[index] !== value) begin
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (STATUS %08h)", what, index, value, timeout_ns, data));
        return;
      end
      status_read(data);
    end
  endtask

  function automatic logic [31:0] lms_cfg(input int window_log2, input int min_hits, input int ofs_step, input int slope_step, input int skew_step);
    return {4'd0, 4'(skew_step), 4'(slope_step), 4'(ofs_step), 8'(min_hits), 3'd0, 5'(window_log2)};
  endfunction

  function automatic logic [15:0] table_addr(input int t, input int e);
    return TABLE_ADDR + 16'(64 * t + e);
  endfunction

  task automatic table_init();
    int mode;
    mode = sb_mode;
    sb_start(SB_OFF);
    reg_write(COMMAND_ADDR, 32'h1);
    poll_status(INIT_BUSY, 1'b0, core_time(3000.0), "table init");
    shadow_tables_ideal();
    repeat (40) @(negedge core_clk);
    sb_start(mode);
  endtask

  task automatic write_table_mismatch(input int count_per_table);
    int e;
    int delta_offset;
    int delta_slope;
    for (int t = 0; t < 16; t++)
      for (int c = 0; c < count_per_table; c++) begin
        e = (t < 8) ? (1 + 7 * c + t) % 64 : (c + (t % 3)) % 64;
        delta_offset = int'(mix(64 * t + e + 1000 * seed) % 121) - 60;
        delta_slope = int'(mix(64 * t + e + 77 * seed) % 81) - 40;
        reg_write(table_addr(t, e), {4'd0, 12'(2048 + delta_slope), 16'(256 * e + delta_offset)});
      end
  endtask

  task automatic write_skew_mismatch(input int amplitude);
    for (int s = 0; s < 16; s++)
      reg_write(SKEW_ADDR + 16'(s), 32'(int'(mix(s + 31 * seed) % (2 * amplitude + 1)) - amplitude) & 32'hFFF);
  endtask

  // RESETS
  bit running_ok = 1'b0;

  task automatic start_clocks();
    fork
      core_clock_loop();
      adc_clock_loop(0);
      adc_clock_loop(1);
      cfg_clock_loop();
    join_none
  endtask

  task automatic wait_running(input real timeout_ns, input string what);
    real t0;
    int  streak;
    timeout_ns = core_time(timeout_ns);
    t0 = $realtime;
    streak = 0;
    running_ok = 1'b0;
    while (streak < 24) begin
      @(negedge core_clk);
      streak = (hist_valid === 1'b1) ? streak + 1 : 0;
      if ($realtime - t0 > timeout_ns) begin
        fail($sformatf("%s: hist_valid did not return within %0.0f ns", what, timeout_ns));
        return;
      end
    end
    running_ok = 1'b1;
    expect_running = 1'b1;
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  task automatic core_reset(input real low_ns);
    expect_running = 1'b0;
    core_rst_n = 1'b0;
    #(low_ns);
    shadow_register_reset();
    core_rst_n = 1'b1;
  endtask

  // Both converters leave reset and raise valid on the same word, at least one word after each release.
  task automatic joint_converter_reset(input real low_ns, input real b_release_delay, input real stretch_a, input real stretch_b);
    expect_running = 1'b0;
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    conv_start[0] = NEVER;
    conv_start[1] = NEVER;
    adc_stretch[0] = stretch_a;
    adc_stretch[1] = stretch_b;
    #(low_ns);
    adc_a_rst_n = 1'b1;
    #(b_release_delay);
    adc_b_rst_n = 1'b1;
    #0.01;
    conv_start[0] = common_start();
    conv_start[1] = conv_start[0];
  endtask

  task automatic lone_converter_reset(input int x, input real low_ns);
    expect_running = 1'b0;
    if (x == 0) adc_a_rst_n = 1'b0;
    else adc_b_rst_n = 1'b0;
    conv_start[x] = NEVER;
    #(low_ns);
    if (x == 0) adc_a_rst_n = 1'b1;
    else adc_b_rst_n = 1'b1;
    #0.01;
    conv_start[x] = conv_word[x] + 8;
  endtask

  task automatic scan_release_reset();
    longint first;
    expect_running = 1'b0;
    scan_mode = 1'b1;
    adc_a_rst_n = 1'b0;
    adc_b_rst_n = 1'b0;
    conv_start[0] = NEVER;
    conv_start[1] = NEVER;
    #10.0;

    // Release just after a converter edge
    @(posedge adc_a_clk);
    #0.05;
    adc_a_rst_n = 1'b1;
    adc_b_rst_n = 1'b1;
    first = ((conv_word[0] > conv_word[1]) ? conv_word[0] : conv_word[1]) + 3;
    if (first > conv_word[0] + 4 || first > conv_word[1] + 4)
      fail($sformatf("converter words %0d and %0d too far apart for the scan release", conv_word[0], conv_word[1]));
    conv_start[0] = first;
    conv_start[1] = first;
    repeat (20) @(posedge core_clk);
    scan_mode = 1'b0;
  endtask

  task automatic bring_up(input real phase_a, input real phase_b);
    logic [31:0] id;
    adc_first_edge[0] = core_period / 2.0 + phase_a;
    adc_first_edge[1] = core_period / 2.0 + phase_b;
    shadow_register_reset();
    shadow_tables_ideal();
    start_clocks();
    #25.0;
    cfg_rst_n = 1'b1;
    adc_a_rst_n = 1'b1;
    #0.37;
    adc_b_rst_n = 1'b1;
    #0.5;
    conv_start[0] = common_start();
    conv_start[1] = conv_start[0];
    #3.0;
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    repeat (4) @(posedge cfg_clk);
    rdata_check_on = 1'b1;
    reg_read(ID_ADDR, id);
    if (id[31:8] !== 24'h5DFE01 || !(id[7:0] inside {8'd5, 8'd7, 8'd9, 8'd11}))
      fail($sformatf("ID reads %08h", id));
    else
      set_taps(int'(id[7:0]));
    $display("NOTE ID %08h, DIFF_TAPS %0d, SKEW_SHIFT %0d, converter phases %0.3f and %0.3f ns after core_clk", id, diff_taps, skew_shift, phase_a, phase_b);
    wait_running(3000.0, "start-up");
  endtask

  // SUMMARY
  task automatic finish_run();
    $display("SUMMARY [%s] output words compared %0d in %0d bursts (%0d tails, %0d short bursts unchecked, %0d fields with a never-read partner)",
             test_name, sb_words, sb_bursts, sb_tails, sb_short, sb_fields_masked);
    $display("SUMMARY [%s] worst latency %0.2f core cycles over %0d words, register accesses %0d, slowest %0d cfg_clk cycles, checks %0d, errors %0d",
             test_name, worst_latency, latency_words, accesses, access_cycles_max, checks, errors);
    if (latency_words == 0)
      fail("no output word had its latency measured");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    finish_run();
  endtask

  // TEST HELPERS
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    reg_expect(STATUS_ADDR, mask, value, what);
  endtask

  task automatic start_measure();
    measure_words = 0;
    measure_start = $realtime;
    measure_on = 1'b1;
  endtask

  task automatic stop_measure();
    measure_on = 1'b0;
    measure_stop = $realtime;
  endtask

  task automatic read_entry(input int t, input int e, output logic [27:0] entry);
    logic [31:0] data;
    reg_read(table_addr(t, e), data);
    if (data[31:28] !== 4'd0)
      fail($sformatf("TABLE[%0d][%0d] reads %08h with bits above 27 set", t, e, data));
    entry = data[27:0];
  endtask

  task automatic read_windows(output int count_a, output int count_b);
    logic [31:0] data;
    reg_read(WINDOWS_ADDR, data);
    count_a = int'(data[15:0]);
    count_b = int'(data[31:16]);
  endtask

  task automatic freeze_estimator();
    logic [31:0] data;
    reg_write(CTRL_ADDR, 32'd0);
    repeat (200) @(negedge core_clk);
    reg_read(LMS_STATUS_ADDR, data);
  endtask

  function automatic int offset_of(input logic [27:0] entry);
    return int'($signed(entry[15:0]));
  endfunction

  function automatic int slope_of(input logic [27:0] entry);
    return int'(entry[27:16]);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] data;
    scene = SCENE_PULSES;
    pulse_amp_max = 9000.0;
    base_level = 30.0;
    random_mismatch(2.0, 0.01, 0.02);
    for (int s = 0; s < 8; s++)
      mis_offset[1][s] += 0.5;
    bring_up(0.05, 0.61);
    table_init();
    write_table_mismatch(6);
    write_skew_mismatch(300);
    reg_write(GAIN_RATIO_ADDR, 32'h8000 + 32'd37);
    reg_write(OFFSET_B_ADDR, 32'hFF8);
    reg_write(ALIGN_ADDR, 32'd3);
    sb_start(SB_EXACT);
    wait_ns(200.0);
    start_measure();

    wait_ns(11000.0);
    reg_write(ALIGN_ADDR, 32'h5);
    pass("ALIGN +3 to -3 while running, output stream continuous");
    wait_ns(11000.0);

    // Estimator on for the last part, checked on the flags that no table changes.
    sb_start(SB_FLAGS);
    reg_write(CTRL_ADDR, TABLE_EN | SKEW_EN | GAIN_EN | OFFSET_EN);
    wait_ns(14000.0);
    stop_measure();

    status_read(data);
    if (data[3:0] !== 4'b0011)
      fail($sformatf("STATUS %08h after the workload, expected PAIRED and RUNNING without errors", data));
    if (drops != 0)
      fail($sformatf("hist_valid dropped %0d times during the workload", drops));
    pass($sformatf("workload: %0d output words, exact before the estimator started, flags after it", sb_words));
    $display("FIGURE output_gsps %0.4f", 4.0 * real'(measure_words) / (measure_stop - measure_start));
    $display("FIGURE latency_cycles %0.2f", worst_latency);
  endtask

  // REGISTER PORT
  task automatic check_reset_values(input string when);
    reg_expect(CTRL_ADDR, 32'hFFFFFFFF, 32'h0, when);
    reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'h0, when);
    reg_expect(KNEE_ADDR, 32'hFFFFFFFF, 32'h000203C0, when);
    reg_expect(KNEE_HI_ADDR, 32'hFFFFFFFF, 32'h3D0, when);
    reg_expect(GAIN_RATIO_ADDR, 32'hFFFFFFFF, 32'h8000, when);
    reg_expect(OFFSET_B_ADDR, 32'hFFFFFFFF, 32'h0, when);
    reg_expect(OVERLAP_ADDR, 32'hFFFFFFFF, 32'h02000100, when);
    reg_expect(LMS_CFG_ADDR, 32'hFFFFFFFF, 32'h0114080C, when);
    reg_expect(LMS_TIMEOUT_ADDR, 32'hFFFFFFFF, 32'h1000, when);
    reg_expect(GAIN_CFG_ADDR, 32'hFFFFFFFF, 32'h808, when);
    reg_expect(LMS_STATUS_ADDR, 32'hFFFF0000, 32'h0, when);
    reg_expect(COMMAND_ADDR, 32'hFFFFFFFF, 32'h0, when);
    for (int s = 0; s < 16; s++)
      reg_expect(SKEW_ADDR + 16'(s), 32'hFFFFFFFF, 32'h0, when);
  endtask

  // A configuration reset cuts a request the given number of cycles after it rises, and the
  // fabric makes its next request at the earliest time it may. The core can still finish the cut
  // access and hold done well after the port is idle again, most of all with a slow core clock,
  // so the next request must be served on its own. The cut request may be acknowledged only
  // until the reset has taken effect.
  logic [31:0] overlap_value = 32'h02000100;

  task automatic cut_access(input int cycles, input bit write, input int index, output int acked);
    logic [31:0] data;
    logic [31:0] value;
    int          pulses;
    @(posedge cfg_clk);
    #1.0;
    pulses = ack_pulses;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = write ? LMS_TIMEOUT_ADDR : KNEE_HI_ADDR;
    cfg_wdata = write ? 32'h0700 + 32'(index) : 32'hFFFF_FFFF;
    request_open = 1'b1;
    repeat (cycles) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    rdata_check_on = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1.0;
    request_open = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_rst_n = 1'b1;
    acked = ack_pulses - pulses;
    repeat (4) @(posedge cfg_clk);
    rdata_check_on = 1'b1;
    repeat (3) @(posedge cfg_clk);

    // Next requests, the first raised 8 cycles after the release
    value = (32'h0001_0001 * 32'(index)) & 32'h03FF03FF;
    if (write) begin
      cfg_access(1'b0, OVERLAP_ADDR, 32'd0, data, 1'b0);
      if (data !== overlap_value)
        fail($sformatf("cut %0d: first read after cfg reset gives %08h, OVERLAP holds %08h", cycles, data, overlap_value));
    end
    cfg_access(1'b1, OVERLAP_ADDR, value, data, 1'b0);
    cfg_access(1'b0, OVERLAP_ADDR, 32'd0, data, 1'b0);
    if (data !== value)
      fail($sformatf("cut %0d: OVERLAP written %08h after cfg reset reads %08h", cycles, value, data));
    overlap_value = value;

    // The cut access may or may not have taken place
    reg_read(LMS_TIMEOUT_ADDR, data);
    if (data !== 32'h1000 && !(write && data === 32'h0700 + 32'(index)))
      fail($sformatf("cut %0d: LMS_TIMEOUT reads %08h after a cut %s", cycles, data, write ? "write" : "read"));
    if (data !== 32'h1000)
      reg_write(LMS_TIMEOUT_ADDR, 32'h1000);
  endtask

  task automatic test_register_port();
    logic [31:0] data;
    logic [31:0] unused;
    logic [15:0] unmapped [14];
    int          cut_last;
    int          cut_acked;
    int          acked;
    scene = SCENE_PULSES;
    random_mismatch(1.0, 0.005, 0.0);
    bring_up(0.3, 0.7);
    check_reset_values("after reset");
    table_init();
    sb_start(SB_EXACT);
    reg_expect(ID_ADDR, 32'hFFFFFF00, 32'h5DFE0100, "ID");
    pass("reset values of every register");

    // Masks and clamps
    reg_write(CTRL_ADDR, 32'hFFFF_FFE0);
    reg_expect(CTRL_ADDR, 32'hFFFFFFFF, 32'h0, "CTRL unlisted bits");
    reg_write(ALIGN_ADDR, 32'hFFFF_FFFC);
    reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'h5, "ALIGN -4 stored as -3");
    reg_write(ALIGN_ADDR, 32'hFFFF_FFFF);
    reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'h7, "ALIGN -1");
    reg_write(ALIGN_ADDR, 32'h0);
    reg_write(KNEE_ADDR, 32'hFFFF_FFFF);
    reg_expect(KNEE_ADDR, 32'hFFFFFFFF, 32'h000703FF, "KNEE fields");
    reg_expect(KNEE_HI_ADDR, 32'hFFFFFFFF, 32'h5FF, "KNEE_HI for 1023 and shift 7");
    reg_write(KNEE_ADDR, 32'h0000_0123);
    reg_expect(KNEE_HI_ADDR, 32'hFFFFFFFF, 32'h127, "KNEE_HI for 291 and shift 0");
    reg_write(KNEE_HI_ADDR, 32'h0);
    reg_expect(KNEE_HI_ADDR, 32'hFFFFFFFF, 32'h127, "KNEE_HI ignores writes");
    reg_write(KNEE_ADDR, 32'h000203C0);
    reg_write(GAIN_RATIO_ADDR, 32'hFFFF_FFFF);
    reg_expect(GAIN_RATIO_ADDR, 32'hFFFFFFFF, 32'hFFFF, "GAIN_RATIO field");
    reg_write(GAIN_RATIO_ADDR, 32'h8000);
    reg_write(OFFSET_B_ADDR, 32'hFFFF_FFFF);
    reg_expect(OFFSET_B_ADDR, 32'hFFFFFFFF, 32'hFFF, "OFFSET_B field");
    reg_write(OFFSET_B_ADDR, 32'h0);
    reg_write(OVERLAP_ADDR, 32'hFFFF_FFFF);
    reg_expect(OVERLAP_ADDR, 32'hFFFFFFFF, 32'h03FF03FF, "OVERLAP fields");
    reg_write(OVERLAP_ADDR, 32'h02000100);
    reg_write(LMS_CFG_ADDR, 32'hFFFF_FFFF);
    reg_expect(LMS_CFG_ADDR, 32'hFFFFFFFF, 32'h0FFFFF14, "LMS_CFG fields, WINDOW_LOG2 31 clamps to 20");
    reg_write(LMS_CFG_ADDR, 32'h0114_0802);
    reg_expect(LMS_CFG_ADDR, 32'hFFFFFFFF, 32'h01140804, "WINDOW_LOG2 2 clamps to 4");
    reg_write(LMS_CFG_ADDR, 32'h0114_080C);
    reg_write(LMS_TIMEOUT_ADDR, 32'hFFFF_FFFF);
    reg_expect(LMS_TIMEOUT_ADDR, 32'hFFFFFFFF, 32'hFFFF, "LMS_TIMEOUT field");
    reg_write(LMS_TIMEOUT_ADDR, 32'h1000);
    reg_write(GAIN_CFG_ADDR, 32'hFFFF_F0F0 | 32'h0000_1010);
    reg_expect(GAIN_CFG_ADDR, 32'hFFFFFFFF, 32'h1010, "GAIN_CFG fields");
    reg_write(GAIN_CFG_ADDR, 32'h808);
    reg_write(SKEW_ADDR + 16'd5, 32'hFFFF_F800);
    reg_expect(SKEW_ADDR + 16'd5, 32'hFFFFFFFF, 32'h800, "SKEW field");
    reg_write(SKEW_ADDR + 16'd5, 32'h0);
    reg_write(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, 32'hFFFFFF00, 32'h5DFE0100, "ID ignores writes");
    reg_write(COMMAND_ADDR, 32'h0);
    reg_expect(COMMAND_ADDR, 32'hFFFFFFFF, 32'h0, "COMMAND reads 0");
    reg_write(table_addr(9, 33), 32'hFFFF_FFFF);
    reg_expect(table_addr(9, 33), 32'hFFFFFFFF, 32'h0FFFFFFF, "TABLE entry is 28 bits");
    reg_write(table_addr(9, 33), {4'd0, ideal_entry(33)});
    pass("register fields, clamps and read-only registers");

    // Unmapped addresses
    unmapped = '{16'h000F, 16'h0020, 16'h0021, 16'h00FF, 16'h0100, 16'h0FFF, 16'h1400, 16'h17FF,
                 16'h1FFF, 16'h2400, 16'h2FFF, 16'h3000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFFFFFF, 32'h0, "unmapped address reads 0");
    end
    check_reset_values("after writes to unmapped addresses");
    pass("unmapped addresses read 0 with cfg_ack and change nothing");

    // Back-to-back requests with the shortest gap, dropped in the cfg_ack cycle
    for (int i = 0; i < 24; i++) begin
      cfg_access(1'b1, LMS_TIMEOUT_ADDR, 32'(i * 37 + 5), unused, 1'b0);
      cfg_access(1'b0, LMS_TIMEOUT_ADDR, 32'd0, data, 1'b0);
      if (data !== 32'(i * 37 + 5))
        fail($sformatf("back-to-back read of LMS_TIMEOUT gives %08h, written %08h", data, i * 37 + 5));
      cfg_access(1'b1, OVERLAP_ADDR, 32'(i * 1031) & 32'h03FF03FF, unused, 1'b0);
      cfg_access(1'b0, table_addr(i % 16, 63 - i), 32'd0, data, 1'b0);
      if (data !== {4'd0, set_table[0][i % 16][63 - i]})
        fail($sformatf("back-to-back read of TABLE[%0d][%0d] gives %08h", i % 16, 63 - i, data));
      cfg_access(1'b0, OVERLAP_ADDR, 32'd0, data, 1'b0);
      if (data !== (32'(i * 1031) & 32'h03FF03FF))
        fail($sformatf("back-to-back read of OVERLAP gives %08h", data));
    end
    reg_write(LMS_TIMEOUT_ADDR, 32'h1000);
    reg_write(OVERLAP_ADDR, 32'h02000100);
    pass("back-to-back requests with a one-cycle gap, dropped in the cfg_ack cycle");

    // Requests held through the cycle after cfg_ack are taken once
    for (int i = 0; i < 8; i++) begin
      reg_write_hold(table_addr(i, 40 + i), {4'd0, 12'h7F0, 16'(i * 1111)}, 1'b1);
      cfg_access(1'b0, table_addr(i, 40 + i), 32'd0, data, 1'b1);
      if (data !== {4'd0, 12'h7F0, 16'(i * 1111)})
        fail($sformatf("held request: TABLE[%0d][%0d] reads %08h", i, 40 + i, data));
      reg_write_hold(table_addr(i, 40 + i), {4'd0, ideal_entry(40 + i)}, 1'b0);
    end
    if (ack_pulses != accesses)
      fail($sformatf("%0d cfg_ack pulses for %0d requests", ack_pulses, accesses));
    pass($sformatf("%0d requests gave %0d cfg_ack pulses, requests held past cfg_ack taken once", accesses, ack_pulses));

    // Snapshot readback with no readable buffer
    for (int i = 0; i < 4; i++)
      reg_expect(SNAP_ADDR + 16'(4 * i * 37 + i), 32'hFFFFFFFF, 32'h0, "SNAP with no readable buffer");
    expect_status(32'hFF, 32'h03, "STATUS while running");
    pass("STATUS PAIRED and RUNNING, snapshot reads 0 while empty");

    // Configuration reset cutting an access
    // The cut points run up to the cycle of a normal acknowledge, measured on the same read.
    reg_read(KNEE_HI_ADDR, data);
    cut_last = access_cycles_last;
    cut_acked = 0;
    for (int cut = 1; cut <= cut_last; cut++)
      for (int write = 0; write < 2; write++) begin
        cut_access(cut, write == 1, 2 * cut + write, acked);
        cut_acked += acked;
      end
    reg_write(OVERLAP_ADDR, 32'h02000100);
    expect_status(32'hFF, 32'h03, "STATUS after the cut accesses");
    pass($sformatf("cfg reset at %0d points of an access of %0d cycles (%0d acknowledged before it took effect): next request at the earliest, served once with its own data",
                   2 * cut_last, cut_last, cut_acked));
  endtask

  // CORE AND CONFIGURATION RESETS
  task automatic test_resets_core();
    logic [31:0] data;
    logic [31:0] unused;
    logic [15:0] addr;
    logic [31:0] dirty;
    logic [31:0] reset_value;
    logic [15:0] dirty_addr [15];
    logic [31:0] dirty_value [15];
    logic [31:0] reset_values [15];
    real         release_at;
    scene = SCENE_PULSES;
    pulse_amp_max = 6000.0;
    random_mismatch(1.5, 0.01, 0.02);
    bring_up(0.2, 0.45);
    table_init();
    write_table_mismatch(2);
    write_skew_mismatch(200);
    reg_write(ALIGN_ADDR, 32'd2);
    sb_start(SB_EXACT);
    wait_ns(600.0);

    // Configuration reset in mid-traffic, access in its first cycle after
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b0;
    rdata_check_on = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    reg_expect(GAIN_RATIO_ADDR, 32'hFFFFFFFF, 32'h8000, "first access after cfg reset");
    rdata_check_on = 1'b1;
    pass("cfg reset in mid-traffic: output kept running, access in the first cycle after it served");

    // A request made during cfg reset is ignored. It is raised once the reset has passed the two
    // plain flops behind reset_sync.
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    rdata_check_on = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = OFFSET_B_ADDR;
    cfg_wdata = 32'h123;
    repeat (5) @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);
    rdata_check_on = 1'b1;
    reg_expect(OFFSET_B_ADDR, 32'hFFFFFFFF, 32'h0, "write requested during cfg reset");
    pass("request during cfg reset ignored without cfg_ack");

    // cfg reset during an access, which may or may not take place and gets no cfg_ack
    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = LMS_TIMEOUT_ADDR;
    cfg_wdata = 32'h0777;
    request_open = 1'b0;
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    rdata_check_on = 1'b0;
    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);
    rdata_check_on = 1'b1;
    reg_read(LMS_TIMEOUT_ADDR, data);
    if (data !== 32'h1000 && data !== 32'h0777)
      fail($sformatf("LMS_TIMEOUT after an access cut by cfg reset reads %08h", data));
    pass("cfg reset during an access: no cfg_ack, register old or new");

    // Core reset in mid-traffic with a request waiting in it
    expect_running = 1'b0;
    core_rst_n = 1'b0;
    #5.0;
    fork
      begin
        reg_read(OFFSET_B_ADDR, data);
      end
      begin
        #40.0;
        if (ack_seen)
          fail("cfg_ack during core reset");
        shadow_register_reset();
        core_rst_n = 1'b1;
      end
    join
    if (data !== 32'h0)
      fail($sformatf("OFFSET_B read waiting in core reset gives %08h", data));
    wait_running(3000.0, "after core reset");
    pass("core reset in mid-traffic: request waited, output restarted with the tables kept");

    // Core reset during a write, which is served again after it
    reg_write(ALIGN_ADDR, 32'd1);
    fork
      reg_write(GAIN_RATIO_ADDR, 32'h7C00);
      begin
        repeat (2) @(posedge cfg_clk);
        expect_running = 1'b0;
        core_rst_n = 1'b0;
        #30.0;
        shadow_register_reset();
        core_rst_n = 1'b1;
      end
    join
    reg_expect(GAIN_RATIO_ADDR, 32'hFFFFFFFF, 32'h7C00, "write cut by core reset is served after it");
    reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'h0, "ALIGN after core reset");
    wait_running(3000.0, "after core reset during a write");
    pass("core reset during a write: write done after the reset");

    // Every register read first after a core reset
    dirty_addr = '{CTRL_ADDR, ALIGN_ADDR, KNEE_ADDR, KNEE_HI_ADDR, GAIN_RATIO_ADDR, OFFSET_B_ADDR, OVERLAP_ADDR,
                   LMS_CFG_ADDR, LMS_TIMEOUT_ADDR, GAIN_CFG_ADDR, LMS_STATUS_ADDR, COMMAND_ADDR, WINDOWS_ADDR,
                   SKEW_ADDR + 16'd3, SKEW_ADDR + 16'd12};
    dirty_value = '{SNAP_EN, 32'h6, 32'h00010300, 32'h0, 32'h8123, 32'h045, 32'h01800080,
                    32'h0224_0406, 32'h0040, 32'h0C0C, 32'h0, 32'h0, 32'h0, 32'h0F0, 32'h00F};
    reset_values = '{32'h0, 32'h0, 32'h000203C0, 32'h3D0, 32'h8000, 32'h0, 32'h02000100,
                     32'h0114080C, 32'h1000, 32'h808, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 17; i++) begin
      addr = (i < 15) ? dirty_addr[i] : ((i == 15) ? ID_ADDR : STATUS_ADDR);
      if (i < 15 && dirty_addr[i] != KNEE_HI_ADDR && dirty_addr[i] != LMS_STATUS_ADDR &&
          dirty_addr[i] != COMMAND_ADDR && dirty_addr[i] != WINDOWS_ADDR)
        reg_write(addr, dirty_value[i]);
      if (addr == KNEE_HI_ADDR)
        reg_write(KNEE_ADDR, 32'h00050100);
      expect_running = 1'b0;
      @(posedge cfg_clk);
      #1.5;
      core_rst_n = 1'b0;
      if (i % 2 == 0) begin
        #20.0;
        shadow_register_reset();
        @(posedge cfg_clk);
        #0.5;
        core_rst_n = 1'b1;
        reg_read(addr, data);
      end else begin
        fork
          reg_read(addr, data);
          begin
            #30.0;
            shadow_register_reset();
            core_rst_n = 1'b1;
          end
        join
      end
      if (addr == ID_ADDR)
        reset_value = {24'h5DFE01, 8'(diff_taps)};
      else if (addr == STATUS_ADDR)
        reset_value = data & 32'h2 | 32'h1;
      else
        reset_value = reset_values[i];
      if (data !== reset_value)
        fail($sformatf("register %04h read first after core reset gives %08h, reset value %08h", addr, data, reset_value));
      wait_running(3000.0, "after core reset");
    end
    pass("every register read first after a core reset gives its reset value");

    // Core reset release swept over one converter period
    for (int step = 0; step < 8; step++) begin
      expect_running = 1'b0;
      core_rst_n = 1'b0;
      #12.0;
      shadow_register_reset();
      @(posedge adc_a_clk);
      release_at = core_period * real'(step) / 8.0;
      #(release_at);
      core_rst_n = 1'b1;
      wait_running(3000.0, "core reset release sweep");
      wait_ns(150.0);
    end
    expect_status(32'h0F, 32'h03, "STATUS after the core reset sweep");
    pass("core reset release swept over one converter period in 8 steps, streams paired after each");
  endtask

  // CONVERTER RESETS
  task automatic check_off(input real duration, input string what);
    forbid_valid = 1'b1;
    forbid_reported = 1'b0;
    wait_ns(duration);
    expect_status(32'h03, 32'h00, what);
  endtask

  task automatic test_resets_converter();
    logic [31:0] data;
    scene = SCENE_PULSES;
    pulse_amp_max = 6000.0;
    random_mismatch(1.5, 0.01, 0.02);
    bring_up(0.7, 0.1);
    table_init();
    write_table_mismatch(2);
    write_skew_mismatch(200);
    reg_write(ALIGN_ADDR, 32'h6);
    sb_start(SB_EXACT);
    wait_ns(500.0);

    // Converter A alone, then a core reset, then a joint reset
    fork
      lone_converter_reset(0, 15.0);
      begin
        wait (adc_a_rst_n === 1'b1);
        reg_read(STATUS_ADDR, data);
      end
    join
    repeat (60) @(negedge core_clk);
    check_off(800.0, "after a lone converter A reset");
    core_reset(20.0);
    check_off(800.0, "lone converter A reset, after a later core reset");
    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.3, 0.0, 0.0);
    wait_running(3000.0, "after joint converter reset");
    expect_status(32'h03, 32'h03, "after joint converter reset");
    pass("lone converter A reset: output off across a core reset, back after a joint reset");

    // Converter B alone, inside a core reset
    wait_ns(400.0);
    expect_running = 1'b0;
    core_rst_n = 1'b0;
    #10.0;
    fork
      lone_converter_reset(1, 12.0);
      begin
        #1.0;
        wait (adc_b_rst_n === 1'b1);
        reg_read(STATUS_ADDR, data);
      end
      begin
        #32.0;
        shadow_register_reset();
        core_rst_n = 1'b1;
      end
    join
    check_off(800.0, "lone converter B reset during a core reset");
    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.0, 0.0, 0.0);
    wait_running(3000.0, "after joint converter reset");
    expect_status(32'h03, 32'h03, "after joint converter reset");
    pass("lone converter B reset during a core reset: output off, back after a joint reset");

    // Converter B alone in mid-traffic with an access in its first cycle after
    wait_ns(300.0);
    lone_converter_reset(1, 20.0);
    reg_read(GAIN_RATIO_ADDR, data);
    repeat (60) @(negedge core_clk);
    check_off(500.0, "after a lone converter B reset");
    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.5, 0.0, 0.0);
    wait_running(3000.0, "after joint converter reset");
    pass("lone converter B reset in mid-traffic, access in its first cycle after");

    // A gap of eight words underflows FIFO A
    wait_ns(300.0);
    expect_running = 1'b0;
    conv_start[0] = NEVER;
    repeat (8) @(posedge adc_a_clk);
    conv_start[0] = conv_word[0] + 1;
    repeat (60) @(negedge core_clk);
    check_off(500.0, "after a valid gap on converter A");
    expect_status(32'h08, 32'h08, "FIFO_ERR after the gap");
    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.2, 0.0, 0.0);
    core_reset(15.0);
    wait_running(3000.0, "after the gap and joint reset");
    expect_status(32'h0F, 32'h03, "STATUS after recovery from the gap");
    pass("valid gap: FIFO_ERR set, output off until joint reset, cleared by core reset");

    // Converter A advancing every other word never meets the start rule
    wait_ns(300.0);
    expect_running = 1'b0;
    half_rate[0] = 1'b1;
    joint_converter_reset(10.0, 0.2, 0.0, 0.0);
    repeat (20) @(negedge core_clk);
    forbid_valid = 1'b1;
    forbid_reported = 1'b0;
    wait_ns(800.0);
    expect_status(32'h0B, 32'h01, "converter A valid on every other word");
    forbid_valid = 1'b0;
    half_rate[0] = 1'b0;
    joint_converter_reset(10.0, 0.2, 0.0, 0.0);
    wait_running(3000.0, "after converter A returned to full rate");
    expect_status(32'h0F, 32'h03, "after converter A returned to full rate");
    pass("start rule: converter A valid on every other word kept the read side idle and paired, no FIFO error");

    // With scan_mode set the reset ports drive the two retiming flops directly, so the converter
    // resets end two edges after release. Valid is then held low for two words only, which the
    // four-edge functional release would miss.
    wait_ns(300.0);
    scan_release_reset();
    wait_running(3000.0, "joint reset in scan mode with valid low for two words");
    expect_status(32'h0F, 32'h03, "after joint reset in scan mode");
    pass("scan_mode 1, scan_en 0: converter resets bypass their synchronizers, short valid-low start paired");

    // Joint reset release swept over one converter period, converter A phase stepped each time
    for (int step = 0; step < 8; step++) begin
      wait_ns(150.0);
      joint_converter_reset(8.0, core_period * real'(step) / 8.0, core_period / 8.0, 0.0);
      wait_running(3000.0, "joint reset release sweep");
    end
    wait_ns(200.0);
    expect_status(32'h0F, 32'h03, "STATUS after the joint reset sweep");
    pass("joint reset release and converter A phase swept over one period in 8 steps, streams paired after each");
  endtask

  // FRAME ERRORS
  task automatic stream_error_checks(input string what);
    logic [31:0] data;
    logic [27:0] entry;
    repeat (60) @(negedge core_clk);
    forbid_valid = 1'b1;
    forbid_reported = 1'b0;
    expect_status(32'h06, 32'h04, what);
    for (int t = 0; t < 16; t += 3) begin
      reg_write(table_addr(t, 10 + t), {4'd0, 12'h801, 16'(256 * (10 + t) + 5)});
      read_entry(t, 10 + t, entry);
      if (entry !== {12'h801, 16'(256 * (10 + t) + 5)})
        fail($sformatf("%s: TABLE[%0d][%0d] reads %07h", what, t, 10 + t, entry));
    end
    for (int t = 0; t < 4; t++) begin
      read_entry(t, 0, entry);
      read_entry(t + 8, 0, entry);
    end
    reg_expect(GAIN_RATIO_ADDR, 32'hFFFFFFFF, 32'h8000, what);
    wait_ns(500.0);
    expect_status(32'h04, 32'h04, what);
    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.2, 0.0, 0.0);
    core_reset(15.0);
    for (int t = 0; t < 16; t += 3)
      reg_write(table_addr(t, 10 + t), {4'd0, ideal_entry(10 + t)});
    write_skew_mismatch(2000);
    wait_running(3000.0, "after stream error recovery");
    expect_status(32'h07, 32'h03, "STREAM_ERR cleared by core reset");
  endtask

  function automatic longint first_break(input int x, input longint from);
    for (longint i = from; i <= conv_word[x]; i++)
      if (rec_frame[x][slot(i)] == rec_frame[x][slot(i - 1)])
        return i;
    return NEVER;
  endfunction

  // The word that breaks the alternation and every later one must stay off hist_data. Words
  // still in the pipeline may be dropped as hist_valid falls. The breaking word must not be read
  // either, so no output sample may take it as a future sample of the differentiator.
  task automatic check_last_word(input longint broken, input string what);
    if (sb_last_word >= broken || sb_last_word < broken - 8)
      fail($sformatf("%s: last output word is read word %0d, frame broken at word %0d", what, sb_last_word, broken));
    if (sb_last_read >= broken)
      fail($sformatf("%s: the last output words depend on read word %0d, frame broken at word %0d", what, sb_last_read, broken));
    $display("NOTE %s: frame broken at word %0d, last output word %0d, last word read %0d", what, broken, sb_last_word, sb_last_read);
  endtask

  task automatic test_frame_errors();
    longint w;
    scene = SCENE_PULSES;
    random_mismatch(1.0, 0.01, 0.01);
    bring_up(0.5, 0.2);
    table_init();
    write_table_mismatch(1);

    // Large coefficients make the tail of each burst show which words were read
    write_skew_mismatch(2000);
    sb_start(SB_EXACT);
    wait_ns(400.0);

    // Frame marker of A stuck high
    expect_running = 1'b0;
    w = conv_word[0] + 4;
    for (longint i = w; i < w + 6; i++)
      frame_force_a[i] = 1'b1;
    stream_error_checks("frame of A stuck high");
    check_last_word(first_break(0, w), "frame of A stuck high");
    pass("stuck frame of A: hist_valid off, STREAM_ERR set, register port and tables served");

    // Frame marker of B doubled
    wait_ns(300.0);
    expect_running = 1'b0;
    w = conv_word[1] + 4;
    if (w[0] == 1'b0)
      w++;
    frame_force_b[w] = 1'b1;
    stream_error_checks("frame of B doubled");
    check_last_word(first_break(1, w), "frame of B doubled");
    pass("doubled frame of B: hist_valid off, STREAM_ERR set, register port and tables served");

    // Frame marker of A stuck low
    wait_ns(300.0);
    expect_running = 1'b0;
    w = conv_word[0] + 4;
    for (longint i = w; i < w + 5; i++)
      frame_force_a[i] = 1'b0;
    stream_error_checks("frame of A stuck low");
    check_last_word(first_break(0, w), "frame of A stuck low");
    pass("stuck-low frame of A: hist_valid off, STREAM_ERR set, register port and tables served");

    wait_ns(300.0);
    snapshot_break(256, "frame of A broken after 256 captured words");
    write_skew_mismatch(2000);
    snapshot_break(255, "frame of A broken after 255 captured words");
  endtask

  // Capture is armed while both converters are in reset, so that buffer word 0 is the first
  // word read after it. The frame of A then breaks on the word after the given count.
  task automatic snapshot_break(input int words, input string what);
    logic [127:0] word;
    longint       first;
    longint       w;
    real          t0;
    expect_running = 1'b0;
    fork
      joint_converter_reset(400.0, 0.2, 0.0, 0.0);
      begin
        wait_ns(100.0);
        reg_write(CTRL_ADDR, SNAP_EN);
      end
    join

    t0 = $realtime;
    while (sb_aligned !== 1'b1 && $realtime - t0 < 3000.0)
      @(negedge core_clk);
    if (sb_aligned !== 1'b1) begin
      fail($sformatf("%s: output did not return after the joint reset", what));
      return;
    end
    first = sb_first;
    w = first + words;
    if (conv_word[0] > w - 8)
      fail($sformatf("%s: converter A already at word %0d, too late to break word %0d", what, conv_word[0], w));
    frame_force_a[w] = (w[0] == 1'b1);

    while (conv_word[0] < w + 8)
      @(negedge core_clk);
    repeat (60) @(negedge core_clk);
    forbid_valid = 1'b1;
    forbid_reported = 1'b0;
    expect_status(32'h26, (words == 256) ? 32'h24 : 32'h04, what);
    if (words == 256) begin
      read_snap_word(0, 1'b1, word);
      if (word !== snapshot_word(first))
        fail($sformatf("%s: snapshot word 0 reads %032h, first read word %0d was %032h", what, word, first, snapshot_word(first)));
      read_snap_word(255, 1'b1, word);
      if (word !== snapshot_word(w - 1))
        fail($sformatf("%s: snapshot word 255 reads %032h, word %0d before the break was %032h", what, word, w - 1, snapshot_word(w - 1)));
    end
    check_last_word(w, what);
    if (words == 256)
      pass($sformatf("%s: the readable buffer holds read words %0d to %0d", what, first, w - 1));
    else
      pass($sformatf("%s: SNAP_READY low, the breaking word was not captured", what));

    forbid_valid = 1'b0;
    joint_converter_reset(10.0, 0.2, 0.0, 0.0);
    core_reset(15.0);
    wait_running(3000.0, "after stream error recovery");
  endtask

  // ALIGN
  task automatic table_write_watch(input int conv, input int sub, input int e, input logic [27:0] entry, input string what);
    watch_on = 1'b0;
    reg_write(table_addr(8 * conv + sub, e), {4'd0, entry});
    watch_conv = conv;
    watch_sub = sub;
    watch_changed = 0;
    watch_wrong = 0;
    watch_on = 1'b1;
    wait_ns(1500.0);
    watch_on = 1'b0;
    if (watch_changed == 0)
      fail($sformatf("%s: the table write changed no compared output field", what));
    if (watch_wrong != 0)
      fail($sformatf("%s: reference changed %0d fields of other sub-ADCs", what, watch_wrong));
    pass($sformatf("%s: %0d output fields changed, all of %s sub-ADC %0d, output matches", what, watch_changed, conv == 0 ? "A" : "B", sub));
  endtask

  task automatic test_align();
    logic [31:0] data;
    int          values [7];
    scene = SCENE_PULSES;
    pulse_amp_max = 5000.0;
    base_level = 40.0;
    random_mismatch(1.5, 0.01, 0.0);
    bring_up(0.15, 0.8);
    table_init();
    write_table_mismatch(2);
    sb_start(SB_EXACT);

    values = '{3, -3, 1, -1, 2, -2, 0};
    foreach (values[i]) begin
      reg_write(ALIGN_ADDR, 32'(values[i]) & 32'h7);
      reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'(values[i]) & 32'h7, "ALIGN readback");
      wait_ns(900.0);
    end
    reg_write(ALIGN_ADDR, 32'h4);
    reg_expect(ALIGN_ADDR, 32'hFFFFFFFF, 32'h5, "ALIGN -4 is stored as -3");
    wait_ns(900.0);
    pass("ALIGN stepped through +3, -3, +1, -1, +2, -2, 0 and -4 while running, exact output");

    // Segment 2 holds A's baseline, segment 0 B's
    reg_write(ALIGN_ADDR, 32'd3);
    wait_ns(300.0);
    table_write_watch(0, 5, 2, {12'h7C0, 16'(512 + 300)}, "ALIGN +3, table of A sub-ADC 5");
    table_write_watch(1, 2, 0, {12'h900, 16'(-40)}, "ALIGN +3, table of B sub-ADC 2");
    reg_write(ALIGN_ADDR, 32'h5);
    wait_ns(300.0);
    table_write_watch(0, 1, 2, {12'h840, 16'(512 - 250)}, "ALIGN -3, table of A sub-ADC 1");
    table_write_watch(1, 6, 0, {12'h780, 16'(60)}, "ALIGN -3, table of B sub-ADC 6");
    expect_status(32'h0F, 32'h03, "STATUS after the ALIGN run");
  endtask

  // FUSION
  task automatic test_fusion();
    logic [31:0] knees [4];
    logic [31:0] ratios [4];
    logic [31:0] offsets [3];
    scene = SCENE_PULSES;
    pulse_amp_max = 40000.0;
    base_level = 20.0;
    random_mismatch(2.0, 0.02, 0.03);
    bring_up(0.35, 0.05);
    table_init();
    write_table_mismatch(2);
    for (int t = 0; t < 8; t++)
      reg_write(table_addr(t, 1), {4'd0, 12'h500, 16'(-3000 + 100 * t)});
    for (int t = 8; t < 16; t++)
      reg_write(table_addr(t, 63), {4'd0, 12'hFFF, 16'h7E00});
    // Every coefficient is large, so that the low derivative bits of each lane reach the output
    for (int s = 0; s < 16; s++)
      reg_write(SKEW_ADDR + 16'(s), (s % 2 == 0) ? 32'(12'h7FF - 12'(97 * s)) : 32'(12'h800 + 12'(89 * s)));
    reg_write(SKEW_ADDR + 16'd2, 32'h7FF);
    reg_write(SKEW_ADDR + 16'd6, 32'h800);
    reg_write(SKEW_ADDR + 16'd9, 32'h7FF);
    reg_write(SKEW_ADDR + 16'd15, 32'h800);
    sb_start(SB_EXACT);
    wait_ns(800.0);
    pass("negative and full-scale table entries, large skew coefficients on all sub-ADCs, exact output");

    knees = '{32'h0000_01F4, 32'h0007_0064, 32'h0003_03E8, 32'h0002_03C0};
    foreach (knees[i]) begin
      reg_write(KNEE_ADDR, knees[i]);
      wait_ns(700.0);
    end
    pass("KNEE_SHIFT 0, 7, 3 and 2 with KNEE_LO 500, 100, 1000 and 960, exact output");

    ratios = '{32'hFFFF, 32'h0000, 32'h4000, 32'h8000};
    foreach (ratios[i]) begin
      reg_write(GAIN_RATIO_ADDR, ratios[i]);
      wait_ns(700.0);
    end
    pass("GAIN_RATIO 0xFFFF, 0, 0x4000 and 0x8000, exact output");

    offsets = '{32'h7FF, 32'h800, 32'h123};
    foreach (offsets[i]) begin
      reg_write(OFFSET_B_ADDR, offsets[i]);
      wait_ns(700.0);
    end
    pass("OFFSET_B +2047, -2048 and 0x123, exact output");
    expect_status(32'h0F, 32'h03, "STATUS after the fusion run");
  endtask

  // SNAPSHOT
  function automatic logic [127:0] snapshot_word(input longint w);
    logic [43:0] a;
    logic [43:0] b;
    logic [127:0] word;
    a = rec_data[0][slot(w)];
    b = rec_data[1][slot(w)];
    word = '0;
    for (int j = 0; j < 4; j++) begin
      word[10 * j +: 10] = a[11 * j +: 10];
      word[40 + 10 * j +: 10] = b[11 * j +: 10];
      word[80 + j] = a[11 * j + 10];
      word[84 + j] = b[11 * j + 10];
    end
    word[88] = rec_frame[0][slot(w)];
    word[89] = rec_frame[1][slot(w)];
    return word;
  endfunction

  task automatic read_snap_word(input int i, input bit all_words, output logic [127:0] word);
    logic [31:0] data;
    word = '0;
    for (int part = 0; part < (all_words ? 4 : 3); part++) begin
      reg_read(SNAP_ADDR + 16'(4 * i + part), data);
      word[32 * part +: 32] = data;
    end
  endtask

  // Returns the converter word index of buffer word 0, found from words 0 to 3 and checked on the rest.
  // Baseline words repeat within the record, so one word alone can match a later copy.
  task automatic check_buffer(input string what, input int stride, output longint base);
    logic [127:0] word;
    logic [127:0] head [4];
    bit           found;
    int           bad;
    for (int i = 0; i < 4; i++)
      read_snap_word(i, 1'b1, head[i]);
    found = 1'b0;
    base = 0;
    for (longint w = conv_word[0] - 4; w > conv_word[0] - DEPTH + 400 && !found; w--)
      if (rec_valid[0][slot(w)] && snapshot_word(w) == head[0] && snapshot_word(w + 1) == head[1] &&
          snapshot_word(w + 2) == head[2] && snapshot_word(w + 3) == head[3]) begin
        found = 1'b1;
        base = w;
      end
    if (!found) begin
      fail($sformatf("%s: snapshot words 0 to 3 from %032h match no recent converter words", what, head[0]));
      return;
    end
    bad = 0;
    for (int i = 1; i < 256; i += stride) begin
      read_snap_word(i, (i % 16) == 1, word);
      if (word !== snapshot_word(base + i)) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: snapshot word %0d reads %032h, driven %032h", what, i, word, snapshot_word(base + i)));
      end
    end
    read_snap_word(255, 1'b1, word);
    if (word !== snapshot_word(base + 255))
      fail($sformatf("%s: snapshot word 255 reads %032h, driven %032h", what, word, snapshot_word(base + 255)));
    pass($sformatf("%s: 256 words from converter word %0d equal the words driven", what, base));
  endtask

  task automatic test_snapshot();
    logic [31:0]  data;
    logic [127:0] word;
    longint       base_first;
    longint       base_second;
    longint       base_third;
    longint       resume_word;
    int           first_buffer;
    scene = SCENE_PULSES;
    pulse_amp_max = 30000.0;
    random_mismatch(1.0, 0.01, 0.01);
    bring_up(0.6, 0.25);
    table_init();
    sb_start(SB_EXACT);
    wait_ns(200.0);

    reg_write(CTRL_ADDR, SNAP_EN);
    poll_status(SNAP_READY, 1'b1, 2000.0, "first snapshot buffer");
    status_read(data);
    first_buffer = int'(data[SNAP_BUFFER]);
    wait_ns(400.0);
    expect_status(32'hE0, {24'd0, 1'b1, 1'(first_buffer), 1'b1, 5'd0}, "both buffers full");
    check_buffer("first buffer", 2, base_first);

    reg_write(COMMAND_ADDR, 32'h2);
    expect_status(32'h60, {25'd0, 1'(1 - first_buffer), 1'b1, 5'd0}, "second buffer readable after release");
    check_buffer("second buffer", 5, base_second);
    if (base_second != base_first + 256)
      fail($sformatf("second buffer starts at word %0d, first at %0d", base_second, base_first));
    pass("capture went on in the second buffer without a gap");

    wait_ns(400.0);
    reg_write(COMMAND_ADDR, 32'h2);
    expect_status(32'h60, {25'd0, 1'(first_buffer), 1'b1, 5'd0}, "first buffer readable again");
    check_buffer("first buffer refilled", 9, base_third);
    if (base_third < base_second + 256)
      fail($sformatf("refilled buffer starts at word %0d, before the release", base_third));

    // Capture stopped, then resumed from word 0 of the active buffer. The second buffer has filled
    // again by now, so it becomes readable at the first release and none at the second.
    poll_status(SNAP_WAIT, 1'b1, 2000.0, "second buffer full again");
    reg_write(CTRL_ADDR, 32'd0);
    reg_write(COMMAND_ADDR, 32'h2);
    expect_status(32'hE0, {25'd0, 1'(1 - first_buffer), 1'b1, 5'd0}, "full second buffer readable after SNAP_EN cleared and release");
    reg_write(COMMAND_ADDR, 32'h2);
    expect_status(32'hA0, 32'h0, "no buffer readable after the second release");
    for (int i = 0; i < 4; i++)
      reg_expect(SNAP_ADDR + 16'(i * 61), 32'hFFFFFFFF, 32'h0, "SNAP while no buffer is readable");
    pass("SNAP_EN cleared: capture stopped, reads 0 with no readable buffer");
    resume_word = conv_word[0];
    reg_write(CTRL_ADDR, SNAP_EN);
    poll_status(SNAP_READY, 1'b1, 2000.0, "buffer after capture resumed");
    check_buffer("buffer after capture resumed", 17, base_third);
    if (base_third < resume_word)
      fail($sformatf("buffer after resume starts at word %0d, before capture resumed at %0d", base_third, resume_word));
    pass("capture resumed at word 0 of the active buffer");
    reg_write(CTRL_ADDR, 32'd0);
    expect_status(32'h0F, 32'h03, "STATUS after the snapshot run");
  endtask

  // DR-1 COLLISIONS
  // All sub-ADCs of a converter sit in one segment with fraction above 8, and a fixed offset pattern
  // makes every decision of that segment the same in each window.
  task automatic set_level_pattern(input int segment_a, input int segment_b, input real step_codes);
    bit high_a [8];
    bit high_b [8];
    scene = SCENE_LEVEL;
    ideal_converters();
    high_a = '{1, 0, 1, 0, 0, 1, 0, 1};
    high_b = '{0, 1, 0, 1, 1, 0, 1, 0};
    level[0] = real'(16 * segment_a + 12);
    level[1] = real'(16 * segment_b + 12);
    noise_amp[0] = 0.0;
    noise_amp[1] = 0.0;
    for (int s = 0; s < 8; s++) begin
      mis_offset[0][s] = high_a[s] ? step_codes : -step_codes;
      mis_offset[1][s] = high_b[s] ? step_codes : -step_codes;
    end
  endtask

  task automatic check_pattern_tables(input int segment_a, input int segment_b, input int windows_a, input int windows_b, input int ofs_step, input int slope_step);
    logic [27:0] entry;
    int          segment;
    int          visits;
    int          limit;
    int          sign;
    int          bad;
    bit          high;
    bad = 0;
    for (int x = 0; x < 2; x++) begin
      segment = (x == 0) ? segment_a : segment_b;
      limit = ((x == 0) ? windows_a : windows_b) / 64 + 2;
      visits = -1;
      for (int s = 0; s < 8; s++) begin
        high = (mis_offset[x][s] > 0.0);
        sign = high ? -1 : 1;
        for (int e = 0; e < 64; e++) begin
          read_entry(8 * x + s, e, entry);
          if (e != segment) begin
            if (entry !== ideal_entry(e)) begin
              bad++;
              fail($sformatf("TABLE[%0d][%0d] reads %07h, segment never hit, expected %07h", 8 * x + s, e, entry, ideal_entry(e)));
            end
          end else begin
            if (visits < 0)
              visits = sign * (offset_of(entry) - 256 * e) / ofs_step;
            if (visits < 1 || visits > limit || offset_of(entry) != 256 * e + sign * visits * ofs_step ||
                slope_of(entry) != 2048 + sign * visits * slope_step) begin
              bad++;
              fail($sformatf("TABLE[%0d][%0d] reads %07h, expected %0d steps %s from the ideal line (%0d windows)",
                             8 * x + s, e, entry, visits, high ? "down" : "up", (x == 0) ? windows_a : windows_b));
            end
          end
        end
      end
      pass($sformatf("converter %s: segment %0d stepped %0d times, four tables down and four up, 504 other entries unchanged",
                       x == 0 ? "A" : "B", segment, visits));
    end
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    logic [27:0] entry;
    logic [27:0] written;
    int          windows_a;
    int          windows_b;
    int          windows_a0;
    int          windows_b0;
    int          stepped;
    int          pointer;
    set_level_pattern(20, 9, 3.0);
    bring_up(0.4, 0.9);
    table_init();
    sb_start(SB_FLAGS);
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 8, 4, 2, 1));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    read_windows(windows_a0, windows_b0);
    reg_write(CTRL_ADDR, TABLE_EN);
    do begin
      wait_ns(500.0);
      read_windows(windows_a, windows_b);
    end while (((windows_a - windows_a0) & 16'hFFFF) < 3 * 64 + 8 && $realtime < 40000.0);
    freeze_estimator();
    read_windows(windows_a, windows_b);
    check_pattern_tables(20, 9, (windows_a - windows_a0) & 16'hFFFF, (windows_b - windows_b0) & 16'hFFFF, 4, 2);
    reg_expect(SKEW_ADDR + 16'd0, 32'hFFFFFFFF, 32'h0, "SKEW with SKEW_EN off");

    // Host writes meeting estimator updates of the same entry
    reg_write(CTRL_ADDR, TABLE_EN);
    stepped = 0;
    for (int trial = 0; trial < 12; trial++) begin
      do begin
        reg_read(LMS_STATUS_ADDR, data);
        pointer = int'(data[5:0]);
      end while (pointer != 19 && pointer != 20 && $realtime < 60000.0);
      repeat (trial % 5) @(posedge cfg_clk);
      written = {12'(2048 + 40 + trial), 16'(256 * 20 + 400 + 8 * trial)};
      reg_write(table_addr(2, 20), {4'd0, written});
      read_entry(2, 20, entry);
      if (entry == written - {12'd2, 16'd4})
        stepped++;
      else if (entry != written)
        fail($sformatf("host write %07h to TABLE[2][20] met an update and reads back %07h", written, entry));
    end
    pass($sformatf("host write and estimator update of one entry: 12 trials, %0d stepped once after the write, none lost", stepped));

    // Host reads while the lanes read every segment in turn
    freeze_estimator();
    for (int e = 0; e < 64; e += 9) begin
      reg_write(table_addr(6, e), {4'd0, 12'(2000 + e), 16'(e * 300 - 7000)});
      read_entry(6, e, entry);
      if (entry !== {12'(2000 + e), 16'(e * 300 - 7000)})
        fail($sformatf("TABLE[6][%0d] reads %07h after host write", e, entry));
    end
    pass("host reads against lane reads return the stored entries");
    expect_status(32'h0F, 32'h03, "STATUS after the collision run");
  endtask

  // DR-8 CLIPPING
  task automatic read_edge_segments(output logic [27:0] entries [2][8][2]);
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++) begin
        read_entry(8 * x + s, 0, entries[x][s][0]);
        read_entry(8 * x + s, 63, entries[x][s][1]);
      end
  endtask

  task automatic test_clipping();
    logic [27:0] earlier [2][8][2];
    logic [27:0] after [2][8][2];
    int          windows_a;
    int          windows_b;
    int          windows_a0;
    int          windows_b0;
    int          visits;
    int          sum_offset;
    int          sum_slope;
    int          bad;
    int          moved;
    scene = SCENE_PULSES;
    pulse_amp_max = 12000.0;
    base_level = 3.0;
    noise_amp[0] = 2.0;
    random_mismatch(0.5, 0.003, 0.0);
    bring_up(0.25, 0.55);
    table_init();
    sb_start(SB_FLAGS);
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 4, 4, 1, 1));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);

    // Pulse train that clips A
    read_edge_segments(earlier);
    moved = 0;
    for (int round = 0; round < 3; round++) begin
      read_windows(windows_a0, windows_b0);
      reg_write(CTRL_ADDR, TABLE_EN);
      wait_ns(2500.0);
      freeze_estimator();
      read_windows(windows_a, windows_b);
      read_edge_segments(after);
      bad = 0;
      for (int x = 0; x < 2; x++) begin
        visits = (((x == 0 ? windows_a - windows_a0 : windows_b - windows_b0)) & 16'hFFFF) / 64 + 1;
        for (int side = 0; side < 2; side++) begin
          sum_offset = 0;
          sum_slope = 0;
          for (int s = 0; s < 8; s++) begin
            if (after[x][s][side] != earlier[x][s][side])
              moved++;
            if ((offset_of(after[x][s][side]) - offset_of(earlier[x][s][side])) > 4 * visits ||
                (offset_of(earlier[x][s][side]) - offset_of(after[x][s][side])) > 4 * visits ||
                (slope_of(after[x][s][side]) - slope_of(earlier[x][s][side])) > visits ||
                (slope_of(earlier[x][s][side]) - slope_of(after[x][s][side])) > visits) begin
              bad++;
              fail($sformatf("TABLE[%0d][%0d] moved from %07h to %07h in %0d visits", 8 * x + s, 63 * side,
                             earlier[x][s][side], after[x][s][side], visits));
            end
            sum_offset += offset_of(after[x][s][side]) - 256 * 63 * side;
            sum_slope += slope_of(after[x][s][side]) - 2048;
          end
          if (sum_offset != 0 || sum_slope != 0) begin
            bad++;
            fail($sformatf("segment %0d of converter %s left the ideal mean: offset sum %0d, slope sum %0d",
                           63 * side, x == 0 ? "A" : "B", sum_offset, sum_slope));
          end
        end
      end
      earlier = after;
      pass($sformatf("clipping pulse train, round %0d: segments 0 and 63 moved at most one step per visit, mean kept", round));
    end
    $display("NOTE %0d edge-segment entries moved during the pulse train", moved);

    // A level in segment 63 of A and segment 0 of B, first with a small offset on one sub-ADC
    scene = SCENE_LEVEL;
    ideal_converters();
    level[0] = 1015.0;
    level[1] = 6.0;
    noise_amp[0] = 2.0;
    noise_amp[1] = 2.0;
    low_flag[1] = 1'b0;
    mis_offset[0][3] = 3.0;
    mis_offset[1][5] = -3.0;
    table_init();
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 8, 4, 1, 1));
    reg_write(CTRL_ADDR, TABLE_EN);
    wait_ns(6000.0);
    freeze_estimator();
    read_edge_segments(after);
    if (offset_of(after[0][3][1]) >= 256 * 63)
      fail($sformatf("A sub-ADC 3 reading 3 codes high in segment 63 was not stepped down: %07h", after[0][3][1]));
    else if (offset_of(after[1][5][0]) <= 0)
      fail($sformatf("B sub-ADC 5 reading 3 codes low in segment 0 was not stepped up: %07h", after[1][5][0]));
    pass("control: unclipped offsets in segments 63 of A and 0 of B are stepped");

    // Same scene with sub-ADC 3 of A clipped and sub-ADC 5 of B at code 0 without a flag
    mis_offset[0][3] = 20.0;
    mis_offset[1][5] = -12.0;
    table_init();
    reg_write(CTRL_ADDR, TABLE_EN);
    wait_ns(6000.0);
    freeze_estimator();
    read_edge_segments(after);
    bad = 0;
    for (int s = 0; s < 8; s++) begin
      if (after[0][s][1] !== ideal_entry(63)) begin
        bad++;
        fail($sformatf("TABLE[%0d][63] reads %07h with A sub-ADC 3 clipped", s, after[0][s][1]));
      end
      if (after[1][s][0] !== ideal_entry(0)) begin
        bad++;
        fail($sformatf("TABLE[%0d][0] reads %07h with B sub-ADC 5 at code 0", 8 + s, after[1][s][0]));
      end
    end
    pass("clipped and zero-code samples left out: segments 63 of A and 0 of B unchanged");
    low_flag[1] = 1'b1;
  endtask

  // DR-2 ESTIMATOR DIRECTION
  task automatic read_skew(output int values [16]);
    logic [31:0] data;
    for (int s = 0; s < 16; s++) begin
      reg_read(SKEW_ADDR + 16'(s), data);
      values[s] = int'($signed(data[11:0]));
    end
  endtask

  task automatic test_estimator();
    logic [31:0] data;
    logic [27:0] entry;
    logic [27:0] shadow [16][64];
    int          values [16];
    int          previous;
    int          sum_a;
    int          sum_b;
    int          target;
    int          written;
    int          windows_a;
    int          windows_b;
    int          windows_a0;
    int          windows_b0;
    int          pointers [2];
    int          moved [2];
    int          bad;
    real         expected;
    // Dense wide pulses give the skew statistic enough slope. The spacing is odd, so that
    // pulse centres fall evenly on the eight sub-ADCs and curvature cancels between them.
    scene = SCENE_PULSES;
    pulse_amp_max = 900.0;
    pulse_spacing = 9.0;
    pulse_width = 5.0;
    uniform_amp = 1'b1;
    base_level = 60.0;
    noise_amp[0] = 0.5;
    noise_amp[1] = 0.5;
    ideal_converters();
    mis_skew[0][3] = 0.05;
    bring_up(0.1, 0.5);
    table_init();
    sb_start(SB_FLAGS);

    // Known skew on A sub-ADC 3
    expected = 0.05 * real'(64'd1 << skew_shift) / real'(diff_gain) * 7.0 / 8.0;
    reg_write(LMS_CFG_ADDR, lms_cfg(6, 8, 4, 1, 8));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    reg_write(CTRL_ADDR, SKEW_EN);
    previous = 0;
    for (int i = 0; i < 10; i++) begin
      wait_ns(1200.0);
      reg_read(SKEW_ADDR + 16'd3, data);
      values[3] = int'($signed(data[11:0]));
      if (values[3] > 2000 || values[3] < -2000)
        fail($sformatf("SKEW[3] ran to %0d", values[3]));
      previous = values[3];
    end
    freeze_estimator();
    read_skew(values);
    sum_a = 0;
    sum_b = 0;
    for (int s = 0; s < 8; s++) begin
      sum_a += values[s];
      sum_b += values[8 + s];
    end
    if (sum_a != 0 || sum_b != 0)
      fail($sformatf("skew coefficients left a zero mean: sums %0d and %0d", sum_a, sum_b));
    if (real'(values[3]) < 0.5 * expected || real'(values[3]) > 1.5 * expected)
      fail($sformatf("SKEW[3] is %0d for a lag of 0.05 samples, expected near %0.0f", values[3], expected));
    pass($sformatf("late A sub-ADC 3: SKEW[3] settled at %0d (expected near %0.0f), bounded, sums zero", values[3], expected));
    for (int s = 0; s < 8; s++)
      if (s != 3 && values[s] >= values[3])
        fail($sformatf("SKEW[%0d] = %0d not below SKEW[3] = %0d", s, values[s], values[3]));

    // Host writes meeting skew steps
    reg_write(CTRL_ADDR, SKEW_EN);
    bad = 0;
    for (int trial = 0; trial < 8; trial++) begin
      reg_read(SKEW_ADDR + 16'd3, data);
      written = int'($signed(data[11:0])) - 80;
      reg_write(SKEW_ADDR + 16'd3, 32'(written) & 32'hFFF);
      reg_read(SKEW_ADDR + 16'd3, data);
      target = int'($signed(data[11:0])) - written;
      if (target < 0 || target > 32 || target % 8 != 0) begin
        bad++;
        fail($sformatf("SKEW[3] written %0d reads back %0d", written, written + target));
      end
      repeat (trial % 4) @(posedge cfg_clk);
    end
    pass("host writes of SKEW[3] while it tracks: read back as written plus whole upward steps");
    freeze_estimator();

    // Quiet segments keep their entries while the pointers move
    table_init();
    for (int t = 0; t < 16; t++)
      for (int e = 0; e < 64; e++)
        shadow[t][e] = ideal_entry(e);
    for (int t = 0; t < 16; t++) begin
      shadow[t][40 + t] = {12'(2000 + t), 16'(256 * (40 + t) + 77 + t)};
      reg_write(table_addr(t, 40 + t), {4'd0, shadow[t][40 + t]});
    end
    scene = SCENE_LEVEL;
    ideal_converters();
    level[0] = 92.0;
    level[1] = 52.0;
    noise_amp[0] = 1.5;
    noise_amp[1] = 1.5;
    reg_write(LMS_CFG_ADDR, lms_cfg(4, 4, 4, 1, 1));
    reg_read(LMS_STATUS_ADDR, data);
    pointers[0] = int'(data[5:0]);
    read_windows(windows_a0, windows_b0);
    reg_write(CTRL_ADDR, TABLE_EN);
    do begin
      wait_ns(400.0);
      read_windows(windows_a, windows_b);
    end while ((((windows_a - windows_a0) & 16'hFFFF) < 3 * 64 || ((windows_b - windows_b0) & 16'hFFFF) < 3 * 64) && $realtime < 50000.0);
    reg_read(LMS_STATUS_ADDR, data);
    pointers[1] = int'(data[5:0]);
    freeze_estimator();
    bad = 0;
    sum_a = 0;
    sum_b = 0;
    moved = '{0, 0};
    for (int t = 0; t < 16; t++)
      for (int e = 0; e < 64; e++) begin
        read_entry(t, e, entry);
        if ((t < 8 && e == 5) || (t >= 8 && e == 3)) begin
          if (t < 8) sum_a += offset_of(entry) - 256 * e;
          else sum_b += offset_of(entry) - 256 * e;
          if ((offset_of(entry) - 256 * e) % 4 != 0)
            fail($sformatf("TABLE[%0d][%0d] offset %0d is off the step grid", t, e, offset_of(entry)));
          if (offset_of(entry) != 256 * e)
            moved[t / 8]++;

          // A's codes all have c[3] set and B's none, so each slope decision equals the
          // offset decision for A and is its mirror for B.
          if (slope_of(entry) - 2048 != ((t < 8) ? 1 : -1) * (offset_of(entry) - 256 * e) / 4)
            fail($sformatf("TABLE[%0d][%0d] reads %07h, slope steps do not follow the offset steps", t, e, entry));
        end else if (entry !== shadow[t][e]) begin
          bad++;
          if (bad <= 8)
            fail($sformatf("quiet TABLE[%0d][%0d] changed from %07h to %07h", t, e, shadow[t][e], entry));
        end
      end
    if (sum_a != 0 || sum_b != 0)
      fail($sformatf("busy segments left the ideal mean: offset sums %0d and %0d", sum_a, sum_b));
    if (moved[0] == 0 || moved[1] == 0)
      fail($sformatf("busy segments never stepped: %0d entries of A and %0d of B moved", moved[0], moved[1]));
    pass($sformatf("quiet scene: %0d and %0d windows, every entry of the 63 quiet segments unchanged, busy segments zero-sum with %0d and %0d entries moved, slope steps tied to offset steps",
                     (windows_a - windows_a0) & 16'hFFFF, (windows_b - windows_b0) & 16'hFFFF, moved[0], moved[1]));

    // Common offset of all B sub-ADCs
    table_init();
    scene = SCENE_PULSES;
    uniform_amp = 1'b0;
    noise_amp[0] = 0.6;
    noise_amp[1] = 0.6;
    pulse_amp_max = 6000.0;
    pulse_spacing = 20.0;
    pulse_width = 3.0;
    base_level = 30.0;
    ideal_converters();
    for (int s = 0; s < 8; s++)
      mis_offset[1][s] = 3.0;
    reg_write(GAIN_CFG_ADDR, 32'h0C08);
    reg_write(CTRL_ADDR, GAIN_EN | OFFSET_EN);
    wait_ns(9000.0);
    reg_read(OFFSET_B_ADDR, data);
    target = int'($signed(data[11:0]));
    if (target < 44 || target > 52)
      fail($sformatf("OFFSET_B is %0d for a B offset of 3 codes, expected 48 +- 4", target));
    reg_read(GAIN_RATIO_ADDR, data);
    if (data[15:0] < 16'h7FC0 || data[15:0] > 16'h8040)
      fail($sformatf("GAIN_RATIO moved to %04h under a common B offset", data[15:0]));
    pass($sformatf("common B offset of 3 codes: OFFSET_B %0d, GAIN_RATIO %04h", target, data[15:0]));

    // GAIN_RATIO written while it tracks
    reg_write(GAIN_RATIO_ADDR, 32'h8400);
    reg_read(GAIN_RATIO_ADDR, data);
    if (data[15:0] < 16'h83FC || data[15:0] > 16'h8400)
      fail($sformatf("GAIN_RATIO written 8400 while tracking reads %04h", data[15:0]));
    reg_write(GAIN_CFG_ADDR, 32'h0C10);
    wait_ns(9000.0);
    reg_read(GAIN_RATIO_ADDR, data);
    if (data[15:0] < 16'h7F00 || data[15:0] > 16'h8100)
      fail($sformatf("GAIN_RATIO did not return from 8400 towards 8000: %04h", data[15:0]));
    pass($sformatf("GAIN_RATIO written while tracking kept the host value and returned to %04h", data[15:0]));
    reg_write(CTRL_ADDR, 32'd0);

    expect_status(32'h0F, 32'h03, "STATUS after the estimator run");
  endtask

  // LIVE SKEW ON B
  // A known skew on B sub-ADC 5 under the workload's returns. B sees the pulses at 1/16 of A's
  // height, so its sign statistic is weak. The coefficient must still cover at least half the
  // way to the skew's value within the run.
  task automatic test_skew_live();
    logic [31:0] data;
    int          values [16];
    int          sum_b;
    int          windows_a;
    int          windows_b;
    int          windows_a0;
    int          windows_b0;
    int          start_b;
    real         expected;
    scene = SCENE_PULSES;
    pulse_amp_max = 9000.0;
    pulse_spacing = 32.0;
    pulse_width = 2.5;
    base_level = 30.0;
    uniform_amp = 1'b0;
    noise_amp[0] = 0.6;
    noise_amp[1] = 0.6;
    ideal_converters();
    mis_skew[1][5] = 0.1;
    bring_up(0.1, 0.5);
    table_init();
    sb_start(SB_FLAGS);
    reg_write(GAIN_RATIO_ADDR, 32'h8000);
    reg_write(OFFSET_B_ADDR, 32'h0);
    for (int s = 0; s < 16; s++)
      reg_write(SKEW_ADDR + 16'(s), 32'h0);
    expected = 0.1 * real'(64'd1 << skew_shift) / real'(diff_gain) * 7.0 / 8.0;
    reg_write(LMS_CFG_ADDR, lms_cfg(7, 8, 4, 1, 8));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    reg_read(SKEW_ADDR + 16'd13, data);
    start_b = int'($signed(data[11:0]));
    read_windows(windows_a0, windows_b0);
    reg_write(CTRL_ADDR, SKEW_EN);
    for (int i = 0; i < 8; i++) begin
      wait_ns(10000.0);
      reg_read(SKEW_ADDR + 16'd13, data);
      values[13] = int'($signed(data[11:0]));
      $display("NOTE %0.0f ns [%s] SKEW[13] %0d, expected near %0.0f", $realtime, test_name, values[13], expected);
    end
    freeze_estimator();
    read_windows(windows_a, windows_b);
    read_skew(values);
    sum_b = 0;
    for (int s = 0; s < 8; s++)
      sum_b += values[8 + s];
    if (sum_b != 0)
      fail($sformatf("B skew coefficients left a zero mean: sum %0d", sum_b));
    if (real'(values[13]) < 0.5 * expected || real'(values[13]) > 1.5 * expected)
      fail($sformatf("SKEW[13] went from %0d to %0d in %0d windows for a B lag of 0.1 samples, expected near %0.0f",
                     start_b, values[13], (windows_b - windows_b0) & 16'hFFFF, expected));
    pass($sformatf("late B sub-ADC 5 under pulse returns: SKEW[13] from %0d to %0d in %0d windows (expected near %0.0f)",
                   start_b, values[13], (windows_b - windows_b0) & 16'hFFFF, expected));
    expect_status(32'h0F, 32'h03, "STATUS after the live skew run");
  endtask

  // ESTIMATOR STEPS AND POSTING
  // Offsets of a noiseless ramp scene, in codes. The error of the first sub-ADC is only the
  // rounding of the ramp, which keeps its count between those of the next four (positive
  // errors) and the last three (negative).
  int ramp_pattern [8] = '{-2, 6, 10, 10, 4, -6, -10, -10};

  function automatic bit zero_sum_decision(input int counts [8], output int direction [8]);
    int above;
    int below;
    int highs;
    int lows;
    highs = 0;
    lows = 0;
    for (int s = 0; s < 8; s++) begin
      above = 0;
      below = 0;
      for (int j = 0; j < 8; j++)
        if (j != s) begin
          above += (counts[j] >= counts[s]);
          below += (counts[j] <= counts[s]);
        end
      direction[s] = (above <= 3) ? 1 : ((below <= 3) ? -1 : 0);
      highs += (above <= 3);
      lows += (below <= 3);
    end
    return highs == 4 && lows == 4;
  endfunction

  // Level patterns in codes above the first code of a segment, listed from role 0. Role 0 of the
  // starved pattern sits one segment up, so it has no hits in the pattern's segment. In the tie
  // pattern roles 1 and 7 sit one segment up, role 3 has a zero error and role 0 an error of -24
  // codes, which gives three positive, three zero and two negative counts.
  int starved_pattern [8] = '{21, 2, 6, 8, 14, 4, 7, 9};
  int tie_pattern [8] = '{4, 16, 14, 10, 6, 1, 14, 16};
  logic [27:0] table_expected [16][64];
  int          pattern_moves = 0;       // entries that the visits so far were expected to step

  function automatic void place_pattern(input int x, input int segment, input int pattern [8], input int rotation);
    level[x] = real'(16 * segment);
    for (int s = 0; s < 8; s++)
      mis_offset[x][s] = real'(pattern[(s + 8 - rotation) % 8]);
  endfunction

  // In a noiseless level scene with zero skew coefficients every counted sample of a sub-ADC has
  // the same error, so a count is its error sign times its hits. The patterns give the same
  // decision for any hit numbers. MIN_HITS is 0 or 1, so only a sub-ADC outside the segment
  // can fall short.
  function automatic void pattern_decision(input int x, input int segment, input int min_hits,
                                           output int offset_dir [8], output int slope_dir [8]);
    int          code [8];
    int          y [8];
    int          offset_count [8];
    int          slope_count [8];
    int          error;
    bit          short;
    logic [27:0] entry;
    short = 1'b0;
    for (int s = 0; s < 8; s++) begin
      code[s] = int'(level[x] + mis_offset[x][s]);
      entry = table_expected[8 * x + s][code[s] / 16];
      y[s] = offset_of(entry) + ((slope_of(entry) * (code[s] % 16)) >>> 7);
    end
    for (int s = 0; s < 8; s++) begin
      error = 2 * y[s] - y[(s + 7) % 8] - y[(s + 1) % 8];
      if (code[s] / 16 == segment) begin
        offset_count[s] = (error > 0) ? 1 : ((error < 0) ? -1 : 0);
        slope_count[s] = (code[s] % 16 >= 8) ? offset_count[s] : -offset_count[s];
      end else begin
        offset_count[s] = 0;
        slope_count[s] = 0;
        short |= (min_hits > 0);
      end
    end
    if (short || !zero_sum_decision(offset_count, offset_dir))
      for (int s = 0; s < 8; s++)
        offset_dir[s] = 0;
    if (short || !zero_sum_decision(slope_count, slope_dir))
      for (int s = 0; s < 8; s++)
        slope_dir[s] = 0;
  endfunction

  function automatic bit segments_ideal(input int x, input int segment);
    for (int s = 0; s < 8; s++)
      if (table_expected[8 * x + s][segment] !== ideal_entry(segment) ||
          table_expected[8 * x + s][segment + 1] !== ideal_entry(segment + 1))
        return 1'b0;
    return 1'b1;
  endfunction

  // One window on a pattern placed a few segments ahead of each pointer, on two segments that are
  // still on the ideal line. Only even segments are used, so that for role 0 of the tie pattern
  // twice the code and the neighbour sum lie on either side of an odd multiple of 32 codes. After
  // the pointers have moved on, the table of the sub-ADC in role 0 is read, or every table with
  // all_tables set. OFS_STEP is 4 and SLOPE_STEP 2.
  task automatic pattern_visit(input int pattern [8], input int rotation, input int min_hits, input bit all_tables,
                               input string what);
    logic [31:0] data;
    logic [27:0] entry;
    int          segment [2];
    int          distance;
    int          offset_dir [8];
    int          slope_dir [8];
    int          t;
    bit          passed;
    real         t0;
    reg_read(LMS_STATUS_ADDR, data);
    for (int x = 0; x < 2; x++) begin
      segment[x] = (int'((x == 0) ? data[5:0] : data[13:8]) + 7) & 62;
      for (int tries = 0; tries < 32 && !segments_ideal(x, segment[x]); tries++)
        segment[x] = (segment[x] + 2) & 62;
      place_pattern(x, segment[x], pattern, rotation);
    end

    t0 = $realtime;
    do begin
      reg_read(LMS_STATUS_ADDR, data);
      passed = 1'b1;
      for (int x = 0; x < 2; x++) begin
        distance = (int'((x == 0) ? data[5:0] : data[13:8]) - segment[x]) & 63;
        passed &= distance >= 2 && distance < 32;
      end
    end while (!passed && $realtime - t0 < 10000.0);
    if (!passed)
      fail($sformatf("%s: pointers at %0d and %0d did not pass segments %0d and %0d", what, data[5:0], data[13:8], segment[0], segment[1]));

    for (int x = 0; x < 2; x++)
      for (int e = segment[x]; e <= segment[x] + 1; e++) begin
        pattern_decision(x, e, min_hits, offset_dir, slope_dir);
        for (int s = 0; s < 8; s++)
          pattern_moves += (offset_dir[s] != 0 || slope_dir[s] != 0);
        for (int s = 0; s < 8; s++)
          table_expected[8 * x + s][e] = {12'(slope_of(table_expected[8 * x + s][e]) - 2 * slope_dir[s]),
                                          16'(offset_of(table_expected[8 * x + s][e]) - 4 * offset_dir[s])};
      end

    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++)
        if (all_tables || s == rotation) begin
          t = 8 * x + s;
          read_entry(t, segment[x], entry);
          if (entry !== table_expected[t][segment[x]])
            fail($sformatf("%s, rotation %0d: TABLE[%0d][%0d] reads %07h, expected %07h", what, rotation, t, segment[x], entry,
                           table_expected[t][segment[x]]));
        end
  endtask

  task automatic test_estimator_steps();
    logic [31:0] data;
    logic [31:0] held [2];
    int          start_values [16];
    int          end_values [16];
    int          counts [8];
    int          direction [8];
    int          error;
    int          span;
    int          steps;
    int          windows_a;
    int          windows_b;
    int          windows_a0;
    int          windows_b0;
    int          advance;
    int          target;
    int          segments [2];
    int          sign;
    real         t0;
    logic [27:0] written;
    logic [27:0] entry;
    logic [27:0] expected;
    // One sub-ADC at a time without hits in the segment. Skew coefficients are still zero.
    scene = SCENE_LEVEL;
    ideal_converters();
    noise_amp[0] = 0.0;
    noise_amp[1] = 0.0;
    table_init();
    for (int t = 0; t < 16; t++)
      for (int e = 0; e < 64; e++)
        table_expected[t][e] = ideal_entry(e);
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 0, 4, 2, 1));
    reg_write(CTRL_ADDR, TABLE_EN);
    pattern_moves = 0;
    pattern_visit(starved_pattern, 0, 0, 1'b1, "MIN_HITS 0, one sub-ADC without hits");
    if (pattern_moves == 0)
      fail("the starved pattern gives no decision with MIN_HITS 0");
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 1, 4, 2, 1));
    for (int rotation = 0; rotation < 8; rotation++)
      pattern_visit(starved_pattern, rotation, 1, 1'b0, "MIN_HITS 1, one sub-ADC without hits");
    pass($sformatf("one sub-ADC without hits: MIN_HITS 0 stepped %0d entries, MIN_HITS 1 skipped the segment with each sub-ADC of A and B in turn",
                   pattern_moves));

    // Fourth and fifth offset counts tied, with a zero error and a large negative error among them
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 0, 4, 2, 1));
    pattern_moves = 0;
    for (int rotation = 0; rotation < 8; rotation++)
      pattern_visit(tie_pattern, rotation, 0, 1'b0, "offset counts tied");
    if (pattern_moves == 0)
      fail("the tie pattern gives no slope decision");
    freeze_estimator();
    pass($sformatf("tied offset counts in 8 rotations: no offset step, %0d slope steps expected, the tables read back agree", pattern_moves));

    scene = SCENE_RAMP;
    ideal_converters();
    noise_amp[0] = 0.0;
    noise_amp[1] = 0.0;
    table_init();
    sb_start(SB_FLAGS);
    reg_write(LMS_CFG_ADDR, lms_cfg(6, 8, 4, 1, 1));

    // Skew steps for the pattern in every rotation, both converters
    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int x = 0; x < 2; x++)
        for (int s = 0; s < 8; s++)
          mis_offset[x][(s + rotation) % 8] = real'(ramp_pattern[s]);
      for (int s = 0; s < 8; s++) begin
        error = 2 * ramp_pattern[(s + 8 - rotation) % 8] - ramp_pattern[(s + 7 - rotation) % 8] - ramp_pattern[(s + 9 - rotation) % 8];
        counts[s] = (error > 0) ? 1 : ((error < 0) ? -1 : 0);
      end
      if (!zero_sum_decision(counts, direction))
        fail($sformatf("ramp pattern in rotation %0d gives no skew decision", rotation));
      wait_ns(200.0);
      read_skew(start_values);
      read_windows(windows_a0, windows_b0);
      reg_write(CTRL_ADDR, SKEW_EN);
      wait_ns(1000.0);
      reg_write(CTRL_ADDR, 32'd0);
      read_windows(windows_a, windows_b);
      read_skew(end_values);
      for (int x = 0; x < 2; x++) begin
        span = (((x == 0) ? windows_a - windows_a0 : windows_b - windows_b0)) & 16'hFFFF;
        steps = (end_values[8 * x + rotation] - start_values[8 * x + rotation]) * direction[rotation];
        if (steps < span - 4 || steps > span)
          fail($sformatf("rotation %0d: converter %s stepped %0d times in %0d windows", rotation, x == 0 ? "A" : "B", steps, span));
        for (int s = 0; s < 8; s++)
          if (end_values[8 * x + s] - start_values[8 * x + s] != direction[s] * steps)
            fail($sformatf("rotation %0d: SKEW[%0d] moved from %0d to %0d, expected %0d steps %s", rotation, 8 * x + s,
                           start_values[8 * x + s], end_values[8 * x + s], steps, direction[s] > 0 ? "up" : "down"));
      end
    end
    pass("ramp with fixed error signs in 8 rotations: every skew coefficient of A and B stepped once per window, up for the four high sub-ADCs");

    // Updates posted to a segment that no lane reads wait for the time-out
    scene = SCENE_LEVEL;
    ideal_converters();
    level[0] = 92.0;
    level[1] = 52.0;
    noise_amp[0] = 1.5;
    noise_amp[1] = 1.5;
    reg_write(LMS_CFG_ADDR, lms_cfg(4, 4, 4, 1, 1));
    reg_write(LMS_TIMEOUT_ADDR, 32'hFFFF);
    reg_write(CTRL_ADDR, TABLE_EN);
    wait_ns(300.0);
    reg_read(LMS_STATUS_ADDR, held[0]);
    read_windows(windows_a0, windows_b0);
    wait_ns(1000.0);
    reg_read(LMS_STATUS_ADDR, held[1]);
    read_windows(windows_a, windows_b);
    if (held[0][31:16] !== 16'hFFFF || held[1] !== held[0])
      fail($sformatf("LMS_STATUS %08h then %08h, expected all 16 updates pending and the pointers held", held[0], held[1]));
    if (windows_a != windows_a0 || windows_b != windows_b0)
      fail($sformatf("windows counted on while updates were pending: A %0d to %0d, B %0d to %0d", windows_a0, windows_a, windows_b0, windows_b));
    if (held[0][5:0] == 6'd5 || held[0][13:8] == 6'd3)
      fail($sformatf("LMS_STATUS %08h: pointer held on a segment that the lanes read", held[0]));
    pass($sformatf("LMS_STATUS %08h: updates of quiet segments stay pending and the pointers wait", held[0]));

    reg_write(LMS_TIMEOUT_ADDR, 32'd40);
    wait_ns(1500.0);
    reg_write(LMS_TIMEOUT_ADDR, 32'hFFFF);
    wait_ns(300.0);
    reg_read(LMS_STATUS_ADDR, data);
    read_windows(windows_a0, windows_b0);
    if (data[31:16] !== 16'hFFFF)
      fail($sformatf("LMS_STATUS %08h after the time-out was raised again, expected all updates pending", data));
    for (int x = 0; x < 2; x++) begin
      advance = int'((x == 0) ? data[5:0] - held[1][5:0] : data[13:8] - held[1][13:8]);
      span = (((x == 0) ? windows_a0 - windows_a : windows_b0 - windows_b)) & 16'hFFFF;
      if (span < 4 || advance != span % 64)
        fail($sformatf("converter %s: pointer moved %0d segments in %0d windows after the time-out", x == 0 ? "A" : "B", advance, span));
    end
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    reg_write(CTRL_ADDR, 32'd0);
    wait_ns(200.0);
    reg_expect(LMS_STATUS_ADDR, 32'hFFFF0000, 32'h0, "no updates pending after TABLE_EN cleared");
    pass("short time-out: pending updates written through free slots, pointer and window count advance together");

    // A host write to an entry with an update pending takes that update's step when the
    // time-out fetches it. The down step of A sub-ADC 0 from near full scale must saturate.
    set_level_pattern(20, 9, 3.0);
    reg_write(LMS_CFG_ADDR, lms_cfg(9, 8, 4, 2, 1));
    reg_write(CTRL_ADDR, TABLE_EN);
    reg_read(LMS_STATUS_ADDR, data);
    target = int'(data[5:0]) + 2;
    if (target > 61)
      target = 2;
    set_level_pattern(target, 9, 3.0);
    do
      reg_read(LMS_STATUS_ADDR, data);
    while (int'(data[5:0]) != target && $realtime < 250000.0);
    reg_write(LMS_TIMEOUT_ADDR, 32'hFFFF);
    wait_ns(100.0);
    level[0] = real'(16 * ((target + 20) % 60 + 2) + 12);
    wait_ns(600.0);
    reg_read(LMS_STATUS_ADDR, data);
    if (int'(data[5:0]) != target || data[23:16] !== 8'hFF)
      fail($sformatf("LMS_STATUS %08h, expected all eight updates of A pending on segment %0d", data, target));
    written = {12'(2048 + 40), 16'h8002};
    reg_write(table_addr(0, target), {4'd0, written});
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    reg_write(CTRL_ADDR, 32'd0);
    wait_ns(300.0);
    read_entry(0, target, entry);
    if (entry !== {12'(2048 + 40 - 2), 16'h8000})
      fail($sformatf("TABLE[0][%0d] written %07h with a down step pending reads %07h, expected %07h", target, written, entry,
                     {12'(2048 + 40 - 2), 16'h8000}));
    reg_expect(LMS_STATUS_ADDR, 32'h00FF0000, 32'h0, "updates of A written after the time-out");
    reg_write(table_addr(0, target), {4'd0, ideal_entry(target)});
    pass($sformatf("host write to TABLE[0][%0d] while its update waited: step applied after it, offset saturated at -32768", target));

    // Fields with fewer hits than MIN_HITS are skipped
    set_level_pattern(30, 40, 3.0);
    reg_write(LMS_CFG_ADDR, lms_cfg(5, 255, 4, 2, 1));
    table_init();
    read_windows(windows_a0, windows_b0);
    reg_write(CTRL_ADDR, TABLE_EN);
    do begin
      wait_ns(1000.0);
      read_windows(windows_a, windows_b);
    end while ((((windows_a - windows_a0) & 16'hFFFF) < 70 || ((windows_b - windows_b0) & 16'hFFFF) < 70) && $realtime < 250000.0);
    reg_write(CTRL_ADDR, 32'd0);
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++) begin
        read_entry(8 * x + s, (x == 0) ? 30 : 40, entry);
        if (entry !== ideal_entry((x == 0) ? 30 : 40))
          fail($sformatf("TABLE[%0d][%0d] reads %07h with MIN_HITS 255 above every hit count", 8 * x + s, (x == 0) ? 30 : 40, entry));
      end
    pass("MIN_HITS 255: a full pointer sweep over a level pattern left segments 30 of A and 40 of B on the ideal line");

    // Window counts pass bit 11
    reg_write(LMS_CFG_ADDR, lms_cfg(4, 4, 4, 1, 1));
    read_windows(windows_a0, windows_b0);
    do begin
      wait_ns(5000.0);
      read_windows(windows_a, windows_b);
    end while (((windows_a - windows_a0) & 16'hFFFF) < 2100 && $realtime < 180000.0);
    span = (windows_a - windows_a0) & 16'hFFFF;
    if (span < 2100 || (((windows_b - windows_b0) & 16'hFFFF) - span) > 1 || (span - ((windows_b - windows_b0) & 16'hFFFF)) > 1)
      fail($sformatf("WINDOWS counted %0d windows of A and %0d of B", span, (windows_b - windows_b0) & 16'hFFFF));
    pass($sformatf("WINDOWS: %0d windows of A and %0d of B counted past 2048", span, (windows_b - windows_b0) & 16'hFFFF));

    // Step sizes written while updates are pending
    // The pattern moves one segment up before the window ends, so the updates of both converters
    // wait with OFS_STEP 4 and SLOPE_STEP 2 while LMS_CFG is written with 11 and 7.
    table_init();
    reg_write(LMS_CFG_ADDR, lms_cfg(9, 8, 4, 2, 1));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    reg_write(CTRL_ADDR, TABLE_EN);
    reg_read(LMS_STATUS_ADDR, data);
    for (int x = 0; x < 2; x++) begin
      segments[x] = int'((x == 0) ? data[5:0] : data[13:8]) + 2;
      if (segments[x] > 60)
        segments[x] = 2;
    end
    set_level_pattern(segments[0], segments[1], 3.0);
    t0 = $realtime;
    do
      reg_read(LMS_STATUS_ADDR, data);
    while ((int'(data[5:0]) != segments[0] || int'(data[13:8]) != segments[1]) && $realtime - t0 < 10000.0);
    reg_write(LMS_TIMEOUT_ADDR, 32'hFFFF);
    wait_ns(100.0);
    level[0] = real'(16 * (segments[0] + 1) + 12);
    level[1] = real'(16 * (segments[1] + 1) + 12);
    wait_ns(600.0);
    reg_read(LMS_STATUS_ADDR, data);
    if (int'(data[5:0]) != segments[0] || int'(data[13:8]) != segments[1] || data[31:16] !== 16'hFFFF)
      fail($sformatf("LMS_STATUS %08h, expected all 16 updates pending on segment %0d of A and %0d of B", data, segments[0], segments[1]));
    reg_write(LMS_CFG_ADDR, lms_cfg(9, 8, 11, 7, 1));

    // A's updates by lane reads, B's through free slots
    level[0] = real'(16 * segments[0] + 12);
    wait_ns(100.0);
    level[0] = real'(16 * (segments[0] + 1) + 12);
    reg_read(LMS_STATUS_ADDR, data);
    if (int'(data[5:0]) != segments[0] + 1 || data[23:16] !== 8'h00 || int'(data[13:8]) != segments[1] || data[31:24] !== 8'hFF)
      fail($sformatf("LMS_STATUS %08h, expected A's updates written by lane reads and B's still pending", data));
    reg_write(LMS_TIMEOUT_ADDR, 32'd8);
    wait_ns(700.0);
    reg_write(CTRL_ADDR, 32'd0);

    // Old sizes on the held segment, new sizes on the next
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 8; s++) begin
        sign = (mis_offset[x][s] > 0.0) ? -1 : 1;
        read_entry(8 * x + s, segments[x], entry);
        expected = {12'(2048 + 2 * sign), 16'(256 * segments[x] + 4 * sign)};
        if (entry !== expected)
          fail($sformatf("TABLE[%0d][%0d] reads %07h, expected %07h from OFS_STEP 4 and SLOPE_STEP 2 at posting, not 11 and 7 written while pending",
                         8 * x + s, segments[x], entry, expected));
        read_entry(8 * x + s, segments[x] + 1, entry);
        expected = {12'(2048 + 7 * sign), 16'(256 * (segments[x] + 1) + 11 * sign)};
        if (entry !== expected)
          fail($sformatf("TABLE[%0d][%0d] reads %07h, expected %07h from OFS_STEP 11 and SLOPE_STEP 7 at the next posting",
                         8 * x + s, segments[x] + 1, entry, expected));
      end
    pass($sformatf("LMS_CFG steps written while 16 updates waited: segments %0d of A and %0d of B stepped by the sizes at posting, the next segments by the new sizes",
                   segments[0], segments[1]));
    expect_status(32'h0F, 32'h03, "STATUS after the estimator steps run");
  endtask

  // MAIN
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    // A run can override the sign-off period, and the converter clocks follow the core.
    void'($value$plusargs("core_period_ns=%f", core_period));
    if (test_name == "collisions")
      watchdog_ns = 300000.0;
    watchdog_ns = core_time(watchdog_ns);
    if (core_period > NOMINAL_CORE_PERIOD)
      ack_limit = ACK_LIMIT + int'($ceil(24.0 * (core_period - NOMINAL_CORE_PERIOD) / cfg_period));
    $display("NOTE core_clk and converter clocks %0.3f ns, cfg_clk %0.3f ns, cfg_ack limit %0d cfg_clk cycles", core_period, cfg_period, ack_limit);
    set_taps(7);
    ideal_converters();
    fork
      watchdog();
      cfg_agent();
    join_none
    if (!(test_name inside {"workload", "register_port", "resets_core", "resets_converter", "frame_errors", "align", "fusion", "snapshot", "collisions", "clipping", "estimator", "skew_live"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  task automatic end_test();
    repeat (50) @(negedge core_clk);
    finish_run();
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "register_port") begin
      test_register_port();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets_core") begin
      test_resets_core();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets_converter") begin
      test_resets_converter();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "frame_errors") begin
      test_frame_errors();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "align") begin
      test_align();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fusion") begin
      test_fusion();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "snapshot") begin
      test_snapshot();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collisions") begin
      test_collisions();
      test_estimator_steps();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "clipping") begin
      test_clipping();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "estimator") begin
      test_estimator();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "skew_live") begin
      test_skew_live();
      end_test();
    end
  end

endmodule
