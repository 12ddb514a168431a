`timescale 1ns/1ps

module corr_tile_xprop_tb;

  localparam real CLK_HALF = 4.2735;
  localparam integer RESET_CYCLES = 12;
  localparam integer IDLE_CYCLES = 100;
  localparam integer JOB_CYCLES = 300;

  reg         clk;
  reg         rst_n;
  reg         job_valid;
  reg  [23:0] job_freq;
  reg  [8:0]  job_tag;
  reg  [1:0]  job_nms;
  reg         smp_valid;
  reg  [63:0] smp_data;
  reg         pk_ready;
  reg  [2:0]  feed;

  wire        job_ready;
  wire        smp_req;
  wire [11:0] smp_addr;
  wire        pk_valid;
  wire [8:0]  pk_tag;
  wire [15:0] pk_value;
  wire [9:0]  pk_phase;
  wire [25:0] pk_sum;
  wire [1:0]  scan_out;

  integer cycle;
  integer checked;
  integer errors;
  integer requests;
  reg     checking;

  corr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_freq(job_freq),
    .job_tag(job_tag),
    .job_nms(job_nms),
    .smp_req(smp_req),
    .smp_addr(smp_addr),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_tag(pk_tag),
    .pk_value(pk_value),
    .pk_phase(pk_phase),
    .pk_sum(pk_sum)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(20000.0);
    $display("XPROP FAIL corr_tile: watchdog at %0.0f ns", $realtime);
    $finish;
  end

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^{job_ready, smp_req, pk_valid} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XPROP FAIL cycle %0d: job_ready %b smp_req %b pk_valid %b", cycle, job_ready, smp_req, pk_valid);
      end
    end
  end

  // sample feed answers each request three cycles later
  always @(posedge clk) begin
    feed <= {feed[1:0], smp_req === 1'b1};
    if (smp_req === 1'b1)
      requests = requests + 1;
    smp_valid <= feed[2];
    smp_data <= {4{16'h9c63}};
  end

  initial begin
    rst_n = 1'b1;
    job_valid = 1'b0;
    job_freq = 24'd0;
    job_tag = 9'd0;
    job_nms = 2'd0;
    pk_ready = 1'b0;
    smp_valid = 1'b0;
    smp_data = 64'd0;
    feed = 3'd0;
    cycle = 0;
    checked = 0;
    errors = 0;
    requests = 0;
    checking = 1'b0;

    // reset for its minimum length, asserted between edges
    #(CLK_HALF);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // idle inputs
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      cycle = cycle + 1;
    end

    // one job with its samples, to clock the control paths
    @(negedge clk);
    job_valid = 1'b1;
    job_freq = 24'h01a2b3;
    job_tag = 9'h0a5;
    job_nms = 2'd1;
    pk_ready = 1'b1;
    @(posedge clk);
    while (job_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    repeat (JOB_CYCLES) begin
      @(posedge clk);
      cycle = cycle + 1;
    end

    if (errors == 0 && checked > 0)
      $display("XPROP PASS corr_tile: %0d cycles checked, %0d sample requests", checked, requests);
    else
      $display("XPROP FAIL corr_tile: %0d of %0d cycles with X or Z", errors, checked);
    $finish;
  end

endmodule
