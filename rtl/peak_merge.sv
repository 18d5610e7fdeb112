// Peak merge along the spine

module peak_merge #(
  parameter int LANES = 64,
  localparam int TILES = LANES / 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tile winners, all tiles in the same cycle. Only tile 0 gives the valid
  // pulse, pass and final flag.
  input  logic [TILES-1:0] tile_valid,
  input  logic [TILES*3-1:0] tile_lane,
  input  logic [TILES*28-1:0] tile_score,
  input  logic [TILES-1:0] tile_pass,
  input  logic [TILES-1:0] tile_final,

  // Record winner, MERGE_LATENCY = 3 cycles after tile_valid
  output logic peak_valid,
  output logic [5:0] peak_index,
  output logic signed [27:0] peak_score
);

  localparam int PASSES = 64 / LANES;
  localparam int COLUMN_BITS = (TILES == 8) ? 5 : 4;
  localparam int ACROSS_BITS = COLUMN_BITS + 1;

  logic signed [27:0] tile_sum [TILES];
  logic [2:0] tile_winner [TILES];

  logic pair_clock;
  logic pair_valid;
  logic column_valid;
  logic record_final;
  logic pair_upper [TILES/2];
  logic signed [27:0] pair_score [TILES/2];
  logic [3:0] pair_index [TILES/2];
  logic signed [27:0] column_score [2];
  logic [COLUMN_BITS-1:0] column_index [2];
  logic across_upper;
  logic across_clock;
  logic signed [27:0] across_score;
  logic [ACROSS_BITS-1:0] across_index;

  // Unpack the tile winners
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_sum[tile] = tile_score[28 * tile +: 28];
      tile_winner[tile] = tile_lane[3 * tile +: 3];
    end
  end

  // Stage valid, free running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tile_valid[0];
    end
  end

  // Compare tile pairs in each row, lower tile first on ties
  always_comb begin
    for (int pair = 0; pair < TILES / 2; pair++) begin
      pair_upper[pair] = tile_sum[2 * pair + 1] > tile_sum[2 * pair];
    end
  end

  clock_gate pair_gate (
    .clk(clk),
    .enable(tile_valid[0]),
    .test_enable(scan_en),
    .gated_clk(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    for (int pair = 0; pair < TILES / 2; pair++) begin
      pair_score[pair] <= pair_upper[pair] ? tile_sum[2 * pair + 1] : tile_sum[2 * pair];
      pair_index[pair] <= pair_upper[pair] ? {1'b1, tile_winner[2 * pair + 1]} : {1'b0, tile_winner[2 * pair]};
    end
  end

  // Keep the final flag of the record
  always_ff @(posedge pair_clock) begin
    record_final <= tile_final[0];
  end

  // Merge down each column
  if (TILES == 8) begin : columns
    logic column_upper [2];
    logic column_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
      end else begin
        column_valid <= pair_valid;
      end
    end

    always_comb begin
      for (int column = 0; column < 2; column++) begin
        column_upper[column] = pair_score[2 * column + 1] > pair_score[2 * column];
      end
    end

    clock_gate column_gate (
      .clk(clk),
      .enable(pair_valid),
      .test_enable(scan_en),
      .gated_clk(column_clock)
    );

    always_ff @(posedge column_clock) begin
      for (int column = 0; column < 2; column++) begin
        column_score[column] <= column_upper[column] ? pair_score[2 * column + 1] : pair_score[2 * column];
        column_index[column] <= column_upper[column] ? {1'b1, pair_index[2 * column + 1]} : {1'b0, pair_index[2 * column]};
      end
    end
  end else begin : columns
    assign column_valid = pair_valid;
    assign column_score = pair_score;
    assign column_index = pair_index;
  end

  // Merge across the spine, west column first on ties
  assign across_upper = column_score[1] > column_score[0];

  clock_gate across_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(across_clock)
  );

  always_ff @(posedge across_clock) begin
    across_score <= across_upper ? column_score[1] : column_score[0];
    across_index <= across_upper ? {1'b1, column_index[1]} : {1'b0, column_index[0]};
  end

  // Report after the final pass
  if (PASSES == 1) begin : passes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid <= 1'b0;
      end else begin
        peak_valid <= column_valid & record_final;
      end
    end

    assign peak_score = across_score;
    assign peak_index = across_index;
  end else begin : passes
    logic record_pass;
    logic across_valid;
    logic running_load;
    logic running_clock;

    always_ff @(posedge pair_clock) begin
      record_pass <= tile_pass[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        across_valid <= 1'b0;
        peak_valid <= 1'b0;
      end else begin
        across_valid <= column_valid;
        peak_valid <= across_valid & record_final;
      end
    end

    // Let pass 1 replace the pass 0 winner only when strictly larger, so
    // ties keep the lower index. The compare feeds the gate enable directly
    // and settles early in the cycle.
    assign running_load = across_valid & (~record_pass | (across_score > peak_score));

    clock_gate running_gate (
      .clk(clk),
      .enable(running_load),
      .test_enable(scan_en),
      .gated_clk(running_clock)
    );

    always_ff @(posedge running_clock) begin
      peak_score <= across_score;
      peak_index <= {record_pass, across_index};
    end
  end

endmodule
