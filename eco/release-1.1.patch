Release 1.1 of rupert_trg: the trigger holdoff (HOLDOFF_LO, HOLDOFF_HI and
HOLDOFF_COUNT), applied by `make eco-source` to a copy of the release 1.0
checkout in build/eco/source. RTL, reference model, test cases and benches of
release 1.1 are this patch; rtl/ and the tests of the checkout stay those of
release 1.0, whose database the ECO starts from. `make eco-diff` writes the
patch again from an edited build/eco/source.

diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index e002f0d..ed5fc18 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -33,6 +33,7 @@ module core_regs
   output logic        reg_freeze_value,
   output logic        reg_template_len_write,
   output logic [10:0] reg_template_len_value,
+  output logic [HOLDOFF_BITS-1:0] reg_holdoff,
 
   // SRAM command to mem_access
   output logic        mem_request,
@@ -58,6 +59,8 @@ module core_regs
   input  logic        trend_wrapped,
   input  logic        log_wrapped,
   input  logic [15:0] trig_count,
+  input  logic [15:0] holdoff_count,
+  input  logic        holding,
   input  logic [15:0] overflow_count
 );
 
@@ -101,6 +104,8 @@ module core_regs
   logic write_mem_select;
   logic write_mem_addr;
   logic [3:0] write_mem_data;
+  logic write_holdoff_lo;
+  logic write_holdoff_hi;
 
   assign write_ctrl = write_access & (ring_address == REG_CTRL);
   assign write_thr_high = write_access & (ring_address == REG_THR_HIGH);
@@ -112,6 +117,8 @@ module core_regs
   assign write_template_len = write_access & (ring_address == REG_TEMPLATE_LEN);
   assign write_mem_select = write_access & (ring_address == REG_MEM_SELECT);
   assign write_mem_addr = write_access & (ring_address == REG_MEM_ADDR);
+  assign write_holdoff_lo = write_access & (ring_address == REG_HOLDOFF_LO);
+  assign write_holdoff_hi = write_access & (ring_address == REG_HOLDOFF_HI);
   assign write_mem_data[0] = write_access & (ring_address == REG_MEM_DATA0);
   assign write_mem_data[1] = write_access & (ring_address == REG_MEM_DATA1);
   assign write_mem_data[2] = write_access & (ring_address == REG_MEM_DATA2);
@@ -355,6 +362,21 @@ module core_regs
     end
   end
 
+  // HOLDOFF_LO and HOLDOFF_HI, bits 15:0 and 20:16 of the holdoff time. Each
+  // half takes effect when written. Plain enabled flops, no clock gate.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reg_holdoff <= '0;
+    end else begin
+      if (write_holdoff_lo) begin
+        reg_holdoff[15:0] <= ring_wdata;
+      end
+      if (write_holdoff_hi) begin
+        reg_holdoff[HOLDOFF_BITS-1:16] <= ring_wdata[HOLDOFF_BITS-17:0];
+      end
+    end
+  end
+
   // MEM_DATA, the 64-bit holding register, loads the registered SRAM word
   // with mem_done
   for (genvar word = 0; word < 4; word++) begin : g_mem_data
