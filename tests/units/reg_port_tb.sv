`timescale 1ps/1ps
module reg_port_tb;

  logic        cfg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_rst;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [27:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [27:0] request_wdata;
  logic        done = 1'b0;
  logic [31:0] read_data = '0;

  int errors = 0;
  int acks = 0;
  int served = 0;

  reset_sync u_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (1'b0),
    .rst       (cfg_rst)
  );

  reg_port u_dut (
    .cfg_clk, .cfg_rst, .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .clk, .request, .request_we, .request_addr, .request_wdata, .done, .read_data
  );

  always #4000 cfg_clk = ~cfg_clk;
  always #444 clk = ~clk;

  // CORE MODEL
  // Serves a request after six core cycles and echoes the address.
  initial begin
    forever begin
      @(posedge clk);
      if (request && !done) begin
        repeat (6) @(posedge clk);
        read_data <= {16'hA5A5, request_addr};
        served++;
        @(posedge clk);
        done <= 1'b1;
        while (request)
          @(posedge clk);
        done <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE CHECKS
  always @(posedge cfg_clk) begin
    if (cfg_ack)
      acks++;
    if (!cfg_ack && cfg_rdata !== 32'd0) begin
      $display("ERROR cfg_rdata not zero outside cfg_ack");
      errors++;
    end
  end

  task automatic request_and_wait(input logic [15:0] addr, input int late_drop, output int cycles);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_addr <= addr;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!cfg_ack && cycles < 60);
    if (!cfg_ack) begin
      $display("ERROR no cfg_ack for %h", addr);
      errors++;
    end else if (cfg_rdata !== {16'hA5A5, addr}) begin
      $display("ERROR cfg_rdata %h for %h", cfg_rdata, addr);
      errors++;
    end
    if (late_drop)
      @(posedge cfg_clk);
    cfg_req <= 1'b0;
    @(posedge cfg_clk);
  endtask

  int cycles;
  int acks_before;

  initial begin
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;

    // request in the first cycle after the reset
    request_and_wait(16'h0001, 0, cycles);
    $display("first access acknowledged after %0d cfg cycles", cycles);

    // request held one cycle past cfg_ack, then back to back
    request_and_wait(16'h0002, 1, cycles);
    request_and_wait(16'h0003, 0, cycles);
    repeat (20) @(posedge cfg_clk);
    if (acks != 3 || served != 3) begin
      $display("ERROR %0d acks and %0d accesses for three requests", acks, served);
      errors++;
    end

    // request made during the reset is ignored while held
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_addr <= 16'h0004;
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    acks_before = acks;
    repeat (30) @(posedge cfg_clk);
    if (acks != acks_before) begin
      $display("ERROR request made in reset was acknowledged");
      errors++;
    end
    cfg_req <= 1'b0;
    @(posedge cfg_clk);
    request_and_wait(16'h0005, 0, cycles);

    // reset in the middle of an access gives no acknowledge
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_addr <= 16'h0006;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    cfg_req <= 1'b0;
    acks_before = acks;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    request_and_wait(16'h0007, 0, cycles);
    if (acks != acks_before + 1) begin
      $display("ERROR acknowledge given for the access cut by the reset");
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
