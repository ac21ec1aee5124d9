// ----------------------------------------------------------------------------
// hist_tb_bus.svh : AHB-Lite master, front-end driver and register access
// ----------------------------------------------------------------------------

bit last_hresetn = 1'b1;

// ============================================================================
// Edges
// ============================================================================
// Stimulus changes a little after each edge and outputs are sampled at the edge,
// so no input ever moves on the edge that samples it.
localparam real DRIVE_NS = 1.0;

task automatic clk_tick();
  @(posedge clk);
  #(DRIVE_NS);
endtask

task automatic hclk_tick();
  @(posedge hclk);
  #(DRIVE_NS);
endtask

// ============================================================================
// AHB-Lite master
// ============================================================================
realtime ahb_done_time;
int      ahb_done_waits;
bit      bench_started = 1'b0;
int      rst_n_low_edges = 0;

// bridge outputs in hresetn, and irq after rst_n
always @(posedge hclk) begin
  if (bench_started) begin
    if (!hresetn && !last_hresetn && (!hreadyout || hresp || irq))
      fail($sformatf("during hresetn: hreadyout %0d hresp %0d irq %0d", hreadyout, hresp, irq));
    rst_n_low_edges = rst_n ? 0 : rst_n_low_edges + 1;
    if (rst_n_low_edges > 3 && irq)
      fail("irq still high three hclk cycles into rst_n");
  end
  last_hresetn = hresetn;
end

// pix_busy and dl_valid follow rst_n at once, not at the next clk edge
localparam real RESET_SETTLE_NS = 0.5;

always @(negedge rst_n) begin
  if (bench_started) begin
    #(RESET_SETTLE_NS);
    if (pix_busy !== 1'b1 || dl_valid !== 1'b0)
      fail($sformatf("%0.1f ns into rst_n: pix_busy %0d dl_valid %0d", RESET_SETTLE_NS, pix_busy, dl_valid));
  end
end

// rst_n moves asynchronously, but never on a clk edge, where the edge's sampling would race
// with the asynchronous reset; a change that would fall there comes 0.2 ns later
realtime clk_last_edge   = 0;
realtime clk_edge_period = 0;

always @(posedge clk) begin
  clk_edge_period = $realtime - clk_last_edge;
  clk_last_edge   = $realtime;
end

task automatic drive_rst_n(input logic value);
  if ($realtime - clk_last_edge < 0.1 || clk_last_edge + clk_edge_period - $realtime < 0.1)
    #(0.2);
  rst_n <= value;
endtask

task automatic ahb_idle();
  hsel   <= 1'b0;
  htrans <= 2'b00;
  hwrite <= 1'b0;
  hsize  <= 3'b010;
  haddr  <= $urandom;
  hwdata <= $urandom;
endtask

// one single transfer; aborted when hresetn falls before it completes
task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted);
  bit          error_phase;
  int          waits;
  bit          accepted;
  bit          done;
  bit          response;
  logic [31:0] data;

  rdata       = '0;
  error       = 1'b0;
  aborted     = 1'b0;
  waits       = 0;
  error_phase = 1'b0;

  // address phase
  hsel   <= 1'b1;
  haddr  <= address;
  htrans <= 2'b10;
  hwrite <= write;
  hsize  <= size;
  do begin
    @(posedge hclk);
    accepted = hready;
    if (!hresetn) begin
      #(DRIVE_NS);
      aborted = 1'b1;
      ahb_idle();
      return;
    end
  end while (!accepted);
  #(DRIVE_NS);

  // data phase
  hsel   <= 1'b0;
  htrans <= 2'b00;
  hwrite <= 1'b0;
  haddr  <= $urandom;
  hwdata <= wdata;
  forever begin
    @(posedge hclk);
    done     = hreadyout;
    response = hresp;
    data     = hrdata;
    if (!hresetn) begin
      aborted = 1'b1;
      break;
    end
    if (done) begin
      if (response && !error_phase)
        fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
      if (!response && error_phase)
        fail($sformatf("ERROR response to 0x%03h completed as OKAY", address));
      error = response;
      rdata = data;
      break;
    end
    if (error_phase)
      fail($sformatf("ERROR response to 0x%03h held hreadyout low twice", address));
    error_phase = response;
    waits++;
    if (waits > 4000)
      fail($sformatf("transfer to 0x%03h never completes", address));
  end
  ahb_done_time  = $realtime;
  ahb_done_waits = waits;
  #(DRIVE_NS);
  ahb_idle();
