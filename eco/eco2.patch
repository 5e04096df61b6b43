# ============================================================================
# eco2.patch  ECO 2 RTL and tests: sticky parity status register
# ============================================================================

diff -ruN a/rtl/ha_csr.sv b/rtl/ha_csr.sv
--- a/rtl/ha_csr.sv
+++ b/rtl/ha_csr.sv
@@ -56,6 +56,7 @@
   localparam logic [9:0] REG_IRQ_STATUS     = 10'h002;
   localparam logic [9:0] REG_IRQ_ENABLE     = 10'h003;
   localparam logic [9:0] REG_TRACKER_STATUS = 10'h004;
+  localparam logic [9:0] REG_PARITY_STATUS  = 10'h005;
   localparam logic [9:0] REG_PARITY_COUNT0  = 10'h008;
   localparam logic [9:0] REG_CL_READS       = 10'h010;
 
@@ -174,6 +175,7 @@
   logic                write_byte0;
   logic                clear_toggle;
   logic [STATUS_W-1:0] w1c_toggle;
+  logic                parity_toggle;
   logic [STATUS_W-1:0] irq_enable;
 
   assign write_fire  = (aw_count != 2'd0) & (w_count != 2'd0) & ~bvalid;
@@ -183,17 +185,19 @@
 
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
-      bvalid       <= 1'b0;
-      clear_toggle <= 1'b0;
-      w1c_toggle   <= '0;
-      irq_enable   <= '0;
+      bvalid        <= 1'b0;
+      clear_toggle  <= 1'b0;
+      w1c_toggle    <= '0;
+      parity_toggle <= 1'b0;
+      irq_enable    <= '0;
     end else begin
       bvalid <= write_fire | (bvalid & ~bready);
       if (write_byte0) begin
         case (aw_head)
           REG_HA_CTRL:    clear_toggle <= clear_toggle ^ w_head[0];
-          REG_IRQ_STATUS: w1c_toggle   <= w1c_toggle ^ w_head[STATUS_W-1:0];
-          REG_IRQ_ENABLE: irq_enable   <= w_head[STATUS_W-1:0];
+          REG_IRQ_STATUS:    w1c_toggle    <= w1c_toggle ^ w_head[STATUS_W-1:0];
+          REG_IRQ_ENABLE:    irq_enable    <= w_head[STATUS_W-1:0];
+          REG_PARITY_STATUS: parity_toggle <= parity_toggle ^ w_head[0];
           default: ;
         endcase
       end
@@ -208,18 +212,22 @@
   // so a reset of one side alone is never taken as a register write.
   logic                clear_seen;
   logic [STATUS_W-1:0] w1c_seen;
+  logic                parity_seen;
   logic                both_running;
   logic                clear_counters;
   logic [STATUS_W-1:0] status_clear;
+  logic                parity_clear;
 
   always_ff @(posedge clk) begin
-    clear_seen <= clear_toggle;
-    w1c_seen   <= w1c_toggle;
+    clear_seen  <= clear_toggle;
+    w1c_seen    <= w1c_toggle;
+    parity_seen <= parity_toggle;
   end
 
   assign both_running   = rst_n & cfg_rst_n;
   assign clear_counters = both_running & (clear_toggle ^ clear_seen);
   assign status_clear   = {STATUS_W{both_running}} & (w1c_toggle ^ w1c_seen);
+  assign parity_clear   = both_running & (parity_toggle ^ parity_seen);
 
   // ==========================================================================
   // Event counters (clk)
@@ -312,6 +320,41 @@
   end
 
   // ==========================================================================
+  // Parity status (clk)
+  // ==========================================================================
+
+  // A parity event is a single clk pulse, so the status is kept in clk and
+  // read from cfg_clk as it stands. The bank is that of the first failed way
+  // since the last clear, the lowest one if several banks fail together. An
+  // event in the cycle of a clear sets the status again.
+  logic       parity_failed;
+  logic [1:0] parity_bank;
+  logic [1:0] parity_first;
+  logic       parity_load;
+
+  always_comb begin
+    parity_first = '0;
+    for (int b = BANKS - 1; b >= 0; b--)
+      if (parity_event[b])
+        parity_first = 2'(b);
+  end
+
+  assign parity_load = (|parity_event) & (~parity_failed | parity_clear);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_failed <= 1'b0;
+      parity_bank   <= '0;
+    end else begin
+      parity_failed <= (|parity_event) | (parity_failed & ~parity_clear);
+      if (parity_load)
+        parity_bank <= parity_first;
+      else if (parity_clear)
+        parity_bank <= '0;
+    end
+  end
+
+  // ==========================================================================
   // Interrupt (cfg_clk)
   // ==========================================================================
 
