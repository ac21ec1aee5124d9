// ----------------------------------------------------------------------------
// hist_top.sv : Pieris-HIST block top
// ----------------------------------------------------------------------------
module hist_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // Front end
  input  logic          pix_row_valid,
  input  logic [4:0]    pix_row,
  input  logic          pix_sf_end,
  input  logic [127:0]  pix_valid,
  input  logic [1535:0] pix_time,
  output logic          pix_busy,

  // Depth link
  output logic          dl_valid,
  output logic [63:0]   dl_data,
  input  logic          dl_ready,

  // AHB-Lite
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic          irq,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst_sync_n;

  hist_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  logic [3:0]  pix_open;
  logic        gap_work_done;
  logic        gap_start;
  logic        sweep_start;
  logic        gap_finish;
  logic        clearing;
  logic [8:0]  clear_addr;
  logic        clear_finish;
  logic        clk_ready;
  logic [2:0]  subframe_band;
  logic        subframe_ok;
  logic [2:0]  expected_band;
  logic        band_known;
  logic [15:0] frame_count;
  logic        accept_event;
  logic        protocol_event;
  logic        overrun_event;

  hist_frame_ctrl u_frame_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pix_row_valid (pix_row_valid),
    .pix_band      (pix_row[4:2]),
    .pix_sf_end    (pix_sf_end),
    .pix_open      (pix_open),
    .pix_busy      (pix_busy),
    .gap_work_done (gap_work_done),
    .gap_start     (gap_start),
    .sweep_start   (sweep_start),
    .gap_finish    (gap_finish),
    .clearing      (clearing),
    .clear_addr    (clear_addr),
    .clear_finish  (clear_finish),
    .clk_ready     (clk_ready),
    .subframe_band (subframe_band),
    .subframe_ok   (subframe_ok),
    .expected_band (expected_band),
    .band_known    (band_known),
    .frame_count   (frame_count),
    .accept_event  (accept_event),
    .protocol_event(protocol_event),
    .overrun_event (overrun_event)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [1:0]       cfg_shape_w;
  logic [1:0]       cfg_shape_h;
  logic [4:0]       cfg_roi_col;
  logic [1:0]       cfg_bin_width;
  logic [3:0][3:0]  pix_issue;
  logic [3:0]       cfg_win_we;
  logic [3:0][5:0]  cfg_win_addr;
  logic [3:0][11:0] cfg_win_wdata;
  logic [3:0][11:0] cfg_win_rdata;
  logic [3:0]       pk_req;
  logic [3:0][2:0]  pk_mp;
  logic [3:0][7:0]  pk_word;
  logic [3:0]       pk_rvalid;
  logic [3:0][31:0] pk_rdata;
  logic [3:0][11:0] pk_window;
  logic [3:0][15:0] pk_drops;
  logic [3:0]       st_cnt_valid;
  logic [3:0][5:0]  st_cnt_addr;
  logic [3:0][29:0] st_cnt_data;
  logic [3:0]       st_mask_valid;
  logic [3:0][5:0]  st_mask_addr;
  logic [3:0][1:0]  st_mask_data;

  hist_part u_part0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:0]),
    .scan_out     (scan_out[31:0]),
    .pix_row_valid(pix_row_valid),
    .pix_row      (pix_row),
    .pix_sf_end   (pix_sf_end),
    .pix_valid    (pix_valid[31:0]),
    .pix_time     (pix_time[383:0]),
    .pix_open     (pix_open[0]),
    .pix_issue    (pix_issue[0]),
    .cfg_shape_w  (cfg_shape_w),
    .cfg_shape_h  (cfg_shape_h),
    .cfg_roi_col  (cfg_roi_col),
    .cfg_bin_width(cfg_bin_width),
    .cfg_win_we   (cfg_win_we[0]),
    .cfg_win_addr (cfg_win_addr[0]),
    .cfg_win_wdata(cfg_win_wdata[0]),
    .cfg_win_rdata(cfg_win_rdata[0]),
    .pk_req       (pk_req[0]),
    .pk_mp        (pk_mp[0]),
    .pk_word      (pk_word[0]),
    .pk_rvalid    (pk_rvalid[0]),
    .pk_rdata     (pk_rdata[0]),
    .pk_window    (pk_window[0]),
    .pk_drops     (pk_drops[0]),
    .st_cnt_valid (st_cnt_valid[0]),
    .st_cnt_addr  (st_cnt_addr[0]),
    .st_cnt_data  (st_cnt_data[0]),
    .st_mask_valid(st_mask_valid[0]),
    .st_mask_addr (st_mask_addr[0]),
    .st_mask_data (st_mask_data[0])
  );

  hist_part u_part1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[63:32]),
    .scan_out     (scan_out[63:32]),
    .pix_row_valid(pix_row_valid),
    .pix_row      (pix_row),
    .pix_sf_end   (pix_sf_end),
    .pix_valid    (pix_valid[63:32]),
    .pix_time     (pix_time[767:384]),
    .pix_open     (pix_open[1]),
    .pix_issue    (pix_issue[1]),
    .cfg_shape_w  (cfg_shape_w),
    .cfg_shape_h  (cfg_shape_h),
    .cfg_roi_col  (cfg_roi_col),
    .cfg_bin_width(cfg_bin_width),
    .cfg_win_we   (cfg_win_we[1]),
    .cfg_win_addr (cfg_win_addr[1]),
    .cfg_win_wdata(cfg_win_wdata[1]),
    .cfg_win_rdata(cfg_win_rdata[1]),
    .pk_req       (pk_req[1]),
    .pk_mp        (pk_mp[1]),
    .pk_word      (pk_word[1]),
    .pk_rvalid    (pk_rvalid[1]),
    .pk_rdata     (pk_rdata[1]),
    .pk_window    (pk_window[1]),
    .pk_drops     (pk_drops[1]),
    .st_cnt_valid (st_cnt_valid[1]),
    .st_cnt_addr  (st_cnt_addr[1]),
    .st_cnt_data  (st_cnt_data[1]),
    .st_mask_valid(st_mask_valid[1]),
    .st_mask_addr (st_mask_addr[1]),
    .st_mask_data (st_mask_data[1])
  );

  hist_part u_part2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[95:64]),
    .scan_out     (scan_out[95:64]),
    .pix_row_valid(pix_row_valid),
    .pix_row      (pix_row),
    .pix_sf_end   (pix_sf_end),
    .pix_valid    (pix_valid[95:64]),
    .pix_time     (pix_time[1151:768]),
    .pix_open     (pix_open[2]),
    .pix_issue    (pix_issue[2]),
    .cfg_shape_w  (cfg_shape_w),
    .cfg_shape_h  (cfg_shape_h),
    .cfg_roi_col  (cfg_roi_col),
    .cfg_bin_width(cfg_bin_width),
    .cfg_win_we   (cfg_win_we[2]),
    .cfg_win_addr (cfg_win_addr[2]),
    .cfg_win_wdata(cfg_win_wdata[2]),
    .cfg_win_rdata(cfg_win_rdata[2]),
    .pk_req       (pk_req[2]),
    .pk_mp        (pk_mp[2]),
    .pk_word      (pk_word[2]),
    .pk_rvalid    (pk_rvalid[2]),
    .pk_rdata     (pk_rdata[2]),
    .pk_window    (pk_window[2]),
    .pk_drops     (pk_drops[2]),
    .st_cnt_valid (st_cnt_valid[2]),
    .st_cnt_addr  (st_cnt_addr[2]),
    .st_cnt_data  (st_cnt_data[2]),
    .st_mask_valid(st_mask_valid[2]),
    .st_mask_addr (st_mask_addr[2]),
    .st_mask_data (st_mask_data[2])
  );

  hist_part u_part3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[127:96]),
    .scan_out     (scan_out[127:96]),
    .pix_row_valid(pix_row_valid),
    .pix_row      (pix_row),
    .pix_sf_end   (pix_sf_end),
    .pix_valid    (pix_valid[127:96]),
    .pix_time     (pix_time[1535:1152]),
    .pix_open     (pix_open[3]),
    .pix_issue    (pix_issue[3]),
    .cfg_shape_w  (cfg_shape_w),
    .cfg_shape_h  (cfg_shape_h),
    .cfg_roi_col  (cfg_roi_col),
    .cfg_bin_width(cfg_bin_width),
    .cfg_win_we   (cfg_win_we[3]),
    .cfg_win_addr (cfg_win_addr[3]),
    .cfg_win_wdata(cfg_win_wdata[3]),
    .cfg_win_rdata(cfg_win_rdata[3]),
    .pk_req       (pk_req[3]),
    .pk_mp        (pk_mp[3]),
    .pk_word      (pk_word[3]),
    .pk_rvalid    (pk_rvalid[3]),
    .pk_rdata     (pk_rdata[3]),
    .pk_window    (pk_window[3]),
    .pk_drops     (pk_drops[3]),
    .st_cnt_valid (st_cnt_valid[3]),
    .st_cnt_addr  (st_cnt_addr[3]),
    .st_cnt_data  (st_cnt_data[3]),
    .st_mask_valid(st_mask_valid[3]),
    .st_mask_addr (st_mask_addr[3]),
    .st_mask_data (st_mask_data[3])
  );

  // Scan chains of the top are stitched after synthesis
  assign scan_out[143:128] = 16'd0;

  // --------------------------------------------------------------------------
  // Frame statistics
  // --------------------------------------------------------------------------
  logic [15:0]      peak_threshold;
  logic [14:0]      hot_limit;
  logic [14:0]      sat_limit;
  logic [11:0]      lead;
  logic [3:0]       stat_work_done;
  logic [3:0]       stat_request;
  logic             stat_write;
  logic [8:0]       stat_addr;
  logic [31:0]      stat_wdata;
  logic [3:0]       stat_done;
  logic [3:0][31:0] stat_rdata;

  for (genvar p = 0; p < 4; p++) begin : g_stats
    hist_stats u_stats (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .clearing      (clearing),
      .clear_addr    (clear_addr),
      .gap_start     (gap_start),
      .gap_finish    (gap_finish),
      .subframe_band (subframe_band),
      .subframe_ok   (subframe_ok),
      .next_band     (expected_band),
      .hot_limit     (hot_limit),
      .sat_limit     (sat_limit),
      .work_done     (stat_work_done[p]),
      .st_cnt_valid  (st_cnt_valid[p]),
      .st_cnt_addr   (st_cnt_addr[p]),
      .st_cnt_data   (st_cnt_data[p]),
      .st_mask_valid (st_mask_valid[p]),
      .st_mask_addr  (st_mask_addr[p]),
      .st_mask_data  (st_mask_data[p]),
      .access_request(stat_request[p]),
      .access_write  (stat_write),
      .access_addr   (stat_addr),
      .access_wdata  (stat_wdata),
      .access_done   (stat_done[p]),
      .access_rdata  (stat_rdata[p])
    );
  end

  // --------------------------------------------------------------------------
  // Peak search and rebalance
  // --------------------------------------------------------------------------
  logic        peak_done;
  logic        drop_event;
  logic [4:0]  fifo_level;
  logic        record_valid;
  logic [63:0] record_data;
  logic        result_valid;
  logic [1:0]  result_part;
  logic [2:0]  result_mp;
  logic        result_peak;
  logic [11:0] result_time;
  logic [11:0] result_window;
  logic        rebalance_valid;
  logic [1:0]  rebalance_part;
  logic [2:0]  rebalance_mp;
  logic [11:0] rebalance_window;
  logic        rebalance_busy;

  hist_peak_search u_peak_search (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .sweep_start   (sweep_start),
    .gap_finish    (gap_finish),
    .subframe_ok   (subframe_ok),
    .subframe_band (subframe_band),
    .frame_count   (frame_count),
    .bin_width     (cfg_bin_width),
    .peak_threshold(peak_threshold),
    .peak_done     (peak_done),
    .drop_event    (drop_event),
    .pk_req        (pk_req),
    .pk_mp         (pk_mp),
    .pk_word       (pk_word),
    .pk_rvalid     (pk_rvalid),
    .pk_rdata      (pk_rdata),
    .pk_window     (pk_window),
    .pk_drops      (pk_drops),
    .fifo_level    (fifo_level),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .result_valid  (result_valid),
    .result_part   (result_part),
    .result_mp     (result_mp),
    .result_peak   (result_peak),
    .result_time   (result_time),
    .result_window (result_window)
  );

  hist_rebalance u_rebalance (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .result_valid (result_valid),
    .result_part  (result_part),
    .result_mp    (result_mp),
    .result_peak  (result_peak),
    .result_time  (result_time),
    .result_window(result_window),
    .bin_width    (cfg_bin_width),
    .lead         (lead),
    .write_valid  (rebalance_valid),
    .write_part   (rebalance_part),
    .write_mp     (rebalance_mp),
    .write_window (rebalance_window),
    .busy         (rebalance_busy)
  );

  // Gap work is complete once every record and window write has left
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      gap_work_done <= 1'b0;
    end else begin
      gap_work_done <= (&stat_work_done) & peak_done & ~rebalance_busy & ~gap_finish;
    end
  end

  // --------------------------------------------------------------------------
  // Depth link
  // --------------------------------------------------------------------------
  hist_link_fifo u_link_fifo (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .test_mode(test_mode),
    .push     (record_valid),
    .push_data(record_data),
    .level    (fifo_level),
    .dl_valid (dl_valid),
    .dl_data  (dl_data),
    .dl_ready (dl_ready)
  );

  // --------------------------------------------------------------------------
  // Performance counters
  // --------------------------------------------------------------------------
  logic [31:0] perf_updates;
  logic [31:0] perf_slots;

  hist_perf u_perf (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pix_issue   (pix_issue),
    .accept_event(accept_event),
    .gap_finish  (gap_finish),
    .subframe_ok (subframe_ok),
    .perf_updates(perf_updates),
    .perf_slots  (perf_slots)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        hs_req;
  logic [9:0]  hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        irq_level;

  hist_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hs_req          (hs_req),
    .hs_addr         (hs_addr),
    .hs_write        (hs_write),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_rdata        (hs_rdata),
    .irq_level       (irq_level),
    .clearing        (clearing),
    .clear_finish    (clear_finish),
    .gap_finish      (gap_finish),
    .pix_busy        (pix_busy),
    .subframe_ok     (subframe_ok),
    .subframe_band   (subframe_band),
    .expected_band   (expected_band),
    .band_known      (band_known),
    .frame_count     (frame_count),
    .protocol_event  (protocol_event),
    .overrun_event   (overrun_event),
    .drop_event      (drop_event),
    .perf_updates    (perf_updates),
    .perf_slots      (perf_slots),
    .cfg_shape_w     (cfg_shape_w),
    .cfg_shape_h     (cfg_shape_h),
    .cfg_roi_col     (cfg_roi_col),
    .cfg_bin_width   (cfg_bin_width),
    .peak_threshold  (peak_threshold),
    .hot_limit       (hot_limit),
    .sat_limit       (sat_limit),
    .lead            (lead),
    .rebalance_valid (rebalance_valid),
    .rebalance_part  (rebalance_part),
    .rebalance_mp    (rebalance_mp),
    .rebalance_window(rebalance_window),
    .cfg_win_we      (cfg_win_we),
    .cfg_win_addr    (cfg_win_addr),
    .cfg_win_wdata   (cfg_win_wdata),
    .cfg_win_rdata   (cfg_win_rdata),
    .stat_request    (stat_request),
    .stat_write      (stat_write),
    .stat_addr       (stat_addr),
    .stat_wdata      (stat_wdata),
    .stat_done       (stat_done),
    .stat_rdata      (stat_rdata)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite bridge
  // --------------------------------------------------------------------------
  hist_ahb_bridge u_ahb_bridge (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hrdata   (hrdata),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .irq      (irq),
    .hs_req   (hs_req),
    .hs_addr  (hs_addr),
    .hs_write (hs_write),
    .hs_wdata (hs_wdata),
    .hs_ack   (hs_ack),
    .hs_rdata (hs_rdata),
    .clk_ready(clk_ready),
    .irq_level(irq_level)
  );

endmodule
