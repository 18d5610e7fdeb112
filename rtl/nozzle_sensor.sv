// Nozzle health sensor

module nozzle_sensor #(
  parameter int LANES = 64
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // Digitizer
  input  logic dig_valid,
  output logic dig_ready,
  input  logic dig_first,
  input  logic [47:0] dig_sample,
  input  logic [39:0] dig_nozzle,

  // Results
  output logic res_valid,
  input  logic res_ready,
  output logic [9:0] res_nozzle,
  output logic [1:0] res_class,
  output logic [3:0] res_frequency,
  output logic [1:0] res_decay,
  output logic [15:0] res_score,

  // Register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int TILES = LANES / 8;
  localparam int ADDR_BITS = (LANES == 64) ? 8 : 9;

  logic rst_n;
  logic core_in_reset;

  // Ingest to sequencer
  logic [1:0] bank_full;
  logic [79:0] bank_nozzles;
  logic [95:0] bank_heads;
  logic last_beat_due;
  logic last_beat_taken;
  logic bank_release;
  logic release_bank;
  logic read_en;
  logic read_bank;
  logic [7:0] read_addr;
  logic [47:0] read_data;
  logic discard;

  // Sequencer to tiles
  logic [TILES-1:0] tile_coef_read;
  logic [TILES-1:0][ADDR_BITS-1:0] tile_coef_addr;
  logic [TILES-1:0] tile_coef_write;
  logic [TILES-1:0][63:0] tile_coef_wmask;
  logic [63:0] coef_wdata;
  logic [TILES-1:0] tile_tap_valid;
  logic [TILES-1:0] tile_tap_first;
  logic [TILES-1:0] tile_tap_last;
  logic [TILES-1:0] tile_tap_final;
  logic [TILES-1:0] tile_tap_pass;
  logic [TILES-1:0][11:0] tile_tap_sample;

  // Tiles to merge
  logic [TILES-1:0] tile_valid;
  logic [TILES*3-1:0] tile_lane;
  logic [TILES*28-1:0] tile_score;
  logic [TILES-1:0] tile_pass;
  logic [TILES-1:0] tile_final;

  logic peak_valid;
  logic [5:0] peak_index;
  logic signed [27:0] peak_score;

  // Sequencer, classifier and queue
  logic queue_room;
  logic queue_reserve;
  logic fetch;
  logic [9:0] fetch_nozzle;
  logic push;
  logic [9:0] push_nozzle;
  logic [1:0] push_class;
  logic [3:0] push_frequency;
  logic [1:0] push_decay;
  logic [15:0] push_score;

  // Register file
  logic tmpl_req;
  logic [3:0] tmpl_group;
  logic [7:0] tmpl_tap;
  logic [31:0] tmpl_data;
  logic tmpl_done;
  logic base_req;
  logic base_write;
  logic [9:0] base_nozzle;
  logic [63:0] base_wdata;
  logic base_done;
  logic [63:0] base_rdata;
  logic [2:0] shift_f;
  logic [2:0] shift_d;
  logic [2:0] shift_s;
  logic [3:0] mult_f;
  logic [3:0] mult_d;
  logic [3:0] mult_s;
  logic [15:0] score_floor;

  // Register crossing
  logic req_level;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic done_level;
  logic [31:0] done_rdata;

  // Synchronize both edges of the core reset
  reset_synchronizer #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  assign core_in_reset = ~rst_n;

  ingest u_ingest (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dig_valid(dig_valid),
    .dig_ready(dig_ready),
    .dig_first(dig_first),
    .dig_sample(dig_sample),
    .dig_nozzle(dig_nozzle),
    .bank_full(bank_full),
    .bank_nozzles(bank_nozzles),
    .bank_heads(bank_heads),
    .last_beat_due(last_beat_due),
    .last_beat_taken(last_beat_taken),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .read_en(read_en),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .read_data(read_data),
    .discard(discard)
  );

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_full(bank_full),
    .bank_nozzles(bank_nozzles),
    .bank_heads(bank_heads),
    .last_beat_due(last_beat_due),
    .last_beat_taken(last_beat_taken),
    .bank_release(bank_release),
    .release_bank(release_bank),
    .read_en(read_en),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .read_data(read_data),
    .tile_coef_read(tile_coef_read),
    .tile_coef_addr(tile_coef_addr),
    .tile_coef_write(tile_coef_write),
    .tile_coef_wmask(tile_coef_wmask),
    .coef_wdata(coef_wdata),
    .tile_tap_valid(tile_tap_valid),
    .tile_tap_first(tile_tap_first),
    .tile_tap_last(tile_tap_last),
    .tile_tap_final(tile_tap_final),
    .tile_tap_pass(tile_tap_pass),
    .tile_tap_sample(tile_tap_sample),
    .tmpl_req(tmpl_req),
    .tmpl_group(tmpl_group),
    .tmpl_tap(tmpl_tap),
    .tmpl_data(tmpl_data),
    .tmpl_done(tmpl_done),
    .queue_room(queue_room),
    .queue_reserve(queue_reserve),
    .fetch(fetch),
    .fetch_nozzle(fetch_nozzle)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : u_tile
    lane_tile #(
      .LANES(LANES),
      .TILE(tile)
    ) unit (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .coef_read(tile_coef_read[tile]),
      .coef_addr(tile_coef_addr[tile]),
      .coef_write(tile_coef_write[tile]),
      .coef_wdata(coef_wdata),
      .coef_wmask(tile_coef_wmask[tile]),
      .tap_valid(tile_tap_valid[tile]),
      .tap_first(tile_tap_first[tile]),
      .tap_last(tile_tap_last[tile]),
      .tap_final(tile_tap_final[tile]),
      .tap_pass(tile_tap_pass[tile]),
      .tap_sample(tile_tap_sample[tile]),
      .best_valid(tile_valid[tile]),
      .best_lane(tile_lane[3 * tile +: 3]),
      .best_score(tile_score[28 * tile +: 28]),
      .best_pass(tile_pass[tile]),
      .best_final(tile_final[tile])
    );
  end

  peak_merge #(
    .LANES(LANES)
  ) u_peak_merge (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_lane(tile_lane),
    .tile_score(tile_score),
    .tile_pass(tile_pass),
    .tile_final(tile_final),
    .peak_valid(peak_valid),
    .peak_index(peak_index),
    .peak_score(peak_score)
  );

  classifier u_classifier (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch(fetch),
    .fetch_nozzle(fetch_nozzle),
    .peak_valid(peak_valid),
    .peak_index(peak_index),
    .peak_score(peak_score),
    .shift_f(shift_f),
    .shift_d(shift_d),
    .shift_s(shift_s),
    .mult_f(mult_f),
    .mult_d(mult_d),
    .mult_s(mult_s),
    .score_floor(score_floor),
    .base_req(base_req),
    .base_write(base_write),
    .base_nozzle(base_nozzle),
    .base_wdata(base_wdata),
    .base_done(base_done),
    .base_rdata(base_rdata),
    .push(push),
    .push_nozzle(push_nozzle),
    .push_class(push_class),
    .push_frequency(push_frequency),
    .push_decay(push_decay),
    .push_score(push_score)
  );

  result_queue u_result_queue (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .queue_reserve(queue_reserve),
    .queue_room(queue_room),
    .push(push),
    .push_nozzle(push_nozzle),
    .push_class(push_class),
    .push_frequency(push_frequency),
    .push_decay(push_decay),
    .push_score(push_score),
    .res_valid(res_valid),
    .res_nozzle(res_nozzle),
    .res_class(res_class),
    .res_frequency(res_frequency),
    .res_decay(res_decay),
    .res_score(res_score),
    .res_ready(res_ready)
  );

  register_file u_register_file (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .done_level(done_level),
    .done_rdata(done_rdata),
    .tmpl_req(tmpl_req),
    .tmpl_group(tmpl_group),
    .tmpl_tap(tmpl_tap),
    .tmpl_data(tmpl_data),
    .tmpl_done(tmpl_done),
    .base_req(base_req),
    .base_write(base_write),
    .base_nozzle(base_nozzle),
    .base_wdata(base_wdata),
    .base_done(base_done),
    .base_rdata(base_rdata),
    .shift_f(shift_f),
    .shift_d(shift_d),
    .shift_s(shift_s),
    .mult_f(mult_f),
    .mult_d(mult_d),
    .mult_s(mult_s),
    .score_floor(score_floor),
    .discard(discard)
  );

  register_port u_register_port (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_in_reset(core_in_reset),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .done_level(done_level),
    .done_rdata(done_rdata)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