@@ -319,11 +362,12 @@
 
   assign irq_sources = irq_status & irq_enable;
 
+  // the parity status has no enable
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n)
       irq <= 1'b0;
     else
-      irq <= |irq_sources;
+      irq <= (|irq_sources) | parity_failed;
   end
 
   // ==========================================================================
@@ -349,6 +393,7 @@
         REG_IRQ_STATUS:     read_value = 32'(irq_status);
         REG_IRQ_ENABLE:     read_value = 32'(irq_enable);
         REG_TRACKER_STATUS: read_value = {8'd0, 8'(free_count), 8'd0, 8'(used_count)};
+        REG_PARITY_STATUS:  read_value = {29'd0, parity_bank, parity_failed};
         default:            read_value = '0;
       endcase
     end
diff -ruN a/tb/ha_tb_tests.svh b/tb/ha_tb_tests.svh
--- a/tb/ha_tb_tests.svh
+++ b/tb/ha_tb_tests.svh
@@ -1384,12 +1384,19 @@
     reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd0, "PARITY_COUNT snoops_before the next lookup");
     taint(owned);
 
-    // first lookup after the flip: counted once, both agents snooped
+    // first lookup after the flip: counted once, both agents snooped, status
+    // and interrupt set
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS before the next lookup");
     txn = send(FB, OP_READ_SHARED, owned, 2);
     wait_txn(txn, 2000);
     wait_idle(2000);
     for (int b = 0; b < 4; b++)
       reg_expect(REG_PARITY_COUNT0 + 4 * b, b == BANK ? 32'd1 : 32'd0, "PARITY_COUNT after one lookup");
