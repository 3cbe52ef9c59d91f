--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -15,7 +15,8 @@
   output [87:0] settings,
   input         count_event,
   input         count_drop,
-  input         count_broken
+  input         count_broken,
+  output reg    jet_enable
 );
 
   localparam [7:0] ADDRESS_ID = 8'h00;
@@ -25,7 +26,7 @@
   localparam [7:0] ADDRESS_EVENT_COUNT = 8'h04;
   localparam [7:0] ADDRESS_DROP_COUNT = 8'h05;
   localparam [7:0] ADDRESS_BROKEN_COUNT = 8'h06;
-  localparam [31:0] DESIGN_ID = 32'h474A4601;
+  localparam [31:0] DESIGN_ID = 32'h474A4602;
 
   // Synchronize the bridge request
   wire request;
@@ -51,6 +52,7 @@
     if (!rst_n) begin
       flow_enable <= 1'b1;
       mask_enable <= 1'b1;
+      jet_enable <= 1'b1;
       mask_threshold <= 10'd20;
       jet_threshold <= 10'd20;
     end else if (write_access) begin
@@ -58,6 +60,7 @@
         ADDRESS_CONTROL: begin
           flow_enable <= bridge_wdata[0];
           mask_enable <= bridge_wdata[1];
+          jet_enable <= bridge_wdata[2];
         end
         ADDRESS_MASK_THRESHOLD:
           mask_threshold <= bridge_wdata[9:0];
@@ -92,7 +95,7 @@
   always @(*)
     case (bridge_addr)
       ADDRESS_ID: read_value = DESIGN_ID;
