// ----------------------------------------------------------------------------
// hist_tb_tests.svh : directed and random runs of the testbench
// ----------------------------------------------------------------------------

localparam int GAP_LIMIT = 20000;

// ============================================================================
// Common steps
// ============================================================================

// both resets at their minimum length, hresetn released on an hclk edge
task automatic reset_both();
  bench_started = 1'b1;
  fe_idle();
  ahb_idle();
  hclk_tick();
  drive_rst_n(1'b0);
  hresetn <= 1'b0;
  repeat (5) hclk_tick();
  hresetn <= 1'b1;
  drive_rst_n(1'b1);
endtask

// end of the clear, then clk_ready as seen through the bridge
task automatic wait_ready();
  logic [31:0] data;
  int          n;
  bit          busy;
  realtime     clear_end;
  clk_tick();
  n    = 0;
  busy = 1'b1;
  while (busy) begin
    @(posedge clk);
    busy = pix_busy;
    n++;
    if (n > 800)
      fail("pix_busy stayed high after the clear");
  end
  clear_end = $realtime - clk_period_ns;
  @(posedge clk);
  #(DRIVE_NS);
  n = 0;

  // BRIDGE reads 1 from the third hclk edge after the clear end; a read takes its data at
  // its address phase, one hclk period before it completes
  do begin
    reg_read(A_BRIDGE, data);
    n++;
    if (!data[0] && ahb_done_time - 20.0 > clear_end + 3 * 20.0)
      fail($sformatf("BRIDGE read 0 with its address phase %0.1f ns after the clear end",
                     ahb_done_time - 20.0 - clear_end));
    if (n > 20)
      fail("clk_ready never rose after the clear");
  end while (!data[0]);
endtask

task automatic start_run();
  reset_both();
  wait_ready();
endtask

task automatic check_reset_windows(input int first, input int last);
  for (int p = first; p <= last; p++)
    for (int band = 0; band < 8; band++)
      for (int m = 0; m < 8; m++)
        check_window(p, band, m, "reset value");
endtask

task automatic check_drained(input string what);
  wait_clk(40);
  if (m_records.size() != 0)
    fail($sformatf("%s: %0d records never arrived, next %s", what, m_records.size(),
                   record_text(m_records[0])));
endtask

// the dropped subframe after a reset, with register set-up done during its gap
task automatic first_subframe(input int band);
  single_slot_subframe(band);
  fe_wait_gap(GAP_LIMIT);
endtask

// ============================================================================
// workload: all 16 banks busy, update rate and latency figures
// ============================================================================
task automatic workload_subframe(input int band, input int slots);
  int row;
  clk_tick();
  for (int k = 0; k < slots; k++) begin
    row = $urandom % 4;
    if (k < 4)
      slot_traffic(band, row, 100, 0, 0, 1'b0, 0);
    else
      slot_traffic(band, row, 70, 35, 10, 1'b0, 0);

    // partition 0 bank 0 holds macropixels 0 (lanes 0-3) and 4 (lanes 16-19)
    for (int lane = 0; lane < 4; lane++)
      s_valid[lane] = 1'b0;
    if (k >= slots - 17)
      for (int lane = 16; lane < 20; lane++)
        s_valid[lane] = 1'b0;
    if (k < slots - 17) begin
      for (int lane = 0; lane < 4; lane++)
        if ($urandom % 2)
          slot_event(lane, m_window[0][band][0]);
    end else if (k < slots - 1) begin
      // one new word a slot keeps bank 0 sending while its staging settles one below full
      slot_event(16, m_window[0][band][4] + 2 * (k - slots + 17));
    end else begin
      // latency probe: the last slot writes the first word that the sweep reads
      for (int lane = 0; lane < 4; lane++)
        slot_event(lane, m_window[0][band][0]);
    end
    fe_slot(band * 4 + row, k == slots - 1);
  end
endtask

task automatic test_workload();
  int slots;
  real rate;
  slots = 400;
  start_run();
  random_targets();
  fork
    first_subframe(7);
    begin
      check_reset_windows(3, 3);
      write_band_windows(0, 0, 101);
      write_band_windows(1, 0, 457);
    end
  join

  for (int band = 0; band < 1; band++) begin
    workload_subframe(band, slots);
    fe_wait_gap(GAP_LIMIT);
    check_drained("workload");
    check_perf("workload");
    if (m_probe_drops != 0)
      fail("bench: the latency probe was dropped in staging");
    if (m_perf_updates != 16 * m_perf_slots)
      fail($sformatf("bench: workload kept the banks busy for %0d updates over %0d slots",
                     m_perf_updates, m_perf_slots));
    note($sformatf("band %0d: %0d slots, %0d updates, gap %0d cycles", band, m_perf_slots,
                   m_perf_updates, m_last_gap_length));
    if (band == 0) begin
      rate = real'(m_perf_updates) / real'(m_perf_slots);
      $display("FIGURE updates_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles 9");
    end
  end
  check_counters("workload");
endtask

// ============================================================================
// shapes: every W x H, update rate per partition
// ============================================================================
bit shapes_window_written;

// with window_slot set, the window of partition 1 macropixel 0 is written after that slot,
// and applies from the next one
task automatic shapes_subframe(input int band, input int slots, input int window_slot);
  int height;
  int row;
  height = shape_size(m_config_active[3:2]);
  clk_tick();
  for (int s = 0; s < slots; s++) begin
    row = (height == 1) ? (s % 2) * 2 : $urandom % 4;
    slot_traffic(band, row, 100, 30, 0, 1'b1, s % 2);
    fe_slot(band * 4 + row, s == slots - 1);
    if (s == window_slot) begin
      wait_clk(8);
      set_window(1, band, 0, 100);
      shapes_window_written = 1'b1;
      clk_tick();
    end
  end
endtask

task automatic test_shapes();
  logic [31:0] shape_config [9];
  int width_code;
  int height_code;
  int bin_width;
  int width;
  int height;
  int region;
  int roi;
  int rate;

  for (int k = 0; k < 9; k++) begin
    width_code  = k % 3;
    height_code = k / 3;
    bin_width   = k % 4;
    width       = shape_size(width_code);
    height      = shape_size(height_code);
    region      = width * ((height == 4) ? 8 : (height == 2) ? 4 : 2);
    roi         = $urandom % (33 - region);
    // 1 x 4 from lane 28 is cut at lane 31, with bin width 3, which leaves no room to move a window;
    // each bank still takes one update a slot
    if (k == 6) begin
      roi       = 28;
      bin_width = 3;
    end
    // the last 4 x 4 uses code 3, which is taken as 4
    if (k == 8) begin
      width_code  = 3;
      height_code = 3;
    end
    shape_config[k] = width_code | (height_code << 2) | (roi << 4) | (bin_width << 12);
  end

  start_run();
  random_targets();
  reg_write(A_PEAK_THRESHOLD, 3);
  reg_write(A_CONFIG, shape_config[0]);

  // band 0 masks the first and the last pair of each partition alone: the last pair is the
  // one that the last mask beat carries, and the first one is loaded by the first beat
  fork
    first_subframe(7);
    begin
      write_band_windows(0, 0, 17);
      for (int p = 0; p < 4; p++) begin
        reg_write(A_STAT_INDEX, {p[1:0], 9'd0});
        reg_write(A_STAT_DATA, 32'h8000_8000);
        reg_write(A_STAT_INDEX, {p[1:0], 9'd63});
        reg_write(A_STAT_DATA, 32'h8000_8000);
      end
    end
  join

  for (int k = 0; k < 9; k++) begin
    reg_check_model(A_CONFIG_ACTIVE, "shape applied at the gap end");
    width     = shape_size(m_config_active[1:0]);
    height    = shape_size(m_config_active[3:2]);
    roi       = m_config_active[8:4];
    bin_width = m_config_active[13:12];

    // the next shape is written during this one and waits for the gap end; in the cut
    // region a window is written first, with the slots held back
    shapes_window_written = (k != 6);
    fork
      shapes_subframe(k % 8, 40, (k == 6) ? 11 : -1);
      if (k < 8) begin
        wait (shapes_window_written);
        reg_write(A_CONFIG, shape_config[k + 1]);
      end
    join
    fork
      fe_wait_gap(GAP_LIMIT);
      begin
        if (k < 8) begin
          reg_check_model(A_CONFIG, "next shape staged");
          reg_check_model(A_CONFIG_ACTIVE, "shape kept in the gap");
          write_band_windows((k + 1) % 8, shape_config[k + 1][13:12], 31 * k + 5);
        end
        if (k > 0) begin
          check_band_windows(k - 1, "rebalance of the shape before");
          for (int word = 0; word < 64; word++) begin
            check_stat(0, 64 * (k - 1) + word, "pixel counts of the shape before");
            check_stat(1 + (k - 1) % 3, 64 * (k - 1) + word, "pixel counts of the shape before");
          end
        end
      end
    join
    check_drained("shapes");
    check_perf("shapes");
    rate = (width == 1 && height == 1) ? 8 : 16;
    if (m_perf_updates != rate * m_perf_slots)
      fail($sformatf("%0d x %0d: %0d updates over %0d slots, expected %0d a slot", width, height,
                     m_perf_updates, m_perf_slots, rate));
    note($sformatf("%0d x %0d roi %0d bw %0d: %0d updates a slot", width, height, roi, bin_width,
                   m_perf_updates / m_perf_slots));
  end
  check_band_windows(0, "rebalance of the last shape");
  check_counters("shapes");
endtask

// ============================================================================
// directed: forwarding, saturation, window ends
// ============================================================================
task automatic directed_forwarding_subframe();
  clk_tick();

  // five consecutive slots; partition 0 one pattern per bank, partition 1 same-bank cases
  for (int s = 0; s < 5; s++) begin
    slot_clear();
    case (s)
      0: begin
        for (int lane = 0; lane < 3; lane++) slot_event(lane, 20);
        slot_event(4, 61);
        slot_event(5, 61);
        for (int lane = 8; lane < 11; lane++) slot_event(lane, 300);
        slot_event(12, 2);
        slot_event(32, 10);
        for (int lane = 36; lane < 39; lane++) slot_event(lane, 200);
        slot_event(52, 14);
        slot_event(53, 14);
      end
      1: begin
        slot_event(0, 40);
        slot_event(1, 40);
        slot_event(4, 100);
        slot_event(8, 300);
        slot_event(11, 301);
        slot_event(12, 4);
        slot_event(48, 10);
        slot_event(36, 200);
      end
      2: begin
        for (int lane = 0; lane < 4; lane++) slot_event(lane, 20);
        slot_event(4, 200);
        slot_event(12, 2);
        slot_event(33, 10);
        slot_event(37, 201);
      end
      3: begin
        for (int lane = 4; lane < 8; lane++) slot_event(lane, 60);
        slot_event(12, 4);
      end
      default: begin
        slot_event(12, 2);
      end
    endcase
    fe_slot(s % 4, 1'b0);
  end
  wait_clk(10);

  // bank-model counterexamples, one bank each, staging otherwise empty:
  // X X, X - X, X - - X and X X X on partition 0, X X across a send on partition 1
  for (int s = 0; s < 4; s++) begin
    slot_clear();
    if (s == 0) slot_event(16, 50);
    if (s == 1) slot_event(17, 50);
    if (s == 0) slot_event(20, 60);
    if (s == 2) slot_event(21, 60);
    if (s == 0) slot_event(24, 70);
    if (s == 3) slot_event(25, 70);
    if (s < 3) slot_event(28 + s, 80);
    if (s == 0) begin
      slot_event(44, 90);
      slot_event(45, 90);
    end
    if (s == 1) slot_event(46, 90);
    fe_slot(s % 4, 1'b0);
  end
  wait_clk(10);

  // window ends on partition 2
  slot_clear();
  for (int lane = 0; lane < 4; lane++) slot_event(64 + lane, 4095);
  slot_event(68, 511);
  slot_event(69, 511);
  slot_event(70, 512);
  slot_event(72, 100);
  slot_event(73, 4000);
  slot_event(74, 4000);
  slot_event(92, 0);
  fe_slot(1, 1'b0);
  slot_clear();
  slot_event(64, 3583);
  for (int lane = 68; lane < 71; lane++) slot_event(lane, 20);
  fe_slot(2, 1'b0);
  wait_clk(10);

  // word reuse on partition 3: few words a macropixel, so forwarding runs every cycle
  for (int s = 0; s < 64; s++) begin
    slot_clear();
    for (int lane = 0; lane < 32; lane++)
      if ($urandom % 2)
        slot_event(96 + lane, 2 * (7 + (lane / 4) * ($urandom % 3)) + $urandom % 2);
    fe_slot(s % 4, 1'b0);
  end
  // hole_skip, first half: X sent at sf+5, Y left in staging for the sweep
  slot_clear();
  slot_event(40, 66);
  slot_event(41, 88);
  fe_slot(3, 1'b1);
endtask

task automatic saturation_subframe(input int band, input int slots);
  clk_tick();
  for (int s = 0; s < slots; s++) begin
    slot_clear();
    slot_event(0, 10);
    slot_event(1, 10);
    slot_event(2, 11);
    slot_event(3, 11);
    for (int lane = 36; lane < 40; lane++) slot_event(lane, 30);
    slot_event(64, 0);
    slot_event(65, 511);
    slot_event(66, 256);
    slot_event(67, 256);

    // partition 1 bank 0: a new word on every lane, so macropixel 4 drops 4 events a slot
    for (int lane = 0; lane < 4; lane++) begin
      slot_event(32 + lane, 2 * ((4 * s + lane) % 256));
      slot_event(48 + lane, 2 * ((4 * s + lane) % 256) + 1);
    end

    // hole_skip, second half: X right after the gap, then as many words as staging holds
    if (s == 0)
      slot_event(40, 66);
    if (s == 3) begin
      slot_event(40, 200);
      slot_event(41, 202);
      slot_event(56, 204);
      slot_event(57, 206);
    end

    // sweep_saturation: X reaches 65,534 in the bank, the last slot sends Y and leaves X + 2 pending
    if (s >= slots - 16385 && s < slots - 2)
      for (int lane = 96; lane < 100; lane++) slot_event(lane, 20);
    if (s == slots - 2) begin
      slot_event(96, 20);
      slot_event(97, 20);
    end
    if (s == slots - 1) begin
      slot_event(96, 40);
      slot_event(97, 20);
      slot_event(98, 20);
    end
    fe_slot(band * 4, s == slots - 1);
  end
endtask

task automatic test_directed();
  int r10_window [8];
  r10_window = '{3584, 0, 3900, 3583, 3584, 4095, 1000, 0};

  start_run();
  fork
    first_subframe(7);
    begin
      reg_write(A_PEAK_THRESHOLD, 1);
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 8; m++)
          set_window(p, 0, m, (p == 2) ? r10_window[m] : 0);
    end
  join

  // band 0: forwarding X,Y,X and X,Y,Z,X, match on the send edge, window ends
  fork
    directed_forwarding_subframe();
    for (int p = 0; p < 4; p++)
      for (int m = 0; m < 8; m++)
        set_window(p, 1, m, 0);
  join
  fe_wait_gap(GAP_LIMIT);
  check_drained("forwarding");

  // band 1: bins and pixel counts to saturation, read-through of a full word, hot pixels
  // +long takes the pixel counts to saturation too, at twice the length
  fork
    saturation_subframe(1, $test$plusargs("long") ? 32770 : 16390);
    begin
      reg_write(A_HOT_LIMIT, 4000);
      check_band_windows(0, "rebalance at the window ends");
    end
  join
  fe_wait_gap(GAP_LIMIT);
  check_drained("saturation");
  for (int p = 0; p < 4; p++)
    for (int word = 64; word < 68; word++)
      check_stat(p, word, "saturated counts");
  check_perf("saturation");

  directed_counterexamples();
  check_counters("directed");
endtask

// ============================================================================
// Counterexamples of the bank model, replayed as slots on partition 0 bank 0
// ============================================================================
// every listed counterexample must have its replay above; a new one fails until it has
task automatic directed_counterexamples();
  string replayed [7];
  string line;
  string name;
  int    fd;
  int    count;
  bit    known;
  replayed = '{"fwd_age1", "fwd_age2", "fwd_age3", "fwd_youngest", "send_no_match",
               "sweep_saturation", "hole_skip"};
  fd = $fopen("tests/cases/model_counterexamples.txt", "r");
  if (fd == 0)
    fail("tests/cases/model_counterexamples.txt is missing");
  count = 0;
  while ($fgets(line, fd) > 0) begin
    name = "";
    for (int k = line.len() - 1; k > 0; k--)
      if (line[k] == ":")
        name = line.substr(0, k - 1);
    if (name == "")
      continue;
    known = 1'b0;
    foreach (replayed[k])
      if (replayed[k] == name)
        known = 1'b1;
    if (!known)
      fail($sformatf("counterexample %s has no replay in the directed run", name));
    count++;
  end
  $fclose(fd);
  note($sformatf("%0d bank-model counterexamples replayed", count));
endtask

// ============================================================================
// staging: full staging, exact drop counts per macropixel
// ============================================================================

// Every set of new words among the eight slots of a bank, the same set in all 16 banks, on
// the 4 x 4 shape. Each slot comes five edges after the one before, so that it finds staging
// empty and the rank of each update against the free entries shows in the drop counts.
task automatic staging_rank_sweep(input int band);
  int lane;
  int slot;
  int word;

  for (int pattern = 0; pattern < 256; pattern++) begin
    wait_clk(4);
    slot_clear();
    for (int column = 0; column < 128; column++) begin
      lane = column % 32;
      slot = (lane / 16) * 4 + lane % 4;
      word = 4 * (pattern % 64) + lane % 4;
      if (pattern[slot])
        slot_event(column, m_window[column / 32][band][lane / 4] + 2 * word + pattern / 128);
    end
    fe_slot(band * 4 + pattern % 4, 1'b0);
  end
endtask

task automatic test_staging();
  start_run();
  random_targets();
  fork
    first_subframe(7);
    begin
      check_reset_windows(2, 2);
      reg_write(A_PEAK_THRESHOLD, 4);
      for (int band = 0; band < 2; band++)
        write_band_windows(band, 0, 50 * band + 3);
    end
  join

  // band 0: the free-entry boundary in every bank, every set of new words, then dense bursts
  clk_tick();
  for (int s = 0; s < 4; s++) begin
    slot_clear();
    for (int column = 0; column < 128; column++)
      slot_event(column, m_window[column / 32][0][(column % 32) / 4] + 2 * (10 + 40 * s + column % 4));
    if (s == 3)
      for (int column = 0; column < 128; column++)
        if (column % 32 < 16)
          slot_event(column, m_window[column / 32][0][(column % 32) / 4] + 2 * (10 + column % 4) + 1);
    fe_slot(s, 1'b0);
  end
  staging_rank_sweep(0);
  for (int s = 0; s < 30; s++) begin
    slot_traffic(0, s % 4, 100, 20, 0, 1'b0, 0);
    fe_slot(s % 4, 1'b0);
  end
  wait_clk(20);
  for (int s = 0; s < 40; s++) begin
    slot_traffic(0, s % 4, 40, 50, 10, 1'b0, 0);
    fe_slot(s % 4, s == 39);
  end
  fe_wait_gap(GAP_LIMIT);
  check_drained("staging drops");
  check_counters("staging drops");
  check_perf("staging drops");
  reg_write(A_IRQ_STATUS, 32'hF);

  // band 1: sparse slots leave the drop flag clear, then three words a macropixel fill
  // staging and still merge
  clk_tick();
  for (int s = 0; s < 40; s++) begin
    slot_traffic(1, s % 4, 3, 50, 0, 1'b0, 0);
    fe_slot(4 + s % 4, 1'b0);
  end
  wait_clk(20);
  check_counters("sparse");
  clk_tick();
  for (int s = 0; s < 60; s++) begin
    slot_clear();
    for (int column = 0; column < 128; column++)
      slot_event(column, m_window[column / 32][1][(column % 32) / 4] + 2 * ($urandom % 3) * (1 + column % 32)
                         + $urandom % 2);
    fe_slot(4 + s % 4, s == 59);
  end
  fe_wait_gap(GAP_LIMIT);
  check_drained("sparse and merges");
  check_counters("merges");
  check_perf("merges");
endtask

// ============================================================================
// protocol: overrun after pix_sf_end, protocol errors, resynchronisation
// ============================================================================
task automatic test_protocol();
  int  n;
  bit  seen_busy;
  bit  busy;

  fe_junk = 1'b1;
  start_run();
  random_targets();
  check_counters("after reset");
  for (int band = 3; band < 6; band++)
    write_band_windows(band, 0, 37 * band);

  // first subframe after reset: dropped with no error, even with a foreign band inside
  clk_tick();
  for (int s = 0; s < 5; s++) begin
    slot_traffic(3, s % 4, 50, 20, 0, 1'b0, 0);
    fe_slot((s == 2) ? 25 : 12 + s % 4, s == 4);
  end
  fe_wait_gap(GAP_LIMIT);
  check_counters("first subframe");

  // band 4 with foreign slots inside, then a slot every cycle through the gap
  clk_tick();
  for (int s = 0; s < 30; s++) begin
    slot_traffic(4, s % 4, 60, 30, 5, 1'b0, 0);
    fe_slot((s % 7 == 3) ? 20 + s % 4 : (s == 10) ? 1 : 16 + s % 4, s == 29);
  end
  n = 0;
  seen_busy = 1'b0;
  forever begin
    slot_traffic(5, n % 4, 30, 30, 0, 1'b0, 0);
    pix_row_valid <= 1'b1;
    pix_row       <= 20 + n % 4;
    pix_sf_end    <= (n < 50) ? $urandom % 2 : 1'b0;
    pix_valid     <= s_valid;
    pix_time      <= s_time;
    @(posedge clk);
    busy = pix_busy;
    #(DRIVE_NS);
    n++;
    if (busy)
      seen_busy = 1'b1;
    if (seen_busy && !busy)
      break;
    if (n > GAP_LIMIT)
      fail("gap did not end under overrun");
  end

  // the slots at and after the gap end opened band 5; finish it
  for (int s = 0; s < 10; s++) begin
    slot_traffic(5, s % 4, 60, 30, 0, 1'b0, 0);
    fe_slot(20 + s % 4, s == 9);
  end
  fe_wait_gap(GAP_LIMIT);
  check_drained("overrun");
  check_counters("overrun");
  note($sformatf("%0d overrun slots", m_overruns));

  // out of step: band 2 where 6 is expected, one error, then back in step at band 3
  clk_tick();
  for (int s = 0; s < 6; s++) begin
    slot_traffic(3, s % 4, 20, 0, 0, 1'b0, 0);
    fe_slot((s == 3) ? 24 : 8 + s % 4, s == 5);
  end
  fe_wait_gap(GAP_LIMIT);
  check_counters("out of step");
  // band 3 back in step, ending on a slot of another band: one error, and the subframe still ends
  clk_tick();
  for (int s = 0; s < 20; s++) begin
    slot_traffic(3, s % 4, 60, 30, 0, 1'b0, 0);
    fe_slot((s == 19) ? 6 : 12 + s % 4, s == 19);
  end

  // the dropped band 2 left its statistics words and windows alone
  fork
    fe_wait_gap(GAP_LIMIT);
    begin
      check_band_windows(2, "dropped band 2");
      for (int p = 0; p < 4; p++)
        for (int word = 128; word < 192; word += 5)
          check_stat(p, word, "dropped band 2");
    end
  join
  check_drained("resync");
  check_counters("resync");
  check_perf("resync");

  // clearing the counters and the interrupt flags
  reg_write(A_PROTOCOL_ERRORS, 32'h1234);
  reg_write(A_OVERRUNS, 32'h0);
  reg_write(A_IRQ_STATUS, 32'h2);
  check_counters("W1C protocol flag");
  reg_write(A_IRQ_STATUS, 32'h5);
  check_counters("W1C done and overrun flags");
  fe_junk = 1'b0;
endtask

// ============================================================================
// gap_end: slots from the gap-end edge on, with a new CONFIG applied there
// ============================================================================
// Each round changes H and the bin width at one gap end, while the front end
// presents a slot in every cycle through that gap.
task automatic test_gap_end();
  int          n;
  bit          seen_busy;
  bit          busy;
  int          band;
  logic [31:0] config_next [2];

  config_next[0] = 32'h0000_1002;
  config_next[1] = 32'h0000_200A;
  fe_junk = 1'b1;
  start_run();
  random_targets();
  reg_write(A_PEAK_THRESHOLD, 32'd1);
  first_subframe(3);

  band = 4;
  for (int round = 0; round < 2; round++) begin
    reg_write(A_CONFIG, config_next[round]);
    clk_tick();
    for (int s = 0; s < 20; s++) begin
      slot_traffic(band, s % 4, 60, 30, 0, 1'b0, 0);
      fe_slot(band * 4 + s % 4, s == 19);
    end

    // the next band in every cycle through the gap
    n         = 0;
    seen_busy = 1'b0;
    forever begin
      slot_traffic(band + 1, n % 4, 60, 30, 0, 1'b0, 0);
      pix_row_valid <= 1'b1;
      pix_row       <= (band + 1) * 4 + n % 4;
      pix_sf_end    <= (n < 50) ? $urandom % 2 : 1'b0;
      pix_valid     <= s_valid;
      pix_time      <= s_time;
      @(posedge clk);
      busy = pix_busy;
      #(DRIVE_NS);
      n++;
      if (busy)
        seen_busy = 1'b1;
      if (seen_busy && !busy)
        break;
      if (n > GAP_LIMIT)
        fail("gap did not end under overrun");
    end
    for (int s = 0; s < 10; s++) begin
      slot_traffic(band + 1, s % 4, 60, 30, 0, 1'b0, 0);
      fe_slot((band + 1) * 4 + s % 4, s == 9);
    end
    fe_wait_gap(GAP_LIMIT);
    check_drained("gap end");
    check_counters("gap end");
    check_perf("gap end");
    band = band + 2;
  end
  fe_junk = 1'b0;
endtask

// ============================================================================
// link: random stalls and a link that accepts nothing for a long time
// ============================================================================
task automatic test_link();
  int n;
  start_run();
  random_targets();
  fork
    first_subframe(7);
    begin
      check_reset_windows(0, 1);
      reg_write(A_PEAK_THRESHOLD, 4);
      write_band_windows(0, 0, 7);
    end
  join

  // band 0 under random stalls, the link closed in mid-sweep, then a mostly open link
  link_mode          = 1;
  link_ready_percent = 30;
  clk_tick();
  for (int s = 0; s < 200; s++) begin
    slot_traffic(0, s % 4, 60, 40, 5, 1'b0, 0);
    fe_slot(s % 4, s == 199);
  end
  wait_clk(2000);

  // the sweep must wait, and pix_busy stays high
  link_mode = 2;
  wait_clk(4);
  for (n = 0; n < 4000; n++) begin
    @(posedge clk);
    if (!pix_busy)
      fail("gap ended while the link accepted nothing");
  end
  #(DRIVE_NS);
  if (!dl_valid)
    fail("no record offered while the link was closed");
  link_mode          = 1;
  link_ready_percent = 85;
  fe_wait_gap(GAP_LIMIT);
  wait_clk(200);
  check_drained("stalled link");
  // the sweep runs until the FIFO and its reservations are full, a few macropixels in
  if (m_last_gap_length < 4000 + 4096)
    fail("gap did not stretch with the closed link");
  note($sformatf("gap with random stalls and a closed link: %0d cycles", m_last_gap_length));
  link_mode = 0;
  check_counters("link");
endtask

// ============================================================================
// regs: read-back, bus corner cases, staged CONFIG, statistics, masks, IRQ
// ============================================================================
task automatic ahb_non_transfer(input bit select, input logic [1:0] trans, input logic [11:0] address,
                                input logic [31:0] data);
  bit done;
  bit response;
  hclk_tick();
  hsel   <= select;
  haddr  <= address;
  htrans <= trans;
  hwrite <= 1'b1;
  hsize  <= 3'b010;
  hclk_tick();
  hsel   <= 1'b0;
  htrans <= 2'b00;
  hwdata <= data;
  @(posedge hclk);
  done     = hreadyout;
  response = hresp;
  #(DRIVE_NS);
  if (!done || response)
    fail($sformatf("idle bus cycle (hsel %0d htrans %0d) was answered", select, trans));
  ahb_idle();
endtask

// address phase of the second read inside the data phase of the first
task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second);
  logic [31:0] data;
  bit          done;
  bit          response;
  int          waits;
  hclk_tick();
  hsel   <= 1'b1;
  haddr  <= first;
  htrans <= 2'b10;
  hwrite <= 1'b0;
  hsize  <= 3'b010;
  hclk_tick();
  haddr  <= second;
  waits = 0;
  do begin
    @(posedge hclk);
    done     = hreadyout;
    response = hresp;
    data     = hrdata;
    #(DRIVE_NS);
    waits++;
    if (waits > 200)
      fail("first read of a pair never completes");
  end while (!done);
  if (response || data !== model_reg_value(first))
    fail($sformatf("pipelined read of 0x%03h gave %08h resp %0d", first, data, response));
  hsel   <= 1'b0;
  htrans <= 2'b00;
  waits = 0;
  do begin
    @(posedge hclk);
    done     = hreadyout;
    response = hresp;
    data     = hrdata;
    #(DRIVE_NS);
    waits++;
    if (waits > 200)
      fail("second read of a pair never completes");
  end while (!done);
  if (response || data !== model_reg_value(second))
    fail($sformatf("pipelined read of 0x%03h gave %08h resp %0d", second, data, response));
  ahb_idle();
endtask

task automatic check_irq_pin(input string what);
  bit expected;
  repeat (8) hclk_tick();
  expected = |(m_irq_status & m_irq_enable);
  if (irq !== expected)
    fail($sformatf("%s: irq %0d, expected %0d (status %h enable %h)", what, irq, expected,
                   m_irq_status, m_irq_enable));
endtask

// read-back, refused sizes, unused addresses and bus cycles that are not transfers;
// run in the gap after the mask load, because SAT_LIMIT passes through 0 here
task automatic regs_bus_checks();
  logic [11:0] rw_registers [8];
  logic [11:0] ro_registers [6];
  logic [11:0] unused [5];
  logic [31:0] value;
  int          p;
  int          band;
  int          m;
  int          word;

  rw_registers = '{A_CONFIG, A_PEAK_THRESHOLD, A_HOT_LIMIT, A_SAT_LIMIT, A_LEAD, A_IRQ_ENABLE,
                   A_WIN_INDEX, A_STAT_INDEX};
  ro_registers = '{A_ID, A_BRIDGE, A_CONFIG_ACTIVE, A_STATUS, A_PERF_UPDATES, A_PERF_SLOTS};
  unused       = '{12'h03C, 12'h050, 12'h100, 12'h7FC, 12'hFFC};

  // read-back of every writable field
  for (int k = 0; k < 8; k++) begin
    reg_write(rw_registers[k], 32'hFFFF_FFFF);
    reg_check_model(rw_registers[k], "all ones");
    value = $urandom;
    reg_write(rw_registers[k], value);
    reg_check_model(rw_registers[k], "random");
    reg_write(rw_registers[k], 32'h0);
    reg_check_model(rw_registers[k], "zero");
  end
  reg_check_model(A_CONFIG_ACTIVE, "staged CONFIG not applied");
  reg_write(A_CONFIG, 32'h0000_000A);
  reg_write(A_PEAK_THRESHOLD, 2);
  reg_write(A_HOT_LIMIT, 4);
  reg_write(A_SAT_LIMIT, 3);
  reg_write(A_LEAD, 32);

  // read-only and unused addresses
  for (int k = 0; k < 6; k++) begin
    reg_write(ro_registers[k], $urandom);
    reg_check_model(ro_registers[k], "read-only after a write");
  end
  for (int k = 0; k < 5; k++) begin
    reg_write(unused[k], $urandom);
    reg_check(unused[k], 32'h0, "unused address");
  end

  // sizes other than a word end with ERROR and change nothing
  for (int size = 0; size < 8; size++) begin
    if (size == 2)
      continue;
    reg_expect_error(1'b1, A_CONFIG, 32'h0000_3005, size[2:0], "write size");
    reg_expect_error(1'b0, A_ID, '0, size[2:0], "read size");
    reg_expect_error(1'b0, 12'h050, '0, size[2:0], "read size");
    reg_expect_error(1'b0, A_LEAD, '0, size[2:0], "read size");
  end
  reg_check_model(A_CONFIG, "after refused writes");

  // byte address bits 1:0 are ignored
  reg_write(A_PEAK_THRESHOLD + 1, 32'h5);
  reg_check_model(A_PEAK_THRESHOLD + 3, "PEAK_THRESHOLD at an unaligned address");
  reg_write(A_PEAK_THRESHOLD, 2);

  // bus cycles that are not transfers, and a SEQ transfer
  ahb_non_transfer(1'b1, 2'b00, A_LEAD, 32'h77);
  ahb_non_transfer(1'b1, 2'b01, A_LEAD, 32'h78);
  ahb_non_transfer(1'b0, 2'b10, A_LEAD, 32'h79);
  reg_check_model(A_LEAD, "after idle bus cycles");
  begin
    bit done;
    bit response;
    hsel   <= 1'b1;
    haddr  <= A_LEAD;
    htrans <= 2'b11;
    hwrite <= 1'b1;
    hsize  <= 3'b010;
    do begin
      @(posedge hclk);
      done = hready;
      #(DRIVE_NS);
    end while (!done);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= 32'h21;
    do begin
      @(posedge hclk);
      done     = hreadyout;
      response = hresp;
      #(DRIVE_NS);
    end while (!done);
    if (response)
      fail("SEQ write ended with ERROR");
    model_reg_write(A_LEAD, 32'h21);
    ahb_idle();
  end
  reg_check_model(A_LEAD, "SEQ write");
  reg_write(A_LEAD, 32);
  ahb_read_pair(A_ID, A_LEAD);
  ahb_read_pair(A_HOT_LIMIT, A_BRIDGE);
  ahb_read_pair(A_SAT_LIMIT, A_PEAK_THRESHOLD);

  // windows and statistics words
  for (int k = 0; k < 24; k++) begin
    p    = $urandom % 4;
    band = $urandom % 8;
    m    = $urandom % 8;
    if (k == 0) begin
      p    = 3;
      band = 7;
      m    = 7;
    end
    reg_write(A_WIN_INDEX, {p[1:0], band[2:0], m[2:0]});
    reg_write(A_WIN_DATA, (k == 1) ? 32'hFFFF_FFFF : $urandom);
    reg_check_model(A_WIN_DATA, "window read-back");
    reg_check_model(A_WIN_INDEX, "window index");
  end
  for (int k = 0; k < 24; k++) begin
    p    = $urandom % 4;
    word = (k == 0) ? 511 : $urandom % 512;
    if (p == 3 && word == 5)
      word = 6;
    value = $urandom;
    reg_write(A_STAT_INDEX, {p[1:0], word[8:0]});
    reg_write(A_STAT_DATA, value);
    reg_check_model(A_STAT_DATA, "statistics read-back");
    reg_write(A_STAT_DATA, 32'h0);
  end
endtask

// pixel of a pair that the regs run makes hot in each row: the even and the odd column take
// turns, so both mask bits of a pair load, and the saturated pixel of partition 2 keeps its count
function automatic int pair_pixel(input int row, input int pair);
  return 2 * pair + (row + pair + 1) % 2;
endfunction

// statistics word of band 0 that holds the hot pixel of its pair and nothing else
function automatic logic [31:0] hot_pixel_word(input int word);
  logic [15:0] half;
  half = {1'b1, 15'd4};
  if (pair_pixel((word / 16) % 4, word % 16) % 2 == 1)
    return {half, 16'd0};
  return {16'd0, half};
endfunction

// band 0 statistics read back in the regs run: the first word of each row and every word
// that holds more than the hot pixel of its pair
function automatic bit regs_stat_checked(input int p, input int word, input int first_pair);
  return word % 16 == first_pair || (m_stat[p][word] != 0 && m_stat[p][word] != hot_pixel_word(word));
endfunction

task automatic test_regs();
  logic [11:0] rw_registers [8];
  logic [11:0] ro_registers [6];
  int          band0_window [4][8];
  int          bin_width;

  rw_registers = '{A_CONFIG, A_PEAK_THRESHOLD, A_HOT_LIMIT, A_SAT_LIMIT, A_LEAD, A_IRQ_ENABLE,
                   A_WIN_INDEX, A_STAT_INDEX};
  ro_registers = '{A_ID, A_BRIDGE, A_CONFIG_ACTIVE, A_STATUS, A_PERF_UPDATES, A_PERF_SLOTS};

  // during the clear: clk registers answer ERROR, the bridge registers answer
  reset_both();
  wait_clk(20);
  reg_expect_error(1'b0, A_CONFIG, '0, 3'b010, "read in the clear");
  reg_expect_error(1'b1, A_LEAD, 32'h5, 3'b010, "write in the clear");
  reg_expect_error(1'b0, A_STAT_DATA, '0, 3'b010, "statistics read in the clear");
  reg_check(A_ID, 32'h4849_5354, "ID in the clear");
  reg_check(A_BRIDGE, 32'h0, "BRIDGE in the clear");
  reg_check(12'h050, 32'h0, "unused address in the clear");
  wait_ready();

  // reset values
  for (int k = 0; k < 6; k++)
    reg_check_model(ro_registers[k], "reset value");
  for (int k = 0; k < 8; k++)
    reg_check_model(rw_registers[k], "reset value");
  for (int k = 0; k < 4; k++)
    reg_check_model(A_PROTOCOL_ERRORS + 4 * k, "reset value");
  reg_check_model(A_STAT_DATA, "reset value");

  // band 0 windows for the rebalance cases, and one software mask bit
  for (int q = 0; q < 4; q++)
    for (int k = 0; k < 8; k++)
      band0_window[q][k] = 0;
  band0_window[0][0] = 3584;
  band0_window[0][1] = 3400;
  band0_window[0][2] = 500;
  band0_window[0][3] = 3584;
  for (int q = 0; q < 4; q++)
    for (int k = 0; k < 8; k++)
      set_window(q, 0, k, band0_window[q][k]);
  reg_write(A_STAT_INDEX, {2'd3, 9'd5});
  reg_write(A_STAT_DATA, 32'h0000_8000);

  // first subframe: its gap loads band 0 masks with the software bit; the bus checks
  // start once the mask load is over, and the band 0 windows are written again after them
  single_slot_subframe(7);
  fork
    fe_wait_gap(GAP_LIMIT);
    begin
      wait_clk(100);
      regs_bus_checks();
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 8; k++)
          set_window(q, 0, k, band0_window[q][k]);
    end
  join
  reg_write(A_IRQ_ENABLE, 32'h0);
  reg_write(A_IRQ_STATUS, 32'hF);
  check_irq_pin("all disabled");

  // band 0: a target below a parked window, hot and saturated pixels, and one hot pixel in
  // every pair of every partition from events outside every band 0 window
  reg_write(A_STAT_INDEX, {2'd1, 9'd18});
  clk_tick();
  for (int s = 0; s < 16; s++) begin
    slot_clear();
    for (int p = 0; p < 4; p++)
      for (int pair = 0; pair < 16; pair++)
        slot_event(32 * p + pair_pixel(s % 4, pair), 2000);
    for (int lane = 0; lane < 4; lane++) slot_event(lane, 100);
    for (int lane = 8; lane < 12; lane++) slot_event(lane, 800);
    if (s % 4 == 1) slot_event(37, 200);
    if (s % 4 == 1) slot_event(36, 1);
    if (s % 4 == 2 && s < 12) slot_event(71, 300);
    if (s % 4 == 0) slot_event(96 + 10, 5);
    if (s % 4 == 0) slot_event(96 + 11, 5);
    if (s == 8) begin
      reg_write(A_CONFIG, 32'h0000_100A);
      clk_tick();
    end
    fe_slot(s % 4, s == 15);
  end

  // statistics access in the count flush waits for it; CONFIG stays staged until the gap end
  wait_clk(20);
  reg_check_model(A_STAT_DATA, "statistics read in the count flush");
  reg_write(A_STAT_INDEX, {2'd2, 9'd52});
  reg_write(A_STAT_DATA, 32'h0005_0003);
  reg_check_model(A_STAT_DATA, "statistics write in the gap");
  reg_check_model(A_CONFIG_ACTIVE, "CONFIG in the gap");
  reg_check_model(A_STATUS, "STATUS in the gap");
  fe_wait_gap(GAP_LIMIT);
  check_drained("band 0 of regs");
  reg_check_model(A_CONFIG_ACTIVE, "CONFIG after the gap");

  // IRQ: done flag enabled
  check_counters("band 0 of regs");
  reg_write(A_IRQ_ENABLE, 32'h1);
  check_irq_pin("SF_DONE enabled");
  reg_write(A_IRQ_STATUS, 32'h1);
  check_irq_pin("SF_DONE cleared");
  reg_write(A_IRQ_ENABLE, 32'hA);

  // band 7 out of step: one error, and its gap loads band 0 masks and leaves band 0 alone,
  // so the band 0 windows and statistics are read back in it
  single_slot_subframe(7);
  fork
    fe_wait_gap(GAP_LIMIT);
    begin
      check_band_windows(0, "rebalance after band 0");
      for (int q = 0; q < 4; q++)
        for (int w = 0; w < 64; w++)
          if (regs_stat_checked(q, w, 0))
            check_stat(q, w, "statistics of band 0");
    end
  join
  check_irq_pin("PROTOCOL enabled");
  check_counters("band 7 out of step");

  // band 0 again with masks in force and the wrapped window; the hot pixel of every pair
  // sends to one bin of its macropixel, where any event that passes its mask makes a peak
  bin_width = m_config_active[13:12];
  clk_tick();
  for (int s = 0; s < 16; s++) begin
    slot_clear();
    for (int p = 0; p < 4; p++)
      for (int pair = 0; pair < 16; pair++)
        slot_event(32 * p + pair_pixel(s % 4, pair), m_window[p][0][pair / 2] + (160 << bin_width));
    for (int lane = 0; lane < 4; lane++) slot_event(lane, 100);
    for (int lane = 8; lane < 12; lane++) slot_event(lane, 800);
    slot_event(37, 200);
    slot_event(71, 300);
    slot_event(106, 5);
    slot_event(107, 5);
    fe_slot(s % 4, s == 15);
  end
  fork
    fe_wait_gap(GAP_LIMIT);
    begin
      wait_clk(100);
      for (int q = 0; q < 4; q++)
        for (int w = 0; w < 64; w++)
          if (regs_stat_checked(q, w, 5))
            check_stat(q, w, "statistics after masks");
    end
  join
  check_drained("band 0 with masks");
  check_band_windows(0, "rebalance after the wrap");
  check_counters("regs end");
  reg_write(A_IRQ_STATUS, 32'hF);
  check_irq_pin("all cleared");
endtask

// ============================================================================
// resets: random start, each reset alone and both, swept over a transfer
// ============================================================================
task automatic scramble_inputs(input int cycles);
  link_mode   = 1;
  hready_free = 1'b1;
  for (int k = 0; k < cycles; k++) begin
    clk_tick();
    pix_row_valid <= $urandom;
    pix_row       <= $urandom;
    pix_sf_end    <= $urandom;
    for (int w = 0; w < 4; w++)
      pix_valid[32 * w +: 32] <= $urandom;
    for (int w = 0; w < 48; w++)
      pix_time[32 * w +: 32] <= $urandom;
    if (k % 2 == 0) begin
      hsel          <= $urandom;
      haddr         <= $urandom % 128;
      htrans        <= $urandom;
      hwrite        <= $urandom;
      hsize         <= ($urandom % 4 == 0) ? $urandom : 3'b010;
      hwdata        <= $urandom;
      hready_forced <= ($urandom % 4 != 0);
    end
  end
  hready_free = 1'b0;
  link_mode   = 0;
  fe_idle();
  ahb_idle();
endtask

task automatic accepted_subframe(input int band, input int slots);
  clk_tick();
  for (int s = 0; s < slots; s++) begin
    slot_traffic(band, s % 4, 60, 40, 5, 1'b0, 0);
    fe_slot(band * 4 + s % 4, s == slots - 1);
  end
endtask

// first access after a reset ends, in the first hclk cycle
localparam logic [11:0] A_UNMAPPED = 12'h100;

task automatic first_cycle_access(input int kind, input bit clk_in_clear);
  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  case (kind % 5)
    0: begin
      ahb_transfer(1'b0, A_ID, '0, 3'b010, rdata, error, aborted);
      if (error || aborted || rdata !== 32'h4849_5354 || ahb_done_waits != 0)
        fail($sformatf("ID read in the first cycle after reset gave %08h error %0d after %0d waits",
                       rdata, error, ahb_done_waits));
    end
    3: begin
      // the clk_ready synchroniser restarts at 0 with either reset and passes clk_ready
      // again two hclk edges after hresetn
      ahb_transfer(1'b0, A_BRIDGE, '0, 3'b010, rdata, error, aborted);
      if (error || aborted || rdata !== 32'h0 || ahb_done_waits != 0)
        fail($sformatf("BRIDGE read in the first cycle after reset gave %08h error %0d after %0d waits",
                       rdata, error, ahb_done_waits));
      if (!clk_in_clear)
        reg_check(A_BRIDGE, 32'h1, "BRIDGE read right after the first one after hresetn");
    end
    4: begin
      ahb_transfer(1'b0, A_UNMAPPED, '0, 3'b010, rdata, error, aborted);
      if (error || aborted || rdata !== 32'h0 || ahb_done_waits != 0)
        fail($sformatf("unmapped read in the first cycle after reset gave %08h error %0d after %0d waits",
                       rdata, error, ahb_done_waits));
    end
    1: begin
      ahb_transfer(1'b1, A_PEAK_THRESHOLD, 32'h0000_0123, 3'b010, rdata, error, aborted);
      if (aborted)
        fail("first-cycle write aborted");
      if (clk_in_clear && !error)
        fail("write in the first cycle after rst_n completed without ERROR");
      if (!clk_in_clear && error)
        fail("write in the first cycle after hresetn ended with ERROR, it should wait for clk_ready");
      if (!error)
        model_reg_write(A_PEAK_THRESHOLD, 32'h0000_0123);
      if (!clk_in_clear)
        reg_check_model(A_PEAK_THRESHOLD, "write in the first cycle after hresetn");
    end
    default: begin
      ahb_transfer(1'b0, A_HOT_LIMIT, '0, 3'b010, rdata, error, aborted);
      if (aborted)
        fail("first-cycle read aborted");
      if (clk_in_clear && !error)
        fail("read in the first cycle after rst_n completed without ERROR");
      if (!clk_in_clear && error)
        fail("read in the first cycle after hresetn ended with ERROR, it should wait for clk_ready");
      if (!error && rdata !== model_reg_value(A_HOT_LIMIT))
        fail($sformatf("HOT_LIMIT read in the first cycle after reset gave %08h", rdata));
    end
  endcase
endtask

// rst_n asserted at offset_ns after the address phase of a LEAD write or read
task automatic sweep_rst_n_point(input real offset_ns, input int kind, input bit write);
  logic [31:0] rdata;
  logic [31:0] old_lead;
  bit          error;
  bit          aborted;
  realtime     assert_time;
  realtime     release_time;
  realtime     start_time;

  // a read is only told apart from a reset value by a value of its own
  if (!write)
    reg_write(A_LEAD, 32'h0000_0300 + kind);
  old_lead = m_lead;

  hclk_tick();
  start_time = $realtime;
  fork
    begin
      ahb_transfer(write, A_LEAD, 32'h0000_0100 + kind, 3'b010, rdata, error, aborted);
      if (aborted)
        fail("transfer aborted with hresetn high");
    end
    begin
      #(offset_ns);
      drive_rst_n(1'b0);
      assert_time = $realtime;
      #(100.0);
      drive_rst_n(1'b1);
      release_time = $realtime;
    end
  join
  if (ahb_done_time > assert_time + 8 * 20.0)
    fail($sformatf("transfer hit by rst_n at +%0.1f ns completed %0.1f ns after it", offset_ns,
                   ahb_done_time - assert_time));
  if (!error && ahb_done_time > assert_time + 5 * 20.0)
    fail($sformatf("transfer hit by rst_n at +%0.1f ns completed OKAY %0.1f ns after it", offset_ns,
                   ahb_done_time - assert_time));
  if (!write && !error && rdata !== old_lead)
    fail($sformatf("LEAD read hit by rst_n at +%0.1f ns ended OKAY with %08h, expected %08h",
                   offset_ns, rdata, old_lead));
  if ($realtime < release_time)
    fail("bench: sweep point ended inside the reset");

  // first hclk cycle after the release, the clk side still clearing
  first_cycle_access(kind, 1'b1);
  wait_ready();
  reg_check_model(A_LEAD, "LEAD after rst_n");
  reg_check_model(A_PEAK_THRESHOLD, "PEAK_THRESHOLD after rst_n");
endtask

// hresetn asserted for five hclk cycles from the given cycle of a LEAD write or read
task automatic sweep_hresetn_point(input int offset_cycles, input int kind, input bit with_rst_n,
                                   input bit write);
  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  logic [31:0] old_lead;
  logic [31:0] new_lead;
  logic [31:0] seen;

  old_lead = m_lead;
  new_lead = write ? 32'h0000_0200 + offset_cycles : old_lead;
  hclk_tick();
  fork
    ahb_transfer(write, A_LEAD, new_lead, 3'b010, rdata, error, aborted);
    begin
      repeat (offset_cycles) hclk_tick();
      hresetn <= 1'b0;
      if (with_rst_n)
        drive_rst_n(1'b0);
      repeat (5) hclk_tick();
      hresetn <= 1'b1;
      if (with_rst_n)
        drive_rst_n(1'b1);
    end
  join
  if (!write && !aborted && !error && rdata !== old_lead)
    fail($sformatf("LEAD read hit by hresetn at cycle %0d ended OKAY with %08h, expected %08h",
                   offset_cycles, rdata, old_lead));

  // a write that completed before rst_n was reset with the rest of the clk domain
  if (write && !aborted && !error && !with_rst_n)
    model_reg_write(A_LEAD, new_lead);

  first_cycle_access(kind, with_rst_n);
  if (with_rst_n) begin
    wait_ready();
    reg_check_model(A_LEAD, "LEAD after both resets");
  end else begin
    reg_read(A_LEAD, seen);
    if (seen !== old_lead && seen !== new_lead)
      fail($sformatf("LEAD after hresetn at cycle %0d is %08h, neither %08h nor %08h", offset_cycles,
                     seen, old_lead, new_lead));
    m_lead = seen;
    reg_check_model(A_PEAK_THRESHOLD, "PEAK_THRESHOLD after hresetn");
    reg_check_model(A_HOT_LIMIT, "HOT_LIMIT after hresetn");
    reg_check_model(A_CONFIG, "CONFIG after hresetn");
    reg_check_model(A_IRQ_ENABLE, "IRQ_ENABLE after hresetn");
  end
endtask

task automatic test_resets();
  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  realtime     release_time;
  realtime     assert_time;

  // random start state, then both resets together; flops that start at zero hold the clk
  // domain in its first clear for about 520 cycles, so the scramble runs well past it
  assert_time = 0;
  scramble_inputs(1200);
  reset_both();
  wait_ready();
  check_counters("after the random start");
  reg_check_model(A_CONFIG, "after the random start");
  reg_check_model(A_LEAD, "after the random start");
  random_targets();

  // an overrun in the first gap raises irq for the hresetn case below
  fork
    first_subframe(7);
    begin
      for (int band = 0; band < 3; band++)
        write_band_windows(band, 0, 211 * band + 9);
      reg_write(A_LEAD, 55);
      reg_write(A_PEAK_THRESHOLD, 9);
      reg_write(A_IRQ_ENABLE, 32'hF);
      clk_tick();
      slot_clear();
      fe_slot(0, 1'b0);
    end
  join
  check_irq_pin("before hresetn alone");

  // hresetn alone in mid-traffic, with a clk register read waiting: the clk domain keeps its
  // registers, windows and records
  fork
    accepted_subframe(0, 60);
    begin
      wait_clk(30);
      hclk_tick();
      fork
        begin
          ahb_transfer(1'b0, A_LEAD, '0, 3'b010, rdata, error, aborted);
          if (!aborted)
            fail("bench: the LEAD read ended before hresetn asserted");
        end
        begin
          repeat (2) hclk_tick();
          hresetn <= 1'b0;
          repeat (5) hclk_tick();
          hresetn <= 1'b1;
        end
      join
      first_cycle_access(3, 1'b0);
      check_irq_pin("irq passed again after hresetn alone");
      reg_check_model(A_LEAD, "LEAD after hresetn alone");
      reg_check_model(A_PEAK_THRESHOLD, "PEAK_THRESHOLD after hresetn alone");
      reg_check_model(A_IRQ_ENABLE, "IRQ_ENABLE after hresetn alone");
      check_band_windows(2, "window kept through hresetn alone");
    end
  join
  fe_wait_gap(GAP_LIMIT);
  check_drained("after hresetn alone");

  // rst_n alone in mid-traffic, with a clk register read pending
  reg_write(A_LEAD, 77);
  reg_write(A_CONFIG, 32'h0000_1005);
  clk_tick();
  fork
    begin
      for (int s = 0; s < 700; s++) begin
        slot_traffic(1, s % 4, 50, 30, 5, 1'b0, 0);
        fe_slot(4 + s % 4, 1'b0);
      end
    end
    begin
      wait_clk(100);
      #(3.1);
      rst_n <= 1'b0;
      assert_time = $realtime;
      #(100.0);
      rst_n <= 1'b1;
      release_time = $realtime;
    end
    begin
      wait_clk(97);
      ahb_transfer(1'b0, A_LEAD, '0, 3'b010, rdata, error, aborted);
      if (!error && rdata !== 32'd77)
        fail($sformatf("LEAD read hit by rst_n gave %08h", rdata));
      if (!error && assert_time > 0 && ahb_done_time > assert_time + 5 * 20.0)
        fail("LEAD read completed OKAY long after rst_n");
      reg_check(A_ID, 32'h4849_5354, "ID around rst_n");
      wait (rst_n === 1'b1);
      reg_expect_error(1'b0, A_CONFIG, '0, 3'b010, "CONFIG in the clear after rst_n");
    end
  join
  if (m_state != M_OPEN)
    fail("bench: the clear was still running after 700 slots");

  // the band is unknown again: the next subframe is dropped, then band 2 is accepted
  check_counters("after rst_n alone");
  reg_check_model(A_LEAD, "after rst_n alone");
  reg_check_model(A_CONFIG, "after rst_n alone");
  check_irq_pin("irq after rst_n alone");

  // registers, windows and band 0 statistics back at their reset values
  reg_check_model(A_CONFIG_ACTIVE, "after rst_n alone");
  reg_check_model(A_PEAK_THRESHOLD, "after rst_n alone");
  reg_check_model(A_HOT_LIMIT, "after rst_n alone");
  reg_check_model(A_SAT_LIMIT, "after rst_n alone");
  reg_check_model(A_IRQ_ENABLE, "after rst_n alone");
  reg_check_model(A_PERF_UPDATES, "after rst_n alone");
  reg_check_model(A_PERF_SLOTS, "after rst_n alone");
  reg_check_model(A_WIN_INDEX, "after rst_n alone");
  reg_check_model(A_STAT_INDEX, "after rst_n alone");
  check_band_windows(0, "rst_n alone");
  check_band_windows(2, "rst_n alone");
  for (int p = 0; p < 4; p++)
    for (int word = 3 * p; word < 64; word += 16)
      check_stat(p, word, "rst_n alone");
  clk_tick();
  for (int s = 0; s < 8; s++) begin
    slot_traffic(1, s % 4, 50, 30, 5, 1'b0, 0);
    fe_slot(4 + s % 4, s == 7);
  end
  fork
    fe_wait_gap(GAP_LIMIT);
    write_band_windows(2, 0, 333);
  join
  check_counters("first subframe after rst_n");
  accepted_subframe(2, 60);

  // both resets in the sweep of band 2, once partitions 0 and 1 have sent their records
  wait_clk(5000);
  if (m_records.size() == 0 || !pix_busy)
    fail("bench: both resets missed the sweep of band 2");
  // the front end presents a slot in every cycle through the reset and into the clear
  fork
    begin
      clk_tick();
      for (int s = 0; s < 150; s++) begin
        slot_traffic(3, s % 4, 50, 30, 5, 1'b0, 0);
        fe_slot(12 + s % 4, s % 16 == 15);
      end
    end
    begin
      wait_clk(10);
      hclk_tick();
      drive_rst_n(1'b0);
      hresetn <= 1'b0;
      repeat (5) hclk_tick();
      drive_rst_n(1'b1);
      hresetn <= 1'b1;
      first_cycle_access(0, 1'b1);
    end
  join
  wait_ready();
  check_counters("after both resets");

  // rst_n swept over a clk register write and a read, in steps shorter than a clk period;
  // at the worst phase of the clocks the handshake is idle again 260 ns after the start
  for (int k = 0; k < 33; k++) begin
    sweep_rst_n_point(1.3 + 8.1 * k, k, 1'b1);
    sweep_rst_n_point(1.3 + 8.1 * k, k + 2, 1'b0);
  end

  // hresetn alone over a write and a read, then both over a write, cycle by cycle; with
  // hresetn the bus abandons a read, so the write alone is swept with both
  for (int k = 0; k < 14; k++) begin
    sweep_hresetn_point(k, k, 1'b0, 1'b1);
    sweep_hresetn_point(k, k + 3, 1'b0, 1'b0);
  end
  for (int k = 0; k < 14; k++)
    sweep_hresetn_point(k, k + 1, 1'b1, 1'b1);

  check_counters("after the sweeps");

  // test_mode takes rst_n past its synchroniser, so the clear starts earlier; a second
  // reset in functional mode follows because test_mode also opens every clock gate
  clk_tick();
  test_mode = 1'b1;
  reset_both();
  wait_ready();
  clk_tick();
  test_mode = 1'b0;
  reset_both();
  wait_ready();
  check_counters("resets end");
endtask
