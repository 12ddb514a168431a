module scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        command_start,
    input  wire        cfg_continuous,
    input  wire [13:0] cfg_slots,
    input  wire [4:0]  cfg_first,
    input  wire [4:0]  cfg_last,
    input  wire [1:0]  cfg_nms,
    input  wire [1:0]  cfg_capture_ms,
    output reg         arm,
    output reg  [1:0]  capture_ms,
    input  wire        capture_done,
    input  wire [4:0]  queue_entries,
    output reg         sweep_start,
    output reg  [13:0] sweep_slots,
    output reg  [4:0]  sweep_bins,
    input  wire [13:0] slots_pending,
    output reg  [11:0] sweep_count,
    output reg         sweep_done,
    output reg         start_refused,
    output wire        busy,
    output wire        capturing,
    output wire        sweeping,
    output reg  [3:0]  job_valid,
    input  wire [3:0]  job_ready,
    output wire [95:0] job_freq,
    output wire [35:0] job_tag,
    output wire [7:0]  job_nms
);

  localparam IDLE = 3'd0;
  localparam CAPTURE = 3'd1;
  localparam QUEUE_WAIT = 3'd2;
  localparam DISPATCH = 3'd3;
  localparam DRAIN = 3'd4;

  // carrier increment of one 500 hz bin, and of bin 0 (-5 khz) modulo 2^24
  localparam [23:0] BIN_STEP = 24'd7457;
  localparam [23:0] BIN0_FREQ = 24'hfedcb6;

  reg  [2:0]  state;
  reg  [4:0]  first_bin;
  reg  [4:0]  last_bin;
  reg  [1:0]  nms;
  reg  [3:0]  slot_total;
  reg  [4:0]  step_bin;
  reg  [23:0] first_freq;
  reg  [13:0] remaining;
  reg  [3:0]  slot;
  reg  [4:0]  bin;
  reg  [23:0] freq;
  reg  [1:0]  target;
  reg         target_free;
  reg         queue_room;
  reg         slot_last_bin;
  wire        config_ok;
  wire        finish;
  wire        restart;
  wire        launch;
  wire [1:0]  clamped_nms;
  wire [3:0]  enabled_count;
  wire        begin_sweep;
  wire        dispatch;
  wire [3:0]  next_slot;
  wire [3:0]  first_slot;
  wire        all_taken;
  wire [3:0]  load;
  wire [1:0]  target_next;

  // lowest enabled slot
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

  function [3:0] popcount14;
    input [13:0] mask;
    integer i;
    begin
      popcount14 = 4'd0;
      for (i = 0; i < 14; i = i + 1) begin
        popcount14 = popcount14 + {3'd0, mask[i]};
      end
    end
  endfunction

  assign config_ok = (cfg_last >= cfg_first) && (cfg_last <= 5'd20);
  assign all_taken = (slots_pending == 14'd0);
  assign finish = (state == DRAIN) && all_taken && !sweep_start;
  assign restart = finish && cfg_continuous;
  assign launch = ((command_start && (state == IDLE)) || restart) && config_ok;
  assign clamped_nms = (cfg_nms > cfg_capture_ms) ? cfg_capture_ms : cfg_nms;
  assign enabled_count = popcount14(cfg_slots);
  assign begin_sweep = (state == QUEUE_WAIT) && queue_room && (step_bin == first_bin);
  assign first_slot = lowest(sweep_slots);
  assign next_slot = lowest(remaining);
  assign dispatch = (state == DISPATCH) && target_free;

  // engine state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      arm <= 1'b0;
      sweep_start <= 1'b0;
      sweep_done <= 1'b0;
      start_refused <= 1'b0;
      sweep_count <= 12'd0;
    end else begin
      arm <= launch;
      sweep_start <= 1'b0;
      sweep_done <= 1'b0;
      start_refused <= (command_start && ((state != IDLE) || !config_ok)) || (restart && !config_ok);
      case (state)
        IDLE: begin
          if (launch) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= QUEUE_WAIT;
          end
        end
        QUEUE_WAIT: begin
          if (begin_sweep) begin
            state <= (sweep_slots == 14'd0) ? DRAIN : DISPATCH;
            sweep_start <= 1'b1;
          end
        end
        DISPATCH: begin
          if (dispatch && slot_last_bin && (remaining == 14'd0)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (finish) begin
            state <= launch ? CAPTURE : IDLE;
            sweep_done <= 1'b1;
            sweep_count <= sweep_count + 12'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign capturing = (state == CAPTURE);
  assign sweeping = (state == QUEUE_WAIT) || (state == DISPATCH) || (state == DRAIN);

  // sweep configuration taken at each start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_slots <= 14'd0;
      first_bin <= 5'd0;
      last_bin <= 5'd0;
      nms <= 2'd1;
      capture_ms <= 2'd1;
      slot_total <= 4'd0;
      sweep_bins <= 5'd1;
    end else if (launch) begin
      sweep_slots <= cfg_slots;
      first_bin <= cfg_first;
      last_bin <= cfg_last;
      nms <= clamped_nms;
      capture_ms <= cfg_capture_ms;
      slot_total <= enabled_count;
      sweep_bins <= cfg_last - cfg_first + 5'd1;
    end
  end

  // carrier increment of the first bin, stepped up from bin 0 during the capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_bin <= 5'd0;
      first_freq <= BIN0_FREQ;
    end else if (launch) begin
      step_bin <= 5'd0;
      first_freq <= BIN0_FREQ;
    end else if (step_bin != first_bin) begin
      step_bin <= step_bin + 5'd1;
      first_freq <= first_freq + BIN_STEP;
    end
  end

  // the queue count comes from the far corner of the die, so the room test is registered;
  // the count only falls while a sweep waits, so a test a cycle old never overstates the room
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
    end else begin
      queue_room <= ({1'b0, queue_entries} + {2'b00, slot_total}) <= 6'd16;
    end
  end

  // job list, slot-major and bin-ascending; remaining holds the enabled slots after the current one,
  // and slot_last_bin is kept with bin so that no compare sits ahead of the list's selects
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 14'd0;
      slot <= 4'd0;
      bin <= 5'd0;
      slot_last_bin <= 1'b1;
      freq <= 24'd0;
      target <= 2'd0;
    end else if (begin_sweep) begin
      remaining <= sweep_slots & (sweep_slots - 14'd1);
      slot <= first_slot;
      bin <= first_bin;
      slot_last_bin <= (first_bin == last_bin);
      freq <= first_freq;
      target <= 2'd0;
    end else if (dispatch) begin
      target <= target + 2'd1;
      if (slot_last_bin) begin
        remaining <= remaining & (remaining - 14'd1);
        slot <= next_slot;
        bin <= first_bin;
        slot_last_bin <= (first_bin == last_bin);
        freq <= first_freq;
      end else begin
        bin <= bin + 5'd1;
        slot_last_bin <= (bin + 5'd1 == last_bin);
        freq <= freq + BIN_STEP;
      end
    end
  end

  assign load = {4{dispatch}} & (4'd1 << target);

  // the job registers sit at the partition pins, far from here, so whether the target's register
  // is free is kept in a local flop; a load always moves the target on, so the flop only needs
  // the next target's register and its job_ready
  assign target_next = begin_sweep ? 2'd0 : dispatch ? target + 2'd1 : target;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_free <= 1'b1;
    end else begin
      target_free <= !(job_valid[target_next] && !job_ready[target_next]);
    end
  end

  // job registers at the partition pins
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : partition
      wire job_clk;
      reg  [23:0] freq_hold;
      reg  [8:0]  tag_hold;
      reg  [1:0]  nms_hold;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          job_valid[p] <= 1'b0;
        end else if (load[p]) begin
          job_valid[p] <= 1'b1;
        end else if (job_ready[p]) begin
          job_valid[p] <= 1'b0;
        end
      end

      clock_gate u_job_gate (
          .clk        (clk),
          .enable     (load[p]),
          .test_enable(scan_en),
          .gated_clk  (job_clk)
      );

      always @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
          freq_hold <= 24'd0;
          tag_hold <= 9'd0;
          nms_hold <= 2'd0;
        end else begin
          freq_hold <= freq;
          tag_hold <= {slot, bin};
          nms_hold <= nms;
        end
      end

      assign job_freq[24*p+23:24*p] = freq_hold;
      assign job_tag[9*p+8:9*p] = tag_hold;
      assign job_nms[2*p+1:2*p] = nms_hold;
    end
  endgenerate

endmodule
