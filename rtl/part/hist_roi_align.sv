// ----------------------------------------------------------------------------
// hist_roi_align.sv : lane shift to the region of interest
// ----------------------------------------------------------------------------
module hist_roi_align
  import hist_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [4:0]       roi_col,
  input  logic [1:0]       row_in_band,
  input  logic [LANES-1:0] events,
  input  time_t            lane_time [LANES],

  output logic [1:0]       aligned_row,
  output logic [LANES-1:0] aligned_valid,
  output time_t            aligned_time [LANES]
);

  localparam int STAGES = 5;

  // --------------------------------------------------------------------------
  // Logarithmic shifter
  // --------------------------------------------------------------------------
  logic [LANES-1:0] valid_stage [STAGES+1];
  time_t            time_stage  [STAGES+1][LANES];

  always_comb begin
    valid_stage[0] = events;
    time_stage[0]  = lane_time;

    for (int stage = 0; stage < STAGES; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!roi_col[stage]) begin
          valid_stage[stage+1][lane] = valid_stage[stage][lane];
          time_stage[stage+1][lane]  = time_stage[stage][lane];
        end else if (lane + (1 << stage) < LANES) begin
          valid_stage[stage+1][lane] = valid_stage[stage][lane + (1 << stage)];
          time_stage[stage+1][lane]  = time_stage[stage][lane + (1 << stage)];
        end else begin
          valid_stage[stage+1][lane] = 1'b0;
          time_stage[stage+1][lane]  = time_stage[stage][lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aligned lane registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aligned_valid <= '0;
    else
      aligned_valid <= valid_stage[STAGES];
  end

  always_ff @(posedge clk) begin
    aligned_row  <= row_in_band;
    aligned_time <= time_stage[STAGES];
  end

endmodule
