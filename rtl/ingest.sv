// Digitizer ingest and record banks

module ingest (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Digitizer port
  input  logic dig_valid,
  output logic dig_ready,
  input  logic dig_first,
  input  logic [47:0] dig_sample,
  input  logic [39:0] dig_nozzle,

  // Bank hand-over
  output logic [1:0] bank_full,
  output logic [79:0] bank_nozzles,
  output logic [95:0] bank_heads,
  output logic last_beat_due,
  output logic last_beat_taken,
  input  logic bank_release,
  input  logic release_bank,

  // Record reads, data two edges after the request edge
  input  logic read_en,
  input  logic read_bank,
  input  logic [7:0] read_addr,
  output logic [47:0] read_data,

  output logic discard
);

  logic take;
  logic opening;
  logic continuing;
  logic stray;
  logic restart;
  logic completing;
  logic writing;
  logic [7:0] write_address;

  logic set_open;
  logic fill_bank;
  logic [7:0] beat_count;

  logic set_open_next;
  logic fill_bank_next;
  logic [7:0] beat_count_next;
  logic [1:0] bank_full_next;
  logic [1:0] released;

  logic sample_clock;
  logic [47:0] sample;

  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [1:0] memory_read;
  logic [1:0] read_capture;
  logic data_select;
  logic [47:0] read_word [2];
  logic [47:0] head [2];
  logic [39:0] nozzles [2];

  // Classify the beat at this edge. dig_first is used with dig_valid in its
  // own cycle, because ready and the write address already depend on whether
  // the beat opens a set.
  assign take = dig_valid & dig_ready;
  assign opening = take & dig_first;
  assign continuing = take & ~dig_first & set_open;
  assign stray = take & ~dig_first & ~set_open;
  assign restart = opening & set_open;
  assign completing = continuing & (beat_count == 8'd255);
  assign writing = opening | continuing;
  assign write_address = dig_first ? 8'd0 : beat_count;

  assign last_beat_due = set_open & (beat_count == 8'd255);
  assign last_beat_taken = completing;

  // Advance the open set
  assign set_open_next = opening | (set_open & ~completing);
  assign fill_bank_next = completing ? ~fill_bank : fill_bank;

  always_comb begin
    beat_count_next = beat_count;
    if (opening) begin
      beat_count_next = 8'd1;
    end else if (continuing) begin
      beat_count_next = beat_count + 8'd1;
    end
  end

  // Mark banks full and free
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      released[bank] = bank_release & (release_bank == 1'(bank));
      bank_full_next[bank] = (bank_full[bank] & ~released[bank]) | (completing & (fill_bank == 1'(bank)));
    end
  end

  // Compute ready for the next edge, counting this edge's beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_open <= 1'b0;
      fill_bank <= 1'b0;
      beat_count <= 8'd0;
      bank_full <= 2'b00;
      dig_ready <= 1'b0;
      discard <= 1'b0;
    end else begin
      set_open <= set_open_next;
      fill_bank <= fill_bank_next;
      beat_count <= beat_count_next;
      bank_full <= bank_full_next;
      dig_ready <= set_open_next | ~bank_full_next[fill_bank_next];
      discard <= stray | restart;
    end
  end

  // Register the sample, shared write data of both banks
  clock_gate sample_gate (
    .clk(clk),
    .enable(writing),
    .test_enable(scan_en),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= dig_sample;
  end

  // Drive each bank's pins from registers
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = writing & (fill_bank == 1'(bank));
      bank_read[bank] = read_en & (read_bank == 1'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 2'b00;
      memory_write <= 2'b00;
      memory_read <= 2'b00;
      read_capture <= 2'b00;
      data_select <= 1'b0;
    end else begin
      memory_enable <= bank_write | bank_read;
      memory_write <= bank_write;
      memory_read <= bank_read;
      read_capture <= memory_read;
      data_select <= read_capture[1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic address_clock;
    logic read_clock;
    logic head_clock;
    logic nozzle_clock;
    logic [7:0] address;
    logic [47:0] macro_data;
    logic [47:0] word;
    logic [47:0] first_samples;
    logic [39:0] numbers;

    clock_gate address_gate (
      .clk(clk),
      .enable(bank_write[bank] | bank_read[bank]),
      .test_enable(scan_en),
      .gated_clk(address_clock)
    );

    always_ff @(posedge address_clock) begin
      address <= bank_write[bank] ? write_address : read_addr;
    end

    sram_256x48 memory (
      .clk(clk),
      .scan_en(scan_en),
      .men(memory_enable[bank]),
      .wen(memory_write[bank]),
      .ren(memory_read[bank]),
      .addr(address),
      .din(sample),
      .bm('1),
      .dout(macro_data)
    );

    // Capture read data at the macro pins
    clock_gate read_gate (
      .clk(clk),
      .enable(read_capture[bank]),
      .test_enable(scan_en),
      .gated_clk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      word <= macro_data;
    end

    assign read_word[bank] = word;

    // Keep channel 0 of beats 0 to 3 for a start straight after the last beat,
    // when those words cannot yet be read back from the bank
    clock_gate head_gate (
      .clk(clk),
      .enable(bank_write[bank] & (dig_first | (beat_count < 8'd4))),
      .test_enable(scan_en),
      .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      first_samples <= {dig_sample[11:0], first_samples[47:12]};
    end

    assign head[bank] = first_samples;

    // Latch the nozzle numbers of the set
    clock_gate nozzle_gate (
      .clk(clk),
      .enable(opening & (fill_bank == 1'(bank))),
      .test_enable(scan_en),
      .gated_clk(nozzle_clock)
    );

    always_ff @(posedge nozzle_clock) begin
      numbers <= dig_nozzle;
    end

    assign nozzles[bank] = numbers;
  end

  assign read_data = data_select ? read_word[1] : read_word[0];
  assign bank_nozzles = {nozzles[1], nozzles[0]};
  assign bank_heads = {head[1], head[0]};

  // Check that reads hit only banks handed over
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!read_en || bank_full[read_bank]);
      assert (!(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1]));
    end
  end

endmodule
