// Two-stage reset synchronizer with asynchronous assertion.
module prach_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Scan drives the reset from the pin
  assign sync_rst_n = test_mode ? rst_n : second_stage_n;

endmodule
