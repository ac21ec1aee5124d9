// ----------------------------------------------------------------------------
// hist_roi_align.sv : lane shift to the region of interest
// ----------------------------------------------------------------------------
module hist_roi_align
  import hist_pkg::*;
#(
  parameter int WIDTH  = 1,
  parameter int GROUPS = 1
) (
  input  logic [4:0]       roi_col     [GROUPS],
  input  logic [WIDTH-1:0] lane_data   [LANES],
  output logic [WIDTH-1:0] aligned     [LANES]
);

  localparam int STAGES = 5;

  // --------------------------------------------------------------------------
  // Logarithmic shifter
  // --------------------------------------------------------------------------

  // Aligned lane j takes lane roi_col + j, and zero past the last lane. Each
  // group of lanes has its own copy of roi_col to keep the select fan-out
  // low.
  logic [WIDTH-1:0] stage_data [STAGES+1][LANES];

  always_comb begin
    stage_data[0] = lane_data;

    for (int stage = 0; stage < STAGES; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!roi_col[lane / (LANES / GROUPS)][stage])
          stage_data[stage+1][lane] = stage_data[stage][lane];
        else if (lane + (1 << stage) < LANES)
          stage_data[stage+1][lane] = stage_data[stage][lane + (1 << stage)];
        else
          stage_data[stage+1][lane] = '0;
      end
    end
  end

  assign aligned = stage_data[STAGES];

endmodule
