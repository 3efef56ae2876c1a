// Weight sets in the two register files, and the staging of each beam's weights.
module prach_slice_weights
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_data,

  input  logic         accept,
  input  logic         running,
  input  logic [2:0]   beam,
  input  logic         beam_step,

  output logic         ready,           // beam 0 of the active set is staged
  output logic [255:0] current,         // weights of the beam in the lanes
  output logic         status_refused
);

  // COMMANDS
  logic       weight_address;
  logic       swap_address;
  logic       weight_command;
  logic       swap_command;
  logic       write_set;
  logic       set_in_use;
  logic       write_enable;
  logic       active_valid;
  logic       active_set;
  logic       read_set;
  logic [2:0] read_beam;

  assign weight_address = ~cfg_addr[7] & ~cfg_addr[5];
  assign swap_address = cfg_addr == CFG_SWAP;
  assign weight_command = cfg_valid & rst_n & weight_address;
  assign swap_command = cfg_valid & rst_n & swap_address;
  assign write_set = cfg_addr[6];

  // A write is refused for the active set, and for the old set during the C
  // cycles after a swap, while the closing tone still reads it. Commands and
  // swaps reach the slice at one latency, so the count runs in beat time.
  localparam int PROTECT_BITS = $clog2(C);

  logic [PROTECT_BITS-1:0] protect_count;
  logic                    protect_old;

  assign protect_old = protect_count != '0;
  assign set_in_use = active_valid & ((write_set == active_set) | protect_old);
  assign write_enable = weight_command & ~set_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_count <= '0;
    end else if (swap_command & active_valid) begin
      protect_count <= PROTECT_BITS'(C - 1);
    end else if (protect_old) begin
      protect_count <= protect_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
    end else begin
      status_refused <= cfg_valid & ~(weight_address | swap_address) | weight_command & set_in_use;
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

  // READ SCHEDULE
  // Beam b + 1 is read in the last cycle of beam b - 1 and the first cycle of
  // beam b. The read for beam 1 goes out with the accepted beat, and beam 0
  // of the next tone is read from the set active at that time.
  logic       refetch;
  logic       fetch_first;
  logic       fetch_second;
  logic       fetch_third;
  logic [2:0] first_beam;
  logic       first_set;
  logic       late_swap;
  logic       refetch_done;

  assign refetch = ~ready & active_valid & ~running & ~fetch_second & ~fetch_third & rst_n;
  assign fetch_first = accept | beam_step & rst_n | refetch;
  assign first_beam = refetch ? 3'd0 : beam + 3'd2;
  assign first_set = (first_beam != 3'd0) ? read_set : active_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_second <= 1'b0;
      fetch_third <= 1'b0;
      read_set <= 1'b0;
      read_beam <= 3'd0;
    end else begin
      fetch_second <= fetch_first;
      fetch_third <= fetch_second;
      if (fetch_first) begin
        read_set <= first_set;
        read_beam <= first_beam;
      end
    end
  end

  // STAGED BEAM 0
  // A swap from the cycle in which beam 0 is read until the next beat comes
  // too late for that read, so beam 0 is read again before a beat is taken.
  assign late_swap = swap_command & ((beam == 3'd7) | beam_step & (beam == 3'd6));
  assign refetch_done = fetch_third & ~running & (read_set == active_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (late_swap) begin
      ready <= 1'b0;
    end else if (refetch_done) begin
      ready <= 1'b1;
    end
  end

  // MACROS
  // Word (set, beam, quad) lies in macro quad[0] at {set, beam, quad[1]}, so
  // one read of both macros gives eight antennas.
  logic       read_enable;
  logic [5:0] read_address;
  logic [1:0][63:0] read_word;

  assign read_enable = fetch_first | fetch_second;
  assign read_address = fetch_second ? {1'b0, read_set, read_beam, 1'b1} : {1'b0, first_set, first_beam, 1'b0};

  // WRITE PORT REGISTERS
  // The configuration port reaches the macros' write pins through a register,
  // so no path runs from a partition port into a macro. The write lands one
  // cycle after its command, and that is never seen: it goes to a set that is
  // not read until a swap, which comes at least one cycle after the write's
  // command, and the first read of the new set is taken one cycle after the
  // swap, so the write is in the macro a cycle before that read.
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
    if (write_enable) begin
      write_address <= {1'b0, cfg_addr[6], cfg_addr[4:2], cfg_addr[1]};
      write_data <= cfg_data;
    end
  end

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
  logic         high_clk;
  logic         current_clk;
  logic [127:0] next_low;
  logic [127:0] next_high;

  prach_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (fetch_second),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  prach_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (fetch_third),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  prach_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (accept | beam_step),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge low_clk) begin
    next_low <= read_word;
  end

  always_ff @(posedge high_clk) begin
    next_high <= read_word;
  end

  always_ff @(posedge current_clk) begin
    current <= {next_high, next_low};
  end

endmodule
