module channelizer_dft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        odd,
    input  wire [87:0] branches,
    output reg         slot_valid,
    output reg  [3:0]  slot_index,
    output wire [15:0] slot_re,
    output wire [15:0] slot_im
);

reg        run;
reg  [3:0] slot;
reg  [3:0] bin;
reg  [1:0] term;
wire [1:0] group;

wire signed [10:0] v0_i;
wire signed [10:0] v1_i;
wire signed [10:0] v2_i;
wire signed [10:0] v3_i;
wire signed [10:0] v0_q;
wire signed [10:0] v1_q;
wire signed [10:0] v2_q;
wire signed [10:0] v3_q;
wire [3:0]         angle;

reg                pair_valid;
reg                pair_first;
reg                pair_last;
reg                pair_slot_first;
reg  [1:0]         pair_class;
reg  [3:0]         pair_angle;
reg  signed [11:0] pair_a_re;
reg  signed [11:0] pair_a_im;
reg  signed [11:0] pair_b_re;
reg  signed [11:0] pair_b_im;

wire signed [11:0] cross_re;
wire signed [11:0] cross_im;
wire               cross_re_minus;
wire               cross_im_minus;
wire signed [7:0]  cosine;
wire signed [7:0]  sine;

reg                point_valid;
reg                point_first;
reg                point_last;
reg                point_slot_first;
reg  signed [12:0] point_re;
reg  signed [12:0] point_im;
reg  signed [7:0]  point_cos;
reg  signed [7:0]  point_sin;

wire signed [19:0] full_rc;
wire signed [19:0] full_is;
wire signed [19:0] full_rs;
wire signed [19:0] full_ic;

reg                product_valid;
reg                product_first;
reg                product_last;
reg                product_slot_first;
reg  signed [19:0] product_rc;
reg  signed [19:0] product_is;
reg  signed [19:0] product_rs;
reg  signed [19:0] product_ic;

wire signed [22:0] base_re;
wire signed [22:0] base_im;
wire signed [22:0] wide_rc;
wire signed [22:0] wide_is;
wire signed [22:0] wide_rs;
wire signed [22:0] wide_ic;
reg  signed [22:0] acc_re;
reg  signed [22:0] acc_im;

// slot sequence, four terms a slot, bins 9 to 15 then 0 to 6
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        run <= 1'b0;
        slot <= 4'd0;
        bin <= 4'd9;
        term <= 2'd0;
    end else if (start) begin
        run <= 1'b1;
        slot <= 4'd0;
        bin <= 4'd9;
        term <= 2'd0;
    end else if (run) begin
        term <= term + 2'd1;
        if (term == 2'd3) begin
            slot <= slot + 4'd1;
            bin <= bin + 4'd1;
            run <= (slot != 4'd13);
        end
    end
end

// the branch ring shows groups 3, 2, 1, 0 in turn, branches group + 4 l in lane l
assign group = ~term;
assign v0_i = branches[21:11];
assign v0_q = branches[10:0];
assign v1_i = branches[43:33];
assign v1_q = branches[32:22];
assign v2_i = branches[65:55];
assign v2_q = branches[54:44];
assign v3_i = branches[87:77];
assign v3_q = branches[76:66];

// odd blocks negate the odd bins through W[m + 8] = -W[m]
assign angle = (bin * {2'b00, group}) ^ {odd & bin[0], 3'b000};

// first radix-2 stage of the 4-point transform over branches p, p + 4, p + 8, p + 12
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_valid <= 1'b0;
        pair_first <= 1'b0;
        pair_last <= 1'b0;
        pair_slot_first <= 1'b0;
        pair_class <= 2'd0;
        pair_angle <= 4'd0;
        pair_a_re <= 12'sd0;
        pair_a_im <= 12'sd0;
        pair_b_re <= 12'sd0;
        pair_b_im <= 12'sd0;
    end else begin
        pair_valid <= run;
        pair_first <= (term == 2'd0);
        pair_last <= (term == 2'd3);
        pair_slot_first <= (slot == 4'd0);
        pair_class <= bin[1:0];
        pair_angle <= angle;
        pair_a_re <= bin[0] ? v0_i - v2_i : v0_i + v2_i;
        pair_a_im <= bin[0] ? v0_q - v2_q : v0_q + v2_q;
        pair_b_re <= bin[0] ? v1_i - v3_i : v1_i + v3_i;
        pair_b_im <= bin[0] ? v1_q - v3_q : v1_q + v3_q;
    end
end

// second stage: A + B, A + jB, A - B or A - jB for bin mod 4 = 0, 1, 2, 3
assign cross_re = pair_class[0] ? pair_b_im : pair_b_re;
assign cross_im = pair_class[0] ? pair_b_re : pair_b_im;
assign cross_re_minus = pair_class[0] ^ pair_class[1];
assign cross_im_minus = pair_class[1];

channelizer_twiddle_rom u_twiddle_rom (
    .index(pair_angle),
    .cosine(cosine),
    .sine(sine)
);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        point_valid <= 1'b0;
        point_first <= 1'b0;
        point_last <= 1'b0;
        point_slot_first <= 1'b0;
        point_re <= 13'sd0;
        point_im <= 13'sd0;
        point_cos <= 8'sd0;
        point_sin <= 8'sd0;
    end else begin
        point_valid <= pair_valid;
        point_first <= pair_first;
        point_last <= pair_last;
        point_slot_first <= pair_slot_first;
        point_re <= cross_re_minus ? pair_a_re - cross_re : pair_a_re + cross_re;
        point_im <= cross_im_minus ? pair_a_im - cross_im : pair_a_im + cross_im;
        point_cos <= cosine;
        point_sin <= sine;
    end
end

// twiddle products
assign full_rc = point_re * point_cos;
assign full_is = point_im * point_sin;
assign full_rs = point_re * point_sin;
assign full_ic = point_im * point_cos;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        product_valid <= 1'b0;
        product_first <= 1'b0;
        product_last <= 1'b0;
        product_slot_first <= 1'b0;
        product_rc <= 20'sd0;
        product_is <= 20'sd0;
        product_rs <= 20'sd0;
        product_ic <= 20'sd0;
    end else begin
        product_valid <= point_valid;
        product_first <= point_first;
        product_last <= point_last;
        product_slot_first <= point_slot_first;
        product_rc <= full_rc;
        product_is <= full_is;
        product_rs <= full_rs;
        product_ic <= full_ic;
    end
end

// exact sums, then floor division by 256
assign base_re = product_first ? 23'sd0 : acc_re;
assign base_im = product_first ? 23'sd0 : acc_im;
assign wide_rc = {{3{product_rc[19]}}, product_rc};
assign wide_is = {{3{product_is[19]}}, product_is};
assign wide_rs = {{3{product_rs[19]}}, product_rs};
assign wide_ic = {{3{product_ic[19]}}, product_ic};
assign slot_re = {acc_re[22], acc_re[22:8]};
assign slot_im = {acc_im[22], acc_im[22:8]};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        acc_re <= 23'sd0;
        acc_im <= 23'sd0;
        slot_valid <= 1'b0;
        slot_index <= 4'd0;
    end else begin
        if (product_valid) begin
            acc_re <= base_re + wide_rc - wide_is;
            acc_im <= base_im + wide_rs + wide_ic;
        end
        slot_valid <= product_valid & product_last;
        if (product_valid & product_last) begin
            slot_index <= product_slot_first ? 4'd0 : slot_index + 4'd1;
        end
    end
end

endmodule
