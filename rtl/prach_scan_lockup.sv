// Lockup latches on the scan chains where they leave one partition for the next.
module prach_scan_lockup (
  input  logic       clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Each latch is open while the clock is low, so a bit launched on one edge
  // reaches the next partition half a cycle later and holds through the edge
  // that the next partition captures on, whatever the skew between them.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    DLLx1_ASAP7_75t_L u_latch (
      .CLK (clk),
      .D   (scan_in[chain]),
      .Q   (scan_out[chain])
    );
  end

endmodule
