// Eight-word report queue whose head word drives the report port.
module prach_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  output logic [3:0]  count,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data
);

  // The merge never pushes into a full queue, so a slot is written only at
  // the tail and report_ready reaches no slot's clock gate. It moves the head
  // and the count alone.
  logic             pop;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       next_count;
  logic [7:0][63:0] slot_word;

  assign pop = report_valid && report_ready;
  assign next_count = count + {3'd0, push} - {3'd0, pop};

  // SLOTS
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        load;
    logic [63:0] stored;
    logic        slot_clk;

    assign load = push && tail == 3'(i);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= push_word;
    end

    assign slot_word[i] = stored;
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      report_valid <= 1'b0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(push);
      count <= next_count;
      report_valid <= next_count != 4'd0;
    end
  end

  assign report_data = slot_word[head];

  // CHECKS
  // The checks start after the first reset, because the state before it is arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && count == 4'd8 && !pop));
    end
  end

endmodule
