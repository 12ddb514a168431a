`timescale 1ns/1ps

module corr_tile_param_tb #(
  parameter NUM_CORR = 48
);

  wire clk;
  wire rst_n;
  wire job_valid;
  wire job_ready;
  wire [23:0] job_freq;
  wire [8:0] job_tag;
  wire [1:0] job_nms;
  wire smp_req;
  wire [11:0] smp_addr;
  wire smp_valid;
  wire [63:0] smp_data;
  wire pk_valid;
  wire pk_ready;
  wire [8:0] pk_tag;
  wire [15:0] pk_value;
  wire [9:0] pk_phase;
  wire [25:0] pk_sum;
  wire [1:0] scan_out;

  corr_tile_checker #(
    .NUM_CORR(NUM_CORR)
  ) bench (
    .clk(clk),
    .rst_n(rst_n),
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

  corr_tile #(
    .NUM_CORR(NUM_CORR)
  ) dut (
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

endmodule
