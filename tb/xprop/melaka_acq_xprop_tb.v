`timescale 1ns/1ps

module melaka_acq_xprop_tb;

  localparam real CLK_HALF = 4.2735;
  localparam real PCLK_HALF = 10.0;
  localparam integer CORE_RESET_CYCLES = 12;
  localparam integer APB_RESET_CYCLES = 5;
  localparam integer TAIL_CYCLES = 200;

  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  reg         res_ready;

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        res_valid;
  wire [63:0] res_data;
  wire        irq;
  wire [8:0]  scan_out;

  integer core_checked;
  integer apb_checked;
  integer errors;
  integer reads;
  integer refused;
  integer address;
  reg     core_checking;
  reg     apb_checking;
  reg  [31:0] identity;

  melaka_acq dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #(40000.0);
    $display("XPROP FAIL melaka_acq: watchdog at %0.0f ns", $realtime);
    $finish;
  end

  task report;
    input [8*40-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XPROP FAIL at %0t: %0s (res_valid %b apb_pready %b apb_pslverr %b irq %b apb_prdata %h)",
                 $time, what, res_valid, apb_pready, apb_pslverr, irq, apb_prdata);
    end
  endtask

  // core side, sampled mid-cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_checked = core_checked + 1;
      if (^res_valid === 1'bx)
        report("res_valid unknown");
    end
  end

  // apb side; read data is 0 unless a read completes without error
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checked = apb_checked + 1;
      if (^{apb_pready, apb_pslverr, irq} === 1'bx)
        report("apb control or irq unknown");
      else if (apb_psel && apb_penable && !apb_pwrite && apb_pready && !apb_pslverr) begin
        if (^apb_prdata === 1'bx)
          report("read data unknown");
      end else if (apb_prdata !== 32'd0)
        report("read data not 0 outside a read");
    end
  end

  task apb_read;
    input [11:0] offset;
    integer waited;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = offset;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < 40) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1)
        report("read without pready");
      reads = reads + 1;
      if (apb_pslverr === 1'b1)
        refused = refused + 1;
      if (offset == 12'h000)
        identity = apb_prdata;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    res_ready = 1'b0;
    core_checked = 0;
    apb_checked = 0;
    errors = 0;
    reads = 0;
    refused = 0;
    core_checking = 1'b0;
    apb_checking = 1'b0;
    identity = 32'd0;

    // both resets for their minimum lengths, asserted between edges
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        apb_checking = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // every register of the map, read back
    res_ready = 1'b1;
    for (address = 0; address <= 12'h034; address = address + 4)
      apb_read(address);

    repeat (TAIL_CYCLES) @(posedge clk);

    if (errors == 0 && core_checked > 0 && apb_checked > 0)
      $display("XPROP PASS melaka_acq: %0d clk and %0d pclk cycles checked, %0d reads (%0d refused, ID %h)",
               core_checked, apb_checked, reads, refused, identity);
    else
      $display("XPROP FAIL melaka_acq: %0d errors in %0d clk and %0d pclk cycles", errors, core_checked, apb_checked);
    $finish;
  end

endmodule
