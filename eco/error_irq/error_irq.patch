diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv	2026-12-22 06:41:46.330438040 +0000
+++ b/rtl/core_regs.sv	2026-12-22 06:41:52.790670756 +0000
@@ -13,7 +13,8 @@
   input  logic [15:0] cpe_d,
   input  logic        error_bin_gap,
   input  logic        error_orphan_bins,
-  input  logic        error_marker_overflow
+  input  logic        error_marker_overflow,
+  output logic        error_any
 );
 
   localparam logic [5:0] CORE_STATUS = 6'h00;
@@ -41,14 +42,29 @@
   logic [2:0] error_set;
   logic [2:0] error_clear;
 
+  logic [2:0] error_next;
+
   assign error_set = {error_marker_overflow, error_orphan_bins, error_bin_gap};
   assign error_clear = (write && (bus_addr == CORE_ERROR)) ? bus_wdata[2:0] : 3'b000;
+  assign error_next = error_set | (error & ~error_clear);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error <= '0;
     end else begin
-      error <= error_set | (error & ~error_clear);
+      error <= error_next;
+    end
+  end
+
+  // Summarize the error bits for the register port's interrupt
+  // A flop, not a gate, drives the crossing, so that the reg-domain
+  // synchronizer never samples a glitch. It loads the OR of the next error
+  // value and so follows the error bits at the same edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_any <= 1'b0;
+    end else begin
+      error_any <= |error_next;
     end
   end
 
diff -ruN a/rtl/galatia_sync.sv b/rtl/galatia_sync.sv
--- a/rtl/galatia_sync.sv	2026-12-22 06:41:46.330720856 +0000
+++ b/rtl/galatia_sync.sv	2026-12-22 06:41:55.992812642 +0000
@@ -225,6 +225,7 @@
   logic [31:0] smp_bus_rdata;
   logic        fifo_overflow;
   logic        smp_declared;
+  logic        smp_error_any;
 
   smp_regs u_smp_regs (
     .clk            (smp_domain_clk),
@@ -248,7 +249,8 @@
     .cpe_late       (cpe_late),
     .fifo_overflow  (fifo_overflow),
     .locked         (),
-    .declared       (smp_declared)
+    .declared       (smp_declared),
+    .error_any      (smp_error_any)
   );
 
   // Sample FIFO
@@ -369,6 +371,7 @@
   logic [5:0]  core_bus_addr;
   logic [31:0] core_bus_wdata;
   logic [31:0] core_bus_rdata;
+  logic        core_error_any;
 
   core_regs u_core_regs (
     .clk                   (core_domain_clk),
@@ -384,7 +387,8 @@
     .cpe_d                 (cpe_d),
     .error_bin_gap         (error_bin_gap),
     .error_orphan_bins     (error_orphan_bins),
-    .error_marker_overflow (error_marker_overflow)
+    .error_marker_overflow (error_marker_overflow),
+    .error_any             (core_error_any)
   );
 
   // Register port and the far ends of its bridges
@@ -414,6 +418,8 @@
     .smp_in_reset  (smp_in_reset),
     .core_in_reset (core_in_reset),
     .smp_declared  (smp_declared),
+    .smp_error_any (smp_error_any),
+    .core_error_any(core_error_any),
     .smp_req       (smp_req),
     .smp_we        (smp_we),
     .smp_addr      (smp_addr),
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv	2026-12-22 06:41:46.331411841 +0000
+++ b/rtl/reg_port.sv	2026-12-22 06:42:03.847489608 +0000
@@ -14,6 +14,8 @@
   input  logic        smp_in_reset,
   input  logic        core_in_reset,
   input  logic        smp_declared,
+  input  logic        smp_error_any,
+  input  logic        core_error_any,
 
   output logic        smp_req,
   output logic        smp_we,
@@ -30,7 +32,7 @@
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4753_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4753_0101;
 
   logic [1:0]  flag_sync;
   logic [1:0]  flag_seen;
@@ -50,6 +52,8 @@
   logic        declared_sync;
   logic        declared_last;
   logic        declared_seen;
+  logic [1:0]  far_error_sync;
+  logic [1:0]  far_error_last;
 
   logic        start;
   logic        start_far;
@@ -68,11 +72,11 @@
 
   logic [2:0]  error;
   logic [2:0]  error_set;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_enable_next;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_status_set;