endtask

// ============================================================================
// Register access
// ============================================================================
task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  ahb_transfer(1'b1, address, data, 3'b010, rdata, error, aborted);
  if (aborted || error)
    fail($sformatf("write of %08h to 0x%03h ended with %s", data, address, aborted ? "reset" : "ERROR"));
  if (is_local(address) && ahb_done_waits != 0)
    fail($sformatf("write to bridge address 0x%03h took %0d wait states", address, ahb_done_waits));
  model_reg_write(address, data);
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit error;
  bit aborted;
  ahb_transfer(1'b0, address, '0, 3'b010, data, error, aborted);
  if (aborted || error)
    fail($sformatf("read of 0x%03h ended with %s", address, aborted ? "reset" : "ERROR"));
  if (is_local(address) && ahb_done_waits != 0)
    fail($sformatf("read of bridge address 0x%03h took %0d wait states", address, ahb_done_waits));
endtask

task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  reg_read(address, data);
  if (data !== expected)
    fail($sformatf("%s: read 0x%03h gave %08h, expected %08h", what, address, data, expected));
endtask

task automatic reg_check_model(input logic [11:0] address, input string what);
  logic [31:0] data;
  logic [31:0] expected;
  reg_read(address, data);
  expected = model_reg_value(address);
  if (address == A_OVERRUNS) begin
    if (data < m_overruns || data > m_overruns + m_overrun_slack)
      fail($sformatf("%s: OVERRUNS read %0d, expected %0d to %0d", what, data, m_overruns,
                     m_overruns + m_overrun_slack));
    m_overruns      = data;
    m_overrun_slack = 0;
  end else if (data !== expected) begin
    fail($sformatf("%s: read 0x%03h gave %08h, expected %08h", what, address, data, expected));
  end
endtask

task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size, input string what);
  logic [31:0] rdata;
  bit          error;
  bit          aborted;
  ahb_transfer(write, address, data, size, rdata, error, aborted);
  if (aborted || !error)
    fail($sformatf("%s: access to 0x%03h size %0d completed without ERROR", what, address, size));
endtask

task automatic set_window(input int p, input int band, input int m, input int value);
  reg_write(A_WIN_INDEX, {p[1:0], band[2:0], m[2:0]});
  reg_write(A_WIN_DATA, value);
endtask

task automatic check_window(input int p, input int band, input int m, input string what);
  reg_write(A_WIN_INDEX, {p[1:0], band[2:0], m[2:0]});
  reg_check_model(A_WIN_DATA, $sformatf("%s window part %0d band %0d mp %0d", what, p, band, m));
endtask

task automatic check_band_windows(input int band, input string what);
  for (int p = 0; p < 4; p++)
    for (int m = 0; m < 8; m++)
      check_window(p, band, m, what);
endtask

// windows of one band spread over the legal range of the bin width
task automatic write_band_windows(input int band, input int bin_width, input int seed);
  int limit;
  limit = window_limit(bin_width);
  for (int p = 0; p < 4; p++)
    for (int m = 0; m < 8; m++)
      set_window(p, band, m, (seed + 733 * (p * 8 + m)) % (limit + 1));
endtask

task automatic check_stat(input int p, input int word, input string what);
  reg_write(A_STAT_INDEX, {p[1:0], word[8:0]});
  reg_check_model(A_STAT_DATA, $sformatf("%s statistics part %0d word %0d", what, p, word));
endtask

task automatic check_counters(input string what);
  reg_check_model(A_PROTOCOL_ERRORS, what);
  reg_check_model(A_OVERRUNS, what);
  reg_check_model(A_IRQ_STATUS, what);
  reg_check_model(A_STATUS, what);
endtask

task automatic check_perf(input string what);
  reg_check_model(A_PERF_UPDATES, what);
  reg_check_model(A_PERF_SLOTS, what);
endtask

// ============================================================================
// Front end
// ============================================================================
bit            fe_junk = 1'b0;
logic [127:0]  s_valid;
logic [1535:0] s_time;

