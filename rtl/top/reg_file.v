module reg_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_access,
    input  wire        reg_write,
    input  wire [3:0]  reg_index,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         irq_pending,
    output reg         command_start,
    output reg         cfg_continuous,
    output reg         cfg_agc_manual,
    output reg         cfg_req_adapt,
    output reg  [13:0] cfg_slots,
    output reg  [4:0]  cfg_first,
    output reg  [4:0]  cfg_last,
    output reg  [1:0]  cfg_nms,
    output reg  [1:0]  cfg_capture_ms,
    output reg  [5:0]  cfg_gain,
    output reg  [11:0] cfg_low,
    output reg  [11:0] cfg_high,
    output reg  [15:0] cfg_thresh,
    output reg  [7:0]  cfg_det_thresh,
    input  wire        busy,
    input  wire        capturing,
    input  wire        sweeping,
    input  wire [4:0]  queue_entries,
    input  wire [11:0] sweep_count,
    input  wire        sweep_done,
    input  wire        start_refused,
    input  wire        capture_start,
    input  wire [5:0]  gain_code,
    input  wire [31:0] ms_count
);

  // mirrors the corr_tile parameter, which the top cannot read back
  localparam [7:0] NUM_CORR = 8'd40;
  localparam [7:0] VERSION = 8'd1;

  localparam [3:0] ID = 4'd0;
  localparam [3:0] CTRL = 4'd1;
  localparam [3:0] CMD = 4'd2;
  localparam [3:0] STATUS = 4'd3;
  localparam [3:0] IRQ_STATUS = 4'd4;
  localparam [3:0] IRQ_ENABLE = 4'd5;
  localparam [3:0] SWEEP_CFG = 4'd6;
  localparam [3:0] CAPTURE_CFG = 4'd7;
  localparam [3:0] AGC_GAIN = 4'd8;
  localparam [3:0] AGC_LIMITS = 4'd9;
  localparam [3:0] REQ_THRESH = 4'd10;
  localparam [3:0] DET_THRESH = 4'd11;
  localparam [3:0] TIME_REF = 4'd12;
  localparam [3:0] MS_COUNT = 4'd13;

  reg        irq_done;
  reg        irq_refused;
  reg  [2:0] irq_enable;
  reg [31:0] time_ref;
  wire       write;
  wire       queue_level;
  wire [2:0] irq_status;

  assign write = reg_access && reg_write;
  assign queue_level = (queue_entries != 5'd0);
  assign irq_status = {irq_refused, irq_done, queue_level};

  // control and configuration
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      cfg_continuous <= 1'b0;
      cfg_agc_manual <= 1'b0;
      cfg_req_adapt <= 1'b1;
      irq_enable <= 3'd0;
      cfg_slots <= 14'h3fff;
      cfg_first <= 5'd0;
      cfg_last <= 5'd20;
      cfg_nms <= 2'd3;
      cfg_capture_ms <= 2'd3;
      cfg_gain <= 6'd32;
      cfg_low <= 12'd300;
      cfg_high <= 12'd500;
      cfg_thresh <= 16'd64;
      cfg_det_thresh <= 8'd52;
    end else begin
      command_start <= write && (reg_index == CMD) && reg_wdata[0];
      if (write && (reg_index == CTRL)) begin
        cfg_continuous <= reg_wdata[0];
        cfg_agc_manual <= reg_wdata[1];
        cfg_req_adapt <= reg_wdata[2];
      end else if (write && (reg_index == CMD) && reg_wdata[1]) begin
        cfg_continuous <= 1'b0;
      end
      if (write && (reg_index == IRQ_ENABLE)) begin
        irq_enable <= reg_wdata[2:0];
      end
      if (write && (reg_index == SWEEP_CFG)) begin
        cfg_slots <= reg_wdata[13:0];
        cfg_first <= reg_wdata[20:16];
        cfg_last <= reg_wdata[28:24];
        cfg_nms <= (reg_wdata[31:30] == 2'd0) ? 2'd1 : reg_wdata[31:30];
      end
      if (write && (reg_index == CAPTURE_CFG)) begin
        cfg_capture_ms <= (reg_wdata[1:0] == 2'd0) ? 2'd1 : reg_wdata[1:0];
      end
      if (write && (reg_index == AGC_GAIN)) begin
        cfg_gain <= reg_wdata[5:0];
      end
      if (write && (reg_index == AGC_LIMITS)) begin
        cfg_low <= reg_wdata[11:0];
        cfg_high <= reg_wdata[27:16];
      end
      if (write && (reg_index == REQ_THRESH)) begin
        cfg_thresh <= reg_wdata[15:0];
      end
      if (write && (reg_index == DET_THRESH)) begin
        cfg_det_thresh <= reg_wdata[7:0];
      end
    end
  end

  // interrupt status, a hardware set wins over a clear in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
      irq_refused <= 1'b0;
      irq_pending <= 1'b0;
    end else begin
      if (sweep_done) begin
        irq_done <= 1'b1;
      end else if (write && (reg_index == IRQ_STATUS) && reg_wdata[1]) begin
        irq_done <= 1'b0;
      end
      if (start_refused) begin
        irq_refused <= 1'b1;
      end else if (write && (reg_index == IRQ_STATUS) && reg_wdata[2]) begin
        irq_refused <= 1'b0;
      end
      irq_pending <= ((irq_status & irq_enable) != 3'd0);
    end
  end

  // millisecond count at the capture start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_ref <= 32'd0;
    end else if (capture_start) begin
      time_ref <= ms_count;
    end
  end

  // read data
  always @(*) begin
    case (reg_index)
      ID: reg_rdata = {16'h4d41, VERSION, NUM_CORR};
      CTRL: reg_rdata = {29'd0, cfg_req_adapt, cfg_agc_manual, cfg_continuous};
      STATUS: reg_rdata = {sweep_count, 11'd0, queue_entries, 1'b0, sweeping, capturing, busy};
      IRQ_STATUS: reg_rdata = {29'd0, irq_status};
      IRQ_ENABLE: reg_rdata = {29'd0, irq_enable};
      SWEEP_CFG: reg_rdata = {cfg_nms, 1'b0, cfg_last, 3'd0, cfg_first, 2'd0, cfg_slots};
      CAPTURE_CFG: reg_rdata = {30'd0, cfg_capture_ms};
      AGC_GAIN: reg_rdata = {18'd0, gain_code, 2'd0, cfg_gain};
      AGC_LIMITS: reg_rdata = {4'd0, cfg_high, 4'd0, cfg_low};
      REQ_THRESH: reg_rdata = {16'd0, cfg_thresh};
      DET_THRESH: reg_rdata = {24'd0, cfg_det_thresh};
      TIME_REF: reg_rdata = time_ref;
      MS_COUNT: reg_rdata = ms_count;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
