// Nozzle sensor testbench

module nozzle_sensor_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nozzle_sensor_tb_pkg::*;

  localparam realtime REG_PERIOD = 40.0;
  localparam int MAX_SETS = 64;
  localparam int SATURATED = 0;
  localparam int PRODUCT_RATE = 1;
  localparam int SINK_HIGH = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LOW = 2;
  localparam bit [31:0] NO_VECTOR = 32'hFFFF_FFFF;

  typedef enum int {ACCESS_DONE, ACCESS_ABORTED, ACCESS_TIMEOUT} access_status_t;

  typedef struct packed {
    bit [31:0] tag;
    bit first;
    bit [47:0] sample;
    bit [39:0] nozzle;
  } beat_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 7.8125;
  realtime reset_length = 160.1;
  random_stream stream = new(1);
  random_stream sink_stream = new(2);
  random_stream junk_stream = new(3);

  // Ports
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic dig_valid = 0;
  logic dig_ready;
  logic dig_first = 0;
  logic [47:0] dig_sample = 0;
  logic [39:0] dig_nozzle = 0;
  logic res_valid;
  logic res_ready = 0;
  logic [9:0] res_nozzle;
  logic [1:0] res_class;
  logic [3:0] res_frequency;
  logic [1:0] res_decay;
  logic [15:0] res_score;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  nozzle_sensor dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .dig_valid(dig_valid),
    .dig_ready(dig_ready),
    .dig_first(dig_first),
    .dig_sample(dig_sample),
    .dig_nozzle(dig_nozzle),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_nozzle(res_nozzle),
    .res_class(res_class),
    .res_frequency(res_frequency),
    .res_decay(res_decay),
    .res_score(res_score),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard board = new();

  // Model vectors of the case being run
  bit [8:0] file_templates [TEMPLATES * TAPS];
  bit [32:0] file_config [3];
  bit [64:0] file_seeds [NOZZLES];
  bit [32:0] file_sets [1];
  bit [40:0] file_nozzles [MAX_SETS];
  bit [48:0] file_samples [MAX_SETS * TAPS];
  bit [64:0] file_expected [MAX_SETS * 4];
  bit [32:0] file_scores [MAX_SETS * 4 * TEMPLATES];
  bit [64:0] file_baselines [NOZZLES];
  int case_sets = 0;
  string case_name = "";

  // Register model
  bit [31:0] control_shadow [3];
  bit [31:0] control_alternative [3];
  bit control_uncertain [3];
  bit [31:0] staged_high = 0;
  bit staged_known = 0;
  bit [63:0] latched_word = 0;
  bit latched_known = 0;
  bit defer_changes = 0;
  bit aborts_expected = 0;
  int errors = 0;

  function automatic void progress(string message);
    $display("%12.1f ns  %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + board.errors;
    if (total == 0) begin
      progress($sformatf("%s: %0d results checked", test_name, board.results));
      $display("BENCH PASS");
    end else begin
      progress($sformatf("%s: %0d errors, %0d results checked", test_name, total, board.results));
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %12.1f ns  %s", $realtime, message);
    if (errors + board.errors >= 40) begin
      progress("too many errors");
      finish_run();
    end
  endfunction

  //--------------------------------------------------------------------------
  // Core reset as the core sees it
  //--------------------------------------------------------------------------

  longint core_edge = 0;
  bit core_in_reset = 1;
  bit core_reset_acting = 0;
  bit core_checks_armed = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_resets = 0;
  realtime core_reset_entry_time = 0;
  realtime core_reset_exit_time = 0;
  longint core_reset_exit_edge = 0;

  // Digitizer state
  beat_t beats [$];
  bit [31:0] dig_tag = NO_VECTOR;
  int digitizer_mode = SATURATED;
  bit digitizer_junk = 0;
  bit flush_request = 0;
  int rate_credit = 0;
  bit set_open = 0;
  int set_beats = 0;
  int sets_complete = 0;
  int discards = 0;
  record_item open_records [4];
  bit [31:0] open_tag = NO_VECTOR;
  longint set_complete_edges [$];
  int beats_taken = 0;

  // Result state
  int sink_mode = SINK_HIGH;
  int sink_percent = 50;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit [33:0] previous_fields = 0;
  longint present_edge = 0;
  longint result_present_edges [$];
  longint result_taken_edges [$];
  int results_taken = 0;
  int class_counts [4] = '{0, 0, 0, 0};
  int stalled_beats = 0;

  // Checks that some tests switch on
  bit check_slot_gaps = 0;
  int slot_gap_first = 0;
  int watch_nozzle = -1;
  bit [63:0] watch_history [$];
  int watch_results [$];
  int change_results [$];

  function automatic void digitizer_reset();
    set_open = 0;
    set_beats = 0;
    discards = 0;
    flush_request = 1;
  endfunction

  function automatic void count_discard();
    if (discards < 'hFFFF)
      discards++;
  endfunction

  function automatic void take_beat(longint edge_now);
    beats_taken++;
    if (dig_first) begin
      if (set_open)
        count_discard();
      set_open = 1;
      set_beats = 0;
      open_tag = dig_tag;
      for (int c = 0; c < 4; c++) begin
        open_records[c] = new();
        open_records[c].nozzle = int'(dig_nozzle[10*c +: 10]);
        open_records[c].channel = c;
        open_records[c].set_index = sets_complete;
      end
    end else if (!set_open) begin
      count_discard();
      return;
    end
    for (int c = 0; c < 4; c++)
      open_records[c].samples[set_beats] = shortint'(signed'(dig_sample[12*c +: 12]));
    set_beats++;
    if (set_beats == TAPS) begin
      for (int c = 0; c < 4; c++) begin
        if (open_tag != NO_VECTOR) begin
          open_records[c].has_vector = 1;
          open_records[c].vector_result = file_expected[4*open_tag + c][63:0];
        end
        board.records.push_back(open_records[c]);
      end
      set_open = 0;
      sets_complete++;
      set_complete_edges.push_back(edge_now);
    end
  endfunction

  function automatic void take_result(longint edge_now);
    bit [63:0] observed;
    record_item record;
    observed = pack_result(int'(res_nozzle), int'(res_class), int'(res_frequency), int'(res_decay), int'(res_score));
    void'(board.check_result(observed));
    record = board.last_record;
    if (record != null && record.has_vector && record.vector_result != observed)
      fail($sformatf("result %0d (set %0d channel %0d) is %s, the model vectors give %s", results_taken, record.set_index,
                     record.channel, describe_result(observed), describe_result(record.vector_result)));
    if (board.last_extra > 0)
      change_results.push_back(results_taken);
    if (check_slot_gaps && results_taken > slot_gap_first) begin
      longint gap;
      gap = present_edge - result_present_edges[results_taken - 1];
      if (!board.last_unique)
        fail($sformatf("result %0d does not show which template set its record used", results_taken));
      else if (gap != 256 + board.last_template_changes)
        fail($sformatf("result %0d came %0d cycles after the one before, with %0d template writes between the records",
                       results_taken, gap, board.last_template_changes));
    end
    if (record != null && record.nozzle == watch_nozzle && board.last_unique) begin
      watch_history.push_back(board.state().baseline[watch_nozzle]);
      watch_results.push_back(results_taken + 1);
    end
    result_present_edges.push_back(present_edge);
    result_taken_edges.push_back(edge_now);
    class_counts[res_class]++;
    results_taken++;
    if (results_taken % 8 == 0)
      progress($sformatf("%0d results", results_taken));
  endfunction

  function automatic void monitor_results(longint edge_now);
    bit [33:0] fields;
    fields = {res_nozzle, res_class, res_frequency, res_decay, res_score};
    if ($isunknown(res_valid))
      fail("res_valid is unknown");
    if (previous_valid && !previous_ready && (res_valid !== 1'b1 || fields !== previous_fields))
      fail("res_valid or a result field changed while the result waited for res_ready");
    if (res_valid === 1'b1) begin
      if ($isunknown(fields))
        fail("a result field is unknown while res_valid is high");
      if (!previous_valid || previous_ready)
        present_edge = edge_now - 1;
      if (res_ready)
        take_result(edge_now);
    end
    previous_valid = res_valid === 1'b1;
    previous_ready = res_ready;
    previous_fields = fields;
  endfunction

  function automatic void monitor_digitizer(longint edge_now);
    if ($isunknown(dig_ready))
      fail("dig_ready is unknown");
    if (set_open && dig_ready !== 1'b1)
      fail($sformatf("dig_ready is low while a set is open (beat %0d next)", set_beats));
    if (dig_valid && dig_ready === 1'b1)
      take_beat(edge_now);
    else if (dig_valid)
      stalled_beats++;
  endfunction

  int lost_nozzles [$];

  function automatic void core_reset_entered();
    int acknowledged;
    foreach (board.records[r])
      lost_nozzles.push_back(board.records[r].nozzle);
    acknowledged = 0;
    foreach (board.changes[c])
      if (board.changes[c].acknowledged && acknowledged == c)
        acknowledged = c + 1;
    board.core_reset(acknowledged);
    digitizer_reset();
    previous_valid = 0;
    previous_ready = 0;
    for (int a = 0; a < 3; a++) begin
      control_shadow[a] = control_reset_value(a);
      control_uncertain[a] = 0;
    end
    core_resets++;
    core_reset_entry_time = $realtime;
  endfunction

  always @(posedge clk_core) begin
    longint edge_now;
    edge_now = core_edge;
    core_edge <= core_edge + 1;

    if (core_reset_acting) begin
      if (dig_ready !== 1'b0 || res_valid !== 1'b0)
        fail("dig_ready or res_valid is not low while the core is in reset");
    end else if (!core_in_reset && core_checks_armed) begin
      monitor_results(edge_now);
      monitor_digitizer(edge_now);
    end

    if (!rst_core_n) begin
      core_high_edges <= 0;
      if (core_low_edges < 2)
        core_low_edges <= core_low_edges + 1;
      if (core_low_edges == 1) begin
        if (!core_in_reset && core_checks_armed)
          core_reset_entered();
        core_in_reset <= 1;
        core_reset_acting <= 1;
      end
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 2)
        core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 1 && core_in_reset) begin
        core_in_reset <= 0;
        core_reset_acting <= 0;
        core_checks_armed <= 1;
        core_reset_exit_time = $realtime;
        core_reset_exit_edge = edge_now;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Digitizer driver and result sink
  //--------------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit taken;
    bit slot;
    bit offer;
    taken = dig_valid && dig_ready === 1'b1;
    if (taken && beats.size() > 0)
      void'(beats.pop_front());
    if (flush_request) begin
      beats.delete();
      flush_request = 0;
    end
    if (taken && rate_credit > 0)
      rate_credit--;
    slot = (core_edge % 32 == 0) || (core_edge % 32 == 11) || (core_edge % 32 == 22);
    if (slot)
      rate_credit = 1;
    offer = beats.size() > 0 && (digitizer_mode == SATURATED || rate_credit > 0);
    if (offer) begin
      dig_valid <= 1;
      dig_first <= beats[0].first;
      dig_sample <= beats[0].sample;
      dig_nozzle <= beats[0].nozzle;
      dig_tag <= beats[0].tag;
    end else begin
      dig_valid <= 0;
      dig_first <= digitizer_junk ? junk_stream.next() % 2 : 0;
      dig_sample <= digitizer_junk ? {junk_stream.next(), junk_stream.next()} : 0;
      dig_nozzle <= digitizer_junk ? {junk_stream.next(), junk_stream.next()} : 0;
    end

    case (sink_mode)
      SINK_HIGH: res_ready <= 1;
      SINK_RANDOM: res_ready <= sink_stream.chance(sink_percent);
      default: res_ready <= 0;
    endcase
  end

  //--------------------------------------------------------------------------
  // Register port
  //--------------------------------------------------------------------------

  bit reg_in_reset = 1;
  bit reg_checks_armed = 0;
  int reg_high_edges = 0;
  bit previous_req = 0;
  bit previous_ack = 0;
  logic [31:0] previous_rdata = 0;
  bit register_busy = 0;
  realtime ack_rise_time = 0;
  realtime access_end_time = -1;
  realtime ack_rise_times [$];
  int ack_cycles = 0;


  function automatic bit [31:0] control_reset_value(int address);
    case (address)
      ADDRESS_SHIFT: return 32'h444;
      ADDRESS_MULTIPLE: return 32'h333;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] stored_control(int address, bit [31:0] data);
    case (address)
      ADDRESS_SHIFT: return {21'd0, data[10:8] == 0 ? 3'd1 : data[10:8], 1'b0, data[6:4] == 0 ? 3'd1 : data[6:4], 1'b0,
                             data[2:0] == 0 ? 3'd1 : data[2:0]};
      ADDRESS_MULTIPLE: return {20'd0, data[11:8] == 0 ? 4'd1 : data[11:8], data[7:4] == 0 ? 4'd1 : data[7:4],
                                data[3:0] == 0 ? 4'd1 : data[3:0]};
      default: return {16'd0, data[15:0]};
    endcase
  endfunction

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_high_edges <= 0;
      reg_in_reset <= 1;
      if (reg_checks_armed && reg_ack !== 1'b0)
        fail("reg_ack is not low while rst_reg_n is low");
      previous_req <= 0;
      previous_ack <= 0;
    end else if (reg_in_reset) begin
      if (reg_checks_armed && reg_ack !== 1'b0)
        fail("reg_ack is not low while the register side leaves reset");
      if (reg_high_edges == 1) begin
        reg_in_reset <= 0;
        reg_checks_armed <= 1;
      end
      reg_high_edges <= reg_high_edges + 1;
      previous_req <= 0;
      previous_ack <= 0;
    end else begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !previous_ack) begin
        ack_rise_time = $realtime - REG_PERIOD;
        ack_rise_times.push_back(ack_rise_time);
        if (!previous_req)
          fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && previous_ack && previous_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && previous_ack && !reg_write && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
      previous_req <= reg_req;
      previous_ack <= reg_ack === 1'b1;
      previous_rdata <= reg_rdata;
    end
  end

  // Cycles that the next access may also wait, for one that the core still completes after rst_reg_n
  int bound_extra = 0;

  function automatic int access_bound(int address);
    if (address >= ADDRESS_TEMPLATE && address < ADDRESS_TEMPLATE + GROUPS * TAPS)
      return 17 + bound_extra + int'($ceil(260.0 * core_period / REG_PERIOD));
    if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES)
      return 17 + bound_extra + int'($ceil(300.0 * core_period / REG_PERIOD));
    return 17 + bound_extra;
  endfunction

  // One four-phase access
  // The port is driven 1 ns after the clk_reg edge, because a test process that writes at the edge
  // itself races the design's flops in Verilator. A core reset during the access stretches the bound
  // by the edges that the core spends in reset, since reg_ack waits until the core has redone it.
  task automatic register_access(input bit write, input int address, input bit [31:0] data, input bit aligned,
                                 output bit [31:0] read_data, output access_status_t status);
    int bound;
    int cycles;
    int resets_before;
    while (register_busy)
      @(posedge clk_reg);
    register_busy = 1;
    if (aligned && $realtime != access_end_time)
      @(posedge clk_reg);
    #(1.0);
    bound = access_bound(address);
    resets_before = core_resets;
    reg_write = write;
    reg_addr = address[15:0];
    reg_wdata = write ? data : stream.next();
    reg_req = 1;
    cycles = 0;
    status = ACCESS_DONE;
    read_data = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n || reg_in_reset) begin
        status = ACCESS_ABORTED;
        break;
      end
      if (reg_ack === 1'b1)
        break;
      if (!core_in_reset)
        cycles++;
      if (core_resets != resets_before)
        bound = access_bound(address) + 4;
      if (cycles > bound) begin
        status = ACCESS_TIMEOUT;
        if (write)
          fail($sformatf("no reg_ack within %0d clk_reg cycles for a write of address %04h", bound, address));
        else
          fail($sformatf("no reg_ack within %0d clk_reg cycles for a read of address %04h", bound, address));
        break;
      end
    end
    ack_cycles = cycles;
    if (status == ACCESS_DONE) begin
      read_data = reg_rdata;
      if (!write && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is unknown for a read of address %04h", address));
    end
    #(1.0);
    reg_req = 0;
    if (status == ACCESS_ABORTED) begin
      while (!rst_reg_n || reg_in_reset)
        @(posedge clk_reg);
      @(posedge clk_reg);
    end else begin
      cycles = 0;
      resets_before = core_resets;
      bound = 17;
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_n || reg_in_reset) begin
          while (!rst_reg_n || reg_in_reset)
            @(posedge clk_reg);
          break;
        end
        if (reg_ack === 1'b0) begin
          access_end_time = $realtime;
          break;
        end
        if (!core_in_reset)
          cycles++;
        if (core_resets != resets_before)
          bound = 21;
        if (cycles > bound) begin
          fail($sformatf("reg_ack stayed high %0d clk_reg cycles after reg_req fell (address %04h)", cycles, address));
          status = ACCESS_TIMEOUT;
          break;
        end
      end
    end
    register_busy = 0;
  endtask

  function automatic bit traffic_idle();
    return !defer_changes && board.records.size() == 0 && !set_open && beats.size() == 0;
  endfunction

  register_change last_change = null;

  task automatic register_write(input int address, input bit [31:0] data, output access_status_t status, input bit aligned = 1);
    register_change change;
    bit [31:0] unused;
    bit reset_seen;
    int resets_before;
    change = null;
    if (address <= ADDRESS_FLOOR) begin
      change = new(CHANGE_CONTROL, address, {32'd0, data});
    end else if (address >= ADDRESS_TEMPLATE && address < ADDRESS_TEMPLATE + GROUPS * TAPS) begin
      change = new(CHANGE_TEMPLATE, address, {32'd0, data});
    end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES && address % 2 == 0) begin
      change = new(CHANGE_BASELINE, (address - ADDRESS_BASELINE) / 2, {staged_high, data});
      if (!staged_known)
        board.forget_baseline((address - ADDRESS_BASELINE) / 2);
    end
    if (change != null && (change.kind != CHANGE_BASELINE || staged_known))
      board.write(change, traffic_idle());
    last_change = change;
    resets_before = core_resets;
    register_access(1, address, data, aligned, unused, status);
    if (change != null) begin
      change.acknowledged = status == ACCESS_DONE;
      change.acknowledge_time = ack_rise_time;
      if (status == ACCESS_ABORTED)
        change.optional = 1;
    end
    if (status == ACCESS_DONE) begin
      reset_seen = core_resets != resets_before;
      if (address <= ADDRESS_FLOOR) begin
        if (core_in_reset || (reset_seen && ack_rise_time <= core_reset_exit_time)) begin
          control_alternative[address] = control_reset_value(address);
          control_uncertain[address] = 1;
        end else begin
          control_uncertain[address] = 0;
        end
        control_shadow[address] = stored_control(address, data);
      end else if (address == ADDRESS_DISCARDS) begin
        discards = 0;
      end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES && address % 2 == 1) begin
        staged_high = data;
        staged_known = 1;
      end
    end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES && address % 2 == 1) begin
      staged_known = 0;
    end
  endtask

  task automatic register_read(input int address, output bit [31:0] data, output access_status_t status, input bit aligned = 1);
    register_access(0, address, 0, aligned, data, status);
  endtask

  // Write and expect the access to finish
  task automatic write_register(input int address, input bit [31:0] data);
    access_status_t status;
    register_write(address, data, status);
    if (status == ACCESS_ABORTED && !aborts_expected)
      fail($sformatf("write of %04h did not finish", address));
  endtask

  // Read and compare with the register model
  task automatic check_register(input int address, input string what = "", input bit aligned = 1);
    access_status_t status;
    bit [31:0] data;
    bit [31:0] expected;
    bit good;
    register_read(address, data, status, aligned);
    if (status != ACCESS_DONE) begin
      if (status == ACCESS_ABORTED && !aborts_expected)
        fail($sformatf("read of %04h did not finish", address));
      return;
    end
    expected = 0;
    good = data == 0;
    if (address <= ADDRESS_FLOOR) begin
      expected = control_shadow[address];
      good = data == expected || (control_uncertain[address] && data == control_alternative[address]);
      if (good) begin
        control_shadow[address] = data;
        control_uncertain[address] = 0;
      end
    end else if (address == ADDRESS_DISCARDS) begin
      expected = discards;
      good = data == expected;
    end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES && address % 2 == 1) begin
      expected = latched_word[63:32];
      good = !latched_known || data == expected;
    end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES) begin
      int nozzle;
      nozzle = (address - ADDRESS_BASELINE) / 2;
      expected = board.state().baseline[nozzle][31:0];
      good = !board.baseline_certain(nozzle) || data == expected;
      latched_word = board.state().baseline[nozzle];
      latched_known = board.baseline_certain(nozzle);
    end
    if (!good)
      fail($sformatf("read of %04h%s gave %08h, expected %08h", address, what, data, expected));
  endtask

  // Read a whole baseline word, low half first
  task automatic read_baseline(input int nozzle, output bit [63:0] word, output bit done);
    access_status_t status;
    bit [31:0] low;
    bit [31:0] high;
    done = 0;
    register_read(ADDRESS_BASELINE + 2 * nozzle, low, status);
    if (status != ACCESS_DONE)
      return;
    register_read(ADDRESS_BASELINE + 2 * nozzle + 1, high, status);
    if (status != ACCESS_DONE)
      return;
    word = {high, low};
    latched_word = word;
    latched_known = 1;
    done = 1;
  endtask

  // Read back a word when no record is in flight
  task automatic check_baseline(input int nozzle);
    bit [63:0] word;
    bit done;
    read_baseline(nozzle, word, done);
    if (!done) begin
      if (!aborts_expected)
        fail($sformatf("baseline read of nozzle %0d did not finish", nozzle));
    end else begin
      void'(board.observe_baseline(nozzle, word));
    end
  endtask

  task automatic write_baseline(input int nozzle, input bit [63:0] word);
    write_register(ADDRESS_BASELINE + 2 * nozzle + 1, word[63:32]);
    write_register(ADDRESS_BASELINE + 2 * nozzle, word[31:0]);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic startup();
    rst_core_n = 0;
    rst_reg_n = 0;
    repeat (8)
      @(posedge clk_reg);
    #(1.3);
    rst_reg_n = 1;
    rst_core_n = 1;
    while (core_in_reset || reg_in_reset)
      @(posedge clk_reg);
    repeat (2)
      @(posedge clk_reg);
    for (int a = 0; a < 3; a++) begin
      control_shadow[a] = control_reset_value(a);
      control_uncertain[a] = 0;
    end
    progress("out of reset");
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 0;
    #(reset_length);
    rst_core_n = 1;
  endtask

  task automatic pulse_register_reset();
    rst_reg_n = 0;
    #(REG_PERIOD * 4 + 0.1);
    rst_reg_n = 1;
  endtask

  task automatic wait_core_idle_after_reset();
    while (core_in_reset)
      @(posedge clk_core);
  endtask

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  // Templates of the bench's own set
  // Taps 2 to 33 carry rows of a 32 x 32 Hadamard matrix, signed by the template's half, so a record
  // built on one row is won by that template alone. Taps 0 and 1 count in every score, so that a lost
  // first tap shows. Records are zero beyond tap 33, so a two-state simulator needs only those taps
  // written, which saves most of the register traffic; a four-state one gets every tap.
  localparam int BENCH_TAPS = 34;
  bit four_state = 0;

  function automatic int hadamard(int row, int column);
    return ($countones(row & column) % 2) ? -1 : 1;
  endfunction

  function automatic byte bench_tap(int template_index, int tap);
    int sign;
    int magnitude;
    if (tap < 2)
      return byte'(40 + template_index);
    if (tap >= BENCH_TAPS)
      return 0;
    sign = hadamard(template_index % 32, tap - 2) * ((template_index < 32) ? 1 : -1);
    magnitude = 100 + template_index % 28;
    if (sign > 0)
      return byte'(magnitude);
    return (template_index % 7 == 0) ? -8'sd128 : byte'(-magnitude);
  endfunction

  task automatic load_bench_templates();
    int taps;
    taps = four_state ? TAPS : BENCH_TAPS;
    progress($sformatf("writing taps 0 to %0d of the bench's templates", taps - 1));
    for (int group = 0; group < GROUPS; group++)
      for (int tap = 0; tap < taps; tap++) begin
        bit [31:0] word;
        for (int j = 0; j < 4; j++)
          word[8*j +: 8] = bench_tap(4 * group + j, tap);
        write_register(ADDRESS_TEMPLATE + TAPS * group + tap, word);
      end
  endtask

  function automatic record_item make_record(int winner, int amplitude, int nozzle, int noise = 20);
    record_item record;
    int sign;
    record = new();
    record.nozzle = nozzle;
    record.samples[0] = amplitude + stream.range(-noise, noise);
    record.samples[1] = amplitude + stream.range(-noise, noise);
    for (int k = 0; k < 32; k++) begin
      sign = hadamard(winner % 32, k) * ((winner < 32) ? 1 : -1);
      record.samples[2 + k] = sign * amplitude + stream.range(-noise, noise);
    end
    foreach (record.samples[t])
      if (record.samples[t] > 2047)
        record.samples[t] = 2047;
      else if (record.samples[t] < -2048)
        record.samples[t] = -2048;
    return record;
  endfunction

  function automatic bit [63:0] predict(record_item record);
    model_state trial;
    int score [TEMPLATES];
    trial = board.state().copy();
    trial.baseline_known[record.nozzle] = 1;
    return trial.decide(record, score);
  endfunction

  // Baseline under which a record like this one is healthy
  function automatic bit [63:0] healthy_seed(record_item record, int f_mad = 96, int d_mad = 64, int s_mad = -1);
    bit [63:0] result;
    int score;
    result = predict(record);
    score = int'(result[15:0]);
    if (s_mad < 0)
      s_mad = (score / 4 > 16) ? score / 4 : 16;
    return pack_baseline(128 * int'(result[21:18]), f_mad, 128 * int'(result[17:16]), d_mad, score, s_mad);
  endfunction

  function automatic void queue_set(record_item records [4], bit [31:0] tag = NO_VECTOR);
    for (int k = 0; k < TAPS; k++) begin
      beat_t beat;
      beat.tag = tag;
      beat.first = k == 0;
      for (int c = 0; c < 4; c++)
        beat.sample[12*c +: 12] = records[c].samples[k][11:0];
      if (k == 0)
        for (int c = 0; c < 4; c++)
          beat.nozzle[10*c +: 10] = records[c].nozzle[9:0];
      else
        beat.nozzle = {stream.next(), stream.next()};
      beats.push_back(beat);
    end
  endfunction

  function automatic void queue_beats(record_item records [4], int first_beat, int count, bit first);
    for (int k = first_beat; k < first_beat + count; k++) begin
      beat_t beat;
      beat.tag = NO_VECTOR;
      beat.first = first && k == first_beat;
      for (int c = 0; c < 4; c++) begin
        beat.sample[12*c +: 12] = records[c].samples[k % TAPS][11:0];
        beat.nozzle[10*c +: 10] = records[c].nozzle[9:0];
      end
      beats.push_back(beat);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Wait until every queued beat is taken and every record has its result
  task automatic wait_drained(string what, int limit = 40000);
    int cycles;
    cycles = 0;
    while (beats.size() > 0 || set_open || board.records.size() > 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d beats, %0d records still waiting after %0d cycles", what, beats.size(), board.records.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_results(int count, int limit = 20000);
    int cycles;
    cycles = 0;
    while (results_taken < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d results after %0d cycles, %0d expected", results_taken, limit, count));
        return;
      end
    end
  endtask

  task automatic settle(string what);
    if (board.records.size() > 0)
      fail($sformatf("%s: records still in flight", what));
    board.settle();
    if (board.hypotheses.size() != 1)
      fail($sformatf("%s: %0d states remain possible", what, board.hypotheses.size()));
  endtask

  //--------------------------------------------------------------------------
  // Model vectors
  //--------------------------------------------------------------------------


  function automatic int short_file(string name, int lines, bit sentinel_seen);
    if (sentinel_seen)
      fail($sformatf("tests/cases/%s/%s has fewer than %0d lines", case_name, name, lines));
    return sentinel_seen;
  endfunction

  task automatic load_case_files(string name);
    string folder;
    bit missing;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (file_templates[i])
      file_templates[i] = 9'h100;
    foreach (file_config[i])
      file_config[i] = {1'b1, 32'd0};
    foreach (file_seeds[i])
      file_seeds[i] = {1'b1, 64'd0};
    file_sets[0] = {1'b1, 32'd0};
    foreach (file_nozzles[i])
      file_nozzles[i] = {1'b1, 40'd0};
    foreach (file_samples[i])
      file_samples[i] = {1'b1, 48'd0};
    foreach (file_expected[i])
      file_expected[i] = {1'b1, 64'd0};
    foreach (file_scores[i])
      file_scores[i] = {1'b1, 32'd0};
    foreach (file_baselines[i])
      file_baselines[i] = {1'b1, 64'd0};
    $readmemh({folder, "sets.hex"}, file_sets);
    $readmemh({folder, "templates.hex"}, file_templates);
    $readmemh({folder, "config.hex"}, file_config);
    $readmemh({folder, "seeds.hex"}, file_seeds);
    $readmemh({folder, "baselines.hex"}, file_baselines);
    case_sets = file_sets[0][32] ? 0 : int'(file_sets[0][31:0]);
    if (case_sets < 1 || case_sets > MAX_SETS) begin
      fail($sformatf("tests/cases/%s/sets.hex gives %0d sets, not 1 to %0d", name, case_sets, MAX_SETS));
      case_sets = 0;
      return;
    end
    $readmemh({folder, "nozzles.hex"}, file_nozzles, 0, case_sets - 1);
    $readmemh({folder, "samples.hex"}, file_samples, 0, case_sets * TAPS - 1);
    $readmemh({folder, "expected.hex"}, file_expected, 0, case_sets * 4 - 1);
    $readmemh({folder, "scores.hex"}, file_scores, 0, case_sets * 4 * TEMPLATES - 1);
    missing = 0;
    foreach (file_templates[i])
      missing |= file_templates[i][8];
    void'(short_file("templates.hex", TEMPLATES * TAPS, missing));
    missing = 0;
    foreach (file_config[i])
      missing |= file_config[i][32];
    void'(short_file("config.hex", 3, missing));
    missing = 0;
    foreach (file_seeds[i])
      missing |= file_seeds[i][64];
    void'(short_file("seeds.hex", NOZZLES, missing));
    missing = 0;
    foreach (file_baselines[i])
      missing |= file_baselines[i][64];
    void'(short_file("baselines.hex", NOZZLES, missing));
    missing = 0;
    for (int j = 0; j < case_sets; j++)
      missing |= file_nozzles[j][40];
    void'(short_file("nozzles.hex", case_sets, missing));
    missing = 0;
    for (int k = 0; k < case_sets * TAPS; k++)
      missing |= file_samples[k][48];
    void'(short_file("samples.hex", case_sets * TAPS, missing));
    missing = 0;
    for (int r = 0; r < case_sets * 4; r++)
      missing |= file_expected[r][64];
    void'(short_file("expected.hex", case_sets * 4, missing));
    missing = 0;
    for (int r = 0; r < case_sets * 4 * TEMPLATES; r++)
      missing |= file_scores[r][32];
    void'(short_file("scores.hex", case_sets * 4 * TEMPLATES, missing));
    progress($sformatf("case %s: %0d sets", name, case_sets));
  endtask

  function automatic record_item case_record(int set_index, int channel);
    record_item record;
    record = new();
    record.nozzle = int'(file_nozzles[set_index][10*channel +: 10]);
    record.set_index = set_index;
    record.channel = channel;
    for (int t = 0; t < TAPS; t++)
      record.samples[t] = shortint'(signed'(file_samples[set_index * TAPS + t][12*channel +: 12]));
    return record;
  endfunction

  // Run the case through the reference alone and compare every figure with the model's
  task automatic check_model_vectors();
    model_state reference;
    int mismatches;
    reference = new();
    for (int a = 0; a < 3; a++) begin
      register_change change;
      change = new(CHANGE_CONTROL, a, {32'd0, file_config[a][31:0]});
      reference.apply(change);
    end
    for (int i = 0; i < TEMPLATES; i++)
      for (int t = 0; t < TAPS; t++)
        reference.taps[i][t] = file_templates[i * TAPS + t][7:0];
    foreach (reference.baseline[n]) begin
      reference.baseline[n] = file_seeds[n][63:0];
      reference.baseline_known[n] = 1;
    end
    mismatches = 0;
    for (int j = 0; j < case_sets; j++)
      for (int c = 0; c < 4; c++) begin
        record_item record;
        int score [TEMPLATES];
        bit [63:0] result;
        int r;
        r = 4 * j + c;
        record = case_record(j, c);
        result = reference.decide(record, score);
        if (result != file_expected[r][63:0]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("case %s record %0d: the bench's reference gives %s, the model vectors %s", case_name, r,
                           describe_result(result), describe_result(file_expected[r][63:0])));
        end
        for (int i = 0; i < TEMPLATES; i++)
          if (score[i] != int'(file_scores[r * TEMPLATES + i][31:0])) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("case %s record %0d template %0d: the bench's reference scores %0d, the model vectors %0d", case_name,
                             r, i, score[i], int'(file_scores[r * TEMPLATES + i][31:0])));
          end
      end
    foreach (reference.baseline[n])
      if (reference.baseline[n] != file_baselines[n][63:0]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("case %s nozzle %0d: the bench's reference leaves %016h, the model vectors %016h", case_name, n,
                         reference.baseline[n], file_baselines[n][63:0]));
      end
    progress($sformatf("case %s: reference against model vectors, %0d records, %0d mismatches", case_name, 4 * case_sets,
                       mismatches));
  endtask

  // Nozzles that the case's records use, and every 64th of the others to cover the baseline addresses
  bit case_nozzle_used [NOZZLES];

  task automatic load_case_into_block();
    progress($sformatf("case %s: writing templates, registers and baselines", case_name));
    for (int group = 0; group < GROUPS; group++)
      for (int tap = 0; tap < TAPS; tap++) begin
        bit [31:0] word;
        for (int j = 0; j < 4; j++)
          word[8*j +: 8] = file_templates[(4 * group + j) * TAPS + tap][7:0];
        write_register(ADDRESS_TEMPLATE + TAPS * group + tap, word);
      end
    for (int a = 0; a < 3; a++)
      write_register(a, file_config[a][31:0]);
    foreach (case_nozzle_used[n])
      case_nozzle_used[n] = 0;
    for (int j = 0; j < case_sets; j++)
      for (int c = 0; c < 4; c++)
        case_nozzle_used[file_nozzles[j][10*c +: 10]] = 1;
    for (int n = 63; n < NOZZLES; n += 64)
      case_nozzle_used[n] = 1;
    foreach (case_nozzle_used[n])
      if (case_nozzle_used[n])
        write_baseline(n, file_seeds[n][63:0]);
  endtask

  function automatic void queue_case_set(int set_index);
    record_item records [4];
    for (int c = 0; c < 4; c++)
      records[c] = case_record(set_index, c);
    queue_set(records, set_index);
  endfunction

  task automatic check_case_baselines();
    int mismatches;
    mismatches = 0;
    foreach (case_nozzle_used[n])
      if (case_nozzle_used[n]) begin
        bit [63:0] word;
        bit done;
        read_baseline(n, word, done);
        if (!done) begin
          fail($sformatf("baseline read of nozzle %0d did not finish", n));
          continue;
        end
        if (word != file_baselines[n][63:0]) begin
          mismatches++;
          fail($sformatf("nozzle %0d baseline reads %016h (%s), the model vectors give %016h (%s)", n, word, describe_baseline(word),
                         file_baselines[n][63:0], describe_baseline(file_baselines[n][63:0])));
        end
        void'(board.observe_baseline(n, word));
      end
    progress($sformatf("case %s: baselines read back, %0d mismatches", case_name, mismatches));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  `include "nozzle_sensor_tb_runs.svh"

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  logic four_state_probe;

  initial begin : main
    realtime phase;
    realtime limit;
    realtime period_argument;

    four_state = $isunknown(four_state_probe);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_argument = core_period;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    reset_length = ((16.0 * core_period > 4.0 * REG_PERIOD) ? 16.0 * core_period : 4.0 * REG_PERIOD) + 0.1;
    stream = new(seed);
    sink_stream = new(seed + 101);
    junk_stream = new(seed + 202);
    phase = 1.0 + (seed * 7.77) - $floor(seed * 7.77 / 38.0) * 38.0;
    progress($sformatf("test %s, seed %0d, clk_core %0.4f ns, clk_reg phase %0.2f ns", test_name, seed, core_period, phase));

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(phase);
        forever begin
          clk_reg = 1;
          #(REG_PERIOD / 2.0);
          clk_reg = 0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none

    limit = run_limit(test_name) + (four_state ? 2.5e6 : 0.0);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    run_test(test_name);
    finish_run();
  end

endmodule
