// Record sequencer

module sequencer #(
  parameter int LANES = 64,
  localparam int TILES = LANES / 8,
  localparam int TILE_BITS = $clog2(TILES),
  localparam int PASSES = 64 / LANES,
  localparam int ADDR_BITS = (LANES == 64) ? 8 : 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Record banks
  input  logic [1:0] bank_full,
  input  logic [79:0] bank_nozzles,
  input  logic [95:0] bank_heads,
  input  logic last_beat_due,
  input  logic last_beat_taken,
  output logic bank_release,
  output logic release_bank,
  output logic read_en,
  output logic read_bank,
  output logic [7:0] read_addr,
  input  logic [47:0] read_data,

  // Tile requests, one register copy for each tile
  output logic [TILES-1:0] tile_coef_read,
  output logic [TILES-1:0][ADDR_BITS-1:0] tile_coef_addr,
  output logic [TILES-1:0] tile_coef_write,
  output logic [TILES-1:0][63:0] tile_coef_wmask,
  output logic [63:0] coef_wdata,
  output logic [TILES-1:0] tile_tap_valid,
  output logic [TILES-1:0] tile_tap_first,
  output logic [TILES-1:0] tile_tap_last,
  output logic [TILES-1:0] tile_tap_final,
  output logic [TILES-1:0] tile_tap_pass,
  output logic [TILES-1:0][11:0] tile_tap_sample,

  // Template writes
  input  logic tmpl_req,
  input  logic [3:0] tmpl_group,
  input  logic [7:0] tmpl_tap,
  input  logic [31:0] tmpl_data,
  output logic tmpl_done,

  // Result queue
  input  logic queue_room,
  output logic queue_reserve,

  // Classifier
  output logic fetch,
  output logic [9:0] fetch_nozzle
);

  localparam logic LAST_PASS = 1'(PASSES - 1);

  // Record read stage
  logic read_run;
  logic read_hold;
  logic read_mark;
  logic [7:0] read_tap;
  logic read_pass;
  logic [1:0] read_channel;
  logic current_bank;
  logic next_bank;

  logic tap_end;
  logic pass_end;
  logic record_end;
  logic set_end;
  logic boundary;
  logic claim;
  logic next_record;

  // Delay line from the read request to the tile copies
  logic [2:0] delay_valid;
  logic [2:0] delay_mark;
  logic [7:0] delay_tap [3];
  logic delay_pass [3];
  logic [1:0] delay_channel [3];
  logic [2:0] source_valid;
  logic [7:0] source_tap [3];
  logic source_pass [3];
  logic [1:0] source_channel [3];

  // Issue stage state
  logic head_active;
  logic [1:0] head_tap;
  logic write_claimed;
  logic write_waiting;
  logic write_issued;

  logic write_open;
  logic line_empty;
  logic stopped;
  logic issue_head;
  logic issue_line;
  logic issue_write;
  logic issue_tap;
  logic arm;
  logic start;

  logic [7:0] tap;
  logic pass;
  logic [1:0] channel;
  logic head_bank;
  logic [47:0] head_word;
  logic signed [11:0] sample;
  logic [ADDR_BITS-1:0] tap_address;
  logic [ADDR_BITS-1:0] write_address;
  logic [TILE_BITS-1:0] write_tile;

  logic write_clock;
  logic fetch_clock;
  logic set_done;
  logic release_ahead;
  logic fetch_next;
  logic [31:0] write_data;

  // Decide the read stage at a record boundary
  assign tap_end = read_run & (read_tap == 8'd255);
  assign pass_end = tap_end & (read_pass != LAST_PASS);
  assign record_end = tap_end & (read_pass == LAST_PASS) & (read_channel != 2'd3);
  assign set_end = tap_end & (read_pass == LAST_PASS) & (read_channel == 2'd3);
  assign boundary = record_end | read_hold;

  // Give a waiting template write one marked slot at a record boundary
  assign write_open = tmpl_req & ~write_claimed & ~write_waiting;
  assign claim = boundary & write_open;
  assign next_record = boundary & ~write_open & queue_room;

  // Choose what the tile copies take at this edge
  assign line_empty = ~|delay_valid & ~|delay_mark;
  assign stopped = ~read_run & ~read_hold & line_empty & ~head_active;
  assign issue_head = head_active;
  assign issue_line = ~head_active & delay_valid[2];
  assign issue_write = ~head_active & ~delay_valid[2] & tmpl_req & ~write_waiting & (delay_mark[2] | (stopped & ~write_claimed));

  // Offer tap 0 of the next set on every free cycle in which its last beat
  // can arrive. The tiles restart on each repeat, and the one offered at the
  // edge that takes the last beat becomes the record's first tap.
  assign arm = stopped & ~write_open & queue_room & (bank_full[next_bank] | last_beat_due);
  assign start = arm & (bank_full[next_bank] | last_beat_taken);
  assign issue_tap = issue_head | issue_line | arm;

  // Select tap, pass and sample
  always_comb begin
    tap = 8'd0;
    pass = 1'b0;
    channel = 2'd0;
    if (issue_head) begin
      tap = {6'd0, head_tap};
    end else if (issue_line) begin
      tap = delay_tap[2];
      pass = delay_pass[2];
      channel = delay_channel[2];
    end
  end

  assign head_bank = head_active ? current_bank : next_bank;
  assign head_word = bank_heads[48 * head_bank +: 48];
  assign sample = issue_line ? read_data[12 * channel +: 12] : head_word[12 * tap[1:0] +: 12];

  if (PASSES == 1) begin : addressing
    assign tap_address = tap;
    assign write_address = tmpl_tap;
  end else begin : addressing
    assign tap_address = {pass, tap};
    assign write_address = {tmpl_group[3], tmpl_tap};
  end

  assign write_tile = tmpl_group[TILE_BITS:1];

  // Step the read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_hold <= 1'b0;
      read_mark <= 1'b0;
      read_tap <= 8'd0;
      read_pass <= 1'b0;
      read_channel <= 2'd0;
      current_bank <= 1'b0;
      next_bank <= 1'b0;
      queue_reserve <= 1'b0;
    end else begin
      read_mark <= claim;
      queue_reserve <= start | next_record;
      if (start) begin
        read_run <= 1'b1;
        read_hold <= 1'b0;
        read_tap <= 8'd4;
        read_pass <= 1'b0;
        read_channel <= 2'd0;
        current_bank <= next_bank;
        next_bank <= ~next_bank;
      end else if (read_run & ~tap_end) begin
        read_tap <= read_tap + 8'd1;
      end else if (pass_end) begin
        read_tap <= 8'd0;
        read_pass <= 1'b1;
      end else if (set_end) begin
        read_run <= 1'b0;
      end else if (next_record) begin
        read_run <= 1'b1;
        read_hold <= 1'b0;
        read_tap <= 8'd0;
        read_pass <= 1'b0;
        read_channel <= read_channel + 2'd1;
      end else if (boundary) begin
        read_run <= 1'b0;
        read_hold <= 1'b1;
      end
    end
  end

  assign read_en = read_run;
  assign read_bank = current_bank;
  assign read_addr = read_tap;

  // Delay the request to meet its record word. The copies take the word three
  // edges after the ingest samples the read request, and the coefficient
  // macros sample the address two edges after the copies (tile boundary, then
  // macro pins), so a word is requested five edges ahead of its coefficient read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 3'b000;
      delay_mark <= 3'b000;
    end else begin
      delay_valid <= {delay_valid[1:0], read_run};
      delay_mark <= {delay_mark[1:0], read_mark};
    end
  end

  always_comb begin
    source_valid[0] = read_run;
    source_tap[0] = read_tap;
    source_pass[0] = read_pass;
    source_channel[0] = read_channel;
    for (int stage = 1; stage < 3; stage++) begin
      source_valid[stage] = delay_valid[stage - 1];
      source_tap[stage] = delay_tap[stage - 1];
      source_pass[stage] = delay_pass[stage - 1];
      source_channel[stage] = delay_channel[stage - 1];
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : delay
    logic stage_clock;
    logic [7:0] stage_tap;
    logic stage_pass;
    logic [1:0] stage_channel;

    clock_gate stage_gate (
      .clk(clk),
      .enable(source_valid[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_tap <= source_tap[stage];
      stage_pass <= source_pass[stage];
      stage_channel <= source_channel[stage];
    end

    assign delay_tap[stage] = stage_tap;
    assign delay_pass[stage] = stage_pass;
    assign delay_channel[stage] = stage_channel;
  end

  // Step the issue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_active <= 1'b0;
      head_tap <= 2'd0;
      write_claimed <= 1'b0;
      write_waiting <= 1'b0;
      write_issued <= 1'b0;
      tmpl_done <= 1'b0;
    end else begin
      if (start) begin
        head_active <= 1'b1;
        head_tap <= 2'd1;
      end else if (issue_head) begin
        head_tap <= head_tap + 2'd1;
        head_active <= head_tap != 2'd3;
      end

      if (claim) begin
        write_claimed <= 1'b1;
      end else if (issue_write) begin
        write_claimed <= 1'b0;
      end

      if (issue_write) begin
        write_waiting <= 1'b1;
      end else if (!tmpl_req) begin
        write_waiting <= 1'b0;
      end

      write_issued <= issue_write;
      tmpl_done <= write_issued;
    end
  end

  // Hold the template data for the tiles
  clock_gate write_gate (
    .clk(clk),
    .enable(issue_write),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= tmpl_data;
  end

  assign coef_wdata = {write_data, write_data};

  // Copy the request once for each tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_coef_read <= '0;
      tile_coef_write <= '0;
      tile_tap_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_coef_read[tile] <= issue_tap;
        tile_coef_write[tile] <= issue_write & (write_tile == TILE_BITS'(tile));
        tile_tap_valid[tile] <= issue_tap;
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : copies
    logic copy_clock;
    logic [ADDR_BITS-1:0] address;
    logic first;
    logic last;
    logic final_pass;
    logic pass_number;
    logic signed [11:0] copy_sample;
    logic upper;

    clock_gate copy_gate (
      .clk(clk),
      .enable(issue_tap | issue_write),
      .test_enable(scan_en),
      .gated_clk(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      address <= issue_write ? write_address : tap_address;
      first <= tap == 8'd0;
      last <= tap == 8'd255;
      final_pass <= pass == LAST_PASS;
      pass_number <= pass;
      copy_sample <= sample;
      upper <= tmpl_group[0];
    end

    assign tile_coef_addr[tile] = address;
    assign tile_tap_first[tile] = first;
    assign tile_tap_last[tile] = last;
    assign tile_tap_final[tile] = final_pass;
    assign tile_tap_pass[tile] = pass_number;
    assign tile_tap_sample[tile] = copy_sample;
    assign tile_coef_wmask[tile] = {{32{upper}}, {32{~upper}}};
  end

  // Free the bank at the coefficient read of the set's last tap, two edges
  // after the copies take it
  assign set_done = issue_line & (delay_tap[2] == 8'd255) & (delay_pass[2] == LAST_PASS) & (delay_channel[2] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ahead <= 1'b0;
      bank_release <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      release_ahead <= set_done;
      bank_release <= release_ahead;
      if (set_done) begin
        release_bank <= current_bank;
      end
    end
  end

  // Ask the classifier for the baseline at tap 128 of the final pass
  assign fetch_next = issue_line & (delay_tap[2] == 8'd128) & (delay_pass[2] == LAST_PASS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
    end else begin
      fetch <= fetch_next;
    end
  end

  clock_gate fetch_gate (
    .clk(clk),
    .enable(fetch_next),
    .test_enable(scan_en),
    .gated_clk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_nozzle <= bank_nozzles[40 * current_bank + 10 * delay_channel[2] +: 10];
  end

  // Check that no cycle both reads and writes the coefficients
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_tap && issue_write));
    end
  end

endmodule
