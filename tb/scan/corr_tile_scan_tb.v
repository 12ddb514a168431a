`timescale 1ns/1ps

module corr_tile_scan_tb;

  reg         clk;
  wire [1:0]  scan_in;
  wire [1:0]  scan_out;

  wire        job_ready;
  wire        smp_req;
  wire [11:0] smp_addr;
  wire        pk_valid;
  wire [8:0]  pk_tag;
  wire [15:0] pk_value;
  wire [9:0]  pk_phase;
  wire [25:0] pk_sum;

  // shift mode: scan_en and scan_mode high, reset released, functional inputs low
  corr_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_freq(24'd0),
    .job_tag(9'd0),
    .job_nms(2'd0),
    .smp_req(smp_req),
    .smp_addr(smp_addr),
    .smp_valid(1'b0),
    .smp_data(64'd0),
    .pk_valid(pk_valid),
    .pk_ready(1'b0),
    .pk_tag(pk_tag),
    .pk_value(pk_value),
    .pk_phase(pk_phase),
    .pk_sum(pk_sum)
  );

  scan_shifter #(
    .CHAINS(2)
  ) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 40 ns
  initial begin
    clk = 1'b0;
    forever #20.0 clk = ~clk;
  end

endmodule