+    reg_expect(REG_PARITY_STATUS, {29'd0, 2'(BANK), 1'b1}, "PARITY_STATUS after one lookup");
+    expect_irq(1'b1, "with PARITY_STATUS set and IRQ_ENABLE clear");
+    reg_write(REG_PARITY_STATUS, 32'h1);
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS after W1C");
+    expect_irq(1'b0, "after PARITY_STATUS W1C");
 
     // later lookups in the set: still snooped, not counted again
     txn = send(CL, OP_READ_ONCE, shared_line, 3);
@@ -1404,13 +1411,16 @@
       tb_error("lookup of an absent line in a set with a parity error did not snoop the fabric");
     wait_idle(2000);
     reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd1, "PARITY_COUNT after later lookups");
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS after later lookups of the set");
 
     // other sets of the bank are unaffected
     txn = send(FB, OP_READ_SHARED, make_line(BANK, SET + 1, 1), 5);
     wait_txn(txn, 2000);
     wait_idle(2000);
     reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd1, "PARITY_COUNT after another set");
+    parity_status_cases();
     unsupported_read_closed_bank_cases();
+    reg_write(REG_PARITY_STATUS, 32'h1);
     check_end(1'b1);
   endtask
 
@@ -3073,7 +3083,7 @@
     free = int'(status[23:16]);
     if (status[7:0] != 0 || free != GENERAL_FREE)
       tb_error($sformatf("TRACKER_STATUS %h when idle", status));
-    reg_expect(REG_PARITY_STATUS, 32'd0, "offset 0x014 in revision A");
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS after reset");
     for (int b = 0; b < 4; b++)
       reg_expect(REG_PARITY_COUNT0 + 4 * b, 32'd0, "PARITY_COUNT");
 
@@ -3417,3 +3427,94 @@
     snoop_answer[FB] = ANSWER_RANDOM;
     wait_idle(5000);
   endtask
+
+  // ==========================================================================
+  // parity_status: sticky status, first bank, clear and both cfg_clk phases
+  // ==========================================================================
+
+  // Flips one bit of a row of the bank on the lookup that adds line, so
+  // that the next lookup of the set fails.
+  task automatic flip_row(input int bank, input logic [7:0] set, input int id);
+    ha_txn txn;
+    line_t line;
+    line = make_line(bank, set, 40);
+    ha_tb_fault_pkg::fault_arm(set, range(0, 127));
+    txn = send(CL, OP_READ_SHARED, line, id);
+    wait_txn(txn, 2000);
+    wait_idle(2000);
+    if (ha_tb_fault_pkg::fault_hits != 1 || ha_tb_fault_pkg::fault_where == "")
+      tb_error($sformatf("row %h of bank %0d was not written after the lookup", set, bank));
+    ha_tb_fault_pkg::fault_armed = 1'b0;
+    taint(line);
+  endtask
+
+  task automatic lookup_set(input int bank, input logic [7:0] set, input int id);
+    ha_txn txn;
+    txn = send(FB, OP_READ_ONCE, make_line(bank, set, 41 + id % 8), id);
+    wait_txn(txn, 2000);
+    wait_idle(2000);
+  endtask
+
+  task automatic parity_status_cases();
+    int sent;
+    int rise;
+    quiet_channels();
+    cfg_gap_pct   = 0;
+    cfg_ready_pct = 100;
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS before the first failed way");
+
+    // a second failing bank keeps the first bank's number
+    flip_row(2, 8'h48, 1);
+    flip_row(1, 8'h49, 2);
+    lookup_set(2, 8'h48, 3);
+    reg_expect(REG_PARITY_STATUS, 32'h5, "PARITY_STATUS after bank 2 failed");
+    lookup_set(1, 8'h49, 4);
+    reg_expect(REG_PARITY_COUNT0 + 4, 32'd1, "PARITY_COUNT1");
+    reg_expect(REG_PARITY_STATUS, 32'h5, "PARITY_STATUS after bank 1 failed as well");
+
+    // only a 1 in bit 0 of byte 0 clears
+    reg_write(REG_PARITY_STATUS, 32'hFFFF_FFFE);
+    cfg_write_strb = 4'hE;
+    reg_write(REG_PARITY_STATUS, 32'h1);
+    cfg_write_strb = 4'hF;
+    reg_expect(REG_PARITY_STATUS, 32'h5, "PARITY_STATUS after writes that do not clear");
+    expect_irq(1'b1, "with PARITY_STATUS set");
+    reg_write(REG_PARITY_STATUS, 32'h1);
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS after W1C");
+    expect_irq(1'b0, "after PARITY_STATUS W1C");
+    lookup_set(2, 8'h48, 5);
+    lookup_set(1, 8'h49, 6);
+    reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS after later lookups of both sets");
+
+    // The event is one clk cycle long. The detecting request leaves at a
+    // fixed offset from a cfg_clk edge, so that offsets 0 to 3 put the event
+    // in either phase of cfg_clk, twice each.
+    for (int offset = 0; offset < 4; offset++) begin
+      ha_txn txn;
+      flip_row(offset, 8'h50 + 8'(offset), 10 + offset);
+      @(posedge cfg_clk);
+      @(negedge clk);
+      repeat (offset) @(negedge clk);
+      sent = cycle;
+      txn  = send(FB, OP_READ_ONCE, make_line(offset, 8'h50 + 8'(offset), 42), 20 + offset);
+      rise = -1;
+      for (int count = 0; count < 300 && rise < 0; count++) begin
+        @(posedge clk);
+        if (irq)
+          rise = cycle;
+      end
+      if (rise < 0)
+        tb_error($sformatf("irq did not rise after a parity error sent at offset %0d", offset));
+      $display("[%0t] parity error sent at cfg_clk offset %0d, irq %0d cycles later", $time, offset, rise - sent);
+      wait_txn(txn, 2000);
+      wait_idle(2000);
+      reg_expect(REG_PARITY_STATUS, {29'd0, 2'(offset), 1'b1}, $sformatf("PARITY_STATUS at offset %0d", offset));
+      reg_write(REG_PARITY_STATUS, 32'h1);
+      expect_irq(1'b0, "after PARITY_STATUS W1C");
+    end
+  endtask
+
+  task automatic test_parity_status();
+    parity_status_cases();
+    check_end(1'b1);
+  endtask
diff -ruN a/tb/rosefinch_ha_tb.sv b/tb/rosefinch_ha_tb.sv
--- a/tb/rosefinch_ha_tb.sv
+++ b/tb/rosefinch_ha_tb.sv
@@ -981,7 +981,7 @@
       if (tainted.size() == 0)
         for (int b = 0; b < 4; b++)
           reg_expect(REG_PARITY_COUNT0 + 4 * b, 32'd0, "PARITY_COUNT with no flipped bit");
-      reg_expect(REG_PARITY_STATUS, 32'd0, "offset 0x014 in revision A");
+      reg_expect(REG_PARITY_STATUS, 32'd0, "PARITY_STATUS at the end of the test");
 
       // sticky status of the error responses the agents saw, and the interrupt
       reg_expect(REG_IRQ_STATUS, {30'd0, slverr_seen[FB] != 0, slverr_seen[CL] != 0}, "IRQ_STATUS");
@@ -1083,6 +1083,7 @@
       "absorbed_behind_read": test_absorbed_behind_read();
       "overtake_general": test_overtake_general();
       "mem_reset_entries": test_mem_reset_entries();
+      "parity_status": test_parity_status();
       "unsupported_read_closed_bank": test_unsupported_read_closed_bank();
       "two_writes_ahead": test_two_writes_ahead();
       "copyback_behind_two": test_copyback_behind_two();
