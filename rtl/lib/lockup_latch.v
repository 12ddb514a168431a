module lockup_latch (
    input  wire clk,
    input  wire d,
    output wire q
);

  sg13g2_dllrq_1 u_latch (
      .D      (d),
      .GATE_N (clk),
      .RESET_B(1'b1),
      .Q      (q)
  );

endmodule
