// Nozzle sensor testbench reference

package nozzle_sensor_tb_pkg;

  localparam int TAPS = 256;
  localparam int TEMPLATES = 64;
  localparam int GROUPS = 16;
  localparam int NOZZLES = 1024;

  localparam int HEALTHY = 0;
  localparam int BUBBLE = 1;
  localparam int CLOG = 2;
  localparam int DRY = 3;

  localparam int ADDRESS_SHIFT = 'h0000;
  localparam int ADDRESS_MULTIPLE = 'h0001;
  localparam int ADDRESS_FLOOR = 'h0002;
  localparam int ADDRESS_DISCARDS = 'h0003;
  localparam int ADDRESS_TEMPLATE = 'h1000;
  localparam int ADDRESS_BASELINE = 'h2000;

  typedef enum int {CHANGE_CONTROL, CHANGE_TEMPLATE, CHANGE_BASELINE} change_kind_t;

  // Result fields in the test vector layout
  function automatic bit [63:0] pack_result(int nozzle, int class_code, int frequency, int decay, int score);
    bit [63:0] result;
    result = 0;
    result[15:0] = score[15:0];
    result[17:16] = decay[1:0];
    result[21:18] = frequency[3:0];
    result[23:22] = class_code[1:0];
    result[33:24] = nozzle[9:0];
    return result;
  endfunction

  function automatic string class_name(int class_code);
    case (class_code)
      HEALTHY: return "healthy";
      BUBBLE: return "bubble";
      CLOG: return "clog";
      default: return "dry";
    endcase
  endfunction

  function automatic string describe_result(bit [63:0] result);
    return $sformatf("nozzle %0d %s frequency %0d decay %0d score %0d", result[33:24], class_name(int'(result[23:22])),
                     result[21:18], result[17:16], result[15:0]);
  endfunction

  function automatic int round_shift(int value, int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int clamp(int value, int maximum);
    if (value < 0)
      return 0;
    if (value > maximum)
      return maximum;
    return value;
  endfunction

  function automatic int stored_field(int value);
    return (value == 0) ? 1 : value;
  endfunction

  // Baseline word fields
  function automatic bit [63:0] pack_baseline(int f_mean, int f_mad, int d_mean, int d_mad, int s_mean, int s_mad);
    bit [63:0] word;
    word = 0;
    word[10:0] = f_mean[10:0];
    word[20:11] = f_mad[9:0];
    word[29:21] = d_mean[8:0];
    word[37:30] = d_mad[7:0];
    word[51:38] = s_mean[13:0];
    word[63:52] = s_mad[11:0];
    return word;
  endfunction

  function automatic string describe_baseline(bit [63:0] word);
    return $sformatf("f %0d/%0d d %0d/%0d s %0d/%0d", word[10:0], word[20:11], word[29:21], word[37:30], word[51:38], word[63:52]);
  endfunction

  // Pseudo-random stream
  // The bench draws its own numbers so that a reseeded $urandom leaves the stimulus alone.
  class random_stream;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One record as taken at the digitizer port
  class record_item;
    int nozzle;
    int set_index;
    int channel;
    bit has_vector;
    bit [63:0] vector_result;
    shortint samples [TAPS];

    function new();
      nozzle = 0;
      set_index = 0;
      channel = 0;
      has_vector = 0;
      vector_result = 0;
      foreach (samples[t])
        samples[t] = 0;
    endfunction
  endclass

  // A register write that changes what records see
  class register_change;
    change_kind_t kind;
    int address;
    bit [63:0] data;
    bit optional;
    bit acknowledged;
    realtime acknowledge_time;

    function new(change_kind_t kind, int address, bit [63:0] data);
      this.kind = kind;
      this.address = address;
      this.data = data;
      optional = 0;
      acknowledged = 0;
      acknowledge_time = 0;
    endfunction
  endclass

  // Stored state of the block
  class model_state;
    int shift_f;
    int shift_d;
    int shift_s;
    int multiple_f;
    int multiple_d;
    int multiple_s;
    int score_floor;
    byte taps [TEMPLATES][TAPS];
    bit tap_known [GROUPS][TAPS];
    bit [63:0] baseline [NOZZLES];
    bit baseline_known [NOZZLES];
    int passed;

    function new();
      reset_control();
      foreach (taps[i, t])
        taps[i][t] = 0;
      foreach (tap_known[g, t])
        tap_known[g][t] = 0;
      foreach (baseline[n]) begin
        baseline[n] = 0;
        baseline_known[n] = 0;
      end
      passed = 0;
    endfunction

    function void reset_control();
      shift_f = 4;
      shift_d = 4;
      shift_s = 4;
      multiple_f = 3;
      multiple_d = 3;
      multiple_s = 3;
      score_floor = 0;
    endfunction

    function model_state copy();
      model_state other;
      other = new();
      other.shift_f = shift_f;
      other.shift_d = shift_d;
      other.shift_s = shift_s;
      other.multiple_f = multiple_f;
      other.multiple_d = multiple_d;
      other.multiple_s = multiple_s;
      other.score_floor = score_floor;
      other.taps = taps;
      other.tap_known = tap_known;
      other.baseline = baseline;
      other.baseline_known = baseline_known;
      other.passed = passed;
      return other;
    endfunction

    function bit same(model_state other);
      if (passed != other.passed || shift_f != other.shift_f || shift_d != other.shift_d || shift_s != other.shift_s)
        return 0;
      if (multiple_f != other.multiple_f || multiple_d != other.multiple_d || multiple_s != other.multiple_s)
        return 0;
      if (score_floor != other.score_floor)
        return 0;
      foreach (baseline[n])
        if (baseline_known[n] != other.baseline_known[n] || baseline[n] != other.baseline[n])
          return 0;
      foreach (taps[i, t])
        if (taps[i][t] != other.taps[i][t])
          return 0;
      return 1;
    endfunction

    function bit [31:0] control_value(int address);
      case (address)
        ADDRESS_SHIFT: return {21'd0, shift_s[2:0], 1'b0, shift_d[2:0], 1'b0, shift_f[2:0]};
        ADDRESS_MULTIPLE: return {20'd0, multiple_s[3:0], multiple_d[3:0], multiple_f[3:0]};
        ADDRESS_FLOOR: return {16'd0, score_floor[15:0]};
        default: return 0;
      endcase
    endfunction

    function bit same_word(register_change change);
      case (change.kind)
        CHANGE_CONTROL: begin
          model_state trial;
          trial = copy();
          trial.apply(change);
          return trial.control_value(change.address) == control_value(change.address);
        end
        CHANGE_TEMPLATE: begin
          int group;
          group = (change.address - ADDRESS_TEMPLATE) / TAPS;
          return tap_known[group][(change.address - ADDRESS_TEMPLATE) % TAPS] && template_word(change.address) == change.data[31:0];
        end
        default: return baseline_known[change.address] && baseline[change.address] == change.data;
      endcase
    endfunction

    function bit [31:0] template_word(int address);
      int group;
      int tap;
      bit [31:0] word;
      group = (address - ADDRESS_TEMPLATE) / TAPS;
      tap = (address - ADDRESS_TEMPLATE) % TAPS;
      for (int j = 0; j < 4; j++)
        word[8*j +: 8] = taps[4*group + j][tap];
      return word;
    endfunction

    // Take in a register write
    function void apply(register_change change);
      case (change.kind)
        CHANGE_CONTROL: begin
          case (change.address)
            ADDRESS_SHIFT: begin
              shift_f = stored_field(int'(change.data[2:0]));
              shift_d = stored_field(int'(change.data[6:4]));
              shift_s = stored_field(int'(change.data[10:8]));
            end
            ADDRESS_MULTIPLE: begin
              multiple_f = stored_field(int'(change.data[3:0]));
              multiple_d = stored_field(int'(change.data[7:4]));
              multiple_s = stored_field(int'(change.data[11:8]));
            end
            ADDRESS_FLOOR: score_floor = int'(change.data[15:0]);
            default: ;
          endcase
        end
        CHANGE_TEMPLATE: begin
          int group;
          int tap;
          group = (change.address - ADDRESS_TEMPLATE) / TAPS;
          tap = (change.address - ADDRESS_TEMPLATE) % TAPS;
          for (int j = 0; j < 4; j++)
            taps[4*group + j][tap] = change.data[8*j +: 8];
          tap_known[group][tap] = 1;
        end
        CHANGE_BASELINE: begin
          baseline[change.address] = change.data;
          baseline_known[change.address] = 1;
        end
        default: ;
      endcase
    endfunction

    // Every tap that meets a nonzero sample has been written
    function bit templates_cover(record_item record);
      for (int t = 0; t < TAPS; t++)
        if (record.samples[t] != 0)
          for (int g = 0; g < GROUPS; g++)
            if (!tap_known[g][t])
              return 0;
      return 1;
    endfunction

    function void correlate(record_item record, output int score [TEMPLATES]);
      for (int i = 0; i < TEMPLATES; i++) begin
        int sum;
        sum = 0;
        for (int t = 0; t < TAPS; t++)
          sum += int'(record.samples[t]) * int'(taps[i][t]);
        score[i] = sum;
      end
    endfunction

    // Result of a record, with the baseline update that it makes
    function bit [63:0] decide(record_item record, output int score [TEMPLATES]);
      int winner;
      int reported;
      int frequency;
      int decay;
      int class_code;
      int f_value;
      int d_value;
      bit [63:0] word;
      int f_mean;
      int f_mad;
      int d_mean;
      int d_mad;
      int s_mean;
      int s_mad;

      correlate(record, score);
      winner = 0;
      for (int i = 1; i < TEMPLATES; i++)
        if (score[i] > score[winner])
          winner = i;
      reported = (score[winner] >= 0) ? ((score[winner] >>> 12) & 'hFFFF) : 0;
      frequency = winner / 4;
      decay = winner % 4;
      f_value = 128 * frequency;
      d_value = 128 * decay;

      word = baseline[record.nozzle];
      f_mean = int'(word[10:0]);
      f_mad = int'(word[20:11]);
      d_mean = int'(word[29:21]);
      d_mad = int'(word[37:30]);
      s_mean = int'(word[51:38]);
      s_mad = int'(word[63:52]);

      if (reported < score_floor)
        class_code = DRY;
      else if (f_value - f_mean > multiple_f * f_mad)
        class_code = BUBBLE;
      else if (d_value - d_mean > multiple_d * d_mad || s_mean - reported > multiple_s * s_mad)
        class_code = CLOG;
      else
        class_code = HEALTHY;

      if (class_code == HEALTHY) begin
        int f_deviation;
        int d_deviation;
        int s_deviation;
        f_deviation = (f_value > f_mean) ? f_value - f_mean : f_mean - f_value;
        d_deviation = (d_value > d_mean) ? d_value - d_mean : d_mean - d_value;
        s_deviation = (reported > s_mean) ? reported - s_mean : s_mean - reported;
        baseline[record.nozzle] = pack_baseline(
          clamp(f_mean + round_shift(f_value - f_mean, shift_f), 2047),
          clamp(f_mad + round_shift(f_deviation - f_mad, shift_f), 1023),
          clamp(d_mean + round_shift(d_value - d_mean, shift_d), 511),
          clamp(d_mad + round_shift(d_deviation - d_mad, shift_d), 255),
          clamp(s_mean + round_shift(reported - s_mean, shift_s), 16383),
          clamp(s_mad + round_shift(s_deviation - s_mad, shift_s), 4095));
      end
      return pack_result(record.nozzle, class_code, frequency, decay, reported);
    endfunction
  endclass

  // Predicted results and memories
  // A register write that meets running records may land ahead of any of them, so every order
  // that the specification allows is kept as a hypothesis until the results single one out.
  class scoreboard;
    model_state hypotheses [$];
    model_state branches [$];
    register_change changes [$];
    record_item records [$];
    record_item last_record;
    bit [63:0] last_expected;
    int last_score [TEMPLATES];
    int last_extra;
    int last_template_changes;
    bit last_unique;
    int results;
    int errors;

    function new();
      model_state first;
      first = new();
      hypotheses.push_back(first);
      last_record = null;
      last_expected = 0;
      last_extra = 0;
      last_template_changes = 0;
      last_unique = 1;
      results = 0;
      errors = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0t scoreboard: %s", $realtime, message);
    endfunction

    function model_state state();
      return hypotheses[0];
    endfunction

    function bit settled();
      return hypotheses.size() == 1 && changes.size() == 0;
    endfunction

    // Take in a register write when it is issued
    function void write(register_change change, bit idle);
      bit no_change;
      no_change = 1;
      foreach (hypotheses[h])
        if (!hypotheses[h].same_word(change))
          no_change = 0;
      if ((idle || no_change) && changes.size() == 0) begin
        foreach (hypotheses[h])
          hypotheses[h].apply(change);
        return;
      end
      changes.push_back(change);
    endfunction

    // Every state reached by taking in the pending writes up to target
    function void branch(model_state base, int target);
      model_state current [$];
      current.push_back(base.copy());
      for (int c = base.passed; c < target; c++) begin
        model_state next [$];
        foreach (current[k]) begin
          model_state taken;
          taken = current[k].copy();
          taken.apply(changes[c]);
          taken.passed = c + 1;
          next.push_back(taken);
          if (changes[c].optional) begin
            current[k].passed = c + 1;
            next.push_back(current[k]);
          end
        end
        current = next;
      end
      branches = current;
    endfunction

    function void keep(model_state candidates [$]);
      hypotheses.delete();
      foreach (candidates[k]) begin
        bit duplicate;
        duplicate = 0;
        foreach (hypotheses[h])
          if (!duplicate && hypotheses[h].same(candidates[k]))
            duplicate = 1;
        if (!duplicate)
          hypotheses.push_back(candidates[k]);
      end
      if (hypotheses.size() > 24) begin
        fail($sformatf("%0d orders of register writes and records remain possible", hypotheses.size()));
        while (hypotheses.size() > 1)
          void'(hypotheses.pop_back());
      end
      while (changes.size() > 0) begin
        bit all_passed;
        all_passed = 1;
        foreach (hypotheses[h])
          if (hypotheses[h].passed == 0)
            all_passed = 0;
        if (!all_passed)
          break;
        void'(changes.pop_front());
        foreach (hypotheses[h])
          hypotheses[h].passed--;
      end
    endfunction

    // Compare a result taken at the port
    function bit check_result(bit [63:0] observed);
      record_item record;
      model_state matched [$];
      model_state primary;
      int extras [$];
      int template_counts [$];
      bit reported;
      bit found;

      if (records.size() == 0) begin
        fail($sformatf("result with no record in flight (%s)", describe_result(observed)));
        last_record = null;
        return 0;
      end
      record = records.pop_front();
      last_record = record;
      results++;
      reported = 0;
      primary = null;

      foreach (hypotheses[h]) begin
        for (int target = hypotheses[h].passed; target <= changes.size(); target++) begin
          branch(hypotheses[h], target);
          foreach (branches[b]) begin
            int score [TEMPLATES];
            bit [63:0] expected;
            int count;
            if (!reported && (!branches[b].baseline_known[record.nozzle] || !branches[b].templates_cover(record))) begin
              fail($sformatf("record %0d of nozzle %0d is judged against a template or baseline never written", results - 1, record.nozzle));
              reported = 1;
            end
            expected = branches[b].decide(record, score);
            if (primary == null) begin
              primary = branches[b];
              last_expected = expected;
              last_score = score;
            end
            if (expected == observed) begin
              count = 0;
              for (int c = hypotheses[h].passed; c < target; c++)
                if (changes[c].kind == CHANGE_TEMPLATE)
                  count++;
              matched.push_back(branches[b]);
              extras.push_back(target - hypotheses[h].passed);
              template_counts.push_back(count);
            end
          end
        end
      end

      found = matched.size() > 0;
      if (!found) begin
        int winner;
        int second;
        winner = 0;
        second = (winner == 0) ? 1 : 0;
        for (int i = 0; i < TEMPLATES; i++)
          if (last_score[i] > last_score[winner])
            winner = i;
        for (int i = 0; i < TEMPLATES; i++)
          if (i != winner && last_score[i] > last_score[second])
            second = i;
        fail($sformatf("result %0d (set %0d channel %0d) is %s, expected %s (score of template %0d is %0d, next template %0d %0d, %s)",
                       results - 1, record.set_index, record.channel, describe_result(observed), describe_result(last_expected),
                       winner, last_score[winner], second, last_score[second], describe_baseline(hypotheses[0].baseline[record.nozzle])));
        matched.push_back(primary);
        extras.push_back(0);
        template_counts.push_back(0);
      end
      last_extra = extras[0];
      last_template_changes = template_counts[0];
      keep(matched);
      last_unique = hypotheses.size() == 1;
      return found;
    endfunction

    // Take in every pending write once no record is in flight
    function void settle();
      model_state all [$];
      foreach (hypotheses[h]) begin
        branch(hypotheses[h], changes.size());
        foreach (branches[b])
          all.push_back(branches[b]);
      end
      keep(all);
    endfunction

    // Core reset: records in flight are lost, though their baseline write-backs may have landed
    function void core_reset(int acknowledged_writes);
      model_state all [$];
      record_item lost [$];
      lost = records;
      records.delete();
      foreach (hypotheses[h]) begin
        int target;
        target = (acknowledged_writes > hypotheses[h].passed) ? acknowledged_writes : hypotheses[h].passed;
        branch(hypotheses[h], target);
        foreach (branches[b]) begin
          model_state variant;
          variant = branches[b].copy();
          all.push_back(variant.copy());
          foreach (lost[r]) begin
            int score [TEMPLATES];
            void'(variant.decide(lost[r], score));
            all.push_back(variant.copy());
          end
        end
      end
      foreach (all[k])
        all[k].reset_control();
      keep(all);
    endfunction

    // A baseline word read when no record is in flight
    function bit observe_baseline(int nozzle, bit [63:0] word);
      model_state matched [$];
      foreach (hypotheses[h])
        if (hypotheses[h].baseline_known[nozzle] && hypotheses[h].baseline[nozzle] == word)
          matched.push_back(hypotheses[h]);
      if (matched.size() == 0) begin
        fail($sformatf("baseline of nozzle %0d reads %016h (%s), expected %016h (%s)", nozzle, word, describe_baseline(word),
                       hypotheses[0].baseline[nozzle], describe_baseline(hypotheses[0].baseline[nozzle])));
        foreach (hypotheses[h]) begin
          hypotheses[h].baseline[nozzle] = word;
          hypotheses[h].baseline_known[nozzle] = 1;
        end
        return 0;
      end
      keep(matched);
      return 1;
    endfunction

    function bit baseline_certain(int nozzle);
      foreach (hypotheses[h])
        if (!hypotheses[h].baseline_known[nozzle] || hypotheses[h].baseline[nozzle] != hypotheses[0].baseline[nozzle])
          return 0;
      return 1;
    endfunction

    function void forget_baseline(int nozzle);
      foreach (hypotheses[h])
        hypotheses[h].baseline_known[nozzle] = 0;
    endfunction
  endclass

endpackage
