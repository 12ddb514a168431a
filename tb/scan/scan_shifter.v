`timescale 1ns/1ps

module scan_shifter #(
  parameter CHAINS = 2,
  parameter real STROBE = 19.0
) (
  input  wire              clk,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  reg  [30:0] drive [0:CHAINS-1];
  reg  [30:0] expected [0:CHAINS-1];
  integer     length [0:CHAINS-1];
  integer     compared [0:CHAINS-1];
  integer     wrong [0:CHAINS-1];
  integer     edges;
  integer     longest;
  integer     errors;
  integer     c;
  integer     value;
  reg [8*16-1:0] name;

  function [30:0] step;
    input [30:0] state;
    begin
      step = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  initial begin
    scan_in = {CHAINS{1'b0}};
    edges = 0;
    longest = 0;
    errors = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      $sformat(name, "length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no +length%0d", c);
        $finish;
      end
      length[c] = value;
      if (length[c] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", c, length[c]);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
      drive[c] = 31'h2545f491 ^ (c * 31'h01234567);
      expected[c] = drive[c];
      compared[c] = 0;
      wrong[c] = 0;
    end
  end

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // drive on the falling edge, strobe the outputs just ahead of the rising one
  always @(negedge clk) begin
    for (c = 0; c < CHAINS; c = c + 1) begin
      scan_in[c] = drive[c][0];
      drive[c] = step(drive[c]);
    end

    #(STROBE);
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (edges >= length[c]) begin
        compared[c] = compared[c] + 1;
        if (scan_out[c] !== expected[c][0]) begin
          wrong[c] = wrong[c] + 1;
          errors = errors + 1;
          if (wrong[c] <= 4)
            $display("SCAN FAIL chain %0d: after %0d edges scan_out is %b, expected %b", c, edges, scan_out[c], expected[c][0]);
        end
        expected[c] = step(expected[c]);
      end
    end

    if (edges == 3 * longest || errors >= 64) begin
      for (c = 0; c < CHAINS; c = c + 1)
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong", c, length[c], compared[c], wrong[c]);
      if (errors == 0)
        $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, edges);
      else
        $display("SCAN FAIL: %0d wrong bits", errors);
      $finish;
    end
  end

endmodule
