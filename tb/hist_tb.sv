// ----------------------------------------------------------------------------
// hist_tb.sv : self-checking top-level testbench of hist_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module hist_tb;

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

  // hready follows the only slave, except while the start state is scrambled
  bit            hready_free;
  logic          hready_forced;

  assign hready = hready_free ? hready_forced : hreadyout;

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
  // Register map
  // ==========================================================================
  localparam logic [11:0] A_ID              = 12'h000;
  localparam logic [11:0] A_BRIDGE          = 12'h004;
  localparam logic [11:0] A_CONFIG          = 12'h008;
  localparam logic [11:0] A_CONFIG_ACTIVE   = 12'h00C;
  localparam logic [11:0] A_PEAK_THRESHOLD  = 12'h010;
  localparam logic [11:0] A_HOT_LIMIT       = 12'h014;
  localparam logic [11:0] A_SAT_LIMIT       = 12'h018;
  localparam logic [11:0] A_LEAD            = 12'h01C;
  localparam logic [11:0] A_STATUS          = 12'h020;
  localparam logic [11:0] A_PROTOCOL_ERRORS = 12'h024;
  localparam logic [11:0] A_OVERRUNS        = 12'h028;
  localparam logic [11:0] A_IRQ_STATUS      = 12'h02C;
  localparam logic [11:0] A_IRQ_ENABLE      = 12'h030;
  localparam logic [11:0] A_PERF_UPDATES    = 12'h034;
  localparam logic [11:0] A_PERF_SLOTS      = 12'h038;
  localparam logic [11:0] A_WIN_INDEX       = 12'h040;
  localparam logic [11:0] A_WIN_DATA        = 12'h044;
  localparam logic [11:0] A_STAT_INDEX      = 12'h048;
  localparam logic [11:0] A_STAT_DATA       = 12'h04C;

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name;
  int          seed;
  real         clk_period_ns;
  real         hclk_phase_ns;
  int unsigned cycle = 0;
  bit          bench_failed = 1'b0;

  task automatic fail(input string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, cycle, $realtime, message);
    end
    $finish;
  endtask

  task automatic note(input string message);
    $display("NOTE %s cycle=%0d: %s", test_name, cycle, message);
  endtask

  `include "hist_tb_model.svh"
  `include "hist_tb_bus.svh"
  `include "hist_tb_tests.svh"
  `include "hist_tb_cases.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk phase depends on the seed so that the crossings see varied alignments
  initial begin
    int phase_seed;
    hclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    hclk_phase_ns = 1.0 + (phase_seed * 7919 % 1700) / 100.0;
    #(hclk_phase_ns);
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk)
    model_step();

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real watchdog_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // inputs before any reset
    rst_n         = 1'b1;
    hresetn       = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    dl_ready      = 1'b0;
    hready_free   = 1'b0;
    hready_forced = 1'b1;
    pix_row_valid = 1'b0;
    pix_row       = '0;
    pix_sf_end    = 1'b0;
    pix_valid     = '0;
    pix_time      = '0;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;

    watchdog_ns = (test_name == "model_cases") ? 6.0e6 : 2.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "shapes":      test_shapes();
      "directed":    test_directed();
      "staging":     test_staging();
      "protocol":    test_protocol();
      "gap_end":     test_gap_end();
      "link":        test_link();
      "regs":        test_regs();
      "resets":      test_resets();
      "model_cases": test_model_cases();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!bench_failed) begin
      note($sformatf("%0d subframes accepted, %0d dropped, %0d records checked", m_subframes_accepted,
                     m_subframes_dropped, m_records_seen));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
