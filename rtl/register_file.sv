// Register file

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        done_level,
  output logic [31:0] done_rdata,
  output logic        tmpl_req,
  output logic [3:0]  tmpl_group,
  output logic [7:0]  tmpl_tap,
  output logic [31:0] tmpl_data,
  input  logic        tmpl_done,
  output logic        base_req,
  output logic        base_write,
  output logic [9:0]  base_nozzle,
  output logic [63:0] base_wdata,
  input  logic        base_done,
  input  logic [63:0] base_rdata,
  output logic [2:0]  shift_f,
  output logic [2:0]  shift_d,
  output logic [2:0]  shift_s,
  output logic [3:0]  mult_f,
  output logic [3:0]  mult_d,
  output logic [3:0]  mult_s,
  output logic [15:0] score_floor,
  input  logic        discard
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    COMPLETE
  } state_t;

  state_t      state;
  logic        level;
  logic        withdrawn;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] staged_high;
  logic [31:0] latched_high;
  logic [15:0] discards;

  logic        start;
  logic        access_clk;
  logic        decoding;
  logic        control_access;
  logic        template_access;
  logic        baseline_access;
  logic        baseline_high;
  logic        template_write;
  logic        baseline_memory;
  logic        memory_access;
  logic        response;
  logic        memory_read_done;
  logic [1:0]  control_index;
  logic [31:0] read_value;

  // Synchronize the request level
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req_level),
    .data_out(level)
  );

  // Capture the access fields
  assign start = (state == IDLE) & level;

  clock_gate access_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr <= req_addr;
    access_wdata <= req_wdata;
  end

  // Decode the address
  assign decoding = state == DECODE;
  assign control_access = access_addr[15:2] == 14'd0;
  assign template_access = access_addr[15:12] == 4'h1;
  assign baseline_access = access_addr[15:11] == 5'b00100;
  assign baseline_high = access_addr[0];
  assign control_index = access_addr[1:0];
  assign template_write = template_access & access_write;
  assign baseline_memory = baseline_access & ~baseline_high;
  assign memory_access = template_write | baseline_memory;
  assign response = tmpl_done | base_done;
  assign memory_read_done = (state == WAIT) & base_done & ~access_write;

  // Sequence the access
  // A level that drops while an access runs means that the register side
  // was reset. The access is finished without raising done, and a level
  // that is high again afterwards is a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      done_level <= 1'b0;
      tmpl_req <= 1'b0;
      base_req <= 1'b0;
    end else begin
      withdrawn <= (state != IDLE) & (withdrawn | ~level);
      case (state)
        IDLE: begin
          if (level) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          tmpl_req <= template_write;
          base_req <= baseline_memory;
          if (memory_access) begin
            state <= WAIT;
          end else begin
            state <= COMPLETE;
          end
        end
        WAIT: begin
          if (response) begin
            tmpl_req <= 1'b0;
            base_req <= 1'b0;
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          done_level <= level & ~withdrawn;
          if (~level | withdrawn) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (control_access) begin
      case (control_index)
        2'd0: read_value = {21'd0, shift_s, 1'b0, shift_d, 1'b0, shift_f};
        2'd1: read_value = {20'd0, mult_s, mult_d, mult_f};
        2'd2: read_value = {16'd0, score_floor};
        default: read_value = {16'd0, discards};
      endcase
    end else if (baseline_access & baseline_high) begin
      read_value = latched_high;
    end
  end

  // Load the read data
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = (decoding & ~memory_access & ~access_write) | memory_read_done;

  clock_gate rdata_gate (
    .clk(clk),
    .enable(rdata_enable),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    done_rdata <= decoding ? read_value : base_rdata[31:0];
  end

  // Latch the high half of a baseline read
  logic latched_clk;

  clock_gate latched_gate (
    .clk(clk),
    .enable(memory_read_done),
    .test_enable(scan_en),
    .gated_clk(latched_clk)
  );

  always_ff @(posedge latched_clk) begin
    latched_high <= base_rdata[63:32];
  end

  // Stage the high half of a baseline write
  logic staged_enable;
  logic staged_clk;

  assign staged_enable = decoding & baseline_access & baseline_high & access_write;

  clock_gate staged_gate (
    .clk(clk),
    .enable(staged_enable),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_high <= access_wdata;
  end

  // Drive the memory requests
  assign tmpl_group = access_addr[11:8];
  assign tmpl_tap = access_addr[7:0];
  assign tmpl_data = access_wdata;
  assign base_write = access_write;
  assign base_nozzle = access_addr[10:1];
  assign base_wdata = {staged_high, access_wdata};

  // Write the control registers
  // Their gates are also open during reset. A reset that is already low at
  // time zero has no falling edge in simulation, so only a clock edge can
  // apply it there.
  logic resetting;
  logic control_write;
  logic shift_enable;
  logic mult_enable;
  logic floor_enable;
  logic shift_clk;
  logic mult_clk;
  logic floor_clk;

  assign resetting = ~rst_n;
  assign control_write = decoding & control_access & access_write;
  assign shift_enable = resetting | (control_write & (control_index == 2'd0));
  assign mult_enable = resetting | (control_write & (control_index == 2'd1));
  assign floor_enable = resetting | (control_write & (control_index == 2'd2));

  clock_gate shift_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  clock_gate mult_gate (
    .clk(clk),
    .enable(mult_enable),
    .test_enable(scan_en),
    .gated_clk(mult_clk)
  );

  clock_gate floor_gate (
    .clk(clk),
    .enable(floor_enable),
    .test_enable(scan_en),
    .gated_clk(floor_clk)
  );

  // Store a zero shift or multiple as one
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_f <= 3'd4;
      shift_d <= 3'd4;
      shift_s <= 3'd4;
    end else begin
      shift_f <= (access_wdata[2:0] == 3'd0) ? 3'd1 : access_wdata[2:0];
      shift_d <= (access_wdata[6:4] == 3'd0) ? 3'd1 : access_wdata[6:4];
      shift_s <= (access_wdata[10:8] == 3'd0) ? 3'd1 : access_wdata[10:8];
    end
  end

  always_ff @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_f <= 4'd3;
      mult_d <= 4'd3;
      mult_s <= 4'd3;
    end else begin
      mult_f <= (access_wdata[3:0] == 4'd0) ? 4'd1 : access_wdata[3:0];
      mult_d <= (access_wdata[7:4] == 4'd0) ? 4'd1 : access_wdata[7:4];
      mult_s <= (access_wdata[11:8] == 4'd0) ? 4'd1 : access_wdata[11:8];
    end
  end

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_floor <= 16'd0;
    end else begin
      score_floor <= access_wdata[15:0];
    end
  end

  // Count discards
  // A write clears the counter and wins over a discard in the same cycle.
  logic discards_clear;
  logic discards_enable;
  logic discards_clk;

  assign discards_clear = control_write & (control_index == 2'd3);
  assign discards_enable = resetting | discards_clear | (discard & ~&discards);

  clock_gate discards_gate (
    .clk(clk),
    .enable(discards_enable),
    .test_enable(scan_en),
    .gated_clk(discards_clk)
  );

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n) begin
      discards <= 16'd0;
    end else begin
      discards <= discards_clear ? 16'd0 : discards + 16'd1;
    end
  end

endmodule
