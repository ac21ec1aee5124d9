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
  // Band rows
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < BANDS; row++) begin : g_row
    logic    row_clk;
    window_t row_windows [MACROPIXELS];

    hist_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && address[5:3] == row),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int mp = 0; mp < MACROPIXELS; mp++)
          row_windows[mp] <= '0;
      end else begin
        for (int mp = 0; mp < MACROPIXELS; mp++)
          if (address[2:0] == 3'(mp))
            row_windows[mp] <= write_data;
      end
    end

    assign table_q[row] = row_windows;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_data <= table_q[address[5:3]][address[2:0]];
  end

  assign band_windows = table_q[band];

endmodule
