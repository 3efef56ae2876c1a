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

  // The queue shifts toward slot 0 on every pop, so the port is driven
  // straight from flops. Each slot's load is prepared for both values of
  // report_ready, which then only selects.
  logic             pop;
  logic [3:0]       next_count;
  logic [7:0][63:0] slot_word;

  assign pop = report_valid && report_ready;
  assign next_count = pop ? count + {3'd0, push} - 4'd1 : count + {3'd0, push};

  // SLOTS
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        below;                    // slot i + 1 holds a word
    logic        load;
    logic [63:0] next_word;
    logic [63:0] stored;
    logic        slot_clk;

    if (i < 7) begin : g_shift
      assign below = count > 4'(i + 1);
      assign next_word = pop && below ? slot_word[i + 1] : push_word;
    end else begin : g_last
      assign below = 1'b0;
      assign next_word = push_word;
    end

    assign load = pop ? below || (push && count == 4'(i + 1)) : push && count == 4'(i);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= next_word;
    end

    assign slot_word[i] = stored;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      report_valid <= 1'b0;
    end else begin
      count <= next_count;
      report_valid <= next_count != 4'd0;
    end
  end

  assign report_data = slot_word[0];

endmodule
