// Register port

module register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_in_reset,
  output logic        req_level,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done_level,
  input  logic [31:0] done_rdata
);

  logic rst_n;
  logic done_seen;
  logic core_reset_seen;
  logic request;
  logic request_start;
  logic request_end;
  logic ack_rise;
  logic ack_fall;
  logic field_enable;
  logic field_clk;
  logic rdata_enable;
  logic rdata_clk;

  // Synchronize reset, done and core reset
  reset_synchronizer #(
    .ASYNC_ASSERT(1'b1)
  ) reset_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) done_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .data_in(done_level),
    .data_out(done_seen)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) core_reset_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .data_in(core_in_reset),
    .data_out(core_reset_seen)
  );

  // Register the request input
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Hold the access fields
  // They follow the port only while the core side is idle, so they keep
  // still from one edge before the request level rises until done has fallen.
  assign field_enable = ~req_level & ~done_seen;

  clock_gate field_gate (
    .clk(clk_reg),
    .enable(field_enable),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    req_write <= reg_write;
    req_addr <= reg_addr;
    req_wdata <= reg_wdata;
  end

  // Run the handshake
  // While the core is in reset the level stays up and done is ignored,
  // so a pending access is performed again once the core is out of reset.
  assign request_start = request & ~req_level & ~reg_ack;
  assign request_end = req_level & ~request;
  assign ack_rise = req_level & done_seen & ~reg_ack & ~core_reset_seen;
  assign ack_fall = reg_ack & ~req_level & ~done_seen;

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_level <= request_start | (req_level & ~request_end);
      reg_ack <= ack_rise | (reg_ack & ~ack_fall);
    end
  end

  // Capture read data with the acknowledge
  assign rdata_enable = ack_rise & ~req_write;

  clock_gate rdata_gate (
    .clk(clk_reg),
    .enable(rdata_enable),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= done_rdata;
  end

endmodule
