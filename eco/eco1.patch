# ============================================================================
# eco1.patch  ECO 1 RTL and tests: cluster reads leave four entries
# ============================================================================

diff -ruN a/rtl/ha_intake.sv b/rtl/ha_intake.sv
--- a/rtl/ha_intake.sv
+++ b/rtl/ha_intake.sv
@@ -78,15 +78,22 @@
     return (op == OP_BAD_READ) || (op == OP_BAD_WRITE) || ready[bank];
   endfunction
 
-  // Cluster reads are kept as one term with slack: ECO 1 ANDs the free-count
-  // and prefetch conditions into it.
+  // Cluster reads, prefetches included, wait while four or fewer entries of
+  // the general pool are free, so that the last four stay open to fabric
+  // requests and to writes. The registered count is compared on its own and
+  // joins the term last, off the path through the bank and ID checks.
+  localparam int CL_READ_KEEP = 4;
+
+  logic       cl_read_room;
   logic       cl_ar_eligible;
   logic       cl_aw_eligible;
   logic       fb_ar_eligible;
   logic       fb_aw_eligible;
   logic [3:0] eligible;
 
-  assign cl_ar_eligible = cl_ar_req.valid && bank_open(cl_ar_req.op, cl_ar_req.line[1:0], bank_ready) && can_alloc_read;
+  assign cl_read_room   = free_count > (ENTRY_W+1)'(CL_READ_KEEP);
+  assign cl_ar_eligible = cl_ar_req.valid && bank_open(cl_ar_req.op, cl_ar_req.line[1:0], bank_ready) && can_alloc_read &&
+                          cl_read_room;
   assign cl_aw_eligible = cl_aw_req.valid && bank_open(cl_aw_req.op, cl_aw_req.line[1:0], bank_ready) && can_alloc_write[AGENT_CL];
   assign fb_ar_eligible = fb_ar_req.valid && bank_open(fb_ar_req.op, fb_ar_req.line[1:0], bank_ready) && can_alloc_read;
   assign fb_aw_eligible = fb_aw_req.valid && bank_open(fb_aw_req.op, fb_aw_req.line[1:0], bank_ready) && can_alloc_write[AGENT_FB];
diff -ruN a/tb/ha_tb_tests.svh b/tb/ha_tb_tests.svh
--- a/tb/ha_tb_tests.svh
+++ b/tb/ha_tb_tests.svh
@@ -69,18 +69,29 @@
     end
   endfunction
 
+  // Cluster reads take at most the general pool less the four entries that
+  // they leave to the fabric and to writes.
+  localparam int CL_READ_ENTRIES = GENERAL_FREE - 4;
+
   // Reads whose RACK the bench holds keep count entries of the general pool
   // busy. The tracker chooses which entries they take, so a sweep over count
-  // covers every fill level of the pool rather than a given entry.
+  // covers every fill level of the pool rather than a given entry. Beyond
+  // the level that cluster reads may reach, the fabric holds the rest once
+  // the cluster's own reads are in.
   int reserves_held;
 
   task automatic hold_entries(input int agent, input int count, ref ha_txn held [$]);
     logic [31:0] status;
     int          free;
+    int          own;
     held.delete();
+    own = (agent == CL && count > CL_READ_ENTRIES) ? CL_READ_ENTRIES : count;
     for (int i = 0; i < count; i++) begin
       ha_txn txn;
