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

  // The sum is registered before it is added, which costs a cycle that the
  // sweep of a macropixel's word 0, many cycles after its last drop, leaves
  // free.
  logic [5:0] added [MACROPIXELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mp = 0; mp < MACROPIXELS; mp++)
        added[mp] <= '0;
    end else begin
      for (int mp = 0; mp < MACROPIXELS; mp++)
        added[mp] <= 6'(drop_events[0][mp]) + 6'(drop_events[1][mp]) +
                     6'(drop_events[2][mp]) + 6'(drop_events[3][mp]);
    end
  end

  // --------------------------------------------------------------------------
  // Saturating counters
  // --------------------------------------------------------------------------

  // The upper bits are incremented beside the add of the lower ones and
  // picked by its carry.
  localparam int LOW_BITS = 6;

  function automatic logic [DROP_BITS-1:0] add_saturate(input logic [DROP_BITS-1:0] value,
                                                         input logic [5:0]           inc);
    logic [LOW_BITS:0]             low;
    logic [DROP_BITS-LOW_BITS-1:0] high_up;
    logic [DROP_BITS-LOW_BITS-1:0] high;
    low     = {1'b0, value[LOW_BITS-1:0]} + {1'b0, inc};
    high_up = value[DROP_BITS-1:LOW_BITS] + 1'b1;
    high    = low[LOW_BITS] ? high_up : value[DROP_BITS-1:LOW_BITS];
    if (low[LOW_BITS] && (&value[DROP_BITS-1:LOW_BITS]))
      return '1;
    return {high, low[LOW_BITS-1:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mp = 0; mp < MACROPIXELS; mp++)
        drop_count[mp] <= '0;
    end else begin
      for (int mp = 0; mp < MACROPIXELS; mp++) begin
        if (clear && clear_mp == 3'(mp))
          drop_count[mp] <= '0;
        else
          drop_count[mp] <= add_saturate(drop_count[mp], added[mp]);
      end
    end
  end

endmodule
