module job_ctrl #(
  parameter NUM_CORR = 48
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        job_valid,
  output reg         job_ready,
  input  wire [23:0] job_freq,
  input  wire [8:0]  job_tag,
  input  wire [1:0]  job_nms,

  output reg         smp_req,
  output reg  [11:0] smp_addr,
  input  wire        smp_valid,
  input  wire [63:0] smp_data,

  input  wire        result_taken,
  input  wire        result_sel,

  output wire        sample_valid,
  output wire [3:0]  sample,
  output wire        sample_first,
  output wire        sample_last,
  output wire        sample_pass_zero,
  output wire [23:0] carrier_step,

  output reg  [8:0]  dump_base,
  output reg         dump_first_ms,
  output reg         dump_job_end,
  output reg         dump_sel,
  output reg  [8:0]  dump_tag
);

  localparam [31:0] PASSES = (1022 + NUM_CORR - 1) / NUM_CORR;
  localparam [31:0] LAST_PASS_FULL = PASSES - 1;
  localparam [31:0] PASS_WORDS_FULL = NUM_CORR / 4;
  localparam [4:0] LAST_PASS = LAST_PASS_FULL[4:0];
  localparam [8:0] PASS_WORDS = PASS_WORDS_FULL[8:0];
  localparam [6:0] LAST_WORD = 7'd70;
  localparam [7:0] MS_WORDS = 8'd71;

  localparam [1:0] WALK_WAIT = 2'd0;
  localparam [1:0] WALK_CUR = 2'd1;
  localparam [1:0] WALK_NEXT = 2'd2;

  reg        next_valid;
  reg [23:0] next_freq;
  reg [8:0]  next_tag;
  reg [1:0]  next_nms;

  reg        cur_valid;
  reg [23:0] cur_freq;
  reg [8:0]  cur_tag;
  reg [1:0]  cur_nms;
  reg        cur_sel;
  reg        new_sel;
  reg [1:0]  busy;

  reg [63:0] fifo_word0;
  reg [63:0] fifo_word1;
  reg        write_ptr;
  reg        read_ptr;
  reg [1:0]  fifo_count;

  reg [63:0] word_shift;
  reg        shift_valid;
  reg [3:0]  nibble;
  reg [6:0]  word;
  reg [4:0]  pass;
  reg [1:0]  ms;
  reg [8:0]  base;

  reg [1:0]  walk_state;
  reg [6:0]  walk_word;
  reg [4:0]  walk_pass;
  reg [1:0]  walk_ms;
  reg [7:0]  walk_ms_base;
  reg [1:0]  inflight;
  reg [1:0]  gap;

  // consumer position
  wire in_last_word = (word == LAST_WORD);
  wire word_end = shift_valid & (nibble == (in_last_word ? 4'd4 : 4'd15));
  wire pass_end = word_end & in_last_word;
  wire last_pass = (pass == LAST_PASS);
  wire last_ms = (ms == cur_nms - 2'd1);
  wire job_end = pass_end & last_pass & last_ms;

  // job hand-over
  wire accept = job_valid & job_ready;
  wire promote = next_valid & ~busy[new_sel] & (job_end | ~cur_valid);
  wire next_valid_next = accept | (next_valid & ~promote);

  // word buffer
  wire [63:0] fifo_head = read_ptr ? fifo_word1 : fifo_word0;
  wire fifo_ready = (fifo_count != 2'd0);
  wire refill = shift_valid ? word_end & (~job_end | promote) : cur_valid | promote;
  wire load_shift = fifo_ready & refill;

  // request walker
  wire walk_on_next = (walk_state == WALK_NEXT);
  wire [3:0] walk_slot = walk_on_next ? next_tag[8:5] : cur_tag[8:5];
  wire [1:0] walk_nms = walk_on_next ? next_nms : cur_nms;
  wire walk_last_word = (walk_word == LAST_WORD);
  wire walk_last_pass = (walk_pass == LAST_PASS);
  wire walk_last_ms = (walk_ms == walk_nms - 2'd1);
  wire issue = (walk_state != WALK_WAIT) & (inflight != 2'd2) & (gap == 2'd0);
  wire walk_end = issue & walk_last_word & walk_last_pass & walk_last_ms;

  assign sample_valid = shift_valid;
  assign sample = word_shift[3:0];
  assign sample_first = (word == 7'd0) & (nibble == 4'd0);
  assign sample_last = in_last_word & (nibble == 4'd4);
  assign sample_pass_zero = (pass == 5'd0);
  assign carrier_step = cur_freq;

  // next job register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      job_ready <= ~next_valid_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      next_freq <= job_freq;
      next_tag <= job_tag;
      next_nms <= (job_nms == 2'd0) ? 2'd1 : job_nms;
    end
  end

  // current job and sum memory ownership
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_sel <= 1'b0;
      new_sel <= 1'b0;
      busy <= 2'b00;
    end else begin
      cur_valid <= promote | (cur_valid & ~job_end);
      if (promote) begin
        cur_sel <= new_sel;
        new_sel <= ~new_sel;
      end
      if (promote & ~new_sel)
        busy[0] <= 1'b1;
      else if (result_taken & ~result_sel)
        busy[0] <= 1'b0;
      if (promote & new_sel)
        busy[1] <= 1'b1;
      else if (result_taken & result_sel)
        busy[1] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (promote) begin
      cur_freq <= next_freq;
      cur_tag <= next_tag;
      cur_nms <= next_nms;
    end
  end

  // sample words arrive into two gated entries
  wire fifo_clk0;
  wire fifo_clk1;

  clock_gate u_fifo_gate0 (
    .clk(clk),
    .enable(smp_valid & ~write_ptr),
    .test_enable(scan_en),
    .gated_clk(fifo_clk0)
  );

  clock_gate u_fifo_gate1 (
    .clk(clk),
    .enable(smp_valid & write_ptr),
    .test_enable(scan_en),
    .gated_clk(fifo_clk1)
  );

  always @(posedge fifo_clk0) begin
    fifo_word0 <= smp_data;
  end

  always @(posedge fifo_clk1) begin
    fifo_word1 <= smp_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (smp_valid)
        write_ptr <= ~write_ptr;
      if (load_shift)
        read_ptr <= ~read_ptr;
      fifo_count <= fifo_count + {1'b0, smp_valid} - {1'b0, load_shift};
    end
  end

  // current word, one sample a cycle
  always @(posedge clk) begin
    if (load_shift)
      word_shift <= fifo_head;
    else if (shift_valid)
      word_shift <= {4'd0, word_shift[63:4]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      nibble <= 4'd0;
      word <= 7'd0;
      pass <= 5'd0;
      ms <= 2'd0;
      base <= 9'd0;
    end else begin
      shift_valid <= load_shift | (shift_valid & ~word_end);
      if (shift_valid)
        nibble <= word_end ? 4'd0 : nibble + 4'd1;
      if (word_end)
        word <= in_last_word ? 7'd0 : word + 7'd1;
      if (pass_end) begin
        pass <= last_pass ? 5'd0 : pass + 5'd1;
        base <= last_pass ? 9'd0 : base + PASS_WORDS;
      end
      if (pass_end & last_pass)
        ms <= last_ms ? 2'd0 : ms + 2'd1;
    end
  end

  // context of the pass that ends
  always @(posedge clk) begin
    if (pass_end) begin
      dump_base <= base;
      dump_first_ms <= (ms == 2'd0);
      dump_job_end <= last_pass & last_ms;
      dump_sel <= cur_sel;
      dump_tag <= cur_tag;
    end
  end

  // request walker
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_WAIT;
    end else begin
      case (walk_state)
        WALK_WAIT: begin
          if (next_valid)
            walk_state <= promote ? WALK_CUR : WALK_NEXT;
        end
        WALK_CUR: begin
          if (walk_end)
            walk_state <= next_valid ? WALK_NEXT : WALK_WAIT;
        end
        default: begin
          if (promote)
            walk_state <= WALK_CUR;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_word <= 7'd0;
      walk_pass <= 5'd0;
      walk_ms <= 2'd0;
      walk_ms_base <= 8'd0;
    end else if (issue) begin
      walk_word <= walk_last_word ? 7'd0 : walk_word + 7'd1;
      if (walk_last_word)
        walk_pass <= walk_last_pass ? 5'd0 : walk_pass + 5'd1;
      if (walk_last_word & walk_last_pass) begin
        walk_ms <= walk_last_ms ? 2'd0 : walk_ms + 2'd1;
        walk_ms_base <= walk_last_ms ? 8'd0 : walk_ms_base + MS_WORDS;
      end
    end
  end

  // request pacing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 2'd0;
      gap <= 2'd0;
      smp_req <= 1'b0;
      smp_addr <= 12'd0;
    end else begin
      inflight <= inflight + {1'b0, issue} - {1'b0, load_shift};
      if (issue)
        gap <= 2'd3;
      else if (gap != 2'd0)
        gap <= gap - 2'd1;
      smp_req <= issue;
      if (issue)
        smp_addr <= {walk_slot, walk_ms_base + {1'b0, walk_word}};
    end
  end

endmodule
