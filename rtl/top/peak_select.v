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
  reg          arrival_valid;
  reg  [3:0]   arrival_slot;
  reg  [4:0]   arrival_bin;
  reg  [15:0]  arrival_value;
  reg  [9:0]   arrival_phase;
  reg  [15:0]  arrival_mean;
  wire [8:0]   taken_tag;
  wire [15:0]  taken_value;
  wire [9:0]   taken_phase;
  wire [15:0]  taken_mean;
  wire [69:0]  count_all;
  wire [223:0] value_all;
  wire [69:0]  bin_all;
  wire [139:0] phase_all;
  wire [223:0] mean_all;
  wire [4:0]   entry_count;
  wire [4:0]   entry_next;
  wire [15:0]  entry_value;
  wire [4:0]   entry_bin;
  wire         arrival_wins;
  wire         arrival_completes;
  wire [13:0]  arrival_select;
  reg  [13:0]  complete;
  reg          pushing;
  reg  [3:0]   push_slot;
  reg  [2:0]   step;
  reg          product_done;
  reg  [7:0]   thresh;
  reg  [23:0]  product;
  wire [3:0]   next_slot;
  wire         push_now;
  wire [13:0]  push_clear;
  wire [15:0]  result_value;
  wire [15:0]  result_mean;
  wire [4:0]   result_bin;
  wire [9:0]   result_phase;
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

  // arrival register, pk_ready is one-hot so the mux is an and-or and idles at zero
  assign taken_tag = ({9{taken[0]}} & pk_tag[8:0]) | ({9{taken[1]}} & pk_tag[17:9]) | ({9{taken[2]}} & pk_tag[26:18]) | ({9{taken[3]}} & pk_tag[35:27]);
  assign taken_value = ({16{taken[0]}} & pk_value[15:0]) | ({16{taken[1]}} & pk_value[31:16]) | ({16{taken[2]}} & pk_value[47:32]) | ({16{taken[3]}} & pk_value[63:48]);
  assign taken_phase = ({10{taken[0]}} & pk_phase[9:0]) | ({10{taken[1]}} & pk_phase[19:10]) | ({10{taken[2]}} & pk_phase[29:20]) | ({10{taken[3]}} & pk_phase[39:30]);
  assign taken_mean = ({16{taken[0]}} & pk_sum[25:10]) | ({16{taken[1]}} & pk_sum[51:36]) | ({16{taken[2]}} & pk_sum[77:62]) | ({16{taken[3]}} & pk_sum[103:88]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_slot <= 4'd0;
      arrival_bin <= 5'd0;
      arrival_value <= 16'd0;
      arrival_phase <= 10'd0;
      arrival_mean <= 16'd0;
    end else begin
      arrival_valid <= (taken != 4'd0);
      arrival_slot <= taken_tag[8:5];
      arrival_bin <= taken_tag[4:0];
      arrival_value <= taken_value;
      arrival_phase <= taken_phase;
      arrival_mean <= taken_mean;
    end
  end

  // best so far of the arriving slot, where an empty entry always loses
  assign entry_count = count_all[5*arrival_slot +: 5];
  assign entry_next = entry_count + 5'd1;
  assign entry_value = value_all[16*arrival_slot +: 16];
  assign entry_bin = bin_all[5*arrival_slot +: 5];
  assign arrival_wins = (entry_count == 5'd0) || (arrival_value > entry_value) || ((arrival_value == entry_value) && (arrival_bin < entry_bin));
  assign arrival_completes = arrival_valid && (entry_next == sweep_bins);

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
      wire        hit;

      assign hit = arrival_valid && (arrival_slot == s);
      assign arrival_select[s] = hit && arrival_wins;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 5'd0;
        end else if (sweep_start) begin
          count <= 5'd0;
        end else if (hit) begin
          count <= entry_next;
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

      assign count_all[5*s+4:5*s] = count;
      assign value_all[16*s+15:16*s] = value;
      assign bin_all[5*s+4:5*s] = bin;
      assign phase_all[10*s+9:10*s] = phase;
      assign mean_all[16*s+15:16*s] = mean;
    end
  endgenerate

  // lowest complete slot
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

  assign next_slot = lowest(complete);
  assign push_now = pushing && product_done;
  assign push_clear = {13'd0, push_now} << push_slot;
  assign result_value = value_all[16*push_slot +: 16];
  assign result_mean = mean_all[16*push_slot +: 16];
  assign result_bin = bin_all[5*push_slot +: 5];
  assign result_phase = phase_all[10*push_slot +: 10];
  assign detected = ({4'd0, result_value, 4'd0} >= product);

  // results are rare, so the threshold product is formed one bit a cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 14'd0;
      pushing <= 1'b0;
      push_slot <= 4'd0;
      step <= 3'd0;
      product_done <= 1'b0;
      thresh <= 8'd0;
      product <= 24'd0;
      push_valid <= 1'b0;
      push_data <= 64'd0;
      slots_pending <= 14'd0;
    end else begin
      push_valid <= 1'b0;
      push_data <= {push_slot, detected, result_bin, result_phase, result_value, result_mean, sweep_count};
      if (!pushing && (complete != 14'd0)) begin
        pushing <= 1'b1;
        push_slot <= next_slot;
        step <= 3'd7;
        product_done <= 1'b0;
        thresh <= det_thresh;
        product <= 24'd0;
      end else if (pushing && !product_done) begin
        product <= {product[22:0], 1'b0} + (thresh[step] ? {8'd0, result_mean} : 24'd0);
        step <= step - 3'd1;
        product_done <= (step == 3'd0);
      end else if (push_now) begin
        pushing <= 1'b0;
        push_valid <= 1'b1;
      end
      complete <= (complete | ({13'd0, arrival_completes} << arrival_slot)) & ~push_clear;
      if (sweep_start) begin
        slots_pending <= sweep_slots;
      end else begin
        slots_pending <= slots_pending & ~push_clear;
      end
    end
  end

endmodule
