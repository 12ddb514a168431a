module peak_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   pk_valid,
    output reg  [3:0]   pk_ready,
    input  wire [35:0]  pk_tag,
    input  wire [63:0]  pk_value,
    input  wire [39:0]  pk_phase,
    input  wire [103:0] pk_sum,
    input  wire         sweep_start,
    input  wire [13:0]  sweep_slots,
    input  wire [4:0]   sweep_bins,
    input  wire [11:0]  sweep_count,
    input  wire [7:0]   det_thresh,
    output reg  [13:0]  slots_pending,
    output reg          push_valid,
    output reg  [63:0]  push_data
);

  wire [3:0]   taken;
  wire [3:0]   waiting;
  wire [3:0]   grant;
  reg  [13:0]  arrival_hit;
  reg  [4:0]   arrival_bin;
  reg  [15:0]  arrival_value;
  reg  [9:0]   arrival_phase;
  reg  [15:0]  arrival_mean;
  wire [8:0]   granted_tag;
  wire [15:0]  granted_value;
  wire [9:0]   granted_phase;
  wire [15:0]  granted_mean;
  wire [293:0] lookup_all;
  wire [657:0] result_all;
  wire [13:0]  empty;
  wire [13:0]  last;
  wire [4:0]   last_count;
  wire [20:0]  entry;
  wire         entry_empty;
  wire [15:0]  entry_value;
  wire [4:0]   entry_bin;
  wire         arrival_wins;
  wire [13:0]  arrival_select;
  reg  [13:0]  complete;
  reg          pushing;
  reg          fetching;
  reg          multiplying;
  reg          finishing;
  reg  [13:0]  push_select;
  reg  [2:0]   step;
  reg  [7:0]   thresh;
  reg  [23:0]  product;
  wire [13:0]  next_select;
  wire [13:0]  push_clear;
  wire [46:0]  result;
  wire [15:0]  result_value;
  wire [15:0]  result_mean;
  wire         detected;

  // one partition a cycle, lowest index first among those still waiting
  assign taken = pk_valid & pk_ready;
  assign waiting = pk_valid & ~taken;
  assign grant = waiting & ~(waiting - 4'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_ready <= 4'd0;
    end else begin
      pk_ready <= grant;
    end
  end

  // the fields are selected by the one-hot pk_ready register alone, which keeps the late
  // pk_valid pins out of the select; they only count with a hit, which does use pk_valid
  assign granted_tag = ({9{pk_ready[0]}} & pk_tag[8:0]) | ({9{pk_ready[1]}} & pk_tag[17:9]) | ({9{pk_ready[2]}} & pk_tag[26:18]) | ({9{pk_ready[3]}} & pk_tag[35:27]);
  assign granted_value = ({16{pk_ready[0]}} & pk_value[15:0]) | ({16{pk_ready[1]}} & pk_value[31:16]) | ({16{pk_ready[2]}} & pk_value[47:32]) | ({16{pk_ready[3]}} & pk_value[63:48]);
  assign granted_phase = ({10{pk_ready[0]}} & pk_phase[9:0]) | ({10{pk_ready[1]}} & pk_phase[19:10]) | ({10{pk_ready[2]}} & pk_phase[29:20]) | ({10{pk_ready[3]}} & pk_phase[39:30]);
  assign granted_mean = ({16{pk_ready[0]}} & pk_sum[25:10]) | ({16{pk_ready[1]}} & pk_sum[51:36]) | ({16{pk_ready[2]}} & pk_sum[77:62]) | ({16{pk_ready[3]}} & pk_sum[103:88]);

  // the slot is decoded before the register, so every entry has a hit flop of its own
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_hit <= 14'd0;
      arrival_bin <= 5'd0;
      arrival_value <= 16'd0;
      arrival_phase <= 10'd0;
      arrival_mean <= 16'd0;
    end else begin
      arrival_hit <= {14{taken != 4'd0}} & (14'd1 << granted_tag[8:5]);
      arrival_bin <= granted_tag[4:0];
      arrival_value <= granted_value;
      arrival_phase <= granted_phase;
      arrival_mean <= granted_mean;
    end
  end

  // one-hot selects of an entry, as and-or trees
  function [20:0] pick_lookup;
    input [293:0] lanes;
    input [13:0]  mask;
    reg   [293:0] terms;
    integer i;
    integer span;
    begin
      for (i = 0; i < 14; i = i + 1) begin
        terms[21*i +: 21] = lanes[21*i +: 21] & {21{mask[i]}};
      end
      for (span = 1; span < 14; span = 2 * span) begin
        for (i = 0; i + span < 14; i = i + 2 * span) begin
          terms[21*i +: 21] = terms[21*i +: 21] | terms[21*(i+span) +: 21];
        end
      end
      pick_lookup = terms[20:0];
    end
  endfunction

  function [46:0] pick_result;
    input [657:0] lanes;
    input [13:0]  mask;
    reg   [657:0] terms;
    integer i;
    integer span;
    begin
      for (i = 0; i < 14; i = i + 1) begin
        terms[47*i +: 47] = lanes[47*i +: 47] & {47{mask[i]}};
      end
      for (span = 1; span < 14; span = 2 * span) begin
        for (i = 0; i + span < 14; i = i + 2 * span) begin
          terms[47*i +: 47] = terms[47*i +: 47] | terms[47*(i+span) +: 47];
        end
      end
      pick_result = terms[46:0];
    end
  endfunction

  // best so far of the arriving slot, where an empty entry always loses
  assign last_count = sweep_bins - 5'd1;
  assign entry = pick_lookup(lookup_all, arrival_hit);
  assign entry_bin = entry[20:16];
  assign entry_value = entry[15:0];
  assign entry_empty = ((arrival_hit & empty) != 14'd0);
  assign arrival_wins = entry_empty || (arrival_value > entry_value) || ((arrival_value == entry_value) && (arrival_bin < entry_bin));

  // per-slot entries
  genvar s;
  generate
    for (s = 0; s < 14; s = s + 1) begin : slot
      wire        entry_clk;
      reg  [4:0]  count;
      reg  [15:0] value;
      reg  [4:0]  bin;
      reg  [9:0]  phase;
      reg  [15:0] mean;

      assign arrival_select[s] = arrival_hit[s] && arrival_wins;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 5'd0;
        end else if (sweep_start) begin
          count <= 5'd0;
        end else if (arrival_hit[s]) begin
          count <= count + 5'd1;
        end
      end

      clock_gate u_entry_gate (
          .clk        (clk),
          .enable     (arrival_select[s]),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 16'd0;
          bin <= 5'd0;
          phase <= 10'd0;
          mean <= 16'd0;
        end else begin
          value <= arrival_value;
          bin <= arrival_bin;
          phase <= arrival_phase;
          mean <= arrival_mean;
        end
      end

      assign empty[s] = (count == 5'd0);
      assign last[s] = (count == last_count);
      assign lookup_all[21*s+20:21*s] = {bin, value};
      assign result_all[47*s+46:47*s] = {bin, phase, value, mean};
    end
  endgenerate

  // lowest slot of a mask
  function [3:0] lowest;
    input [13:0] mask;
    integer i;
    begin
      lowest = 4'd0;
      for (i = 13; i >= 0; i = i - 1) begin
        if (mask[i]) begin
          lowest = i[3:0];
        end
      end
    end
  endfunction

  assign next_select = complete & ~(complete - 14'd1);
  assign push_clear = {14{finishing}} & push_select;
  assign result = pick_result(result_all, push_select);
  assign result_value = push_data[43:28];
  assign result_mean = push_data[27:12];
  assign detected = ({4'd0, result_value, 4'd0} >= product);

  // the chosen slot is held one-hot and its entry is copied into the result word a cycle
  // before the threshold product starts, so no select fans out into the compare and add;
  // every step has a flop of its own, and results are rare, so the product takes one bit a cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 14'd0;
      pushing <= 1'b0;
      fetching <= 1'b0;
      multiplying <= 1'b0;
      finishing <= 1'b0;
      push_select <= 14'd0;
      step <= 3'd0;
      thresh <= 8'd0;
      product <= 24'd0;
      push_valid <= 1'b0;
      push_data <= 64'd0;
      slots_pending <= 14'd0;
    end else begin
      push_valid <= 1'b0;
      if (!pushing && (complete != 14'd0)) begin
        pushing <= 1'b1;
        fetching <= 1'b1;
        push_select <= next_select;
      end
      if (fetching) begin
        fetching <= 1'b0;
        multiplying <= 1'b1;
        push_data[63:60] <= lowest(push_select);
        push_data[58:12] <= result;
        step <= 3'd7;
        thresh <= det_thresh;
        product <= 24'd0;
      end
      if (multiplying) begin
        product <= {product[22:0], 1'b0} + (thresh[7] ? {8'd0, result_mean} : 24'd0);
        thresh <= {thresh[6:0], 1'b0};
        step <= step - 3'd1;
        multiplying <= (step != 3'd0);
        finishing <= (step == 3'd0);
      end
      if (finishing) begin
        finishing <= 1'b0;
        pushing <= 1'b0;
        push_valid <= 1'b1;
        push_data[59] <= detected;
        push_data[11:0] <= sweep_count;
      end
      complete <= (complete | (arrival_hit & last)) & ~push_clear;
      if (sweep_start) begin
        slots_pending <= sweep_slots;
      end else begin
        slots_pending <= slots_pending & ~push_clear;
      end
    end
  end

endmodule
