module sample_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         arm,
    input  wire [1:0]   capture_ms,
    input  wire         q_valid,
    input  wire [3:0]   q_slot,
    input  wire [3:0]   q_nibble,
    input  wire         q_boundary,
    input  wire         q_first,
    output wire         capture_start,
    output wire         capture_done,
    input  wire [3:0]   smp_req,
    input  wire [47:0]  smp_addr,
    output wire [3:0]   smp_valid,
    output wire [255:0] smp_data
);

  wire        write_valid;
  wire [2:0]  write_macro;
  wire [8:0]  write_word;
  wire [3:0]  write_nibble;
  wire [3:0]  write_index;
  wire        read_issue;
  wire [2:0]  read_macro;
  wire [8:0]  read_word;
  wire [63:0] read_bus;
  wire [63:0] south_chain [0:3];
  wire [63:0] north_chain [4:6];
  wire [6:0]  sram_read;
  wire [6:0]  sram_write;
  wire [8:0]  sram_address [0:6];
  wire [15:0] sram_nibble [0:6];
  wire [15:0] sram_enable [0:6];
  wire [63:0] sram_data [0:6];

  capture_ctrl u_capture_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .arm          (arm),
      .capture_ms   (capture_ms),
      .q_valid      (q_valid),
      .q_slot       (q_slot),
      .q_nibble     (q_nibble),
      .q_boundary   (q_boundary),
      .q_first      (q_first),
      .capture_start(capture_start),
      .capture_done (capture_done),
      .write_valid  (write_valid),
      .write_macro  (write_macro),
      .write_word   (write_word),
      .write_nibble (write_nibble),
      .write_index  (write_index)
  );

  read_server u_read_server (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .smp_req   (smp_req),
      .smp_addr  (smp_addr),
      .smp_valid (smp_valid),
      .smp_data  (smp_data),
      .read_issue(read_issue),
      .read_macro(read_macro),
      .read_word (read_word),
      .read_bus  (read_bus)
  );

  // read bus, or chains from both ends of the stack meeting at the hub
  sbuf_port #(
      .INDEX(0)
  ) u_port0 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[0]),
      .sram_write  (sram_write[0]),
      .sram_address(sram_address[0]),
      .sram_nibble (sram_nibble[0]),
      .sram_enable (sram_enable[0]),
      .sram_data   (sram_data[0]),
      .chain_in    (64'd0),
      .chain_out   (south_chain[0])
  );

  sbuf_sram u_sbuf0 (
      .clk          (clk),
      .read         (sram_read[0]),
      .write        (sram_write[0]),
      .address      (sram_address[0]),
      .nibble       (sram_nibble[0]),
      .nibble_enable(sram_enable[0]),
      .data_out     (sram_data[0])
  );

  sbuf_port #(
      .INDEX(1)
  ) u_port1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[1]),
      .sram_write  (sram_write[1]),
      .sram_address(sram_address[1]),
      .sram_nibble (sram_nibble[1]),
      .sram_enable (sram_enable[1]),
      .sram_data   (sram_data[1]),
      .chain_in    (south_chain[0]),
      .chain_out   (south_chain[1])
  );

  sbuf_sram u_sbuf1 (
      .clk          (clk),
      .read         (sram_read[1]),
      .write        (sram_write[1]),
      .address      (sram_address[1]),
      .nibble       (sram_nibble[1]),
      .nibble_enable(sram_enable[1]),
      .data_out     (sram_data[1])
  );

  sbuf_port #(
      .INDEX(2)
  ) u_port2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[2]),
      .sram_write  (sram_write[2]),
      .sram_address(sram_address[2]),
      .sram_nibble (sram_nibble[2]),
      .sram_enable (sram_enable[2]),
      .sram_data   (sram_data[2]),
      .chain_in    (south_chain[1]),
      .chain_out   (south_chain[2])
  );

  sbuf_sram u_sbuf2 (
      .clk          (clk),
      .read         (sram_read[2]),
      .write        (sram_write[2]),
      .address      (sram_address[2]),
      .nibble       (sram_nibble[2]),
      .nibble_enable(sram_enable[2]),
      .data_out     (sram_data[2])
  );

  sbuf_port #(
      .INDEX(3)
  ) u_port3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[3]),
      .sram_write  (sram_write[3]),
      .sram_address(sram_address[3]),
      .sram_nibble (sram_nibble[3]),
      .sram_enable (sram_enable[3]),
      .sram_data   (sram_data[3]),
      .chain_in    (south_chain[2]),
      .chain_out   (south_chain[3])
  );

  sbuf_sram u_sbuf3 (
      .clk          (clk),
      .read         (sram_read[3]),
      .write        (sram_write[3]),
      .address      (sram_address[3]),
      .nibble       (sram_nibble[3]),
      .nibble_enable(sram_enable[3]),
      .data_out     (sram_data[3])
  );

  sbuf_port #(
      .INDEX(4)
  ) u_port4 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[4]),
      .sram_write  (sram_write[4]),
      .sram_address(sram_address[4]),
      .sram_nibble (sram_nibble[4]),
      .sram_enable (sram_enable[4]),
      .sram_data   (sram_data[4]),
      .chain_in    (north_chain[5]),
      .chain_out   (north_chain[4])
  );

  sbuf_sram u_sbuf4 (
      .clk          (clk),
      .read         (sram_read[4]),
      .write        (sram_write[4]),
      .address      (sram_address[4]),
      .nibble       (sram_nibble[4]),
      .nibble_enable(sram_enable[4]),
      .data_out     (sram_data[4])
  );

  sbuf_port #(
      .INDEX(5)
  ) u_port5 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[5]),
      .sram_write  (sram_write[5]),
      .sram_address(sram_address[5]),
      .sram_nibble (sram_nibble[5]),
      .sram_enable (sram_enable[5]),
      .sram_data   (sram_data[5]),
      .chain_in    (north_chain[6]),
      .chain_out   (north_chain[5])
  );

  sbuf_sram u_sbuf5 (
      .clk          (clk),
      .read         (sram_read[5]),
      .write        (sram_write[5]),
      .address      (sram_address[5]),
      .nibble       (sram_nibble[5]),
      .nibble_enable(sram_enable[5]),
      .data_out     (sram_data[5])
  );

  sbuf_port #(
      .INDEX(6)
  ) u_port6 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_issue  (read_issue),
      .read_macro  (read_macro),
      .read_word   (read_word),
      .write_valid (write_valid),
      .write_macro (write_macro),
      .write_word  (write_word),
      .write_nibble(write_nibble),
      .write_index (write_index),
      .sram_read   (sram_read[6]),
      .sram_write  (sram_write[6]),
      .sram_address(sram_address[6]),
      .sram_nibble (sram_nibble[6]),
      .sram_enable (sram_enable[6]),
      .sram_data   (sram_data[6]),
      .chain_in    (64'd0),
      .chain_out   (north_chain[6])
  );

  sbuf_sram u_sbuf6 (
      .clk          (clk),
      .read         (sram_read[6]),
      .write        (sram_write[6]),
      .address      (sram_address[6]),
      .nibble       (sram_nibble[6]),
      .nibble_enable(sram_enable[6]),
      .data_out     (sram_data[6])
  );

  assign read_bus = south_chain[3] | north_chain[4];

endmodule
