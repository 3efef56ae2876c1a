// Written-slot maps of the accumulation, one bit for each slot and half.
module prach_corr_map
  import prach_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       set,
  input  logic [1:0] set_occasion,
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
  // Each slot half is counted once, when its first beam writes it.
  localparam int COUNT_BITS = $clog2(2 * TONES + 1);

  logic first_write;

  assign first_write = set && (clear || !written);

  for (genvar f = 0; f < OCCASIONS; f++) begin : g_occasion
    logic [COUNT_BITS-1:0] count;         // slot halves written
    logic                  counted;

    assign counted = first_write && set_occasion == 2'(f);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= COUNT_BITS'(counted);
      end else if (counted) begin
        count <= count + 1'b1;
      end
    end

    assign incomplete[f] = count != COUNT_BITS'(2 * TONES);
  end

endmodule
