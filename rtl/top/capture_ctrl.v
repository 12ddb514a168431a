module capture_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       arm,
    input  wire [1:0] capture_ms,
    input  wire       q_valid,
    input  wire [3:0] q_slot,
    input  wire [3:0] q_nibble,
    input  wire       q_boundary,
    input  wire       q_first,
    output reg        capture_start,
    output reg        capture_done,
    output reg        write_valid,
    output reg  [2:0] write_macro,
    output reg  [8:0] write_word,
    output reg  [3:0] write_nibble,
    output reg  [3:0] write_index
);

  reg        armed;
  reg        active;
  reg  [3:0] nibble_count;
  reg  [6:0] ms_word;
  reg  [7:0] slot_word;
  reg  [1:0] ms_index;
  wire       begin_now;
  wire       storing;
  wire       block_end;
  wire       ms_end;
  wire       last_ms;

  assign begin_now = armed && q_valid && q_first && q_boundary;
  assign storing = q_valid && (active || begin_now);
  assign block_end = q_valid && active && (q_slot == 4'd13);
  assign ms_end = (ms_word == 7'd70) && (nibble_count == 4'd4);
  assign last_ms = (ms_index == capture_ms - 2'd1);

  // arming and capture window
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      capture_start <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_start <= begin_now;
      capture_done <= block_end && ms_end && last_ms;
      if (arm) begin
        armed <= 1'b1;
      end else if (begin_now) begin
        armed <= 1'b0;
      end
      if (begin_now) begin
        active <= 1'b1;
      end else if (block_end && ms_end && last_ms) begin
        active <= 1'b0;
      end
    end
  end

  // sample position, advanced after slot 13 of each block
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_count <= 4'd0;
      ms_word <= 7'd0;
      slot_word <= 8'd0;
      ms_index <= 2'd0;
    end else if (arm) begin
      nibble_count <= 4'd0;
      ms_word <= 7'd0;
      slot_word <= 8'd0;
      ms_index <= 2'd0;
    end else if (block_end) begin
      if (ms_end) begin
        nibble_count <= 4'd0;
        ms_word <= 7'd0;
        slot_word <= slot_word + 8'd1;
        ms_index <= ms_index + 2'd1;
      end else if (nibble_count == 4'd15) begin
        nibble_count <= 4'd0;
        ms_word <= ms_word + 7'd1;
        slot_word <= slot_word + 8'd1;
      end else begin
        nibble_count <= nibble_count + 4'd1;
      end
    end
  end

  // write bus
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_macro <= 3'd0;
      write_word <= 9'd0;
      write_nibble <= 4'd0;
      write_index <= 4'd0;
    end else begin
      write_valid <= storing;
      if (storing) begin
        write_macro <= q_slot[3:1];
        write_word <= {q_slot[0], slot_word};
        write_nibble <= q_nibble;
        write_index <= nibble_count;
      end
    end
  end

endmodule
