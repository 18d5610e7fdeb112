// Result queue

module result_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Reservation by the sequencer
  input  logic queue_reserve,
  output logic queue_room,

  // Results from the classifier
  input  logic push,
  input  logic [9:0] push_nozzle,
  input  logic [1:0] push_class,
  input  logic [3:0] push_frequency,
  input  logic [1:0] push_decay,
  input  logic [15:0] push_score,

  // Result port
  output logic res_valid,
  output logic [9:0] res_nozzle,
  output logic [1:0] res_class,
  output logic [3:0] res_frequency,
  output logic [1:0] res_decay,
  output logic [15:0] res_score,
  input  logic res_ready
);

  localparam int WIDTH = 34;

  logic [WIDTH-1:0] pushed;
  logic [WIDTH-1:0] entries [3];
  logic [WIDTH-1:0] offered;
  logic [WIDTH-1:0] stored_head;
  logic [WIDTH-1:0] output_next;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] stored;
  logic [2:0] claimed;

  logic taken;
  logic advance;
  logic stored_any;
  logic load_output;
  logic store_push;
  logic pop_store;
  logic output_clock;

  assign pushed = {push_nozzle, push_class, push_frequency, push_decay, push_score};

  // Count held and reserved results
  assign taken = res_valid & res_ready;
  assign queue_room = claimed < 3'd4;

  // Refill the output register whenever it is empty or taken
  assign advance = ~res_valid | res_ready;
  assign stored_any = stored != 2'd0;
  assign load_output = advance & (stored_any | push);
  assign pop_store = advance & stored_any;
  assign store_push = push & ~(advance & ~stored_any);
  assign output_next = stored_any ? stored_head : pushed;

  // Select the oldest stored result; the pointer never reaches 3
  always_comb begin
    case (read_pointer)
      2'd1: stored_head = entries[1];
      2'd2: stored_head = entries[2];
      default: stored_head = entries[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      claimed <= 3'd0;
    end else begin
      if (advance) begin
        res_valid <= stored_any | push;
      end

      if (store_push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end

      if (pop_store) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end

      stored <= stored + 2'(store_push) - 2'(pop_store);
      claimed <= claimed + 3'(queue_reserve) - 3'(taken);
    end
  end

  // Store results behind the one on the port
  for (genvar index = 0; index < 3; index++) begin : store
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable(store_push & (write_pointer == 2'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= pushed;
    end

    assign entries[index] = entry;
  end

  // Load the output register, enabled by res_ready in its own cycle
  clock_gate output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    offered <= output_next;
  end

  assign {res_nozzle, res_class, res_frequency, res_decay, res_score} = offered;

  // Check that reservations keep the store from overflowing
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_push && stored == 2'd3));
      assert (!(queue_reserve && claimed == 3'd4));
    end
  end

endmodule
