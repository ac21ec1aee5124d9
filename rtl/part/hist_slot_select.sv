// ----------------------------------------------------------------------------
// hist_slot_select.sv : fixed lane and window choice per bank slot
// ----------------------------------------------------------------------------
module hist_slot_select
  import hist_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            shape_w,
  input  logic [1:0]            shape_h,
  input  logic                  accept,
  input  logic                  stage_valid,
  input  logic [1:0]            row_in_band,
  input  logic [LANES-1:0]      aligned_valid,
  input  time_t                 aligned_time [LANES],
  input  window_t               band_windows [MACROPIXELS],

  output logic [BANK_SLOTS-1:0] slot_valid,
  output time_t                 slot_time    [BANK_SLOTS],
  output window_t               slot_window  [BANK_SLOTS],
  output logic [2:0]            slot_mp      [BANK_SLOTS]
);

  // --------------------------------------------------------------------------
  // Lane map
  // --------------------------------------------------------------------------

  // Aligned lane of a slot for one shape, -1 where the slot is unused
  function automatic int slot_lane(input int slot, input int w_log, input int h_log);
    int width;
    width = 1 << w_log;
    if (h_log == 2) begin
      if (slot < width)
        return width*BANK + slot;
      if (slot < 2*width)
        return width*(BANK + 4) + slot - width;
      return -1;
    end
    if (slot >= width)
      return -1;
    if (h_log == 1)
      return width*BANK + slot;
    return width*(BANK/2) + slot;
  endfunction

  // Whether a lane is the slot's lane for any shape
  function automatic bit lane_candidate(input int slot, input int lane);
    for (int h = 0; h < 3; h++)
      for (int w = 0; w < 3; w++)
        if (slot_lane(slot, w, h) == lane)
          return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shape
  // --------------------------------------------------------------------------

  // The shape at the ports applies to the slot in this stage, the slot
  // sampled at the gap-end edge included, so its decodes are combinational:
  // the height for the windows, and for each slot one select per lane it can
  // take.
  logic [1:0] w_log;
  logic [1:0] h_log;
  logic       tall;
  logic       middle;

  assign w_log  = shape_log2(shape_w);
  assign h_log  = shape_log2(shape_h);
  assign tall   = h_log == 2'd2;
  assign middle = h_log == 2'd1;

  logic [LANES-1:0] pick [BANK_SLOTS];

  for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : g_pick_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pick_lane
      if (lane_candidate(slot, lane)) begin : g_candidate
        always_comb begin
          pick[slot][lane] = 1'b0;
          for (int h = 0; h < 3; h++)
            for (int w = 0; w < 3; w++)
              if (slot_lane(slot, w, h) == lane)
                pick[slot][lane] = pick[slot][lane] || (h_log == 2'(h) && w_log == 2'(w));
        end
      end else begin : g_other
        assign pick[slot][lane] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  // A slot reaches at most two macropixels of a bank: the lower one, which
  // depends on the shape and row, and in 4-high shapes the fixed upper one.
  logic [2:0] mp_low;
  logic [2:0] mp_low_q;
  window_t    window_low_q;
  window_t    window_high_q;

  always_comb begin
    if (tall)
      mp_low = 3'(BANK);
    else if (middle)
      mp_low = {row_in_band[1], 2'(BANK)};
    else
      mp_low = {row_in_band, 1'(BANK/2)};
  end

  // Loaded only behind a valid row (stage_valid, which accept implies):
  // the bin units read them under slot_valid alone.
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      mp_low_q      <= mp_low;
      window_low_q  <= band_windows[mp_low];
      window_high_q <= band_windows[BANK + 4];
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [BANK_SLOTS-1:0] lane_valid;
  time_t                 lane_time  [BANK_SLOTS];
  logic [BANK_SLOTS-1:0] upper;
  logic [BANK_SLOTS-1:0] upper_q;

  for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : g_slot
    always_comb begin
      lane_valid[slot] = |(pick[slot] & aligned_valid);
      lane_time[slot]  = '0;
      for (int lane = 0; lane < LANES; lane++)
        lane_time[slot] = lane_time[slot] | ({TIME_BITS{pick[slot][lane]}} & aligned_time[lane]);
    end

    // Slots past the macropixel width take the upper one in 4-high shapes
    assign upper[slot] = h_log == 2'd2 && slot >= (1 << w_log);
  end

  // --------------------------------------------------------------------------
  // Slot registers (edge n+1)
  // --------------------------------------------------------------------------

  // The accept decision comes last, because open arrives late from the top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= lane_valid & {BANK_SLOTS{accept}};
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      slot_time <= lane_time;
      upper_q   <= upper;
    end
  end

  for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : g_window
    assign slot_mp[slot]     = upper_q[slot] ? 3'(BANK + 4) : mp_low_q;
    assign slot_window[slot] = upper_q[slot] ? window_high_q : window_low_q;
  end

endmodule
