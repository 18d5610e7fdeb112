// Correlator lane

module lane (
  input  logic clk,
  input  logic scan_en,
  input  logic tap_enable,
  input  logic product_enable,
  input  logic accumulate_enable,
  input  logic score_enable,
  input  logic accumulate_first,
  input  logic signed [7:0] coefficient,
  input  logic signed [11:0] sample,
  output logic signed [27:0] score
);

  logic tap_clock;
  logic product_clock;
  logic accumulate_clock;
  logic score_clock;

  logic signed [7:0] tap;
  logic signed [11:0] lane_sample;
  logic signed [19:0] tap_wide;
  logic signed [19:0] sample_wide;
  logic signed [19:0] product;
  logic signed [27:0] addend;
  logic signed [27:0] accumulator;
  logic signed [27:0] sum;

  // Gate each register group
  clock_gate tap_gate (
    .clk(clk),
    .enable(tap_enable),
    .test_enable(scan_en),
    .gated_clk(tap_clock)
  );

  clock_gate product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  clock_gate accumulate_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulate_clock)
  );

  clock_gate score_gate (
    .clk(clk),
    .enable(score_enable),
    .test_enable(scan_en),
    .gated_clk(score_clock)
  );

  // Capture the operands, the tap straight from the memory pins
  always_ff @(posedge tap_clock) begin
    tap <= coefficient;
    lane_sample <= sample;
  end

  // Multiply
  assign tap_wide = {{12{tap[7]}}, tap};
  assign sample_wide = {{8{lane_sample[11]}}, lane_sample};

  always_ff @(posedge product_clock) begin
    product <= tap_wide * sample_wide;
  end

  // Accumulate, loading on the first tap
  assign addend = {{8{product[19]}}, product};
  assign sum = accumulator + addend;

  always_ff @(posedge accumulate_clock) begin
    accumulator <= accumulate_first ? addend : sum;
  end

  // Hold the sum of the pass
  always_ff @(posedge score_clock) begin
    score <= accumulator;
  end

endmodule
