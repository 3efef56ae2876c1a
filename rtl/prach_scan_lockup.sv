// Lockup latches on the scan chains where they leave one partition for the next.
module prach_scan_lockup (
  input  logic       clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // The latches are open while the clock is low, so a bit launched on one
  // edge reaches the next partition half a cycle later and holds through the
  // edge that the next partition captures on, whatever the skew between them.
  // Synthesis maps them to DLLx1.
  always_latch begin
    if (!clk)
      scan_out = scan_in;
  end

endmodule
