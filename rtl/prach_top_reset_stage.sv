// Reset re-register placed beside the logic it serves.
module prach_top_reset_stage (
  input  logic clk,
  input  logic rst_n,          // block pin, used in test mode
  input  logic test_mode,
  input  logic sync_rst_n,
  output logic reset_n
);

  logic held_n;

  always_ff @(posedge clk) begin
    held_n <= sync_rst_n;
  end

  // The pin bypasses this flop as well in test mode, so scan sets every reset
  // directly rather than one capture edge later.
  assign reset_n = test_mode ? rst_n : held_n;

endmodule
