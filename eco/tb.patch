--- a/tb/hist_tb.sv
+++ b/tb/hist_tb.sv
@@ -199,6 +199,7 @@
       "regs":        test_regs();
       "resets":      test_resets();
       "model_cases": test_model_cases();
+      "hot_irq":     test_hot_irq();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
 
--- a/tb/hist_tb_model.svh
+++ b/tb/hist_tb_model.svh
@@ -21,8 +21,8 @@
 int          m_protocol_errors;
 int          m_overruns;
 int          m_overrun_slack;
-logic [3:0]  m_irq_status;
-logic [3:0]  m_irq_enable;
+logic [4:0]  m_irq_status;
+logic [4:0]  m_irq_enable;
 int          m_perf_updates;
 int          m_perf_slots;
 logic [7:0]  m_win_index;
@@ -450,6 +450,8 @@
         for (int l = 0; l < 32; l++) begin
           word = (band * 4 + r) * 16 + l / 2;
           cnt  = m_count[p][r][l];
+          if (cnt >= m_hot_limit)
+            m_irq_status[4] = 1'b1;
           if (l % 2 == 0) begin
             m_stat[p][word][14:0] = cnt[14:0];
             if (cnt >= m_hot_limit)
@@ -726,8 +728,8 @@
       m_overruns      = 0;
       m_overrun_slack = 0;
     end
-    A_IRQ_STATUS:      m_irq_status = m_irq_status & ~data[3:0];
-    A_IRQ_ENABLE:      m_irq_enable = data[3:0];
+    A_IRQ_STATUS:      m_irq_status = m_irq_status & ~data[4:0];
+    A_IRQ_ENABLE:      m_irq_enable = data[4:0];
     A_WIN_INDEX:       m_win_index = data[7:0];
     A_WIN_DATA: begin
       m_window[m_win_index[7:6]][m_win_index[5:3]][m_win_index[2:0]]       = data[11:0];
@@ -755,8 +757,8 @@
                                 m_expected_band[2:0]};
     A_PROTOCOL_ERRORS: value = m_protocol_errors;
     A_OVERRUNS:        value = m_overruns;