@@ -380,7 +402,7 @@ module core_regs
     case (ring_address)
       REG_ID: read_value = 16'h5254;
       REG_CTRL: read_value = {14'd0, frozen, learning};
-      REG_STATUS: read_value = {6'd0, log_wrapped, trend_wrapped, lane_usable, armed, learning, frozen, aligned};
+      REG_STATUS: read_value = {5'd0, holding, log_wrapped, trend_wrapped, lane_usable, armed, learning, frozen, aligned};
       REG_THR_HIGH: read_value = {{6{reg_thr_high[9]}}, reg_thr_high};
       REG_THR_LOW: read_value = {{6{reg_thr_low[9]}}, reg_thr_low};
       REG_HOP_TOL: read_value = reg_hop_tol;
@@ -395,6 +417,9 @@ module core_regs
       REG_OVERFLOW_COUNT: read_value = overflow_count;
       REG_LANE_LOSS_COUNT: read_value = loss_count;
       REG_OCCUPANCY: read_value = occupancy;
+      REG_HOLDOFF_LO: read_value = reg_holdoff[15:0];
+      REG_HOLDOFF_HI: read_value = {(32 - HOLDOFF_BITS)'(0), reg_holdoff[HOLDOFF_BITS-1:16]};
+      REG_HOLDOFF_COUNT: read_value = holdoff_count;
       REG_MEM_SELECT: read_value = {12'd0, mem_select};
       REG_MEM_ADDR: read_value = {8'd0, mem_addr};
       REG_MEM_DATA0: read_value = mem_wdata[15:0];
diff --git a/rtl/rupert_pkg.sv b/rtl/rupert_pkg.sv
index 9d4d100..435f6c2 100644
--- a/rtl/rupert_pkg.sv
+++ b/rtl/rupert_pkg.sv
@@ -36,6 +36,9 @@ package rupert_pkg;
   localparam int ENTRY_DURATION_BITS = 28;
   localparam int TEMPLATE_ENTRIES = 1024;
 
+  // trigger holdoff in core cycles: 21 bits reach 2,097,151 cycles (1.86 ms)
+  localparam int HOLDOFF_BITS = 21;
+
   // register addresses
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CTRL = 8'h01;
@@ -54,6 +57,9 @@ package rupert_pkg;
   localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h0E;
   localparam logic [7:0] REG_LANE_LOSS_COUNT = 8'h0F;
   localparam logic [7:0] REG_OCCUPANCY = 8'h10;
+  localparam logic [7:0] REG_HOLDOFF_LO = 8'h11;
+  localparam logic [7:0] REG_HOLDOFF_HI = 8'h12;
+  localparam logic [7:0] REG_HOLDOFF_COUNT = 8'h13;
   localparam logic [7:0] REG_MEM_SELECT = 8'h20;
   localparam logic [7:0] REG_MEM_ADDR = 8'h21;
   localparam logic [7:0] REG_MEM_CMD = 8'h22;
diff --git a/rtl/rupert_trg.sv b/rtl/rupert_trg.sv
index d3205c6..c1b78cb 100644
--- a/rtl/rupert_trg.sv
+++ b/rtl/rupert_trg.sv
@@ -429,18 +429,31 @@ module rupert_trg
     .learn_count            (learn_count)
   );
 
-  logic [15:0] trig_count;
+  logic [15:0]             trig_count;
+  logic [15:0]             holdoff_count;
+  logic [HOLDOFF_BITS-1:0] reg_holdoff;
+  logic                    trigger_issue;
+  logic                    holding;
+  logic [63:0]             log_word_issued;
 
   trigger_out u_trigger_out (
-    .clk          (core_clk),
-    .reset        (core_reset),
-    .trigger_fire (trigger_fire),
-    .trigger_word (trigger_word),
-    .trig_valid   (trig_valid),
-    .trig_word    (trig_word),
-    .trig_count   (trig_count)
+    .clk           (core_clk),
+    .reset         (core_reset),
+    .trigger_fire  (trigger_fire),
+    .trigger_word  (trigger_word),
+    .holdoff_time  (reg_holdoff),
+    .trigger_issue (trigger_issue),
+    .holding       (holding),
+    .trig_valid    (trig_valid),
+    .trig_word     (trig_word),
+    .trig_count    (trig_count),
+    .holdoff_count (holdoff_count)
   );
 
+  // The log marks only an issued trigger: bit 2 of the compare's log word is
+  // its fire, taken again here with the holdoff.
+  assign log_word_issued = {log_word[63:3], trigger_issue, log_word[1:0]};
+
   // trend and segment log
   logic [3:0]   tr_ce;
   logic [3:0]   tr_we;
@@ -463,8 +476,8 @@ module rupert_trg
     .acc_slot_f       (acc_slot_f),
     .acc_slot_stamp   (acc_slot_stamp),
     .log_valid        (log_valid),
-    .log_word         (log_word),
-    .trigger_fire     (trigger_fire),
+    .log_word         (log_word_issued),
+    .trigger_fire     (trigger_issue),
     .reg_freeze_write (reg_freeze_write),
     .reg_freeze_value (reg_freeze_value),
     .tr_ce            (tr_ce),
@@ -644,6 +657,7 @@ module rupert_trg
     .reg_freeze_value       (reg_freeze_value),
     .reg_template_len_write (reg_template_len_write),
     .reg_template_len_value (reg_template_len_value),
+    .reg_holdoff            (reg_holdoff),
     .mem_request            (mem_request),
     .mem_write              (mem_write),
     .mem_select             (mem_select),
@@ -665,6 +679,8 @@ module rupert_trg
     .trend_wrapped          (trend_wrapped),
     .log_wrapped            (log_wrapped),
     .trig_count             (trig_count),
+    .holdoff_count          (holdoff_count),
+    .holding                (holding),
     .overflow_count         (overflow_count)
   );
 
diff --git a/rtl/trigger_out.sv b/rtl/trigger_out.sv
index 53981e1..39bfce6 100644
--- a/rtl/trigger_out.sv
+++ b/rtl/trigger_out.sv
@@ -1,29 +1,64 @@
-// Trigger port registers and trigger count
-module trigger_out (
-  input  logic        clk,
-  input  logic        reset,
-  input  logic        trigger_fire,
-  input  logic [31:0] trigger_word,
-  output logic        trig_valid,
-  output logic [31:0] trig_word,
-  output logic [15:0] trig_count
+// Trigger port registers, trigger count and trigger holdoff
+//
+// A trigger that the compare fires is issued unless a holdoff is running. An
+// issued trigger drives the port, counts in TRIG_COUNT and starts a holdoff of
+// holdoff_time cycles: a fire d cycles later is held off for 1 <= d <=
+// holdoff_time and issued for d > holdoff_time. A held-off fire is counted in
+// holdoff_count and seen nowhere else. The holdoff is measured from the
+// holdoff_time taken at the issued trigger; a later write applies from the
+// next issued trigger. holding is a register, so the issue gate adds one AND
+// gate and no stage to the trigger path.
+module trigger_out
+  import rupert_pkg::*;
+(
+  input  logic                    clk,
+  input  logic                    reset,
+  input  logic                    trigger_fire,
+  input  logic [31:0]             trigger_word,
+  input  logic [HOLDOFF_BITS-1:0] holdoff_time,
+  output logic                    trigger_issue,
+  output logic                    holding,
+  output logic                    trig_valid,
+  output logic [31:0]             trig_word,
+  output logic [15:0]             trig_count,
+  output logic [15:0]             holdoff_count
 );
 
+  logic                    holding_q;
+  logic [HOLDOFF_BITS-1:0] holdoff_left_q;
+
+  assign trigger_issue = trigger_fire & ~holding_q;
+  assign holding = holding_q;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       trig_valid <= 1'b0;
       trig_count <= '0;
+      holdoff_count <= '0;
+      holding_q <= 1'b0;
+      holdoff_left_q <= '0;
     end else begin
-      trig_valid <= trigger_fire;
-      if (trigger_fire && trig_count != '1) begin
+      trig_valid <= trigger_issue;
+      if (trigger_issue && trig_count != '1) begin
         trig_count <= trig_count + 1'b1;
       end
+      if (trigger_fire && holding_q && holdoff_count != '1) begin
+        holdoff_count <= holdoff_count + 1'b1;
+      end
+      // holdoff_left_q counts the cycles left, holding_q is its non-zero flag
+      if (trigger_issue) begin
+        holdoff_left_q <= holdoff_time;
+        holding_q <= holdoff_time != '0;
+      end else if (holding_q) begin
+        holdoff_left_q <= holdoff_left_q - 1'b1;
+        holding_q <= holdoff_left_q != HOLDOFF_BITS'(1);
+      end
     end
   end
 
-  // port word holds the last trigger
+  // port word holds the last issued trigger
   always_ff @(posedge clk) begin
-    if (trigger_fire) begin
+    if (trigger_issue) begin
       trig_word <= trigger_word;
     end
   end
