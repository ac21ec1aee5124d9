// ----------------------------------------------------------------------------
// part_smoke_tb.sv : partition smoke testbench over three shapes
// ----------------------------------------------------------------------------
module part_smoke_tb;
  import hist_pkg::*;

  parameter int SEED = 7;

  // --------------------------------------------------------------------------
  // Clock, reset and edge count
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   edge_count = 0;

  always #5 clk = ~clk;

  // Counted on the falling edge, so every process reads the index of the
  // rising edge it runs at.
  always @(negedge clk)
    edge_count <= edge_count + 1;

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------
  logic                       pix_row_valid = 1'b0;
  logic [4:0]                 pix_row       = '0;
  logic                       pix_sf_end    = 1'b0;
  logic [LANES-1:0]           pix_valid     = '0;
  logic [LANES*TIME_BITS-1:0] pix_time      = '0;
  logic                       pix_open      = 1'b0;
  logic [BANKS-1:0]           pix_issue;

  logic [1:0]                 cfg_shape_w   = 2'd2;
  logic [1:0]                 cfg_shape_h   = 2'd2;
  logic [4:0]                 cfg_roi_col   = '0;
  logic [1:0]                 cfg_bin_width = '0;
  logic                       cfg_win_we    = 1'b0;
  logic [5:0]                 cfg_win_addr  = '0;
  window_t                    cfg_win_wdata = '0;
  window_t                    cfg_win_rdata;

  logic                       pk_req  = 1'b0;
  logic [2:0]                 pk_mp   = '0;
  logic [WORD_BITS-1:0]       pk_word = '0;
  logic                       pk_rvalid;
  logic [31:0]                pk_rdata;
  window_t                    pk_window;
  logic [DROP_BITS-1:0]       pk_drops;

  logic                       st_cnt_valid;
  logic [5:0]                 st_cnt_addr;
  logic [2*COUNT_BITS-1:0]    st_cnt_data;
  logic                       st_mask_valid = 1'b0;
  logic [5:0]                 st_mask_addr  = '0;
  logic [1:0]                 st_mask_data  = '0;
  logic [31:0]                scan_out;

  hist_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .pix_row_valid (pix_row_valid),
    .pix_row       (pix_row),
    .pix_sf_end    (pix_sf_end),
    .pix_valid     (pix_valid),
    .pix_time      (pix_time),
    .pix_open      (pix_open),
    .pix_issue     (pix_issue),
    .cfg_shape_w   (cfg_shape_w),
    .cfg_shape_h   (cfg_shape_h),
    .cfg_roi_col   (cfg_roi_col),
    .cfg_bin_width (cfg_bin_width),
    .cfg_win_we    (cfg_win_we),
    .cfg_win_addr  (cfg_win_addr),
    .cfg_win_wdata (cfg_win_wdata),
    .cfg_win_rdata (cfg_win_rdata),
    .pk_req        (pk_req),
    .pk_mp         (pk_mp),
    .pk_word       (pk_word),
    .pk_rvalid     (pk_rvalid),
    .pk_rdata      (pk_rdata),
    .pk_window     (pk_window),
    .pk_drops      (pk_drops),
    .st_cnt_valid  (st_cnt_valid),
    .st_cnt_addr   (st_cnt_addr),
    .st_cnt_data   (st_cnt_data),
    .st_mask_valid (st_mask_valid),
    .st_mask_addr  (st_mask_addr),
    .st_mask_data  (st_mask_data)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  int      errors = 0;
  int      checks = 0;
  int      expected_hist  [MACROPIXELS][512];
  int      expected_count [ROWS_IN_BAND][LANES];
  int      expected_total [MACROPIXELS];
  window_t windows   [BANDS][MACROPIXELS];
  bit      mask_next [ROWS_IN_BAND][LANES];
  bit      mask_cur  [ROWS_IN_BAND][LANES];
  int      band      = 0;
  bit      burst     = 1'b0;
  int      result_latency = -1;
  int unsigned random_state = SEED;

  function automatic int next_random(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("ERROR edge %0d: %s", edge_count, what);
    end
  endtask

  // Histogram position of one event under the applied configuration
  function automatic int event_bin(int lane, int row, int event_time, output int mp);
    int width;
    int height;
    int across;
    int column;
    int diff;
    width  = 1 << shape_log2(cfg_shape_w);
    height = 1 << shape_log2(cfg_shape_h);
    across = (height == 4) ? 8 : ((height == 2) ? 4 : 2);
    mp     = -1;
    if (lane < int'(cfg_roi_col))
      return -1;
    column = (lane - int'(cfg_roi_col)) / width;
    if (column >= across)
      return -1;
    if (height == 4)
      mp = column;
    else if (height == 2)
      mp = (row / 2) * 4 + column;
    else
      mp = row * 2 + column;
    diff = event_time - int'(windows[band][mp]);
    if (diff < 0 || diff >= (512 << cfg_bin_width))
      return -1;
    return diff >> cfg_bin_width;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  // Inputs change a little after the rising edge, so the monitors and the
  // partition both see them at the next edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask
  task automatic write_window(int win_band, int mp, int value);
    step();
    cfg_win_we    <= 1'b1;
    cfg_win_addr  <= 6'(win_band * 8 + mp);
    cfg_win_wdata <= 12'(value);
    windows[win_band][mp] = 12'(value);
    step();
    cfg_win_we    <= 1'b0;
    repeat (2) step();
    check(cfg_win_rdata == 12'(value), "window read-back");
  endtask

  // One slot of the band in flight; accepted tells whether it is counted
  task automatic send_slot(int row, bit last, int events, bit accepted);
    logic [LANES-1:0]           valid;
    logic [LANES*TIME_BITS-1:0] times;
    valid = '0;
    times = '0;
    for (int e = 0; e < events; e++) begin
      int lane;
      int event_time;
      int span;
      lane = next_random(LANES);
      if (valid[lane])
        continue;
      span       = 512 << cfg_bin_width;
      event_time = int'(windows[band][next_random(MACROPIXELS)]) + next_random(span + 64) - 32;
      if (event_time < 0)
        event_time = 0;
      if (event_time > 4095)
        event_time = 4095;
      valid[lane]                        = 1'b1;
      times[lane*TIME_BITS +: TIME_BITS] = 12'(event_time);
      if (accepted) begin
        int mp;
        int bin;
        expected_count[row][lane]++;
        bin = event_bin(lane, row, event_time, mp);
        if (bin >= 0 && !mask_cur[row][lane]) begin
          if (burst)
            expected_total[mp]++;
          else
            expected_hist[mp][bin]++;
        end
      end
    end

    step();
    pix_row_valid <= 1'b1;
    pix_row       <= 5'(band * 4 + row);
    pix_sf_end    <= last;
    pix_valid     <= valid;
    pix_time      <= times;
  endtask

  task automatic end_slots();
    step();
    pix_row_valid <= 1'b0;
    pix_sf_end    <= 1'b0;
    pix_valid     <= '0;
  endtask

  // Top-side gap: close, sweep every word, load masks, apply config, open
  // Called on the edge before sf, right after the last slot is driven
  task automatic run_gap(bit accepted, int next_w, int next_h, int next_roi, int next_bw);
    end_slots();

    // open falls on edge sf+1
    step();
    pix_open <= 1'b0;

    // sweep sampled from edge sf+9
    repeat (7) step();
    for (int index = 0; index < MACROPIXELS * 256; index++) begin
      pk_req  <= 1'b1;
      pk_mp   <= 3'(index / 256);
      pk_word <= 8'(index % 256);
      step();
    end
    pk_req <= 1'b0;
    repeat (12) step();

    // next band's masks: one random pixel per row
    for (int row = 0; row < ROWS_IN_BAND; row++)
      for (int lane = 0; lane < LANES; lane++)
        mask_next[row][lane] = 1'b0;
    for (int row = 0; row < ROWS_IN_BAND; row++)
      mask_next[row][next_random(LANES)] = 1'b1;
    for (int address = 0; address < 64; address++) begin
      st_mask_valid <= 1'b1;
      st_mask_addr  <= 6'(address);
      st_mask_data  <= {mask_next[address / 16][2 * (address % 16) + 1],
                        mask_next[address / 16][2 * (address % 16)]};
      step();
    end
    st_mask_valid <= 1'b0;
    repeat (4) step();

    // gap end
    pix_open      <= 1'b1;
    cfg_shape_w   <= 2'(next_w);
    cfg_shape_h   <= 2'(next_h);
    cfg_roi_col   <= 5'(next_roi);
    cfg_bin_width <= 2'(next_bw);
    mask_cur = mask_next;
    step();
    for (int m = 0; m < MACROPIXELS; m++) begin
      for (int bin = 0; bin < 512; bin++)
        expected_hist[m][bin] = 0;
      expected_total[m] = 0;
    end
    for (int row = 0; row < ROWS_IN_BAND; row++)
      for (int lane = 0; lane < LANES; lane++)
        expected_count[row][lane] = 0;
    repeat (3) step();
    if (accepted)
      band = (band + 1) % BANDS;
  endtask

  // --------------------------------------------------------------------------
  // Edge monitor
  // --------------------------------------------------------------------------

  // Edges are taken from what the partition samples, so the figures do not
  // depend on how the stimulus processes are scheduled.
  int sf_sampled;
  int request_sampled;

  always @(posedge clk) begin
    if (pix_row_valid && pix_sf_end)
      sf_sampled = edge_count;
    if (pk_req && pk_mp == 3'd0 && pk_word == 8'd0)
      request_sampled = edge_count;
  end

  // --------------------------------------------------------------------------
  // Flush monitor
  // --------------------------------------------------------------------------
  int flush_seen = 0;
  int flush_first_edge;

  always @(posedge clk) begin
    if (st_cnt_valid) begin
      int row;
      int pair;
      row  = int'(st_cnt_addr) / 16;
      pair = int'(st_cnt_addr) % 16;
      if (flush_seen % 64 == 0)
        flush_first_edge = edge_count - 1;
      check(int'(st_cnt_addr) == flush_seen % 64, "flush beat order");
      check(st_cnt_data[14:0]  == 15'(expected_count[row][2*pair]), $sformatf("flush count row %0d lane %0d got %0d want %0d", row, 2*pair, st_cnt_data[14:0], expected_count[row][2*pair]));
      check(st_cnt_data[29:15] == 15'(expected_count[row][2*pair+1]), $sformatf("flush count row %0d lane %0d", row, 2*pair+1));
      flush_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep monitor
  // --------------------------------------------------------------------------
  int results        = 0;
  int counted_events = 0;
  int dropped_events = 0;
  int hist_total   [MACROPIXELS];
  int drops_seen   [MACROPIXELS];

  always @(posedge clk) begin
    if (pk_rvalid) begin
      int mp;
      int word;
      int low;
      int high;
      mp   = (results / 256) % MACROPIXELS;
      word = results % 256;
      if (results % 2048 == 0)
        result_latency = edge_count - 1 - request_sampled;
      low  = int'(pk_rdata[15:0]);
      high = int'(pk_rdata[31:16]);
      if (!burst) begin
        check(low  == expected_hist[mp][2*word],   $sformatf("mp %0d bin %0d got %0d want %0d", mp, 2*word, low, expected_hist[mp][2*word]));
        check(high == expected_hist[mp][2*word+1], $sformatf("mp %0d bin %0d got %0d want %0d", mp, 2*word+1, high, expected_hist[mp][2*word+1]));
      end
      if (word == 0) begin
        check(pk_window == windows[band][mp], "window with first word");
        hist_total[mp] = 0;
        drops_seen[mp] = int'(pk_drops);
        dropped_events = dropped_events + int'(pk_drops);
        if (!burst)
          check(pk_drops == 16'd0, "no drops when slots are spaced");
      end
      hist_total[mp] = hist_total[mp] + low + high;
      counted_events = counted_events + low + high;
      if (burst && word == 255)
        check(hist_total[mp] + drops_seen[mp] == expected_total[mp],
              $sformatf("burst mp %0d: %0d counted + %0d dropped, want %0d", mp, hist_total[mp], drops_seen[mp], expected_total[mp]));
      results++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic subframe(int slots, int events, bit accepted, bit spaced);
    for (int slot = 0; slot < slots; slot++) begin
      send_slot(next_random(ROWS_IN_BAND), slot == slots - 1, events, accepted);
      if (spaced && slot != slots - 1) begin
        end_slots();
        repeat (10) step();
      end
    end
  endtask

  task automatic report_counts();
    $display("  swept %0d events, %0d dropped", counted_events, dropped_events);
    counted_events = 0;
    dropped_events = 0;
  endtask

  initial begin
    for (int m = 0; m < MACROPIXELS; m++)
      for (int bin = 0; bin < 512; bin++)
        expected_hist[m][bin] = 0;
    for (int m = 0; m < MACROPIXELS; m++)
      expected_total[m] = 0;

    repeat (12) step();
    rst_n <= 1'b1;

    // windows of every band, clamped to the bin width of its subframe
    for (int b = 0; b < BANDS; b++)
      for (int m = 0; m < MACROPIXELS; m++)
        write_window(b, m, next_random(4096 - (b == 5 ? 4096 : 1024) + 1));

    // reset clear, then open
    while (edge_count < 530)
      step();
    pix_open <= 1'b1;
    repeat (2) step();

    // band 0: first subframe after reset, dropped
    $display("subframe band 0 (dropped after reset)");
    subframe(3, 8, 1'b0, 1'b1);
    run_gap(1'b0, 2, 2, 0, 0);
    band = 1;

    // band 1: 4x4, spaced slots
    $display("subframe band 1, shape 4x4, roi 0, bin width 0");
    subframe(24, 24, 1'b1, 1'b1);
    run_gap(1'b1, 1, 1, 3, 1);
    report_counts();

    // band 2: 2x2, region from column 3, bin width 1
    $display("subframe band 2, shape 2x2, roi 3, bin width 1");
    subframe(24, 24, 1'b1, 1'b1);
    run_gap(1'b1, 2, 0, 1, 0);
    report_counts();

    // band 3: 4x1, region from column 1
    $display("subframe band 3, shape 4x1, roi 1, bin width 0");
    subframe(24, 24, 1'b1, 1'b1);
    run_gap(1'b1, 0, 0, 5, 2);
    report_counts();

    // band 4: 1x1, region from column 5, bin width 2
    $display("subframe band 4, shape 1x1, roi 5, bin width 2");
    subframe(24, 24, 1'b1, 1'b1);
    run_gap(1'b1, 1, 2, 2, 3);
    report_counts();

    // band 5: 2x4, region from column 2, bin width 3
    $display("subframe band 5, shape 2x4, roi 2, bin width 3");
    subframe(24, 24, 1'b1, 1'b1);
    run_gap(1'b1, 2, 2, 0, 0);
    report_counts();

    // band 6: 4x4 burst, back-to-back slots, drops accounted
    $display("subframe band 6, shape 4x4 burst");
    burst = 1'b1;
    subframe(40, 32, 1'b1, 1'b0);
    run_gap(1'b1, 2, 2, 0, 0);
    report_counts();

    $display("pk latency: request sampled at edge s, pk_rvalid after edge s+%0d", result_latency);
    $display("sweep: first request sampled at edge sf+%0d", request_sampled - sf_sampled);
    $display("count flush: first beat after edge sf+%0d", flush_first_edge - sf_sampled);
    if (errors == 0)
      $display("PASS part_smoke_tb: %0d checks", checks);
    else
      $display("FAIL part_smoke_tb: %0d errors in %0d checks", errors, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
