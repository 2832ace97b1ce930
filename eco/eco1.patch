# ECO 1 on the final revision: syndrome reserve, revision field 2.
# Applied by make eco1-copy to a copy of rtl/, tb/, model/ and tests/ in build/eco1/src.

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
