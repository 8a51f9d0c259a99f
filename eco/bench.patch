--- a/tb/ipf_tb.sv
+++ b/tb/ipf_tb.sv
@@ -20,6 +20,9 @@
   localparam real REG_PHASE = 1.37;
   localparam longint WATCHDOG_CYCLES = 400000;
 
+  // the ID that the register map gives, not the RTL package's ID_VALUE
+  localparam logic [31:0] RELEASE_ID = 32'h4950_4602;
+
   // clocks
   real period_ns;
   logic clk;
@@ -121,6 +124,9 @@
   longint previous_reset_to;
   bit trace;
 
+  // pf_enable clear since the last core reset, so no prefetch may leave
+  bit pf_disabled;
+
   longint seen_fetch;
   longint seen_miss;
   longint seen_fill;
@@ -314,6 +320,11 @@
       end
     end
 
+    // no prefetch after a core reset until software sets pf_enable
+    if (pf_disabled && rst_n && pf_valid) begin
+      fail($sformatf("pf_valid with pf_addr %h while pf_enable is clear from reset", pf_addr));
+    end
+
     if (model_on && rst_n) begin
       model.advance(cycle);
       if (miss_valid && miss_ready) begin
@@ -537,6 +548,10 @@
 
   // settings, mirrored in the model
   task automatic set_control(bit pf_enable, bit learn_enable);