task automatic wait_clk(input int cycles);
  if (cycles <= 0)
    return;
  repeat (cycles) @(posedge clk);
  #(DRIVE_NS);
endtask

task automatic fe_idle();
  pix_row_valid <= 1'b0;
  if (fe_junk) begin
    pix_row    <= $urandom;
    pix_sf_end <= $urandom;
    for (int k = 0; k < 4; k++)
      pix_valid[32 * k +: 32] <= $urandom;
    for (int k = 0; k < 48; k++)
      pix_time[32 * k +: 32] <= $urandom;
  end else begin
    pix_sf_end <= 1'b0;
  end
endtask

// the slot is sampled at the next rising edge of clk
task automatic fe_slot(input int row, input bit sf_end);
  pix_row_valid <= 1'b1;
  pix_row       <= row[4:0];
  pix_sf_end    <= sf_end;
  pix_valid     <= s_valid;
  pix_time      <= s_time;
  clk_tick();
  fe_idle();
endtask

// waits for pix_busy to rise and fall, plus one edge for the monitor to see the end
task automatic fe_wait_gap(input int limit);
  int n;
  bit busy;
  n    = 0;
  busy = pix_busy;
  while (!busy) begin
    @(posedge clk);
    busy = pix_busy;
    n++;
    if (n > 64)
      fail("pix_busy did not rise after pix_sf_end");
  end
  n = 0;
  while (busy) begin
    @(posedge clk);
    busy = pix_busy;
    n++;
    if (n > limit)
      fail($sformatf("gap did not end within %0d cycles", limit));
  end
  @(posedge clk);
  #(DRIVE_NS);
endtask

task automatic slot_clear();
  s_valid = '0;
  for (int k = 0; k < 48; k++)
    s_time[32 * k +: 32] = $urandom;
endtask

task automatic slot_event(input int column, input int t);
  s_valid[column]           = 1'b1;
  s_time[12 * column +: 12] = t[11:0];
endtask

// one slot of band traffic on the applied shape: targets, in-window spread and spill;
// with parity set, H = 1 shapes alternate the word parity by lane to load all four banks
int target_bin[4][8];

task automatic slot_traffic(input int band, input int row, input int density, input int target_pct,
                            input int spill_pct, input bit parity, input int phase);
  int width;
  int height;
  int roi;
  int bin_width;
  int span;
  int base;
  int m;
  int j;
  int t;
  int bin;
  int q;
  width     = shape_size(m_config_active[1:0]);
  height    = shape_size(m_config_active[3:2]);
  roi       = m_config_active[8:4];
  bin_width = m_config_active[13:12];
  span      = 512 << bin_width;
  slot_clear();
  for (int column = 0; column < 128; column++) begin
    if (($urandom % 100) >= density)
      continue;
    j = column % 32 - roi;
    m = macropixel_of(j, row, width, height);
    t = $urandom % 4096;
    if (m >= 0) begin
      base = m_window[column / 32][band][m];
      if (parity && height == 1) begin
        q = ((j % width) + phase) % 2;
        if (($urandom % 100) < target_pct)
          bin = (target_bin[column / 32][m] & ~2) | (q << 1);
        else
          bin = (($urandom % 128) << 2) | (q << 1) | ($urandom % 2);
        t = base + (bin << bin_width) + ($urandom % (1 << bin_width));
      end else if (($urandom % 100) < target_pct)
        t = base + (target_bin[column / 32][m] << bin_width) + ($urandom % 3);
      else if (($urandom % 100) < spill_pct)
        t = base - 64 + ($urandom % (span + 128));
      else
        t = base + ($urandom % span);
      if (t < 0)
        t = 0;
      if (t > 4095)
        t = 4095;
    end
    slot_event(column, t);
  end
endtask

task automatic random_targets();
  for (int p = 0; p < 4; p++)
    for (int m = 0; m < 8; m++)
      target_bin[p][m] = $urandom % 500;
endtask

// a one-slot subframe, used as the first subframe after a reset or to resynchronise
task automatic single_slot_subframe(input int band);
  slot_clear();
  clk_tick();
  fe_slot(band * 4, 1'b1);
endtask
