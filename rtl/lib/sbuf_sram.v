module sbuf_sram (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [3:0]  nibble,
    input  wire [3:0]  nibble_index,
    output wire [63:0] data_out
);

  wire [63:0] data_in;
  wire [63:0] bit_mask;

  // nibble writes
  assign data_in = {16{nibble}};
  assign bit_mask = {60'd0, 4'hf} << {nibble_index, 2'b00};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (read | write),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (data_in),
      .A_DLY      (1'b1),
      .A_DOUT     (data_out),
      .A_BM       (bit_mask),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
  );

endmodule