+    // prefetches are allowed from the start of the write, because it takes effect before reg_ack rises
+    if (pf_enable) begin
+      pf_disabled = 0;
+    end
     reg_write_checked(REG_CONTROL, {30'h0, learn_enable, pf_enable});
     model.pf_enable = pf_enable;
     model.set_learn(learn_enable);
@@ -668,6 +683,7 @@
     reset_from = 0;
     reset_to = cycle + 2;
     model.reset();
+    pf_disabled = 1;
     model_on = 1;
     step(4);
     check_ready = 1;
@@ -688,12 +704,26 @@
     rst_n = 1'b1;
     reset_to = cycle + 2;
     model.reset();
+    pf_disabled = 1;
     board.clear();
     model_on = 1;
     exact = 0;
     held_pf = 0;
   endtask
 
+  // register-port reset alone, held for the given reg_clk cycles
+  task automatic reg_port_reset(int hold);
+    @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    reg_rst_n = 1'b0;
+    reg_reset_from = reg_cycle + 3;
+    reg_reset_to = 64'h7fff_ffff_ffff;
+    repeat (hold) @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    reg_rst_n = 1'b1;
+    reg_reset_to = reg_cycle + 2;
+  endtask
+
   // a core reset at any time; the pin moves clear of a clk edge so that the reset cycles are defined
   real last_clk_rise;
 
@@ -720,17 +750,21 @@
     rst_n = 1'b1;
     reset_to = cycle + 2;
     model.reset();
+    pf_disabled = 1;
     board.clear();
     model_on = 1;
     exact = 0;
     held_pf = 0;
   endtask
 
-  // a fresh block after a reset with its table initialized
-  task automatic restart();
+  // a fresh block after a reset with its table initialized, and prefetching turned on as software boots it
+  task automatic restart(bit boot = 1);
     core_reset(6);
     step(4);
     wait_init_done();
+    if (boot) begin
+      set_control(1, 1);
+    end
     exact = 1;
     for (int i = 0; i < NUM_COUNTERS; i++) begin
       counter_base[i] = 0;
@@ -954,12 +988,12 @@
     bit err;
     bit [7:0] addr;
     longint values [NUM_COUNTERS];
-    restart();
+    restart(0);
 
     reg_read(REG_ID, data);
-    if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
+    if (data != RELEASE_ID) fail($sformatf("ID reads %h", data));
     reg_read(REG_CONTROL, data);
-    if (data != 32'h3) fail($sformatf("CONTROL resets to %h", data));
+    if (data != 32'h2) fail($sformatf("CONTROL resets to %h", data));
     reg_read(REG_PF_LATENCY, data);
     if (data != 32'(DEFAULT_PF_LATENCY)) fail($sformatf("PF_LATENCY resets to %h", data));
     reg_read(REG_DEST_WAIT, data);
@@ -1008,7 +1042,7 @@
     reg_access(1'b1, REG_ID, 32'h0, data, err);
     if (!err) fail("write to ID gave no reg_err");
     reg_read(REG_ID, data);
-    if (data != ID_VALUE) fail("write to ID changed it");
+    if (data != RELEASE_ID) fail("write to ID changed it");
     reg_access(1'b1, REG_STATUS, 32'hffff_ffff, data, err);
     if (!err) fail("write to STATUS gave no reg_err");
     for (int i = 0; i < 9; i++) begin
@@ -1085,7 +1119,9 @@
 
     // core reset restores the defaults
     set_pf_latency(9);
-    restart();
+    restart(0);
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h2) fail($sformatf("CONTROL reads %h after core reset", data));
     reg_read(REG_PF_LATENCY, data);
     if (data != 32'(DEFAULT_PF_LATENCY)) fail($sformatf("PF_LATENCY reads %h after core reset", data));
     reg_read(REG_COUNTER + 8'(CNT_FETCH), data);
@@ -1790,6 +1826,285 @@
     check_counter_relations("contention");
   endtask
 
+  // power-up with pf_enable clear: the table learns from the fetch stream, and the trained heads prefetch once
+  // software has set pf_enable
+  task automatic run_boot();
+    line_t sources [3];
+    line_t dests [3];
+    line_t other;
+    bit [31:0] data;
+    longint values [NUM_COUNTERS];
+
+    // what software reads first, then the table's initialization
+    reg_read(REG_ID, data);
+    if (data != RELEASE_ID) fail($sformatf("ID reads %h at power-up", data));
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h2) fail($sformatf("CONTROL reads %h at power-up", data));
+    wait_init_done();
+    exact = 1;
+
+    // three sources entangled with one destination each, then hit
+    other = region_line(14, 99, 8'hf6);
+    for (int k = 0; k < 3; k++) begin
+      sources[k] = region_line(14, 1 + k, 8'h10 + 8'(16 * k));
+      dests[k] = region_line(14, 11 + k, 8'h18 + 8'(16 * k));
+      fetch_block(dests[k], 3, 20);
+      fetch_block(sources[k], 6, 20);
+      learn_pair(dests[k]);
+      fetch_block(other, 0, 20);
+    end
+    for (int k = 0; k < 3; k++) begin
+      expect_hits(sources[k], 6, 20);
+      if (!model.last_head_hit) begin
+        fail($sformatf("source %0d did not hit in the model", k));
+      end
+    end
+    fetch_block(other, 0, 20);
+    settle();
+    read_counters(values);
+    if (values[CNT_PAIR] < 3 || values[CNT_HEAD_HIT] < 3) begin
+      fail($sformatf("with pf_enable clear: %0d pairs and %0d hits, 3 of each expected", values[CNT_PAIR],
+                     values[CNT_HEAD_HIT]));
+    end
+    if (values[CNT_PF_ISSUED] != 0 || seen_pf != 0) begin
+      fail($sformatf("%0d prefetches issued with pf_enable clear", seen_pf));
+    end
+    check_counters("trained with pf_enable clear");
+
+    // the boot write, then each source issues its destination, its own block and the destination's block
+    set_control(1, 1);
+    for (int k = 0; k < 3; k++) begin
+      fetch_block(sources[k], 6, 20);
+    end
+    fetch_block(other, 0, 20);
+    settle();
+    if (seen_pf != 30) begin
+      fail($sformatf("%0d prefetches from three trained sources after the boot write, 30 expected", seen_pf));
+    end
+    check_counters("boot");
+  endtask
+
+  // a source that hits just ahead of the boot write issues nothing then or later, and the next hit after the write
+  // issues its own lines alone
+  task automatic run_hit_before_boot();
+    line_t sources [2];
+    line_t dests [2];
+    line_t other;
+    longint issued;
+    restart(0);
+
+    // a long source and a short one, each with one destination
+    other = region_line(16, 99, 8'hf6);
+    for (int k = 0; k < 2; k++) begin
+      sources[k] = region_line(16, 1 + k, 8'h10 + 8'(16 * k));
+      dests[k] = region_line(16, 11 + k, 8'h18 + 8'(16 * k));
+      fetch_block(dests[k], 3, 20);
+      fetch_block(sources[k], k == 0 ? 31 : 6, 20);
+      learn_pair(dests[k]);
+      fetch_block(other, 0, 20);
+    end
+
+    // the long source hits; its 35 lines would still be leaving when the write takes effect, but eight cycles cover
+    // the fetch-to-prefetch latency, so the hit has reached the expander before the request is raised
+    issued = seen_pf;
+    model.last_head_hit = 0;
+    fetch(sources[0]);
+    step(8);
+    if (!model.last_head_hit) begin
+      fail("the long source did not hit in the model before the boot write");
+    end
+    set_control(1, 1);
+
+    // only the short source's hit after the write is expanded
+    expect_hits(sources[1], 6, 20);
+    if (!model.last_head_hit) begin
+      fail("the short source did not hit in the model after the boot write");
+    end
+    fetch_block(other, 0, 20);
+    settle();
+    if (seen_pf - issued != 10) begin
+      fail($sformatf("%0d prefetches around the boot write, 10 expected from the hit after it alone",
+                     seen_pf - issued));
+    end
+    check_counters("hit before the boot write");
+  endtask
+
+  // the boot write made while STATUS still shows initialization takes effect, and prefetching starts with the first
+  // hit after initialization
+  task automatic run_boot_in_initialization();
+    line_t s;
+    line_t d;
+    line_t other;
+    bit [31:0] data;
+    longint issued;
+    core_reset(6);
+    step(4);
+    s = region_line(17, 1, 8'h10);
+    d = region_line(17, 2, 8'h21);
+    other = region_line(17, 99, 8'hf2);
+
+    // the write, with STATUS bit 0 set before and after it
+    reg_read(REG_STATUS, data);
+    if (!data[0]) fail($sformatf("STATUS reads %h before the boot write, initialization expected", data));
+    set_control(1, 1);
+    reg_read(REG_STATUS, data);
+    if (!data[0]) fail($sformatf("STATUS reads %h after the boot write, initialization expected", data));
+
+    // heads during initialization are not looked up
+    fetch_block(s, 6, 4);
+    fetch_block(other, 0, 4);
+    reg_read(REG_STATUS, data);
+    if (!data[0]) fail($sformatf("STATUS reads %h after the heads, initialization expected", data));
+    wait_init_done();
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h3) fail($sformatf("CONTROL reads %h after a write during initialization", data));
+    exact = 1;
+    for (int i = 0; i < NUM_COUNTERS; i++) begin
+      counter_base[i] = 0;
+      model_base[i] = 0;
+    end
+
+    // training issues nothing
+    issued = seen_pf;
+    fetch_block(d, 3, 20);
+    fetch_block(s, 6, 20);
+    learn_pair(d);
+    fetch_block(other, 0, 20);
+    settle();
+    reg_read(REG_COUNTER + 8'(CNT_HEAD_HIT), data);
+    if (data != 32'h0 || seen_pf != issued) begin
+      fail($sformatf("before the first hit: HEAD_HIT %0d and %0d prefetches, none expected", data, seen_pf - issued));
+    end
+
+    // the first hit issues the destination, its own block and the destination's block
+    expect_hits(s, 6, 20);
+    if (!model.last_head_hit) begin
+      fail("s did not hit in the model after initialization");
+    end
+    settle();
+    if (seen_pf - issued != 10) begin
+      fail($sformatf("%0d prefetches from the first hit after initialization, 10 expected", seen_pf - issued));
+    end
+    check_counters("boot write during initialization");
+  endtask
+
+  // a core reset at each offset around a boot write. CONTROL reads 0x3 when the request was raised in or after the
+  // reset, 0x2 when reg_ack rose before rst_n fell, and either in between; with 0x2 no prefetch leaves until the write
+  // is made again.
+  task automatic run_reset_across_boot_write();
+    line_t s;
+    line_t d;
+    line_t other;
+    bit [31:0] data;
+    longint request_cycle;
+    longint request_edge;
+    longint ack_cycle;
+    longint ack_edge;
+    longint reset_end_edge;
+    longint start_edge;
+    longint issued;
+    int n;
+    int raised_in_reset;
+    int acknowledged_before_reset;
+    s = region_line(18, 1, 8'h10);
+    d = region_line(18, 2, 8'h21);
+    other = region_line(18, 99, 8'hf2);
+    raised_in_reset = 0;
+    acknowledged_before_reset = 0;
+    for (int k = 0; k < 18; k++) begin
+      fork
+        begin
+          if (k < 4) begin
+            repeat (4 - k) @(posedge reg_clk);
+          end
+          reg_write_checked(REG_CONTROL, 32'h3);
+        end
+        begin
+          @(posedge reg_req);
+          request_cycle = cycle;
+          request_edge = reg_cycle + 1;
+          n = 0;
+          do begin
+            @(negedge reg_clk);
+            n++;
+          end while (!reg_ack && n < 400);
+          ack_cycle = cycle;
+          ack_edge = reg_cycle;
+        end
+        begin
+          if (k > 4) begin
+            repeat (k - 4) @(posedge reg_clk);
+          end
+          #(0.3 * k);
+          core_reset(12);
+          while (cycle < reset_to) begin
+            @(posedge clk);
+          end
+          reset_end_edge = reg_cycle + 1;
+        end
+      join
+
+      // reg_ack within 14 reg_clk edges of the later of the request and the end of the reset
+      start_edge = request_edge > reset_end_edge ? request_edge : reset_end_edge;
+      if (ack_edge - start_edge > 14) begin
+        fail($sformatf("boot write across a core reset (offset %0d): reg_ack %0d reg_clk edges late", k,
+                       ack_edge - start_edge - 14));
+      end
+
+      // the outcome that the order allows
+      step(2);
+      wait_init_done();
+      reg_read(REG_CONTROL, data);
+      if (request_cycle >= reset_from) begin
+        raised_in_reset++;
+        if (data != 32'h3) begin
+          fail($sformatf("boot write raised in a core reset (offset %0d) left CONTROL at %h", k, data));
+        end
+      end else if (ack_cycle + 3 < reset_from) begin
+        acknowledged_before_reset++;
+        if (data != 32'h2) begin
+          fail($sformatf("core reset after the boot write's reg_ack (offset %0d) left CONTROL at %h", k, data));
+        end
+      end else if (data != 32'h2 && data != 32'h3) begin
+        fail($sformatf("boot write across a core reset (offset %0d) left CONTROL at %h", k, data));
+      end
+      model.pf_enable = data[0];
+      pf_disabled = !data[0];
+      exact = 1;
+      mark_counters();
+
+      // a trained source hits, and issues only once pf_enable is set
+      issued = seen_pf;
+      fetch_block(d, 3, 20);
+      fetch_block(s, 6, 20);
+      learn_pair(d);
+      fetch_block(other, 0, 20);
+      expect_hits(s, 6, 20);
+      if (!model.last_head_hit) begin
+        fail($sformatf("s did not hit in the model after the reset (offset %0d)", k));
+      end
+      settle();
+      if (!data[0]) begin
+        if (seen_pf != issued) begin
+          fail($sformatf("%0d prefetches with CONTROL at 0x2 (offset %0d)", seen_pf - issued, k));
+        end
+        set_control(1, 1);
+        fetch_block(other, 0, 20);
+        expect_hits(s, 6, 20);
+        settle();
+      end
+      if (seen_pf - issued != 10) begin
+        fail($sformatf("%0d prefetches from s after a core reset across the boot write (offset %0d), 10 expected",
+                       seen_pf - issued, k));
+      end
+      check_counters($sformatf("core reset across the boot write, offset %0d", k));
+    end
+    if (raised_in_reset == 0 || acknowledged_before_reset == 0) begin
+      fail($sformatf("boot writes raised in a reset: %0d, acknowledged before one: %0d, both expected",
+                     raised_in_reset, acknowledged_before_reset));
+    end
+  endtask
+
   // core reset alone in mid-traffic, and a short one under a register access
   task automatic run_core_reset();
     line_t s;
@@ -1802,6 +2117,8 @@
     real reset_end_time;
     longint fetches_at_ack;
     longint fetches_after_ack;
+    longint issued;
+    longint values [NUM_COUNTERS];
     restart();
     mark_counters();
     s = region_line(6, 1, 8'h10);
@@ -1850,14 +2167,37 @@
     board.clear();
     reg_read(REG_PF_LATENCY, data);
     if (data != 32'(DEFAULT_PF_LATENCY)) fail($sformatf("PF_LATENCY reads %h after core reset", data));
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h2) fail($sformatf("CONTROL reads %h after a core reset in traffic", data));
+
+    // the accesses held through the reset were taken once, and the fetch is a head whose lookup was skipped
+    read_counters(values);
+    if (values[CNT_FETCH] != 1 || values[CNT_HEAD] != 1 || values[CNT_LOOKUP_SKIP] != 1 || values[CNT_MISS] != 1 ||
+        values[CNT_FILL] != 1) begin
+      fail($sformatf("after the reset: FETCH %0d HEAD %0d LOOKUP_SKIP %0d MISS %0d FILL %0d, 1 of each expected",
+                     values[CNT_FETCH], values[CNT_HEAD], values[CNT_LOOKUP_SKIP], values[CNT_MISS], values[CNT_FILL]));
+    end
     fetch_block(s, 31, 20);
     fetch_block(other, 0, 20);
     fetch_block(d, 3, 20);
     fetch_block(s, 31, 20);
     learn_pair(d);
     fetch_block(other, 0, 20);
+
+    // the source hits and issues nothing until software sets pf_enable again
+    expect_hits(s, 31, 20);
+    if (!model.last_head_hit) begin
+      fail("s did not hit in the model after the reset");
+    end
+    settle();
+    issued = seen_pf;
+    set_control(1, 1);
+    fetch_block(other, 0, 20);
     fetch_block(s, 31, 20);
     settle();
+    if (seen_pf == issued) begin
+      fail("no prefetch from s after pf_enable was set again");
+    end
     check_counters("after reset");
 
     // a short core reset while a register request is open completes the request once
@@ -1865,7 +2205,7 @@
       fork
         begin
           reg_read(REG_ID, data);
-          if (data != ID_VALUE) begin
+          if (data != RELEASE_ID) begin
             fail($sformatf("ID read across a short core reset returned %h", data));
           end
         end
@@ -1975,7 +2315,18 @@
     line_t other;
     int n;
     longint rises;
-    restart();
+    restart(0);
+
+    // CONTROL keeps its reset value and a written one
+    reg_port_reset(5);
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h2) fail($sformatf("register-port reset changed CONTROL from its reset value to %h", data));
+    set_control(1, 0);
+    reg_port_reset(5);
+    reg_read(REG_CONTROL, data);
+    if (data != 32'h1) fail($sformatf("register-port reset changed CONTROL from 1 to %h", data));
+    set_control(1, 1);
+
     mark_counters();
     s = region_line(7, 1, 8'h10);
     d = region_line(7, 2, 8'h21);
@@ -2020,7 +2371,7 @@
         @(negedge reg_clk);
         n++;
       end while (!reg_ack && n < 400);
-      if (!reg_ack || reg_rdata != ID_VALUE || reg_err) begin
+      if (!reg_ack || reg_rdata != RELEASE_ID || reg_err) begin
         fail($sformatf("request after register-port reset (phase %0d): ack %b rdata %h err %b", k, reg_ack,
                        reg_rdata, reg_err));
       end
@@ -2044,6 +2395,10 @@
       if (data != 32'd9) begin
         fail($sformatf("register-port reset changed PF_LATENCY to %h", data));
       end
+      reg_read(REG_CONTROL, data);
+      if (data != 32'h3) begin
+        fail($sformatf("register-port reset changed CONTROL to %h", data));
+      end
 
       // the core runs on
       fetch_block(s, 10, 20);
@@ -2200,6 +2555,7 @@
     fill(region_line(9, 1, 8'h10) + 1);
     fill(region_line(9, 3, 8'h12));
     step(20);
+    set_control(1, 1);
     fetch_block(region_line(9, 1, 8'h10), 2, 20);
     fetch_block(region_line(9, 2, 8'h11), 1, 20);
     settle();
@@ -2568,6 +2924,7 @@
     exact = 0;
     model_on = 0;
     check_ready = 0;
+    pf_disabled = 0;
     reset_from = 0;
     reset_to = 64'h7fff_ffff_ffff;
     previous_reset_from = -1;
@@ -2621,7 +2978,13 @@
       "random": run_random();
       "queue": run_queue();
       "coherence": run_coherence();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_boot();
+        run_hit_before_boot();
+        run_boot_in_initialization();
+        run_reset_across_boot_write();
+        run_core_reset();
+      end
       "reg_reset": run_reg_reset();
       "regs": run_regs();
       "bist": run_bist();
