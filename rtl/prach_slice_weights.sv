// Weight sets in the two register files, beam 0 of each set in flops, and the staging of each beam.
module prach_slice_weights
  import prach_pkg::*;
#(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic [7:0]            cfg_addr,
  input  logic [63:0]           cfg_data,

  input  logic                  accept,
  input  logic [2:0]            beam,
  input  logic [INDEX_BITS-1:0] antenna,
  input  logic                  beam_step,

  output logic                  ready,           // a weight set is active
  output logic [255:0]          weights,         // weights of the beam in the lanes
  output logic                  status_refused
);

  // COMMANDS
  logic       weight_address;
  logic       swap_address;
  logic       weight_command;
  logic       swap_command;
  logic       write_set;
  logic [1:0] set_open;               // a write to the set is taken
  logic       write_enable;
  logic       active_valid;
  logic       active_set;
  logic       tone_set;               // set of a tone taken in this cycle

  // The top sends a slice weight writes and swaps alone, so bit 7 is enough to
  // tell a swap, which keeps the decode short ahead of the tone's set select.
  assign weight_address = ~cfg_addr[7] & ~cfg_addr[5];
  assign swap_address = cfg_addr[7];
  assign weight_command = cfg_valid & rst_n & weight_address;
  assign swap_command = cfg_valid & rst_n & swap_address;
  assign write_set = cfg_addr[6];

  // A swap command is on the port in the cycle after group 0's beat, which is
  // the cycle in which the next tone can be taken, so it sets that tone's set
  // at once. A swap that meets a taken tone follows the first one and always
  // names the other set. Acceptance waits for the registered state, which
  // keeps the port off the tone gates' enables.
  assign ready = active_valid;
  assign tone_set = active_set ^ swap_command;

  // A write is refused for the active set, and for the old set during the C
  // cycles after a swap, while the closing tone still reads it. Commands and
  // swaps reach the slice at one latency, so the count runs in beat time. The
  // refusal is kept registered per set, so that the write enables decode the
  // port's address alone.
  localparam int PROTECT_BITS = $clog2(C);

  logic [PROTECT_BITS-1:0] protect_count;
  logic                    next_valid;
  logic                    next_set;
  logic                    next_protect;

  assign next_valid = active_valid | swap_command;
  assign next_set = swap_command ? cfg_data[0] : active_set;
  assign next_protect = swap_command & active_valid | (protect_count > PROTECT_BITS'(1));
  assign write_enable = weight_command & set_open[write_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_count <= '0;
    end else if (swap_command & active_valid) begin
      protect_count <= PROTECT_BITS'(C - 1);
    end else if (protect_count != '0) begin
      protect_count <= protect_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_open <= 2'b11;
    end else begin
      for (int set = 0; set < 2; set++) begin
        set_open[set] <= ~(next_valid & ((next_set == 1'(set)) | next_protect));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
    end else begin
      status_refused <= cfg_valid & ~(weight_address | swap_address) | weight_command & ~set_open[write_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_set <= 1'b0;
    end else if (swap_command) begin
      active_valid <= 1'b1;
      active_set <= cfg_data[0];
    end
  end

  // WRITE PORT REGISTERS
  // The configuration port reaches the macros' write pins and beam 0's flops
  // through a register, so a word lands one cycle after its command and no
  // port drives a macro or a gate enable. The registers take every weight
  // command, refused or not, so that their load enable does not wait for the
  // refusal.
  logic [1:0]  write_half;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 2'b00;
    end else begin
      write_half <= {write_enable & cfg_addr[0], write_enable & ~cfg_addr[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (weight_command) begin
      write_address <= {1'b0, cfg_addr[6], cfg_addr[4:2], cfg_addr[1]};
      write_data <= cfg_data;
    end
  end

  // BEAM 0
  // Beam 0 of both sets is kept in flops, which the lanes read from the cycle
  // after a tone is taken. A tone taken one cycle after a swap that follows a
  // write thus finds the word, which lands two cycles after the write's beat.
  // These flops hold weights through reset as the macros do, so their gates
  // are the kit's cell alone, closed in reset, not the wrapper that opens.
  logic [1:0][3:0][63:0] first_beam;

  for (genvar set = 0; set < 2; set++) begin : g_first_set
    for (genvar quad = 0; quad < 4; quad++) begin : g_first_quad
      logic        word_clk;
      logic [63:0] word;

      ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (write_half[quad % 2] & (write_address == {1'b0, 1'(set), 3'b000, 1'(quad / 2)})),
        .SE   (scan_en),
        .GCLK (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign first_beam[set][quad] = word;
    end
  end

  // TONE'S SET
  logic beam_zero;
  logic lane_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_zero <= 1'b0;
    end else if (accept) begin
      beam_zero <= 1'b1;
    end else if (beam_step) begin
      beam_zero <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lane_set <= tone_set;
    end
  end

  // READ SCHEDULE
  // Beam b + 1 is read from the tone's set in the first cycle of beam b (its
  // first half) and in the last but one (its second half), and the second
  // half goes straight into the lanes' register at the beam step. Every read
  // starts from registers, after any write to the set has landed.
  logic       read_low;
  logic       read_high;
  logic       capture_low;
  logic       read_enable;
  logic [5:0] read_address;
  logic [1:0][63:0] read_word;

  assign read_low = (beam != 3'd7) & (antenna == '0);
  assign read_high = (beam != 3'd7) & (antenna == INDEX_BITS'(K - 2));
  assign read_enable = read_low | read_high;
  assign read_address = {1'b0, lane_set, beam + 3'd1, read_high};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_low <= 1'b0;
    end else begin
      capture_low <= read_low;
    end
  end

  // MACROS
  // Word (set, beam, quad) lies in macro quad[0] at {set, beam, quad[1]}, so
  // one read of both macros gives eight antennas.
  for (genvar half = 0; half < 2; half++) begin : g_macro
    prach_rf_64x64 u_weights (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_word[half]),
      .wen   (write_half[half]),
      .waddr (write_address),
      .wdata (write_data)
    );
  end

  // STAGING REGISTERS
  logic         low_clk;
  logic         current_clk;
  logic [127:0] next_low;
  logic [255:0] current;

  prach_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (capture_low),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  prach_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (beam_step),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge low_clk) begin
    next_low <= read_word;
  end

  always_ff @(posedge current_clk) begin
    current <= {read_word, next_low};
  end

  assign weights = beam_zero ? first_beam[lane_set] : current;

endmodule
