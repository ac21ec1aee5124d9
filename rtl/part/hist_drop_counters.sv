// ----------------------------------------------------------------------------
// hist_drop_counters.sv : staging drop counts per macropixel
// ----------------------------------------------------------------------------
module hist_drop_counters
  import hist_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           drop_events [BANKS][MACROPIXELS],

  input  logic                 clear,
  input  logic [2:0]           clear_mp,
  output logic [DROP_BITS-1:0] drop_count  [MACROPIXELS]
);

  // --------------------------------------------------------------------------
  // Sum over the banks
  // --------------------------------------------------------------------------
  logic [5:0] added [MACROPIXELS];

  always_comb begin
    for (int mp = 0; mp < MACROPIXELS; mp++) begin
      added[mp] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        added[mp] = added[mp] + 6'(drop_events[bank][mp]);
    end
  end

  // --------------------------------------------------------------------------
  // Saturating counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mp = 0; mp < MACROPIXELS; mp++)
        drop_count[mp] <= '0;
    end else begin
      for (int mp = 0; mp < MACROPIXELS; mp++) begin
        logic [DROP_BITS:0] total;
        total = {1'b0, drop_count[mp]} + (DROP_BITS+1)'(added[mp]);
        if (clear && clear_mp == 3'(mp))
          drop_count[mp] <= '0;
        else if (total[DROP_BITS])
          drop_count[mp] <= '1;
        else
          drop_count[mp] <= total[DROP_BITS-1:0];
      end
    end
  end

endmodule
