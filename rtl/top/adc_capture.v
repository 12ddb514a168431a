module adc_capture (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] adc_smp_i,
    input  wire [3:0] adc_smp_q,
    input  wire       adc_smp_valid,
    input  wire [5:0] gain_code,
    output reg  [3:0] smp_i,
    output reg  [3:0] smp_q,
    output reg        smp_valid,
    output reg  [5:0] adc_gain
);

// macro pins straight into the flops, both directions
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        smp_i <= 4'd0;
        smp_q <= 4'd0;
        smp_valid <= 1'b0;
        adc_gain <= 6'd32;
    end else begin
        smp_i <= adc_smp_i;
        smp_q <= adc_smp_q;
        smp_valid <= adc_smp_valid;
        adc_gain <= gain_code;
    end
end

endmodule
