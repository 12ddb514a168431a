module channelizer_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read,
    input  wire        first,
    input  wire        last,
    input  wire [1:0]  group,
    input  wire [2:0]  tap_low,
    input  wire [2:0]  tap_high,
    input  wire [31:0] taps,
    output wire [87:0] branches
);

wire signed [9:0] coeff [0:3];

reg         load;
reg         load_first;
reg         load_last;
reg         store;
reg  [39:0] weights;
reg  [87:0] stage0;
reg  [87:0] stage1;
reg  [87:0] stage2;
reg  [87:0] stage3;
wire [87:0] sums;

channelizer_coeff_rom u_coeff_rom (
    .group(group),
    .tap0(tap_low),
    .tap1(tap_low),
    .tap2(tap_high),
    .tap3(tap_high),
    .coeff0(coeff[0]),
    .coeff1(coeff[1]),
    .coeff2(coeff[2]),
    .coeff3(coeff[3])
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        load <= 1'b0;
        load_first <= 1'b0;
        load_last <= 1'b0;
        store <= 1'b0;
    end else begin
        load <= read;
        load_first <= read & first;
        load_last <= read & last;
        store <= load & load_last;
    end
end

genvar l;

// one multiply-accumulate lane per branch group + 4 l, I and Q
generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
        wire signed [3:0]  sample_i;
        wire signed [3:0]  sample_q;
        wire signed [9:0]  weight;
        wire signed [13:0] base_i;
        wire signed [13:0] base_q;
        reg  signed [13:0] acc_i;
        reg  signed [13:0] acc_q;

        assign sample_i = taps[8 * l + 7:8 * l + 4];
        assign sample_q = taps[8 * l + 3:8 * l];
        assign weight = weights[10 * l +: 10];
        assign base_i = load_first ? 14'sd0 : acc_i;
        assign base_q = load_first ? 14'sd0 : acc_q;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                weights[10 * l +: 10] <= 10'd0;
                acc_i <= 14'sd0;
                acc_q <= 14'sd0;
            end else begin
                weights[10 * l +: 10] <= coeff[l];
                if (load) begin
                    acc_i <= base_i + sample_i * weight;
                    acc_q <= base_q + sample_q * weight;
                end
            end
        end

        assign sums[22 * l +: 22] = {acc_i[13:3], acc_q[13:3]};
    end
endgenerate

// branch sums circulate through four stages every cycle. A finished group replaces the entry
// leaving the last stage, and the nine-cycle spacing of the groups puts them in four different places.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage0 <= 88'd0;
        stage1 <= 88'd0;
        stage2 <= 88'd0;
        stage3 <= 88'd0;
    end else begin
        stage0 <= store ? sums : stage3;
        stage1 <= stage0;
        stage2 <= stage1;
        stage3 <= stage2;
    end
end

assign branches = stage3;

endmodule
