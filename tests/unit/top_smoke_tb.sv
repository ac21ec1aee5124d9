// ----------------------------------------------------------------------------
// top_smoke_tb.sv : smoke test of the block top
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module top_smoke_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam int CLK_HALF  = 4348;
  localparam int HCLK_HALF = 10000;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic          pix_row_valid = 1'b0;
  logic [4:0]    pix_row       = 5'd0;
  logic          pix_sf_end    = 1'b0;
  logic [127:0]  pix_valid     = '0;
  logic [1535:0] pix_time      = '0;
  logic          pix_busy;
  logic          dl_valid;
  logic [63:0]   dl_data;
  logic          dl_ready      = 1'b1;
  logic          hsel          = 1'b0;
  logic [11:0]   haddr         = 12'd0;
  logic [1:0]    htrans        = 2'd0;
  logic          hwrite        = 1'b0;
  logic [2:0]    hsize         = 3'd2;
  logic [31:0]   hwdata        = 32'd0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic          irq;
  logic [143:0]  scan_out;

  hist_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .pix_row_valid(pix_row_valid),
    .pix_row      (pix_row),
    .pix_sf_end   (pix_sf_end),
    .pix_valid    (pix_valid),
    .pix_time     (pix_time),
    .pix_busy     (pix_busy),
    .dl_valid     (dl_valid),
    .dl_data      (dl_data),
    .dl_ready     (dl_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%0h, expected 0x%0h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: 0x%0h", what, seen);
    end
  endtask

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------
  int last_cycles;

  // Drives one address phase now, so the caller chooses the edge it meets
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    last_cycles = 1;
    @(posedge hclk);
    while (!hreadyout) begin
      last_cycles++;
      @(posedge hclk);
    end
    rdata = hrdata;
    resp  = hresp;
    #1;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    logic [31:0] unused;
    ahb(1'b1, addr, wdata, 3'd2, unused, resp);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    ahb(1'b0, addr, 32'd0, 3'd2, rdata, resp);
  endtask

  // --------------------------------------------------------------------------
  // Clock edge counter and front end
  // --------------------------------------------------------------------------
  int edge_count = 0;
  int sf_edge;
  int busy_edge;
  int req_edge;
  int busy_low_edge;


  // One slot: lanes given by mask, all with the same time
  task automatic slot(input logic [4:0] row, input logic [127:0] lanes, input logic [11:0] t, input logic last);
    @(negedge clk);
    pix_row_valid = 1'b1;
    pix_row       = row;
    pix_sf_end    = last;
    pix_valid     = lanes;
    for (int i = 0; i < 128; i++) begin
      pix_time[12*i +: 12] = t;
    end
    if (last) begin
      sf_edge = edge_count + 1;
    end
    @(posedge clk);
    #1;
    pix_row_valid = 1'b0;
    pix_sf_end    = 1'b0;
    pix_valid     = '0;
  endtask

  // Values are sampled as the edge sees them, so pix_busy set at edge e is seen at e+1
  always @(posedge clk) begin
    edge_count++;
    if (pix_busy && busy_edge < 0) begin
      busy_edge = edge_count;
    end
    if (dut.u_part0.pk_req && req_edge < 0) begin
      req_edge = edge_count;
    end
  end

  // Link records
  logic [63:0] records [$];

  always @(posedge clk) begin
    if (dl_valid && dl_ready) begin
      records.push_back(dl_data);
    end
  end

  task automatic wait_gap_end();
    while (!pix_busy) begin
      @(negedge clk);
    end
    while (pix_busy) begin
      @(negedge clk);
    end
    busy_low_edge = edge_count;
  endtask

  // Expected records
  function automatic logic [63:0] peak_record(input int band, input int part, input int mp, input int rank,
                                              input int frame, input int t, input int count);
    return {2'b01, 3'(band), 2'(part), 3'(mp), 1'(rank), 9'd0, 16'(frame), 12'(t), 16'(count)};
  endfunction

  function automatic logic [63:0] summary_record(input int band, input int part, input int mp, input int peaks,
                                                 input int frame, input int window, input int drops);
    return {2'b10, 3'(band), 2'(part), 3'(mp), 2'(peaks), 8'd0, 16'(frame), 12'(window), 16'(drops)};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] rdata;
  logic        resp;

  initial begin
    busy_edge = -1;
    req_edge  = -1;

    // Resets, with an ID read in the first cycle after hresetn
    #(200_000);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_read(12'h000, rdata, resp);
    check("ID in the first cycle after hresetn", rdata, 32'h4849_5354);
    check("ID response", resp, 0);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // CLEAR
    ahb_read(12'h004, rdata, resp);
    check("BRIDGE during CLEAR", rdata, 0);
    ahb_read(12'h008, rdata, resp);
    check("CONFIG during CLEAR responds ERROR", resp, 1);
    ahb_write(12'h010, 32'd5, resp);
    check("PEAK_THRESHOLD write during CLEAR responds ERROR", resp, 1);
    check("pix_busy during CLEAR", pix_busy, 1);

    // First access after CLEAR ends
    @(posedge dut.u_ahb_bridge.ready_sync);
    #1;
    ahb_write(12'h008, 32'h0000_1125, resp);
    check("CONFIG write in the first cycle after CLEAR", resp, 0);
    $display("info handshake write took %0d hclk cycles", last_cycles);
    ahb_read(12'h008, rdata, resp);
    check("CONFIG read", rdata, 32'h0000_1125);
    $display("info handshake read took %0d hclk cycles", last_cycles);
    ahb_read(12'h00c, rdata, resp);
    check("CONFIG_ACTIVE keeps its reset value", rdata, 32'h0000_000a);
    ahb(1'b0, 12'h000, 32'd0, 3'd1, rdata, resp);
    check("halfword access responds ERROR", resp, 1);
    ahb_read(12'h004, rdata, resp);
    check("BRIDGE after CLEAR", rdata, 1);
    ahb_write(12'h008, 32'h0000_000a, resp);
    ahb_read(12'h010, rdata, resp);
    check("PEAK_THRESHOLD reset value", rdata, 16);
    check("pix_busy after CLEAR", pix_busy, 0);
    busy_edge = -1;
    req_edge  = -1;

    // Subframe of band 0: first after reset, dropped
    slot(5'd0, 128'h1, 12'd50, 1'b0);
    slot(5'd1, 128'h1, 12'd50, 1'b1);
    wait_gap_end();
    check("pix_busy rises at sf+1", 64'(busy_edge - sf_edge - 1), 1);
    check("first pk_req sampled at sf+9", 64'(req_edge - sf_edge), 9);
    $display("info dropped gap lasted %0d cycles", busy_low_edge - sf_edge);
    check("no records for a dropped subframe", records.size(), 0);
    ahb_read(12'h020, rdata, resp);
    check("STATUS after band 0", rdata, 32'h0000_0009);

    // Subframe of band 1 with peaks in partition 0 and partition 3
    busy_edge = -1;
    req_edge  = -1;
    for (int i = 0; i < 20; i++) begin
      slot(5'd4, 128'h1, 12'd100, 1'b0);
    end
    for (int i = 0; i < 5; i++) begin
      slot(5'd5, 128'h1, 12'd200, 1'b0);
    end
    for (int i = 0; i < 30; i++) begin
      slot(5'd6, 128'h20, 12'd300, 1'b0);
    end
    for (int i = 0; i < 25; i++) begin
      slot(5'd7, 128'h20, 12'd310, 1'b0);
    end
    for (int i = 0; i < 17; i++) begin
      slot(5'd4, {1'b1, 127'd0}, 12'd4000, 1'b0);
    end
    slot(5'd4, 128'h1, 12'd200, 1'b1);
    wait_gap_end();
    check("pix_busy rises at sf+1", 64'(busy_edge - sf_edge - 1), 1);
    check("first pk_req sampled at sf+9", 64'(req_edge - sf_edge), 9);
    $display("info accepted gap lasted %0d cycles", busy_low_edge - sf_edge);
    repeat (4) @(posedge clk);

    check("record count", records.size(), 35);
    if (records.size() == 35) begin
      check("p0 mp0 rank 0", records[0], peak_record(1, 0, 0, 0, 0, 100, 20));
      check("p0 mp0 summary", records[1], summary_record(1, 0, 0, 1, 0, 0, 0));
      check("p0 mp1 rank 0", records[2], peak_record(1, 0, 1, 0, 0, 300, 30));
      check("p0 mp1 rank 1", records[3], peak_record(1, 0, 1, 1, 0, 310, 25));
      check("p0 mp1 summary", records[4], summary_record(1, 0, 1, 2, 0, 0, 0));
      check("p0 mp2 summary", records[5], summary_record(1, 0, 2, 0, 0, 0, 0));
      check("p3 mp7 summary", records[34], summary_record(1, 3, 7, 0, 0, 0, 0));
    end

    // Statistics, windows and counters
    ahb_write(12'h048, 32'd64, resp);
    ahb_read(12'h04c, rdata, resp);
    check("STAT_DATA p0 band 1 row 0 pair 0", rdata, 32'd21);
    ahb_write(12'h048, 32'd81, resp);
    ahb_read(12'h04c, rdata, resp);
    check("STAT_DATA p0 band 1 row 1 pair 1", rdata, 32'd0);
    ahb_write(12'h048, 32'h600 | 32'd79, resp);
    ahb_read(12'h04c, rdata, resp);
    check("STAT_DATA p3 band 1 row 0 pair 15", rdata, 32'd17 << 16);
    ahb_write(12'h040, 32'd8, resp);
    ahb_read(12'h044, rdata, resp);
    check("WIN_DATA p0 band 1 mp 0 after a peak", rdata, 68);
    ahb_write(12'h040, 32'd10, resp);
    ahb_read(12'h044, rdata, resp);
    check("WIN_DATA p0 band 1 mp 2 without a peak", rdata, 256);
    ahb_write(12'h044, 32'd77, resp);
    ahb_read(12'h044, rdata, resp);
    check("WIN_DATA write and read back", rdata, 77);
    ahb_read(12'h038, rdata, resp);
    check("PERF_SLOTS", rdata, 98);
    ahb_read(12'h02c, rdata, resp);
    check("IRQ_STATUS", rdata, 32'h1);
    ahb_read(12'h020, rdata, resp);
    check("STATUS after band 1", rdata, 32'h0000_000a);

    // Interrupt
    ahb_write(12'h030, 32'h1, resp);
    repeat (4) @(posedge hclk);
    check("irq with SF_DONE enabled", irq, 1);
    ahb_write(12'h02c, 32'h1, resp);
    repeat (4) @(posedge hclk);
    check("irq after SF_DONE cleared", irq, 0);

    // Band 2 with two peaks in every macropixel while the link is held, and a
    // statistics read that meets the count flush
    ahb_write(12'h048, 32'd128, resp);
    records.delete();
    dl_ready = 1'b0;
    for (int i = 0; i < 20; i++) begin
      slot(5'd8, '1, 12'd100, 1'b0);
    end
    for (int i = 0; i < 18; i++) begin
      slot(5'd9, '1, 12'd300, 1'b0);
    end
    fork
      slot(5'd10, '0, 12'd0, 1'b1);
      begin
        ahb_read(12'h04c, rdata, resp);
        check("STAT_DATA read waits for the flush", rdata, 32'h0014_0014);
      end
    join
    repeat (20000) @(posedge clk);
    check("link FIFO full while held", dut.fifo_level, 15);
    check("gap held open by the link", pix_busy, 1);
    while (pix_busy) begin
      @(negedge clk);
      dl_ready = $urandom_range(0, 3) != 0;
    end
    dl_ready = 1'b1;
    repeat (4) @(posedge clk);
    check("record count with a held link", records.size(), 96);
    if (records.size() == 96) begin
      for (int p = 0; p < 4; p++) begin
        for (int m = 0; m < 8; m++) begin
          check($sformatf("p%0d mp%0d rank 0", p, m), records[24*p+3*m], peak_record(2, p, m, 0, 0, 100, 80));
          check($sformatf("p%0d mp%0d rank 1", p, m), records[24*p+3*m+1], peak_record(2, p, m, 1, 0, 300, 72));
          check($sformatf("p%0d mp%0d summary", p, m), records[24*p+3*m+2], summary_record(2, p, m, 2, 0, 0, 0));
        end
      end
    end

    // hresetn alone in each cycle of a clk-domain write
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          logic r;
          ahb_write(12'h01c, 32'd40 + k, r);
        end
      join_none
      repeat (k) @(posedge hclk);
      #1;
      hresetn = 1'b0;
      disable fork;
      hsel   = 1'b0;
      htrans = 2'b00;
      repeat (5) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      ahb_read(12'h01c, rdata, resp);
      if (resp !== 1'b0 || (rdata !== 32'd40 + k && rdata !== 32'd40 + k - 1 && !(k == 0 && rdata === 32'd32))) begin
        $display("FAIL hresetn in cycle %0d: LEAD 0x%0h response %0d", k, rdata, resp);
        errors++;
      end else begin
        $display("ok   hresetn in cycle %0d: LEAD %0d", k, rdata);
      end
      ahb_write(12'h01c, 32'd40 + k, resp);
    end

    // rst_n alone during a clk-domain read
    fork
      begin
        ahb_read(12'h020, rdata, resp);
        check("read caught by rst_n responds ERROR", resp, 1);
      end
      begin
        repeat (3) @(posedge hclk);
        #1;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    ahb_read(12'h000, rdata, resp);
    check("ID during CLEAR after rst_n", rdata, 32'h4849_5354);
    @(posedge dut.u_ahb_bridge.ready_sync);
    #1;
    ahb_read(12'h01c, rdata, resp);
    check("LEAD back at its reset value after rst_n", rdata, 32);
    check("LEAD read response", resp, 0);

    if (errors == 0) begin
      $display("PASS top smoke");
    end else begin
      $display("FAIL top smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL top smoke: timeout");
    $finish;
  end

endmodule
