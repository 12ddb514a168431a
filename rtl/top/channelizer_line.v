module channelizer_line (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       shift,
    input  wire [7:0] sample,
    output wire [7:0] oldest
);

reg  [63:0] entries;
wire [7:0]  first;

// the line turns every cycle, and a new sample takes the place of the entry leaving the end
assign first = shift ? sample : entries[63:56];
assign oldest = entries[63:56];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        entries <= 64'd0;
    end else begin
        entries <= {entries[55:0], first};
    end
end

endmodule
