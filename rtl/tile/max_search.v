module max_search (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        search_go,
  input  wire        search_go_sel,
  input  wire [8:0]  search_go_tag,

  output wire        search_read,
  output wire        search_sel,
  output wire [7:0]  search_addr,
  input  wire [63:0] read_data0,
  input  wire [63:0] read_data1,

  output reg         pk_valid,
  input  wire        pk_ready,
  output reg  [8:0]  pk_tag,
  output reg  [15:0] pk_value,
  output reg  [9:0]  pk_phase,
  output reg  [25:0] pk_sum,
  output reg         pk_sel
);

  reg        pending;
  reg        pending_sel;
  reg [8:0]  pending_tag;
  reg        searching;
  reg        reading;
  reg [7:0]  read_word;

  reg        request_valid;
  reg        memory_valid;
  reg        data_valid;
  reg [7:0]  data_word;

  reg        pair_valid;
  reg        pair_last;
  reg [7:0]  pair_word;
  reg [15:0] low_value;
  reg        low_lane;
  reg [15:0] high_value;
  reg        high_lane;
  reg [16:0] low_sum;
  reg [16:0] high_sum;

  reg        best_valid;
  reg        best_last;
  reg [15:0] best_value;
  reg [9:0]  best_phase;
  reg [17:0] word_sum;

  // one search at a time, and none while a result waits
  wire start = pending & ~searching & ~pk_valid;
  wire taken = pk_valid & pk_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_sel <= 1'b0;
      pending_tag <= 9'd0;
    end else if (search_go) begin
      pending <= 1'b1;
      pending_sel <= search_go_sel;
      pending_tag <= search_go_tag;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // 256 reads, one a cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= 8'd0;
    end else if (reading) begin
      read_word <= read_word + 8'd1;
      if (read_word == 8'd255)
        reading <= 1'b0;
    end
  end

  assign search_read = reading;
  assign search_sel = pk_sel;
  assign search_addr = read_word;

  // read data reaches its register three cycles after the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      memory_valid <= 1'b0;
      data_valid <= 1'b0;
      data_word <= 8'd0;
    end else begin
      request_valid <= reading;
      memory_valid <= request_valid;
      data_valid <= memory_valid;
      if (start)
        data_word <= 8'd0;
      else if (data_valid)
        data_word <= data_word + 8'd1;
    end
  end

  // lane pairs, with phases 1022 and 1023 as zero
  wire [63:0] data = pk_sel ? read_data1 : read_data0;
  wire        top_word = (data_word == 8'd255);
  wire [15:0] lane0 = data[15:0];
  wire [15:0] lane1 = data[31:16];
  wire [15:0] lane2 = top_word ? 16'd0 : data[47:32];
  wire [15:0] lane3 = top_word ? 16'd0 : data[63:48];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= data_valid;
      pair_last <= data_valid & top_word;
    end
  end

  always @(posedge clk) begin
    pair_word <= data_word;
    low_lane <= (lane1 > lane0);
    low_value <= (lane1 > lane0) ? lane1 : lane0;
    high_lane <= (lane3 > lane2);
    high_value <= (lane3 > lane2) ? lane3 : lane2;
    low_sum <= {1'b0, lane0} + {1'b0, lane1};
    high_sum <= {1'b0, lane2} + {1'b0, lane3};
  end

  // best lane of the word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_last <= 1'b0;
    end else begin
      best_valid <= pair_valid;
      best_last <= pair_last;
    end
  end

  always @(posedge clk) begin
    if (high_value > low_value) begin
      best_value <= high_value;
      best_phase <= {pair_word, 1'b1, high_lane};
    end else begin
      best_value <= low_value;
      best_phase <= {pair_word, 1'b0, low_lane};
    end
    word_sum <= {1'b0, low_sum} + {1'b0, high_sum};
  end

  // running maximum and sum, offered until taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      pk_valid <= 1'b0;
      pk_sel <= 1'b0;
      pk_tag <= 9'd0;
      pk_value <= 16'd0;
      pk_phase <= 10'd0;
      pk_sum <= 26'd0;
    end else if (start) begin
      searching <= 1'b1;
      pk_sel <= pending_sel;
      pk_tag <= pending_tag;
      pk_value <= 16'd0;
      pk_phase <= 10'd0;
      pk_sum <= 26'd0;
    end else begin
      if (best_valid & (best_value > pk_value)) begin
        pk_value <= best_value;
        pk_phase <= best_phase;
      end
      if (best_valid)
        pk_sum <= pk_sum + {8'd0, word_sum};
      if (best_valid & best_last) begin
        searching <= 1'b0;
        pk_valid <= 1'b1;
      end else if (taken) begin
        pk_valid <= 1'b0;
      end
    end
  end

endmodule