-      ADDRESS_CONTROL: read_value = {30'd0, mask_enable, flow_enable};
+      ADDRESS_CONTROL: read_value = {29'd0, jet_enable, mask_enable, flow_enable};
       ADDRESS_MASK_THRESHOLD: read_value = {22'd0, mask_threshold};
       ADDRESS_JET_THRESHOLD: read_value = {22'd0, jet_threshold};
       ADDRESS_EVENT_COUNT: read_value = event_count;
--- a/rtl/gambrel_jf.v
+++ b/rtl/gambrel_jf.v
@@ -88,6 +88,7 @@
   wire        start_dropped;
   wire        event_broken;
   wire [1:0]  newest_slot;
+  wire        jet_enable;
 
   cfg_bridge u_cfg_bridge (
     .clk          (cfg_clk),
@@ -121,7 +122,8 @@
     .settings      (settings),
     .count_event   (event_accepted),
     .count_drop    (start_dropped),
-    .count_broken  (event_broken)
+    .count_broken  (event_broken),
+    .jet_enable    (jet_enable)
   );
 
   // Rows in
@@ -215,6 +217,7 @@
     .sort_finish        (sort_finish),
     .sort_finish_ahead  (sort_finish_ahead),
     .sort_done          (sort_done),
+    .jet_enable         (jet_enable),
     .send               (send)
   );
 
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -48,6 +48,7 @@
   output reg        sort_finish,
   output            sort_finish_ahead,
   input             sort_done,
+  input             jet_enable,
   output            send
 );
 
@@ -333,7 +334,7 @@
       sort_clear <= |sort_clear_hit;
       sort_finish <= |sort_finish_hit;
       if (|sort_finish_hit)
-        send_allowed <= ~context_broken[finish_hit_slot];
+        send_allowed <= ~context_broken[finish_hit_slot] & jet_enable;
     end
 
   assign sort_finish_ahead = |sort_finish_hit;
@@ -349,7 +350,7 @@
         if (!rst_n)
           send_due <= 1'b0;
         else
-          send_due <= |(retire_hit & ~context_broken);
+          send_due <= |(retire_hit & ~context_broken) & jet_enable;
 
       assign send = send_due;
     end
--- a/tb/gambrel_jf_tb.sv
+++ b/tb/gambrel_jf_tb.sv
@@ -14,6 +14,10 @@
   localparam int LATENCY = (LANES == 36) ? 390 : 685;
   localparam int LATENCY_LIMIT = (LANES == 36) ? 420 : 720;
 
+  // Rising edge after the start row's that samples jet_enable for the event. A CONTROL write that
+  // lands on an earlier edge applies to the event, one that lands on this edge or later does not.
+  localparam int SAMPLE_CYCLE = (LANES == 36) ? 375 : 682;
+
   // With 18 lanes the passes run on every other clock edge, so one gap of the spacing run is
   // made odd to start events on both edges
   localparam int PHASE_STEP = (LANES == 36) ? 0 : 1;
@@ -31,7 +35,7 @@
   localparam logic [7:0] ADDR_EVENT_COUNT = 8'h04;
   localparam logic [7:0] ADDR_DROP_COUNT = 8'h05;
   localparam logic [7:0] ADDR_BROKEN_COUNT = 8'h06;
-  localparam logic [31:0] ID_VALUE = 32'h474A4601;
+  localparam logic [31:0] ID_VALUE = 32'h474A4602;
   localparam logic [21:0] DEFAULT_SETTINGS = {10'd20, 10'd20, 2'b11};
 
   // Clocks and resets
@@ -244,6 +248,15 @@
   logic [21:0] shadow_pending = DEFAULT_SETTINGS;
   bit write_in_flight = 1'b0;
 
+  // Jet enable as the core holds it, the value of a CONTROL write in flight, and the edge that the
+  // write lands on where the run has placed it
+  bit jet_enable = 1'b1;
+  bit jet_enable_before = 1'b1;
+  bit jet_enable_pending = 1'b1;
+  bit jet_enable_in_flight = 1'b0;
+  int jet_enable_landing = -1;
+  int jet_enable_landing_next = -1;
+
   // Interface rules applied to the driven rows
   bit core_in_reset = 1'b1;
   int settle_until = 0;
@@ -272,6 +285,9 @@
   logic [623:0] expect_words [$];
   string expect_label [$];
 
+  // Whether each event sends: -1 until its sample edge, then 0 never, 1 always, 2 either
+  int expect_send [$];
+
   // Pending settings of the next accepted start
   int candidate_count;
   logic [21:0] candidates [2];
@@ -322,6 +338,7 @@
     expect_options.push_back(options);
     expect_words.push_back(words);
     expect_label.push_back(label);
+    expect_send.push_back(-1);
   endtask
 
   // Apply the row rules to the row sampled at cycle at
@@ -441,6 +458,9 @@
   int jet_start_count = 0;
   int events_compared = 0;
   int events_alternative = 0;
+  int events_withheld = 0;
+  int events_sent_low = 0;
+  int events_either = 0;
   int jet_words_compared = 0;
 
   task automatic judge_event(input int at);
@@ -517,6 +537,19 @@
           current_options = expect_options.pop_front();
           current_words = expect_words.pop_front();
           current_label = expect_label.pop_front();
+          case (expect_send.pop_front())
+            0: begin
+              fail($sformatf("event %s #%0d started at cycle %0d sent jets although it sampled jet_enable low",
+                             case_name, current_event, current_start));
+              events_sent_low++;
+              current_options = 0;
+            end
+            -1: begin
+              fail($sformatf("event %s #%0d sent jets before its jet_enable sample edge", case_name, current_event));
+              current_options = 0;
+            end
+            default: ;
+          endcase
         end
         seen_words[0] = jet_data;
         word_index = 1;
@@ -531,6 +564,18 @@
           word_index = 0;
         end
       end
+      if (expect_event.size() > 0 && word_index == 0 && (expect_send[0] == 0 || expect_send[0] == 2)
+          && at > expect_start[0] + LATENCY) begin
+        note($sformatf("event %s #%0d started at cycle %0d sent no jet word%s", case_name, expect_event[0],
+                       expect_start[0], choose(expect_send[0] == 0, ", as it sampled jet_enable low", "")));
+        events_withheld++;
+        void'(expect_event.pop_front());
+        void'(expect_start.pop_front());
+        void'(expect_options.pop_front());
+        void'(expect_words.pop_front());
+        void'(expect_label.pop_front());
+        void'(expect_send.pop_front());
+      end
       if (expect_event.size() > 0 && at > expect_start[0] + LATENCY_LIMIT) begin
         fail($sformatf("event %s #%0d started at cycle %0d sent no jets within %0d cycles",
                        case_name, expect_event[0], expect_start[0], LATENCY_LIMIT));
@@ -539,6 +584,31 @@
         void'(expect_options.pop_front());
         void'(expect_words.pop_front());
         void'(expect_label.pop_front());
+        void'(expect_send.pop_front());
+      end
+    end
+  end
+
+  // Decide at each event's sample edge whether it sends. A write placed by the run applies when it
+  // lands before that edge. Otherwise the shadow holds once the acknowledge is seen, which is
+  // tens of cycles after the write landed, and a write still in flight allows either outcome.
+  always @(negedge core_clk) begin
+    for (int i = 0; i < expect_send.size(); i++) begin
+      int sample;
+      sample = expect_start[i] + SAMPLE_CYCLE;
+      if (expect_send[i] < 0 && cycle >= sample) begin
+        if (jet_enable_landing >= 0)
+          expect_send[i] = jet_enable_landing < sample ? jet_enable_pending : jet_enable_before;
+        else if (jet_enable_in_flight && jet_enable_pending != jet_enable)
+          expect_send[i] = 2;
+        else
+          expect_send[i] = jet_enable;
+        if (expect_send[i] == 2)
+          events_either++;
+        if (expect_send[i] != 1)
+          note($sformatf("event %s #%0d: jet_enable sampled at cycle %0d %s", case_name, expect_event[i], sample,
+                         choose(expect_send[i] == 0, "low, no jet word expected",
+                                "during a write, three words or none expected")));
       end
     end
   end
@@ -639,6 +709,13 @@
       shadow_pending = apply_write(shadow, addr, wdata);
       write_in_flight = 1'b1;
     end
+    if (write && addr == ADDR_CONTROL) begin
+      jet_enable_before = jet_enable;
+      jet_enable_pending = wdata[2];
+      jet_enable_in_flight = 1'b1;
+      jet_enable_landing = jet_enable_landing_next;
+      jet_enable_landing_next = -1;
+    end
     cfg_result_low[id] = counter_value(which);
     cfg_addr = addr;
     cfg_write = write;
@@ -661,6 +738,10 @@
         shadow = shadow_pending;
         write_in_flight = 1'b0;
       end
+      if (write && addr == ADDR_CONTROL) begin
+        jet_enable = jet_enable_pending;
+        jet_enable_in_flight = 1'b0;
+      end
       if (write && rdata !== '0)
         fail($sformatf("write of address %02h returned %h instead of zero", addr, rdata));
       for (int h = 0; h < hold && !cfg_abandon; h++)
@@ -747,7 +828,7 @@
   endtask
 
   task automatic check_settings_registers(input string what);
-    cfg_expect(ADDR_CONTROL, {30'd0, shadow[1:0]}, what);
+    cfg_expect(ADDR_CONTROL, {29'd0, jet_enable, shadow[1:0]}, what);
     cfg_expect(ADDR_MASK_THRESHOLD, {22'd0, shadow[11:2]}, what);
     cfg_expect(ADDR_JET_THRESHOLD, {22'd0, shadow[21:12]}, what);
   endtask
@@ -755,7 +836,7 @@
   // Write the registers that differ from the settings wanted
   task automatic write_settings(input logic [21:0] wanted);
     if (wanted[1:0] != shadow[1:0])
-      cfg_write_register(ADDR_CONTROL, {30'd0, wanted[1:0]});
+      cfg_write_register(ADDR_CONTROL, {29'd0, jet_enable, wanted[1:0]});
     if (wanted[11:2] != shadow[11:2])
       cfg_write_register(ADDR_MASK_THRESHOLD, {22'd0, wanted[11:2]});
     if (wanted[21:12] != shadow[21:12])
@@ -781,10 +862,15 @@
     expect_options.delete();
     expect_words.delete();
     expect_label.delete();
+    expect_send.delete();
     if (write_in_flight)
       fail("bench error: core reset during a settings write");
     shadow = DEFAULT_SETTINGS;
     shadow_pending = DEFAULT_SETTINGS;
+    jet_enable = 1'b1;
+    jet_enable_before = 1'b1;
+    jet_enable_pending = 1'b1;
+    jet_enable_landing = -1;
     repeat (4) @(negedge core_clk);
     core_reset_hold = 1'b1;
   endtask
@@ -983,7 +1069,7 @@
       if (old_settings[1:0] != new_settings[1:0]) begin
         differing++;
         addr = ADDR_CONTROL;
-        data = {30'd0, new_settings[1:0]};
+        data = {29'd0, jet_enable, new_settings[1:0]};
       end
       if (old_settings[11:2] != new_settings[11:2]) begin
         differing++;
@@ -1138,7 +1224,7 @@
     note("core reset released, register read and event start follow at once");
     planned_last = -1;
     fork
-      cfg_expect(ADDR_CONTROL, 32'h3, "first read after the core reset");
+      cfg_expect(ADDR_CONTROL, 32'h7, "first read after the core reset");
     join_none
     send_event(first_event, PERIOD);
     drain();
@@ -1262,8 +1348,8 @@
     repeat (2) @(negedge cfg_clk);
     cfg_reset_pulse(2);
     cfg_access(1'b0, ADDR_CONTROL, '0, value);
-    if (value !== {30'd0, shadow[1:0]})
-      fail($sformatf("first read after a cut read returned %h, expected %h", value, shadow[1:0]));
+    if (value !== {29'd0, jet_enable, shadow[1:0]})
+      fail($sformatf("first read after a cut read returned %h, expected %h", value, {jet_enable, shadow[1:0]}));
 
     // Configuration resets of three cycles swept across a read, each followed at once by another access
     note("configuration resets swept across a read");
@@ -1302,7 +1388,7 @@
   task automatic test_registers();
     logic [7:0] unmapped [12] = '{8'h07, 8'h08, 8'h0F, 8'h10, 8'h20, 8'h40, 8'h41, 8'h81, 8'h82, 8'h83, 8'hC4, 8'hFF};
     logic [7:0] rw [3] = '{ADDR_CONTROL, ADDR_MASK_THRESHOLD, ADDR_JET_THRESHOLD};
-    logic [31:0] widths [3] = '{32'h3, 32'h3FF, 32'h3FF};
+    logic [31:0] widths [3] = '{32'h7, 32'h3FF, 32'h3FF};
     load_case("workload");
     idle_noise = 1'b1;
     reset_all();
@@ -1310,7 +1396,7 @@
     // Reset values
     note("reset values");
     cfg_expect(ADDR_ID, ID_VALUE, "ID");
-    cfg_expect(ADDR_CONTROL, 32'h3, "CONTROL reset value");
+    cfg_expect(ADDR_CONTROL, 32'h7, "CONTROL reset value");
     cfg_expect(ADDR_MASK_THRESHOLD, 32'h14, "MASK_THRESHOLD reset value");
     cfg_expect(ADDR_JET_THRESHOLD, 32'h14, "JET_THRESHOLD reset value");
     cfg_expect(ADDR_EVENT_COUNT, 32'h0, "EVENT_COUNT reset value");
@@ -1330,7 +1416,7 @@
         cfg_expect(rw[r], (32'h1 << b) & widths[r], "walking bit");
       end
     end
-    cfg_write_register(ADDR_CONTROL, 32'h2);
+    cfg_write_register(ADDR_CONTROL, 32'h6);
     cfg_write_register(ADDR_MASK_THRESHOLD, 32'h155);
     cfg_write_register(ADDR_JET_THRESHOLD, 32'h2AA);
 
@@ -1375,6 +1461,229 @@
                      sb_broken_count));
   endtask
 
+  // Jet enable cleared and set between events, in back-to-back traffic and across each reset
+  task automatic test_jet_enable();
+    int withheld;
+    int compared;
+    int first_event;
+    int first_start;
+    bit early_ack;
+    logic [31:0] value;
+    load_case("workload");
+    idle_noise = 1'b1;
+    reset_all();
+    cfg_expect(ADDR_CONTROL, 32'h7, "CONTROL reset value");
+    cfg_expect(ADDR_ID, ID_VALUE, "ID");
+
+    // Clear and set again between events
+    note("events with jet_enable high, then low, then high again");
+    send_event(0, PERIOD);
+    send_event(1, PERIOD);
+    drain();
+    cfg_write_register(ADDR_CONTROL, {29'd0, 1'b0, shadow[1:0]});
+    check_settings_registers("jet_enable cleared");
+    withheld = events_withheld;
+    compared = events_compared;
+    send_event(2, PERIOD);
+    send_event(3, PERIOD);
+    send_dropped(9, scaled(200));
+    send_event(4, 2 * PERIOD);
+    send_event(5, PERIOD, 1'b0, 20, 1);
+    send_event(6, PERIOD);
+    drain();
+    if (events_withheld - withheld != 4 || events_compared != compared)
+      fail($sformatf("with jet_enable low %0d events sent no words and %0d were compared, expected 4 and 0",
+                     events_withheld - withheld, events_compared - compared));
+    check_counters("after events with jet_enable low");
+    cfg_write_register(ADDR_CONTROL, {29'd0, 1'b1, shadow[1:0]});
+    check_settings_registers("jet_enable set again");
+    compared = events_compared;
+    send_event(7, PERIOD);
+    send_event(8, PERIOD);
+    drain();
+    if (events_compared - compared != 2)
+      fail($sformatf("after jet_enable was set again %0d of 2 events were compared", events_compared - compared));
+
+    // Clear and set in back-to-back traffic, each write between two sample edges
+    note("jet_enable cleared and set between the sample edges of back-to-back events");
+    withheld = events_withheld;
+    compared = events_compared;
+    send_event(10, PERIOD);
+    first_start = planned_last;
+    fork
+      begin
+        for (int i = 11; i < 14; i++)
+          send_event(i, PERIOD);
+      end
+      begin
+        wait_cycle(first_start + SAMPLE_CYCLE + 1);
+        cfg_write_register(ADDR_CONTROL, {29'd0, 1'b0, shadow[1:0]});
+        wait_cycle(first_start + 2 * PERIOD + SAMPLE_CYCLE + 1);
+        cfg_write_register(ADDR_CONTROL, {29'd0, 1'b1, shadow[1:0]});
+      end
+    join
+    drain();
+    if (events_withheld - withheld != 2 || events_compared - compared != 2)
+      fail($sformatf("back to back, %0d events sent no words and %0d were compared, expected 2 and 2",
+                     events_withheld - withheld, events_compared - compared));
+    check_counters("after back-to-back events");
+
+    // Core reset alone sets jet_enable, and a read waiting through it is taken in its first cycle
+    note("core reset with jet_enable low, a read of CONTROL waiting through it");
+    cfg_write_register(ADDR_CONTROL, {29'd0, 1'b0, shadow[1:0]});
+    check_settings_registers("jet_enable cleared before a core reset");
+    core_reset_begin();
+    fork
+      cfg_access(1'b0, ADDR_CONTROL, '0, value);
+    join_none
+    early_ack = 1'b0;
+    repeat (150) begin
+      @(negedge core_clk);
+      if (cfg_ack !== 1'b0)
+        early_ack = 1'b1;
+    end
+    if (early_ack)
+      fail("request acknowledged during a core reset");
+    core_reset_end();
+    cfg_idle();
+    if (value !== 32'h7)
+      fail($sformatf("read of CONTROL waiting through a core reset returned %h, expected 7", value));
+    planned_last = -1;
+    first_event = default_event();
+    if (first_event < 0)
+      fail("bench error: workload has no event with the reset settings");
+    compared = events_compared;
+    send_event(first_event < 0 ? 0 : first_event, PERIOD);
+    drain();
+    if (events_compared - compared != 1)
+      fail("the event after a core reset sent no jets");
+
+    // A write of CONTROL waiting through a core reset lands in its first cycle and holds
+    note("write of CONTROL waiting through a core reset");
+    core_reset_begin();
+    fork
+      cfg_write_register(ADDR_CONTROL, 32'h3);
+    join_none
+    repeat (150) @(negedge core_clk);
+    core_reset_end();
+    cfg_idle();
+    check_settings_registers("write waiting through a core reset");
+    planned_last = -1;
+    withheld = events_withheld;
+    send_event(first_event < 0 ? 0 : first_event, PERIOD);
+    drain();
+    if (events_withheld - withheld != 1)
+      fail("the event after a write of jet_enable low sent jets");
+
+    // Configuration reset alone keeps jet_enable low, and a read waiting through it is taken
+    // in the bridge's first cycle
+    note("configuration reset with jet_enable low, a read of CONTROL waiting through it");
+    @(negedge cfg_clk);
+    #1.3;
+    cfg_rst_n = 1'b0;
+    cfg_in_reset = 1'b1;
+    repeat (3) @(negedge cfg_clk);
+    fork
+      cfg_access(1'b0, ADDR_CONTROL, '0, value);
+    join_none
+    repeat (3) @(negedge cfg_clk);
+    if (cfg_ack !== 1'b0)
+      fail("cfg_ack high during a configuration reset");
+    cfg_rst_n = 1'b1;
+    cfg_in_reset = 1'b0;
+    cfg_idle();
+    if (value !== 32'h3)
+      fail($sformatf("read of CONTROL waiting through a configuration reset returned %h, expected 3", value));
+    check_settings_registers("registers after a configuration reset");
+    withheld = events_withheld;
+    send_event(first_event < 0 ? 0 : first_event, 2 * PERIOD);
+    drain();
+    if (events_withheld - withheld != 1)
+      fail("the event after a configuration reset with jet_enable low sent jets");
+    cfg_write_register(ADDR_CONTROL, 32'h7);
+    compared = events_compared;
+    send_event(14, 2 * PERIOD);
+    drain();
+    if (events_compared - compared != 1)
+      fail("the event after jet_enable was set again sent no jets");
+    check_counters("after the resets");
+    if (events_either != 0)
+      fail($sformatf("bench error: %0d events sampled jet_enable while a write was in flight", events_either));
+    note($sformatf("%0d events sent no jet word", events_withheld));
+  endtask
+
+  // Time of rising edge n of core_clk, which is the edge that makes cycle equal to n
+  function automatic real core_edge_time(input int n);
+    return (2.0 * n - 1.0) * core_period_ns / 2.0;
+  endfunction
+
+  // Start an event so that a write of jet_enable lands offset cycles after its sample edge. The
+  // bridge launches a request on the cfg_clk rising edge after cfg_req rises, and the core takes
+  // it in the second cycle after the next core_clk rising edge, so the landing edge follows from
+  // the clock times. Launch edges within 0.2 ns of a core_clk edge are skipped.
+  task automatic write_at_sample_edge(input int event_index, input bit value, input int offset);
+    int ahead;
+    real launch;
+    int first_edge;
+    int landing;
+    int start;
+    write_settings(case_settings[event_index]);
+    cfg_idle();
+    @(negedge cfg_clk);
+    ahead = 0;
+    forever begin
+      ahead++;
+      launch = $realtime + 10.0 * ahead + 5.0;
+      first_edge = int'($floor(launch / core_period_ns + 0.5)) + 1;
+      landing = first_edge + 2;
+      start = landing - offset - SAMPLE_CYCLE;
+      if (core_edge_time(first_edge) - launch < 0.2 || launch - core_edge_time(first_edge - 1) < 0.2)
+        continue;
+      if (start >= cycle + 4 && (planned_last < 0 || start - planned_last >= 2 * PERIOD))
+        break;
+    end
+    schedule_rows(event_index, start, 0, ROWS);
+    planned_last = start;
+    note($sformatf("event %s #%0d starts at cycle %0d, jet_enable write of %0d lands on edge %0d, %0d after its sample edge %0d",
+                   case_name, event_index, start, value, landing, offset, start + SAMPLE_CYCLE));
+    repeat (ahead - 1) @(negedge cfg_clk);
+    jet_enable_landing_next = landing;
+    fork
+      cfg_write_register(ADDR_CONTROL, {29'd0, value, shadow[1:0]});
+    join_none
+    cfg_idle();
+  endtask
+
+  // Writes of jet_enable that land one edge before the sample edge, on it, and one edge after
+  task automatic test_sample_edge();
+    int offsets [6] = '{-1, -1, 0, 0, 1, 1};
+    int withheld;
+    int sent_words;
+    load_case("workload");
+    reset_all();
+    for (int i = 0; i < 6; i++) begin
+      bit value;
+      bit sent;
+      value = i % 2;
+      withheld = events_withheld;
+      sent_words = events_compared + events_sent_low;
+      write_at_sample_edge(i, value, offsets[i]);
+      drain();
+      sent = events_compared + events_sent_low - sent_words == 1;
+      if (sent == (events_withheld - withheld == 1))
+        fail($sformatf("event #%0d neither sent three words nor none", i));
+      note($sformatf("write of jet_enable %0d landing %0d edge%s after the sample edge: the event %s",
+                     value, offsets[i], choose(offsets[i] == 1 || offsets[i] == -1, "", "s"),
+                     choose(sent, "sent three words", "sent no word")));
+      if (sent != (offsets[i] < 0 ? value : !value))
+        fail($sformatf("the event %s, but the write landing %0d edges after the sample edge must %s",
+                       choose(sent, "sent", "did not send"), offsets[i],
+                       choose(offsets[i] < 0, "apply to it", "leave it as before")));
+    end
+    check_counters("after the writes at the sample edge");
+    check_settings_registers("after the writes at the sample edge");
+  endtask
+
   // Run control
 
   task automatic finish_run();
@@ -1420,6 +1729,8 @@
       "core_reset": test_core_reset();
       "cfg_reset": test_cfg_reset();
       "registers": test_registers();
+      "jet_enable": test_jet_enable();
+      "sample_edge": test_sample_edge();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
