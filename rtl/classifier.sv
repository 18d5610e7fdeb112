// Nozzle classifier

module classifier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fetch,
  input  logic [9:0]         fetch_nozzle,
  input  logic               peak_valid,
  input  logic [5:0]         peak_index,
  input  logic signed [27:0] peak_score,
  input  logic [2:0]         shift_f,
  input  logic [2:0]         shift_d,
  input  logic [2:0]         shift_s,
  input  logic [3:0]         mult_f,
  input  logic [3:0]         mult_d,
  input  logic [3:0]         mult_s,
  input  logic [15:0]        score_floor,
  input  logic               base_req,
  input  logic               base_write,
  input  logic [9:0]         base_nozzle,
  input  logic [63:0]        base_wdata,
  output logic               base_done,
  output logic [63:0]        base_rdata,
  output logic               push,
  output logic [9:0]         push_nozzle,
  output logic [1:0]         push_class,
  output logic [3:0]         push_frequency,
  output logic [1:0]         push_decay,
  output logic [15:0]        push_score
);

  // Round to the nearest step, halves up
  function automatic logic signed [16:0] rounded_step(
    input logic signed [16:0] value,
    input logic [2:0]         shift
  );
    logic signed [16:0] biased;
    biased = value + (17'sd1 <<< (shift - 3'd1));
    return biased >>> shift;
  endfunction

  // Declare the access control
  logic        word_held;
  logic        access_start;
  logic        access_busy;
  logic [2:0]  access_pending;
  logic        peak_stage;
  logic        decide_stage;
  logic        finish_stage;
  logic        update_stage;

  // Declare the memory path
  logic        enable_even;
  logic        enable_odd;
  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic        read_even_next;
  logic        read_odd_next;
  logic        write_even_next;
  logic        write_odd_next;
  logic [8:0]  memory_addr;
  logic [63:0] memory_din;
  logic [63:0] dout_even;
  logic [63:0] dout_odd;
  logic        capture_even;
  logic        capture_odd;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic        word_load;
  logic        word_from_odd;
  logic [63:0] word;
  logic [9:0]  nozzle;
  logic [63:0] updated_word;

  // Split the held word
  logic [10:0] frequency_mean;
  logic [9:0]  frequency_deviation;
  logic [8:0]  decay_mean;
  logic [7:0]  decay_deviation;
  logic [13:0] score_mean;
  logic [11:0] score_deviation;

  assign frequency_mean = word[10:0];
  assign frequency_deviation = word[20:11];
  assign decay_mean = word[29:21];
  assign decay_deviation = word[37:30];
  assign score_mean = word[51:38];
  assign score_deviation = word[63:52];

  // Arbitrate the register access
  // The fetch read wins a tie, and a waiting access goes after the write-back.
  assign access_busy = (access_pending != 3'd0) | base_done;
  assign access_start = base_req & ~access_busy & ~word_held & ~fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 3'd0;
      base_done <= 1'b0;
      word_held <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= base_write ? 3'b001 : 3'b100;
      end else begin
        access_pending <= access_pending >> 1;
      end
      base_done <= access_pending[0];
      word_held <= fetch | (word_held & ~finish_stage);
    end
  end

  // Drive the memory controls
  assign read_even_next = (fetch & ~fetch_nozzle[0]) | (access_start & ~base_write & ~base_nozzle[0]);
  assign read_odd_next = (fetch & fetch_nozzle[0]) | (access_start & ~base_write & base_nozzle[0]);
  assign write_even_next = (update_stage & ~nozzle[0]) | (access_start & base_write & ~base_nozzle[0]);
  assign write_odd_next = (update_stage & nozzle[0]) | (access_start & base_write & base_nozzle[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
      enable_even <= 1'b0;
      enable_odd <= 1'b0;
      capture_even <= 1'b0;
      capture_odd <= 1'b0;
      word_load <= 1'b0;
      word_from_odd <= 1'b0;
    end else begin
      read_even <= read_even_next;
      read_odd <= read_odd_next;
      write_even <= write_even_next;
      write_odd <= write_odd_next;
      enable_even <= read_even_next | write_even_next;
      enable_odd <= read_odd_next | write_odd_next;
      capture_even <= read_even;
      capture_odd <= read_odd;
      word_load <= capture_even | capture_odd;
      word_from_odd <= capture_odd;
    end
  end

  // Load the memory address
  logic address_enable;
  logic address_clk;

  assign address_enable = update_stage | fetch | access_start;

  clock_gate address_gate (
    .clk(clk),
    .enable(address_enable),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (update_stage) begin
      memory_addr <= nozzle[9:1];
    end else if (fetch) begin
      memory_addr <= fetch_nozzle[9:1];
    end else begin
      memory_addr <= base_nozzle[9:1];
    end
  end

  // Load the write data
  logic data_enable;
  logic data_clk;

  assign data_enable = update_stage | (access_start & base_write);

  clock_gate data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    memory_din <= update_stage ? updated_word : base_wdata;
  end

  // Connect the baseline banks
  sram_512x64 bank_even (
    .clk(clk),
    .scan_en(scan_en),
    .men(enable_even),
    .wen(write_even),
    .ren(read_even),
    .addr(memory_addr),
    .din(memory_din),
    .bm({64{1'b1}}),
    .dout(dout_even)
  );

  sram_512x64 bank_odd (
    .clk(clk),
    .scan_en(scan_en),
    .men(enable_odd),
    .wen(write_odd),
    .ren(read_odd),
    .addr(memory_addr),
    .din(memory_din),
    .bm({64{1'b1}}),
    .dout(dout_odd)
  );

  // Capture read data at the pins
  logic read_even_clk;
  logic read_odd_clk;

  clock_gate read_even_gate (
    .clk(clk),
    .enable(capture_even),
    .test_enable(scan_en),
    .gated_clk(read_even_clk)
  );

  clock_gate read_odd_gate (
    .clk(clk),
    .enable(capture_odd),
    .test_enable(scan_en),
    .gated_clk(read_odd_clk)
  );

  always_ff @(posedge read_even_clk) begin
    read_data_even <= dout_even;
  end

  always_ff @(posedge read_odd_clk) begin
    read_data_odd <= dout_odd;
  end

  // Select the word read
  logic word_clk;

  clock_gate word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_from_odd ? read_data_odd : read_data_even;
  end

  assign base_rdata = word;

  // Hold the record nozzle
  logic nozzle_clk;

  clock_gate nozzle_gate (
    .clk(clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gated_clk(nozzle_clk)
  );

  always_ff @(posedge nozzle_clk) begin
    nozzle <= fetch_nozzle;
  end

  // Advance the valid bits
  logic decide_healthy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_stage <= 1'b0;
      decide_stage <= 1'b0;
      finish_stage <= 1'b0;
      update_stage <= 1'b0;
      push <= 1'b0;
    end else begin
      peak_stage <= peak_valid;
      decide_stage <= peak_stage;
      finish_stage <= decide_stage;
      update_stage <= decide_stage & decide_healthy;
      push <= finish_stage;
    end
  end

  // Sample the peak and thresholds
  // Every threshold is sampled here, in the cycle of peak_valid.
  logic [14:0]        reported_score;
  logic [3:0]         frequency;
  logic [1:0]         decay;
  logic [14:0]        score;
  logic               below_floor;
  logic signed [11:0] frequency_delta;
  logic signed [9:0]  decay_delta;
  logic signed [15:0] score_delta;
  logic [13:0]        frequency_limit;
  logic [11:0]        decay_limit;
  logic [15:0]        score_limit;
  logic [2:0]         frequency_shift;
  logic [2:0]         decay_shift;
  logic [2:0]         score_shift;
  logic               peak_clk;

  assign reported_score = peak_score[27] ? 15'd0 : peak_score[26:12];

  clock_gate peak_gate (
    .clk(clk),
    .enable(peak_valid),
    .test_enable(scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    frequency <= peak_index[5:2];
    decay <= peak_index[1:0];
    score <= reported_score;
    below_floor <= {1'b0, reported_score} < score_floor;
    frequency_delta <= {1'b0, peak_index[5:2], 7'd0} - {1'b0, frequency_mean};
    decay_delta <= {1'b0, peak_index[1:0], 7'd0} - {1'b0, decay_mean};
    score_delta <= {1'b0, reported_score} - {2'b0, score_mean};
    frequency_limit <= mult_f * frequency_deviation;
    decay_limit <= mult_d * decay_deviation;
    score_limit <= mult_s * score_deviation;
    frequency_shift <= shift_f;
    decay_shift <= shift_d;
    score_shift <= shift_s;
  end

  // Classify the record
  logic signed [14:0] frequency_excess;
  logic signed [14:0] frequency_margin;
  logic signed [12:0] decay_excess;
  logic signed [12:0] decay_margin;
  logic signed [16:0] score_shortfall;
  logic signed [16:0] score_margin;
  logic [10:0]        frequency_magnitude;
  logic [8:0]         decay_magnitude;
  logic [14:0]        score_magnitude;
  logic signed [16:0] frequency_delta_wide;
  logic signed [16:0] decay_delta_wide;
  logic signed [16:0] score_delta_wide;
  logic               bubble;
  logic               clog;
  logic [1:0]         decide_class;
  logic [10:0]        frequency_mean_step;
  logic [8:0]         decay_mean_step;
  logic [14:0]        score_mean_step;
  logic signed [11:0] frequency_error;
  logic signed [9:0]  decay_error;
  logic signed [15:0] score_error;
  logic               decide_clk;

  assign frequency_excess = {{3{frequency_delta[11]}}, frequency_delta};
  assign frequency_margin = {1'b0, frequency_limit};
  assign decay_excess = {{3{decay_delta[9]}}, decay_delta};
  assign decay_margin = {1'b0, decay_limit};
  assign score_shortfall = -score_delta_wide;
  assign score_margin = {1'b0, score_limit};

  assign bubble = frequency_excess > frequency_margin;
  assign clog = (decay_excess > decay_margin) | (score_shortfall > score_margin);

  assign frequency_magnitude = frequency_delta[11] ? 11'(-frequency_delta) : frequency_delta[10:0];
  assign decay_magnitude = decay_delta[9] ? 9'(-decay_delta) : decay_delta[8:0];
  assign score_magnitude = score_delta[15] ? 15'(-score_delta) : score_delta[14:0];

  assign frequency_delta_wide = {{5{frequency_delta[11]}}, frequency_delta};
  assign decay_delta_wide = {{7{decay_delta[9]}}, decay_delta};
  assign score_delta_wide = {score_delta[15], score_delta};

  clock_gate decide_gate (
    .clk(clk),
    .enable(peak_stage),
    .test_enable(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (below_floor) begin
      decide_class <= 2'd3;
    end else if (bubble) begin
      decide_class <= 2'd1;
    end else if (clog) begin
      decide_class <= 2'd2;
    end else begin
      decide_class <= 2'd0;
    end
    decide_healthy <= ~below_floor & ~bubble & ~clog;
    frequency_mean_step <= 11'(rounded_step(frequency_delta_wide, frequency_shift));
    decay_mean_step <= 9'(rounded_step(decay_delta_wide, decay_shift));
    score_mean_step <= 15'(rounded_step(score_delta_wide, score_shift));
    frequency_error <= {1'b0, frequency_magnitude} - {2'b0, frequency_deviation};
    decay_error <= {1'b0, decay_magnitude} - {2'b0, decay_deviation};
    score_error <= {1'b0, score_magnitude} - {4'b0, score_deviation};
  end

  // Update the means
  // A new field always lies between its old value and its sample, so the
  // steps are kept modulo the field width and only the upper clamps remain.
  // The score mean can pass its field only on a score of 16,384.
  logic [14:0]        score_mean_sum;
  logic signed [16:0] frequency_error_wide;
  logic signed [16:0] decay_error_wide;
  logic signed [16:0] score_error_wide;
  logic [10:0]        new_frequency_mean;
  logic [8:0]         new_decay_mean;
  logic [13:0]        new_score_mean;
  logic [10:0]        frequency_deviation_step;
  logic [8:0]         decay_deviation_step;
  logic [14:0]        score_deviation_step;
  logic               update_enable;
  logic               update_clk;

  assign score_mean_sum = {1'b0, score_mean} + score_mean_step;

  assign frequency_error_wide = {{5{frequency_error[11]}}, frequency_error};
  assign decay_error_wide = {{7{decay_error[9]}}, decay_error};
  assign score_error_wide = {score_error[15], score_error};

  assign update_enable = decide_stage & decide_healthy;

  clock_gate update_gate (
    .clk(clk),
    .enable(update_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    new_frequency_mean <= frequency_mean + frequency_mean_step;
    new_decay_mean <= decay_mean + decay_mean_step;
    new_score_mean <= score_mean_sum[14] ? 14'h3fff : score_mean_sum[13:0];
    frequency_deviation_step <= 11'(rounded_step(frequency_error_wide, frequency_shift));
    decay_deviation_step <= 9'(rounded_step(decay_error_wide, decay_shift));
    score_deviation_step <= 15'(rounded_step(score_error_wide, score_shift));
  end

  // Clamp the new deviations
  logic [10:0] frequency_deviation_sum;
  logic [8:0]  decay_deviation_sum;
  logic [14:0] score_deviation_sum;
  logic [9:0]  new_frequency_deviation;
  logic [7:0]  new_decay_deviation;
  logic [11:0] new_score_deviation;

  assign frequency_deviation_sum = {1'b0, frequency_deviation} + frequency_deviation_step;
  assign decay_deviation_sum = {1'b0, decay_deviation} + decay_deviation_step;
  assign score_deviation_sum = {3'b0, score_deviation} + score_deviation_step;
  assign new_frequency_deviation = frequency_deviation_sum[10] ? 10'h3ff : frequency_deviation_sum[9:0];
  assign new_decay_deviation = decay_deviation_sum[8] ? 8'hff : decay_deviation_sum[7:0];
  assign new_score_deviation = (score_deviation_sum[14:12] != 3'd0) ? 12'hfff : score_deviation_sum[11:0];

  assign updated_word = {
    new_score_deviation,
    new_score_mean,
    new_decay_deviation,
    new_decay_mean,
    new_frequency_deviation,
    new_frequency_mean
  };

  // Drive the result
  assign push_nozzle = nozzle;
  assign push_class = decide_class;
  assign push_frequency = frequency;
  assign push_decay = decay;
  assign push_score = {1'b0, score};

endmodule
