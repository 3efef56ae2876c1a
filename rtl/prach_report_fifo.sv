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
  // straight from flops and only the ready input sees logic.
  logic            pop;
  logic [3:0]      write_slot;
  logic [3:0]      next_count;
  logic [7:0][63:0] slot_word;

  assign pop = report_valid && report_ready;
  assign write_slot = pop ? count - 4'd1 : count;
  assign next_count = count + {3'd0, push} - {3'd0, pop};

  // SLOTS
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        shift;
    logic        load;
    logic [63:0] next_word;
    logic [63:0] stored;
    logic        slot_clk;

    if (i < 7) begin : g_shift
      assign shift = pop && count > 4'(i + 1);
      assign next_word = shift ? slot_word[i + 1] : push_word;
    end else begin : g_last
      assign shift = 1'b0;
      assign next_word = push_word;
    end

    assign load = shift || (push && write_slot == 4'(i));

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
