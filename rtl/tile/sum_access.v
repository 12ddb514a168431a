module sum_access (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        rmw_read,
  input  wire        rmw_write,
  input  wire        rmw_sel,
  input  wire [7:0]  rmw_addr,
  input  wire [63:0] rmw_data,

  input  wire        search_read,
  input  wire        search_sel,
  input  wire [7:0]  search_addr,

  output reg         sum0_enable,
  output reg         sum0_write,
  output reg         sum0_read,
  output reg  [7:0]  sum0_addr,
  output reg         sum1_enable,
  output reg         sum1_write,
  output reg         sum1_read,
  output reg  [7:0]  sum1_addr,
  output reg  [63:0] write_data,
  input  wire [63:0] sum0_dout,
  input  wire [63:0] sum1_dout,

  output reg  [63:0] read_data0,
  output reg  [63:0] read_data1
);

  // the accumulating job and the searched job never share a memory
  wire rmw_access = rmw_read | rmw_write;
  wire access0 = (rmw_access & ~rmw_sel) | (search_read & ~search_sel);
  wire access1 = (rmw_access & rmw_sel) | (search_read & search_sel);
  wire rmw0 = rmw_access & ~rmw_sel;
  wire rmw1 = rmw_access & rmw_sel;

  reg read_done0;
  reg read_done1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum0_enable <= 1'b0;
      sum0_write <= 1'b0;
      sum0_read <= 1'b0;
      sum1_enable <= 1'b0;
      sum1_write <= 1'b0;
      sum1_read <= 1'b0;
      read_done0 <= 1'b0;
      read_done1 <= 1'b0;
    end else begin
      sum0_enable <= access0;
      sum0_write <= rmw_write & ~rmw_sel;
      sum0_read <= access0 & ~(rmw_write & ~rmw_sel);
      sum1_enable <= access1;
      sum1_write <= rmw_write & rmw_sel;
      sum1_read <= access1 & ~(rmw_write & rmw_sel);
      read_done0 <= sum0_enable & sum0_read;
      read_done1 <= sum1_enable & sum1_read;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum0_addr <= 8'd0;
      sum1_addr <= 8'd0;
    end else begin
      if (access0)
        sum0_addr <= rmw0 ? rmw_addr : search_addr;
      if (access1)
        sum1_addr <= rmw1 ? rmw_addr : search_addr;
    end
  end

  // write data, loaded only for write-backs
  wire write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(rmw_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= rmw_data;
  end

  // read data straight from the macro pins
  wire read_clk0;
  wire read_clk1;

  clock_gate u_read_gate0 (
    .clk(clk),
    .enable(read_done0),
    .test_enable(scan_en),
    .gated_clk(read_clk0)
  );

  clock_gate u_read_gate1 (
    .clk(clk),
    .enable(read_done1),
    .test_enable(scan_en),
    .gated_clk(read_clk1)
  );

  always @(posedge read_clk0) begin
    read_data0 <= sum0_dout;
  end

  always @(posedge read_clk1) begin
    read_data1 <= sum1_dout;
  end

endmodule
