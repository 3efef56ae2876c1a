// Clock-gated register of the correlator, loaded when its enable is high.
module prach_corr_register #(
  parameter int               WIDTH = 8,
  parameter bit               CLEAR = 1'b1,   // synchronous reset to RESET
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  prach_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  if (CLEAR) begin : g_clear
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        q <= RESET;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
