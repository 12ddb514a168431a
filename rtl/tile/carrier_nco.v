module carrier_nco (
  input  wire              clk,
  input  wire              rst_n,

  input  wire              sample_valid,
  input  wire [3:0]        sample,
  input  wire              sample_first,
  input  wire              sample_last,
  input  wire              sample_pass_zero,
  input  wire [23:0]       carrier_step,

  output reg               mixed_valid,
  output reg               mixed_first,
  output reg               mixed_last,
  output reg               mixed_pass_zero,
  output reg signed [3:0]  mixed_i,
  output reg signed [3:0]  mixed_q
);

  reg [23:0] phase;

  reg        octant_valid;
  reg        octant_first;
  reg        octant_last;
  reg        octant_pass_zero;
  reg [2:0]  octant;
  reg [3:0]  octant_sample;

  // phase of this sample
  wire [23:0] phase_now = sample_first ? 24'd0 : phase;

  always @(posedge clk) begin
    if (sample_valid)
      phase <= phase_now + carrier_step;
  end

  always @(posedge clk) begin
    octant <= phase_now[23:21];
    octant_sample <= sample;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octant_valid <= 1'b0;
      octant_first <= 1'b0;
      octant_last <= 1'b0;
      octant_pass_zero <= 1'b0;
      mixed_valid <= 1'b0;
      mixed_first <= 1'b0;
      mixed_last <= 1'b0;
      mixed_pass_zero <= 1'b0;
    end else begin
      octant_valid <= sample_valid;
      octant_first <= sample_first;
      octant_last <= sample_last;
      octant_pass_zero <= sample_pass_zero;
      mixed_valid <= octant_valid;
      mixed_first <= octant_first;
      mixed_last <= octant_last;
      mixed_pass_zero <= octant_pass_zero;
    end
  end

  // levels +-1 and +-3 from sign and magnitude bits
  wire signed [3:0] level_i = {octant_sample[3], octant_sample[3], octant_sample[2] ^ octant_sample[3], 1'b1};
  wire signed [3:0] level_q = {octant_sample[1], octant_sample[1], octant_sample[0] ^ octant_sample[1], 1'b1};

  // rotation by -octant x 45 degrees, scaled by 2
  reg signed [3:0] rotated_i;
  reg signed [3:0] rotated_q;

  always @* begin
    case (octant)
      3'd0: begin
        rotated_i = level_i + level_i;
        rotated_q = level_q + level_q;
      end
      3'd1: begin
        rotated_i = level_i + level_q;
        rotated_q = level_q - level_i;
      end
      3'd2: begin
        rotated_i = level_q + level_q;
        rotated_q = -(level_i + level_i);
      end
      3'd3: begin
        rotated_i = level_q - level_i;
        rotated_q = -(level_q + level_i);
      end
      3'd4: begin
        rotated_i = -(level_i + level_i);
        rotated_q = -(level_q + level_q);
      end
      3'd5: begin
        rotated_i = -(level_i + level_q);
        rotated_q = level_i - level_q;
      end
      3'd6: begin
        rotated_i = -(level_q + level_q);
        rotated_q = level_i + level_i;
      end
      default: begin
        rotated_i = level_i - level_q;
        rotated_q = level_q + level_i;
      end
    endcase
  end

  always @(posedge clk) begin
    mixed_i <= rotated_i;
    mixed_q <= rotated_q;
  end

endmodule
