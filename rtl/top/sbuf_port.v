module sbuf_port #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read_issue,
    input  wire [2:0]  read_macro,
    input  wire [8:0]  read_word,
    input  wire        write_valid,
    input  wire [2:0]  write_macro,
    input  wire [8:0]  write_word,
    input  wire [3:0]  write_nibble,
    input  wire [3:0]  write_index,
    output reg         sram_read,
    output reg         sram_write,
    output reg  [8:0]  sram_address,
    output reg  [15:0] sram_nibble,
    output reg  [15:0] sram_enable,
    input  wire [63:0] sram_data,
    input  wire [63:0] chain_in,
    output wire [63:0] chain_out
);

  wire write_select;
  wire read_select;
  reg  read_pending;
  reg  holding;
  wire read_clk;
  reg  [63:0] read_data;

  // macro select, a capture write wins over a read
  assign write_select = write_valid && (write_macro == INDEX);
  assign read_select = read_issue && (read_macro == INDEX) && !write_select;

  // registers at the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 9'd0;
    end else begin
      sram_read <= read_select;
      sram_write <= write_select;
      if (write_select) begin
        sram_address <= write_word;
      end else if (read_select) begin
        sram_address <= read_word;
      end
    end
  end

  // The nibble is held in four copies, one for each quarter of the word, and the bit
  // mask is decoded ahead of its 16 registers, so no flop drives more than 4 data or
  // mask pins of the macro. Keep stops synthesis from merging the equal copies. The
  // macro reads these pins only in a write cycle, so they load every cycle: an enable
  // from write_select on all 32 registers missed setup by 1.2 ns at global route.
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_nibble <= 16'd0;
      sram_enable <= 16'd0;
    end else begin
      sram_nibble <= {4{write_nibble}};
      sram_enable <= 16'd1 << write_index;
    end
  end

  // read register bank
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      holding <= 1'b0;
    end else begin
      read_pending <= sram_read;
      holding <= read_pending;
    end
  end

  clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_pending | holding),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
  );

  // the bank clears to zero in the cycle after its data, so the bus can be a plain or
  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= sram_data & {64{read_pending}};
    end
  end

  assign chain_out = chain_in | read_data;

endmodule
