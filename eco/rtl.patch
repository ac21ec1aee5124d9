--- a/rtl/top/hist_regs.sv
+++ b/rtl/top/hist_regs.sv
@@ -27,6 +27,7 @@
   input  logic             protocol_event,
   input  logic             overrun_event,
   input  logic             drop_event,
+  input  logic             hot_event,
   input  logic [31:0]      perf_updates,
   input  logic [31:0]      perf_slots,
 
@@ -153,7 +154,7 @@
   // --------------------------------------------------------------------------
   logic [13:0] config_staged;
   logic [13:0] config_active;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -163,7 +164,7 @@
       hot_limit      <= 15'h7fff;
       sat_limit      <= 15'h7fff;
       lead           <= 12'd32;
-      irq_enable     <= 4'd0;
+      irq_enable     <= 5'd0;
     end else begin
       if (write_strobe) begin
         case (access_addr)
@@ -172,7 +173,7 @@
           ADDR_HOT_LIMIT:      hot_limit      <= access_wdata[14:0];
           ADDR_SAT_LIMIT:      sat_limit      <= access_wdata[14:0];
           ADDR_LEAD:           lead           <= access_wdata[11:0];
-          ADDR_IRQ_ENABLE:     irq_enable     <= access_wdata[3:0];
+          ADDR_IRQ_ENABLE:     irq_enable     <= access_wdata[4:0];
           default:             ;
         endcase
       end
@@ -192,9 +193,9 @@
   // --------------------------------------------------------------------------
   logic [15:0] protocol_errors;
   logic [15:0] overruns;
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
   logic        protocol_clear;
   logic        overrun_clear;
 
@@ -222,12 +223,12 @@
   end
 
   // Setting wins over a clear in the same cycle
-  assign irq_set   = {drop_event, overrun_event, protocol_event, gap_finish & subframe_ok};
-  assign irq_clear = (write_strobe && (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;
+  assign irq_set   = {hot_event, drop_event, overrun_event, protocol_event, gap_finish & subframe_ok};
+  assign irq_clear = (write_strobe && (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
       irq_level  <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -348,8 +349,8 @@
       ADDR_STATUS:          read_value = {frame_count, 10'd0, clearing, pix_busy, band_known, expected_band};
       ADDR_PROTOCOL_ERRORS: read_value = {16'd0, protocol_errors};
       ADDR_OVERRUNS:        read_value = {16'd0, overruns};
-      ADDR_IRQ_STATUS:      read_value = {28'd0, irq_status};
-      ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
+      ADDR_IRQ_STATUS:      read_value = {27'd0, irq_status};
+      ADDR_IRQ_ENABLE:      read_value = {27'd0, irq_enable};
       ADDR_PERF_UPDATES:    read_value = perf_updates;
       ADDR_PERF_SLOTS:      read_value = perf_slots;
       ADDR_WIN_INDEX:       read_value = {24'd0, win_index};
--- a/rtl/top/hist_stats.sv
+++ b/rtl/top/hist_stats.sv
@@ -33,7 +33,10 @@
   input  logic [8:0]  access_addr,
   input  logic [31:0] access_wdata,
   output logic        access_done,
-  output logic [31:0] access_rdata
+  output logic [31:0] access_rdata,
+
+  // A flush write that sets a hot bit (ECO 1)
+  output logic        hot_write
 );
 
   // --------------------------------------------------------------------------
@@ -262,4 +265,18 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Hot write (ECO 1): the port B registers hold a flush write whose bit mask
+  // sets a hot bit. A flush writes 1 to both mask bits, the reset clear writes
+  // 0, and an indirect write is the one whose access_done rises with it.
+  // --------------------------------------------------------------------------
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hot_write <= 1'b0;
+    end else begin
+      hot_write <= write_enable & ~access_done &
+                   ((write_mask[15] & write_data[15]) | (write_mask[31] & write_data[31]));
+    end
+  end
+
 endmodule
--- a/rtl/top/hist_top.sv
+++ b/rtl/top/hist_top.sv
@@ -292,6 +292,7 @@
   logic [31:0]      stat_wdata;
   logic [3:0]       stat_done;
   logic [3:0][31:0] stat_rdata;
+  logic [3:0]       stat_hot_write;
 
   for (genvar p = 0; p < 4; p++) begin : g_stats
     hist_stats u_stats (
@@ -318,7 +319,8 @@
       .access_addr   (stat_addr),
       .access_wdata  (stat_wdata),
       .access_done   (stat_done[p]),
-      .access_rdata  (stat_rdata[p])
+      .access_rdata  (stat_rdata[p]),
+      .hot_write     (stat_hot_write[p])
     );
   end
 
@@ -464,6 +466,7 @@
     .protocol_event  (protocol_event),
     .overrun_event   (overrun_event),
     .drop_event      (drop_event),
+    .hot_event       (|stat_hot_write),
     .perf_updates    (perf_updates),
     .perf_slots      (perf_slots),
     .cfg_shape_w     (cfg_shape_w),
