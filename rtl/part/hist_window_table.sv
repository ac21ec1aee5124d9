// ----------------------------------------------------------------------------
// hist_window_table.sv : window offsets per band and macropixel
// ----------------------------------------------------------------------------
module hist_window_table
  import hist_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       write_enable,
  input  logic [5:0] address,
  input  window_t    write_data,
  output window_t    read_data,

  input  logic [2:0] band,
  output window_t    band_windows [MACROPIXELS]
);

  window_t table_q [BANDS][MACROPIXELS];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Each entry has its own clock gate, so a write needs no hold multiplexer
  // on the other entries of its band row.
  for (genvar row = 0; row < BANDS; row++) begin : g_row
    for (genvar mp = 0; mp < MACROPIXELS; mp++) begin : g_entry
      logic    entry_clk;
      window_t entry;

      hist_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && address == 6'(row*8 + mp)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= '0;
        else
          entry <= write_data;
      end

      assign table_q[row][mp] = entry;
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_data <= table_q[address[5:3]][address[2:0]];
  end

  assign band_windows = table_q[band];

endmodule
