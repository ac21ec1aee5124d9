// ----------------------------------------------------------------------------
// bin_unit_tb.sv : unit testbench of the bin unit's range, bin and bank word
// ----------------------------------------------------------------------------
// Four bin units, one for each bank, see every time from 0 to 4095 against a
// set of windows for each bin width code and height code, windows above the
// limit L among them (Specification, section 3.5: the event is histogrammed
// only if 0 <= diff < (512 << bw), and the difference never wraps). Each
// output is compared one clock later with the rule written out here from
// the specification: the valid bit, and for a valid event its word and half.
module bin_unit_tb;
  import hist_pkg::*;

  parameter int RANDOM_WINDOWS = 16;

  int seed = 1;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [1:0]  shape_h;
  logic [1:0]  bin_width;
  logic        valid;
  time_t       event_time;
  window_t     window;
  logic [2:0]  mp;

  slot_event_t slot_event [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_unit
    hist_bin_unit #(.BANK(b)) u_unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .shape_h    (shape_h),
      .bin_width  (bin_width),
      .valid      (valid),
      .event_time (event_time),
      .window     (window),
      .mp         (mp),
      .slot_event (slot_event[b])
    );
  end

  // --------------------------------------------------------------------------
  // Reference, from the specification
  // --------------------------------------------------------------------------
  function automatic void expect_event(input logic [1:0] bw, input logic [1:0] h,
                                       input logic in_valid, input int t, input int w,
                                       input logic [2:0] m, input int bank,
                                       output logic exp_valid, output addr_t exp_addr,
                                       output logic exp_half);
    int diff;
    int bin;
    logic [ADDR_BITS+1:0] location;
    diff      = t - w;
    exp_valid = 1'b0;
    exp_addr  = '0;
    exp_half  = 1'b0;
    if (!in_valid || diff < 0 || diff >= (512 << bw)) return;
    bin      = diff >> bw;
    location = word_location(h, m, 8'(bin >> 1));
    if (int'(location[ADDR_BITS+1:ADDR_BITS]) != bank) return;
    exp_valid = 1'b1;
    exp_addr  = location[ADDR_BITS-1:0];
    exp_half  = bin[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------
  int checked      = 0;
  int histogrammed = 0;
  int errors       = 0;

  task automatic drive(input logic v, input int t, input int w, input logic [2:0] m);
    valid      <= v;
    event_time <= time_t'(t);
    window     <= window_t'(w);
    mp         <= m;
    @(posedge clk);
    #1;
    for (int b = 0; b < BANKS; b++) begin
      logic exp_valid;
      addr_t exp_addr;
      logic exp_half;
      expect_event(bin_width, shape_h, v, t, w, m, b, exp_valid, exp_addr, exp_half);
      checked++;
      if (exp_valid) histogrammed++;
      if (slot_event[b].valid !== exp_valid
          || (exp_valid && (slot_event[b].addr !== exp_addr || slot_event[b].half !== exp_half))) begin
        errors++;
        if (errors <= 10)
          $display("ERROR bank %0d bw %0d h %0d time %0d window %0d mp %0d: valid %b addr %0d half %b, expected %b %0d %b",
                   b, bin_width, shape_h, t, w, m, slot_event[b].valid, slot_event[b].addr,
                   slot_event[b].half, exp_valid, exp_addr, exp_half);
      end
    end
  endtask

  initial begin
    int windows [$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shape_h    = 2'd2;
    bin_width  = 2'd0;
    valid      = 1'b0;
    event_time = '0;
    window     = '0;
    mp         = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int bw = 0; bw < 4; bw++) begin
      int limit = 4096 - (512 << bw);
      for (int h = 0; h < 4; h++) begin
        // The units copy the width and height codes into registers of their
        // own: two idle clocks let the copies settle.
        @(negedge clk);
        bin_width = 2'(bw);
        shape_h   = 2'(h);
        valid     = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        windows = '{0, 1, 255, 256, 1024, 2047, 2048, 2049, 3000, 3583, 3584, 3900, 4095};
        windows.push_back(limit);
        if (limit > 0) windows.push_back(limit - 1);
        if (limit < 4095) windows.push_back(limit + 1);
        for (int r = 0; r < RANDOM_WINDOWS; r++) windows.push_back($urandom_range(0, 4095));
        foreach (windows[i]) begin
          for (int t = 0; t < 4096; t++)
            drive(($urandom_range(0, 7) != 0), t, windows[i], 3'($urandom_range(0, 7)));
        end
      end
    end

    $display("bin_unit_tb: %0d outputs checked, %0d histogrammed, %0d errors", checked, histogrammed, errors);
    if (errors == 0 && histogrammed > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
