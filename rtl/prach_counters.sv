// Saturating event counters carried by each end-of-occasion report.
module prach_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  chain,           // one pulse per slice
  input  logic [3:0]  early,
  input  logic [3:0]  ignored,
  input  logic [5:0]  refused,         // slices, correlator and top
  input  logic        take,
  output logic [31:0] counts           // chain, early, ignored, refused
);

  // PULSE REGISTERS
  logic [3:0] chain_pulse;
  logic [3:0] early_pulse;
  logic [3:0] ignored_pulse;
  logic [5:0] refused_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_pulse <= '0;
      early_pulse <= '0;
      ignored_pulse <= '0;
      refused_pulse <= '0;
    end else begin
      chain_pulse <= chain;
      early_pulse <= early;
      ignored_pulse <= ignored;
      refused_pulse <= refused;
    end
  end

  // COUNT
  function automatic logic [2:0] ones(input logic [5:0] pulses);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 6; i++) begin
      total = total + {2'd0, pulses[i]};
    end
    return total;
  endfunction

  // A take restarts from this cycle's events, so none is lost at the report
  function automatic logic [7:0] advance(input logic [7:0] count, input logic [2:0] events, input logic restart);
    logic [8:0] total;
    total = (restart ? 9'd0 : {1'b0, count}) + {6'd0, events};
    return total[8] ? 8'hff : total[7:0];
  endfunction

  logic [7:0] chain_count;
  logic [7:0] early_count;
  logic [7:0] ignored_count;
  logic [7:0] refused_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_count <= '0;
      early_count <= '0;
      ignored_count <= '0;
      refused_count <= '0;
    end else begin
      chain_count <= advance(chain_count, ones({2'd0, chain_pulse}), take);
      early_count <= advance(early_count, ones({2'd0, early_pulse}), take);
      ignored_count <= advance(ignored_count, ones({2'd0, ignored_pulse}), take);
      refused_count <= advance(refused_count, ones(refused_pulse), take);
    end
  end

  assign counts = {chain_count, early_count, ignored_count, refused_count};

endmodule
