module result_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [63:0] push_data,
    output reg         res_valid,
    output reg  [63:0] res_data,
    input  wire        res_ready,
    output wire [4:0]  entries
);

  // fifteen stored words plus the output register make the sixteen entries
  localparam DEPTH = 15;

  reg  [3:0]   write_pointer;
  reg  [3:0]   read_pointer;
  reg  [3:0]   stored;
  wire [959:0] storage;
  wire         stored_any;
  wire         accept;
  wire         take;
  wire         refill;

  assign stored_any = (stored != 4'd0);
  assign accept = push_valid && (stored != DEPTH);

  // res_ready reaches only these enables, so a word is never taken twice or lost
  assign take = res_ready || !res_valid;
  assign refill = take && stored_any;

  // storage
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      wire       entry_clk;
      reg [63:0] word;

      clock_gate u_entry_gate (
          .clk        (clk),
          .enable     (accept && (write_pointer == e)),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_data;
      end

      assign storage[64*e+63:64*e] = word;
    end
  endgenerate

  // pointers and fill level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      if (accept && !refill) begin
        stored <= stored + 4'd1;
      end else if (refill && !accept) begin
        stored <= stored - 4'd1;
      end
    end
  end

  // output register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      if (take) begin
        res_valid <= stored_any;
      end
      if (refill) begin
        res_data <= storage[64*read_pointer +: 64];
      end
    end
  end

  assign entries = {1'b0, stored} + {4'd0, res_valid};

endmodule
