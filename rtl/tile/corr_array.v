module corr_array #(
  parameter NUM_CORR = 48
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   mixed_valid,
  input  wire                   mixed_first,
  input  wire                   mixed_last,
  input  wire [3:0]             mixed_i,
  input  wire [3:0]             mixed_q,
  input  wire [NUM_CORR-1:0]    replica,

  output reg                    dump_load,
  output wire [28*NUM_CORR-1:0] sums
);

  localparam GROUPS = (NUM_CORR + 7) / 8;

  reg tail_valid;
  reg tail_last;

  // pass end, one cycle after the last add
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_last <= 1'b0;
      dump_load <= 1'b0;
    end else begin
      tail_valid <= mixed_valid;
      tail_last <= mixed_last;
      dump_load <= tail_valid & tail_last;
    end
  end

  genvar g;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam FIRST = 8 * g;
      localparam COUNT = (NUM_CORR - FIRST < 8) ? NUM_CORR - FIRST : 8;

      corr_group #(
        .COUNT(COUNT)
      ) u_group (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mixed_valid(mixed_valid),
        .mixed_first(mixed_first),
        .mixed_i(mixed_i),
        .mixed_q(mixed_q),
        .replica(replica[FIRST +: COUNT]),
        .sums(sums[28*FIRST +: 28*COUNT])
      );
    end
  endgenerate

endmodule
