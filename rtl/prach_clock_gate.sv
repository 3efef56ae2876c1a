// Clock gate on the ASAP7 LVT integrated clock-gating cell.
module prach_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate is held open during reset because every reset in the partitions
  // is synchronous, and a gated flop is cleared only by an edge it receives.
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
