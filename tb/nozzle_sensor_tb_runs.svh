// Nozzle sensor testbench runs

  function automatic realtime run_limit(string name);
    case (name)
      "workload": return 8.0e6;
      "product": return 2.5e6;
      "registers": return 3.0e6;
      "digitizer": return 3.0e6;
      default: return 2.0e6;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "product": run_product();
      "idle": run_idle();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "digitizer": run_digitizer();
      "baseline": run_baseline();
      "first_after_idle": run_first_after_idle();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_cross": run_reset_cross();
      "reset_both": run_reset_both();
      default: fail({"no test named ", name});
    endcase
  endtask

  // Seed nozzles first to last for records like those that make_record gives
  task automatic seed_nozzles(int first, int last, int amplitude = 1800);
    for (int n = first; n <= last; n++)
      write_baseline(n, healthy_seed(make_record(n % TEMPLATES, amplitude, n), 300, 200, 400));
  endtask

  function automatic void queue_random_set(int first_nozzle, int nozzle_count);
    record_item records [4];
    for (int c = 0; c < 4; c++)
      records[c] = make_record(stream.range(0, TEMPLATES - 1), stream.range(1500, 2047), first_nozzle + stream.range(0, nozzle_count - 1));
    queue_set(records);
  endfunction

  // Template word at address with one tap of one template changed
  function automatic bit [31:0] changed_word(int template_index, int tap, byte value);
    bit [31:0] word;
    word = board.state().template_word(ADDRESS_TEMPLATE + TAPS * (template_index / 4) + tap);
    word[8 * (template_index % 4) +: 8] = value;
    return word;
  endfunction

  // Shrink one tap of a template by 30 and back, so that the winner's score shows the write
  task automatic toggle_template_tap(int template_index, int step, output int address, output bit [31:0] word);
    int tap;
    byte current;
    byte original;
    tap = 2 + (5 * step) % 32;
    address = ADDRESS_TEMPLATE + TAPS * (template_index / 4) + tap;
    current = board.state().taps[template_index][tap];
    original = bench_tap(template_index, tap);
    word = changed_word(template_index, tap, (current == original) ? byte'(current - ((current > 0) ? 30 : -30)) : original);
  endtask

  task automatic wait_changes_resolved(int limit = 6000);
    int cycles;
    cycles = 0;
    while (board.changes.size() > 0 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // Hold res_ready low until the block holds its results and refuses beats
  // dig_ready first falls while the last records of a bank still run, so it must stay low for longer
  // than four records and the latency before the queue is sure to be full.
  task automatic hold_results(output bit stopped);
    int low_cycles;
    int cycles;
    int taken_before;
    sink_mode = SINK_LOW;
    taken_before = results_taken;
    low_cycles = 0;
    cycles = 0;
    stopped = 0;
    while (cycles < 12000) begin
      @(posedge clk_core);
      cycles++;
      low_cycles = (dig_ready === 1'b0 && beats.size() > 0) ? low_cycles + 1 : 0;
      if (low_cycles >= 1200) begin
        stopped = 1;
        break;
      end
    end
    if (!stopped)
      fail("dig_ready did not stay low with res_ready held low and beats waiting");
    if (res_valid !== 1'b1)
      fail("res_valid is low while results are held");
    if (results_taken != taken_before)
      fail("a result was taken while res_ready was low");
  endtask

  //--------------------------------------------------------------------------

  task automatic run_workload();
    longint start;
    longint latency;
    longint latency_first;
    longint latency_max;
    longint spacing;
    int first_result;
    int first_set;
    int count;
    bit steady;

    startup();
    load_case_files("grid");
    if (case_sets == 0)
      return;
    check_model_vectors();
    load_case_into_block();

    progress($sformatf("grid: %0d sets, digitizer saturated, res_ready high", case_sets));
    first_result = results_taken;
    first_set = sets_complete;
    digitizer_mode = SATURATED;
    sink_mode = SINK_HIGH;
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    for (int j = 0; j < case_sets; j++)
      queue_case_set(j);
    wait_drained("grid", case_sets * 1100 + 3000);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    if (results_taken - first_result != 4 * case_sets) begin
      fail($sformatf("grid: %0d results, %0d expected", results_taken - first_result, 4 * case_sets));
      return;
    end

    // Port schedule: an idle sequencer starts 2 edges after beat 255, a busy one right after its last tap
    latency_max = 0;
    latency_first = -1;
    steady = 1;
    start = 0;
    for (int j = 0; j < case_sets; j++) begin
      longint ready;
      ready = set_complete_edges[first_set + j] + 2;
      start = (j == 0 || ready > start + 1024) ? ready : start + 1024;
      for (int c = 0; c < 4; c++) begin
        latency = result_present_edges[first_result + 4 * j + c] - (start + 256 * c + 255);
        if (latency_first < 0)
          latency_first = latency;
        if (latency != latency_first)
          steady = 0;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (!steady)
      fail("the latency from tap 255 to res_valid is not the same for every record");
    if (latency_max > 74 || latency_first < 1)
      fail($sformatf("latency of %0d edges is outside 1 to 74", latency_max));

    count = 4 * case_sets - 4;
    spacing = result_present_edges[first_result + 4 * case_sets - 1] - result_present_edges[first_result + 4];
    $display("FIGURE record_cycles %0d", (count > 1) ? (spacing + count - 2) / (count - 1) : 0);
    $display("FIGURE latency_cycles %0d", latency_max);

    check_case_baselines();
  endtask

  task automatic run_product();
    int sets;
    startup();
    load_case_files("grid");
    if (case_sets == 0)
      return;
    load_case_into_block();
    sets = (case_sets < 3) ? case_sets : 3;
    progress($sformatf("grid: %0d sets at 3 beats in 32 cycles, res_ready high", sets));
    digitizer_mode = PRODUCT_RATE;
    sink_mode = SINK_HIGH;
    stalled_beats = 0;
    $display("FIGURE product_start_ns %0.0f", $realtime);
    for (int j = 0; j < sets; j++)
      queue_case_set(j);
    wait_drained("product rate", sets * 3000 + 3000);
    $display("FIGURE product_end_ns %0.0f", $realtime);
    if (stalled_beats > 0)
      fail($sformatf("the digitizer port held off %0d beats at the product rate", stalled_beats));
    settle("product rate");
    for (int j = 0; j < sets; j++)
      for (int c = 0; c < 4; c++)
        check_baseline(int'(file_nozzles[j][10*c +: 10]));
  endtask

  task automatic run_idle();
    logic [35:0] core_outputs;
    logic [32:0] register_outputs;
    startup();
    write_register(ADDRESS_SHIFT, 32'h576);
    write_register(ADDRESS_MULTIPLE, 32'h4A7);
    write_register(ADDRESS_FLOOR, 32'h20);
    check_register(ADDRESS_SHIFT);
    check_register(ADDRESS_MULTIPLE);
    check_register(ADDRESS_FLOOR);
    wait_cycles(50);

    progress("idle: 4000 cycles without records");
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    @(posedge clk_core);
    core_outputs = {dig_ready, res_valid, res_nozzle, res_class, res_frequency, res_decay, res_score};
    register_outputs = {reg_ack, reg_rdata};
    if (dig_ready !== 1'b1)
      fail("dig_ready is low in idle");
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk_core);
      if ({dig_ready, res_valid, res_nozzle, res_class, res_frequency, res_decay, res_score} !== core_outputs ||
          {reg_ack, reg_rdata} !== register_outputs) begin
        fail($sformatf("an output moved in idle, %0d cycles in", cycle));
        break;
      end
    end
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    if (results_taken != 0)
      fail("a result came out in idle");
    check_register(ADDRESS_DISCARDS);
  endtask

  task automatic run_registers();
    bit [31:0] data;
    int address;
    int template_index;
    int results_before;
    int applied_at;
    bit stopped;
    bit [63:0] word;
    bit done;
    int reads;
    int words_seen;
    bit [63:0] previous_word;
    bit [63:0] read_words [$];
    int read_first [$];
    int read_last [$];
    bit [63:0] clog_word;
    int class_before [4];
    int unused_addresses [9] = '{'h0004, 'h0005, 'h00FF, 'h0FFF, 'h2800, 'h2801, 'h3000, 'h8000, 'hFFFF};
    int template_addresses [3] = '{'h1000, 'h1234, 'h1FFF};
    int moving_winners [4] = '{21, 22, 25, 26};

    startup();
    progress("register map: reset values");
    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
      check_register(a, " after reset");

    progress("register map: fields, zero stored as one, unlisted bits");
    write_register(ADDRESS_SHIFT, 32'h765);
    check_register(ADDRESS_SHIFT);
    write_register(ADDRESS_SHIFT, 32'hFFFF_FFFF);
    check_register(ADDRESS_SHIFT);
    write_register(ADDRESS_SHIFT, 32'h0);
    check_register(ADDRESS_SHIFT);
    write_register(ADDRESS_SHIFT, 32'h8070);
    check_register(ADDRESS_SHIFT);
    write_register(ADDRESS_MULTIPLE, 32'h0A5);
    check_register(ADDRESS_MULTIPLE);
    write_register(ADDRESS_MULTIPLE, 32'hFFFF_FFFF);
    check_register(ADDRESS_MULTIPLE);
    write_register(ADDRESS_MULTIPLE, 32'h0);
    check_register(ADDRESS_MULTIPLE);
    write_register(ADDRESS_FLOOR, 32'hFFFF_FFFF);
    check_register(ADDRESS_FLOOR);
    write_register(ADDRESS_FLOOR, 32'h1234);
    check_register(ADDRESS_FLOOR);
    write_register(ADDRESS_DISCARDS, 32'hFFFF_FFFF);
    check_register(ADDRESS_DISCARDS);

    progress("register map: unused addresses and template reads");
    foreach (unused_addresses[k]) begin
      address = unused_addresses[k];
      write_register(address, 32'hFFFF_FFFF);
      check_register(address);
    end
    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
      check_register(a, " after writes to unused addresses");
    write_register(ADDRESS_SHIFT, 32'h444);
    write_register(ADDRESS_MULTIPLE, 32'h333);
    write_register(ADDRESS_FLOOR, 32'h0);

    load_bench_templates();
    foreach (template_addresses[k])
      check_register(template_addresses[k], " (template)");

    progress("baselines: whole words, latch and staging");
    write_baseline(0, 64'h0123_4567_89AB_CDEF);
    write_baseline(1023, 64'hFEDC_BA98_7654_3210);
    write_baseline(5, 64'h5555_AAAA_3333_CCCC);
    check_baseline(0);
    check_baseline(1023);
    check_baseline(5);
    check_register(ADDRESS_BASELINE + 2 * 5);
    check_register(ADDRESS_BASELINE + 2 * 9 + 1, " (high half latched from nozzle 5)");
    write_register(ADDRESS_BASELINE + 2 * 7 + 1, 32'hA1A2_A3A4);
    write_register(ADDRESS_BASELINE + 2 * 7, 32'hB1B2_B3B4);
    write_register(ADDRESS_BASELINE + 2 * 8, 32'hC1C2_C3C4);
    check_baseline(7);
    check_baseline(8);
    check_register(ADDRESS_BASELINE);
    write_register(ADDRESS_BASELINE + 2 * 9 + 1, 32'hD1D2_D3D4);
    check_register(ADDRESS_BASELINE + 1, " (latch after a staging write)");
    write_register(ADDRESS_BASELINE + 2 * 9, 32'hE1E2_E3E4);
    check_register(ADDRESS_BASELINE + 1, " (latch after a baseline write)");
    check_baseline(9);

    progress("discard counter: read and clear");
    begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(0, 100, 0);
      queue_beats(records, 10, 3, 0);
      wait_drained("stray beats");
      check_register(ADDRESS_DISCARDS, " after three stray beats");
      write_register(ADDRESS_DISCARDS, 32'h5A5A_5A5A);
      check_register(ADDRESS_DISCARDS, " after a write");
    end

    // Template writes while records run
    template_index = 37;
    progress("template writes while records run");
    for (int n = 100; n < 132; n++)
      write_baseline(n, healthy_seed(make_record(template_index, 2000, n), 200, 150, 100));
    for (int j = 0; j < 10; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(template_index, 2000, 100 + (4 * j + c) % 32);
      queue_set(records);
    end
    results_before = results_taken;
    slot_gap_first = results_taken + 4;
    check_slot_gaps = 1;
    change_results.delete();
    wait_results(results_before + 2);
    for (int w = 0; w < 6; w++) begin
      wait_changes_resolved();
      wait_cycles(stream.range(0, 500));
      toggle_template_tap(template_index, w, address, data);
      write_register(address, data);
    end
    wait_drained("template writes while records run");
    check_slot_gaps = 0;
    settle("template writes while records run");
    if (change_results.size() < 6)
      fail($sformatf("only %0d of 6 template writes showed in the results", change_results.size()));

    // Template write with the result queue full
    progress("template write with the result queue full");
    for (int j = 0; j < 4; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(template_index, 2000, 100 + (4 * j + c) % 32);
      queue_set(records);
    end
    hold_results(stopped);
    results_before = results_taken;
    change_results.delete();
    toggle_template_tap(template_index, 7, address, data);
    write_register(address, data);
    if (ack_cycles > 17)
      fail($sformatf("a template write with the queue full took %0d clk_reg cycles", ack_cycles));
    sink_mode = SINK_HIGH;
    wait_drained("template write with the queue full");
    settle("template write with the queue full");
    applied_at = (change_results.size() > 0) ? change_results[0] : -1;
    if (applied_at != results_before + 4)
      fail($sformatf("the template write showed first in result %0d, not in the first record after the %0d held results (%0d)",
                     applied_at, 4, results_before + 4));

    // Baseline reads while records of the nozzle update it
    progress("baseline reads while records of the same nozzle update it");
    write_baseline(300, pack_baseline(704, 200, 192, 150, 240, 100));
    settle("baseline seed");
    watch_nozzle = 300;
    watch_history.delete();
    watch_results.delete();
    watch_history.push_back(board.state().baseline[300]);
    watch_results.push_back(results_taken);
    for (int j = 0; j < 6; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(moving_winners[stream.range(0, 3)], stream.range(1700, 2047), 300);
      queue_set(records);
    end
    reads = 0;
    while (beats.size() > 0 || set_open || board.records.size() > 0) begin
      int first;
      first = results_taken;
      read_baseline(300, word, done);
      if (done) begin
        read_words.push_back(word);
        read_first.push_back(first);
        read_last.push_back(results_taken);
      end
      wait_cycles(stream.range(0, 60));
    end
    watch_nozzle = -1;
    settle("baseline reads while records run");
    words_seen = 0;
    foreach (read_words[r]) begin
      bit matched;
      matched = 0;
      foreach (watch_history[h])
        if (watch_history[h] == read_words[r] && watch_results[h] <= read_last[r] + 2 &&
            (h + 1 >= watch_history.size() || watch_results[h + 1] >= read_first[r] - 1))
          matched = 1;
      if (!matched)
        fail($sformatf("nozzle 300 read %016h (%s) between results %0d and %0d, which is no word it held then", read_words[r],
                       describe_baseline(read_words[r]), read_first[r], read_last[r]));
      if (r == 0 || read_words[r] != previous_word)
        words_seen++;
      previous_word = read_words[r];
    end
    progress($sformatf("nozzle 300: %0d reads, %0d different words", read_words.size(), words_seen));
    if (read_words.size() < 8 || words_seen < 3)
      fail("too few baseline reads landed among the updates");
    check_baseline(300);

    progress("baseline write while records of the same nozzle update it");
    clog_word = pack_baseline(704, 64, 128, 32, 16383, 0);
    class_before = class_counts;
    for (int j = 0; j < 4; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(moving_winners[stream.range(0, 3)], stream.range(1700, 2047), 300);
      queue_set(records);
    end
    wait_results(results_taken + 5);
    write_baseline(300, clog_word);
    wait_drained("baseline write while records run");
    settle("baseline write while records run");
    check_baseline(300);
    if (class_counts[HEALTHY] == class_before[HEALTHY] || class_counts[CLOG] == class_before[CLOG])
      fail("the baseline write did not land among the records");

    // Threshold change while records run
    progress("score floor changed while records run");
    class_before = class_counts;
    for (int j = 0; j < 4; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(template_index, 2000, 100 + (4 * j + c) % 32);
      queue_set(records);
    end
    wait_results(results_taken + 3);
    write_register(ADDRESS_FLOOR, 32'h7FFF);
    wait_results(results_taken + 5);
    write_register(ADDRESS_FLOOR, 32'h0);
    wait_drained("score floor changed while records run");
    settle("score floor changed while records run");
    if (class_counts[DRY] == class_before[DRY] || class_counts[HEALTHY] == class_before[HEALTHY])
      fail("the score floor change did not show among the records");
    check_register(ADDRESS_FLOOR);
    for (int n = 100; n < 132; n++)
      check_baseline(n);
  endtask

  task automatic run_backpressure();
    int taken_before;
    bit stopped;
    startup();
    load_bench_templates();
    seed_nozzles(0, 63);

    progress("res_ready at random, digitizer saturated");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    for (int j = 0; j < 4; j++)
      queue_random_set(0, 64);
    wait_drained("res_ready at random");

    progress("res_ready held low");
    for (int j = 0; j < 4; j++)
      queue_random_set(0, 64);
    hold_results(stopped);
    taken_before = results_taken;
    sink_mode = SINK_HIGH;
    wait_cycles(200);
    if (results_taken - taken_before != 4)
      fail($sformatf("%0d results came out within 200 cycles of res_ready rising, not the four held", results_taken - taken_before));
    wait_drained("res_ready held low");

    progress("res_ready mostly low");
    sink_mode = SINK_RANDOM;
    sink_percent = 15;
    for (int j = 0; j < 3; j++)
      queue_random_set(0, 64);
    wait_drained("res_ready mostly low");
    sink_mode = SINK_HIGH;
    settle("backpressure");
    for (int n = 0; n < 64; n += 9)
      check_baseline(n);
  endtask

  task automatic run_digitizer();
    record_item records [4];
    startup();
    load_case_files("corner");
    if (case_sets < 4) begin
      fail("the corner case needs at least four sets");
      return;
    end
    check_model_vectors();
    load_case_into_block();
    digitizer_junk = 1;

    progress("beats with no open set");
    for (int c = 0; c < 4; c++)
      records[c] = case_record(0, c);
    queue_beats(records, 5, 3, 0);
    wait_drained("stray beats");

    progress("dig_first before beat 255 of an open set");
    queue_beats(records, 0, 100, 1);
    queue_case_set(0);
    for (int c = 0; c < 4; c++)
      records[c] = case_record(1, c);
    queue_beats(records, 0, 255, 1);
    queue_case_set(1);
    while (beats.size() > 0)
      @(posedge clk_core);
    check_register(ADDRESS_DISCARDS, " after stray beats and two cut sets");
    write_register(ADDRESS_DISCARDS, 32'h1);
    check_register(ADDRESS_DISCARDS, " after a write");

    progress("a set cut short while another runs, then the remaining sets");
    queue_case_set(2);
    for (int c = 0; c < 4; c++)
      records[c] = case_record(3, c);
    queue_beats(records, 0, 50, 1);
    for (int j = 3; j < case_sets; j++) begin
      queue_case_set(j);
      if (j % 3 == 0)
        queue_beats(records, 7, 2, 0);
    end
    wait_drained("corner sets", case_sets * 1200 + 4000);
    check_register(ADDRESS_DISCARDS, " after the corner sets");
    settle("corner sets");
    check_case_baselines();

    progress("discard counter saturation");
    write_register(ADDRESS_DISCARDS, 32'h0);
    digitizer_junk = 0;
    for (int k = 0; k < 'hFFFF + 4; k++) begin
      beat_t beat;
      beat.tag = NO_VECTOR;
      beat.first = 0;
      beat.sample = {stream.next(), stream.next()};
      beat.nozzle = 0;
      beats.push_back(beat);
    end
    wait_drained("stray beats", 80000);
    check_register(ADDRESS_DISCARDS, " at saturation");
  endtask

  task automatic run_baseline();
    int nozzles [5];
    int rows [4][4];
    int class_before [4];
    int results_before;
    bit [63:0] unchanged;
    bit [63:0] word;
    bit done;

    startup();
    load_bench_templates();
    write_register(ADDRESS_FLOOR, 32'd50);

    // Same nozzle in consecutive records
    progress("one nozzle in consecutive records, within and across sets");
    nozzles = '{200, 201, 202, 203, 204};
    foreach (nozzles[k])
      write_baseline(nozzles[k], healthy_seed(make_record(4 * (5 + k) + 1, 1900, nozzles[k]), 400, 250, 300));
    rows = '{'{0, 1, 1, 2}, '{2, 3, 1, 4}, '{4, 0, 3, 0}, '{0, 0, 0, 0}};
    class_before = class_counts;
    foreach (rows[j]) begin
      record_item records [4];
      for (int c = 0; c < 4; c++) begin
        int k;
        k = rows[j][c];
        records[c] = make_record(4 * (5 + k + stream.range(-1, 1)) + stream.range(1, 2), stream.range(1600, 2047), nozzles[k]);
      end
      queue_set(records);
    end
    wait_drained("consecutive records");
    settle("consecutive records");
    foreach (nozzles[k])
      check_baseline(nozzles[k]);
    if (class_counts[HEALTHY] - class_before[HEALTHY] < 12)
      fail("too few healthy records among the consecutive ones to test the update order");

    // Shift 7 with the winner alternating between frequency bins 5 and 6
    progress("shift 7, winner alternating between frequency bins 5 and 6");
    write_register(ADDRESS_SHIFT, 32'h777);
    word = predict(make_record(21, 2000, 600, 20));
    write_baseline(600, pack_baseline(704, 64, 128, 16, int'(word[15:0]), 24));
    class_before = class_counts;
    for (int j = 0; j < 8; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record((c % 2 == 0) ? 21 : 25, 2000, 600, 20);
      queue_set(records);
    end
    wait_drained("shift 7");
    settle("shift 7");
    check_baseline(600);
    word = board.state().baseline[600];
    progress($sformatf("nozzle 600 after 32 records: %s", describe_baseline(word)));
    if (class_counts[HEALTHY] - class_before[HEALTHY] != 32)
      fail("not every record alternating between bins 5 and 6 was healthy");
    if (word[20:11] == 0)
      fail("the frequency MAD fell to zero at shift 7");
    write_register(ADDRESS_SHIFT, 32'h444);

    // Unhealthy records leave the word alone
    progress("bubble, clog and dry records leave the baseline word unchanged");
    write_baseline(700, healthy_seed(make_record(13, 2000, 700), 64, 32, 32));
    settle("seed of nozzle 700");
    read_baseline(700, unchanged, done);
    class_before = class_counts;
    begin
      record_item records [4];
      records[0] = make_record(29, 2000, 700);
      records[1] = make_record(15, 2000, 700);
      records[2] = make_record(13, 20, 700, 2);
      records[3] = make_record(13, 2000, 201);
      queue_set(records);
    end
    wait_drained("unhealthy records");
    settle("unhealthy records");
    read_baseline(700, word, done);
    if (word != unchanged)
      fail($sformatf("nozzle 700 changed from %016h to %016h after bubble, clog and dry records", unchanged, word));
    void'(board.observe_baseline(700, word));
    if (class_counts[BUBBLE] == class_before[BUBBLE] || class_counts[CLOG] == class_before[CLOG] || class_counts[DRY] == class_before[DRY])
      fail("the records meant as bubble, clog and dry were not all of those classes");
  endtask

  task automatic run_first_after_idle();
    startup();
    load_bench_templates();
    for (int tile = 0; tile < 8; tile++) begin
      record_item records [4];
      bit [63:0] predicted;
      int winner;
      winner = 8 * tile + (3 * tile + 1) % 8;
      records[0] = make_record(winner, 2000, 400 + 4 * tile);
      for (int c = 1; c < 4; c++)
        records[c] = make_record(8 * ((tile + 2 * c) % 8) + stream.range(0, 7), stream.range(1200, 2047), 400 + 4 * tile + c);
      for (int c = 0; c < 4; c++)
        write_baseline(records[c].nozzle, healthy_seed(records[c]));
      predicted = predict(records[0]);
      if (4 * int'(predicted[21:18]) + int'(predicted[17:16]) != winner)
        fail($sformatf("the record for tile %0d is not won by template %0d", tile, winner));
      wait_cycles(300);
      progress($sformatf("first record after idle won by template %0d of tile %0d", winner, tile));
      queue_set(records);
      wait_drained("first record after idle");
    end
    settle("first records after idle");
  endtask

  task automatic run_reset_core();
    int lost [$];
    int waited;
    startup();
    load_bench_templates();
    seed_nozzles(0, 63);
    write_register(ADDRESS_SHIFT, 32'h765);
    write_register(ADDRESS_MULTIPLE, 32'h5A7);
    write_register(ADDRESS_FLOOR, 32'd5);

    progress("traffic before the core reset");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    for (int j = 0; j < 6; j++)
      queue_random_set(0, 32);
    waited = 0;
    while (!(results_taken >= 5 && set_open && set_beats >= 40 && set_beats < 200) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    progress($sformatf("core reset with %0d records in flight, beat %0d of a set open", board.records.size(), set_beats));
    #(0.3);
    fork
      pulse_core_reset();
    join_none
    while (!core_reset_acting)
      @(posedge clk_core);
    wait_cycles(2);
    sink_mode = SINK_HIGH;
    queue_random_set(32, 32);
    wait (!core_in_reset);
    check_register(ADDRESS_SHIFT, " in the first cycle after the core reset", 0);
    lost = lost_nozzles;
    check_register(ADDRESS_MULTIPLE, " after the core reset");
    check_register(ADDRESS_FLOOR, " after the core reset");
    check_register(ADDRESS_DISCARDS, " after the core reset");
    wait_drained("first set after the core reset");

    progress("baselines of the records lost in the reset");
    foreach (lost[k])
      check_baseline(lost[k]);
    for (int j = 0; j < 2; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(stream.range(0, TEMPLATES - 1), 1900, lost[(4 * j + c) % lost.size()]);
      queue_set(records);
    end
    wait_drained("sets after the core reset");
    settle("core reset");
    foreach (lost[k])
      check_baseline(lost[k]);
  endtask

  task automatic run_reset_reg();
    int template_index;
    int offsets [5];
    int address;
    bit [31:0] data;
    access_status_t status;
    register_change aborted;

    startup();
    load_bench_templates();
    template_index = 37;
    for (int n = 100; n < 132; n++)
      write_baseline(n, healthy_seed(make_record(template_index, 2000, n), 200, 150, 100));
    write_register(ADDRESS_FLOOR, 32'h10);

    progress("register resets while records run");
    for (int j = 0; j < 12; j++) begin
      record_item records [4];
      for (int c = 0; c < 4; c++)
        records[c] = make_record(template_index, 2000, 100 + (4 * j + c) % 32);
      queue_set(records);
    end
    wait_results(2);
    offsets = '{0, 1, 2, 5, 8};
    foreach (offsets[k]) begin
      wait_changes_resolved();
      wait_cycles(stream.range(0, 200));
      toggle_template_tap(template_index, k, address, data);
      progress($sformatf("rst_reg_n %0d clk_reg cycles into a template write", offsets[k]));
      fork
        register_write(address, data, status);
        begin
          @(posedge clk_reg);
          repeat (offsets[k])
            @(posedge clk_reg);
          #(stream.range(1, 30));
          pulse_register_reset();
        end
      join
      aborted = last_change;
      if (status != ACCESS_ABORTED)
        fail("the template write was not cut by rst_reg_n");
      // The core has long taken an access that has waited 5 clk_reg cycles, so it must complete it.
      if (offsets[k] >= 5 && aborted != null)
        aborted.optional = 0;
      bound_extra = int'($ceil(260.0 * core_period / REG_PERIOD));
      check_register(ADDRESS_FLOOR, " right after rst_reg_n", 0);
      bound_extra = 0;
      toggle_template_tap(template_index, k + 1, address, data);
      write_register(address, data);
    end
    wait_drained("register resets while records run");
    settle("register resets");
    check_register(ADDRESS_FLOOR);
    check_register(ADDRESS_DISCARDS);
  endtask

  // Sweep a core reset over one register access, started k clk_core cycles after the request
  task automatic cross_access(input int kind, input int offset, output realtime ack_time, output bit [31:0] read_data);
    access_status_t status;
    bit [31:0] unused;
    fork
      begin
        case (kind)
          0: register_write(ADDRESS_FLOOR, 32'h8000 + offset, status);
          1: register_read(ADDRESS_FLOOR, read_data, status);
          2: register_write(ADDRESS_BASELINE + 2 * 5, 32'h5000_0000 + offset, status);
          default: register_read(ADDRESS_BASELINE + 2 * 5, read_data, status);
        endcase
      end
      begin
        @(posedge clk_reg);
        repeat (offset)
          @(posedge clk_core);
        #(0.4);
        pulse_core_reset();
      end
    join
    ack_time = ack_rise_time;
    if (status != ACCESS_DONE)
      fail($sformatf("access %0d with a core reset %0d cycles in did not finish", kind, offset));
    while (core_in_reset)
      @(posedge clk_core);
    repeat (4)
      @(posedge clk_reg);
  endtask

  task automatic run_reset_cross();
    realtime ack_time;
    bit [31:0] data;
    bit [31:0] written;
    int span;
    realtime started;
    string names [4];

    startup();
    names = '{"control write", "control read", "baseline write", "baseline read"};
    write_baseline(5, 64'h1111_2222_3333_4444);

    // Length of one access in clk_core cycles
    started = $realtime;
    write_register(ADDRESS_FLOOR, 32'h77);
    span = int'(($realtime - started) / core_period) + 6;
    progress($sformatf("an access spans about %0d clk_core cycles", span - 6));

    for (int kind = 0; kind < 4; kind++) begin
      progress($sformatf("core reset swept over a %s", names[kind]));
      for (int offset = 0; offset < span; offset++) begin
        written = 32'h100 + offset;
        if (kind == 1)
          write_register(ADDRESS_FLOOR, written);
        if (kind >= 2)
          write_register(ADDRESS_BASELINE + 2 * 5 + 1, 32'h6000_0000 + offset);
        ack_rise_times.delete();
        cross_access(kind, offset, ack_time, data);
        foreach (ack_rise_times[r])
          if (ack_rise_times[r] > core_reset_entry_time + 3 * REG_PERIOD && ack_rise_times[r] <= core_reset_exit_time)
            fail($sformatf("%s: reg_ack rose while the core was in reset (reset %0d cycles in)", names[kind], offset));
        case (kind)
          0: check_register(ADDRESS_FLOOR, $sformatf(" after a write met a core reset %0d cycles in", offset));
          1: begin
            if (ack_time > core_reset_exit_time && data != 0)
              fail($sformatf("control read acknowledged after the core reset gave %08h, not the reset value", data));
            if (ack_time <= core_reset_exit_time && data != 0 && data != written)
              fail($sformatf("control read met by a core reset gave %08h, neither %08h nor 0", data, written));
            check_register(ADDRESS_FLOOR, " after the core reset");
          end
          2: check_baseline(5);
          default: begin
            if (data != board.state().baseline[5][31:0])
              fail($sformatf("baseline read met by a core reset %0d cycles in gave %08h, expected %08h", offset, data,
                             board.state().baseline[5][31:0]));
            latched_word = board.state().baseline[5];
            latched_known = 1;
            check_register(ADDRESS_BASELINE + 2 * 5 + 1, " after the core reset");
          end
        endcase
      end
    end
  endtask

  task automatic run_reset_both();
    int run_cycles;
    bit traffic_stop;
    int quiet_addresses [3] = '{'h0010, 'h1042, 'h4000};

    startup();
    load_bench_templates();
    seed_nozzles(0, 63);
    for (int n = 900; n < 904; n++)
      write_baseline(n, {stream.next(), stream.next()});

    run_cycles = stream.range(1500, 5000);
    progress($sformatf("random traffic for %0d cycles, then both resets", run_cycles));
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    digitizer_mode = stream.chance(50) ? SATURATED : PRODUCT_RATE;
    for (int j = 0; j < 6; j++)
      queue_random_set(0, 64);
    traffic_stop = 0;
    lost_nozzles.delete();
    aborts_expected = 1;
    fork
      while (!traffic_stop) begin
        access_status_t status;
        bit [31:0] data;
        int address;
        case (stream.range(0, 5))
          0: begin
            address = stream.range(0, 2);
            register_write(address, control_shadow[address], status);
          end
          1: begin
            address = ADDRESS_TEMPLATE + stream.range(0, GROUPS * TAPS - 1);
            register_write(address, board.state().template_word(address), status);
          end
          2: begin
            address = stream.range(900, 903);
            register_write(ADDRESS_BASELINE + 2 * address + 1, board.state().baseline[address][63:32], status);
            if (status == ACCESS_DONE)
              register_write(ADDRESS_BASELINE + 2 * address, board.state().baseline[address][31:0], status);
          end
          3: check_register(stream.range(0, 3));
          4: check_register(quiet_addresses[stream.range(0, 2)]);
          default: check_baseline(stream.range(900, 903));
        endcase
      end
      begin
        wait_cycles(run_cycles);
        #(stream.range(1, 7));
        rst_core_n = 0;
        rst_reg_n = 0;
        #(reset_length);
        rst_core_n = 1;
        rst_reg_n = 1;
        traffic_stop = 1;
      end
    join
    wait (!core_in_reset && !reg_in_reset);
    aborts_expected = 0;
    progress($sformatf("both resets over, %0d records were lost", lost_nozzles.size()));
    sink_mode = SINK_HIGH;
    digitizer_mode = SATURATED;
    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
      check_register(a, " after both resets");
    foreach (lost_nozzles[k])
      check_baseline(lost_nozzles[k]);
    settle("both resets");

    progress("normal operation after both resets");
    for (int j = 0; j < 3; j++)
      queue_random_set(0, 64);
    wait_drained("sets after both resets");
    settle("sets after both resets");
    foreach (lost_nozzles[k])
      check_baseline(lost_nozzles[k]);
  endtask
