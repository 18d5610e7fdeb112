// Four-state reset test

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.8125;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime REG_PHASE = 13.3;
  localparam int IDLE_CYCLES = 200;
  localparam int ACK_LIMIT = 400;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic dig_valid = 0;
  logic dig_ready;
  logic dig_first = 0;
  logic [47:0] dig_sample = '0;
  logic [39:0] dig_nozzle = '0;
  logic res_valid;
  logic res_ready = 1;
  logic [9:0] res_nozzle;
  logic [1:0] res_class;
  logic [3:0] res_frequency;
  logic [1:0] res_decay;
  logic [15:0] res_score;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  nozzle_sensor dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1;
      #(REG_PERIOD / 2);
      clk_reg = 0;
      #(REG_PERIOD / 2);
    end
  end

  bit checking = 0;
  int checks = 0;
  int unknowns = 0;

  function automatic void report(string message);
    $display("%10.1f ns  four-state: %s", $realtime, message);
  endfunction

  function automatic void expect_known(string name, logic [7:0] value, int width = 1);
    string text;
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      text = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        text = {text, $sformatf("%b", value[bit_index])};
      if (unknowns <= 20)
        $error("%0.1f ns: %s is %s after reset", $realtime, name, text);
    end
  endfunction

  // Check the core outputs mid-cycle and the register port's on its own clock
  always @(negedge clk_core)
    if (checking) begin
      expect_known("dig_ready", dig_ready);
      expect_known("res_valid", res_valid);
      expect_known("scan_out", scan_out, 8);
    end

  always @(negedge clk_reg)
    if (checking)
      expect_known("reg_ack", reg_ack);

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1)
      $error("no reg_ack within %0d clk_reg cycles of the request to 0x%04h", ACK_LIMIT, address);
    read_data = reg_rdata;
    reg_req = 0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      $error("reg_ack stays high after the request to 0x%04h fell", address);
  endtask

  initial begin
    logic [31:0] read_data;
    realtime reset_length;

    // Hold both resets for their minimum length, from an unknown start
    reset_length = (16 * CORE_PERIOD > 4 * REG_PERIOD) ? 16 * CORE_PERIOD : 4 * REG_PERIOD;
    report($sformatf("both resets asserted for %0.1f ns", reset_length));
    #(reset_length);
    report($sformatf("in reset: dig_ready %b, res_valid %b, reg_ack %b, scan_out %b", dig_ready, res_valid, reg_ack, scan_out));
    checking = 1;
    #(0.9);
    rst_core_n = 1;
    rst_reg_n = 1;
    report("both resets released");

    // Idle, then write and read a register
    repeat (IDLE_CYCLES) @(posedge clk_core);
    report($sformatf("idle for %0d cycles: dig_ready %b, res_valid %b, reg_ack %b, scan_out %b",
                     IDLE_CYCLES, dig_ready, res_valid, reg_ack, scan_out));
    access(1, 16'h0000, 32'h0000_0123, read_data);
    access(0, 16'h0000, 32'h0, read_data);
    report($sformatf("register access done, SHIFT reads 0x%08h", read_data));
    repeat (50) @(posedge clk_core);

    if (unknowns == 0)
      report($sformatf("PASS, %0d samples of the control outputs, none unknown", checks));
    else
      report($sformatf("FAIL, %0d of %0d samples of the control outputs unknown", unknowns, checks));
    $finish;
  end

endmodule
