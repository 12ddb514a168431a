module fe_adc (
    input  wire       CLK,
    output wire [3:0] SMP_I,
    output wire [3:0] SMP_Q,
    output wire       SMP_VALID,
    input  wire [5:0] GAIN
);

endmodule
