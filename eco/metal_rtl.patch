--- a/rtl/cie_lite_regs.sv
+++ b/rtl/cie_lite_regs.sv
@@ -74,7 +74,7 @@
   localparam logic [1:0] GROUP_CROSSTALK  = 2'd2;
   localparam logic [1:0] GROUP_QUALITY    = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID        = 32'h0C1E_0100;
+  localparam logic [31:0] BLOCK_ID        = 32'h0C1E_0101;
 
   // ---------------------------------------------------------------------------
   // Register state
@@ -93,8 +93,8 @@
   logic [15:0] crosstalk [16];
   logic [21:0] quality [16];
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic        lock_seen;
 
   // ---------------------------------------------------------------------------
@@ -322,20 +322,22 @@
   // Interrupt
   // ---------------------------------------------------------------------------
 
-  logic [2:0] irq_events;
-  logic [2:0] irq_clear;
-  logic [2:0] irq_status_next;
-  logic [2:0] irq_enable_next;
+  logic [3:0] irq_events;
+  logic [3:0] irq_clear;
+  logic [3:0] irq_status_next;
+  logic [3:0] irq_enable_next;
 
   // A lock released by a core reset raises no commit-done status. The core
   // clears the lock on the edge where core_in_reset rises.
   assign irq_events[0] = lock_seen & ~core_lock & ~core_in_reset;
   assign irq_events[1] = overwritten_flag;
   assign irq_events[2] = framing_flag;
+  // Set in every clock in which an event counter holds its saturated value
+  assign irq_events[3] = (&overwritten_count) | (&outside_count);
 
-  assign irq_clear       = (write_okay && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'b000;
+  assign irq_clear       = (write_okay && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0000;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
-  assign irq_enable_next = (write_okay && write_word == WORD_IRQ_ENABLE && write_strobe[0]) ? write_data[2:0] : irq_enable;
+  assign irq_enable_next = (write_okay && write_word == WORD_IRQ_ENABLE && write_strobe[0]) ? write_data[3:0] : irq_enable;
 
   // irq follows the status and enable of the same edge
   always_ff @(posedge clk) begin
@@ -395,8 +397,8 @@
         WORD_ID:          read_value = BLOCK_ID;
         WORD_CONTROL:     read_value = {31'd0, commit_request & ~core_lock};
         WORD_STATUS:      read_value = {28'd0, core_in_reset, bist_running, core_lock, commit_request & ~core_lock};
-        WORD_IRQ_STATUS:  read_value = {29'd0, irq_status};
-        WORD_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
+        WORD_IRQ_STATUS:  read_value = {28'd0, irq_status};
+        WORD_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
         WORD_OVERWRITTEN: read_value = {16'd0, overwritten_count};
         WORD_OUTSIDE:     read_value = {16'd0, outside_count};
         default:          read_value = result_count;