-    A_IRQ_STATUS:      value = {28'b0, m_irq_status};
-    A_IRQ_ENABLE:      value = {28'b0, m_irq_enable};
+    A_IRQ_STATUS:      value = {27'b0, m_irq_status};
+    A_IRQ_ENABLE:      value = {27'b0, m_irq_enable};
     A_PERF_UPDATES:    value = m_perf_updates;
     A_PERF_SLOTS:      value = m_perf_slots;
     A_WIN_INDEX:       value = m_win_index;
--- a/tb/hist_tb_tests.svh
+++ b/tb/hist_tb_tests.svh
@@ -1514,3 +1514,190 @@
   wait_ready();
   check_counters("resets end");
 endtask
+
+// ============================================================================
+// hot_irq: HOT flag from the count flush, its enable and irq
+// ============================================================================
+localparam int HOT_TEST_LIMIT = 3;
+
+// pixels of row 1 that stay one below the limit: an even and an odd column in each partition
+int hot_below_columns [8] = '{2, 13, 32, 45, 68, 81, 110, 127};
+
+function automatic int hot_stat_word(input int band, input int column);
+  return (band * 4 + 1) * 16 + (column % 32) / 2;
+endfunction
+
+// row 1 of the band: at_column takes at_count events, each pixel of hot_below_columns below_count
+task automatic hot_subframe(input int band, input int at_column, input int at_count,
+                            input int below_count);
+  int slots;
+  slots = (at_count > below_count) ? at_count : below_count;
+  if (slots == 0)
+    slots = 1;
+  clk_tick();
+  for (int s = 0; s < slots; s++) begin
+    slot_clear();
+    if (s < below_count)
+      foreach (hot_below_columns[k])
+        slot_event(hot_below_columns[k], 100 + 4 * s);
+    if (at_column >= 0 && s < at_count)
+      slot_event(at_column, 300 + 4 * s);
+    fe_slot(band * 4 + 1, s == slots - 1);
+  end
+endtask
+
+task automatic check_hot_flag(input bit expected, input string what);
+  logic [31:0] data;
+  logic [31:0] predicted;
+  predicted = model_reg_value(A_IRQ_STATUS);
+  if (predicted[4] !== expected)
+    fail($sformatf("bench: %s: the model holds IRQ_STATUS %08h", what, predicted));
+  reg_read(A_IRQ_STATUS, data);
+  if (data[4] !== expected)
+    fail($sformatf("%s: IRQ_STATUS bit 4 (hot) is %0d, expected %0d (IRQ_STATUS %08h)", what, data[4],
+                   expected, data));
+  if (data !== predicted)
+    fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, data, predicted));
+endtask
+
+// irq follows IRQ_STATUS and IRQ_ENABLE within one clk cycle and three hclk cycles, here
+// counted from a change that came before the call, and then holds
+task automatic check_hot_irq_pin(input bit expected, input string what);
+  int waited;
+  if ((|(m_irq_status & m_irq_enable)) != expected)
+    fail($sformatf("bench: %s: the model gives irq %0d", what, !expected));
+  waited = 0;
+  while (irq !== expected) begin
+    hclk_tick();
+    waited++;
+    if (waited > 4)
+      fail($sformatf("%s: irq %0d after four hclk cycles, expected %0d (IRQ_STATUS %02h IRQ_ENABLE %02h)",
+                     what, irq, expected, m_irq_status, m_irq_enable));
+  end
+  repeat (8) begin
+    hclk_tick();
+    if (irq !== expected)
+      fail($sformatf("%s: irq reached %0d and did not hold", what, expected));
+  end
+endtask
+
+task automatic test_hot_irq();
+  logic [31:0] enable_values [6];
+
+  start_run();
+  check_hot_flag(1'b0, "after both resets");
+  reg_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+  reg_write(A_IRQ_ENABLE, 32'h10);
+
+  // dropped subframes with HOT_LIMIT 0, where every count is at or above the limit: the
+  // first after the reset, then band 2 out of step where band 0 is expected
+  reg_write(A_HOT_LIMIT, 0);
+  hot_subframe(7, 6, 8, 8);
+  fe_wait_gap(GAP_LIMIT);
+  check_drained("first subframe after reset");
+  check_hot_flag(1'b0, "first subframe after reset, dropped with HOT_LIMIT 0");
+  check_hot_irq_pin(1'b0, "first subframe after reset, dropped with HOT_LIMIT 0");
+  check_stat(0, hot_stat_word(7, 6), "first subframe after reset");
+
+  hot_subframe(2, 6, 8, 8);
+  fe_wait_gap(GAP_LIMIT);
+  check_drained("band 2 out of step");
+  check_hot_flag(1'b0, "band 2 dropped out of step with HOT_LIMIT 0");
+  check_hot_irq_pin(1'b0, "band 2 dropped out of step with HOT_LIMIT 0");
+  check_counters("band 2 out of step");
+  for (int p = 0; p < 4; p++)
+    check_stat(p, hot_stat_word(2, 32 * p + 6), "band 2 dropped out of step");
+
+  // band 3 one below the limit in every partition and half; a hot bit written by software
+  // stays in its word, and the flush that only keeps it raises nothing
+  reg_write(A_HOT_LIMIT, HOT_TEST_LIMIT);
+  reg_write(A_IRQ_STATUS, 32'h1F);
+  reg_write(A_STAT_INDEX, {2'd1, 9'(hot_stat_word(3, 45))});
+  reg_write(A_STAT_DATA, 32'h8000_8000);
+  check_hot_flag(1'b0, "STAT_DATA write of both hot bits");
+  hot_subframe(3, -1, 0, HOT_TEST_LIMIT - 1);
+  fe_wait_gap(GAP_LIMIT);
+  check_drained("band 3");
+  check_hot_flag(1'b0, "band 3, highest count HOT_LIMIT - 1");
+  check_hot_irq_pin(1'b0, "band 3, highest count HOT_LIMIT - 1");
+  foreach (hot_below_columns[k])
+    check_stat(hot_below_columns[k] / 32, hot_stat_word(3, hot_below_columns[k]), "band 3");
+
+  // band 4: one pixel of partition 1, odd column, at exactly the limit, HOT alone enabled
+  hot_subframe(4, 39, HOT_TEST_LIMIT, HOT_TEST_LIMIT - 1);
+  fe_wait_gap(GAP_LIMIT);
+  check_hot_flag(1'b1, "band 4, partition 1 odd column at HOT_LIMIT");
+  check_hot_irq_pin(1'b1, "band 4, HOT set and enabled");
+  check_drained("band 4");
+  check_stat(1, hot_stat_word(4, 39), "band 4");
+
+  // write 1 to clear: zeros and the other bits leave HOT set
+  reg_write(A_IRQ_STATUS, 32'h0);
+  check_hot_flag(1'b1, "IRQ_STATUS written with 0");
+  check_hot_irq_pin(1'b1, "IRQ_STATUS written with 0");
+  reg_write(A_IRQ_STATUS, 32'hFFFF_FFEF);
+  check_hot_flag(1'b1, "IRQ_STATUS written with 1 in every bit but 4");
+  check_hot_irq_pin(1'b1, "IRQ_STATUS written with 1 in every bit but 4");
+
+  // irq with and without enable bit 4
+  reg_write(A_IRQ_ENABLE, 32'h0F);
+  check_hot_irq_pin(1'b0, "HOT set, IRQ_ENABLE 0x0F");
+  reg_write(A_IRQ_ENABLE, 32'h1F);
+  check_hot_irq_pin(1'b1, "HOT set, IRQ_ENABLE 0x1F");
+  reg_write(A_IRQ_STATUS, 32'h10);
+  check_hot_flag(1'b0, "IRQ_STATUS written with 0x10");
+  check_hot_irq_pin(1'b0, "HOT cleared, IRQ_ENABLE 0x1F");
+
+  // enable read-back, bits 4:0
+  enable_values = '{32'h0000_0010, 32'hFFFF_FFFF, 32'h0000_0015, 32'hFFFF_FFEF, 32'h0000_000A,
+                    32'h0000_0000};
+  foreach (enable_values[k]) begin
+    reg_write(A_IRQ_ENABLE, enable_values[k]);
+    reg_check(A_IRQ_ENABLE, enable_values[k] & 32'h1F,
+              $sformatf("IRQ_ENABLE written with %08h", enable_values[k]));
+  end
+
+  // band 5: partition 2, even column, disabled through the gap and enabled after it
+  hot_subframe(5, 70, HOT_TEST_LIMIT, HOT_TEST_LIMIT - 1);
+  fe_wait_gap(GAP_LIMIT);
+  check_hot_flag(1'b1, "band 5, partition 2 even column at HOT_LIMIT");
+  check_hot_irq_pin(1'b0, "band 5, HOT set, IRQ_ENABLE 0");
+  check_drained("band 5");
+  reg_write(A_IRQ_ENABLE, 32'h10);
+  check_hot_irq_pin(1'b1, "band 5, HOT enabled after the gap");
+  reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
+  check_hot_flag(1'b0, "IRQ_STATUS written with all ones");
+  check_hot_irq_pin(1'b0, "IRQ_STATUS written with all ones");
+
+  // band 6: partition 3, odd column, whose hot bit software set before; the flush writes
+  // it again and raises HOT
+  reg_write(A_STAT_INDEX, {2'd3, 9'(hot_stat_word(6, 121))});
+  reg_write(A_STAT_DATA, 32'h8000_0000);
+  check_hot_flag(1'b0, "STAT_DATA write of the odd hot bit");
+  hot_subframe(6, 121, HOT_TEST_LIMIT, HOT_TEST_LIMIT - 1);
+  fe_wait_gap(GAP_LIMIT);
+  check_hot_flag(1'b1, "band 6, partition 3 odd column at HOT_LIMIT, hot bit already set");
+  check_hot_irq_pin(1'b1, "band 6, HOT set and enabled");
+  check_drained("band 6");
+  check_stat(3, hot_stat_word(6, 121), "band 6");
+  reg_write(A_IRQ_STATUS, 32'h10);
+  check_hot_flag(1'b0, "band 6, IRQ_STATUS written with 0x10");
+
+  // band 7: partition 0, even column, left set for the reset
+  hot_subframe(7, 6, HOT_TEST_LIMIT, HOT_TEST_LIMIT - 1);
+  fe_wait_gap(GAP_LIMIT);
+  check_hot_flag(1'b1, "band 7, partition 0 even column at HOT_LIMIT");
+  check_hot_irq_pin(1'b1, "band 7, HOT set and enabled");
+  check_drained("band 7");
+  check_counters("band 7");
+
+  // rst_n alone clears HOT and its enable
+  hclk_tick();
+  drive_rst_n(1'b0);
+  #(100.0);
+  drive_rst_n(1'b1);
+  wait_ready();
+  check_hot_flag(1'b0, "after rst_n alone");
+  reg_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n alone");
+  check_hot_irq_pin(1'b0, "after rst_n alone");
+endtask
