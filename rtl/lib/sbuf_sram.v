module sbuf_sram (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [15:0] nibble,
    input  wire [15:0] nibble_enable,
    output wire [63:0] data_out
);

  wire [63:0] data_in;
  wire [63:0] bit_mask;

  genvar position;

  // nibble writes, each quarter of the word from its own copy of the nibble
  generate
    for (position = 0; position < 16; position = position + 1) begin : g_nibble
      assign data_in[position*4+:4] = nibble[(position/4)*4+:4];
      assign bit_mask[position*4+:4] = {4{nibble_enable[position]}};
    end
  endgenerate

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
