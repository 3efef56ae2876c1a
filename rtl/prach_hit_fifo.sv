// Eight-entry hit queue taking up to two hits a cycle.
module prach_hit_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_first,
  input  logic [45:0] entry_first,
  input  logic        push_second,
  input  logic [45:0] entry_second,
  input  logic        pop,
  output logic        valid,
  output logic [45:0] entry
);

  localparam int DEPTH = 8;

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  tail_second;
  logic [3:0]  count;
  logic [DEPTH-1:0][45:0] stored;

  // POINTERS
  assign tail_second = tail + 3'(push_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(push_first) + 3'(push_second);
      count <= count + 4'(push_first) + 4'(push_second) - 4'(pop);
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        take_first;
    logic        take_second;
    logic        entry_clk;
    logic [45:0] value;

    assign take_first = push_first && tail == 3'(slot);
    assign take_second = push_second && tail_second == 3'(slot);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_first | take_second),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= take_first ? entry_first : entry_second;
    end

    assign stored[slot] = value;
  end

  assign valid = count != '0;
  assign entry = stored[head];

  // CHECKS
  // The checks start after the first reset, because the state before it is arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(pop && count == '0));
      assert (5'(count) + 5'(push_first) + 5'(push_second) <= 5'(DEPTH) + 5'(pop));
    end
  end

endmodule
