module requant (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot_valid,
    input  wire [3:0]  slot_index,
    input  wire [15:0] slot_re,
    input  wire [15:0] slot_im,
    input  wire        slot_boundary,
    input  wire        cfg_adapt,
    input  wire [15:0] cfg_thresh,
    output reg         q_valid,
    output reg  [3:0]  q_slot,
    output reg  [3:0]  q_nibble,
    output reg         q_boundary,
    output reg         q_first
);

reg  [19:0] level [0:13];
reg         adapt;
reg  [15:0] threshold;
wire [19:0] head;
wire [15:0] head_threshold;
wire [15:0] size_re;
wire [15:0] size_im;
wire        mag_re;
wire        mag_im;
wire [19:0] head_up4;
wire [19:0] head_up1;
wire [19:0] head_down2;
wire [19:0] head_next;

// slot levels rotate by one per slot sample, so level[0] always belongs to the slot at the input
assign head = level[0];
assign head_threshold = slot_valid ? level[1][19:4] : level[0][19:4];

// the mode and the threshold of the next sample are registered here, as the register file sits far away
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        adapt <= 1'b1;
        threshold <= 16'd64;
    end else begin
        adapt <= cfg_adapt;
        threshold <= cfg_adapt ? head_threshold : cfg_thresh;
    end
end

// |y| >= T, with ~y standing for -y - 1 when y < 0
assign size_re = slot_re[15] ? ~slot_re : slot_re;
assign size_im = slot_im[15] ? ~slot_im : slot_im;
assign mag_re = (size_re >= threshold);
assign mag_im = (size_im >= threshold);

// level update. A 16-bit sample cannot lift T above 32,767, so the level stays below 2^20
// and needs no upper clamp.
assign head_up4 = head + 20'd4;
assign head_up1 = head + 20'd1;
assign head_down2 = (head[19:1] == 19'd8) ? 20'd16 : head - 20'd2;
assign head_next = (mag_re & mag_im) ? head_up4 : (mag_re | mag_im) ? head_up1 : head_down2;

genvar s;

generate
    for (s = 0; s < 13; s = s + 1) begin : g_level
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                level[s] <= 20'd1024;
            end else if (slot_valid) begin
                level[s] <= level[s + 1];
            end
        end
    end
endgenerate

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        level[13] <= 20'd1024;
    end else if (slot_valid) begin
        level[13] <= adapt ? head_next : head;
    end
end

// nibble out
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        q_valid <= 1'b0;
        q_slot <= 4'd0;
        q_nibble <= 4'd0;
        q_boundary <= 1'b0;
        q_first <= 1'b0;
    end else begin
        q_valid <= slot_valid;
        if (slot_valid) begin
            q_slot <= slot_index;
            q_nibble <= {slot_re[15], mag_re, slot_im[15], mag_im};
            q_boundary <= slot_boundary;
            q_first <= (slot_index == 4'd0);
        end
    end
end

endmodule
