// Reset synchronizer

module reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  generate
    if (ASYNC_ASSERT) begin : async_assert
      // Clear at once, release on the second edge seen high
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage <= 2'b00;
        end else begin
          stage <= {stage[0], 1'b1};
        end
      end
    end else begin : sync_assert
      // Sample the raw reset as data so that both edges follow the clock
      always_ff @(posedge clk) begin
        stage <= {stage[0], rst_in_n};
      end
    end
  endgenerate

  // Bypass in test mode
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
