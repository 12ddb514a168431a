module melaka_acq (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        res_valid,
    output wire [63:0] res_data,
    input  wire        res_ready,
    output wire        irq,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

  wire         core_rst_n;
  wire         apb_rst_n;
  wire [3:0]   adc_smp_i;
  wire [3:0]   adc_smp_q;
  wire         adc_smp_valid;
  wire [5:0]   adc_gain;
  wire [3:0]   smp_i;
  wire [3:0]   smp_q;
  wire         smp_valid;
  wire [5:0]   gain_code;
  wire [6:0]   sample_index;
  wire [31:0]  ms_count;
  wire         window_end;
  wire         block_end;
  wire         block_boundary;
  wire         slot_valid;
  wire [3:0]   slot_index;
  wire [15:0]  slot_re;
  wire [15:0]  slot_im;
  wire         slot_boundary;
  wire         q_valid;
  wire [3:0]   q_slot;
  wire [3:0]   q_nibble;
  wire         q_boundary;
  wire         q_first;
  wire         reg_access;
  wire         reg_write;
  wire [3:0]   reg_index;
  wire [31:0]  reg_wdata;
  wire [31:0]  reg_rdata;
  wire         irq_pending;
  wire         command_start;
  wire         cfg_continuous;
  wire         cfg_agc_manual;
  wire         cfg_req_adapt;
  wire [13:0]  cfg_slots;
  wire [4:0]   cfg_first;
  wire [4:0]   cfg_last;
  wire [1:0]   cfg_nms;
  wire [1:0]   cfg_capture_ms;
  wire [5:0]   cfg_gain;
  wire [11:0]  cfg_low;
  wire [11:0]  cfg_high;
  wire [15:0]  cfg_thresh;
  wire [7:0]   cfg_det_thresh;
  wire         arm;
  wire [1:0]   capture_ms;
  wire         capture_start;
  wire         capture_done;
  wire         sweep_start;
  wire [13:0]  sweep_slots;
  wire [4:0]   sweep_bins;
  wire [13:0]  slots_pending;
  wire [11:0]  sweep_count;
  wire         sweep_done;
  wire         start_refused;
  wire         busy;
  wire         capturing;
  wire         sweeping;
  wire [4:0]   queue_entries;
  wire         push_valid;
  wire [63:0]  push_data;
  wire [3:0]   job_valid;
  wire [3:0]   job_ready;
  wire [95:0]  job_freq;
  wire [35:0]  job_tag;
  wire [7:0]   job_nms;
  wire [3:0]   smp_req;
  wire [47:0]  smp_addr;
  wire [3:0]   smp_valid_tile;
  wire [255:0] smp_data_tile;
  wire [3:0]   pk_valid;
  wire [3:0]   pk_ready;
  wire [35:0]  pk_tag;
  wire [63:0]  pk_value;
  wire [39:0]  pk_phase;
  wire [103:0] pk_sum;
  wire [7:0]   tile_scan_out;

  // resets
  reset_sync u_rst_core (
      .clk      (clk),
      .rst_n_in (rst_n),
      .scan_mode(scan_mode),
      .rst_n_out(core_rst_n)
  );

  reset_sync u_rst_apb (
      .clk      (pclk),
      .rst_n_in (presetn),
      .scan_mode(scan_mode),
      .rst_n_out(apb_rst_n)
  );

  // adc and sample front end
  fe_adc u_adc (
      .CLK      (clk),
      .SMP_I    (adc_smp_i),
      .SMP_Q    (adc_smp_q),
      .SMP_VALID(adc_smp_valid),
      .GAIN     (adc_gain)
  );

  adc_capture u_capture (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .adc_smp_i    (adc_smp_i),
      .adc_smp_q    (adc_smp_q),
      .adc_smp_valid(adc_smp_valid),
      .gain_code    (gain_code),
      .smp_i        (smp_i),
      .smp_q        (smp_q),
      .smp_valid    (smp_valid),
      .adc_gain     (adc_gain)
  );

  agc u_agc (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .smp_i     (smp_i),
      .smp_q     (smp_q),
      .smp_valid (smp_valid),
      .window_end(window_end),
      .cfg_manual(cfg_agc_manual),
      .cfg_gain  (cfg_gain),
      .cfg_low   (cfg_low),
      .cfg_high  (cfg_high),
      .gain_code (gain_code)
  );

  time_base u_time_base (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .smp_valid     (smp_valid),
      .sample_phase  (),
      .block_parity  (),
      .sample_index  (sample_index),
      .ms_count      (ms_count),
      .window_end    (window_end),
      .block_end     (block_end),
      .block_boundary(block_boundary)
  );

  channelizer u_channelizer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .smp_i         (smp_i),
      .smp_q         (smp_q),
      .smp_valid     (smp_valid),
      .sample_index  (sample_index),
      .block_end     (block_end),
      .block_boundary(block_boundary),
      .slot_valid    (slot_valid),
      .slot_index    (slot_index),
      .slot_re       (slot_re),
      .slot_im       (slot_im),
      .slot_boundary (slot_boundary)
  );

  requant u_requant (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .slot_valid   (slot_valid),
      .slot_index   (slot_index),
      .slot_re      (slot_re),
      .slot_im      (slot_im),
      .slot_boundary(slot_boundary),
      .cfg_adapt    (cfg_req_adapt),
      .cfg_thresh   (cfg_thresh),
      .q_valid      (q_valid),
      .q_slot       (q_slot),
      .q_nibble     (q_nibble),
      .q_boundary   (q_boundary),
      .q_first      (q_first)
  );

  // sample buffers
  sample_buffer u_sample_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .arm          (arm),
      .capture_ms   (capture_ms),
      .q_valid      (q_valid),
      .q_slot       (q_slot),
      .q_nibble     (q_nibble),
      .q_boundary   (q_boundary),
      .q_first      (q_first),
      .capture_start(capture_start),
      .capture_done (capture_done),
      .smp_req      (smp_req),
      .smp_addr     (smp_addr),
      .smp_valid    (smp_valid_tile),
      .smp_data     (smp_data_tile)
  );

  // jobs, peaks and results
  scheduler u_scheduler (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .command_start (command_start),
      .cfg_continuous(cfg_continuous),
      .cfg_slots     (cfg_slots),
      .cfg_first     (cfg_first),
      .cfg_last      (cfg_last),
      .cfg_nms       (cfg_nms),
      .cfg_capture_ms(cfg_capture_ms),
      .arm           (arm),
      .capture_ms    (capture_ms),
      .capture_done  (capture_done),
      .queue_entries (queue_entries),
      .sweep_start   (sweep_start),
      .sweep_slots   (sweep_slots),
      .sweep_bins    (sweep_bins),
      .slots_pending (slots_pending),
      .sweep_count   (sweep_count),
      .sweep_done    (sweep_done),
      .start_refused (start_refused),
      .busy          (busy),
      .capturing     (capturing),
      .sweeping      (sweeping),
      .job_valid     (job_valid),
      .job_ready     (job_ready),
      .job_freq      (job_freq),
      .job_tag       (job_tag),
      .job_nms       (job_nms)
  );

  peak_select u_peak_select (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .pk_valid     (pk_valid),
      .pk_ready     (pk_ready),
      .pk_tag       (pk_tag),
      .pk_value     (pk_value),
      .pk_phase     (pk_phase),
      .pk_sum       (pk_sum),
      .sweep_start  (sweep_start),
      .sweep_slots  (sweep_slots),
      .sweep_bins   (sweep_bins),
      .sweep_count  (sweep_count),
      .det_thresh   (cfg_det_thresh),
      .slots_pending(slots_pending),
      .push_valid   (push_valid),
      .push_data    (push_data)
  );

  result_queue u_result_queue (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push_valid(push_valid),
      .push_data (push_data),
      .res_valid (res_valid),
      .res_data  (res_data),
      .res_ready (res_ready),
      .entries   (queue_entries)
  );

  // registers
  apb_regs u_apb_regs (
      .pclk       (pclk),
      .prst_n     (apb_rst_n),
      .clk        (clk),
      .rst_n      (core_rst_n),
      .apb_psel   (apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite (apb_pwrite),
      .apb_paddr  (apb_paddr),
      .apb_pwdata (apb_pwdata),
      .apb_prdata (apb_prdata),
      .apb_pready (apb_pready),
      .apb_pslverr(apb_pslverr),
      .irq        (irq),
      .reg_access (reg_access),
      .reg_write  (reg_write),
      .reg_index  (reg_index),
      .reg_wdata  (reg_wdata),
      .reg_rdata  (reg_rdata),
      .irq_pending(irq_pending)
  );

  reg_file u_reg_file (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .reg_access    (reg_access),
      .reg_write     (reg_write),
      .reg_index     (reg_index),
      .reg_wdata     (reg_wdata),
      .reg_rdata     (reg_rdata),
      .irq_pending   (irq_pending),
      .command_start (command_start),
      .cfg_continuous(cfg_continuous),
      .cfg_agc_manual(cfg_agc_manual),
      .cfg_req_adapt (cfg_req_adapt),
      .cfg_slots     (cfg_slots),
      .cfg_first     (cfg_first),
      .cfg_last      (cfg_last),
      .cfg_nms       (cfg_nms),
      .cfg_capture_ms(cfg_capture_ms),
      .cfg_gain      (cfg_gain),
      .cfg_low       (cfg_low),
      .cfg_high      (cfg_high),
      .cfg_thresh    (cfg_thresh),
      .cfg_det_thresh(cfg_det_thresh),
      .busy          (busy),
      .capturing     (capturing),
      .sweeping      (sweeping),
      .queue_entries (queue_entries),
      .sweep_count   (sweep_count),
      .sweep_done    (sweep_done),
      .start_refused (start_refused),
      .capture_start (capture_start),
      .gain_code     (gain_code),
      .ms_count      (ms_count)
  );

  // partitions
  corr_tile u_tile0 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[1:0]),
      .scan_out (tile_scan_out[1:0]),
      .job_valid(job_valid[0]),
      .job_ready(job_ready[0]),
      .job_freq (job_freq[23:0]),
      .job_tag  (job_tag[8:0]),
      .job_nms  (job_nms[1:0]),
      .smp_req  (smp_req[0]),
      .smp_addr (smp_addr[11:0]),
      .smp_valid(smp_valid_tile[0]),
      .smp_data (smp_data_tile[63:0]),
      .pk_valid (pk_valid[0]),
      .pk_ready (pk_ready[0]),
      .pk_tag   (pk_tag[8:0]),
      .pk_value (pk_value[15:0]),
      .pk_phase (pk_phase[9:0]),
      .pk_sum   (pk_sum[25:0])
  );

  corr_tile u_tile1 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[3:2]),
      .scan_out (tile_scan_out[3:2]),
      .job_valid(job_valid[1]),
      .job_ready(job_ready[1]),
      .job_freq (job_freq[47:24]),
      .job_tag  (job_tag[17:9]),
      .job_nms  (job_nms[3:2]),
      .smp_req  (smp_req[1]),
      .smp_addr (smp_addr[23:12]),
      .smp_valid(smp_valid_tile[1]),
      .smp_data (smp_data_tile[127:64]),
      .pk_valid (pk_valid[1]),
      .pk_ready (pk_ready[1]),
      .pk_tag   (pk_tag[17:9]),
      .pk_value (pk_value[31:16]),
      .pk_phase (pk_phase[19:10]),
      .pk_sum   (pk_sum[51:26])
  );

  corr_tile u_tile2 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[5:4]),
      .scan_out (tile_scan_out[5:4]),
      .job_valid(job_valid[2]),
      .job_ready(job_ready[2]),
      .job_freq (job_freq[71:48]),
      .job_tag  (job_tag[26:18]),
      .job_nms  (job_nms[5:4]),
      .smp_req  (smp_req[2]),
      .smp_addr (smp_addr[35:24]),
      .smp_valid(smp_valid_tile[2]),
      .smp_data (smp_data_tile[191:128]),
      .pk_valid (pk_valid[2]),
      .pk_ready (pk_ready[2]),
      .pk_tag   (pk_tag[26:18]),
      .pk_value (pk_value[47:32]),
      .pk_phase (pk_phase[29:20]),
      .pk_sum   (pk_sum[77:52])
  );

  corr_tile u_tile3 (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in[7:6]),
      .scan_out (tile_scan_out[7:6]),
      .job_valid(job_valid[3]),
      .job_ready(job_ready[3]),
      .job_freq (job_freq[95:72]),
      .job_tag  (job_tag[35:27]),
      .job_nms  (job_nms[7:6]),
      .smp_req  (smp_req[3]),
      .smp_addr (smp_addr[47:36]),
      .smp_valid(smp_valid_tile[3]),
      .smp_data (smp_data_tile[255:192]),
      .pk_valid (pk_valid[3]),
      .pk_ready (pk_ready[3]),
      .pk_tag   (pk_tag[35:27]),
      .pk_value (pk_value[63:48]),
      .pk_phase (pk_phase[39:30]),
      .pk_sum   (pk_sum[103:78])
  );

  // scan chains leave the partitions through lockup latches
  lockup_latch u_scan_latch0 (
      .clk(clk),
      .d  (tile_scan_out[0]),
      .q  (scan_out[0])
  );

  lockup_latch u_scan_latch1 (
      .clk(clk),
      .d  (tile_scan_out[1]),
      .q  (scan_out[1])
  );

  lockup_latch u_scan_latch2 (
      .clk(clk),
      .d  (tile_scan_out[2]),
      .q  (scan_out[2])
  );

  lockup_latch u_scan_latch3 (
      .clk(clk),
      .d  (tile_scan_out[3]),
      .q  (scan_out[3])
  );

  lockup_latch u_scan_latch4 (
      .clk(clk),
      .d  (tile_scan_out[4]),
      .q  (scan_out[4])
  );

  lockup_latch u_scan_latch5 (
      .clk(clk),
      .d  (tile_scan_out[5]),
      .q  (scan_out[5])
  );

  lockup_latch u_scan_latch6 (
      .clk(clk),
      .d  (tile_scan_out[6]),
      .q  (scan_out[6])
  );

  lockup_latch u_scan_latch7 (
      .clk(clk),
      .d  (tile_scan_out[7]),
      .q  (scan_out[7])
  );

  assign scan_out[8] = 1'b0;

endmodule
