// Written-slot maps of the accumulation, one bit for each slot and half.
module prach_corr_map
  import prach_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       set,
  input  logic [9:0] set_slot,
  input  logic       set_half,
  input  logic [9:0] look_slot,
  input  logic       look_half,
  output logic       written,
  output logic [3:0] incomplete        // FDM occasion with a slot or half never written
);

  logic [1:0][SLOTS-1:0] map;

  // UPDATE
  // The opening beam clears the map and sets its own bit in the same cycle.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic             gated_clk;
    logic             load;
    logic [SLOTS-1:0] bits;

    assign load = clear || (set && set_half == half);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        if (clear) begin
          bits <= '0;
        end
        if (set && set_half == half) begin
          bits[set_slot] <= 1'b1;
        end
      end
    end

    assign map[half] = bits;
  end

  // LOOKUP
  assign written = look_half ? map[1][look_slot] : map[0][look_slot];

  // COMPLETENESS
  for (genvar f = 0; f < OCCASIONS; f++) begin : g_occasion
    assign incomplete[f] = !(&map[0][TONES*f +: TONES] && &map[1][TONES*f +: TONES]);
  end

endmodule
