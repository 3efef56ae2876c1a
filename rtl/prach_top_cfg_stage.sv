// Configuration command register of one partition. Synthesis merges the
// address and data registers of the five, whose inputs are the same, and the
// layout puts each valid register by the decode (flow/top_place.tcl).
module prach_top_cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic        command_load,
  input  logic [7:0]  command_addr,
  input  logic [63:0] command_data,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= command_valid;
    end
  end

  // Address and data take every beat of group 0 through a load enable on
  // their inputs rather than a clock gate: the enable comes from the tone
  // port, 320 ps into the cycle, and a gate's clock leads its flops.
  always_ff @(posedge clk) begin
    if (command_load) begin
      cfg_addr <= command_addr;
      cfg_data <= command_data;
    end
  end

endmodule
