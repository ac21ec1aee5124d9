// ----------------------------------------------------------------------------
// hist_regs.sv : clk-domain registers and handshake responder
// ----------------------------------------------------------------------------
module hist_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Handshake from the bridge
  input  logic             hs_req,
  input  logic [9:0]       hs_addr,
  input  logic             hs_write,
  input  logic [31:0]      hs_wdata,
  output logic             hs_ack,
  output logic [31:0]      hs_rdata,
  output logic             irq_level,

  // Frame state
  input  logic             clearing,
  input  logic             clear_finish,
  input  logic             gap_finish,
  input  logic             pix_busy,
  input  logic             subframe_ok,
  input  logic [2:0]       subframe_band,
  input  logic [2:0]       expected_band,
  input  logic             band_known,
  input  logic [15:0]      frame_count,
  input  logic             protocol_event,
  input  logic             overrun_event,
  input  logic             drop_event,
  input  logic [31:0]      perf_updates,
  input  logic [31:0]      perf_slots,

  // Settings
  output logic [1:0]       cfg_shape_w,
  output logic [1:0]       cfg_shape_h,
  output logic [4:0]       cfg_roi_col,
  output logic [1:0]       cfg_bin_width,
  output logic [15:0]      peak_threshold,
  output logic [14:0]      hot_limit,
  output logic [14:0]      sat_limit,
  output logic [11:0]      lead,

  // Window tables
  input  logic             rebalance_valid,
  input  logic [1:0]       rebalance_part,
  input  logic [2:0]       rebalance_mp,
  input  logic [11:0]      rebalance_window,
  output logic [3:0]       cfg_win_we,
  output logic [3:0][5:0]  cfg_win_addr,
  output logic [3:0][11:0] cfg_win_wdata,
  input  logic [3:0][11:0] cfg_win_rdata,

  // Statistics SRAMs
  output logic [3:0]       stat_request,
  output logic             stat_write,
  output logic [8:0]       stat_addr,
  output logic [31:0]      stat_wdata,
  input  logic [3:0]       stat_done,
  input  logic [3:0][31:0] stat_rdata
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_CONFIG          = 10'h002;
  localparam logic [9:0] ADDR_CONFIG_ACTIVE   = 10'h003;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD  = 10'h004;
  localparam logic [9:0] ADDR_HOT_LIMIT       = 10'h005;
  localparam logic [9:0] ADDR_SAT_LIMIT       = 10'h006;
  localparam logic [9:0] ADDR_LEAD            = 10'h007;
  localparam logic [9:0] ADDR_STATUS          = 10'h008;
  localparam logic [9:0] ADDR_PROTOCOL_ERRORS = 10'h009;
  localparam logic [9:0] ADDR_OVERRUNS        = 10'h00a;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h00b;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h00c;
  localparam logic [9:0] ADDR_PERF_UPDATES    = 10'h00d;
  localparam logic [9:0] ADDR_PERF_SLOTS      = 10'h00e;
  localparam logic [9:0] ADDR_WIN_INDEX       = 10'h010;
  localparam logic [9:0] ADDR_WIN_DATA        = 10'h011;
  localparam logic [9:0] ADDR_STAT_INDEX      = 10'h012;
  localparam logic [9:0] ADDR_STAT_DATA       = 10'h013;

  // --------------------------------------------------------------------------
  // Handshake responder
  // --------------------------------------------------------------------------
  logic        req_sync;
  logic        req_seen_low;
  logic        access_busy;
  logic        access_start;
  logic        access_complete;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] read_value;
  logic        write_strobe;

  hist_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (req_sync)
  );

  // A request still high from before the reset is ignored until it has been seen low
  assign access_start = req_sync & req_seen_low & ~hs_ack & ~access_busy & ~clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
      access_busy  <= 1'b0;
      hs_ack       <= 1'b0;
    end else begin
      if (!req_sync) begin
        req_seen_low <= 1'b1;
      end

      // A request withdrawn before completion is dropped without acknowledge
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_busy && (!req_sync || access_complete)) begin
        access_busy <= 1'b0;
      end

      if (access_complete) begin
        hs_ack <= 1'b1;
      end else if (!req_sync) begin
        hs_ack <= 1'b0;
      end
    end
  end

  // Payload copy, taken once the request has crossed
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_addr  <= hs_addr;
      access_write <= hs_write;
      access_wdata <= hs_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_complete) begin
      hs_rdata <= read_value;
    end
  end

  assign write_strobe = access_complete & access_write;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [13:0] config_staged;
  logic [13:0] config_active;
  logic [3:0]  irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_staged  <= 14'h000a;
      config_active  <= 14'h000a;
      peak_threshold <= 16'd16;
      hot_limit      <= 15'h7fff;
      sat_limit      <= 15'h7fff;
      lead           <= 12'd32;
      irq_enable     <= 4'd0;
    end else begin
      if (write_strobe) begin
        case (access_addr)
          ADDR_CONFIG:         config_staged  <= {access_wdata[13:12], 3'd0, access_wdata[8:0]};
          ADDR_PEAK_THRESHOLD: peak_threshold <= access_wdata[15:0];
          ADDR_HOT_LIMIT:      hot_limit      <= access_wdata[14:0];
          ADDR_SAT_LIMIT:      sat_limit      <= access_wdata[14:0];
          ADDR_LEAD:           lead           <= access_wdata[11:0];
          ADDR_IRQ_ENABLE:     irq_enable     <= access_wdata[3:0];
          default:             ;
        endcase
      end
      if (gap_finish || clear_finish) begin
        config_active <= config_staged;
      end
    end
  end

  assign cfg_shape_w   = config_active[1:0];
  assign cfg_shape_h   = config_active[3:2];
  assign cfg_roi_col   = config_active[8:4];
  assign cfg_bin_width = config_active[13:12];

  // --------------------------------------------------------------------------
  // Error counters and interrupt
  // --------------------------------------------------------------------------
  logic [15:0] protocol_errors;
  logic [15:0] overruns;
  logic [3:0]  irq_status;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic        protocol_clear;
  logic        overrun_clear;

  // A write clears the count first, so an event in the same cycle counts as one
  assign protocol_clear = write_strobe & (access_addr == ADDR_PROTOCOL_ERRORS);
  assign overrun_clear  = write_strobe & (access_addr == ADDR_OVERRUNS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_errors <= 16'd0;
      overruns        <= 16'd0;
    end else begin
      if (protocol_clear) begin
        protocol_errors <= {15'd0, protocol_event};
      end else if (protocol_event && (protocol_errors != 16'hffff)) begin
        protocol_errors <= protocol_errors + 16'd1;
      end

      if (overrun_clear) begin
        overruns <= {15'd0, overrun_event};
      end else if (overrun_event && (overruns != 16'hffff)) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // Setting wins over a clear in the same cycle
  assign irq_set   = {drop_event, overrun_event, protocol_event, gap_finish & subframe_ok};
  assign irq_clear = (write_strobe && (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level  <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Window tables
  // --------------------------------------------------------------------------
  logic [7:0]       win_index;
  logic [1:0]       win_part;
  logic             win_access;
  logic             win_write;
  logic [3:0]       rebalance_hit;
  logic [3:0]       win_we_next;
  logic [2:0]       win_read_ok;
  logic [3:0][11:0] win_rdata;

  assign win_part   = win_index[7:6];
  assign win_access = access_busy & req_sync & (access_addr == ADDR_WIN_DATA);

  // The software write waits a cycle behind any rebalance write, so the later write stands
  assign win_write = win_access & access_write & ~rebalance_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rebalance_hit[p] = rebalance_valid & (rebalance_part == 2'(p));
      win_we_next[p]   = rebalance_hit[p] | (win_write & (win_part == 2'(p)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_index  <= 8'd0;
      cfg_win_we <= 4'd0;
    end else begin
      if (write_strobe && (access_addr == ADDR_WIN_INDEX)) begin
        win_index <= access_wdata[7:0];
      end
      cfg_win_we <= win_we_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_window
    always_ff @(posedge clk) begin
      if (rebalance_hit[p]) begin
        cfg_win_addr[p]  <= {subframe_band, rebalance_mp};
        cfg_win_wdata[p] <= rebalance_window;
      end else begin
        cfg_win_addr[p]  <= win_index[5:0];
        cfg_win_wdata[p] <= access_wdata[11:0];
      end
      win_rdata[p] <= cfg_win_rdata[p];
    end
  end

  // Read data is good once the index has stood at the port for the full return path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_read_ok <= 3'd0;
    end else if (write_strobe && (access_addr == ADDR_WIN_INDEX)) begin
      win_read_ok <= 3'd0;
    end else begin
      win_read_ok <= {win_read_ok[1:0], ~win_we_next[win_part]};
    end
  end

  // --------------------------------------------------------------------------
  // Statistics SRAMs
  // --------------------------------------------------------------------------
  logic [10:0] stat_index;
  logic        stat_access;
  logic        stat_finish;

  assign stat_access = access_busy & req_sync & (access_addr == ADDR_STAT_DATA);
  assign stat_write  = access_write;
  assign stat_addr   = stat_index[8:0];
  assign stat_wdata  = access_wdata;
  assign stat_finish = stat_done[stat_index[10:9]];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stat_request[p] = stat_access & ~stat_finish & (stat_index[10:9] == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_index <= 11'd0;
    end else if (write_strobe && (access_addr == ADDR_STAT_INDEX)) begin
      stat_index <= access_wdata[10:0];
    end
  end

  // --------------------------------------------------------------------------
  // Completion and read data
  // --------------------------------------------------------------------------
  always_comb begin
    access_complete = 1'b0;
    if (access_busy && req_sync) begin
      case (access_addr)
        ADDR_WIN_DATA:  access_complete = access_write ? ~rebalance_valid : win_read_ok[2];
        ADDR_STAT_DATA: access_complete = stat_finish;
        default:        access_complete = 1'b1;
      endcase
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_CONFIG:          read_value = {18'd0, config_staged};
      ADDR_CONFIG_ACTIVE:   read_value = {18'd0, config_active};
      ADDR_PEAK_THRESHOLD:  read_value = {16'd0, peak_threshold};
      ADDR_HOT_LIMIT:       read_value = {17'd0, hot_limit};
      ADDR_SAT_LIMIT:       read_value = {17'd0, sat_limit};
      ADDR_LEAD:            read_value = {20'd0, lead};
      ADDR_STATUS:          read_value = {frame_count, 10'd0, clearing, pix_busy, band_known, expected_band};
      ADDR_PROTOCOL_ERRORS: read_value = {16'd0, protocol_errors};
      ADDR_OVERRUNS:        read_value = {16'd0, overruns};
      ADDR_IRQ_STATUS:      read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
      ADDR_PERF_UPDATES:    read_value = perf_updates;
      ADDR_PERF_SLOTS:      read_value = perf_slots;
      ADDR_WIN_INDEX:       read_value = {24'd0, win_index};
      ADDR_WIN_DATA:        read_value = {20'd0, win_rdata[win_part]};
      ADDR_STAT_INDEX:      read_value = {21'd0, stat_index};
      ADDR_STAT_DATA:       read_value = stat_rdata[stat_index[10:9]];
      default:              read_value = 32'd0;
    endcase
  end

endmodule
