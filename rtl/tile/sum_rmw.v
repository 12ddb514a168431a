module sum_rmw #(
  parameter NUM_CORR = 48
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        dump_load,
  input  wire [8:0]  dump_base,
  input  wire        dump_first_ms,
  input  wire        dump_job_end,
  input  wire        dump_sel,
  input  wire [8:0]  dump_tag,

  output wire        select_load,
  output wire        magnitude_load,
  input  wire [55:0] magnitudes,

  output wire        rmw_read,
  output wire        rmw_write,
  output wire        rmw_sel,
  output wire [7:0]  rmw_addr,
  output wire [63:0] rmw_data,
  input  wire [63:0] read_data0,
  input  wire [63:0] read_data1,

  output reg         search_go,
  output reg         search_go_sel,
  output reg  [8:0]  search_go_tag
);

  localparam [31:0] LAST_INDEX_FULL = NUM_CORR / 4 - 1;
  localparam [3:0] LAST_INDEX = LAST_INDEX_FULL[3:0];

  reg       active;
  reg       wait_cycle;
  reg [3:0] index;
  reg [8:0] pass_base;
  reg       first_ms;
  reg       job_end;
  reg       sel;
  reg [8:0] tag;

  reg       read_valid;
  reg       select_valid;
  reg       add_valid;
  reg [8:0] read_word;
  reg [8:0] select_word;
  reg [8:0] add_word;
  reg       read_last;
  reg       select_last;
  reg       add_last;

  // one word every other cycle, so reads and write-backs alternate on the port
  wire       issue = active & ~wait_cycle;
  wire [8:0] issue_word = pass_base + {5'd0, index};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      wait_cycle <= 1'b0;
      index <= 4'd0;
    end else if (dump_load) begin
      active <= 1'b1;
      wait_cycle <= 1'b0;
      index <= 4'd0;
    end else if (active) begin
      wait_cycle <= ~wait_cycle;
      if (issue) begin
        index <= index + 4'd1;
        if (index == LAST_INDEX)
          active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (dump_load) begin
      pass_base <= dump_base;
      first_ms <= dump_first_ms;
      job_end <= dump_job_end;
      sel <= dump_sel;
      tag <= dump_tag;
    end
  end

  // word pipeline: request, select and access, magnitude and read data, add and write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      select_valid <= read_valid;
      add_valid <= select_valid;
    end
  end

  always @(posedge clk) begin
    read_word <= issue_word;
    select_word <= read_word;
    add_word <= select_word;
    read_last <= (index == LAST_INDEX);
    select_last <= read_last;
    add_last <= select_last;
  end

  assign select_load = read_valid;
  assign magnitude_load = select_valid;

  // sum memory requests, registered in sum_access
  assign rmw_read = issue & ~first_ms & ~issue_word[8];
  assign rmw_write = add_valid & ~add_word[8];
  assign rmw_sel = sel;
  assign rmw_addr = add_valid ? add_word[7:0] : issue_word[7:0];

  // phases 1022 and 1023 take no magnitude
  wire        top_word = (add_word[7:0] == 8'd255);
  wire [63:0] old_sums = sel ? read_data1 : read_data0;
  wire [15:0] lane_mag0 = {2'b00, magnitudes[13:0]};
  wire [15:0] lane_mag1 = {2'b00, magnitudes[27:14]};
  wire [15:0] lane_mag2 = top_word ? 16'd0 : {2'b00, magnitudes[41:28]};
  wire [15:0] lane_mag3 = top_word ? 16'd0 : {2'b00, magnitudes[55:42]};
  wire [63:0] lane_old = first_ms ? 64'd0 : old_sums;

  assign rmw_data[15:0] = lane_old[15:0] + lane_mag0;
  assign rmw_data[31:16] = lane_old[31:16] + lane_mag1;
  assign rmw_data[47:32] = lane_old[47:32] + lane_mag2;
  assign rmw_data[63:48] = lane_old[63:48] + lane_mag3;

  // max search after the job's final write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_go <= 1'b0;
      search_go_sel <= 1'b0;
      search_go_tag <= 9'd0;
    end else begin
      search_go <= add_valid & add_last & job_end;
      if (add_valid & add_last & job_end) begin
        search_go_sel <= sel;
        search_go_tag <= tag;
      end
    end
  end

endmodule
