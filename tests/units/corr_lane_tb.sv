`timescale 1ns / 1ps
module corr_lane_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_frame;
  logic [9:0]  in_code;
  logic        in_ovr;
  logic        out_valid;
  logic        out_frame;
  logic [9:0]  out_code;
  logic        out_ovr;
  logic [16:0] out_y;
  logic [1:0]  post_valid;
  logic [5:0]  post_segment;
  logic [3:0]  post_offset_dir;
  logic [3:0]  post_slope_dir;
  logic        timeout;
  logic [3:0]  offset_step;
  logic [3:0]  slope_step;
  logic [1:0]  pending;
  logic        host_req;
  logic        host_we;
  logic        host_table;
  logic [5:0]  host_entry;
  logic [27:0] host_wdata;
  logic        host_done;
  logic [27:0] host_rdata;
  logic [1:0]  init_req;
  logic [5:0]  init_entry;
  logic [1:0]  init_done;

  always #5 clk = ~clk;

  corr_lane dut (.*);

  // FORMULAS
  function automatic int step_of(input logic [1:0] direction, input logic [3:0] step);
    if (direction == 2'b01)
      return int'(step);
    if (direction == 2'b11)
      return -int'(step);
    return 0;
  endfunction

  function automatic logic [27:0] stepped(input logic [27:0] entry, input int offset_delta, input int slope_delta);
    int offset;
    int slope;
    offset = int'($signed(entry[15:0])) + offset_delta;
    slope = int'(entry[27:16]) + slope_delta;
    if (offset > 32767)
      offset = 32767;
    if (offset < -32768)
      offset = -32768;
    if (slope > 4095)
      slope = 4095;
    if (slope < 0)
      slope = 0;
    return {12'(slope), 16'(offset)};
  endfunction

  function automatic logic [16:0] corrected(input logic [27:0] entry, input logic [3:0] fraction);
    int y;
    y = int'($signed(entry[15:0])) + ((int'(entry[27:16]) * int'(fraction)) >>> 7);
    return 17'(y);
  endfunction

  function automatic logic [27:0] ideal(input logic [5:0] entry);
    return {12'h800, 16'(256 * int'(entry))};
  endfunction

  // MODEL STATE
  logic [27:0] mem [2][64];
  bit          m_pend [2];
  logic [5:0]  m_seg [2];
  int          m_odelta [2];
  int          m_sdelta [2];
  bit          m_hit [2];
  logic [27:0] m_hit_entry [2];
  bit          m_fetch [2];
  logic [27:0] m_fetch_entry [2];
  bit          m_fetch_due [2];
  bit          m_init_hold [2];
  bit          m_hstage;
  bit          m_hstage_read;
  logic [27:0] m_hstage_entry;
  bit          m_hdone;
  logic [27:0] m_hrdata;
  bit          m_hhold;
  bit          m_v1;
  bit          m_v2;
  logic [27:0] m_entry1;
  logic [3:0]  m_frac1;
  bit          m_frame1;
  logic [9:0]  m_code1;
  bit          m_ovr1;
  logic [16:0] m_y2;
  bit          m_frame2;
  logic [9:0]  m_code2;
  bit          m_ovr2;
  bit          checking;

  typedef enum {NONE, LANE, HOST_WRITE, INIT, ESTIMATOR, HOST_READ, FETCH} slot_t;

  int errors;
  int cycles;

  // COVERAGE
  int n_hit_write;
  int n_fetch_write;
  int n_host_beats_estimator;
  int n_host_read_after_estimator;
  int n_init_write;
  int n_blocked_by_read;
  int n_host_write;
  int n_host_read;
  int n_fetch_cancel;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycles, what);
  endtask

  // One cycle of the model, evaluated with this cycle's inputs before the clock edge
  task automatic model_cycle();
    bit          lane [2];
    bit          open;
    bit          hw [2];
    bit          hr [2];
    bit          iw [2];
    bit          ew [2];
    bit          fr [2];
    slot_t       slot [2];
    logic [5:0]  addr [2];
    logic [27:0] data [2];
    bit          we [2];
    bit          n_hit [2];
    bit          n_fetch [2];
    bit          n_fetch_due [2];
    bit          n_init_hold [2];
    logic [27:0] read_entry [2];
    bit          host_granted;
    bit          n_v1;
    logic [27:0] n_entry1;

    open = !(m_hstage || m_hdone || m_hhold);
    for (int t = 0; t < 2; t++) begin
      lane[t] = in_valid && (in_frame == (t == 0));
      hw[t] = host_req && open && host_we && (host_table == 1'(t));
      hr[t] = host_req && open && !host_we && (host_table == 1'(t));
      iw[t] = init_req[t] && !m_init_hold[t];
      ew[t] = m_hit[t] || m_fetch_due[t];
      fr[t] = timeout && m_pend[t] && !m_fetch[t];

      // priority: host write, init write, estimator write, host read, free-slot read
      slot[t] = NONE;
      if (lane[t])
        slot[t] = LANE;
      else if (hw[t])
        slot[t] = HOST_WRITE;
      else if (iw[t])
        slot[t] = INIT;
      else if (ew[t])
        slot[t] = ESTIMATOR;
      else if (hr[t])
        slot[t] = HOST_READ;
      else if (fr[t])
        slot[t] = FETCH;

      if (lane[t] && ew[t])
        n_blocked_by_read++;
      if (slot[t] == HOST_WRITE && ew[t])
        n_host_beats_estimator++;
      if (slot[t] == ESTIMATOR && hr[t])
        n_host_read_after_estimator++;

      we[t] = 0;
      addr[t] = 'x;
      data[t] = 'x;
      read_entry[t] = 'x;
      case (slot[t])
        LANE: begin
          addr[t] = in_code[9:4];
          read_entry[t] = mem[t][addr[t]];
        end
        HOST_WRITE: begin
          we[t] = 1;
          addr[t] = host_entry;
          data[t] = host_wdata;
          n_host_write++;
        end
        INIT: begin
          we[t] = 1;
          addr[t] = init_entry;
          data[t] = ideal(init_entry);
          n_init_write++;
        end
        ESTIMATOR: begin
          we[t] = 1;
          addr[t] = m_seg[t];
          data[t] = m_hit[t] ? m_hit_entry[t] : m_fetch_entry[t];
          if (m_hit[t])
            n_hit_write++;
          else
            n_fetch_write++;
        end
        HOST_READ: begin
          addr[t] = host_entry;
          read_entry[t] = mem[t][addr[t]];
          n_host_read++;
        end
        FETCH: begin
          addr[t] = m_seg[t];
          read_entry[t] = mem[t][addr[t]];
        end
        default: ;
      endcase

      n_hit[t] = lane[t] && m_pend[t] && in_code[9:4] == m_seg[t];
      n_fetch[t] = slot[t] == FETCH;
      n_fetch_due[t] = m_fetch[t] && !we[t];
      if (m_fetch[t] && we[t])
        n_fetch_cancel++;
      n_init_hold[t] = slot[t] == INIT;
    end

    // No RAM write may meet a lane read of the same table
    if (!rst) begin
      assert (!(dut.u_table_frame.u_macro.we_in && in_valid && in_frame))
        else fail("frame table written in its read cycle");
      assert (!(dut.u_table_other.u_macro.we_in && in_valid && !in_frame))
        else fail("other table written in its read cycle");
    end

    // compare with the RAM ports
    if (checking) begin
      if (dut.u_table_frame.u_macro.we_in !== we[0] || dut.u_table_other.u_macro.we_in !== we[1])
        fail($sformatf("write enable %b%b expected %b%b (slots %s %s)", dut.u_table_other.u_macro.we_in,
                       dut.u_table_frame.u_macro.we_in, we[1], we[0], slot[1].name(), slot[0].name()));
      for (int t = 0; t < 2; t++) begin
        if (slot[t] != NONE) begin
          logic [5:0] port_addr;
          logic [27:0] port_data;
          logic port_ce;
          port_addr = t == 0 ? dut.u_table_frame.u_macro.addr_in : dut.u_table_other.u_macro.addr_in;
          port_data = t == 0 ? dut.u_table_frame.u_macro.wd_in : dut.u_table_other.u_macro.wd_in;
          port_ce = t == 0 ? dut.u_table_frame.u_macro.ce_in : dut.u_table_other.u_macro.ce_in;
          if (port_ce !== 1'b1 || port_addr !== addr[t])
            fail($sformatf("table %0d slot %s: ce %b addr %0d expected %0d", t, slot[t].name(), port_ce, port_addr, addr[t]));
          if (we[t] && port_data !== data[t])
            fail($sformatf("table %0d slot %s: data %h expected %h", t, slot[t].name(), port_data, data[t]));
        end
      end
      if (init_done !== {n_init_hold[1], n_init_hold[0]})
        fail($sformatf("init_done %b expected %b", init_done, {n_init_hold[1], n_init_hold[0]}));
    end

    // advance the model to the clock edge
    host_granted = 0;
    for (int t = 0; t < 2; t++) begin
      if (slot[t] == HOST_WRITE || slot[t] == HOST_READ) begin
        host_granted = 1;
        m_hstage_read = slot[t] == HOST_READ;
        m_hstage_entry = read_entry[t];
      end
    end
    n_v1 = in_valid;
    n_entry1 = in_valid ? read_entry[in_frame ? 0 : 1] : '0;

    m_hrdata = (m_hstage && m_hstage_read) ? m_hstage_entry : '0;
    m_hhold = m_hdone;
    m_hdone = m_hstage;
    m_hstage = host_granted;

    m_v2 = m_v1;
    m_y2 = m_v1 ? corrected(m_entry1, m_frac1) : '0;
    m_frame2 = m_frame1;
    m_code2 = m_code1;
    m_ovr2 = m_ovr1;
    m_v1 = n_v1;
    m_entry1 = n_entry1;
    m_frac1 = in_code[3:0];
    m_frame1 = in_frame;
    m_code1 = in_code;
    m_ovr1 = in_ovr;

    for (int t = 0; t < 2; t++) begin
      if (n_hit[t])
        m_hit_entry[t] = stepped(read_entry[t], m_odelta[t], m_sdelta[t]);
      if (n_fetch[t])
        m_fetch_entry[t] = stepped(read_entry[t], m_odelta[t], m_sdelta[t]);
      if (we[t])
        mem[t][addr[t]] = data[t];
      if (slot[t] == ESTIMATOR)
        m_pend[t] = 0;
      if (post_valid[t]) begin
        m_pend[t] = 1;
        m_seg[t] = post_segment;
        m_odelta[t] = step_of(post_offset_dir[2*t +: 2], offset_step);
        m_sdelta[t] = step_of(post_slope_dir[2*t +: 2], slope_step);
      end
      m_hit[t] = n_hit[t];
      m_fetch[t] = n_fetch[t];
      m_fetch_due[t] = n_fetch_due[t];
      m_init_hold[t] = n_init_hold[t];
    end
  endtask

  task automatic model_reset();
    for (int t = 0; t < 2; t++) begin
      m_pend[t] = 0;
      m_hit[t] = 0;
      m_fetch[t] = 0;
      m_fetch_due[t] = 0;
      m_init_hold[t] = 0;
    end
    m_hstage = 0;
    m_hdone = 0;
    m_hhold = 0;
    m_hrdata = '0;
    m_v1 = 0;
    m_v2 = 0;
    m_y2 = '0;
    m_entry1 = '0;
  endtask

  // Registered outputs after the clock edge
  task automatic check_outputs();
    if (!checking)
      return;
    if (out_valid !== m_v2 || out_y !== m_y2)
      fail($sformatf("out_valid %b out_y %h expected %b %h", out_valid, out_y, m_v2, m_y2));
    if (m_v2 && (out_frame !== m_frame2 || out_code !== m_code2 || out_ovr !== m_ovr2))
      fail("side outputs not delayed by two cycles");
    if (pending !== {1'(m_pend[1]), 1'(m_pend[0])})
      fail($sformatf("pending %b expected %b%b", pending, m_pend[1], m_pend[0]));
    if (host_done !== m_hdone || host_rdata !== m_hrdata)
      fail($sformatf("host_done %b rdata %h expected %b %h", host_done, host_rdata, m_hdone, m_hrdata));
  endtask

  // STIMULUS
  bit   stuck_frame;
  int   idle_gap;
  bit   host_active;
  int   host_stale;
  bit   init_active;
  int   init_next;
  int   post_chance;

  task automatic drive_idle();
    in_valid = 0;
    in_frame = 0;
    in_code = '0;
    in_ovr = 0;
    post_valid = '0;
    post_segment = '0;
    post_offset_dir = '0;
    post_slope_dir = '0;
    timeout = 0;
    host_req = 0;
    host_we = 0;
    host_table = 0;
    host_entry = '0;
    host_wdata = '0;
    init_req = '0;
    init_entry = '0;
  endtask

  // Advance one cycle: model with the driven inputs, clock edge, then check
  task automatic step();
    #1;
    model_cycle();
    @(negedge clk);
    cycles++;
    check_outputs();
  endtask

  // Random inputs for one cycle, following the handshake rules of the contract
  task automatic drive_random(input int mode);
    // lane traffic
    if (mode == 0) begin
      in_valid = 0;
    end else if (idle_gap > 0) begin
      in_valid = 0;
      idle_gap--;
    end else begin
      in_valid = 1;
      if (!(stuck_frame && $urandom_range(0, 3) == 0))
        in_frame = !in_frame;
      if ($urandom_range(0, 60) == 0)
        idle_gap = $urandom_range(1, 5);
    end
    in_ovr = 1'($urandom);
    in_code = 10'($urandom);
    for (int t = 0; t < 2; t++)
      if (m_pend[t] && in_valid && (in_frame == (t == 0)) && $urandom_range(0, 99) < 12)
        in_code[9:4] = m_seg[t];

    // postings
    post_valid = '0;
    if (!m_pend[0] && !m_pend[1] && $urandom_range(0, 99) < post_chance) begin
      post_valid = 2'($urandom_range(1, 3));
      post_segment = 6'($urandom);
      post_offset_dir = 4'($urandom);
      post_slope_dir = 4'($urandom);
    end
    if ($urandom_range(0, 200) == 0) begin
      offset_step = 4'($urandom);
      slope_step = 4'($urandom);
    end
    if ($urandom_range(0, 150) == 0)
      timeout = !timeout;

    // host access, held until host_done
    // A stale request stays up through the cycle after host_done.
    if (host_stale > 0) begin
      host_stale--;
      if (host_stale == 0)
        host_req = 0;
    end
    if (host_active && host_done) begin
      host_active = 0;
      if ($urandom_range(0, 1) == 0)
        host_stale = 2;
      else
        host_req = 0;
    end else if (!host_active && host_stale == 0 && !host_req && $urandom_range(0, 99) < 15) begin
      host_active = 1;
      host_req = 1;
      host_we = 1'($urandom);
      host_table = 1'($urandom);
      host_entry = $urandom_range(0, 3) == 0 ? m_seg[host_table] : 6'($urandom);
      host_wdata = 28'($urandom);
    end

    // table init, one entry at a time for both tables
    if (init_active) begin
      for (int t = 0; t < 2; t++)
        if (m_init_hold[t])
          init_req[t] = 0;
      if (init_req == 2'b00) begin
        if (init_next == 64) begin
          init_active = 0;
        end else begin
          init_entry = 6'(init_next);
          init_req = 2'b11;
          init_next++;
        end
      end
    end else if ($urandom_range(0, 2000) == 0 && mode != 3) begin
      init_active = 1;
      init_next = 0;
    end
  endtask

  int directed_errors;

  initial begin
    logic [27:0] value;
    logic [27:0] host_value;
    int write_cycle;
    int read_cycle;

    errors = 0;
    cycles = 0;
    drive_idle();
    offset_step = 4'd3;
    slope_step = 4'd2;
    rst = 1;
    checking = 0;

    // random table contents, copied into the model
    for (int e = 0; e < 64; e++) begin
      value = 28'($urandom);
      dut.u_table_frame.u_macro.mem[e] = value;
      mem[0][e] = value;
      value = 28'($urandom);
      dut.u_table_other.u_macro.mem[e] = value;
      mem[1][e] = value;
    end

    repeat (3) @(negedge clk);
    rst = 0;
    model_reset();
    checking = 1;

    // DIRECTED: hit write right after the lane read
    post_valid = 2'b01;
    post_segment = 6'd20;
    post_offset_dir = 4'b0001;
    post_slope_dir = 4'b0011;
    step();
    post_valid = '0;
    value = mem[0][20];
    in_valid = 1;
    in_frame = 1;
    in_code = {6'd20, 4'd5};
    step();
    in_frame = 0;
    in_code = {6'd20, 4'd5};
    #1;
    if (dut.u_table_frame.u_macro.we_in !== 1'b1 || dut.u_table_frame.u_macro.wd_in !== stepped(value, 3, -2))
      fail("directed: no hit write in the slot after the lane read");
    model_cycle();
    @(negedge clk);
    cycles++;
    check_outputs();
    if (pending[0] !== 1'b0)
      fail("directed: pending update not cleared by the hit write");
    drive_idle();
    in_valid = 0;
    step();
    step();

    // DIRECTED: host write wins the slot, the step is applied to the host value later
    post_valid = 2'b01;
    post_segment = 6'd33;
    post_offset_dir = 4'b0011;
    post_slope_dir = 4'b0001;
    step();
    post_valid = '0;
    in_valid = 1;
    in_frame = 1;
    in_code = {6'd33, 4'd9};
    step();
    host_value = 28'h1234567;
    host_req = 1;
    host_we = 1;
    host_table = 0;
    host_entry = 6'd33;
    host_wdata = host_value;
    in_frame = 0;
    step();
    if (dut.u_table_frame.u_macro.mem[33] !== host_value)
      fail("directed: host write did not take the slot");
    if (pending[0] !== 1'b1)
      fail("directed: estimator update dropped after losing to the host");
    in_frame = 1;
    in_code = {6'd33, 4'd1};
    step();
    in_frame = 0;
    step();
    host_req = 0;
    step();
    if (dut.u_table_frame.u_macro.mem[33] !== stepped(host_value, -3, 2))
      fail("directed: entry is not the host value plus one step");
    drive_idle();
    step();
    step();

    // DIRECTED: host read waits for the estimator write and returns the stepped entry
    post_valid = 2'b10;
    post_segment = 6'd7;
    post_offset_dir = 4'b0100;
    post_slope_dir = 4'b0000;
    step();
    post_valid = '0;
    value = mem[1][7];
    in_valid = 1;
    in_frame = 0;
    in_code = {6'd7, 4'd0};
    step();
    host_req = 1;
    host_we = 0;
    host_table = 1;
    host_entry = 6'd7;
    in_frame = 1;
    step();
    in_frame = 0;
    in_code = 10'd0;
    step();
    in_frame = 1;
    step();
    in_frame = 0;
    begin
      int waited;
      waited = 0;
      while (!host_done && waited < 10) begin
        step();
        waited++;
      end
    end
    if (host_rdata !== stepped(value, 3, 0))
      fail($sformatf("directed: host read returned %h, expected the stepped entry", host_rdata));
    host_req = 0;
    drive_idle();
    step();
    step();

    // DIRECTED: time-out, free-slot read then the write two cycles later
    post_valid = 2'b01;
    post_segment = 6'd50;
    post_offset_dir = 4'b0001;
    post_slope_dir = 4'b0001;
    step();
    post_valid = '0;
    value = mem[0][50];
    in_valid = 1;
    in_frame = 0;
    in_code = {6'd2, 4'd0};
    timeout = 1;
    read_cycle = -1;
    write_cycle = -1;
    for (int i = 0; i < 8; i++) begin
      #1;
      if (read_cycle < 0 && dut.u_table_frame.u_macro.ce_in && !dut.u_table_frame.u_macro.we_in
          && !(in_valid && in_frame))
        read_cycle = cycles;
      if (write_cycle < 0 && dut.u_table_frame.u_macro.we_in)
        write_cycle = cycles;
      model_cycle();
      @(negedge clk);
      cycles++;
      check_outputs();
      in_frame = !in_frame;
      in_code = {6'd3, 4'd0};
    end
    if (read_cycle < 0 || write_cycle != read_cycle + 2)
      fail($sformatf("directed: free-slot read in cycle %0d, write in cycle %0d", read_cycle, write_cycle));
    if (dut.u_table_frame.u_macro.mem[50] !== stepped(value, 3, 2))
      fail("directed: free-slot update wrote the wrong entry");
    timeout = 0;
    drive_idle();
    step();

    // DIRECTED: init writes, with a host write to the same entry in the same slot
    init_req = 2'b11;
    init_entry = 6'd9;
    host_req = 1;
    host_we = 1;
    host_table = 1;
    host_entry = 6'd9;
    host_wdata = 28'hABCDEF0;
    in_valid = 0;
    step();
    if (dut.u_table_other.u_macro.mem[9] !== 28'hABCDEF0)
      fail("directed: host write did not win the tie with the init write");
    init_req[0] = 0;
    step();
    step();
    host_req = 0;
    if (dut.u_table_other.u_macro.mem[9] !== ideal(6'd9) || dut.u_table_frame.u_macro.mem[9] !== ideal(6'd9))
      fail("directed: init value not written after the host write");
    init_req = '0;
    drive_idle();
    step();
    step();
    directed_errors = errors;

    // RANDOM
    stuck_frame = 0;
    idle_gap = 0;
    host_active = 0;
    host_stale = 0;
    init_active = 0;
    post_chance = 20;
    for (int phase = 0; phase < 8; phase++) begin
      stuck_frame = phase == 5;
      for (int i = 0; i < 1500; i++) begin
        drive_random(phase == 2 ? 0 : phase == 6 ? 3 : 1);
        step();
      end
    end

    // final contents
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < 64; e++)
        if ((t == 0 ? dut.u_table_frame.u_macro.mem[e] : dut.u_table_other.u_macro.mem[e]) !== mem[t][e])
          fail($sformatf("table %0d entry %0d differs from the model", t, e));

    $display("coverage: hit writes %0d, free-slot writes %0d, host over estimator %0d, host read after estimator %0d",
             n_hit_write, n_fetch_write, n_host_beats_estimator, n_host_read_after_estimator);
    $display("coverage: init writes %0d, host writes %0d, host reads %0d, writes blocked by a read %0d, fetch cancels %0d",
             n_init_write, n_host_write, n_host_read, n_blocked_by_read, n_fetch_cancel);
    if (n_hit_write == 0 || n_fetch_write == 0 || n_host_beats_estimator == 0 || n_host_read_after_estimator == 0
        || n_init_write == 0 || n_blocked_by_read == 0)
      fail("a required case was not covered");
    if (errors == 0)
      $display("PASS corr_lane (%0d cycles)", cycles);
    else
      $display("FAIL corr_lane: %0d errors (%0d in directed cases)", errors, directed_errors);
    $finish;
  end

endmodule
