// Scan chain shift test

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int SHOWN_ERRORS = 20;

  // One tester clock drives both clock ports in shift
  logic shift_clock = 0;
  wire clk_core = shift_clock;
  wire clk_reg = shift_clock;

  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  logic dig_valid = 0;
  logic dig_ready;
  logic dig_first = 0;
  logic [47:0] dig_sample = '0;
  logic [39:0] dig_nozzle = '0;
  logic res_valid;
  logic res_ready = 0;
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
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  nozzle_sensor dut (.*);

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Words driven on scan_in and seen on scan_out, one a shift
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];
  int errors = 0;

  function automatic void report(string message);
    $display("%12.1f ns  scan-shift: %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("%s", message);
  endfunction

  // Drive a word before a rising edge and sample the outputs after it
  task automatic shift(input logic [CHAINS-1:0] word);
    scan_in = word;
    driven.push_back(word);
    @(posedge shift_clock);
    @(negedge shift_clock);
    seen.push_back(scan_out);
  endtask

  // Give the next bit of an alternating, walking-ones or pseudo-random pattern
  function automatic logic pattern_bit(int kind, int chain, int number, ref logic [15:0] lfsr [CHAINS]);
    case (kind)
      0: return logic'((number + chain) % 2);
      1: return logic'((number + chain) % 7 == 0);
      default: begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        return lfsr[chain][0];
      end
    endcase
  endfunction

  initial begin
    int scan_flops;
    int flush;
    int walk_start;
    int length [CHAINS];
    int longest;
    int total;
    int compared [CHAINS];
    int wrong [CHAINS];
    logic [15:0] lfsr [CHAINS];
    string kinds [3] = '{"alternating", "walking ones", "pseudo-random"};

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $error("+scan_flops=N must give the number of scan flops in the netlist");
      $finish;
    end
    @(negedge shift_clock);

    // Flush zeros through the longest chain that the flops could form
    flush = scan_flops + MARGIN;
    report($sformatf("scan_mode and scan_en high, flushing %0d zeros", flush));
    repeat (flush) shift('0);
    for (int chain = 0; chain < CHAINS; chain++)
      if (seen[$][chain] !== 1'b0)
        fail($sformatf("chain %0d: scan_out is %b after the flush", chain, seen[$][chain]));

    // Measure each chain by a single one
    walk_start = driven.size();
    foreach (length[chain])
      length[chain] = 0;
    shift('1);
    for (int count = 1; count <= flush; count++) begin
      bit waiting;
      waiting = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[$][chain] === 1'b1)
          length[chain] = count;
        waiting |= length[chain] == 0;
      end
      if (!waiting)
        break;
      shift('0);
    end
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        fail($sformatf("chain %0d: the one never reached scan_out", chain));
      longest = (length[chain] > longest) ? length[chain] : longest;
      total += length[chain];
    end
    report($sformatf("%0d flops in %0d chains, the longest %0d", total, CHAINS, longest));

    // Shift each pattern through twice the longest chain
    foreach (lfsr[chain])
      lfsr[chain] = 16'hACE1 + 16'(chain);
    for (int kind = 0; kind < 3; kind++) begin
      report($sformatf("shifting %s, %0d bits", kinds[kind], 2 * longest + MARGIN));
      for (int number = 0; number < 2 * longest + MARGIN; number++) begin
        logic [CHAINS-1:0] word;
        for (int chain = 0; chain < CHAINS; chain++)
          word[chain] = pattern_bit(kind, chain, number, lfsr);
        shift(word);
      end
    end

    // Compare every bit seen after the flush with the bit driven a chain length before
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      if (length[chain] == 0)
        continue;
      for (int index = walk_start; index < seen.size(); index++) begin
        logic expected;
        expected = driven[index - length[chain] + 1][chain];
        compared[chain]++;
        if (seen[index][chain] !== expected) begin
          wrong[chain]++;
          fail($sformatf("chain %0d: shift %0d gives %b, %b was driven %0d shifts before", chain, index,
                         seen[index][chain], expected, length[chain] - 1));
        end
      end
      report($sformatf("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]));
    end

    // Check that every scan flop lies on a chain
    if (total != scan_flops)
      fail($sformatf("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops));

    if (errors == 0)
      report($sformatf("PASS, %0d chains, %0d flops, %0d shifts", CHAINS, total, driven.size()));
    else
      report($sformatf("FAIL, %0d errors", errors));
    $finish;
  end

endmodule
