--- a/tb/cie_model_pkg.sv
+++ b/tb/cie_model_pkg.sv
@@ -14,7 +14,7 @@
   localparam int          LATENCY_BOUND  = 26;
   localparam int          INTENSITY_MAX  = 32767;
   localparam logic [15:0] MISSING        = 16'h8000;
-  localparam logic [31:0] ID_VALUE       = 32'h0C1E_0100;
+  localparam logic [31:0] ID_VALUE       = 32'h0C1E_0101;
   localparam logic [31:0] IDCODE_VALUE   = 32'h10C1_E001;
 
   // ===========================================================================
@@ -50,11 +50,79 @@
   localparam int IRQ_COMMIT_DONE  = 0;
   localparam int IRQ_OVERWRITTEN  = 1;
   localparam int IRQ_FRAMING      = 2;
+  localparam int IRQ_SATURATED    = 3;
+  localparam int IRQ_BITS         = 4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   // ===========================================================================
+  // Interrupt status
+  // ===========================================================================
+
+  localparam int     COUNTER_MAX = 65535;
+  localparam longint NEVER       = 64'h1000_0000_0000_0000;
+
+  // A status bit is cleared by a write of 1 in byte lane 0
+  function automatic logic [IRQ_BITS-1:0] irq_clear_mask(logic [31:0] data, logic [3:0] strobe);
+    return strobe[0] ? data[IRQ_BITS-1:0] : '0;
+  endfunction
+
+  // What the bench can tell of a counter at 0xFFFF as the lite domain reads it
+  typedef enum int {
+    SATURATION_NONE,
+    SATURATION_POSSIBLE,
+    SATURATION_HELD
+  } saturation_t;
+
+  // Core clock edges: the counter may read 0xFFFF from full_maybe and does
+  // from full_sure, until a clear that may show from clear_maybe and does
+  // from clear_sure
+  typedef struct packed {
+    longint full_maybe;
+    longint full_sure;
+    longint clear_maybe;
+    longint clear_sure;
+  } saturation_window_t;
+
+  localparam saturation_window_t SATURATION_IDLE = '{NEVER, NEVER, NEVER, NEVER};
+
+  function automatic saturation_t counter_view(saturation_window_t window, longint clock_edge);
+    if (clock_edge < window.full_maybe || clock_edge >= window.clear_sure)
+      return SATURATION_NONE;
+    if (clock_edge >= window.full_sure && clock_edge < window.clear_maybe)
+      return SATURATION_HELD;
+    return SATURATION_POSSIBLE;
+  endfunction
+
+  function automatic saturation_t either_counter(saturation_t first, saturation_t second);
+    if (first == SATURATION_HELD || second == SATURATION_HELD)
+      return SATURATION_HELD;
+    if (first == SATURATION_POSSIBLE || second == SATURATION_POSSIBLE)
+      return SATURATION_POSSIBLE;
+    return SATURATION_NONE;
+  endfunction
+
+  // IRQ_STATUS bit 3 after a lite edge from its value before it, which is
+  // known unless open. A lite reset clears it, and a saturation wins over a
+  // clear taken on the same edge.
+  function automatic void saturated_next(saturation_t view, bit in_reset, bit cleared,
+                                         inout logic value, inout bit open);
+    if (in_reset) begin
+      value = 1'b0;
+      open  = 1'b0;
+    end else if (view == SATURATION_HELD) begin
+      value = 1'b1;
+      open  = 1'b0;
+    end else if (cleared) begin
+      value = 1'b0;
+      open  = view == SATURATION_POSSIBLE;
+    end else if (view == SATURATION_POSSIBLE && !(value && !open)) begin
+      open = 1'b1;
+    end
+  endfunction
+
+  // ===========================================================================
   // Test access port
   // ===========================================================================
 
--- a/tb/cie_tb_board.svh
+++ b/tb/cie_tb_board.svh
@@ -22,9 +22,28 @@
   bit            commit_ambiguous  = 1'b0;
   int            commit_outcomes   = 0;
 
-  logic [2:0]    irq_enable_model  = '0;
-  logic [2:0]    irq_status_model  = '0;
-  longint        irq_enable_cycle  = 0;
+  // ===========================================================================
+  // Interrupt and counter saturation
+  // ===========================================================================
+
+  localparam int OVERWRITTEN_COUNTER = 0;
+  localparam int OUTSIDE_COUNTER     = 1;
+  localparam int CORE_CLEAR_MARGIN   = 4;
+
+  // Bit 3 is open where the bench cannot tell it. Each counter's window holds
+  // the edges at which it may and must read 0xFFFF, bounded by the records
+  // accepted and the results seen, or measured by the run.
+  logic [IRQ_BITS-1:0] irq_enable_model  = '0;
+  logic [IRQ_BITS-1:0] irq_status_model  = '0;
+  logic [IRQ_BITS-1:0] irq_status_open   = '0;
+  longint              irq_enable_cycle  = 0;
+  bit                  saturated_cleared = 1'b0;
+  saturation_window_t  saturation [2]    = '{SATURATION_IDLE, SATURATION_IDLE};
+  int                  outside_done      = 0;
+  int                  inside_pending    = 0;
+  longint              core_clear_edge   = NEVER;
+  logic [31:0]         status_read_value [int];
+  logic [31:0]         status_read_open [int];
 
   // ===========================================================================
   // Tiles
