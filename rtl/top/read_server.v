module read_server (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   smp_req,
    input  wire [47:0]  smp_addr,
    output reg  [3:0]   smp_valid,
    output wire [255:0] smp_data,
    output wire         read_issue,
    output wire [2:0]   read_macro,
    output wire [8:0]   read_word,
    input  wire [63:0]  read_bus
);

  reg  [1:0]  turn;
  reg  [3:0]  pending;
  reg  [47:0] pending_addr;
  wire [11:0] turn_addr;
  reg  [3:0]  issued;
  reg  [3:0]  reading;
  reg  [3:0]  returning;

  // partition turn counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // request registers at the partition pins
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : request
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[p] <= 1'b0;
          pending_addr[12*p+11:12*p] <= 12'd0;
        end else if (smp_req[p]) begin
          pending[p] <= 1'b1;
          pending_addr[12*p+11:12*p] <= smp_addr[12*p+11:12*p];
        end else if (turn == p) begin
          pending[p] <= 1'b0;
        end
      end
    end
  endgenerate

  // issue in the partition's turn
  assign turn_addr = pending_addr[12*turn +: 12];
  assign read_issue = pending[turn];
  assign read_macro = turn_addr[11:9];
  assign read_word = turn_addr[8:0];

  // return pipeline: macro pins, read bank, bus
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 4'd0;
      reading <= 4'd0;
      returning <= 4'd0;
      smp_valid <= 4'd0;
    end else begin
      issued <= {4{read_issue}} & (4'd1 << turn);
      reading <= issued;
      returning <= reading;
      smp_valid <= returning;
    end
  end

  // data registers at the partition pins
  generate
    for (p = 0; p < 4; p = p + 1) begin : feed
      wire feed_clk;
      reg  [63:0] data;

      clock_gate u_feed_gate (
          .clk        (clk),
          .enable     (returning[p]),
          .test_enable(scan_en),
          .gated_clk  (feed_clk)
      );

      always @(posedge feed_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= 64'd0;
        end else begin
          data <= read_bus;
        end
      end

      assign smp_data[64*p+63:64*p] = data;
    end
  endgenerate

endmodule
