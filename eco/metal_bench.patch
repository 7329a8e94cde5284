--- a/tb/cie_tb_checks.svh
+++ b/tb/cie_tb_checks.svh
@@ -45,7 +45,7 @@
       fail($sformatf("lite domain in reset but bvalid %0d rvalid %0d irq %0d", s_axil_bvalid, s_axil_rvalid, irq));
 
     // Interrupt follows its enables
-    if (!lite_reset_active && irq_enable_model == 3'b000 && clock_edge > irq_enable_cycle + 8 && irq)
+    if (!lite_reset_active && irq_enable_model == '0 && clock_edge > irq_enable_cycle + 8 && irq)
       fail("irq high with every enable bit clear");
 
     // Memory test holds every stream
@@ -107,6 +107,33 @@
   endfunction
 
   // ===========================================================================
+  // Interrupt on every lite clock
+  // ===========================================================================
+
+  // irq must follow IRQ_STATUS and IRQ_ENABLE from the lite edge on which
+  // they change. It is checked while bits 2:0 are disabled, because the bench
+  // places their events only within a few clocks, and while bit 3 is known.
+  bit     irq_expected_valid = 1'b0;
+  bit     irq_expected       = 1'b0;
+  longint irq_expected_edge  = 0;
+
+  // Before each lite edge, irq shows the edge before it
+  function automatic void check_lite_irq();
+    if (checks_armed && irq_expected_valid && irq !== irq_expected)
+      fail($sformatf("irq %b after lite edge %0d, expected %0d (IRQ_STATUS 0x%0h, IRQ_ENABLE 0x%0h)",
+                     irq, irq_expected_edge, irq_expected, irq_status_model, irq_enable_model));
+  endfunction
+
+  // After the coming edge's handshakes are booked
+  function automatic void follow_lite_edge(longint clock_edge);
+    board_lite_edge(clock_edge);
+    irq_expected_valid = checks_armed && !lite_edge_in_reset && irq_enable_model[IRQ_SATURATED-1:0] == '0
+                         && !(irq_enable_model[IRQ_SATURATED] && irq_status_open[IRQ_SATURATED]);
+    irq_expected       = irq_enable_model[IRQ_SATURATED] && irq_status_model[IRQ_SATURATED];
+    irq_expected_edge  = clock_edge;
+  endfunction
+
+  // ===========================================================================
   // Protocol assertions
   // ===========================================================================
 
--- a/tb/cie_tb_drivers.svh
+++ b/tb/cie_tb_drivers.svh
@@ -179,6 +179,7 @@
     longint core_edge;
     lite_edge = lite_cycle + 1;
     core_edge = cycle + 1;
+    check_lite_irq();
 
     // Start
     if (!write_busy && lite_write_queue.size() > 0) begin
@@ -261,6 +262,8 @@
       ar_fire = 1'b0;
       r_fire  = 1'b0;
     end
+    if (ar_fire)
+      board_lite_read(read_now);
 
     // Booking
     if (aw_fire)
@@ -288,6 +291,7 @@
                                     accept_cycle: read_accepted, answer_cycle: core_edge};
       read_busy = 1'b0;
     end
+    follow_lite_edge(core_edge);
   endfunction
 
   // ===========================================================================
@@ -320,8 +324,10 @@
     core_edge_in_reset = core_reset_reached && (!rst_n || core_high_edges <= RESET_FIRST_EDGE);
     core_edge_quiet    = core_edge_in_reset && was_in_reset;
     core_reset_active  = !rst_n || core_edge_in_reset;
-    if (core_edge_in_reset && !was_in_reset)
+    if (core_edge_in_reset && !was_in_reset) begin
+      core_reset_start = cycle + 1;
       board_core_reset();
+    end
     if (!core_edge_in_reset && was_in_reset) begin
       core_reset_end = cycle + 1;
       core_resets_seen++;
@@ -336,10 +342,17 @@
       lite_low_left      = lite_reset_request;
       lite_reset_request = 0;
     end
+    // A late release holds the pin low for one core clock more, into the
+    // half of the lite clock that ends on a rising lite edge
     if (lite_low_left > 0) begin
       lite_rst_n = 1'b0;
-      if (!lite_clk)
+      if (!lite_clk) begin
         lite_low_left--;
+        lite_release_wait = lite_low_left == 0 && lite_release_late;
+      end
+    end else if (lite_release_wait) begin
+      lite_rst_n        = 1'b0;
+      lite_release_wait = 1'b0;
     end else begin
       lite_rst_n = 1'b1;
     end
--- a/tb/cie_tb_runs_reset.svh
+++ b/tb/cie_tb_runs_reset.svh
@@ -100,6 +100,119 @@
     wait_drained(40000);
     check_counters();
     check_shadow();
+    core_resets_saturated();
+  endtask
+
+  // ===========================================================================
+  // Core resets around a counter's saturation
+  // ===========================================================================
+
+  // clear_offset[e] is the first lite edge, counted from the start of a core
+  // reset window, whose read of OUTSIDE_COUNT shows the clear; e is 1 for a
+  // window that starts on a lite edge. The records lie below the reset set's
+  // tile, so they count as outside.
+  localparam int BELOW_RESET_TILE = 1024 * 128 + 256;
+
+  int clear_offset [2];
+
+  task automatic measure_reset_clear();
+    logic [31:0] data;
+    longint      start_edge;
+    int          previous;
+    int          last_old;
+    int          first_clear;
+    int          offset;
+    for (int edge_start = 0; edge_start < 2; edge_start++) begin
+      last_old    = -VIEW_SPAN;
+      first_clear = VIEW_SPAN;
+      for (int pass = 0; pass < 2; pass++) begin
+        plan_tile(1024);
+        push_record(0, BELOW_RESET_TILE, 1'b0);
+        record_hold = 1'b0;
+        wait_results(4000);
+        record_hold = 1'b1;
+        wait_clocks(8);
+        previous   = outside_model;
+        start_edge = cycle + 24;
+        if (on_lite_edge(start_edge) != edge_start)
+          start_edge++;
+        fork
+          core_reset_from(start_edge);
+          for (longint at = lite_edge_from(start_edge - 8) + 2 * pass; at <= start_edge + 10; at += 4) begin
+            read_at(REG_OUTSIDE, at, data);
+            offset = int'(at - start_edge);
+            if (data == previous && offset > last_old)
+              last_old = offset;
+            else if (data == 0 && offset < first_clear)
+              first_clear = offset;
+            else if (data != previous && data != 0)
+              fail($sformatf("OUTSIDE_COUNT read %0d on edge %0d around a core reset, expected %0d or 0", data, at,
+                             previous));
+          end
+        join
+        wait_core_ready();
+      end
+      if (first_clear != last_old + 2)
+        fail($sformatf("OUTSIDE_COUNT shows a core reset's clear from %0d clocks after the window starts, but still read its value %0d clocks after",
+                       first_clear, last_old));
+      clear_offset[edge_start] = first_clear;
+      $display("OUTSIDE_COUNT shows the clear of a core reset window that starts %s from lite edge %0d",
+               edge_words(edge_start), first_clear);
+    end
+  endtask
+
+  // The lite domain reads OUTSIDE_COUNT at 0xFFFF only on its last clock
+  // before the clear shows, once for a last event on a lite edge and once for
+  // one between, and not at all for an event a clock later. Bit 3 and the
+  // enables survive the core reset, and the counters do not.
+  task automatic core_resets_saturated();
+    logic [31:0] status;
+    longint      start_edge;
+    longint      clear_edge;
+    watchdog_cycles = cycle + 560000;
+    traffic_gaps(0, 0, 0);
+    record_hold = 1'b1;
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    clear_irq();
+    core_reset(RESET_MIN_CORE);
+    wait_core_ready();
+    measure_reset_clear();
+
+    for (int reach = 0; reach < 3; reach++) begin
+      commit_set(outside_set(2));
+      wait_clocks(COMMIT_SETTLE + 4);
+      plan_tile(2);
+      measure_view(OUTSIDE_COUNTER);
+      fill_counter(OUTSIDE_COUNTER, COUNTER_MAX - 1);
+      start_edge = cycle + 60;
+      if (on_lite_edge(start_edge) != (reach != 1))
+        start_edge++;
+      clear_edge      = start_edge + clear_offset[on_lite_edge(start_edge)];
+      core_clear_edge = clear_edge;
+      fork
+        begin
+          if (reach == 2)
+            saturate_at(OUTSIDE_COUNTER, clear_edge, 1'b0);
+          else
+            saturate_at(OUTSIDE_COUNTER, clear_edge - 2, reach == 0);
+          for (int k = 0; k < 8; k++)
+            push_counted(OUTSIDE_COUNTER, 1'b0);
+          record_hold = 1'b0;
+        end
+        core_reset_from(start_edge);
+        read_interrupt_from(core_window_end(start_edge), reach == 1, "first lite clock after a core reset", status);
+      join
+      record_hold = 1'b1;
+      if (status[IRQ_SATURATED] !== (reach < 2))
+        fail($sformatf("IRQ_STATUS 0x%0h after a core reset in case %0d of the counter reading 0xFFFF", status,
+                       reach));
+      wait_core_ready();
+      check_counters();
+      check_irq();
+      clear_irq();
+      check_irq();
+    end
+    reg_expect(REG_ID, ID_VALUE);
   endtask
 
   // ===========================================================================
@@ -138,8 +251,8 @@
       lite_wait(probe, answer);
       if (answer.aborted || answer.resp !== RESP_OKAY || answer.data !== 32'h0)
         fail($sformatf("first read after a lite reset returned 0x%0h", answer.data));
-      if (answer.accept_cycle < lite_reset_end)
-        fail("read accepted before the lite reset ended");
+      if (answer.accept_cycle != lite_reset_end)
+        fail("read not taken on the first lite clock after the lite reset");
       wait_lite_ready();
       check_status(1'b0, 1'b0);
       check_irq();
@@ -153,6 +266,106 @@
     push_rows(0, 9, 24, 0, 65535, 1'b1);
     wait_drained(60000);
     check_counters();
+    lite_resets_saturated();
+  endtask
+
+  // ===========================================================================
+  // Lite resets around a counter's saturation
+  // ===========================================================================
+
+  // The lite domain first reads OUTSIDE_COUNT at 0xFFFF inside the window, on
+  // the window's last edge and on the first lite clock after it. Then it holds
+  // 0xFFFF through resets from random states, with a counted record accepted
+  // in each clock around the end of the window, both releases of the pin and
+  // each register read first. The reset clears bit 3, and a held saturation
+  // sets it again in time for the first read after the window.
+  task automatic lite_resets_saturated();
+    logic [31:0]   status;
+    longint        first_edge;
+    longint        accepted;
+    lite_request_t abandoned;
+    watchdog_cycles = cycle + 480000;
+    traffic_gaps(0, 0, 0);
+    record_hold = 1'b1;
+    wait_commit_idle();
+    commit_set(outside_set(2));
+    wait_clocks(COMMIT_SETTLE + 4);
+    plan_tile(2);
+    measure_view(OUTSIDE_COUNTER);
+
+    for (int reach = 0; reach < 3; reach++) begin
+      fill_counter(OUTSIDE_COUNTER, COUNTER_MAX - 1);
+      first_edge = lite_edge_from(cycle + 60);
+      fork
+        lite_reset_until(first_edge, reach == 1);
+        begin
+          case (reach)
+            0:       saturate_at(OUTSIDE_COUNTER, first_edge - 6, 1'b1);
+            1:       saturate_at(OUTSIDE_COUNTER, first_edge - 2, 1'b1);
+            default: saturate_at(OUTSIDE_COUNTER, first_edge - 1 - view_offset[OUTSIDE_COUNTER][1]
+                                                  + view_offset[OUTSIDE_COUNTER][0], 1'b0);
+          endcase
+          for (int k = 0; k < 30; k++)
+            push_counted(OUTSIDE_COUNTER, 1'b0);
+          record_hold = 1'b0;
+        end
+        read_interrupt_after_lite_reset(reach == 1, status);
+      join
+      wait_results(4000);
+      record_hold = 1'b1;
+      if (status !== (reach < 2 ? 32'h8 : 32'h0))
+        fail($sformatf("IRQ_STATUS 0x%0h after a lite reset in case %0d of OUTSIDE_COUNT reaching 0xFFFF", status,
+                       reach));
+      check_irq();
+      if (reach < 2) begin
+        clear_counter(OUTSIDE_COUNTER, 3);
+        clear_irq();
+        check_irq();
+      end
+    end
+
+    for (int round = 0; round < 24; round++) begin
+      reg_write(REG_IRQ_ENABLE, draw(TEST_STREAM), 4'(draw_range(TEST_STREAM, 0, 15)));
+      if (draw_percent(TEST_STREAM, 50))
+        reg_write(REG_IRQ_STATUS, draw(TEST_STREAM));
+      first_edge = lite_edge_from(cycle + 40 + draw_range(TEST_STREAM, 0, 9));
+      accepted   = first_edge - view_offset[OUTSIDE_COUNTER][1] + round % 6 - 3;
+
+      // The enable write's data comes inside the window, so it is abandoned
+      abandoned = '{write: 1'b1, address: REG_IRQ_ENABLE, data: 32'hF, strobe: 4'hF, address_delay: 0,
+                    data_delay: 6, ready_delay: 0, id: lite_next_id++};
+      fork
+        lite_reset_until(first_edge, (round / 6) % 2);
+        begin
+          push_counted(OUTSIDE_COUNTER, 1'b0);
+          release_record_at(accepted);
+        end
+        begin
+          while (cycle < first_edge - LITE_RESET_SPAN)
+            @(posedge clk);
+          lite_write_queue.push_back(abandoned);
+        end
+        read_interrupt_after_lite_reset(round >= 12, status);
+      join
+      if (status !== 32'h8)
+        fail($sformatf("IRQ_STATUS 0x%0h after lite reset %0d with OUTSIDE_COUNT at 0xFFFF, expected 0x8", status,
+                       round));
+      check_irq();
+    end
+
+    clear_counter(OUTSIDE_COUNTER, 4);
+    clear_irq();
+    check_irq();
+    end_lite_tile();
+    check_counters();
+    reg_expect(REG_ID, ID_VALUE);
+  endtask
+
+  task automatic end_lite_tile();
+    push_counted(OUTSIDE_COUNTER, 1'b1);
+    record_hold = 1'b0;
+    wait_drained(20000);
+    record_hold = 1'b1;
   endtask
 
   // ===========================================================================
@@ -195,6 +408,67 @@
     push_committed_tile(custom, 30);
     wait_drained(40000);
     check_counters();
+    both_resets_saturated();
+  endtask
+
+  // ===========================================================================
+  // Both resets around a counter's saturation
+  // ===========================================================================
+
+  // Both pins fall together from a random state in mid-traffic, first with
+  // OUTSIDE_COUNT at 0xFFFF and then with it reaching 0xFFFF on the first
+  // lite edge of the core window. The counters are cleared before the lite
+  // domain leaves its reset, so bit 3 stays 0.
+  task automatic both_resets_saturated();
+    logic [31:0] status;
+    longint      start_edge;
+    watchdog_cycles = cycle + 360000;
+    traffic_gaps(0, 0, 0);
+    record_hold = 1'b1;
+    for (int reach = 0; reach < 2; reach++) begin
+      wait_commit_idle();
+      commit_set(outside_set(2));
+      wait_clocks(COMMIT_SETTLE + 4);
+      plan_tile(2);
+      measure_view(OUTSIDE_COUNTER);
+      fill_counter(OUTSIDE_COUNTER, reach == 0 ? COUNTER_MAX : COUNTER_MAX - 1);
+      reg_write(REG_IRQ_ENABLE, draw(TEST_STREAM) | 32'h8);
+      if (draw_percent(TEST_STREAM, 50))
+        reg_write(REG_IRQ_STATUS, 32'h8);
+      status_expect("before both resets");
+      start_edge = cycle + 60;
+      if (on_lite_edge(start_edge) != reach)
+        start_edge++;
+      fork
+        begin
+          if (reach == 1)
+            saturate_at(OUTSIDE_COUNTER, start_edge, 1'b1);
+          for (int k = 0; k < 30; k++)
+            push_counted(OUTSIDE_COUNTER, 1'b0);
+          record_hold = 1'b0;
+        end
+        begin
+          while (cycle < start_edge - RESET_FIRST_EDGE)
+            @(posedge clk);
+          lite_reset_request = RESET_MIN_LITE;
+          lite_release_late  = reach == 1;
+          core_reset(RESET_MIN_CORE);
+        end
+        read_interrupt_after_lite_reset(reach == 1, status);
+      join
+      lite_release_late = 1'b0;
+      record_hold       = 1'b1;
+      if (status !== 32'h0)
+        fail($sformatf("IRQ_STATUS 0x%0h after both resets, expected 0", status));
+      wait_core_ready();
+      wait_lite_ready();
+      check_counters();
+      check_irq();
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      wait_clocks(20);
+      check_irq();
+      reg_expect(REG_ID, ID_VALUE);
+    end
   endtask
 
   // ===========================================================================
--- a/tb/cie_tb_runs_stream.svh
+++ b/tb/cie_tb_runs_stream.svh
@@ -95,7 +95,7 @@
         1: reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFC);
         2: begin
           reg_write(REG_IRQ_ENABLE, draw(TEST_STREAM), 4'(draw_range(TEST_STREAM, 0, 15)));
-          reg_expect(REG_IRQ_ENABLE, {29'd0, irq_enable_model});
+          reg_expect(REG_IRQ_ENABLE, 32'(irq_enable_model));
         end
         3: reg_expect_error(unmapped[draw_range(TEST_STREAM, 0, 4)]);
         4: begin
@@ -107,8 +107,8 @@
           reg_expect(data[11:0], coef_read(shadow, data[11:0], ok));
         end
         default: begin
-          old_value = {29'd0, irq_enable_model};
-          new_value = {29'd0, 3'(draw(TEST_STREAM))};
+          old_value = 32'(irq_enable_model);
+          new_value = 32'(IRQ_BITS'(draw(TEST_STREAM)));
           write_id  = lite_post(1'b1, REG_IRQ_ENABLE, new_value, 4'hF);
           read_id   = lite_post(1'b0, REG_IRQ_ENABLE, '0, '0);
           lite_wait(write_id, write_answer);
@@ -197,6 +197,23 @@
     check_counters();
     clear_irq();
     check_irq();
+    check_enable_strobes();
+  endtask
+
+  // Byte lane 0 alone holds the four enables
+  task automatic check_enable_strobes();
+    logic [31:0] data [7]   = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0007, 32'hFFFF_FF08, 32'h0000_0000,
+                                32'h0000_0800, 32'hFFFF_FFF0};
+    logic [3:0]  strobe [7] = '{4'b0001, 4'b1110, 4'b0001, 4'b0001, 4'b0000, 4'b0011, 4'b1111};
+    logic [31:0] value [7]  = '{32'hF, 32'hF, 32'h7, 32'h8, 32'h8, 32'h0, 32'h0};
+    foreach (data[i]) begin
+      reg_write(REG_IRQ_ENABLE, data[i], strobe[i]);
+      expect_equal($sformatf("IRQ_ENABLE model after 0x%08h with strobes %b", data[i], strobe[i]), value[i],
+                   32'(irq_enable_model));
+      reg_expect(REG_IRQ_ENABLE, value[i]);
+      check_irq();
+    end
+    reg_expect(REG_ID, ID_VALUE);
   endtask
 
   // ===========================================================================
--- a/tb/cie_tb_runs_tile.svh
+++ b/tb/cie_tb_runs_tile.svh
@@ -112,6 +112,146 @@
     check_irq();
     clear_irq();
     check_irq();
+    saturate_counters();
+  endtask
+
+  // ===========================================================================
+  // Saturated counters
+  // ===========================================================================
+
+  // The first record of a tile of the tilted set waits on row 7 until the
+  // writer has completed the tile, so the records on row 0 after it find
+  // their rows overwritten
+  task automatic overwritten_tile();
+    wait_commit_idle();
+    commit_set(tilted_set());
+    wait_clocks(COMMIT_SETTLE + 4);
+    plan_tile(TILTED_HEIGHT);
+    order_rule_kept = 1'b0;
+    push_record(65535, 0, 1'b0);
+    record_hold = 1'b0;
+    while (rows_complete < plan_base[plan_base.size() - 1] + TILTED_HEIGHT)
+      @(posedge clk);
+    wait_results(4000);
+    record_hold = 1'b1;
+  endtask
+
+  task automatic end_tile(int counter);
+    push_counted(counter, 1'b1);
+    record_hold = 1'b0;
+    wait_results(4000);
+    record_hold = 1'b1;
+  endtask
+
+  // Tiles 4 and 6 overwrite their records' rows and tile 5 registers them
+  // outside. Only bit 3 is enabled, so irq shows it on every lite clock.
+  task automatic saturate_counters();
+    logic [31:0] status;
+    longint      full_edge;
+    longint      start_edge;
+    watchdog_cycles = cycle + 520000;
+    traffic_gaps(0, 0, 0);
+    record_hold = 1'b1;
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    clear_irq();
+    check_irq();
+
+    // OVERWRITTEN_COUNT reaches 0xFFFF between clears of bit 3 on the lite
+    // edges before and after
+    overwritten_tile();
+    measure_view(OVERWRITTEN_COUNTER);
+    fill_counter(OVERWRITTEN_COUNTER, COUNTER_MAX - 1);
+    status_expect("OVERWRITTEN_COUNT one short of 0xFFFF");
+    full_edge = lite_edge_from(cycle + 40);
+    fork
+      saturate_at(OVERWRITTEN_COUNTER, full_edge, 1'b1);
+      begin
+        write_at(REG_IRQ_STATUS, 32'h8, 4'b0001, full_edge - 2);
+        write_at(REG_IRQ_STATUS, 32'h8, 4'b0001, full_edge + 2);
+      end
+    join
+    reg_expect(REG_OVERWRITTEN, 32'hFFFF);
+    status_read("OVERWRITTEN_COUNT saturated", status);
+    if (status[IRQ_SATURATED] !== 1'b1)
+      fail($sformatf("IRQ_STATUS 0x%0h with OVERWRITTEN_COUNT at 0xFFFF", status));
+
+    // Further events are lost to the counter, and every clear while it holds
+    // 0xFFFF leaves bit 3 set
+    for (int k = 0; k < 24; k++)
+      push_counted(OVERWRITTEN_COUNTER, 1'b0);
+    record_hold = 1'b0;
+    for (int k = 0; k < 6; k++) begin
+      reg_write(REG_IRQ_STATUS, 32'h8);
+      status_expect("clear while OVERWRITTEN_COUNT holds 0xFFFF");
+    end
+    wait_results(4000);
+    record_hold = 1'b1;
+    check_counters();
+
+    // After the counter's clear, a clear of bit 3 outside byte lane 0 does
+    // nothing and one in it takes effect
+    clear_counter(OVERWRITTEN_COUNTER, 5);
+    reg_write(REG_IRQ_STATUS, 32'h8, 4'b1110);
+    status_expect("clear of bit 3 without byte lane 0");
+    reg_write(REG_IRQ_STATUS, 32'h8, 4'b0001);
+    status_read("clear after OVERWRITTEN_COUNT was cleared", status);
+    if (status[IRQ_SATURATED] !== 1'b0)
+      fail($sformatf("IRQ_STATUS 0x%0h after both clears", status));
+    check_counters();
+    check_irq();
+    end_tile(OVERWRITTEN_COUNTER);
+
+    // OUTSIDE_COUNT reaches 0xFFFF from an event between lite edges, with a
+    // clear of bit 3 taken on the lite edge on which it does
+    wait_commit_idle();
+    commit_set(outside_set(2));
+    wait_clocks(COMMIT_SETTLE + 4);
+    plan_tile(2);
+    measure_view(OUTSIDE_COUNTER);
+    fill_counter(OUTSIDE_COUNTER, COUNTER_MAX - 1);
+    status_expect("OUTSIDE_COUNT one short of 0xFFFF");
+    full_edge = lite_edge_from(cycle + 40);
+    fork
+      saturate_at(OUTSIDE_COUNTER, full_edge, 1'b0);
+      begin
+        write_at(REG_IRQ_STATUS, 32'h8, 4'b0001, full_edge - 4);
+        write_at(REG_IRQ_STATUS, 32'h8, 4'b0001, full_edge);
+      end
+    join
+    reg_expect(REG_OUTSIDE, 32'hFFFF);
+    status_expect("OUTSIDE_COUNT saturated");
+    end_tile(OUTSIDE_COUNTER);
+    check_counters();
+
+    // With both at 0xFFFF, clearing one counter leaves bit 3 set
+    overwritten_tile();
+    fill_counter(OVERWRITTEN_COUNTER, COUNTER_MAX);
+    reg_write(REG_OUTSIDE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    status_read("OUTSIDE_COUNT cleared, OVERWRITTEN_COUNT at 0xFFFF", status);
+    if (status[IRQ_SATURATED] !== 1'b1)
+      fail($sformatf("IRQ_STATUS 0x%0h with OVERWRITTEN_COUNT still at 0xFFFF", status));
+
+    // A core reset in mid-traffic clears the counters and keeps bit 3 and
+    // the enables, as the first lite clock after it shows
+    for (int k = 0; k < 40; k++)
+      push_counted(OVERWRITTEN_COUNTER, 1'b0);
+    record_hold = 1'b0;
+    start_edge  = cycle + 40;
+    fork
+      core_reset_from(start_edge);
+      read_interrupt_from(core_window_end(start_edge), 1'b0, "first lite clock after a core reset", status);
+    join
+    record_hold = 1'b1;
+    if (status[IRQ_SATURATED] !== 1'b1)
+      fail($sformatf("IRQ_STATUS 0x%0h after a core reset alone, expected bit 3 kept", status));
+    wait_core_ready();
+    check_counters();
+    check_irq();
+    clear_irq();
+    check_irq();
+    order_rule_kept = 1'b1;
+    reg_expect(REG_ID, ID_VALUE);
   endtask
 
   // ===========================================================================
--- a/tb/cie_tb_state.svh
+++ b/tb/cie_tb_state.svh
@@ -43,6 +43,7 @@
   bit     core_edge_in_reset  = 1'b1;
   bit     core_edge_quiet     = 1'b1;
   bit     core_reset_active   = 1'b1;
+  longint core_reset_start    = 0;
   longint core_reset_end      = 0;
 
   int     lite_reset_request  = 0;
@@ -54,6 +55,8 @@
   bit     lite_edge_quiet     = 1'b1;
   int     lite_quiet_edges    = 0;
   bit     lite_reset_active   = 1'b1;
+  bit     lite_release_late   = 1'b0;
+  bit     lite_release_wait   = 1'b0;
   longint lite_reset_end      = 0;
   int     core_resets_seen    = 0;
   int     lite_resets_seen    = 0;
--- a/tb/cie_tb_tasks.svh
+++ b/tb/cie_tb_tasks.svh
@@ -663,20 +663,343 @@
     reg_expect(REG_CONTROL, {31'd0, pending});
   endtask
 
-  task automatic check_irq();
+  // A read of IRQ_STATUS is held against the model's status as it stood
+  // before the lite edge that took its address, leaving out the bits that the
+  // model cannot tell
+  function automatic void check_status_answer(string what, int id, lite_answer_t answer);
+    logic [31:0] expected;
+    logic [31:0] open;
+    if (answer.aborted || !status_read_value.exists(id)) begin
+      fail($sformatf("%s: read of IRQ_STATUS was not taken", what));
+      return;
+    end
+    expected = status_read_value[id];
+    open     = status_read_open[id];
+    status_read_value.delete(id);
+    status_read_open.delete(id);
+    if (answer.resp !== RESP_OKAY || ((answer.data ^ expected) & ~open) != 0)
+      fail($sformatf("%s: IRQ_STATUS read on edge %0d returned 0x%0h, expected 0x%0h (unknown bits 0x%0h)",
+                     what, answer.accept_cycle, answer.data, expected, open));
+  endfunction
+
+  task automatic status_read(string what, output logic [31:0] data);
+    lite_answer_t answer;
+    int           id;
+    id = lite_post(1'b0, REG_IRQ_STATUS, '0, '0);
+    lite_wait(id, answer);
+    check_status_answer(what, id, answer);
+    data = answer.data;
+  endtask
+
+  task automatic status_expect(string what);
     logic [31:0] data;
-    logic [1:0]  resp;
-    reg_expect(REG_IRQ_ENABLE, {29'd0, irq_enable_model});
-    reg_read(REG_IRQ_STATUS, data, resp);
-    if (resp !== RESP_OKAY || data !== {29'd0, irq_status_model})
-      fail($sformatf("IRQ_STATUS expected 0x%0h got 0x%0h", irq_status_model, data));
+    status_read(what, data);
+  endtask
+
+  task automatic check_irq();
+    reg_expect(REG_IRQ_ENABLE, 32'(irq_enable_model));
+    status_expect("checkpoint");
     wait_clocks(4);
-    if (irq !== |(irq_status_model & irq_enable_model))
+    if (!(irq_enable_model[IRQ_SATURATED] && irq_status_open[IRQ_SATURATED])
+        && irq !== |(irq_status_model & irq_enable_model))
       fail($sformatf("irq expected %0d got %0d", |(irq_status_model & irq_enable_model), irq));
   endtask
 
   task automatic clear_irq();
-    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+  endtask
+
+  // ===========================================================================
+  // Timed accesses
+  // ===========================================================================
+
+  // The clock generator raises lite_clk on the odd core edges
+  function automatic bit on_lite_edge(longint clock_edge);
+    return clock_edge % 2 == 1;
+  endfunction
+
+  function automatic longint lite_edge_from(longint clock_edge);
+    return on_lite_edge(clock_edge) ? clock_edge : clock_edge + 1;
+  endfunction
+
+  // The one queued record is let go so that the given edge accepts it
+  task automatic release_record_at(longint clock_edge);
+    if (cycle >= clock_edge - 1)
+      fail($sformatf("bench: record planned for edge %0d released too late, at edge %0d", clock_edge, cycle));
+    while (cycle < clock_edge - 1)
+      @(posedge clk);
+    record_hold = 1'b0;
+    @(posedge clk);
+    record_hold = 1'b1;
+    if (last_record_edge != clock_edge)
+      fail($sformatf("bench: record planned for edge %0d not accepted on it", clock_edge));
+  endtask
+
+  // An access posted two core clocks before a lite edge with the channel idle
+  // is presented on that edge
+  task automatic access_at(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                           longint clock_edge, output lite_answer_t answer, output int id);
+    if (!on_lite_edge(clock_edge) || cycle > clock_edge - 2)
+      fail($sformatf("bench: access to 0x%03h planned for edge %0d at edge %0d", address, clock_edge, cycle));
+    while (cycle < clock_edge - 2)
+      @(posedge clk);
+    id = lite_post(write, address, data, strobe);
+    lite_wait(id, answer);
+    if (answer.aborted || answer.accept_cycle != clock_edge)
+      fail($sformatf("access to 0x%03h planned for lite edge %0d was taken on edge %0d", address, clock_edge,
+                     answer.accept_cycle));
+  endtask
+
+  task automatic read_at(logic [11:0] address, longint clock_edge, output logic [31:0] data);
+    lite_answer_t answer;
+    int           id;
+    access_at(1'b0, address, '0, '0, clock_edge, answer, id);
+    data = answer.data;
+    if (address == REG_IRQ_STATUS)
+      check_status_answer($sformatf("read on lite edge %0d", clock_edge), id, answer);
+  endtask
+
+  task automatic write_at(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, longint clock_edge);
+    lite_answer_t answer;
+    int           id;
+    access_at(1'b1, address, data, strobe, clock_edge, answer, id);
+  endtask
+
+  // ===========================================================================
+  // Counter saturation
+  // ===========================================================================
+
+  localparam int VIEW_SPAN = 24;
+
+  // Every position of this set lies at least 256 pixels left of the tile while
+  // its rows stay inside, so its records need no pixels and count as outside
+  // at the full record rate
+  function automatic cie_coef_t outside_set(int height);
+    return with_affine(workload_set(height), 32'h10000, 0, 0, 32'h10000, -98304, 0, height);
+  endfunction
+
+  // A tilt of eight rows across the slice: a record at x = 65535 sits on row 7
+  // and records at x below 1024 on row 0, so once the first has had its rows,
+  // the writer has overwritten theirs. Such records count as overwritten.
+  localparam int TILTED_HEIGHT = 10;
+
+  function automatic cie_coef_t tilted_set();
+    return with_affine(workload_set(TILTED_HEIGHT), 32'h10000, 0, 32'h400, 32'h10000, 0, 0, TILTED_HEIGHT);
+  endfunction
+
+  function automatic void push_counted(int counter, bit last);
+    if (counter == OUTSIDE_COUNTER)
+      push_record(draw_range(RECORD_STREAM, 0, 65535), 0, last);
+    else
+      push_record(draw_range(RECORD_STREAM, 0, 1023), 0, last);
+  endfunction
+
+  function automatic int counter_model(int counter);
+    return counter == OUTSIDE_COUNTER ? outside_model : overwritten_model;
+  endfunction
+
+  function automatic logic [11:0] counter_address(int counter);
+    return counter == OUTSIDE_COUNTER ? REG_OUTSIDE : REG_OVERWRITTEN;
+  endfunction
+
+  function automatic string counter_name(int counter);
+    if (counter == OUTSIDE_COUNTER)
+      return "OUTSIDE_COUNT";
+    return "OVERWRITTEN_COUNT";
+  endfunction
+
+  function automatic string edge_words(bit on_edge);
+    if (on_edge)
+      return "on a lite edge";
+    return "between lite edges";
+  endfunction
+
+  // Counted records up to the target, then idle, with the record stream held
+  task automatic fill_counter(int counter, int target);
+    for (int count = counter_model(counter); count < target; count++)
+      push_counted(counter, 1'b0);
+    record_hold = 1'b0;
+    wait_results(4 * COUNTER_MAX);
+    record_hold = 1'b1;
+    wait_clocks(8);
+    expect_equal($sformatf("%s model", counter_name(counter)), target, counter_model(counter));
+    reg_expect(counter_address(counter), 32'(target));
+  endtask
+
+  // A counter's write acts once both its address and its data have come, so
+  // a read while the data is awaited returns the count. The counter then
+  // counts again, with no other write between.
+  task automatic clear_counter(int counter, int events);
+    lite_request_t request;
+    lite_answer_t  answer;
+    logic [31:0]   data;
+    int            count;
+    longint        address_edge;
+    count        = counter_model(counter);
+    address_edge = lite_edge_from(cycle + 4);
+    request      = '{write: 1'b1, address: counter_address(counter), data: '0, strobe: 4'hF, address_delay: 0,
+                     data_delay: 3, ready_delay: 0, id: lite_next_id++};
+    while (cycle < address_edge - 2)
+      @(posedge clk);
+    lite_write_queue.push_back(request);
+    read_at(counter_address(counter), address_edge + 4, data);
+    if (data != 32'(count))
+      fail($sformatf("%s read 0x%0h while its clear awaited its data, expected 0x%0h", counter_name(counter), data,
+                     count));
+    lite_wait(request.id, answer);
+    reg_expect(counter_address(counter), 32'h0);
+    for (int k = 0; k < events; k++)
+      push_counted(counter, 1'b0);
+    record_hold = 1'b0;
+    wait_results(4000);
+    record_hold = 1'b1;
+    reg_expect(counter_address(counter), 32'(events));
+  endtask
+
+  // view_offset[counter][e] is the first lite edge, counted from a record's
+  // acceptance, whose read of the counter includes the record; e is 1 for a
+  // record accepted on a lite edge. Two passes of reads every second lite edge
+  // cover every lite edge, and the offset must part the old value from the
+  // new without a gap. The reads are the lite domain's view of the counter,
+  // which sets bit 3 on the lite edge on which a read would return 0xFFFF.
+  int view_offset [2][2];
+
+  task automatic measure_view(int counter);
+    logic [31:0] data;
+    longint      accepted;
+    int          previous;
+    int          last_old;
+    int          first_new;
+    int          offset;
+    for (int edge_accept = 0; edge_accept < 2; edge_accept++) begin
+      last_old  = 0;
+      first_new = VIEW_SPAN + 1;
+      for (int pass = 0; pass < 2; pass++) begin
+        wait_results(4000);
+        wait_clocks(8);
+        previous = counter_model(counter);
+        accepted = cycle + 12;
+        if (on_lite_edge(accepted) != edge_accept)
+          accepted++;
+        push_counted(counter, 1'b0);
+        fork
+          release_record_at(accepted);
+          for (longint at = lite_edge_from(accepted + 1) + 2 * pass; at <= accepted + VIEW_SPAN; at += 4) begin
+            read_at(counter_address(counter), at, data);
+            offset = int'(at - accepted);
+            if (data == previous && offset > last_old)
+              last_old = offset;
+            else if (data == previous + 1 && offset < first_new)
+              first_new = offset;
+            else if (data != previous && data != previous + 1)
+              fail($sformatf("%s read %0d on edge %0d, expected %0d or %0d", counter_name(counter), data, at,
+                             previous, previous + 1));
+          end
+        join
+      end
+      if (first_new != last_old + 2 || first_new > VIEW_SPAN)
+        fail($sformatf("%s: a record accepted %s counts from %0d clocks on, but still read old %0d clocks on",
+                       counter_name(counter), edge_words(edge_accept), first_new,
+                       last_old));
+      view_offset[counter][edge_accept] = first_new;
+      $display("%s counts a record accepted %s from lite edge +%0d", counter_name(counter),
+               edge_words(edge_accept), first_new);
+    end
+    wait_results(4000);
+  endtask
+
+  // The counter's last event, accepted so that the lite domain first reads
+  // 0xFFFF on the given lite edge, with the record stream held
+  task automatic saturate_at(int counter, longint full_edge, bit edge_accept);
+    longint accepted;
+    accepted = full_edge - view_offset[counter][edge_accept];
+    if (on_lite_edge(accepted) != edge_accept)
+      fail($sformatf("bench: no edge of that kind reaches 0xFFFF on edge %0d", full_edge));
+    expect_equal($sformatf("%s model before its last event", counter_name(counter)), COUNTER_MAX - 1,
+                 counter_model(counter));
+    push_counted(counter, 1'b0);
+    release_record_at(accepted);
+    saturation_at(counter, full_edge);
+  endtask
+
+  // The first core clock after a reset window that starts on the given edge
+  function automatic longint core_window_end(longint start_edge);
+    return start_edge + RESET_MIN_CORE + 1;
+  endfunction
+
+  // The pin falls RESET_FIRST_EDGE edges before the window
+  task automatic core_reset_from(longint start_edge);
+    while (cycle < start_edge - RESET_FIRST_EDGE)
+      @(posedge clk);
+    core_reset(RESET_MIN_CORE);
+    if (core_reset_start != start_edge)
+      fail($sformatf("bench: core reset planned from edge %0d started on edge %0d", start_edge, core_reset_start));
+  endtask
+
+  // From the request the pin is low for RESET_MIN_LITE lite edges, the first
+  // on the next core edge, and the window ends RESET_FIRST_EDGE + 1 lite edges
+  // after the pin rises
+  localparam int LITE_RESET_SPAN = 1 + 2 * (RESET_MIN_LITE - 1) + 2 * (RESET_FIRST_EDGE + 1);
+
+  task automatic lite_reset_until(longint first_edge, bit late);
+    if (!on_lite_edge(first_edge) || cycle > first_edge - LITE_RESET_SPAN)
+      fail($sformatf("bench: lite reset planned to end on edge %0d at edge %0d", first_edge, cycle));
+    while (cycle < first_edge - LITE_RESET_SPAN)
+      @(posedge clk);
+    lite_release_late = late;
+    lite_reset(RESET_MIN_LITE);
+    while (lite_edge_in_reset)
+      @(posedge clk);
+    lite_release_late = 1'b0;
+    if (lite_reset_end != first_edge)
+      fail($sformatf("bench: lite reset planned to end on edge %0d ended on edge %0d", first_edge, lite_reset_end));
+  endtask
+
+  // A read posted inside a lite reset window must be taken on the first lite
+  // clock after it
+  task automatic read_after_lite_reset(logic [11:0] address, output logic [31:0] data);
+    lite_answer_t answer;
+    int           id;
+    while (!lite_edge_in_reset)
+      @(posedge clk);
+    id = lite_post(1'b0, address, '0, '0);
+    lite_wait(id, answer);
+    data = answer.data;
+    if (answer.aborted || answer.accept_cycle != lite_reset_end)
+      fail($sformatf("read of 0x%03h after the lite reset taken on edge %0d, not on its first lite clock %0d",
+                     address, answer.accept_cycle, lite_reset_end));
+    else if (address == REG_IRQ_STATUS)
+      check_status_answer("first read after a lite reset", id, answer);
+    else if (address == REG_IRQ_ENABLE && data !== 32'(irq_enable_model))
+      fail($sformatf("IRQ_ENABLE read 0x%0h in the first lite clock after a lite reset, expected 0x%0h", data,
+                     irq_enable_model));
+  endtask
+
+  // IRQ_STATUS and IRQ_ENABLE in turn, the first on the first lite clock from
+  // the given edge on
+  task automatic read_interrupt_from(longint clock_edge, bit enable_first, string what,
+                                     output logic [31:0] status);
+    logic [31:0] data;
+    for (int turn = 0; turn < 2; turn++)
+      if ((turn == 0) == enable_first) begin
+        read_at(REG_IRQ_ENABLE, lite_edge_from(clock_edge) + 4 * turn, data);
+        if (data !== 32'(irq_enable_model))
+          fail($sformatf("%s: IRQ_ENABLE read 0x%0h, expected 0x%0h", what, data, irq_enable_model));
+      end else begin
+        read_at(REG_IRQ_STATUS, lite_edge_from(clock_edge) + 4 * turn, status);
+      end
+  endtask
+
+  // The same two reads after a lite reset, the first in its first lite clock
+  task automatic read_interrupt_after_lite_reset(bit enable_first, output logic [31:0] status);
+    logic [31:0] data;
+    if (enable_first) begin
+      read_after_lite_reset(REG_IRQ_ENABLE, data);
+      status_read("second read after a lite reset", status);
+    end else begin
+      read_after_lite_reset(REG_IRQ_STATUS, status);
+      reg_expect(REG_IRQ_ENABLE, 32'(irq_enable_model));
+    end
   endtask
 
   // ===========================================================================
