// Configuration command register placed beside one partition.
module prach_top_cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        command_valid,
  input  logic        command_load,
  input  logic [7:0]  command_addr,
  input  logic [63:0] command_data,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data
);

  logic command_clk;

  prach_clock_gate u_gate (
    .clk       (clk),
    .enable    (command_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= command_valid;
    end
  end

  always_ff @(posedge command_clk) begin
    cfg_addr <= command_addr;
    cfg_data <= command_data;
  end

endmodule
