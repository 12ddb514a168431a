module agc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  smp_i,
    input  wire [3:0]  smp_q,
    input  wire        smp_valid,
    input  wire        window_end,
    input  wire        cfg_manual,
    input  wire [5:0]  cfg_gain,
    input  wire [11:0] cfg_low,
    input  wire [11:0] cfg_high,
    output reg  [5:0]  gain_code
);

reg  [11:0] count;
wire signed [3:0] code_i;
wire signed [3:0] code_q;
wire        outer_i;
wire        outer_q;
wire [11:0] count_base;
wire        too_high;
wire        too_low;
wire        step_down;
wire        step_up;

assign code_i = smp_i;
assign code_q = smp_q;
assign outer_i = smp_valid & ((code_i > 4'sd3) | (code_i < -4'sd4));
assign outer_q = smp_valid & ((code_q > 4'sd3) | (code_q < -4'sd4));
assign count_base = window_end ? 12'd0 : count;

// outer codes of the window
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        count <= 12'd0;
    end else begin
        count <= count_base + {11'd0, outer_i} + {11'd0, outer_q};
    end
end

// a count above the high limit wins over one below the low limit
assign too_high = (count > cfg_high);
assign too_low = (count < cfg_low);
assign step_down = too_high & (gain_code != 6'd0);
assign step_up = ~too_high & too_low & (gain_code != 6'd63);

// gain step
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gain_code <= 6'd32;
    end else if (cfg_manual) begin
        gain_code <= cfg_gain;
    end else if (window_end & step_down) begin
        gain_code <= gain_code - 6'd1;
    end else if (window_end & step_up) begin
        gain_code <= gain_code + 6'd1;
    end
end

endmodule
