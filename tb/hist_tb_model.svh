// ----------------------------------------------------------------------------
// hist_tb_model.svh : cycle model of the histogram unit
// ----------------------------------------------------------------------------

// ============================================================================
// State
// ============================================================================
localparam int STAGE_ENTRIES = 4;

typedef enum int {M_UNINIT, M_RESET, M_CLEAR, M_OPEN, M_GAP} model_state_t;

model_state_t m_state = M_UNINIT;

// registers
logic [31:0] m_config_staged;
logic [31:0] m_config_active;
int          m_peak_threshold;
int          m_hot_limit;
int          m_sat_limit;
int          m_lead;
int          m_protocol_errors;
int          m_overruns;
int          m_overrun_slack;
logic [3:0]  m_irq_status;
logic [3:0]  m_irq_enable;
int          m_perf_updates;
int          m_perf_slots;
logic [7:0]  m_win_index;
logic [10:0] m_stat_index;

// slot filter and frame
bit          m_band_known;
bit          m_in_subframe;
bit          m_subframe_ok;
int          m_expected_band;
int          m_subframe_band;
int          m_frame;

// tables
int          m_window[4][8][8];
bit          m_window_known[4][8][8];
logic [31:0] m_stat[4][512];
int          m_count[4][4][32];
bit          m_mask_cur[4][4][32];
bit          m_mask_next[4][4][32];
int          m_hist[4][8][512];
int          m_drops[4][8];

// staging, one queue of word addresses per bank
int          m_stage_addr[4][4][16];
int          m_stage_used[4][4];
int          m_stage_edge[4][4];

// subframe bookkeeping
int          m_sub_sends;
int          m_sub_slots;
int          m_sub_first_edge;
int          m_gap_sf_edge;
int          m_gap_band;
bit          m_gap_ok;
int          m_gap_sends;
int          m_gap_slots;
int          m_gap_start_edge;
int          m_last_gap_length;
int          m_open_gap_length = 0;
bit          m_gap_stalled = 1'b0;
int          m_clear_start_edge;
int          m_last_clear_length;
int          m_subframes_accepted = 0;
int          m_subframes_dropped = 0;
int          m_slot_probe_drops = 0;
int          m_probe_drops = 0;

// expected records and link checks
logic [63:0] m_records[$];
bit          m_check_records = 1'b1;
int          m_records_seen = 0;
bit          link_capture = 1'b0;
logic [63:0] case_expected[$];
int          link_mode = 0;
int          link_ready_percent = 50;
bit          last_dl_valid = 1'b0;
bit          last_dl_ready = 1'b0;
logic [63:0] last_dl_data;
bit          last_rst_n = 1'b0;

// pending slot, processed one edge later once pix_busy shows whether it was open
bit             pend_valid = 1'b0;
int             pend_edge;
logic [4:0]     pend_row;
bit             pend_sf_end;
logic [127:0]   pend_pix_valid;
logic [1535:0]  pend_pix_time;

