module code_gen #(
  parameter NUM_CORR = 48
) (
  input  wire                clk,

  input  wire                code_valid,
  input  wire                code_first,
  input  wire                code_pass_zero,

  output reg  [NUM_CORR-1:0] replica
);

  localparam [31:0] SHADOW_FROM_FULL = 1022 - 2 * NUM_CORR;
  localparam [31:0] SHADOW_TO_FULL = 1021 - NUM_CORR;
  localparam [9:0] SHADOW_FROM = SHADOW_FROM_FULL[9:0];
  localparam [9:0] SHADOW_TO = SHADOW_TO_FULL[9:0];
  localparam [10:0] STEP_LIMIT = 11'd103;
  localparam [10:0] REMAINDER_UP = 11'd1022;
  localparam [10:0] REMAINDER_DOWN = 11'd103;
  localparam [8:0] LFSR_START = 9'h1ff;
  localparam [NUM_CORR-1:0] PASS_ZERO_WINDOW = pass_zero_window(NUM_CORR);

  // window of pass 0: bit i holds g[(-i) mod 1022]
  function [NUM_CORR-1:0] pass_zero_window;
    input integer count;
    integer chip;
    integer i;
    reg [8:0] stages;
    reg [510:0] chips;
    begin
      stages = LFSR_START;
      for (chip = 0; chip < 511; chip = chip + 1) begin
        chips[chip] = stages[6];
        stages = {stages[7:0], stages[4] ^ stages[8]};
      end
      pass_zero_window = {NUM_CORR{1'b0}};
      for (i = 0; i < count; i = i + 1)
        pass_zero_window[i] = chips[((1022 - i) % 1022) / 2];
    end
  endfunction

  reg [10:0]         remainder;
  reg [9:0]          half_chip;
  reg [8:0]          lfsr;
  reg                odd_half;
  reg [NUM_CORR-1:0] shadow;
  reg [8:0]          shadow_lfsr;
  reg                shadow_odd_half;

  // half-chip advance between the previous sample and this one
  wire step = code_valid & ~code_first & (remainder >= STEP_LIMIT);

  // head of the window, one half-chip ahead
  wire [8:0] lfsr_shifted = {lfsr[7:0], lfsr[4] ^ lfsr[8]};
  wire [8:0] head_lfsr = odd_half ? lfsr_shifted : lfsr;
  wire head_chip = odd_half ? lfsr[5] : lfsr[6];
  wire in_shadow = (half_chip >= SHADOW_FROM) & (half_chip <= SHADOW_TO);

  always @(posedge clk) begin
    if (code_valid & code_first)
      remainder <= 11'd0;
    else if (step)
      remainder <= remainder - REMAINDER_DOWN;
    else if (code_valid)
      remainder <= remainder + REMAINDER_UP;
  end

  always @(posedge clk) begin
    if (code_valid & code_first)
      half_chip <= 10'd0;
    else if (step)
      half_chip <= half_chip + 10'd1;
  end

  // window for this sample
  always @(posedge clk) begin
    if (code_valid & code_first)
      replica <= code_pass_zero ? PASS_ZERO_WINDOW : shadow;
    else if (step)
      replica <= {replica[NUM_CORR-2:0], head_chip};
  end

  always @(posedge clk) begin
    if (code_valid & code_first) begin
      lfsr <= code_pass_zero ? LFSR_START : shadow_lfsr;
      odd_half <= code_pass_zero ? 1'b0 : shadow_odd_half;
    end else if (step) begin
      lfsr <= head_lfsr;
      odd_half <= ~odd_half;
    end
  end

  // window and head state for the next pass
  always @(posedge clk) begin
    if (step & in_shadow)
      shadow <= {shadow[NUM_CORR-2:0], head_chip};
  end

  always @(posedge clk) begin
    if (step & (half_chip == SHADOW_TO)) begin
      shadow_lfsr <= head_lfsr;
      shadow_odd_half <= ~odd_half;
    end
  end

endmodule
