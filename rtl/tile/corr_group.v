(* keep_hierarchy *)
module corr_group #(
  parameter COUNT = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                mixed_valid,
  input  wire                mixed_first,
  input  wire [3:0]          mixed_i,
  input  wire [3:0]          mixed_q,
  input  wire [COUNT-1:0]    replica,

  output wire [28*COUNT-1:0] sums
);

  // local copy of the mixed sample
  // keep_hierarchy stops synthesis from merging the copies of all groups into one register
  reg       valid;
  reg       first;
  reg [3:0] plus_i;
  reg [3:1] minus_i_high;
  reg [3:0] plus_q;
  reg [3:1] minus_q_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= mixed_valid;
      first <= mixed_first;
    end
  end

  // a negation keeps the low bit, so only bits 3 to 1 of the negated sample are registered
  wire [3:0] negated_i = 4'd0 - mixed_i;
  wire [3:0] negated_q = 4'd0 - mixed_q;

  always @(posedge clk) begin
    plus_i <= mixed_i;
    minus_i_high <= negated_i[3:1];
    plus_q <= mixed_q;
    minus_q_high <= negated_q[3:1];
  end

  wire [3:0] minus_i = {minus_i_high, plus_i[0]};
  wire [3:0] minus_q = {minus_q_high, plus_q[0]};

  // clock stops between samples and between jobs
  wire gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  genvar k;

  generate
    for (k = 0; k < COUNT; k = k + 1) begin : corr
      reg  [13:0] sum_i;
      reg  [13:0] sum_q;
      wire [3:0]  term_i = replica[k] ? minus_i : plus_i;
      wire [3:0]  term_q = replica[k] ? minus_q : plus_q;
      wire [13:0] held_i = first ? 14'd0 : sum_i;
      wire [13:0] held_q = first ? 14'd0 : sum_q;

      always @(posedge gated_clk) begin
        sum_i <= held_i + {{10{term_i[3]}}, term_i};
        sum_q <= held_q + {{10{term_q[3]}}, term_q};
      end

      assign sums[28*k +: 14] = sum_i;
      assign sums[28*k + 14 +: 14] = sum_q;
    end
  endgenerate

endmodule
