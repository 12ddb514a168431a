module time_base (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    output reg  [2:0]  sample_phase,
    output wire        block_parity,
    output wire [6:0]  sample_index,
    output reg  [31:0] ms_count,
    output reg         window_end,
    output reg         block_end,
    output reg         block_boundary
);

reg  [6:0]  window_block;
reg  [10:0] ms_phase;
wire        block_last;
wire        ms_last;

assign block_last = smp_valid & (sample_phase == 3'd7);
assign ms_last = (ms_phase == 11'd1124);
assign block_parity = window_block[0];
assign sample_index = {window_block[3:0], sample_phase};

// sample and block counts
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        sample_phase <= 3'd0;
        window_block <= 7'd0;
        ms_phase <= 11'd0;
        ms_count <= 32'd0;
    end else begin
        if (smp_valid) begin
            sample_phase <= sample_phase + 3'd1;
        end
        if (block_last) begin
            window_block <= window_block + 7'd1;
            ms_phase <= ms_last ? 11'd0 : ms_phase + 11'd1;
        end
        if (block_last & ms_last) begin
            ms_count <= ms_count + 32'd1;
        end
    end
end

// end of block and window
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        window_end <= 1'b0;
        block_end <= 1'b0;
        block_boundary <= 1'b0;
    end else begin
        window_end <= block_last & (window_block == 7'd127);
        block_end <= block_last;
        if (block_last) begin
            block_boundary <= (ms_phase == 11'd0);
        end
    end
end

endmodule