@@ -143,9 +162,21 @@
     outside_model     = 0;
     overwritten_model = 0;
     results_model     = 0;
+    outside_done      = 0;
+    inside_pending    = 0;
     bist_active       = 1'b0;
     results_ignored   = 1'b0;
 
+    // The counters clear in the window's first clocks. Their lite view is given
+    // CORE_CLEAR_MARGIN clocks, unless the run has measured the edge on which
+    // the clear shows and planned it in core_clear_edge.
+    for (int counter = 0; counter < 2; counter++)
+      if (core_clear_edge != NEVER)
+        clear_at(counter, core_clear_edge);
+      else
+        saturation_clear(counter, cycle + 1, cycle + 1 + CORE_CLEAR_MARGIN);
+    core_clear_edge = NEVER;
+
     pixel_generation++;
     plan_height.delete();
     plan_base.delete();
@@ -166,10 +197,12 @@
     if (commit_state == COMMIT_PENDING && !(same_entry_copy(shadow, set_table[active_set])
                                             && same_entry_copy(reset_set, set_table[active_set])))
       entry_change_edge = cycle + 1;
-    shadow           = reset_set;
-    irq_enable_model = '0;
-    irq_status_model = '0;
-    irq_enable_cycle = cycle;
+    shadow            = reset_set;
+    irq_enable_model  = '0;
+    irq_status_model  = '0;
+    irq_status_open   = '0;
+    saturated_cleared = 1'b0;
+    irq_enable_cycle  = cycle;
     if (commit_state == COMMIT_PENDING)
       commit_state = COMMIT_IDLE;
   endfunction
@@ -189,7 +222,8 @@
   endfunction
 
   function automatic int board_lite_write(lite_request_t request, longint clock_edge);
-    logic [31:0] merged;
+    logic [31:0]         merged;
+    logic [IRQ_BITS-1:0] clear;
     if (!is_mapped(request.address))
       return RESP_SLVERR;
     if (is_shadow(request.address)) begin
@@ -212,16 +246,27 @@
             entry_change_edge = clock_edge;
         end
       end
+      // Bit 3 is cleared on the lite edge, where a saturation wins
       REG_IRQ_STATUS: begin
-        irq_status_model = irq_status_model & ~request.data[2:0];
+        clear                = irq_clear_mask(request.data, request.strobe);
+        saturated_cleared    = clear[IRQ_SATURATED];
+        clear[IRQ_SATURATED] = 1'b0;
+        irq_status_model     = irq_status_model & ~clear;
       end
       REG_IRQ_ENABLE: begin
