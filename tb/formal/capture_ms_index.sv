module capture_ms_index (
    input wire       clk,
    input wire       rst_n,
    input wire       arm,
    input wire [1:0] capture_ms,
    input wire       q_valid,
    input wire [3:0] q_slot,
    input wire [3:0] q_nibble,
    input wire       q_boundary,
    input wire       q_first
);

  wire [22:0] reset_outputs;
  wire [22:0] unreset_outputs;
  reg         started = 1'b0;

  capture_ctrl u_reset (
      .clk          (clk),
      .rst_n        (rst_n),
      .arm          (arm),
      .capture_ms   (capture_ms),
      .q_valid      (q_valid),
      .q_slot       (q_slot),
      .q_nibble     (q_nibble),
      .q_boundary   (q_boundary),
      .q_first      (q_first),
      .capture_start(reset_outputs[22]),
      .capture_done (reset_outputs[21]),
      .write_valid  (reset_outputs[20]),
      .write_macro  (reset_outputs[19:17]),
      .write_word   (reset_outputs[16:8]),
      .write_nibble (reset_outputs[7:4]),
      .write_index  (reset_outputs[3:0])
  );

  // the same unit with ms_index left out of the reset
  capture_ctrl_unreset u_unreset (
      .clk          (clk),
      .rst_n        (rst_n),
      .arm          (arm),
      .capture_ms   (capture_ms),
      .q_valid      (q_valid),
      .q_slot       (q_slot),
      .q_nibble     (q_nibble),
      .q_boundary   (q_boundary),
      .q_first      (q_first),
      .capture_start(unreset_outputs[22]),
      .capture_done (unreset_outputs[21]),
      .write_valid  (unreset_outputs[20]),
      .write_macro  (unreset_outputs[19:17]),
      .write_word   (unreset_outputs[16:8]),
      .write_nibble (unreset_outputs[7:4]),
      .write_index  (unreset_outputs[3:0])
  );

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // both start in reset, from any register contents; later resets come at any cycle
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (reset_outputs == unreset_outputs);
    end
  end

endmodule
