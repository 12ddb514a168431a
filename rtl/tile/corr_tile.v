module corr_tile #(
  parameter NUM_CORR = 40
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,

  input  wire        job_valid,
  output wire        job_ready,
  input  wire [23:0] job_freq,
  input  wire [8:0]  job_tag,
  input  wire [1:0]  job_nms,

  output wire        smp_req,
  output wire [11:0] smp_addr,
  input  wire        smp_valid,
  input  wire [63:0] smp_data,

  output wire        pk_valid,
  input  wire        pk_ready,
  output wire [8:0]  pk_tag,
  output wire [15:0] pk_value,
  output wire [9:0]  pk_phase,
  output wire [25:0] pk_sum
);

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  wire                   sample_valid;
  wire [3:0]             sample;
  wire                   sample_first;
  wire                   sample_last;
  wire                   sample_pass_zero;
  wire [23:0]            carrier_step;

  wire [8:0]             dump_base;
  wire                   dump_first_ms;
  wire                   dump_job_end;
  wire                   dump_sel;
  wire [8:0]             dump_tag;

  wire                   mixed_valid;
  wire                   mixed_first;
  wire                   mixed_last;
  wire                   mixed_pass_zero;
  wire [3:0]             mixed_i;
  wire [3:0]             mixed_q;
  wire [NUM_CORR-1:0]    replica;

  wire                   dump_load;
  wire [28*NUM_CORR-1:0] sums;
  wire                   select_load;
  wire                   magnitude_load;
  wire [55:0]            magnitudes;

  wire                   rmw_read;
  wire                   rmw_write;
  wire                   rmw_sel;
  wire [7:0]             rmw_addr;
  wire [63:0]            rmw_data;
  wire                   search_go;
  wire                   search_go_sel;
  wire [8:0]             search_go_tag;
  wire                   search_read;
  wire                   search_sel;
  wire [7:0]             search_addr;

  wire                   sum0_enable;
  wire                   sum0_write;
  wire                   sum0_read;
  wire [7:0]             sum0_addr;
  wire                   sum1_enable;
  wire                   sum1_write;
  wire                   sum1_read;
  wire [7:0]             sum1_addr;
  wire [63:0]            write_data;
  wire [63:0]            sum0_dout;
  wire [63:0]            sum1_dout;
  wire [63:0]            read_data0;
  wire [63:0]            read_data1;

  wire                   pk_sel;

  job_ctrl #(
    .NUM_CORR(NUM_CORR)
  ) u_job_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_freq(job_freq),
    .job_tag(job_tag),
    .job_nms(job_nms),
    .smp_req(smp_req),
    .smp_addr(smp_addr),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .result_taken(pk_valid & pk_ready),
    .result_sel(pk_sel),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_pass_zero(sample_pass_zero),
    .carrier_step(carrier_step),
    .dump_base(dump_base),
    .dump_first_ms(dump_first_ms),
    .dump_job_end(dump_job_end),
    .dump_sel(dump_sel),
    .dump_tag(dump_tag)
  );

  carrier_nco u_carrier_nco (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_pass_zero(sample_pass_zero),
    .carrier_step(carrier_step),
    .mixed_valid(mixed_valid),
    .mixed_first(mixed_first),
    .mixed_last(mixed_last),
    .mixed_pass_zero(mixed_pass_zero),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q)
  );

  code_gen #(
    .NUM_CORR(NUM_CORR)
  ) u_code_gen (
    .clk(clk),
    .code_valid(mixed_valid),
    .code_first(mixed_first),
    .code_pass_zero(mixed_pass_zero),
    .replica(replica)
  );

  corr_array #(
    .NUM_CORR(NUM_CORR)
  ) u_corr_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mixed_valid(mixed_valid),
    .mixed_first(mixed_first),
    .mixed_last(mixed_last),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q),
    .replica(replica),
    .dump_load(dump_load),
    .sums(sums)
  );

  dump_mag #(
    .NUM_CORR(NUM_CORR)
  ) u_dump_mag (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dump_load(dump_load),
    .sums(sums),
    .select_load(select_load),
    .magnitude_load(magnitude_load),
    .magnitudes(magnitudes)
  );

  sum_rmw #(
    .NUM_CORR(NUM_CORR)
  ) u_sum_rmw (
    .clk(clk),
    .rst_n(rst_n),
    .dump_load(dump_load),
    .dump_base(dump_base),
    .dump_first_ms(dump_first_ms),
    .dump_job_end(dump_job_end),
    .dump_sel(dump_sel),
    .dump_tag(dump_tag),
    .select_load(select_load),
    .magnitude_load(magnitude_load),
    .magnitudes(magnitudes),
    .rmw_read(rmw_read),
    .rmw_write(rmw_write),
    .rmw_sel(rmw_sel),
    .rmw_addr(rmw_addr),
    .rmw_data(rmw_data),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .search_go(search_go),
    .search_go_sel(search_go_sel),
    .search_go_tag(search_go_tag)
  );

  max_search u_max_search (
    .clk(clk),
    .rst_n(rst_n),
    .search_go(search_go),
    .search_go_sel(search_go_sel),
    .search_go_tag(search_go_tag),
    .search_read(search_read),
    .search_sel(search_sel),
    .search_addr(search_addr),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_tag(pk_tag),
    .pk_value(pk_value),
    .pk_phase(pk_phase),
    .pk_sum(pk_sum),
    .pk_sel(pk_sel)
  );

  sum_access u_sum_access (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rmw_read(rmw_read),
    .rmw_write(rmw_write),
    .rmw_sel(rmw_sel),
    .rmw_addr(rmw_addr),
    .rmw_data(rmw_data),
    .search_read(search_read),
    .search_sel(search_sel),
    .search_addr(search_addr),
    .sum0_enable(sum0_enable),
    .sum0_write(sum0_write),
    .sum0_read(sum0_read),
    .sum0_addr(sum0_addr),
    .sum1_enable(sum1_enable),
    .sum1_write(sum1_write),
    .sum1_read(sum1_read),
    .sum1_addr(sum1_addr),
    .write_data(write_data),
    .sum0_dout(sum0_dout),
    .sum1_dout(sum1_dout),
    .read_data0(read_data0),
    .read_data1(read_data1)
  );

  // whole-word writes
  sum_sram u_sum0 (
    .clk(clk),
    .mem_enable(sum0_enable),
    .write_enable(sum0_write),
    .read_enable(sum0_read),
    .addr(sum0_addr),
    .write_data(write_data),
    .bit_mask({64{1'b1}}),
    .read_data(sum0_dout)
  );

  sum_sram u_sum1 (
    .clk(clk),
    .mem_enable(sum1_enable),
    .write_enable(sum1_write),
    .read_enable(sum1_read),
    .addr(sum1_addr),
    .write_data(write_data),
    .bit_mask({64{1'b1}}),
    .read_data(sum1_dout)
  );

endmodule
