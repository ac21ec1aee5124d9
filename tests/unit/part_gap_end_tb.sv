// ----------------------------------------------------------------------------
// part_gap_end_tb.sv : partition configuration and masks at the gap end
// ----------------------------------------------------------------------------
module part_gap_end_tb;
  import hist_pkg::*;

  localparam int GAP_LENGTH    = 2100;
  localparam int CONTROL_SLOT  = 12;
  localparam int SWEEP_LATENCY = 8;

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
  typedef struct {
    int shape_w;
    int shape_h;
    int roi_col;
    int bin_width;
  } config_t;

  int         errors       = 0;
  int         checks       = 0;
  string      round_name   = "reset";
  int         gap_end      = 0;
  int         subframe_end = -1;
  int         band         = 0;
  logic [3:0] issue_expected  [int];
  int         bins_expected   [MACROPIXELS][512];
  int         counts_expected [ROWS_IN_BAND][LANES];
  bit         mask_next       [ROWS_IN_BAND][LANES];
  bit         mask_loaded     [ROWS_IN_BAND][LANES];
  bit         mask_current    [ROWS_IN_BAND][LANES];

  logic [LANES-1:0]           slot_valid;
  logic [LANES*TIME_BITS-1:0] slot_time;

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 60)
        $display("FAIL round %s: %s", round_name, what);
    end
  endtask

  // Edge named from the gap end or the subframe end of the round
  function automatic string edge_name(int edge_index);
    int offset;
    if (subframe_end >= 0 && edge_index >= subframe_end) begin
      offset = edge_index - subframe_end;
      return $sformatf("sf+%0d", offset);
    end
    offset = edge_index - gap_end;
    return (offset < 0) ? $sformatf("e-%0d", -offset) : $sformatf("e+%0d", offset);
  endfunction

  function automatic int shape_size(int code);
    return (code == 0) ? 1 : ((code == 1) ? 2 : 4);
  endfunction

  // Bank word of one event, windows at their reset value of 0
  function automatic bit locate(config_t applied, int row, int lane, int event_time,
                                output int mp, output int bin, output int bank,
                                output int address);
    int width;
    int height;
    int aligned;
    int column;
    int word;
    width   = shape_size(applied.shape_w);
    height  = shape_size(applied.shape_h);
    aligned = lane - applied.roi_col;
    mp      = -1;
    if (aligned < 0)
      return 1'b0;
    column = aligned / width;
    if (column >= 2 * height)
      return 1'b0;
    if (height == 4)
      mp = column;
    else if (height == 2)
      mp = 4 * (row / 2) + column;
    else
      mp = 2 * row + column;
    if (mask_current[row][lane])
      return 1'b0;
    if (event_time >= (512 << applied.bin_width))
      return 1'b0;
    bin  = event_time >> applied.bin_width;
    word = bin / 2;
    if (height == 1) begin
      bank    = 2 * (mp % 2) + word % 2;
      address = 128 * (mp / 2) + word / 2;
    end else begin
      bank    = mp % 4;
      address = 256 * (mp / 4) + word;
    end
    return 1'b1;
  endfunction

  // Counts, bins and issue strobes of the current slot sampled at an edge.
  // Staging is empty ahead of every slot here, so a bank with k distinct
  // words sends them on edges n+5 to n+4+k.
  task automatic expect_slot(int sampled, config_t applied, int row);
    int addresses [BANKS][$];
    for (int lane = 0; lane < LANES; lane++) begin
      int event_time;
      int mp;
      int bin;
      int bank;
      int address;
      bit known;
      if (!slot_valid[lane])
        continue;
      event_time = int'(slot_time[lane*TIME_BITS +: TIME_BITS]);
      counts_expected[row][lane]++;
      if (!locate(applied, row, lane, event_time, mp, bin, bank, address))
        continue;
      bins_expected[mp][bin]++;
      known = 1'b0;
      foreach (addresses[bank][k])
        if (addresses[bank][k] == address)
          known = 1'b1;
      if (!known)
        addresses[bank].push_back(address);
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < addresses[bank].size(); k++) begin
        if (!issue_expected.exists(sampled + 5 + k))
          issue_expected[sampled + 5 + k] = '0;
        issue_expected[sampled + 5 + k][bank] = 1'b1;
      end
  endtask

  task automatic clear_slot();
    slot_valid = '0;
    slot_time  = '0;
  endtask

  task automatic add_event(int lane, int event_time);
    slot_valid[lane]                       = 1'b1;
    slot_time[lane*TIME_BITS +: TIME_BITS] = 12'(event_time);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  // Inputs change a little after the rising edge, so the monitors and the
  // partition both see them at the next edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Returns just after the given edge
  task automatic to_edge(int target);
    while (edge_count < target)
      step();
  endtask

  // Slot on the pins for the next edge, row 0 of the band
  task automatic drive_slot(bit last);
    pix_row_valid <= 1'b1;
    pix_row       <= 5'(band * 4);
    pix_sf_end    <= last;
    pix_valid     <= slot_valid;
    pix_time      <= slot_time;
  endtask

  task automatic idle_slot();
    pix_row_valid <= 1'b0;
    pix_sf_end    <= 1'b0;
    pix_valid     <= '0;
    pix_time      <= '0;
  endtask

  // Top-side gap end: pix_open rises and the configuration changes together
  task automatic end_gap(config_t next);
    pix_open      <= 1'b1;
    cfg_shape_w   <= 2'(next.shape_w);
    cfg_shape_h   <= 2'(next.shape_h);
    cfg_roi_col   <= 5'(next.roi_col);
    cfg_bin_width <= 2'(next.bin_width);
  endtask

  // Mask beats sampled from sf+2 and sweep requests from sf+9, one per edge
  task automatic drive_gap(int sf);
    for (int offset = 1; offset <= 9 + MACROPIXELS * 256; offset++) begin
      int beat;
      int index;
      to_edge(sf + offset);
      beat  = offset - 1;
      index = offset - 8;
      st_mask_valid <= (beat < 64);
      if (beat < 64) begin
        st_mask_addr <= 6'(beat);
        st_mask_data <= {mask_next[beat / 16][2 * (beat % 16) + 1],
                         mask_next[beat / 16][2 * (beat % 16)]};
      end
      if (beat == 64)
        mask_loaded = mask_next;
      pk_req <= (index >= 0 && index < MACROPIXELS * 256);
      if (index >= 0 && index < MACROPIXELS * 256) begin
        pk_mp   <= 3'(index / 256);
        pk_word <= 8'(index % 256);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Issue monitor
  // --------------------------------------------------------------------------
  bit issue_checking = 1'b0;

  always @(posedge clk) begin
    int         cycle;
    logic [3:0] want;
    cycle = edge_count - 1;
    want  = issue_expected.exists(cycle) ? issue_expected[cycle] : 4'b0000;
    if (issue_checking)
      check(pix_issue == want,
            $sformatf("pix_issue for the cycle after edge %s, got %b want %b",
                      edge_name(cycle), pix_issue, want));
  end

  // --------------------------------------------------------------------------
  // Sweep monitor
  // --------------------------------------------------------------------------
  typedef struct {
    int mp;
    int word;
    int sampled;
  } request_t;

  request_t requests [$];
  int       results = 0;

  always @(posedge clk) begin
    if (pk_req)
      requests.push_back('{int'(pk_mp), int'(pk_word), edge_count});
    if (pk_rvalid) begin
      request_t    request;
      logic [31:0] want;
      if (requests.size() == 0) begin
        check(1'b0, "pk_rvalid with no request outstanding");
      end else begin
        request = requests.pop_front();
        want    = {16'(bins_expected[request.mp][2 * request.word + 1]),
                   16'(bins_expected[request.mp][2 * request.word])};
        check(edge_count - 1 - request.sampled == SWEEP_LATENCY,
              $sformatf("sweep result of macropixel %0d word %0d for the cycle after edge q+%0d, want q+%0d",
                        request.mp, request.word, edge_count - 1 - request.sampled, SWEEP_LATENCY));
        check(pk_rdata == want,
              $sformatf("sweep macropixel %0d word %0d, got %08h want %08h",
                        request.mp, request.word, pk_rdata, want));
        if (request.word == 0) begin
          check(pk_window == '0, $sformatf("window of macropixel %0d, got %0d want 0", request.mp, pk_window));
          check(pk_drops == '0, $sformatf("drops of macropixel %0d, got %0d want 0", request.mp, pk_drops));
        end
      end
      results++;
    end
  end

  // --------------------------------------------------------------------------
  // Flush monitor
  // --------------------------------------------------------------------------
  int beats = 0;

  always @(posedge clk) begin
    if (st_cnt_valid) begin
      int row;
      int pair;
      row  = int'(st_cnt_addr) / 16;
      pair = int'(st_cnt_addr) % 16;
      check(int'(st_cnt_addr) == beats % 64,
            $sformatf("flush beat %0d has address %0d", beats % 64, st_cnt_addr));
      check(st_cnt_data[14:0] == 15'(counts_expected[row][2 * pair]),
            $sformatf("pixel count of row %0d column %0d, got %0d want %0d",
                      row, 2 * pair, st_cnt_data[14:0], counts_expected[row][2 * pair]));
      check(st_cnt_data[29:15] == 15'(counts_expected[row][2 * pair + 1]),
            $sformatf("pixel count of row %0d column %0d, got %0d want %0d",
                      row, 2 * pair + 1, st_cnt_data[29:15], counts_expected[row][2 * pair + 1]));
      beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Gap and round sequence
  // --------------------------------------------------------------------------

  // Runs the gap after a subframe ended at edge sf and returns the next e
  task automatic run_gap(int sf, output int next_gap_end);
    int results_before;
    int beats_before;
    subframe_end   = sf;
    results_before = results;
    beats_before   = beats;

    to_edge(sf);
    idle_slot();
    to_edge(sf + 1);
    pix_open <= 1'b0;
    drive_gap(sf);

    next_gap_end = sf + GAP_LENGTH;
    to_edge(next_gap_end - 4);
    check(results - results_before == MACROPIXELS * 256,
          $sformatf("%0d sweep results in the gap, want %0d", results - results_before, MACROPIXELS * 256));
    check(beats - beats_before == 64,
          $sformatf("%0d flush beats in the gap, want 64", beats - beats_before));
  endtask

  task automatic reset_expected();
    for (int m = 0; m < MACROPIXELS; m++)
      for (int bin = 0; bin < 512; bin++)
        bins_expected[m][bin] = 0;
    for (int row = 0; row < ROWS_IN_BAND; row++)
      for (int lane = 0; lane < LANES; lane++)
        counts_expected[row][lane] = 0;
  endtask

  // The slot under test is sampled at e + offset with the configuration
  // applied at e, and a copy ends the subframe at e+12 as a control.
  task automatic run_round(string name, int edge_index, config_t next, int offset,
                           output int next_gap_end);
    round_name   = name;
    gap_end      = edge_index;
    subframe_end = -1;
    band         = (band + 1) % BANDS;
    mask_current = mask_loaded;
    reset_expected();

    to_edge(edge_index + offset - 1);
    drive_slot(1'b0);
    expect_slot(edge_index + offset, next, 0);
    if (offset == 1)
      end_gap(next);
    to_edge(edge_index + offset);
    idle_slot();
    if (offset == 0)
      end_gap(next);

    to_edge(edge_index + CONTROL_SLOT - 1);
    drive_slot(1'b1);
    expect_slot(edge_index + CONTROL_SLOT, next, 0);
    run_gap(edge_index + CONTROL_SLOT, next_gap_end);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  config_t square    = '{shape_w: 2, shape_h: 2, roi_col: 0, bin_width: 0};
  config_t flat      = '{shape_w: 2, shape_h: 0, roi_col: 0, bin_width: 0};
  config_t wide_bins = '{shape_w: 2, shape_h: 0, roi_col: 0, bin_width: 1};
  config_t shifted   = '{shape_w: 2, shape_h: 0, roi_col: 4, bin_width: 1};

  initial begin
    int next_gap_end;

    reset_expected();
    for (int row = 0; row < ROWS_IN_BAND; row++)
      for (int lane = 0; lane < LANES; lane++) begin
        mask_next[row][lane]    = 1'b0;
        mask_loaded[row][lane]  = 1'b0;
        mask_current[row][lane] = 1'b0;
      end

    repeat (12) step();
    rst_n <= 1'b1;
    repeat (2) step();
    issue_checking = 1'b1;

    // clear end with 4 x 4, region column 0, bin width 0
    to_edge(530);
    pix_open <= 1'b1;

    // band 0: first subframe after reset, dropped, one empty slot
    round_name = "start";
    gap_end    = 530;
    clear_slot();
    to_edge(539);
    drive_slot(1'b1);
    run_gap(540, next_gap_end);

    // (a) H from 4 to 1, slot at e
    clear_slot();
    for (int lane = 0; lane < 16; lane += 4)
      add_event(lane, 20);
    run_round("a", next_gap_end, flat, 0, next_gap_end);

    // (a2) H back to 4, slot at e
    run_round("a2", next_gap_end, square, 0, next_gap_end);

    // (b) H from 4 to 1, slot at e+1
    run_round("b", next_gap_end, flat, 1, next_gap_end);

    // (c) bin width from 0 to 1, slot at e
    // Time 20 moves from word 10 in bank 0 to word 5 in bank 1, and time 700
    // comes into range in bank 3.
    clear_slot();
    add_event(0, 20);
    add_event(4, 700);
    run_round("c", next_gap_end, wide_bins, 0, next_gap_end);

    // (d) region column from 0 to 4, slot at e
    // Lane 0 leaves the region and lane 8 enters it. Each lane has its own
    // time, so every bank differs between the two mappings.
    clear_slot();
    add_event(0, 20);
    add_event(4, 40);
    add_event(8, 60);
    add_event(12, 80);

    // loaded in this gap for the next round
    mask_next[0][4] = 1'b1;
    run_round("d", next_gap_end, shifted, 0, next_gap_end);

    // (mask) column 4 of row 0 masked from e, configuration unchanged
    mask_next[0][4] = 1'b0;
    run_round("mask", next_gap_end, shifted, 0, next_gap_end);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL part_gap_end_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
