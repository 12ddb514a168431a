module channelizer_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  smp_i,
    input  wire [3:0]  smp_q,
    input  wire        smp_valid,
    input  wire [6:0]  sample_index,
    input  wire [2:0]  turn,
    input  wire [1:0]  group,
    input  wire        odd,
    output reg  [31:0] taps
);

reg        pending;
reg  [7:0] pending_sample;
reg  [3:0] pending_class;
reg  [2:0] pending_turn;
wire       write;
wire [7:0] oldest [0:15];
wire [7:0] column [0:3];
wire [1:0] read_low;
wire [1:0] read_high;

// sample n waits for turn (n >> 4) mod 8, so the writes of one class come 1 mod 8 cycles apart
// and each write replaces the oldest entry of its line
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pending <= 1'b0;
        pending_sample <= 8'd0;
        pending_class <= 4'd0;
        pending_turn <= 3'd0;
    end else if (smp_valid) begin
        pending <= 1'b1;
        pending_sample <= {smp_i, smp_q};
        pending_class <= sample_index[3:0];
        pending_turn <= sample_index[6:4];
    end else if (write) begin
        pending <= 1'b0;
    end
end

assign write = pending & (pending_turn == turn);

genvar r;
genvar l;

// one line per class n mod 16
generate
    for (r = 0; r < 16; r = r + 1) begin : g_line
        localparam [3:0] CLASS = r;

        channelizer_line u_line (
            .clk(clk),
            .rst_n(rst_n),
            .shift(write & (pending_class == CLASS)),
            .sample(pending_sample),
            .oldest(oldest[r])
        );
    end
endgenerate

// lane l reads class {read_high - l, read_low}, the line of branch group + 4 l
assign read_low = ~group;
assign read_high = {odd, 1'b1};

generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
        localparam [1:0] LANE = l;
        wire [1:0] source;

        assign column[l] = oldest[{LANE, read_low}];
        assign source = read_high - LANE;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                taps[8 * l +: 8] <= 8'd0;
            end else begin
                taps[8 * l +: 8] <= column[source];
            end
        end
    end
endgenerate

endmodule
