# ECO 1 on the final revision: syndrome reserve, revision field 2.
# Applied by make eco1-copy to a copy of rtl/, tb/, model/ and tests/ in build/eco1/src.

--- a/model/acu_model.py
+++ b/model/acu_model.py
@@ -3,7 +3,8 @@
 
 It decides each address (footprint, illegal bursts, context, lowest matching
 slot, default and deny actions, AxPROT rewrite), keeps the quarantine counts
-of the final revision, builds syndrome words, and states the ordering rules
+of the final revision, builds syndrome words, gives the syndrome FIFO's
+write-port rule of each revision, and states the ordering rules
 that decide when a passed transaction or a local response may leave.
 Run it alone to check the model against the cases worked out by hand.
 """
@@ -213,6 +214,41 @@
     return addr & 0xFFFFFFFF, info
 
 
+SYNDROME_RESERVE = 4
+
+
+def syndrome_outcome(revision, cause, used):
+    """What the FIFO's write port does with one syndrome: "stored", "dropped"
+    (overflow flag set) or "discarded" (no flag). used is the count of the
+    write side, which sees a pop up to four clk cycles late. Revision 2
+    stores causes 5 and 6 only while fewer than four entries are used."""
+    limit = SYNDROME_DEPTH
+    if revision >= 2 and cause in (CAUSE_QUARANTINE, CAUSE_WLAST):
+        limit = SYNDROME_RESERVE
+    if used < limit:
+        return "stored"
+    if revision >= 2 and cause == CAUSE_QUARANTINE:
+        return "discarded"
+    return "dropped"
+
+
+def syndrome_port(revision, fault_cause, wlast_waiting, used):
+    """One cycle at the write port: a decided fault (cause 1 to 5, or None)
+    and whether a cause-6 syndrome waits. Returns the outcomes of the fault
+    and of the cause-6 syndrome ("waits" if it keeps waiting)."""
+    fault = wlast = None
+    counted = fault_cause in COUNTED_CAUSES
+    if fault_cause is not None and (counted or revision < 2 or not wlast_waiting):
+        fault = syndrome_outcome(revision, fault_cause, used)
+        if wlast_waiting:
+            wlast = "waits"
+    elif fault_cause is not None:
+        fault = "discarded"
+    if wlast_waiting and wlast is None:
+        wlast = syndrome_outcome(revision, CAUSE_WLAST, used)
+    return fault, wlast
+
+
 def local_read_beats(length):
     return length + 1
 
@@ -384,6 +420,32 @@
     assert syndrome_words(0x10FF8, 0x22, 5, 0, CAUSE_ILLEGAL, NO_SLOT) == \
         (0x10FF8, 0x80F10522)
 
+    # syndrome reserve of revision 2, the case table of the interface
+    for used in range(9):
+        assert syndrome_outcome(2, CAUSE_DEFAULT, used) == ("stored" if used < 8 else "dropped")
+        assert syndrome_outcome(2, CAUSE_QUARANTINE, used) == \
+            ("stored" if used < 4 else "discarded")
+        assert syndrome_outcome(2, CAUSE_WLAST, used) == ("stored" if used < 4 else "dropped")
+        for revision in (0, 1):
+            assert syndrome_outcome(revision, CAUSE_QUARANTINE, used) == \
+                ("stored" if used < 8 else "dropped")
+        assert syndrome_port(2, CAUSE_QUARANTINE, True, used) == \
+            ("discarded", "stored" if used < 4 else "dropped")
+        assert syndrome_port(2, CAUSE_ILLEGAL, True, used) == \
+            ("stored" if used < 8 else "dropped", "waits")
+        assert syndrome_port(1, CAUSE_QUARANTINE, True, used)[1] == "waits"
+    # the example: three used, a cause 5 makes four, then the next cause 5 is
+    # discarded, a mismatch dropped, and counted faults stored to the eighth
+    used = 3
+    assert syndrome_outcome(2, CAUSE_QUARANTINE, used) == "stored"
+    used += 1
+    assert syndrome_outcome(2, CAUSE_QUARANTINE, used) == "discarded"
+    assert syndrome_outcome(2, CAUSE_WLAST, used) == "dropped"
+    while used < 8:
+        assert syndrome_outcome(2, CAUSE_DENIED, used) == "stored"
+        used += 1
+    assert syndrome_outcome(2, CAUSE_DENIED, used) == "dropped"
+
     # ordering: a local response waits for the passed one of its ID
     order = OrderTracker()
     order.decide(4, PASS)
--- a/rtl/acu_syndrome.v
+++ b/rtl/acu_syndrome.v
@@ -30,6 +30,7 @@
 
     // Stored fields: slot, cause, write, id, stream, address
     localparam ENTRY_WIDTH = 54;
+    localparam [2:0] CAUSE_QUARANTINE = 3'd5;
 
     // Pointers
     reg  [3:0]             write_gray;
@@ -46,6 +47,10 @@
     wire [2:0]             drop_binary_next;
     wire                   write_request;
     wire                   full;
+    wire                   reserve_full;
+    wire                   quarantine_fault;
+    wire                   counted_fault;
+    wire                   take_mismatch;
     wire                   store;
     wire                   drop;
     wire [63:0]            syndrome;
@@ -65,17 +70,26 @@
     assign drop_binary_next = drop_binary + 3'd1;
     assign used = write_binary - read_binary_clk;
     assign full = used[3];
+    assign reserve_full = used[3] | used[2];
 
-    // Decision faults never wait, so a mismatch syndrome waits behind one
+    // Counted faults never wait, so a mismatch syndrome waits behind one.
+    // A quarantine fault gives way to a waiting mismatch syndrome and is
+    // discarded, because a flood of them must not stop the W route.
+    assign quarantine_fault = fault_valid & (fault_syndrome[50:48] == CAUSE_QUARANTINE);
+    assign counted_fault = fault_valid & ~quarantine_fault;
+    assign take_mismatch = mismatch_valid & ~counted_fault;
     assign write_request = fault_valid | mismatch_valid;
-    assign mismatch_ready = ~fault_valid;
-    assign syndrome = fault_valid ? fault_syndrome : mismatch_syndrome;
+    assign mismatch_ready = ~counted_fault;
+    assign syndrome = take_mismatch ? mismatch_syndrome : fault_syndrome;
     assign incoming = {syndrome[55:52], syndrome[50:48], syndrome[46:0]};
 
+    // Causes 5 and 6 are stored only while fewer than four entries are used,
+    // so the last four stay free for counted faults. A refused mismatch
+    // syndrome counts as an overflow and a refused quarantine fault does not.
     // A syndrome that arrives while the AHB-Lite side is down is dropped
     // without counting as an overflow.
-    assign store = write_request & ahb_up & ~full;
-    assign drop = write_request & ahb_up & full;
+    assign store = ahb_up & (counted_fault ? ~full : (write_request & ~reserve_full));
+    assign drop = ahb_up & (counted_fault ? full : (take_mismatch & reserve_full));
 
     // Drops cross as a Gray count rather than a toggle, because several drops
     // can fall between two hclk samples and must still show as a change.
--- a/rtl/agnomen_acu.v
+++ b/rtl/agnomen_acu.v
@@ -138,7 +138,7 @@
     localparam BANKS = REGION_SLOTS + 1;
 
 `ifdef ACU_QUARANTINE
-    localparam REVISION = 1;
+    localparam REVISION = 2;
 `else
     localparam REVISION = 0;
 `endif
--- a/tb/acu_tb.sv
+++ b/tb/acu_tb.sv
@@ -190,6 +190,8 @@
       "syndrome": steps.test_syndrome();
       "quarantine": steps.test_quarantine();
       "random": steps.test_random();
+      "flood": steps.test_flood();
+      "id": steps.power_up();
       default: fail("bench", $sformatf("unknown test %s", test));
     endcase
 
--- a/tb/acu_tb_common.svh
+++ b/tb/acu_tb_common.svh
@@ -45,6 +45,8 @@
   longint done_cycle;
   logic [1:0] resp;
   int w_up_accepted;
+  longint w_up_last_cycle;
+  longint w_dn_first_cycle;
   int w_dn_beats;
   bit w_dn_done;
   bit dn_b_done;
--- a/tb/acu_tb_model.svh
+++ b/tb/acu_tb_model.svh
@@ -3,6 +3,9 @@
 int revision = 0;
 int region_slots = 10;
 bit quarantine_rev = 0;
+// Revision 2 (final with ECO 1) keeps the last four syndrome entries for
+// counted faults.
+bit reserve_rev = 0;
 
 bit [31:0] ctx_cfg [256];
 logic [47:0] reg_cfg [256][16];
--- a/tb/acu_tb_runs_control.svh
+++ b/tb/acu_tb_runs_control.svh
@@ -711,6 +711,7 @@
       ahb_read(REG_SYND_INFO, info);
       sb.match_syndrome(check, addr, info, 0);
       ahb_write(REG_SYND_POP, 32'h1);
+      sb.note_pop(check, info, synd_last_tag);
     end
   endtask
 
@@ -725,7 +726,20 @@
                             overflow, entries_wanted, overflow_wanted));
   endtask
 
+  // Revision 2 stores a quarantined stream's faults only up to the fourth
+  // entry, so where a run needs eight entries it takes its counted faults from
+  // streams without a context, one fault each. Other revisions use S_FAULT.
+  int counted_next = 'h80;
+  function int counted_stream();
+    if (!reserve_rev)
+      return S_FAULT;
+    counted_next = counted_next == 'hFF ? 'h80 : counted_next + 1;
+    return counted_next;
+  endfunction
+
   task test_syndrome();
+    int batch [$];
+    int stored;
     int tag;
     int issued;
     int popped;
@@ -733,6 +747,7 @@
     bit overflow;
     bit ready;
     bit producer_done;
+    int skipped;
     logic [31:0] addr;
     logic [31:0] info;
     power_up();
@@ -745,13 +760,15 @@
       string check;
       check = kind == 0 ? "syndrome_r8_ahb" : (kind == 1 ? "syndrome_r8_core" : "syndrome_r8_both");
       ahb_write(REG_IRQ_ENABLE, 32'h1);
+      batch.delete();
       for (int i = 0; i < 5; i++)
-        tag = sb.push_read(S_FAULT, i, 32'h0000_1000 + 32'(64 * i), 0, 3, INCR, 0);
+        batch.push_back(sb.push_read(S_FAULT, i, 32'h0000_1000 + 32'(64 * i), 0, 3, INCR, 0));
       wait_idle(check, 2000);
       wait_hcycles(8);
-      expect_entries(check, 5, 0);
+      stored = sb.batch_stored(batch);
+      expect_entries(check, stored, 0);
       pop_syndromes(check, 3);
-      expect_entries(check, 2, 0);
+      expect_entries(check, stored - 3, 0);
       wait_hcycles(3);
       if (!irq)
         fail(check, "irq low with two syndromes waiting");
@@ -793,7 +810,7 @@
     // overflow, and the interrupt enable
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     for (int i = 0; i < 10; i++)
-      tag = sb.push_read(S_FAULT, 20 + i, 32'h0000_3000 + 32'(64 * i), 0, 3, INCR, 0);
+      tag = sb.push_read(counted_stream(), 20 + i, 32'h0000_3000 + 32'(64 * i), 0, 3, INCR, 0);
     wait_idle("syndrome_overflow", 2000);
     wait_hcycles(8);
     expect_entries("syndrome_overflow", 8, 1);
@@ -858,7 +875,7 @@
       kind = round % 3;
       check = "syndrome_full_after_reset";
       for (int i = 0; i < 9; i++)
-        tag = sb.push_read(S_FAULT, 40 + i, 32'h0000_6000 + 32'(64 * i), 0, 3, INCR, 0);
+        tag = sb.push_read(counted_stream(), 40 + i, 32'h0000_6000 + 32'(64 * i), 0, 3, INCR, 0);
       wait_idle(check, 2000);
       wait_hcycles(8);
       expect_entries(check, 8, 1);
@@ -888,11 +905,12 @@
     issued = 0;
     popped = 0;
     producer_done = 0;
+    skipped = 0;
     fork
       begin
         for (int i = 0; i < 120; i++) begin
           wait_cycles(urange(2, 50));
-          while (issued - popped >= 6)
+          while (issued - popped - skipped >= 6)
             wait_cycles(1);
           case (i % 3)
             0: tag = sb.push_read(S_FAULT, urange(0, 63), 32'h0000_4000, urange(0, 3), 3, INCR, 0);
@@ -905,10 +923,14 @@
         producer_done = 1;
       end
       begin
-        while (!producer_done || popped < issued) begin
+        while (!producer_done || popped + skipped < issued) begin
           read_status(entries, overflow, ready);
           if (overflow)
             fail("syndrome_pop_under_faults", "overflow with at most six syndromes outstanding");
+          // revision 2: with all traffic answered and nothing waiting, the
+          // syndromes not popped were refused; the last drain judges them
+          if (reserve_rev && entries == 0 && sb.upstream_idle())
+            skipped = issued - popped;
           if (entries == 0) begin
             wait_cycles(5);
             continue;
@@ -917,6 +939,7 @@
           ahb_read(REG_SYND_INFO, info);
           sb.match_syndrome("syndrome_pop_under_faults", addr, info, 0);
           ahb_write(REG_SYND_POP, 32'h1);
+          sb.note_pop("syndrome_pop_under_faults", info, synd_last_tag);
           popped++;
           if (fail_count != 0)
             break;
@@ -1279,3 +1302,305 @@
     wait_idle("quarantine_every_stream", 20000);
     drain_syndromes("quarantine_every_stream", 0);
   endtask
+
+  // ECO 1 flood: the quarantined stream Q issues a read or a write every cycle,
+  // some of its writes with early or late WLAST, while stream 0x21 makes
+  // counted faults and passed writes with WLAST mismatches, the permitted
+  // stream S_SECURE makes mismatched writes, and software pops slowly. Every
+  // stored and refused syndrome is judged by the reserve rules, the counted
+  // faults must all be stored, and the W route must keep moving.
+  localparam int FLOOD_O = 'h21;
+  localparam int FLOOD_CYCLES = 1500;
+  // A passed write behind a mismatched one reaches downstream at most this
+  // many cycles later than in the quiet calibration, plus one cycle for each
+  // counted fault taken meanwhile (each can hold the cause-6 syndrome off the
+  // port for a cycle), because the cause-6 syndrome waits only for counted
+  // faults. The margin covers the walk's alternation of AR and AW.
+  localparam int FLOOD_C6_MARGIN = 4;
+  int flood_pairs [$];
+  int flood_o_unpopped = 0;
+  bit flood_q_event = 0;
+  int flood_event_tag = -1;
+  int flood_events [$];
+  bit flood_event_flags [$];
+
+  // A mismatched passed write of stream and a passed write of S_SECURE right
+  // behind it, whose first downstream beat shows when the W route moved on.
+  function void flood_pair(int stream, int id, int n, bit late);
+    int m;
+    int len;
+    len = 1 + n % 3;
+    m = sb.push_write_beats(stream, id, 32'h0000_8000 + 32'(256 * (n % 200)), len, 3, INCR, 0,
+                            late ? len + 2 : len);
+    flood_pairs.push_back(m);
+    flood_pairs.push_back(sb.push_write(S_SECURE, (id + 1) % 64, 32'h0001_8000 + 32'(64 * (n % 200)),
+                                        0, 3, INCR, 0));
+  endfunction
+
+  // Cycles to the first downstream beat of the write behind a mismatched one,
+  // from the last of what else it waits for: the mismatched write's last
+  // upstream beat and its B (which clears the mark), and its own address
+  // downstream
+  function int flood_pair_delay(int m, int n);
+    longint start;
+    start = txns[m].w_up_last_cycle;
+    if (txns[m].done_cycle > start)
+      start = txns[m].done_cycle;
+    if (txns[n].down_cycle > start)
+      start = txns[n].down_cycle;
+    return int'(txns[n].w_dn_first_cycle - start);
+  endfunction
+
+  // Pop one syndrome if one waits, and judge it; returns the entries seen.
+  task flood_pop(input string check, inout bit overflowed, output int entries);
+    bit overflow;
+    bit ready;
+    logic [31:0] addr;
+    logic [31:0] info;
+    read_status(entries, overflow, ready);
+    overflowed |= overflow;
+    if (entries == 0)
+      return;
+    ahb_read(REG_SYND_ADDR, addr);
+    ahb_read(REG_SYND_INFO, info);
+    sb.match_syndrome(check, addr, info, 0);
+    ahb_write(REG_SYND_POP, 32'h1);
+    sb.note_pop(check, info, synd_last_tag);
+    if (synd_last_tag >= 0 && txns[synd_last_tag].user == 8'(FLOOD_O)
+        && sb.counted_cause(txns[synd_last_tag].alt0.cause))
+      flood_o_unpopped--;
+  endtask
+
+  task test_flood();
+    int tag;
+    int entries;
+    int d0;
+    int d;
+    int d_max;
+    int counted;
+    int n;
+    int q_issued;
+    bit overflowed;
+    bit overflow;
+    bit ready;
+    bit running;
+    longint start;
+    power_up();
+    if (!quarantine_rev) begin
+      fail("flood", "the base revision has no quarantine");
+      return;
+    end
+    if (!reserve_rev)
+      $display("acu_tb: flood holds revision %0d to the syndrome reserve of revision 2", revision);
+    reserve_rev = 1;
+    configure_standard();
+    set_memory_fast();
+    synd_strict = 1;
+    set_region(Q, 0, region_word('h00000, 'h0FFFF, 1, 1, 0, 0, 1));
+    set_context(Q, context_word(1, 'b1, 3, 0));
+    set_region(FLOOD_O, 0, region_word('h00000, 'h0FFFF, 1, 1, 0, 0, 0));
+    set_context(FLOOD_O, context_word(1, 'b1, 2, 0));
+
+    // calibration, quiet: how soon the write behind a mismatched one moves on
+    d0 = 0;
+    for (int i = 0; i < 4; i++) begin
+      flood_pairs.delete();
+      flood_pair(i < 2 ? FLOOD_O : S_SECURE, 10 + i, i, i % 2);
+      wait_idle("flood_calibration", 2000);
+      d = flood_pair_delay(flood_pairs[0], flood_pairs[1]);
+      d0 = d > d0 ? d : d0;
+      drain_syndromes("flood_calibration", 1);
+    end
+    $display("acu_tb: flood: a write behind a mismatched one moves %0d cycles after it, quiet", d0);
+
+    // Q quarantined by three counted faults
+    for (int i = 0; i < 3; i++) begin
+      tag = counted_fault(i);
+      wait_idle("flood_quarantine", 2000);
+    end
+    drain_syndromes("flood_quarantine", 1);
+    if (qcount[Q] != 3)
+      fail("flood", "Q is not quarantined");
+
+    gate_streams = 0;
+    flood_pairs.delete();
+    flood_events.delete();
+    flood_event_flags.delete();
+    flood_o_unpopped = 0;
+    overflowed = 0;
+    running = 1;
+    q_issued = 0;
+    flood_w_progress = cycle;
+    flood_w_gap_max = 0;
+    flood_watch_w = 1;
+    start = cycle;
+    fork
+      // Q: a read or a write every cycle; an early or late write when
+      // software asks for one
+      begin
+        for (int i = 0; i < FLOOD_CYCLES; i++) begin
+          @(negedge clk);
+          if (ar_queue.size() < 2) begin
+            tag = sb.push_read(Q, i % 64, 32'h0000_2000 + 32'(64 * (i % 60)), 0, 3, INCR, 0);
+            q_issued++;
+          end
+          if (aw_queue.size() < 2) begin
+            if (flood_q_event) begin
+              flood_event_tag = sb.push_write_beats(Q, (i + 32) % 64, 32'h0000_4000 + 32'(64 * (i % 60)),
+                                                    1, 3, INCR, 0, i % 2 == 0 ? 1 : 3);
+              flood_q_event = 0;
+            end else
+              tag = sb.push_write(Q, (i + 32) % 64, 32'h0000_4000 + 32'(64 * (i % 60)), 0, 3, INCR, 0);
+            q_issued++;
+          end
+        end
+        running = 0;
+      end
+      // stream 0x21: counted faults, never more than four unpopped or two
+      // uncleared
+      begin
+        n = 0;
+        while (running) begin
+          wait_cycles(urange(10, 30));
+          @(negedge clk);
+          if (qcount[FLOOD_O] < 2 && flood_o_unpopped < 4) begin
+            tag = sb.push_read(FLOOD_O, 50 + n % 8, 32'h3000_0000 + 32'(64 * n), 0, 3, INCR, 0);
+            flood_o_unpopped++;
+          end
+          n++;
+        end
+      end
+      // software: windows that start with the overflow flag cleared, every
+      // other one with one WLAST mismatch (of Q, of 0x21 or of S_SECURE, a
+      // passed write behind the latter two), read STATUS once the mismatched
+      // write is answered, pop one syndrome, and clear 0x21 when its faults
+      // are all answered
+      begin
+        int window;
+        int event_tag;
+        int waited;
+        window = 0;
+        while (running) begin
+          ahb_write(REG_SYND_POP, 32'h2);
+          event_tag = -1;
+          if (window % 2 == 1) begin
+            if (window % 6 == 1) begin
+              flood_event_tag = -1;
+              flood_q_event = 1;
+              while (flood_event_tag < 0 && running)
+                @(posedge clk);
+              event_tag = flood_event_tag;
+            end else begin
+              flood_pair(window % 6 == 3 ? FLOOD_O : S_SECURE, 20 + window % 20, window, window % 4 == 1);
+              event_tag = flood_pairs[flood_pairs.size() - 2];
+            end
+            waited = 0;
+            while (event_tag >= 0 && !txns[event_tag].done && waited < 3000) begin
+              @(posedge clk);
+              waited++;
+            end
+            if (event_tag >= 0 && !txns[event_tag].done)
+              fail("flood_w_progress", $sformatf("mismatched write 0x%08h not answered in 3000 cycles",
+                                                 txns[event_tag].addr));
+            wait_cycles(10);
+          end else
+            wait_cycles(urange(40, 80));
+          wait_hcycles(8);
+          read_status(entries, overflow, ready);
+          overflowed |= overflow;
+          if (event_tag >= 0) begin
+            flood_events.push_back(event_tag);
+            flood_event_flags.push_back(overflow);
+          end else if (overflow)
+            fail("flood_overflow", "overflow flag set in a window without a WLAST mismatch");
+          flood_pop("flood_pop", overflowed, entries);
+          if (qcount[FLOOD_O] != 0) begin
+            bit all_done;
+            all_done = 1;
+            foreach (txns[t])
+              if (txns[t].user == 8'(FLOOD_O) && !txns[t].write && txns[t].accepted && !txns[t].done)
+                all_done = 0;
+            if (all_done)
+              quarantine_clear(FLOOD_O);
+          end
+          window++;
+        end
+      end
+    join
+    wait_idle("flood", 20000);
+    flood_watch_w = 0;
+    $display("acu_tb: flood: Q presented %0d addresses in %0d cycles; W route paused at most %0d cycles",
+             q_issued, FLOOD_CYCLES, flood_w_gap_max);
+
+    // pop the rest; every counted fault must have been stored
+    wait_hcycles(8);
+    do
+      flood_pop("flood_drain", overflowed, entries);
+    while (entries != 0 && fail_count == 0);
+    wait_hcycles(8);
+    read_status(entries, overflow, ready);
+    overflowed |= overflow;
+    foreach (synd_reads[i])
+      if (txns[synd_reads[i]].alt0.cause == 5)
+        sb.refuse(synd_reads[i], 0);
+      else
+        fail("flood_counted_stored", $sformatf("no syndrome for counted fault %s of stream 0x%02h at 0x%08h",
+                                               sb.outcome_text(txns[synd_reads[i]].alt0),
+                                               txns[synd_reads[i]].user, txns[synd_reads[i]].addr));
+    foreach (synd_writes[i])
+      if (txns[synd_writes[i]].alt0.cause == 5)
+        sb.refuse(synd_writes[i], 0);
+      else
+        fail("flood_counted_stored", $sformatf("no syndrome for counted write fault at 0x%08h",
+                                               txns[synd_writes[i]].addr));
+    foreach (synd_wlast[i]) begin
+      sb.refuse(synd_wlast[i], 1);
+      synd_wlast_skipped = 1;
+    end
+    synd_reads.delete();
+    synd_writes.delete();
+    synd_wlast.delete();
+    counted = 0;
+    foreach (synd_refused[i])
+      if (synd_refused_wlast[i])
+        counted++;
+    $display("acu_tb: flood: %0d syndromes stored, %0d refused of which %0d cause 6, %0d mismatch windows",
+             synd_store_lo.size(), synd_refused.size(), counted, flood_events.size());
+    // each window's mismatch: refused with the flag, or stored without it
+    foreach (flood_events[e]) begin
+      bit refused;
+      refused = 0;
+      foreach (synd_refused[i])
+        if (synd_refused[i] == flood_events[e] && synd_refused_wlast[i])
+          refused = 1;
+      if (refused != flood_event_flags[e])
+        fail("flood_overflow", $sformatf("cause-6 syndrome of write 0x%08h stream 0x%02h %s, overflow flag %0d",
+                                         txns[flood_events[e]].addr, txns[flood_events[e]].user,
+                                         refused ? "refused" : "stored", flood_event_flags[e]));
+    end
+    sb.check_refused("flood_reserve");
+
+    // the cause-6 syndromes took the port soon, and the W route moved on
+    d_max = 0;
+    for (int i = 0; i + 1 < flood_pairs.size(); i += 2) begin
+      counted = 0;
+      d = flood_pair_delay(flood_pairs[i], flood_pairs[i + 1]);
+      foreach (txns[t])
+        if (txns[t].accepted && sb.counted_cause(txns[t].alt0.cause)
+            && txns[t].accept_cycle + 16 >= txns[flood_pairs[i + 1]].w_dn_first_cycle - d
+            && txns[t].accept_cycle <= txns[flood_pairs[i + 1]].w_dn_first_cycle)
+          counted++;
+      d_max = d > d_max ? d : d_max;
+      if (!txns[flood_pairs[i + 1]].down_seen || d > d0 + counted + FLOOD_C6_MARGIN)
+        fail("flood_cause6_port", $sformatf("write behind mismatched write 0x%08h of stream 0x%02h moved %0d cycles after it (quiet %0d, %0d counted faults near)",
+                                            txns[flood_pairs[i]].addr, txns[flood_pairs[i]].user, d, d0,
+                                            counted));
+    end
+    $display("acu_tb: flood: a write behind a mismatched one moves at most %0d cycles after it",
+             d_max);
+    ahb_write(REG_SYND_POP, 32'h2);
+    ahb_expect_read("flood", REG_STATUS, 32'h1, 32'h0001_0F01);
+    gate_streams = 1;
+    quarantine_clear(Q);
+    quarantine_clear(FLOOD_O);
+  endtask
--- a/tb/acu_tb_scoreboard.svh
+++ b/tb/acu_tb_scoreboard.svh
@@ -207,6 +207,8 @@
     t.done_cycle = 0;
     t.resp = 2'b00;
     t.w_up_accepted = 0;
+    t.w_up_last_cycle = 0;
+    t.w_dn_first_cycle = 0;
     t.w_dn_beats = 0;
     t.w_dn_done = 0;
     t.dn_b_done = 0;
@@ -373,7 +375,8 @@
         else
           synd_reads.push_back(tag);
       end
-      if (wlast_mismatch(tag) && o0.action != FAULT)
+      // every mismatch writes a cause-6 syndrome, a faulted write's too
+      if (wlast_mismatch(tag))
         synd_wlast.push_back(tag);
     end
   endfunction
@@ -750,6 +753,8 @@
                                            t.addr, txns[other].addr));
     end
 
+    if (beat == 0)
+      txns[tag].w_dn_first_cycle = m_w_first;
     txns[tag].w_dn_beats++;
     if (beat == int'(t.len) || beat > int'(t.len)) begin
       void'(expect_w.pop_front());
@@ -895,6 +900,7 @@
     outcome_t o;
     bit wlast;
     wlast = int'(info[18:16]) == 6;
+    synd_last_tag = -1;
     forever begin
       if (wlast ? synd_wlast.size() == 0 : (info[14] ? synd_writes.size() == 0 : synd_reads.size() == 0)) begin
         fail(check, $sformatf("unexpected syndrome: %s", syndrome_text(addr, info)));
@@ -915,6 +921,7 @@
       end
       if (syndrome_matches(tag, o, addr, info) || (!wlast && txns[tag].nalt == 2
           && syndrome_matches(tag, txns[tag].alt1, addr, info))) begin
+        synd_last_tag = tag;
         if (wlast)
           void'(synd_wlast.pop_front());
         else if (info[14])
@@ -923,9 +930,16 @@
           void'(synd_reads.pop_front());
         return;
       end
-      if (allow_drops || (!wlast && local_alternatives(tag) != 0 && txns[tag].nalt == 2
+      // Revision 2 refuses a cause-5 or cause-6 syndrome while four entries
+      // are used; whether they were is judged once the FIFO is empty.
+      if (reserve_rev && !allow_drops && (wlast || o.cause == 5))
+        refuse(tag, wlast);
+      if (allow_drops || (reserve_rev && (wlast || o.cause == 5))
+          || (!wlast && local_alternatives(tag) != 0 && txns[tag].nalt == 2
           && !txns[tag].done)) begin
         if (wlast)
+          synd_wlast_skipped = 1;
+        if (wlast)
           void'(synd_wlast.pop_front());
         else if (info[14])
           void'(synd_writes.pop_front());
@@ -940,6 +954,108 @@
     end
   endfunction
 
+  // Entries left by a batch of faults taken in the order of tags, from an
+  // empty FIFO and without pops, by the rules of the revision
+  function int batch_stored(int tags[$]);
+    int used;
+    int cause;
+    used = 0;
+    foreach (tags[i]) begin
+      cause = txns[tags[i]].alt0.cause;
+      if (txns[tags[i]].alt0.action != FAULT)
+        cause = wlast_mismatch(tags[i]) ? 6 : 0;
+      if (cause == 0)
+        continue;
+      if (reserve_rev && (cause == 5 || cause == 6) ? used < 4 : used < 8)
+        used++;
+    end
+    return used;
+  endfunction
+
+  // Revision 2: entries that STATUS shows at place five or later were stored
+  // with four entries ahead of them that software had not popped yet.
+  function void note_status(int entries);
+    for (int place = 5; place <= entries; place++)
+      synd_behind_four[synd_store_lo.size() + place] = 1;
+  endfunction
+
+  // A pop of the entry just read, whose transaction is tag (or -1).
+  function void note_pop(string check, logic [31:0] info, int tag);
+    int index;
+    index = synd_store_lo.size() + 1;
+    if (reserve_rev && (int'(info[18:16]) == 5 || int'(info[18:16]) == 6)
+        && synd_behind_four.exists(index))
+      fail("syndrome_reserve", $sformatf("%s: cause %0d syndrome stored with four or more entries ahead of it",
+                                         check, info[18:16]));
+    synd_store_lo.push_back(tag >= 0 ? txns[tag].accept_cycle + 1 : 0);
+    synd_pop_done.push_back(ahb_done_cycle);
+  endfunction
+
+  // Most entries the write side can count in cycle at: entries that may have
+  // been stored by then, less pops it has surely seen (four cycles after the
+  // pop's transfer ended).
+  function int used_at_most(longint at);
+    int stored;
+    int seen;
+    stored = 0;
+    seen = 0;
+    foreach (synd_store_lo[i])
+      if (synd_store_lo[i] <= at)
+        stored = i + 1;
+    foreach (synd_pop_done[j])
+      if (synd_pop_done[j] + 4 < at)
+        seen++;
+    return stored - seen;
+  endfunction
+
+  // The most entries the write side can have counted while tag's syndrome
+  // was at the port: a fault's takes it after its acceptance and before its
+  // response ends; a cause-6 one is given 64 cycles more.
+  function int used_at_most_for(int tag, bit wlast);
+    longint lo;
+    longint hi;
+    int most;
+    lo = txns[tag].accept_cycle + 1;
+    hi = txns[tag].done ? txns[tag].done_cycle : cycle;
+    if (wlast)
+      hi += 64;
+    most = used_at_most(lo);
+    foreach (synd_store_lo[i])
+      if (synd_store_lo[i] > lo && synd_store_lo[i] <= hi && used_at_most(synd_store_lo[i]) > most)
+        most = used_at_most(synd_store_lo[i]);
+    return most;
+  endfunction
+
+  function void refuse(int tag, bit wlast);
+    synd_refused.push_back(tag);
+    synd_refused_wlast.push_back(wlast);
+  endfunction
+
+  // With the FIFO empty again: every refused cause-5 or cause-6 syndrome
+  // must have met four used entries, and the log starts over.
+  function void check_refused(string check);
+    int most;
+    bit wlast;
+    foreach (synd_refused[i]) begin
+      wlast = synd_refused_wlast[i];
+      most = used_at_most_for(synd_refused[i], wlast);
+      if (most < 4)
+        fail(check, $sformatf("cause %0d syndrome of %s 0x%08h stream 0x%02h refused with at most %0d entries used",
+                              wlast ? 6 : 5, txns[synd_refused[i]].write ? "write" : "read",
+                              txns[synd_refused[i]].addr, txns[synd_refused[i]].user, most));
+    end
+    reset_synd_log();
+  endfunction
+
+  function void reset_synd_log();
+    synd_store_lo.delete();
+    synd_pop_done.delete();
+    synd_behind_four.delete();
+    synd_refused.delete();
+    synd_refused_wlast.delete();
+    synd_wlast_skipped = 0;
+  endfunction
+
 endclass
 
 scoreboard sb = new;
--- a/tb/acu_tb_steps.svh
+++ b/tb/acu_tb_steps.svh
@@ -110,6 +110,7 @@
     entries = int'(status[11:8]);
     overflow = status[16];
     ready = status[0];
+    sb.note_status(entries);
   endtask
 
   task quarantine_clear(input int stream);
@@ -139,17 +140,29 @@
     repeat (count) @(posedge hclk);
   endtask
 
+  // +revision=N (and +slots=N, 10 unless given) make the run fail unless ID
+  // reads exactly that revision.
   task read_id();
     string name;
     logic [31:0] id;
+    int wanted;
+    int slots;
     ahb_read(REG_ID, id);
-    if (id[31:16] != 16'h4143 || id[15:8] != 8'd1 || id[7:4] > 4'd1 || id[3:0] < 4'd10
+    if (id[31:16] != 16'h4143 || id[15:8] != 8'd1 || id[7:4] > 4'd2 || id[3:0] < 4'd10
         || id[3:0] > 4'd14)
       fail("id_register", $sformatf("ID reads 0x%08h", id));
+    if ($value$plusargs("revision=%d", wanted)) begin
+      if (!$value$plusargs("slots=%d", slots))
+        slots = 10;
+      if (id != {16'h4143, 8'h01, 4'(wanted), 4'(slots)})
+        fail("id_revision", $sformatf("ID reads 0x%08h, expected 0x%08h", id,
+                                      {16'h4143, 8'h01, 4'(wanted), 4'(slots)}));
+    end
     revision = int'(id[7:4]);
-    quarantine_rev = revision == 1;
+    quarantine_rev = revision >= 1;
+    reserve_rev = revision == 2;
     region_slots = int'(id[3:0]);
-    name = quarantine_rev ? "final" : "base";
+    name = reserve_rev ? "final with ECO 1" : (quarantine_rev ? "final" : "base");
     $display("acu_tb: %s revision, %0d region slots, run %s, seed %0d", name, region_slots,
              run_name, seed);
   endtask
@@ -290,17 +303,47 @@
       ahb_read(REG_SYND_INFO, info);
       if (!info[31])
         fail(check, $sformatf("SYND_INFO 0x%08h without valid while %0d wait", info, entries));
+      synd_last_tag = -1;
       if (strict)
         sb.match_syndrome(check, addr, info, overflowed);
       ahb_write(REG_SYND_POP, 32'h1);
+      sb.note_pop(check, info, synd_last_tag);
       popped++;
       if (popped > 64) begin
         fail(check, "syndrome FIFO never empties");
         break;
       end
     end
+    // Revision 2: a cause-5 or cause-6 syndrome that was never found may have
+    // been refused, and a refused cause-6 one sets the overflow flag.
+    if (strict && reserve_rev && !overflowed) begin
+      foreach (synd_reads[i])
+        if (sb.has_fault(synd_reads[i]) && sb.local_alternatives(synd_reads[i]) == 0
+            && txns[synd_reads[i]].alt0.cause == 5)
+          sb.refuse(synd_reads[i], 0);
+      foreach (synd_writes[i])
+        if (sb.has_fault(synd_writes[i]) && sb.local_alternatives(synd_writes[i]) == 0
+            && txns[synd_writes[i]].alt0.cause == 5)
+          sb.refuse(synd_writes[i], 0);
+      foreach (synd_refused[i]) begin
+        for (int j = synd_reads.size() - 1; j >= 0; j--)
+          if (synd_reads[j] == synd_refused[i])
+            synd_reads.delete(j);
+        for (int j = synd_writes.size() - 1; j >= 0; j--)
+          if (synd_writes[j] == synd_refused[i])
+            synd_writes.delete(j);
+      end
+    end
+    if (strict && reserve_rev && synd_wlast.size() != 0) begin
+      synd_wlast_skipped = 1;
+      if (!overflowed)
+        fail(check, $sformatf("%0d cause-6 syndromes missing and no overflow flag", synd_wlast.size()));
+      foreach (synd_wlast[i])
+        sb.refuse(synd_wlast[i], 1);
+      synd_wlast.delete();
+    end
     if (overflowed) begin
-      if (strict && !allow_overflow)
+      if (strict && !allow_overflow && !(reserve_rev && synd_wlast_skipped))
         fail(check, "syndrome FIFO overflowed");
       ahb_write(REG_SYND_POP, 32'h2);
     end
@@ -324,6 +367,7 @@
       foreach (synd_wlast[i])
         fail(check, $sformatf("no cause 6 syndrome for write 0x%08h", txns[synd_wlast[i]].addr));
     end
+    sb.check_refused(check);
     synd_reads.delete();
     synd_writes.delete();
     synd_wlast.delete();
@@ -367,6 +411,7 @@
     synd_reads.delete();
     synd_writes.delete();
     synd_wlast.delete();
+    sb.reset_synd_log();
     #(length_ns);
     if (core)
       rst_n = 1'b1;
--- a/tb/acu_tb_traffic.svh
+++ b/tb/acu_tb_traffic.svh
@@ -105,3 +105,23 @@
 function automatic int counted_fault(int id);
   return sb.push_read(Q, id, 32'h3000_0000, 0, 3, INCR, 0);
 endfunction
+
+// ECO 1 flood: the longest pause of the W route while write data waits. The
+// route may pause while a passed mismatched write waits for its B, and while
+// a cause-6 syndrome waits for the port, never flood_w_gap_limit cycles.
+longint flood_w_progress = 0;
+int flood_w_gap_max = 0;
+int flood_w_gap_limit = 64;
+bit flood_watch_w = 0;
+always @(posedge clk)
+  if (flood_watch_w && rst_n) begin
+    if ((s_axi_wvalid && s_axi_wready) || (m_axi_wvalid && m_axi_wready)
+        || (w_queue.size() == 0 && expect_w.size() == 0))
+      flood_w_progress = cycle;
+    else if (int'(cycle - flood_w_progress) > flood_w_gap_max) begin
+      flood_w_gap_max = int'(cycle - flood_w_progress);
+      if (flood_w_gap_max == flood_w_gap_limit + 1)
+        fail("flood_w_progress", $sformatf("no W beat moved for %0d cycles with write data waiting",
+                                           flood_w_gap_max));
+    end
+  end
--- a/tb/acu_tb_upstream.svh
+++ b/tb/acu_tb_upstream.svh
@@ -28,6 +28,18 @@
 int synd_wlast [$];
 int open_writes [$];
 bit synd_strict = 1;
+
+// The syndrome FIFO as software sees it, since it was last seen empty: for
+// each popped entry the earliest cycle it can have been stored, for each pop
+// the cycle its transfer ended, the entries that STATUS showed with four or
+// more ahead of them, and the cause-5 and cause-6 syndromes never found.
+longint synd_store_lo [$];
+longint synd_pop_done [$];
+bit synd_behind_four [int];
+int synd_refused [$];
+bit synd_refused_wlast [$];
+bit synd_wlast_skipped = 0;
+int synd_last_tag = -1;
 int outstanding = 0;
 int busy_reads [256];
 int busy_writes [256];
@@ -93,6 +105,7 @@
     end
     if (w_active && s_axi_wvalid && s_axi_wready) begin
       txns[w_tag].w_up_accepted++;
+      txns[w_tag].w_up_last_cycle = cycle;
       up_w_beats++;
       w_beat++;
       w_active = 0;
