// Correlator lane tile

module lane_tile #(
  parameter int LANES = 64,
  parameter int TILE = 0,
  localparam int ADDR_BITS = (LANES == 64) ? 8 : 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tap request, registered at the boundary. The boundary gates take their
  // enables straight from these ports, so each port must come from a register.
  input  logic coef_read,
  input  logic [ADDR_BITS-1:0] coef_addr,
  input  logic coef_write,
  input  logic [63:0] coef_wdata,
  input  logic [63:0] coef_wmask,
  input  logic tap_valid,
  input  logic tap_first,
  input  logic tap_last,
  input  logic tap_final,
  input  logic tap_pass,
  input  logic signed [11:0] tap_sample,

  // Tile winner, TILE_LATENCY = 9 cycles after tap_last. The lane, pass and
  // final flag hold until the next pass ends.
  output logic best_valid,
  output logic [2:0] best_lane,
  output logic signed [27:0] best_score,
  output logic best_pass,
  output logic best_final
);

  logic address_clock;
  logic write_clock;
  logic request_clock;
  logic record_clock;
  logic read_clock;
  logic multiply_clock;
  logic accumulate_clock;
  logic pair_clock;
  logic quad_clock;
  logic best_clock;

  logic memory_enable;
  logic memory_write;
  logic memory_read;
  logic [ADDR_BITS-1:0] memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;
  logic [63:0] memory_read_data;

  logic request_valid;
  logic read_valid;
  logic multiply_valid;
  logic accumulate_valid;
  logic scores_loaded;
  logic pair_enable;
  logic quad_enable;
  logic best_enable;

  logic tap_enable;
  logic product_enable;
  logic accumulate_enable;
  logic score_enable;

  logic signed [11:0] request_sample;
  logic request_first;
  logic request_last;
  logic signed [11:0] read_sample;
  logic read_first;
  logic read_last;
  logic multiply_first;
  logic multiply_last;
  logic accumulate_first;
  logic accumulate_last;

  logic signed [27:0] lane_score [8];
  logic pair_upper [4];
  logic signed [27:0] pair_score [4];
  logic pair_lane [4];
  logic quad_upper [2];
  logic signed [27:0] quad_score [2];
  logic [1:0] quad_lane [2];
  logic best_upper;

  // Control pipeline, free running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      scores_loaded <= 1'b0;
      pair_enable <= 1'b0;
      quad_enable <= 1'b0;
      best_enable <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      memory_enable <= coef_read | coef_write;
      memory_write <= coef_write;
      memory_read <= coef_read;
      request_valid <= tap_valid;
      read_valid <= request_valid;
      multiply_valid <= read_valid;
      accumulate_valid <= multiply_valid;
      scores_loaded <= accumulate_valid & accumulate_last;
      pair_enable <= scores_loaded;
      quad_enable <= pair_enable;
      best_enable <= quad_enable;
      best_valid <= best_enable;
    end
  end

  // Lane gate enables, one copy for every eight gates. Synthesis must keep
  // them apart from the pipeline bits of equal value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable <= 1'b0;
      product_enable <= 1'b0;
      accumulate_enable <= 1'b0;
      score_enable <= 1'b0;
    end else begin
      tap_enable <= request_valid;
      product_enable <= read_valid;
      accumulate_enable <= multiply_valid;
      score_enable <= accumulate_valid & accumulate_last;
    end
  end

  // Register the memory pins
  clock_gate address_gate (
    .clk(clk),
    .enable(coef_read | coef_write),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    memory_address <= coef_addr;
  end

  // Register write data and mask
  clock_gate write_gate (
    .clk(clk),
    .enable(coef_write),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    memory_data <= coef_wdata;
    memory_mask <= coef_wmask;
  end

  // Coefficient memory
  if (LANES == 64) begin : coefficients
    sram_256x64 memory (
      .clk(clk),
      .scan_en(scan_en),
      .men(memory_enable),
      .wen(memory_write),
      .ren(memory_read),
      .addr(memory_address),
      .din(memory_data),
      .bm(memory_mask),
      .dout(memory_read_data)
    );
  end else begin : coefficients
    sram_512x64 memory (
      .clk(clk),
      .scan_en(scan_en),
      .men(memory_enable),
      .wen(memory_write),
      .ren(memory_read),
      .addr(memory_address),
      .din(memory_data),
      .bm(memory_mask),
      .dout(memory_read_data)
    );
  end

  // Register the tap request
  clock_gate request_gate (
    .clk(clk),
    .enable(tap_valid),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_sample <= tap_sample;
    request_first <= tap_first;
    request_last <= tap_last;
  end

  // Keep pass and final flag of the last tap until the next pass ends
  clock_gate record_gate (
    .clk(clk),
    .enable(tap_valid & tap_last),
    .test_enable(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    best_pass <= tap_pass;
    best_final <= tap_final;
  end

  // Sample copy for the lanes, level with the memory read
  clock_gate read_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_sample <= request_sample;
    read_first <= request_first;
    read_last <= request_last;
  end

  // Carry the first and last tap flags
  clock_gate multiply_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    multiply_first <= read_first;
    multiply_last <= read_last;
  end

  clock_gate accumulate_gate (
    .clk(clk),
    .enable(multiply_valid),
    .test_enable(scan_en),
    .gated_clk(accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulate_first <= multiply_first;
    accumulate_last <= multiply_last;
  end

  // Lanes
  for (genvar index = 0; index < 8; index++) begin : lanes
    lane unit (
      .clk(clk),
      .scan_en(scan_en),
      .tap_enable(tap_enable),
      .product_enable(product_enable),
      .accumulate_enable(accumulate_enable),
      .score_enable(score_enable),
      .accumulate_first(accumulate_first),
      .coefficient(memory_read_data[8 * index +: 8]),
      .sample(read_sample),
      .score(lane_score[index])
    );
  end

  // Compare lane pairs, lower lane first on ties
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_upper[pair] = lane_score[2 * pair + 1] > lane_score[2 * pair];
    end
  end

  clock_gate pair_gate (
    .clk(clk),
    .enable(pair_enable),
    .test_enable(scan_en),
    .gated_clk(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_score[pair] <= pair_upper[pair] ? lane_score[2 * pair + 1] : lane_score[2 * pair];
      pair_lane[pair] <= pair_upper[pair];
    end
  end

  // Compare pair winners
  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      quad_upper[quad] = pair_score[2 * quad + 1] > pair_score[2 * quad];
    end
  end

  clock_gate quad_gate (
    .clk(clk),
    .enable(quad_enable),
    .test_enable(scan_en),
    .gated_clk(quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    for (int quad = 0; quad < 2; quad++) begin
      quad_score[quad] <= quad_upper[quad] ? pair_score[2 * quad + 1] : pair_score[2 * quad];
      quad_lane[quad] <= quad_upper[quad] ? {1'b1, pair_lane[2 * quad + 1]} : {1'b0, pair_lane[2 * quad]};
    end
  end

  // Compare quad winners
  assign best_upper = quad_score[1] > quad_score[0];

  clock_gate best_gate (
    .clk(clk),
    .enable(best_enable),
    .test_enable(scan_en),
    .gated_clk(best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_score <= best_upper ? quad_score[1] : quad_score[0];
    best_lane <= best_upper ? {1'b1, quad_lane[1]} : {1'b0, quad_lane[0]};
  end

endmodule
