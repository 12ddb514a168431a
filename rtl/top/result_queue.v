module result_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [63:0] push_data,
    output reg         res_valid,
    output reg  [63:0] res_data,
    input  wire        res_ready,
    output reg  [4:0]  entries
);

  // fifteen stored words plus the output register make the sixteen entries
  localparam DEPTH = 15;

  reg  [DEPTH-1:0] write_select;
  reg  [DEPTH-1:0] read_select;
  reg  [3:0]       stored;
  wire [959:0]     storage;
  wire [63:0]      head;
  wire             stored_any;
  wire             accept;
  wire             take;
  wire             refill;
  wire             delivered;
  wire             output_clk;

  assign stored_any = (stored != 4'd0);
  assign accept = push_valid && (stored != DEPTH);

  // res_ready reaches only these enables, so a word is never taken twice or lost
  assign take = res_ready || !res_valid;
  assign refill = take && stored_any;
  assign delivered = res_valid && res_ready;

  // storage
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      wire       entry_clk;
      reg [63:0] word;

      clock_gate u_entry_gate (
          .clk        (clk),
          .enable     (accept && write_select[e]),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_data;
      end

      assign storage[64*e+63:64*e] = word;
    end
  endgenerate

  // one-hot pointers turn the read port into an and-or tree of the stored words
  function [63:0] pick;
    input [959:0]     words;
    input [DEPTH-1:0] mask;
    reg   [959:0]     terms;
    integer i;
    integer span;
    begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        terms[64*i +: 64] = words[64*i +: 64] & {64{mask[i]}};
      end
      for (span = 1; span < DEPTH; span = 2 * span) begin
        for (i = 0; i + span < DEPTH; i = i + 2 * span) begin
          terms[64*i +: 64] = terms[64*i +: 64] | terms[64*(i+span) +: 64];
        end
      end
      pick = terms[63:0];
    end
  endfunction

  assign head = pick(storage, read_select);

  // pointers, fill level and the entry count, all from registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      stored <= 4'd0;
      entries <= 5'd0;
    end else begin
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (refill) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (accept && !refill) begin
        stored <= stored + 4'd1;
      end else if (refill && !accept) begin
        stored <= stored - 4'd1;
      end
      if (accept && !delivered) begin
        entries <= entries + 5'd1;
      end else if (delivered && !accept) begin
        entries <= entries - 5'd1;
      end
    end
  end

  // output register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (take) begin
      res_valid <= stored_any;
    end
  end

  // the data register loads on a gated clock, so res_ready drives one enable pin and not 64 selects
  clock_gate u_output_gate (
      .clk        (clk),
      .enable     (refill),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else begin
      res_data <= head;
    end
  end

endmodule
