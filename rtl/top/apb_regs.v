module apb_regs (
    input  wire        pclk,
    input  wire        prst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         irq,
    output wire        reg_access,
    output wire        reg_write,
    output wire [3:0]  reg_index,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        irq_pending
);

  reg         request;
  reg  [1:0]  wait_count;
  reg  [3:0]  hold_index;
  reg         hold_write;
  reg  [31:0] hold_wdata;
  wire        ack_seen;
  wire        core_up_seen;
  wire        irq_seen;
  wire        access;
  wire        mapped;
  wire        read_only;
  wire        faulty;
  wire        refuse;
  wire        launch;
  wire        finish;
  wire        abandon;
  wire        request_seen;
  reg         armed;
  reg         ack;
  reg         core_up;
  reg  [31:0] read_hold;

  // address check on the apb side
  assign mapped = (apb_paddr[11:6] == 6'd0) && (apb_paddr[5:2] <= 4'd13);
  assign read_only = (apb_paddr[5:2] == 4'd0) || (apb_paddr[5:2] == 4'd3) || (apb_paddr[5:2] == 4'd12) || (apb_paddr[5:2] == 4'd13);

  // these reset to acknowledge high and core up, so after an apb reset nothing is launched or refused before both are seen
  sync_cell #(
      .RESET_VALUE(1'b1)
  ) u_ack_sync (
      .clk  (pclk),
      .rst_n(prst_n),
      .d    (ack),
      .q    (ack_seen)
  );

  sync_cell #(
      .RESET_VALUE(1'b1)
  ) u_core_sync (
      .clk  (pclk),
      .rst_n(prst_n),
      .d    (core_up),
      .q    (core_up_seen)
  );

  sync_cell u_irq_sync (
      .clk  (pclk),
      .rst_n(prst_n),
      .d    (irq_pending),
      .q    (irq_seen)
  );

  // a refused access waits as long as the shortest handshake, so a core leaving reset is still seen
  assign access = apb_psel && apb_penable && !apb_pready;
  assign faulty = !mapped || (apb_pwrite && read_only) || !core_up_seen;
  assign refuse = access && !request && faulty && (wait_count == 2'd3);
  assign launch = access && !request && !ack_seen && !faulty;
  assign finish = request && ack_seen;
  assign abandon = request && !ack_seen && !core_up_seen;

  // apb side of the handshake
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request <= 1'b0;
      wait_count <= 2'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
      if (!access || request) begin
        wait_count <= 2'd0;
      end else if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end
      apb_pready <= refuse || finish || abandon;
      apb_pslverr <= refuse || abandon;
      apb_prdata <= (finish && !hold_write) ? read_hold : 32'd0;
      if (launch) begin
        request <= 1'b1;
      end else if (finish || abandon) begin
        request <= 1'b0;
      end
    end
  end

  // not reset, so an apb reset cannot change a write the core is taking
  always @(posedge pclk) begin
    if (launch) begin
      hold_index <= apb_paddr[5:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // core side of the handshake
  sync_cell u_request_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (request),
      .q    (request_seen)
  );

  assign reg_access = request_seen && armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (!request_seen) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else if (reg_access) begin
        armed <= 1'b0;
        ack <= 1'b1;
      end
    end
  end

  // not reset, and held while the acknowledge is high
  always @(posedge clk) begin
    if (reg_access) begin
      read_hold <= reg_rdata;
    end
  end

  assign reg_write = hold_write;
  assign reg_index = hold_index;
  assign reg_wdata = hold_wdata;

endmodule
