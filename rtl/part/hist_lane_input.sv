// ----------------------------------------------------------------------------
// hist_lane_input.sv : pin registers of the lanes and slot control
// ----------------------------------------------------------------------------
module hist_lane_input
  import hist_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pix_row_valid,
  input  logic [4:0]                pix_row,
  input  logic                      pix_sf_end,
  input  logic [LANES-1:0]          pix_valid,
  input  time_t                     pin_time    [LANES],

  output logic                      slot_valid,
  output logic [4:0]                slot_row,
  output logic                      slot_end,
  output logic [LANES-1:0]          lane_valid,
  output time_t                     lane_time [LANES]
);

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_end   <= 1'b0;
    end else begin
      slot_valid <= pix_row_valid;
      slot_end   <= pix_sf_end & pix_row_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // The lanes load only with a valid row: every reader takes them under
  // slot_valid (through accept), and the enable becomes a clock gate.
  always_ff @(posedge clk) begin
    if (pix_row_valid) begin
      slot_row   <= pix_row;
      lane_valid <= pix_valid;
      lane_time  <= pin_time;
    end
  end

endmodule