-      txn          = send(agent, OP_READ_ONCE, make_line(i % 4, 8'hC8 + i / 4, 70 + agent), 200 + i);
+      if (i == own)
+        foreach (held[j])
+          wait_txn(held[j], 3000);
+      txn          = send(i < own ? agent : FB, OP_READ_ONCE, make_line(i % 4, 8'hC8 + i / 4, 70 + agent), 200 + i);
       txn.hold_ack = 1'b1;
       held.push_back(txn);
     end
@@ -293,31 +304,43 @@
   // ID order with most of the AR ID table busy
   // ==========================================================================
 
-  // Reads stuck behind a held fabric snoop keep count IDs busy. A second read
-  // with the last of those IDs must stay behind the first.
+  function automatic void hold_snoop_responses(input int agent, input bit hold);
+    if (agent == CL)
+      u_cl.cr_hold = hold;
+    else
+      u_fb.cr_hold = hold;
+  endfunction
+
+  // Reads stuck behind a held snoop of the other agent keep count IDs busy.
+  // A second read with the last of those IDs must stay behind the first.
+  // Beyond the level that cluster reads may reach, the fabric reads.
   task automatic id_order_deep();
     ha_txn stuck [$];
     ha_txn again;
-    line_t lines [$];
+    line_t lines [2][$];
     for (int i = 0; i < 17; i++) begin
-      lines.push_back(make_line(i % 4, 8'h88 + i / 4, 31));
-      make_present(FB, lines[i], 1'b0, 1);
+      for (int reader = 0; reader < 2; reader++) begin
+        lines[reader].push_back(make_line(i % 4, 8'h88 + i / 4, 31 + reader));
+        make_present(1 - reader, lines[reader][i], 1'b0, 1);
+      end
     end
     for (int count = 13; count <= 17; count++) begin
+      int reader;
+      reader = count <= CL_READ_ENTRIES ? CL : FB;
       for (int delay = 0; delay < 2; delay++) begin
-        u_fb.cr_hold = 1'b1;
+        hold_snoop_responses(1 - reader, 1'b1);
         stuck.delete();
         for (int i = 0; i < count; i++)
-          stuck.push_back(send(CL, OP_READ_ONCE, lines[i], 100 + i));
+          stuck.push_back(send(reader, OP_READ_ONCE, lines[reader][i], 100 + i));
         while (!stuck[count-1].accepted)
           @(negedge clk);
         clocks(4 + delay);
-        again = send(CL, OP_READ_ONCE, make_line(count % 4, 8'h8D, 40 + 2 * count + delay), 100 + count - 1);
+        again = send(reader, OP_READ_ONCE, make_line(count % 4, 8'h8D, 40 + 2 * count + delay), 100 + count - 1);
         clocks(80);
         if (again.done)
           tb_error($sformatf("%s answered while an older read with its ID waits for a snoop (%0d IDs busy)",
                              again.describe(), count));
-        u_fb.cr_hold = 1'b0;
+        hold_snoop_responses(1 - reader, 1'b0);
         foreach (stuck[i])
           wait_txn(stuck[i], 3000);
         wait_txn(again, 3000);
@@ -755,13 +778,24 @@
     ha_txn other;
     line_t line;
     for (int k = 0; k < 18; k++) begin
-      // fabric WriteBack absorbed by a cluster ReadUnique
+      int reader;
+      reader = k < CL_READ_ENTRIES ? CL : FB;
+
+      // fabric WriteBack absorbed by a cluster ReadUnique, and the other way
+      // round from k = 14
       line = make_line(k % 4, 8'h60 + k / 4, 14);
-      make_present(FB, line, 1'b1, 1);
-      hold_entries(FB, k, held);
-      write = send_held(FB, OP_WRITE_BACK, line, 2);
-      other = send_held(CL, OP_READ_UNIQUE, line, 3);
+      make_present(1 - reader, line, 1'b1, 1);
+      hold_entries(1 - reader, k, held);
+      write = send_held(1 - reader, OP_WRITE_BACK, line, 2);
+      other = send_held(reader, OP_READ_UNIQUE, line, 3);
       release_pair(other, write, 1);
+
+      // Held fabric reads stop the fabric's RACK queue, and the absorbed
+      // write retires only behind the read, so they are released first.
+      if (reader == FB) begin
+        wait_txn(other, 2000);
+        release_entries(held);
+      end
       wait_txn(write, 2000);
       wait_txn(other, 2000);
       release_entries(held);
@@ -797,13 +831,14 @@
       release_reserve(reserve);
       wait_idle(3000);
 
-      // cluster read waiting on its line behind a fabric write
+      // read waiting on its line behind a write of the other port
       // At k = 17 one general entry is left. The write may take it or its
       // port's reserve, and the read then waits for an entry or on its line.
+      // From k = 14 the reader is the fabric.
       line = make_line(k % 4, 8'h60 + k / 4, 18);
-      hold_entries(CL, k, held);
-      write = send_held(FB, OP_WRITE_UNIQUE, line, 5);
-      other = send_held(CL, OP_READ_SHARED, line, 6);
+      hold_entries(reader, k, held);
+      write = send_held(1 - reader, OP_WRITE_UNIQUE, line, 5);
+      other = send_held(reader, OP_READ_SHARED, line, 6);
       release_pair(write, other, 1);
       wait_txn(write, 2000);
       wait_txn(other, 2000);
@@ -852,7 +887,8 @@
       u_mem.force_wd_ready = 0;
       wait_txn(older, 2000);
       clocks(20);
-      read = send(CL, OP_READ_NO_SNOOP, make_line((k + 1) % 4, 8'hD8 + k / 4, 17), 15);
+      read = send(k + 1 < CL_READ_ENTRIES ? CL : FB, OP_READ_NO_SNOOP, make_line((k + 1) % 4, 8'hD8 + k / 4, 17),
+                  15);
       clocks(40);
       u_mem.force_wd_ready = -1;
       wait_txn(write, 2000);
@@ -1061,6 +1097,7 @@
 
     entry_sweep_races();
     entry_sweep_drain();
+    pool_cases();
 
     // an eviction against requests to its victim line
     evictions_allowed = 1'b1;
@@ -2985,6 +3022,157 @@
     check_end(1'b1);
   endtask
 
+  // ==========================================================================
+  // pool: cluster reads leave the last four entries of the general pool
+  // ==========================================================================
+
+  task automatic expect_free(input int count, input string what);
+    logic [31:0] status;
+    reg_read(REG_TRACKER_STATUS, status);
+    if (int'(status[23:16]) != count)
+      tb_error($sformatf("%0d entries of the general pool free %s, expected %0d", status[23:16], what, count));
+  endtask
+
+  task automatic expect_waiting(input ha_txn txn, input string what);
+    if (txn.done)
+      tb_error($sformatf("%s answered %s", txn.describe(), what));
+  endtask
+
+  // Three cluster reads meet four free entries. The port takes two into its
+  // skid buffer and holds ARREADY low. One retiring entry lets one read in,
+  // which keeps its entry while its RACK is held.
+  task automatic read_hold();
+    ha_txn held [$];
+    ha_txn reads [$];
+    int    accepted;
+    quiet_channels();
+    hold_entries(FB, CL_READ_ENTRIES, held);
+    expect_free(4, "with the fabric holding fourteen");
+
+    for (int i = 0; i < 3; i++) begin
+      reads.push_back(send(CL, i == 1 ? OP_READ_UNIQUE : OP_READ_SHARED, make_line(i, 8'hB4, 31), 60 + i));
+      reads[i].hold_ack = 1'b1;
+    end
+    clocks(200);
+    accepted = 0;
+    foreach (reads[i]) begin
+      expect_waiting(reads[i], "with four entries free");
+      accepted += reads[i].accepted;
+    end
+    if (accepted != 2 || cl_arready)
+      tb_error($sformatf("cluster port took %0d held reads and shows ARREADY %b, expected 2 and 0", accepted,
+                         cl_arready));
+    expect_free(4, "with cluster reads waiting");
+
+    @(negedge clk);
+    held[0].hold_ack = 1'b0;
+    wait_txn(reads[0], 1000);
+    clocks(100);
+    expect_waiting(reads[1], "after one entry retired");
+    expect_free(4, "after one cluster read entered at five");
+
+    release_entries(held);
+    foreach (reads[i])
+      wait_txn(reads[i], 2000);
+    release_entries(reads);
+    wait_idle(3000);
+  endtask
+
+  // With four entries free, fabric reads and both ports' WriteBacks take
+  // them all while a cluster read waits.
+  task automatic last_entries();
+    ha_txn held [$];
+    ha_txn reserve [2];
+    ha_txn taken [$];
+    ha_txn read;
+    line_t lines [2];
+    quiet_channels();
+    for (int a = 0; a < 2; a++) begin
+      lines[a] = make_line(a + 1, 8'hB6, 32 + a);
+      make_present(a, lines[a], 1'b1, 1);
+    end
+    wait_idle(2000);
+    hold_reserve(CL, reserve[CL]);
+    hold_reserve(FB, reserve[FB]);
+    hold_entries(CL, CL_READ_ENTRIES, held);
+    expect_free(4, "with the cluster holding fourteen");
+
+    read = send(CL, OP_READ_SHARED, make_line(0, 8'hB6, 34), 70);
+    clocks(100);
+    expect_waiting(read, "with four entries free");
+    for (int i = 0; i < 2; i++)
+      taken.push_back(send(FB, i == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, make_line(i, 8'hB7, 35), 71 + i));
+    taken.push_back(send(CL, OP_WRITE_BACK, lines[CL], 73));
+    taken.push_back(send(FB, OP_WRITE_BACK, lines[FB], 73));
+    foreach (taken[i])
+      taken[i].hold_ack = 1'b1;
+    foreach (taken[i])
+      wait_txn(taken[i], 2000);
+    expect_waiting(read, "with the last four entries taken");
+    expect_free(0, "after the fabric reads and WriteBacks");
+
+    release_entries(taken);
+    release_entries(held);
+    release_reserve(reserve[CL]);
+    release_reserve(reserve[FB]);
+    wait_txn(read, 2000);
+    wait_idle(3000);
+  endtask
+
+  // A cluster prefetch (ARUSER[0] = 1) waits like any other cluster read.
+  task automatic prefetch_hold();
+    ha_txn held [$];
+    ha_txn prefetch;
+    quiet_channels();
+    hold_entries(FB, CL_READ_ENTRIES, held);
+    prefetch      = request(CL, OP_READ_SHARED, make_line(3, 8'hB8, 36), 80);
+    prefetch.user = 1'b1;
+    issue(prefetch);
+    clocks(200);
+    expect_waiting(prefetch, "with four entries free");
+    if (!prefetch.accepted)
+      tb_error("cluster port refused the prefetch into its skid buffer");
+
+    @(negedge clk);
+    held[0].hold_ack = 1'b0;
+    wait_txn(prefetch, 1000);
+    release_entries(held);
+    wait_idle(3000);
+  endtask
+
+  // The cluster keeps every read whose RACK it owes, and fabric reads that
+  // come later must still be served.
+  task automatic fabric_starve();
+    ha_txn cluster [$];
+    ha_txn fabric [$];
+    quiet_channels();
+    for (int i = 0; i < GENERAL_FREE; i++) begin
+      ha_txn txn;
+      txn          = send(CL, OP_READ_SHARED, make_line(i % 4, 8'hBA + i / 4, 37), 90 + i);
+      txn.hold_ack = 1'b1;
+      cluster.push_back(txn);
+    end
+    clocks(300);
+    for (int i = 0; i < 4; i++)
+      fabric.push_back(send(FB, i % 2 == 0 ? OP_READ_SHARED : OP_READ_ONCE, make_line(i, 8'hBF, 38), 90 + i));
+    foreach (fabric[i])
+      wait_txn(fabric[i], 1000);
+    release_entries(cluster);
+    wait_idle(5000);
+  endtask
+
+  task automatic pool_cases();
+    read_hold();
+    last_entries();
+    prefetch_hold();
+    fabric_starve();
+  endtask
+
+  task automatic test_pool();
+    pool_cases();
+    check_end(1'b1);
+  endtask
+
   // ==========================================================================
   // csr_slverr: registers, counters, unsupported requests and the interrupt
   // ==========================================================================
diff -ruN a/tb/rosefinch_ha_tb.sv b/tb/rosefinch_ha_tb.sv
--- a/tb/rosefinch_ha_tb.sv
+++ b/tb/rosefinch_ha_tb.sv
@@ -1069,6 +1069,7 @@
       "core_reset": test_core_reset();
       "latency":    test_latency();
       "csr_slverr": test_csr_slverr();
+      "pool":       test_pool();
       "mem_reset_dirty": test_mem_reset_dirty();
       "mem_reset_drain": test_mem_reset_drain();
       "aw_held_hang": test_aw_held_hang();
