module channelizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  smp_i,
    input  wire [3:0]  smp_q,
    input  wire        smp_valid,
    input  wire [6:0]  sample_index,
    input  wire        block_end,
    input  wire        block_boundary,
    output wire        slot_valid,
    output wire [3:0]  slot_index,
    output wire [15:0] slot_re,
    output wire [15:0] slot_im,
    output reg         slot_boundary
);

reg         odd;
reg  [2:0]  base;
reg  [2:0]  turn;
reg         run;
reg  [1:0]  pass;
reg  [3:0]  step;
reg         start;
wire        read;
wire [1:0]  group;
wire [2:0]  tap_low;
wire [2:0]  tap_high;
wire [31:0] taps;
wire [87:0] branches;

// block latch, taken when the time base has moved on to sample n = 8 b + 8
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        odd <= 1'b0;
        base <= 3'd0;
        slot_boundary <= 1'b0;
    end else if (block_end) begin
        odd <= ~sample_index[3];
        base <= sample_index[6:4] - {2'b00, ~sample_index[3]};
        slot_boundary <= block_boundary;
    end
end

// history turn count
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        turn <= 3'd0;
    end else begin
        turn <= turn + 3'd1;
    end
end

// filter passes over groups 3 to 0, eight taps and one spare cycle each
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        run <= 1'b0;
        pass <= 2'd0;
        step <= 4'd0;
        start <= 1'b0;
    end else begin
        start <= run & (pass == 2'd3) & (step == 4'd8);
        if (block_end) begin
            run <= 1'b1;
            pass <= 2'd0;
            step <= 4'd0;
        end else if (run) begin
            step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
            if (step == 4'd8) begin
                pass <= pass + 2'd1;
                run <= (pass != 2'd3);
            end
        end
    end
end

assign read = run & ~step[3];
assign group = ~pass;

// the line ends hold tap q = ((n >> 4) - turn) mod 8, with n the newest sample of the branch,
// so n >> 4 is b >> 1 in lanes 0 and 1 and one less in lanes 2 and 3 of an even block
assign tap_low = base - turn;
assign tap_high = tap_low - {2'b00, ~odd};

channelizer_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .sample_index(sample_index),
    .turn(turn),
    .group(group),
    .odd(odd),
    .taps(taps)
);

channelizer_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .read(read),
    .first(step == 4'd0),
    .last(step == 4'd7),
    .group(group),
    .tap_low(tap_low),
    .tap_high(tap_high),
    .taps(taps),
    .branches(branches)
);

channelizer_dft u_dft (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .odd(odd),
    .branches(branches),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_re(slot_re),
    .slot_im(slot_im)
);

endmodule