-  logic [1:0]  irq_status_next;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_enable_next;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_status_set;
+  logic [3:0]  irq_status_next;
   logic [31:0] scratch;
   logic [31:0] local_rdata;
   logic        local_write;
@@ -116,6 +120,24 @@
     .q     (declared_sync)
   );
 
+  // Synchronize the far error summaries
+  // Like the flag and answer synchronizers, these are left out of the reg
+  // reset, so that STATUS shows the far value from the first access after a
+  // reg reset.
+  sync_bit u_smp_error_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (smp_error_any),
+    .q     (far_error_sync[0])
+  );
+
+  sync_bit u_core_error_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (core_error_any),
+    .q     (far_error_sync[1])
+  );
+
   assign flag_seen = flag_sync;
 
   assign far_rdata[0] = smp_rdata;
@@ -233,9 +255,9 @@
     case (reg_addr)
       8'h00:   local_rdata = ID_VALUE;
       8'h01:   local_rdata = {29'd0, error};
-      8'h02:   local_rdata = {28'd0, stale, flag_sync};
-      8'h03:   local_rdata = {30'd0, irq_enable};
-      8'h04:   local_rdata = {30'd0, irq_status};
+      8'h02:   local_rdata = {26'd0, far_error_sync, stale, flag_sync};
+      8'h03:   local_rdata = {28'd0, irq_enable};
+      8'h04:   local_rdata = {28'd0, irq_status};
       8'h05:   local_rdata = scratch;
       default: local_rdata = 32'd0;
     endcase
@@ -254,15 +276,18 @@
   assign irq_status_set[0] = (declared_last ^ declared_seen) & ~flag_sync[0];
   assign irq_status_set[1] = |error_set;
 
+  // A far error summary rising against its one-cycle-delayed copy
+  assign irq_status_set[3:2] = far_error_sync & ~far_error_last;
+
   // Write the reg-domain registers
   always_comb begin
     irq_enable_next = irq_enable;
     irq_status_next = irq_status | irq_status_set;
     if (local_write && reg_addr == 8'h03) begin
-      irq_enable_next = reg_wdata[1:0];
+      irq_enable_next = reg_wdata[3:0];
     end
     if (local_write && reg_addr == 8'h04) begin
-      irq_status_next = (irq_status & ~reg_wdata[1:0]) | irq_status_set;
+      irq_status_next = (irq_status & ~reg_wdata[3:0]) | irq_status_set;
     end
   end
 
@@ -274,6 +299,7 @@
       scratch     <= '0;
       declared_last <= 1'b0;
       declared_seen <= 1'b0;
+      far_error_last <= '0;
       reg_irq     <= 1'b0;
     end else begin
       if (local_write && reg_addr == 8'h01) begin
@@ -288,6 +314,7 @@
       irq_status  <= irq_status_next;
       declared_last <= declared_sync;
       declared_seen <= declared_last;
+      far_error_last <= far_error_sync;
       reg_irq     <= |(irq_status_next & irq_enable_next);
     end
   end
diff -ruN a/rtl/smp_regs.sv b/rtl/smp_regs.sv
--- a/rtl/smp_regs.sv	2026-12-22 06:41:46.331872277 +0000
+++ b/rtl/smp_regs.sv	2026-12-22 06:41:52.790331432 +0000
@@ -21,7 +21,8 @@
   input  logic        cpe_late,
   input  logic        fifo_overflow,
   output logic        locked,
-  output logic        declared
+  output logic        declared,
+  output logic        error_any
 );
 
   localparam logic [5:0] CTRL = 6'h00;
@@ -69,14 +70,29 @@
   logic [2:0] error_set;
   logic [2:0] error_clear;
 
+  logic [2:0] error_next;
+
   assign error_set = {fifo_overflow, cpe_late, fe_overrun};
   assign error_clear = (write & (bus_addr == SMP_ERROR)) ? bus_wdata[2:0] : 3'b000;
+  assign error_next = error_set | (error & ~error_clear);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error <= '0;
     end else begin
-      error <= error_set | (error & ~error_clear);
+      error <= error_next;
+    end
+  end
+
+  // Summarize the error bits for the register port's interrupt
+  // A flop, not a gate, drives the crossing, so that the reg-domain
+  // synchronizer never samples a glitch. It loads the OR of the next error
+  // value and so follows the error bits at the same edge.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_any <= 1'b0;
+    end else begin
+      error_any <= |error_next;
     end
   end
 
