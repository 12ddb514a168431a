module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

  wire synced;
  reg  domain_reset_n;

  sync_cell u_sync (
      .clk  (clk),
      .rst_n(rst_n_in),
      .d    (1'b1),
      .q    (synced)
  );

  // no reset here, so the domain reset asserts at a clock edge as well as releasing at one
  always @(posedge clk) begin
    domain_reset_n <= synced;
  end

  assign rst_n_out = scan_mode ? rst_n_in : domain_reset_n;

endmodule
