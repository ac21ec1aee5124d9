// ----------------------------------------------------------------------------
// hist_xcheck_tb.sv : unknown control outputs after reset and clear
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module hist_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLK_PERIOD_NS  = 8.695;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS       = 100.0;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  MARGIN_CYCLES  = 32;
  localparam int  REPORT_LIMIT   = 20;

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_BRIDGE = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h020;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          pix_row_valid;
  logic [4:0]    pix_row;
  logic          pix_sf_end;
  logic [127:0]  pix_valid;
  logic [1535:0] pix_time;
  logic          pix_busy;
  logic          dl_valid;
  logic [63:0]   dl_data;
  logic          dl_ready;
  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [31:0]   hwdata;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          irq;
  logic          scan_en;
  logic          test_mode;
  logic [143:0]  scan_in;
  logic [143:0]  scan_out;

  hist_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_row_valid (pix_row_valid),
    .pix_row       (pix_row),
    .pix_sf_end    (pix_sf_end),
    .pix_valid     (pix_valid),
    .pix_time      (pix_time),
    .pix_busy      (pix_busy),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_ready      (dl_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real hclk_phase_ns;
  real reset_skew_ns;

  initial begin
    hclk_phase_ns = real'($urandom_range(1999)) / 100.0;
    reset_skew_ns = real'($urandom_range(799)) / 100.0;
  end

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase_ns);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Inputs at known values, resets
  // ==========================================================================
  // +skip_reset never asserts either reset, which must fail (self-test)
  bit skip_reset;
  bit clk_released;
  bit hclk_released;

  initial begin
    skip_reset    = $test$plusargs("skip_reset");
    pix_row_valid = 1'b0;
    pix_row       = '0;
    pix_sf_end    = 1'b0;
    pix_valid     = '0;
    pix_time      = '0;
    dl_ready      = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;
    hready        = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    rst_n         = skip_reset;
    hresetn       = skip_reset;
  end

  // rst_n is released between clock edges, hresetn just after an hclk edge
  initial begin
    #(RESET_NS + reset_skew_ns);
    rst_n = 1'b1;
    @(posedge clk);
    clk_released = 1'b1;
  end

  initial begin
    #(RESET_NS);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge hclk);
    hclk_released = 1'b1;
  end

  // ==========================================================================
  // Checks at every sampled edge
  // ==========================================================================
  int unsigned clk_samples;
  int unsigned hclk_samples;
  int unsigned read_beats;
  int unsigned unknowns;
  bit          clear_seen_end;
  bit          read_phase;

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("xcheck: %s is %s at %0.3f ns", name, value, $realtime);
  endfunction

  always @(posedge clk) begin
    if (clk_released) begin
      clk_samples++;
      if ($isunknown(pix_busy))
        unknown("pix_busy", $sformatf("%b", pix_busy));
      if ($isunknown(dl_valid))
        unknown("dl_valid", $sformatf("%b", dl_valid));
      else if (dl_valid && $isunknown(dl_data))
        unknown("dl_data", $sformatf("%h", dl_data));
      if (pix_busy === 1'b0)
        clear_seen_end <= 1'b1;
    end
  end

  // Data phase of a read is tracked from the pins, as a bus monitor would
  always @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
    end else if (hclk_released) begin
      hclk_samples++;
      if ($isunknown(hreadyout))
        unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))
        unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq))
        unknown("irq", $sformatf("%b", irq));
      if (read_phase && hreadyout === 1'b1 && hresp === 1'b0) begin
        read_beats++;
        if ($isunknown(hrdata))
          unknown("hrdata", $sformatf("%h at 0x%h", hrdata, haddr));
      end
      if (hreadyout === 1'b1 || !read_phase)
        read_phase <= hsel && hready && htrans[1] && !hwrite;
    end
  end

  // ==========================================================================
  // Bus reads
  // ==========================================================================
  task automatic read_word(input logic [11:0] address);
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= 1'b0;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    wait (hclk_released && clk_released);

    // During clear: local registers answer, clk registers end with ERROR
    read_word(A_ID);
    read_word(A_BRIDGE);
    read_word(A_STATUS);

    // Through clear, then every kind of read again
    repeat (CLEAR_CYCLES + MARGIN_CYCLES) @(posedge clk);
    read_word(A_ID);
    read_word(A_BRIDGE);
    read_word(A_CONFIG);
    read_word(A_STATUS);
    repeat (8) @(posedge hclk);

    $display("xcheck: hclk phase %0.2f ns, %0d clk samples, %0d hclk samples, %0d read beats, %0d unknown",
             hclk_phase_ns, clk_samples, hclk_samples, read_beats, unknowns);
    if (!clear_seen_end)
      $error("xcheck: pix_busy never fell, so the run did not pass the clear");
    if (unknowns == 0 && clear_seen_end && read_beats > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_NS + 4 * (CLEAR_CYCLES + MARGIN_CYCLES) * CLK_PERIOD_NS + 2000.0);
    $error("xcheck: time-out");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
