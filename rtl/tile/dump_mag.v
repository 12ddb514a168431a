module dump_mag #(
  parameter NUM_CORR = 48
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   dump_load,
  input  wire [28*NUM_CORR-1:0] sums,

  input  wire                   select_load,
  input  wire                   magnitude_load,
  output wire [55:0]            magnitudes
);

  localparam GROUPS = (NUM_CORR + 7) / 8;
  localparam WORDS = NUM_CORR / 4;

  wire [28*NUM_CORR-1:0] bank;
  reg  [WORDS-1:0]       word_onehot;
  reg  [111:0]           selected;
  reg  [55:0]            magnitude_reg;

  genvar g;
  genvar w;

  // dump bank, loaded once a pass
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam FIRST = 8 * g;
      localparam COUNT = (NUM_CORR - FIRST < 8) ? NUM_CORR - FIRST : 8;
      wire                gated_clk;
      reg  [28*COUNT-1:0] held;

      clock_gate u_gate (
        .clk(clk),
        .enable(dump_load),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk) begin
        held <= sums[28*FIRST +: 28*COUNT];
      end

      assign bank[28*FIRST +: 28*COUNT] = held;
    end
  endgenerate

  // word select, one word every other cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_onehot <= {{(WORDS-1){1'b0}}, 1'b1};
    else if (dump_load)
      word_onehot <= {{(WORDS-1){1'b0}}, 1'b1};
    else if (select_load)
      word_onehot <= {word_onehot[WORDS-2:0], 1'b0};
  end

  wire [111:0] word_terms [0:WORDS-1];

  generate
    for (w = 0; w < WORDS; w = w + 1) begin : term
      if (w == 0) begin : head
        assign word_terms[w] = bank[112*w +: 112] & {112{word_onehot[w]}};
      end else begin : chain
        assign word_terms[w] = word_terms[w-1] | (bank[112*w +: 112] & {112{word_onehot[w]}});
      end
    end
  endgenerate

  wire select_clk;
  wire magnitude_clk;

  clock_gate u_select_gate (
    .clk(clk),
    .enable(select_load),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(magnitude_load),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  always @(posedge select_clk) begin
    selected <= word_terms[WORDS-1];
  end

  // |AI| + |AQ| for four lanes
  function [13:0] magnitude;
    input [27:0] pair;
    reg   [13:0] abs_i;
    reg   [13:0] abs_q;
    begin
      abs_i = pair[13] ? 14'd0 - pair[13:0] : pair[13:0];
      abs_q = pair[27] ? 14'd0 - pair[27:14] : pair[27:14];
      magnitude = abs_i + abs_q;
    end
  endfunction

  always @(posedge magnitude_clk) begin
    magnitude_reg[13:0] <= magnitude(selected[27:0]);
    magnitude_reg[27:14] <= magnitude(selected[55:28]);
    magnitude_reg[41:28] <= magnitude(selected[83:56]);
    magnitude_reg[55:42] <= magnitude(selected[111:84]);
  end

  assign magnitudes = magnitude_reg;

endmodule