// ============================================================================
// Functions
// ============================================================================
function automatic int shape_size(input logic [1:0] code);
  if (code == 2'd0)
    return 1;
  if (code == 2'd1)
    return 2;
  return 4;
endfunction

function automatic int macropixel_of(input int j, input int row, input int width, input int height);
  int across;
  int c;
  across = (height == 4) ? 8 : (height == 2) ? 4 : 2;
  if (j < 0 || j > 31)
    return -1;
  c = j / width;
  if (c >= across)
    return -1;
  if (height == 4)
    return c;
  if (height == 2)
    return (row / 2) * 4 + c;
  return row * 2 + c;
endfunction

function automatic int window_limit(input int bin_width);
  return 4096 - (512 << bin_width);
endfunction

function automatic int sat16(input int value);
  return (value > 65535) ? 65535 : value;
endfunction

function automatic string record_text(input logic [63:0] record);
  if (record[63:62] == 2'b01)
    return $sformatf("peak{band %0d part %0d mp %0d rank %0d frame %0d time %0d count %0d zero %0h}",
                     record[61:59], record[58:57], record[56:54], record[53], record[43:28],
                     record[27:16], record[15:0], record[52:44]);
  if (record[63:62] == 2'b10)
    return $sformatf("summary{band %0d part %0d mp %0d peaks %0d frame %0d window %0d drops %0d zero %0h}",
                     record[61:59], record[58:57], record[56:54], record[53:52], record[43:28],
                     record[27:16], record[15:0], record[51:44]);
  return $sformatf("bad record %016h", record);
endfunction

// ============================================================================
// Reset
// ============================================================================
task automatic model_reset();
  m_config_staged   = 32'h0000_000A;
  m_config_active   = 32'h0000_000A;
  m_peak_threshold  = 16;
  m_hot_limit       = 32'h7FFF;
  m_sat_limit       = 32'h7FFF;
  m_lead            = 32;
  m_protocol_errors = 0;
  m_overruns        = 0;
  m_overrun_slack   = 0;
  m_irq_status      = '0;
  m_irq_enable      = '0;
  m_perf_updates    = 0;
  m_perf_slots      = 0;
  m_win_index       = '0;
  m_stat_index      = '0;
  m_band_known      = 1'b0;
  m_in_subframe     = 1'b0;
  m_subframe_ok     = 1'b0;
  m_expected_band   = 0;
  m_subframe_band   = 0;
  m_frame           = 0;
  m_sub_sends      = 0;
  m_sub_slots       = 0;
  for (int p = 0; p < 4; p++) begin
    for (int word = 0; word < 512; word++)
      m_stat[p][word] = '0;
    for (int r = 0; r < 4; r++)
      for (int lane = 0; lane < 32; lane++) begin
        m_count[p][r][lane]     = 0;
        m_mask_cur[p][r][lane]  = 1'b0;
        m_mask_next[p][r][lane] = 1'b0;
      end
    for (int m = 0; m < 8; m++) begin
      m_drops[p][m] = 0;
      for (int bin = 0; bin < 512; bin++)
        m_hist[p][m][bin] = 0;
    end
    for (int b = 0; b < 4; b++)
      m_stage_used[p][b] = 0;
  end

  for (int p = 0; p < 4; p++)
    for (int band = 0; band < 8; band++)
      for (int m = 0; m < 8; m++) begin
        m_window[p][band][m]       = 0;
        m_window_known[p][band][m] = 1'b1;
      end

  m_records.delete();
endtask

// ============================================================================
// Staging
// ============================================================================
task automatic stage_catch_up(input int p, input int b, input int last_send_edge);
  int edges;
  int sends;
  edges = last_send_edge - m_stage_edge[p][b];
  if (edges <= 0)
    return;
  sends = (edges < m_stage_used[p][b]) ? edges : m_stage_used[p][b];
  for (int k = 0; k < m_stage_used[p][b] - sends; k++)
    m_stage_addr[p][b][k] = m_stage_addr[p][b][k + sends];
  m_stage_used[p][b] -= sends;
  m_sub_sends += sends;
  m_stage_edge[p][b] = last_send_edge;
endtask

// word updates of one slot reach staging of bank b at edge t
task automatic stage_arrive(input int p, input int b, input int t, input int count,
                            input int addr[32], input int inc_lo[32], input int inc_hi[32],
                            input int mp[32], input int low_bin[32]);
  int  valid_before;
  int  free;
  bit  matched;

  stage_catch_up(p, b, t - 1);

  // send of the head at edge t
  valid_before = m_stage_used[p][b];
  if (valid_before > 0) begin
    for (int k = 0; k < valid_before - 1; k++)
      m_stage_addr[p][b][k] = m_stage_addr[p][b][k + 1];
    m_stage_used[p][b]--;
    m_sub_sends++;
  end
  m_stage_edge[p][b] = t;

  // match, then allocate in lane order
  free = STAGE_ENTRIES - valid_before;
  for (int u = 0; u < count; u++) begin
    matched = 1'b0;
    for (int k = 0; k < m_stage_used[p][b]; k++)
      if (m_stage_addr[p][b][k] == addr[u])
        matched = 1'b1;
    if (!matched && free > 0) begin
      m_stage_addr[p][b][m_stage_used[p][b]] = addr[u];
      m_stage_used[p][b]++;
      free--;
      matched = 1'b1;
    end
    if (matched) begin
      m_hist[p][mp[u]][low_bin[u]]     += inc_lo[u];
      m_hist[p][mp[u]][low_bin[u] + 1] += inc_hi[u];
    end else begin
      m_drops[p][mp[u]] = sat16(m_drops[p][mp[u]] + inc_lo[u] + inc_hi[u]);
      m_irq_status[3] = 1'b1;
      if (p == 0 && mp[u] == 0)
        m_slot_probe_drops++;
    end
  end
endtask

// ============================================================================
// Accepted slot
// ============================================================================
task automatic model_accept(input int n, input int row, input logic [127:0] valid,
                            input logic [1535:0] times);
  int width;
  int height;
  int roi;
  int bin_width;
  int lane;
  int m;
  int t;
  int diff;
  int bin;
  int word;
  int bank;
  int addr;
  int k;
  int count [4];
  int u_addr [4][32];
  int u_lo [4][32];
  int u_hi [4][32];
  int u_mp [4][32];
  int u_bin [4][32];

  width     = shape_size(m_config_active[1:0]);
  height    = shape_size(m_config_active[3:2]);
  roi       = m_config_active[8:4];
  bin_width = m_config_active[13:12];
  m_sub_slots++;

  for (int p = 0; p < 4; p++) begin
    // pixel counts, masked or not
    for (int l = 0; l < 32; l++)
      if (valid[32 * p + l] && m_count[p][row][l] < 32767)
        m_count[p][row][l]++;

    // events to word updates per bank
    for (int b = 0; b < 4; b++)
      count[b] = 0;
    for (int j = 0; j < 32; j++) begin
      lane = roi + j;
      if (lane > 31)
        break;
      if (!valid[32 * p + lane] || m_mask_cur[p][row][lane])
        continue;
      m = macropixel_of(j, row, width, height);
      if (m < 0)
        continue;
      if (!m_window_known[p][m_subframe_band][m])
        fail($sformatf("bench: window of part %0d band %0d mp %0d used before it was written",
                       p, m_subframe_band, m));
      t = times[12 * (32 * p + lane) +: 12];
      diff = t - m_window[p][m_subframe_band][m];
      if (diff < 0 || diff >= (512 << bin_width))
        continue;
      bin  = diff >> bin_width;
      word = bin >> 1;
      if (height >= 2) begin
        bank = m % 4;
        addr = (m / 4) * 256 + word;
      end else begin
        bank = 2 * (m % 2) + (word % 2);
        addr = (m / 2) * 128 + (word / 2);
      end
      k = -1;
      for (int u = 0; u < count[bank]; u++)
        if (u_addr[bank][u] == addr)
          k = u;
      if (k < 0) begin
        k = count[bank];
        u_addr[bank][k] = addr;
        u_lo[bank][k]   = 0;
        u_hi[bank][k]   = 0;
        u_mp[bank][k]   = m;
        u_bin[bank][k]  = word * 2;
        count[bank]++;
      end
      if (bin % 2 == 0)
        u_lo[bank][k]++;
      else
        u_hi[bank][k]++;
    end

    for (int b = 0; b < 4; b++)
      if (count[b] > 0)
        stage_arrive(p, b, n + 4, count[b], u_addr[b], u_lo[b], u_hi[b], u_mp[b], u_bin[b]);
  end
endtask

// ============================================================================
// Peak search and rebalance of one macropixel
// ============================================================================
task automatic model_sweep_mp(input int p, input int m, input int band);
  int bin_width;
  int level [514];
  int c0;
  int b0;
  int c1;
  int b1;
  int peaks;
  int window;
  int limit;
  int time0;
  int time1;
  int next;

  bin_width = m_config_active[13:12];
  if (!m_window_known[p][band][m])
    fail($sformatf("bench: window of part %0d band %0d mp %0d swept before it was written",
                   p, band, m));
  window = m_window[p][band][m];
  level[0]   = 0;
  level[513] = 0;
  for (int b = 0; b < 512; b++)
    level[b + 1] = sat16(m_hist[p][m][b]);

  c0 = -1;
  b0 = -1;
  c1 = -1;
  b1 = -1;
  for (int b = 0; b < 512; b++) begin
    if (level[b + 1] >= m_peak_threshold && level[b + 1] > level[b] && level[b + 1] >= level[b + 2]) begin
      if (level[b + 1] > c0) begin
        c1 = c0;
        b1 = b0;
        c0 = level[b + 1];
        b0 = b;
      end else if (level[b + 1] > c1) begin
        c1 = level[b + 1];
        b1 = b;
      end
    end
  end
  peaks = (b0 >= 0) + (b1 >= 0);

  // records
  if (b0 >= 0) begin
    time0 = (window + (b0 << bin_width)) & 12'hFFF;
    m_records.push_back({2'b01, band[2:0], p[1:0], m[2:0], 1'b0, 9'b0, m_frame[15:0], time0[11:0],
                         c0[15:0]});
  end
  if (b1 >= 0) begin
    time1 = (window + (b1 << bin_width)) & 12'hFFF;
    m_records.push_back({2'b01, band[2:0], p[1:0], m[2:0], 1'b1, 9'b0, m_frame[15:0], time1[11:0],
                         c1[15:0]});
  end
  m_records.push_back({2'b10, band[2:0], p[1:0], m[2:0], peaks[1:0], 8'b0, m_frame[15:0],
                       window[11:0], m_drops[p][m][15:0]});

  // rebalance
  limit = window_limit(bin_width);
  if (b0 >= 0) begin
    next = time0 - m_lead;
    if (next < 0)
      next = 0;
    if (next > limit)
      next = limit;
  end else if (window >= limit) begin
    next = 0;
  end else begin
    next = window + (256 << bin_width);
    if (next > limit)
      next = limit;
  end
  m_window[p][band][m] = next;
endtask

// ============================================================================
// Subframe end and gap end
// ============================================================================
task automatic model_subframe_end(input int sf);
  int band;
  int word;
  int cnt;
  logic [31:0] stat_word;

  band = m_subframe_band;

  // sending stops after edge sf+5, the rest is read through by the sweep
  for (int p = 0; p < 4; p++)
    for (int b = 0; b < 4; b++) begin
      if (m_subframe_ok)
        stage_catch_up(p, b, sf + 5);
      m_stage_used[p][b] = 0;
    end

  // count flush
  if (m_subframe_ok)
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 4; r++)
        for (int l = 0; l < 32; l++) begin
          word = (band * 4 + r) * 16 + l / 2;
          cnt  = m_count[p][r][l];
          if (l % 2 == 0) begin
            m_stat[p][word][14:0] = cnt[14:0];
            if (cnt >= m_hot_limit)
              m_stat[p][word][15] = 1'b1;
          end else begin
            m_stat[p][word][30:16] = cnt[14:0];
            if (cnt >= m_hot_limit)
              m_stat[p][word][31] = 1'b1;
          end
        end
  for (int p = 0; p < 4; p++)
    for (int r = 0; r < 4; r++)
      for (int l = 0; l < 32; l++)
        m_count[p][r][l] = 0;

  // next band and its masks
  m_expected_band = (band + 1) % 8;
  for (int p = 0; p < 4; p++)
    for (int r = 0; r < 4; r++)
      for (int l = 0; l < 32; l++) begin
        stat_word = m_stat[p][(m_expected_band * 4 + r) * 16 + l / 2];
        if (l % 2 == 0)
          m_mask_next[p][r][l] = stat_word[15] || (stat_word[14:0] >= m_sat_limit);
        else
          m_mask_next[p][r][l] = stat_word[31] || (stat_word[30:16] >= m_sat_limit);
      end

  // sweep
  for (int p = 0; p < 4; p++)
    for (int m = 0; m < 8; m++) begin
      if (m_subframe_ok)
        model_sweep_mp(p, m, band);
      m_drops[p][m] = 0;
      for (int bin = 0; bin < 512; bin++)
        m_hist[p][m][bin] = 0;
    end

  m_gap_ok         = m_subframe_ok;
  m_gap_band       = band;
  m_gap_sf_edge    = sf;
  m_gap_sends     = m_sub_sends;
  m_gap_slots      = m_sub_slots;
  m_gap_start_edge = sf;
  m_gap_stalled    = 1'b0;
  if (m_subframe_ok)
    m_subframes_accepted++;
  else
    m_subframes_dropped++;
  m_state = M_GAP;
endtask

task automatic model_gap_end(input bit after_clear);
  m_config_active = m_config_staged;
  m_mask_cur = m_mask_next;
  if (!after_clear && m_gap_ok) begin
    m_irq_status[0] = 1'b1;
    m_perf_updates  = m_gap_sends;
    m_perf_slots    = m_gap_slots;
    if (m_gap_band == 7)
      m_frame = (m_frame + 1) & 16'hFFFF;
  end
  m_state = M_OPEN;
endtask

// ============================================================================
// Slot filter
// ============================================================================
task automatic protocol_error();
  if (m_protocol_errors < 65535)
    m_protocol_errors++;
  m_irq_status[1] = 1'b1;
endtask

task automatic model_slot(input int n, input bit open, input logic [4:0] row, input bit sf_end,
                          input logic [127:0] valid, input logic [1535:0] times);
  int  band;
  bit  accept;

  band   = row[4:2];
  accept = 1'b0;

  if (!open) begin
    if (m_overruns < 65535)
      m_overruns++;
    m_irq_status[2] = 1'b1;
    return;
  end

  if (!m_in_subframe) begin
    m_subframe_band  = band;
    m_in_subframe    = !sf_end;
    m_sub_sends     = 0;
    m_sub_slots      = 0;
    m_sub_first_edge = n;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++)
        m_stage_edge[p][b] = n;
    if (m_band_known && band == m_expected_band) begin
      m_subframe_ok = 1'b1;
      accept        = 1'b1;
    end else begin
      m_subframe_ok = 1'b0;
      if (m_band_known)
        protocol_error();
    end
    m_band_known = 1'b1;
  end else begin
    if (m_subframe_ok && band == m_subframe_band)
      accept = 1'b1;
    else if (m_subframe_ok)
      protocol_error();
    if (sf_end)
      m_in_subframe = 1'b0;
  end

  m_slot_probe_drops = 0;
  if (accept)
    model_accept(n, row[1:0], valid, times);
  if (sf_end) begin
    m_probe_drops = m_slot_probe_drops;
    model_subframe_end(n);
  end
endtask

// ============================================================================
// Per-edge monitor
// ============================================================================
task automatic model_step();
  bit busy_now;
  logic [63:0] expected;

  busy_now = pix_busy;
  cycle++;

  // depth link
  if (m_state != M_UNINIT && rst_n && last_rst_n) begin
    if (last_dl_valid && !last_dl_ready) begin
      if (!dl_valid)
        fail("dl_valid fell before the record was taken");
      if (dl_data !== last_dl_data)
        fail($sformatf("dl_data changed while stalled: %016h -> %016h", last_dl_data, dl_data));
    end
    if (dl_valid && dl_ready) begin
      m_records_seen++;
      if (link_capture) begin
        if (case_expected.size() == 0)
          fail($sformatf("case: unexpected record %016h %s", dl_data, record_text(dl_data)));
        expected = case_expected.pop_front();
        if (dl_data !== expected)
          fail($sformatf("case record %0d: expected %016h %s, seen %016h %s", m_records_seen, expected,
                         record_text(expected), dl_data, record_text(dl_data)));
      end
      if (m_check_records) begin
        if (m_records.size() == 0)
          fail($sformatf("unexpected record %016h %s", dl_data, record_text(dl_data)));
        expected = m_records.pop_front();
        if (dl_data !== expected)
          fail($sformatf("record %0d: expected %016h %s, seen %016h %s", m_records_seen, expected,
                         record_text(expected), dl_data, record_text(dl_data)));
      end
    end
  end
  last_dl_valid = dl_valid;
  last_dl_ready = dl_ready;
  last_dl_data  = dl_data;
  last_rst_n    = rst_n;

  case (link_mode)
    0:       dl_ready <= 1'b1;
    1:       dl_ready <= (($urandom % 100) < link_ready_percent);
    default: dl_ready <= 1'b0;
  endcase

  // reset
  if (!rst_n) begin
    if (m_state != M_UNINIT) begin
      if (!busy_now)
        fail("pix_busy low during rst_n");
      if (dl_valid)
        fail("dl_valid high during rst_n");
    end
    if (m_state != M_RESET)
      model_reset();
    m_state    = M_RESET;
    pend_valid = 1'b0;
    return;
  end
  if (m_state == M_UNINIT)
    return;
  if (m_state == M_RESET) begin
    m_state            = M_CLEAR;
    m_clear_start_edge = cycle;
  end

  // clear and gap ends; the pending slot was sampled at the previous edge
  case (m_state)
    M_CLEAR: begin
      if (dl_valid)
        fail("dl_valid high during the clear");
      if (!busy_now) begin
        // released at r, the second edge that samples rst_n high, pix_busy falls at r+512
        m_last_clear_length = cycle - 1 - (m_clear_start_edge + 1);
        if (!test_mode && m_last_clear_length != 512)
          fail($sformatf("pix_busy fell %0d edges after the synchronised release, expected 512",
                         m_last_clear_length));
        // without the synchroniser the release is one or two edges earlier
        if (test_mode && (m_last_clear_length < 510 || m_last_clear_length > 511))
          fail($sformatf("pix_busy fell %0d edges after the second edge with rst_n high in test mode",
                         m_last_clear_length));
        model_gap_end(1'b1);
      end
    end
    M_GAP: begin
      if (!dl_ready)
        m_gap_stalled = 1'b1;
      if (cycle == m_gap_sf_edge + 2 && !busy_now)
        fail($sformatf("pix_busy not high at edge sf+1 (sf = %0d)", m_gap_sf_edge));
      if (!busy_now && cycle > m_gap_sf_edge + 2) begin
        m_last_gap_length = cycle - 1 - m_gap_sf_edge;
        if (m_last_gap_length < 8201)
          fail($sformatf("gap of %0d cycles is shorter than the sweep", m_last_gap_length));
        // with dl_ready high throughout, the sweep never stalls and every gap is as long
        if (!m_gap_stalled) begin
          if (m_open_gap_length == 0)
            m_open_gap_length = m_last_gap_length;
          if (m_last_gap_length != m_open_gap_length || m_last_gap_length > 8260)
            fail($sformatf("gap of %0d cycles with an open link, earlier gaps %0d", m_last_gap_length,
                           m_open_gap_length));
        end
        model_gap_end(1'b0);
      end
    end
    M_OPEN: begin
      if (busy_now)
        fail("pix_busy rose with no subframe end");
    end
    default: ;
  endcase

  if (pend_valid) begin
    // slots up to r are sampled while the synchronised reset holds, and nothing counts them
    if (m_state != M_CLEAR || pend_edge > m_clear_start_edge + 1 || test_mode)
      model_slot(pend_edge, !busy_now, pend_row, pend_sf_end, pend_pix_valid, pend_pix_time);
  end

  pend_valid = pix_row_valid;
  if (pix_row_valid) begin
    pend_edge      = cycle;
    pend_row       = pix_row;
    pend_sf_end    = pix_sf_end;
    pend_pix_valid = pix_valid;
    pend_pix_time  = pix_time;
  end
endtask

// ============================================================================
// Register view
// ============================================================================
function automatic bit is_local(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  return word == A_ID || word == A_BRIDGE || word == 12'h03C || word > A_STAT_DATA;
endfunction

task automatic model_reg_write(input logic [11:0] address, input logic [31:0] data);
  case ({address[11:2], 2'b00})
    A_CONFIG:          m_config_staged = data & 32'h0000_31FF;
    A_PEAK_THRESHOLD:  m_peak_threshold = data[15:0];
    A_HOT_LIMIT:       m_hot_limit = data[14:0];
    A_SAT_LIMIT:       m_sat_limit = data[14:0];
    A_LEAD:            m_lead = data[11:0];
    A_PROTOCOL_ERRORS: m_protocol_errors = 0;
    A_OVERRUNS: begin
      m_overruns      = 0;
      m_overrun_slack = 0;
    end
    A_IRQ_STATUS:      m_irq_status = m_irq_status & ~data[3:0];
    A_IRQ_ENABLE:      m_irq_enable = data[3:0];
    A_WIN_INDEX:       m_win_index = data[7:0];
    A_WIN_DATA: begin
      m_window[m_win_index[7:6]][m_win_index[5:3]][m_win_index[2:0]]       = data[11:0];
      m_window_known[m_win_index[7:6]][m_win_index[5:3]][m_win_index[2:0]] = 1'b1;
    end
    A_STAT_INDEX:      m_stat_index = data[10:0];
    A_STAT_DATA:       m_stat[m_stat_index[10:9]][m_stat_index[8:0]] = data;
    default: ;
  endcase
endtask

function automatic logic [31:0] model_reg_value(input logic [11:0] address);
  logic [31:0] value;
  value = '0;
  case ({address[11:2], 2'b00})
    A_ID:              value = 32'h4849_5354;
    A_BRIDGE:          value = 32'd1;
    A_CONFIG:          value = m_config_staged;
    A_CONFIG_ACTIVE:   value = m_config_active;
    A_PEAK_THRESHOLD:  value = m_peak_threshold;
    A_HOT_LIMIT:       value = m_hot_limit;
    A_SAT_LIMIT:       value = m_sat_limit;
    A_LEAD:            value = m_lead;
    A_STATUS:          value = {m_frame[15:0], 10'b0, 1'b0, (m_state == M_GAP), m_band_known,
                                m_expected_band[2:0]};
    A_PROTOCOL_ERRORS: value = m_protocol_errors;
    A_OVERRUNS:        value = m_overruns;
    A_IRQ_STATUS:      value = {28'b0, m_irq_status};
    A_IRQ_ENABLE:      value = {28'b0, m_irq_enable};
    A_PERF_UPDATES:    value = m_perf_updates;
    A_PERF_SLOTS:      value = m_perf_slots;
    A_WIN_INDEX:       value = m_win_index;
    A_WIN_DATA:        value = m_window[m_win_index[7:6]][m_win_index[5:3]][m_win_index[2:0]];
    A_STAT_INDEX:      value = m_stat_index;
    A_STAT_DATA:       value = m_stat[m_stat_index[10:9]][m_stat_index[8:0]];
    default:           value = '0;
  endcase
  return value;
endfunction
