// ----------------------------------------------------------------------------
// hist_part.sv : histogram partition of 32 lanes and 4 banks
// ----------------------------------------------------------------------------
module hist_part
  import hist_pkg::*;
#(
  parameter int STAGE_ENTRIES = 4,
  parameter int SCAN_CHAINS   = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // Lanes and slot control
  input  logic                       pix_row_valid,
  input  logic [4:0]                 pix_row,
  input  logic                       pix_sf_end,
  input  logic [LANES-1:0]           pix_valid,
  input  logic [LANES*TIME_BITS-1:0] pix_time,
  input  logic                       pix_open,
  output logic [BANKS-1:0]           pix_issue,

  // Configuration
  input  logic [1:0]                 cfg_shape_w,
  input  logic [1:0]                 cfg_shape_h,
  input  logic [4:0]                 cfg_roi_col,
  input  logic [1:0]                 cfg_bin_width,
  input  logic                       cfg_win_we,
  input  logic [5:0]                 cfg_win_addr,
  input  window_t                    cfg_win_wdata,
  output window_t                    cfg_win_rdata,

  // Sweep
  input  logic                       pk_req,
  input  logic [2:0]                 pk_mp,
  input  logic [WORD_BITS-1:0]       pk_word,
  output logic                       pk_rvalid,
  output logic [31:0]                pk_rdata,
  output window_t                    pk_window,
  output logic [DROP_BITS-1:0]       pk_drops,

  // Count flush and mask load
  output logic                       st_cnt_valid,
  output logic [5:0]                 st_cnt_addr,
  output logic [2*COUNT_BITS-1:0]    st_cnt_data,
  input  logic                       st_mask_valid,
  input  logic [5:0]                 st_mask_addr,
  input  logic [1:0]                 st_mask_data
);

  // Scan chains are stitched after synthesis.
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = scan_en ^ (^scan_in);

  // --------------------------------------------------------------------------
  // Applied configuration
  // --------------------------------------------------------------------------

  // cfg_* change at the gap-end edge e and apply to the slot sampled at e,
  // which is in the slot stage in the cycle after e. The region shift and
  // the slot selection therefore take cfg_* from the pins. From the bin
  // units on, one register loaded at e+1 or later is early enough. The
  // sweep shares the merge's copy, as the configuration holds through a gap.
  logic [1:0] shape_h_q [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++)
        shape_h_q[bank] <= 2'd2;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        shape_h_q[bank] <= cfg_shape_h;
    end
  end

  // --------------------------------------------------------------------------
  // Lane input registers (edge n)
  // --------------------------------------------------------------------------

  // The lanes are registered as they arrive. Times and validity are shifted
  // to the region of interest in the slot stage, with the region column of
  // the slot's own cycle.
  time_t            pin_time    [LANES];
  logic             slot_valid;
  logic [4:0]       slot_row;
  logic             slot_end;
  logic [LANES-1:0] lane_valid;
  time_t            lane_time   [LANES];
  time_t            aligned_time [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pin_time
    assign pin_time[lane] = pix_time[lane*TIME_BITS +: TIME_BITS];
  end

  hist_lane_input u_lane_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_row_valid (pix_row_valid),
    .pix_row       (pix_row),
    .pix_sf_end    (pix_sf_end),
    .pix_valid     (pix_valid),
    .pin_time      (pin_time),
    .slot_valid    (slot_valid),
    .slot_row      (slot_row),
    .slot_end      (slot_end),
    .lane_valid    (lane_valid),
    .lane_time     (lane_time)
  );

  // --------------------------------------------------------------------------
  // Slot filter, masks and counters (n to n+1)
  // --------------------------------------------------------------------------
  logic       accept;
  logic       subframe_end;
  logic [2:0] window_band;
  logic       drop_clear;

  hist_slot_filter u_slot_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_valid         (slot_valid),
    .slot_band          (slot_row[4:2]),
    .slot_end           (slot_end),
    .open               (pix_open),
    .keep_band          (drop_clear),
    .accept             (accept),
    .subframe_end       (subframe_end),
    .window_band        (window_band)
  );

  logic [LANES-1:0]          unmasked;
  logic                      flush_valid;
  logic [5:0]                flush_addr;
  logic                      flush_next;
  logic [1:0]                flush_row_next;
  logic [2*COUNT_BITS-1:0]   flush_data;

  hist_mask_count u_mask_count (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .open           (pix_open),
    .accept         (accept),
    .row_in_band    (slot_row[1:0]),
    .row_next       (pix_row[1:0]),
    .lane_valid     (lane_valid),
    .unmasked       (unmasked),
    .mask_valid     (st_mask_valid),
    .mask_addr      (st_mask_addr),
    .mask_data      (st_mask_data),
    .flush_valid    (flush_valid),
    .flush_addr     (flush_addr),
    .flush_next     (flush_next),
    .flush_row_next (flush_row_next),
    .flush_data     (flush_data)
  );

  hist_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (subframe_end),
    .read_valid    (flush_valid),
    .read_addr     (flush_addr),
    .read_next     (flush_next),
    .read_row_next (flush_row_next),
    .read_data     (flush_data),
    .st_cnt_valid  (st_cnt_valid),
    .st_cnt_addr   (st_cnt_addr),
    .st_cnt_data   (st_cnt_data)
  );

  // --------------------------------------------------------------------------
  // Region alignment of the lanes (n to n+1)
  // --------------------------------------------------------------------------
  logic             unmasked_lane [LANES];
  logic             aligned_lane  [LANES];
  logic [LANES-1:0] aligned_valid;
  logic [4:0]       roi_col       [1];

  assign roi_col[0] = cfg_roi_col;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_valid_lane
    assign unmasked_lane[lane] = unmasked[lane];
    assign aligned_valid[lane] = aligned_lane[lane];
  end

  hist_roi_align #(
    .WIDTH  (TIME_BITS),
    .GROUPS (1)
  ) u_time_align (
    .roi_col   (roi_col),
    .lane_data (lane_time),
    .aligned   (aligned_time)
  );

  hist_roi_align #(
    .WIDTH  (1),
    .GROUPS (1)
  ) u_valid_align (
    .roi_col   (roi_col),
    .lane_data (unmasked_lane),
    .aligned   (aligned_lane)
  );

  // --------------------------------------------------------------------------
  // Window table
  // --------------------------------------------------------------------------
  // The band is the one of the slot at the lane registers, so the slot
  // registers take the windows of its subframe. In the gap it is the swept
  // subframe's band whenever a sweep result takes its window.
  window_t band_windows [MACROPIXELS];

  hist_window_table u_window_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_enable (cfg_win_we),
    .address      (cfg_win_addr),
    .write_data   (cfg_win_wdata),
    .read_data    (cfg_win_rdata),
    .band         (window_band),
    .band_windows (band_windows)
  );

  // --------------------------------------------------------------------------
  // Issue window
  // --------------------------------------------------------------------------
  logic issue_enable;

  hist_issue_ctrl u_issue_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (pix_open),
    .subframe_end (subframe_end),
    .issue_enable (issue_enable)
  );

  // --------------------------------------------------------------------------
  // Sweep port
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]     sweep_valid;
  addr_t                sweep_addr;
  logic [BANKS-1:0]     result_valid;
  logic [31:0]          result_data [BANKS];
  logic [3:0]           drop_events [BANKS][MACROPIXELS];
  logic [DROP_BITS-1:0] drop_count  [MACROPIXELS];
  logic [2:0]           drop_clear_mp;

  hist_sweep_port u_sweep_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .shape_h       (shape_h_q[0]),
    .pk_req        (pk_req),
    .pk_mp         (pk_mp),
    .pk_word       (pk_word),
    .sweep_valid   (sweep_valid),
    .sweep_addr    (sweep_addr),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .band_windows  (band_windows),
    .drop_count    (drop_count),
    .drop_clear    (drop_clear),
    .drop_clear_mp (drop_clear_mp),
    .pk_rvalid     (pk_rvalid),
    .pk_rdata      (pk_rdata),
    .pk_window     (pk_window),
    .pk_drops      (pk_drops)
  );

  hist_drop_counters u_drop_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .drop_events (drop_events),
    .clear       (drop_clear),
    .clear_mp    (drop_clear_mp),
    .drop_count  (drop_count)
  );

  // --------------------------------------------------------------------------
  // Bank paths
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] unused_clearing;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Slot registers (edge n+1) and bin units (edge n+2)
    logic [BANK_SLOTS-1:0] slot_taken;
    time_t                 slot_time   [BANK_SLOTS];
    window_t               slot_window [BANK_SLOTS];
    logic [2:0]            slot_mp     [BANK_SLOTS];
    slot_event_t           slot_events [BANK_SLOTS];
    logic [2:0]            event_mp    [BANK_SLOTS];

    hist_slot_select #(
      .BANK (bank)
    ) u_slot_select (
      .clk           (clk),
      .rst_n         (rst_n),
      .shape_w       (cfg_shape_w),
      .shape_h       (cfg_shape_h),
      .accept        (accept),
      .stage_valid   (slot_valid),
      .row_in_band   (slot_row[1:0]),
      .aligned_valid (aligned_valid),
      .aligned_time  (aligned_time),
      .band_windows  (band_windows),
      .slot_valid    (slot_taken),
      .slot_time     (slot_time),
      .slot_window   (slot_window),
      .slot_mp       (slot_mp)
    );

    for (genvar slot = 0; slot < BANK_SLOTS; slot++) begin : g_slot
      hist_bin_unit #(
        .BANK (bank)
      ) u_bin_unit (
        .clk        (clk),
        .rst_n      (rst_n),
        .shape_h    (cfg_shape_h),
        .bin_width  (cfg_bin_width),
        .valid      (slot_taken[slot]),
        .event_time (slot_time[slot]),
        .window     (slot_window[slot]),
        .mp         (slot_mp[slot]),
        .slot_event (slot_events[slot])
      );

      assign event_mp[slot] = location_macropixel(shape_h_q[bank], 2'(bank), slot_events[slot].addr[8:7]);
    end

    // Merge (edge n+3)
    logic [BANK_SLOTS-1:0] update_valid;
    addr_t                 update_addr   [BANK_SLOTS];
    logic [3:0]            update_inc_lo [BANK_SLOTS];
    logic [3:0]            update_inc_hi [BANK_SLOTS];
    logic [2:0]            update_mp     [BANK_SLOTS];

    hist_merge u_merge (
      .clk           (clk),
      .rst_n         (rst_n),
      .slot_events   (slot_events),
      .slot_mp       (event_mp),
      .update_valid  (update_valid),
      .update_addr   (update_addr),
      .update_inc_lo (update_inc_lo),
      .update_inc_hi (update_inc_hi),
      .update_mp     (update_mp)
    );

    // Staging (edge n+4)
    logic       op_valid;
    addr_t      op_addr;
    logic [7:0] op_inc_lo;
    logic [7:0] op_inc_hi;
    logic       op_clear;

    hist_staging #(
      .STAGE_ENTRIES (STAGE_ENTRIES)
    ) u_staging (
      .clk           (clk),
      .rst_n         (rst_n),
      .update_valid  (update_valid),
      .update_addr   (update_addr),
      .update_inc_lo (update_inc_lo),
      .update_inc_hi (update_inc_hi),
      .update_mp     (update_mp),
      .issue_enable  (issue_enable),
      .sweep_valid   (sweep_valid[bank]),
      .sweep_addr    (sweep_addr),
      .op_valid      (op_valid),
      .op_addr       (op_addr),
      .op_inc_lo     (op_inc_lo),
      .op_inc_hi     (op_inc_hi),
      .op_clear      (op_clear),
      .issue_strobe  (pix_issue[bank]),
      .drop_events   (drop_events[bank])
    );

    // Bank pipeline and SRAM
    hist_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .op_valid     (op_valid),
      .op_addr      (op_addr),
      .op_inc_lo    (op_inc_lo),
      .op_inc_hi    (op_inc_hi),
      .op_clear     (op_clear),
      .result_valid (result_valid[bank]),
      .result_data  (result_data[bank]),
      .clearing     (unused_clearing[bank])
    );
  end

endmodule