-        merged           = merge_strobes({29'd0, irq_enable_model}, request.data, request.strobe);
-        irq_enable_model = merged[2:0];
+        merged           = merge_strobes(32'(irq_enable_model), request.data, request.strobe);
+        irq_enable_model = merged[IRQ_BITS-1:0];
         irq_enable_cycle = clock_edge;
       end
-      REG_OVERWRITTEN: overwritten_model = 0;
-      REG_OUTSIDE:     outside_model     = 0;
+      REG_OVERWRITTEN: begin
+        overwritten_model = 0;
+        saturation_clear(OVERWRITTEN_COUNTER, clock_edge, NEVER);
+      end
+      REG_OUTSIDE: begin
+        outside_model = 0;
+        outside_done  = 0;
+        saturation_clear(OUTSIDE_COUNTER, clock_edge, NEVER);
+      end
       REG_RESULTS:     results_model     = 0;
       default: ;
     endcase
@@ -234,6 +279,79 @@
                      request.data, request.address, resp, expected));
     if (resp === RESP_OKAY && is_shadow(request.address))
       shadow = coef_write(shadow, request.address, request.data, request.strobe);
+
+    // A counter's write has cleared it by its response
+    if (resp === RESP_OKAY && request.address == REG_OVERWRITTEN)
+      saturation_clear(OVERWRITTEN_COUNTER, NEVER, cycle + 1);
+    if (resp === RESP_OKAY && request.address == REG_OUTSIDE)
+      saturation_clear(OUTSIDE_COUNTER, NEVER, cycle + 1);
+  endfunction
+
+  // ===========================================================================
+  // Saturation windows and interrupt status
+  // ===========================================================================
+
+  // The record that may take a counter to 0xFFFF opens a window, unless one is
+  // open already
+  function automatic void saturation_start(int counter, longint clock_edge);
+    if (saturation[counter].full_maybe != NEVER && saturation[counter].clear_sure == NEVER)
+      return;
+    saturation[counter] = '{clock_edge + 1, NEVER, NEVER, NEVER};
+  endfunction
+
+  function automatic void saturation_reached(int counter, longint clock_edge);
+    if (saturation[counter].full_sure > clock_edge)
+      saturation[counter].full_sure = clock_edge;
+  endfunction
+
+  function automatic void saturation_clear(int counter, longint from_edge, longint until_edge);
+    if (saturation[counter].full_maybe == NEVER)
+      return;
+    if (saturation[counter].clear_maybe > from_edge)
+      saturation[counter].clear_maybe = from_edge;
+    if (saturation[counter].clear_sure > until_edge)
+      saturation[counter].clear_sure = until_edge;
+  endfunction
+
+  // Edges measured by the run replace the bounds
+  function automatic void saturation_at(int counter, longint clock_edge);
+    saturation[counter].full_maybe = clock_edge;
+    saturation[counter].full_sure  = clock_edge;
+  endfunction
+
+  function automatic void clear_at(int counter, longint clock_edge);
+    saturation[counter].clear_maybe = clock_edge;
+    saturation[counter].clear_sure  = clock_edge;
+  endfunction
+
+  function automatic saturation_t saturation_view(longint clock_edge);
+    return either_counter(counter_view(saturation[OVERWRITTEN_COUNTER], clock_edge),
+                          counter_view(saturation[OUTSIDE_COUNTER], clock_edge));
+  endfunction
+
+  // Bit 3 after the coming lite edge, once its handshakes are booked. The
+  // registers leave their reset on the window's last edge, whose update the
+  // first read after the window returns.
+  function automatic void board_lite_edge(longint clock_edge);
+    logic value;
+    bit   open;
+    bit   held;
+    held  = lite_edge_in_reset && !(lite_rst_n && lite_high_edges >= RESET_FIRST_EDGE);
+    value = irq_status_model[IRQ_SATURATED];
+    open  = irq_status_open[IRQ_SATURATED];
+    saturated_next(saturation_view(clock_edge), held, saturated_cleared, value, open);
+    irq_status_model[IRQ_SATURATED] = value;
+    irq_status_open[IRQ_SATURATED]  = open;
+    saturated_cleared               = 1'b0;
+  endfunction
+
+  // A read of IRQ_STATUS returns the status as it stood before the lite edge
+  // that takes its address
+  function automatic void board_lite_read(lite_request_t request);
+    if (request.address != REG_IRQ_STATUS)
+      return;
+    status_read_value[request.id] = 32'(irq_status_model);
+    status_read_open[request.id]  = 32'(irq_status_open);
   endfunction
 
   // ===========================================================================
@@ -326,8 +444,16 @@
                       tile_base[tile] + tile_height[tile] : issue_row_up;
       tile_open     = 1'b1;
     end
-    if (!entry.rows.inside_tile && outside_model < 65535)
+    if (!entry.rows.inside_tile && outside_model < COUNTER_MAX) begin
       outside_model++;
+      if (outside_model == COUNTER_MAX)
+        saturation_start(OUTSIDE_COUNTER, clock_edge);
+    end
+    if (entry.rows.inside_tile) begin
+      inside_pending++;
+      if (overwritten_model + inside_pending >= COUNTER_MAX)
+        saturation_start(OVERWRITTEN_COUNTER, clock_edge);
+    end
     accepted_count++;
     last_record_edge  = clock_edge;
     last_record_fresh = record_valid_edge == clock_edge;
@@ -445,13 +571,23 @@
       irq_status_model[IRQ_COMMIT_DONE] = 1'b1;
     end
 
-    // Overwritten rows
+    // Overwritten rows and the counters' lower bounds
     if (matched_missing && entry.rows.inside_tile) begin
       overwritten_seen++;
-      if (overwritten_model < 65535)
+      if (overwritten_model < COUNTER_MAX) begin
         overwritten_model++;
+        if (overwritten_model == COUNTER_MAX)
+          saturation_reached(OVERWRITTEN_COUNTER, clock_edge);
+      end
       irq_status_model[IRQ_OVERWRITTEN] = 1'b1;
     end
+    if (entry.rows.inside_tile) begin
+      inside_pending--;
+    end else if (outside_done < COUNTER_MAX) begin
+      outside_done++;
+      if (outside_done == COUNTER_MAX)
+        saturation_reached(OUTSIDE_COUNTER, clock_edge);
+    end
     if (got[127:64] == {4{MISSING}})
       missing_seen++;
     if (matched)
