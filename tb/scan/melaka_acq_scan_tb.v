`timescale 1ns/1ps

module melaka_acq_scan_tb;

  reg         clk;
  wire [8:0]  scan_in;
  wire [8:0]  scan_out;

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        res_valid;
  wire [63:0] res_data;
  wire        irq;

  // shift mode: both clocks from one 40 ns source, resets released, functional inputs low
  melaka_acq dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(
    .CHAINS(9)
  ) u_shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #20.0 clk = ~clk;
  end

endmodule
