diff --git a/tb/amv_agents_pkg.sv b/tb/amv_agents_pkg.sv
index b6d1357..21592c7 100644
--- a/tb/amv_agents_pkg.sv
+++ b/tb/amv_agents_pkg.sv
@@ -209,13 +209,15 @@ package amv_agents_pkg;
     endfunction
   endclass
 
-  // field output back-pressure: 0 held high, 1 random phases with stalls, 2 held low
+  // field output back-pressure: 0 held high, 1 random phases with stalls, 2 held low, 3 low only at the
+  // core edges in low_edges
   class amv_field_agent;
     amv_random random;
     int ready_mode;
     int phase_left;
     int phase_kind;
     int phase_percent;
+    bit low_edges [longint];
 
     function new(int unsigned seed);
       random = new(seed);
@@ -225,6 +227,13 @@ package amv_agents_pkg;
       phase_percent = 50;
     endfunction
 
+    // fo_ready as core edge number clock_edge samples it
+    function logic ready_for(longint clock_edge);
+      if (ready_mode == 3)
+        return !low_edges.exists(clock_edge);
+      return next_ready();
+    endfunction
+
     function logic next_ready();
       if (ready_mode == 0)
         return 1'b1;
@@ -255,6 +264,67 @@ package amv_agents_pkg;
     endfunction
   endclass
 
+  // STATUS bits 1 and 3 from the ports alone. The core domain is in reset before an edge when the second
+  // synchronizer stage holds core_rst_n low, and output_wait loads at each edge what that edge saw. A read
+  // made at the cfg edge that is core edge M returns core_reset as it stood before M and output_wait as
+  // edge M - 1 loaded it.
+  class amv_status_watch;
+    bit [1:0] synchronizer;
+    bit valid_at [longint];
+    bit ready_at [longint];
+    bit reset_before [longint];
+    bit wait_after [longint];
+    longint cfg_parity;
+    logic [31:0] read_at [longint];
+    int reads;
+    int reads_high;
+
+    function new();
+      synchronizer = 2'b00;
+      cfg_parity = 0;
+      reads = 0;
+      reads_high = 0;
+    endfunction
+
+    function void record(longint clock_edge, logic reset_n, logic valid, logic ready);
+      valid_at[clock_edge] = valid === 1'b1;
+      ready_at[clock_edge] = ready === 1'b1;
+      reset_before[clock_edge] = !synchronizer[1];
+      wait_after[clock_edge] = !reset_before[clock_edge] && valid === 1'b1 && ready === 1'b0;
+      synchronizer = {synchronizer[0], reset_n === 1'b1};
+    endfunction
+
+    function bit aligned(longint clock_edge);
+      return clock_edge % 2 == cfg_parity;
+    endfunction
+
+    function bit refused(longint clock_edge);
+      return valid_at.exists(clock_edge) && valid_at[clock_edge] && !ready_at[clock_edge];
+    endfunction
+
+    function void check(logic [31:0] data, longint made);
+      bit expected_wait;
+      bit expected_reset;
+
+      if (made < 1 || !wait_after.exists(made - 1) || !reset_before.exists(made)) begin
+        fail($sformatf("STATUS read made at core edge %0d: no port record of that edge", made));
+        return;
+      end
+      expected_wait = wait_after[made - 1];
+      expected_reset = reset_before[made];
+      reads++;
+      reads_high += expected_wait;
+      read_at[made] = data;
+      if (data[31:4] !== 0 || data[3] !== expected_wait || data[1] !== expected_reset) begin
+        string seen;
+        seen = $sformatf("fo_valid %0b fo_ready %0b core in reset %0b at edge %0d", valid_at[made - 1], ready_at[made - 1],
+                         reset_before[made - 1], made - 1);
+        fail($sformatf("STATUS read made at core edge %0d reads 0x%08h, expected output_wait %0b (%s) and core_reset %0b",
+                       made, data, expected_wait, seen, expected_reset));
+      end
+    endfunction
+  endclass
+
   class amv_bypass_agent;
     amv_random random;
     int valid_percent;
@@ -275,5 +345,6 @@ package amv_agents_pkg;
   amv_intake_agent intake;
   amv_field_agent field;
   amv_bypass_agent bypass;
+  amv_status_watch status_watch;
 
 endpackage
diff --git a/tb/amv_axi_master.sv b/tb/amv_axi_master.sv
index c9e5274..bb99839 100644
--- a/tb/amv_axi_master.sv
+++ b/tb/amv_axi_master.sv
@@ -34,6 +34,11 @@ module amv_axi_master (
   logic [1:0]  r_held = '0;
   logic [31:0] r_data_held = '0;
 
+  // core edge of the cfg edge before this one, and of the edge that made the read now answered
+  longint edge_before = -1;
+  longint read_made = -1;
+  bit rvalid_before = 0;
+
   logic quiet;
   logic settled;
   logic disturbed;
@@ -62,6 +67,9 @@ module amv_axi_master (
     longint edge_count;
     edge_count = axi.edge_count;
     axi.edge_count++;
+    status_watch.cfg_parity = axi.vif.core_cycle % 2;
+    if (rvalid === 1'b1 && !rvalid_before)
+      read_made = edge_before;
 
     // port checks
     if (settled && $isunknown({awready, wready, bvalid, arready, rvalid}))
@@ -120,6 +128,8 @@ module amv_axi_master (
         arvalid <= 1'b0;
       end
       if (rvalid === 1'b1 && rready) begin
+        if (axi.read_address.size() > axi.r_count && axi.read_address[axi.r_count] == ADDR_STATUS)
+          status_watch.check(rdata, read_made);
         axi.r_count++;
         axi.r_edge.push_back(edge_count);
         axi.r_resp.push_back(rresp);
@@ -181,6 +191,8 @@ module amv_axi_master (
 
     bready <= axi.ready_value(axi.bready_mode);
     rready <= axi.ready_value(axi.rready_mode);
+    rvalid_before = rvalid === 1'b1;
+    edge_before = axi.vif.core_cycle;
   end
 
 endmodule
diff --git a/tb/amv_field_monitor.sv b/tb/amv_field_monitor.sv
index 84cfc70..3881359 100644
--- a/tb/amv_field_monitor.sv
+++ b/tb/amv_field_monitor.sv
@@ -30,6 +30,8 @@ module amv_field_monitor (
     fo_ready = 1'b1;
 
   always @(posedge clk) begin
+    status_watch.record(cycle, rst_n, fo_valid, fo_ready);
+
     if (settled && $isunknown(fo_valid))
       fail($sformatf("cycle %0d: fo_valid unknown", cycle));
     if (quiet && fo_valid === 1'b1)
@@ -44,7 +46,7 @@ module amv_field_monitor (
     waiting <= settled && !quiet && fo_valid === 1'b1 && !fo_ready;
     waiting_data <= fo_data;
 
-    fo_ready <= field.next_ready();
+    fo_ready <= field.ready_for(cycle + 1);
   end
 
 endmodule
diff --git a/tb/amv_tb.sv b/tb/amv_tb.sv
index 7dbf47c..ea9911b 100644
--- a/tb/amv_tb.sv
+++ b/tb/amv_tb.sv
@@ -248,6 +248,7 @@ module amv_tb;
   task automatic finish_run();
     $display("cycles %0d, cus taken %0d (discarded %0d), beats %0d, bypass words %0d in %0d out", core_cycle,
              board.taken, board.discarded, board.total_beats, bypass.words_in, bypass.words_out);
+    $display("STATUS reads checked %0d, output_wait 1 in %0d", status_watch.reads, status_watch.reads_high);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -259,6 +260,7 @@ module amv_tb;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("failure_limit=%d", failure_limit));
+    status_watch = new();
     board = new();
     void'($value$plusargs("show_cu=%d", board.show_cu));
     axi = new(bus, seed + 300);
diff --git a/tb/amv_tb_pkg.sv b/tb/amv_tb_pkg.sv
index 63cc51b..9604da4 100644
--- a/tb/amv_tb_pkg.sv
+++ b/tb/amv_tb_pkg.sv
@@ -25,7 +25,7 @@ package amv_tb_pkg;
   localparam int ADDR_LIST_LATENCY = 'h014;
   localparam int ADDR_ID = 'h018;
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_5602;
+  localparam logic [31:0] ID_VALUE = 32'h414D_5603;
 
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
diff --git a/tb/amv_tests_pkg.sv b/tb/amv_tests_pkg.sv
index b57a634..4d091be 100644
--- a/tb/amv_tests_pkg.sv
+++ b/tb/amv_tests_pkg.sv
@@ -10,11 +10,17 @@ package amv_tests_pkg;
     amv_random random;
     amv_stimulus stimulus;
     bit watch_progress;
+    amv_random poll_random;
+    bit polling;
+    int pollers;
 
     function new(virtual amv_tb_if bus, int unsigned seed);
       vif = bus;
       random = new(seed);
+      poll_random = new(seed + 500);
       watch_progress = 1;
+      polling = 0;
+      pollers = 0;
     endfunction
 
     task automatic run(string test);
@@ -24,7 +30,11 @@ package amv_tests_pkg;
         "workload8": run_workload(1'b1);
         "random": run_random();
         "directed": run_directed();
-        "axi": run_axi();
+        "axi": begin
+          run_axi();
+          run_output_wait();
+        end
+        "output_wait": run_output_wait();
         "resets": run_resets();
         "bypass": run_bypass();
         "outside": run_outside();
@@ -151,6 +161,49 @@ package amv_tests_pkg;
         @(posedge vif.core_clk);
     endtask
 
+    // STATUS read while polling is set, each read after a gap of up to max_gap cfg cycles; the AXI4-Lite
+    // master checks every answer against the ports
+    task automatic poll_status(int max_gap);
+      int index;
+      logic [31:0] value;
+      logic [1:0] response;
+      bit done;
+
+      while (polling) begin
+        index = axi.post_read(ADDR_STATUS);
+        axi.wait_read(index, value, response, done);
+        if (done && response !== RESP_OKAY)
+          fail($sformatf("read of STATUS: response %0d", response));
+        if (max_gap > 0)
+          repeat (poll_random.range(0, max_gap)) @(posedge vif.cfg_clk);
+      end
+      pollers--;
+    endtask
+
+    task automatic start_polling(int count, int max_gap);
+      polling = 1;
+      repeat (count) begin
+        pollers++;
+        fork
+          poll_status(max_gap);
+        join_none
+      end
+    endtask
+
+    task automatic stop_polling();
+      polling = 0;
+      while (pollers > 0)
+        @(posedge vif.cfg_clk);
+    endtask
+
+    function automatic void require_output_wait(string where, int reads_before, int high_before);
+      int reads = status_watch.reads - reads_before;
+      int high = status_watch.reads_high - high_before;
+      $display("%s: %0d STATUS reads, output_wait 1 in %0d", where, reads, high);
+      if (high == 0 || high == reads)
+        fail($sformatf("%s: STATUS reads never saw output_wait at 1 and at 0", where));
+    endfunction
+
     // sustained stream for the throughput figures
 
     task automatic run_workload(bit sub8);
@@ -187,6 +240,8 @@ package amv_tests_pkg;
       amv_picture picture;
       int width [4];
       int height [4];
+      int reads_before;
+      int high_before;
 
       field.ready_mode = 1;
       intake.gap_percent = 30;
@@ -200,6 +255,9 @@ package amv_tests_pkg;
       height[2] = random.range(3, 24);
       width[3] = random.range(17, 48);
       height[3] = random.range(17, 33);
+      reads_before = status_watch.reads;
+      high_before = status_watch.reads_high;
+      start_polling(1, 40);
 
       for (int index = 0; index < 4; index++) begin
         stimulus.sub8_percent = (index == 3) ? 80 : 40;
@@ -216,6 +274,8 @@ package amv_tests_pkg;
       drain();
       check_core_registers("random pictures");
       check_latency("random pictures", 1'b0);
+      stop_polling();
+      require_output_wait("random pictures", reads_before, high_before);
     endtask
 
     // neighbours across CTU edges, list directions and clip limits
@@ -406,7 +466,7 @@ package amv_tests_pkg;
       field.ready_mode = 2;
       run_picture(picture);
       repeat (150) @(posedge vif.core_clk);
-      axi.expect_register(ADDR_STATUS, 32'h1, "a cu held by fo_ready");
+      axi.expect_register(ADDR_STATUS, 32'h9, "a cu held by fo_ready");
       field.ready_mode = 0;
       drain();
       axi.expect_register(ADDR_ERROR, 32'h2, "merge index above 4");
@@ -1301,11 +1361,14 @@ package amv_tests_pkg;
       int columns;
       int coded_width;
       int coded_height;
+      int reads_before = status_watch.reads;
+      int high_before = status_watch.reads_high;
 
       field.ready_mode = 1;
       intake.gap_percent = 30;
       bypass.valid_percent = 60;
       stimulus = new(random);
+      start_polling(1, 40);
       prime_stores(0);
 
       for (int index = 1; index <= 4; index++) begin
@@ -1336,11 +1399,212 @@ package amv_tests_pkg;
       drain();
       check_core_registers("random pictures with outside cus");
       check_latency("random pictures with outside cus", 1'b0);
+      stop_polling();
+      require_output_wait("random pictures with outside cus", reads_before, high_before);
       $display("outside cus: %0d of %0d taken", board.outside, board.taken);
       if (board.outside == 0)
         fail("random pictures with outside cus have none");
     endtask
 
+    // STATUS.output_wait
+
+    // a picture of 128x128 affine cus with 4x4 subblocks, 256 beats each, sent until its beats flow
+    task automatic stream_picture(int index, int width, int height);
+      amv_picture picture = stimulus.workload_picture(index, width, height, 1'b0, 1'b1);
+      int beats = board.total_beats;
+      run_picture(picture);
+      while (board.total_beats == beats)
+        @(posedge vif.core_clk);
+    endtask
+
+    task automatic stall(longint first, longint count);
+      for (longint clock_edge = first; clock_edge < first + count; clock_edge++)
+        field.low_edges[clock_edge] = 1'b1;
+    endtask
+
+    task automatic wait_edge(longint clock_edge);
+      while (vif.core_cycle < clock_edge)
+        @(posedge vif.core_clk);
+    endtask
+
+    // Single refused edges seven apart meet the cfg edges and the reads in every phase. One between cfg
+    // edges is seen by the read made at the next edge, and one at a cfg edge by no read.
+    task automatic single_stalls();
+      longint clock_edges [$];
+      int seen = 0;
+      int unseen = 0;
+
+      stream_picture(40, 48, 16);
+      for (int i = 0; i < 48; i++)
+        clock_edges.push_back(vif.core_cycle + 6 + 7 * i);
+      foreach (clock_edges[i])
+        stall(clock_edges[i], 1);
+      wait_edge(clock_edges[$] + 12);
+
+      foreach (clock_edges[i]) begin
+        longint clock_edge = clock_edges[i];
+        int reads = 0;
+        if (!status_watch.refused(clock_edge))
+          continue;
+        if (status_watch.aligned(clock_edge)) begin
+          for (longint made = clock_edge + 1; made <= clock_edge + 6; made++)
+            if (status_watch.read_at.exists(made)) begin
+              reads++;
+              if (status_watch.read_at[made][3] !== 1'b0)
+                fail($sformatf("beat refused at cfg-aligned edge %0d alone: read made at edge %0d reads 0x%08h", clock_edge,
+                               made, status_watch.read_at[made]));
+            end
+          unseen += reads > 0;
+        end
+        else if (status_watch.read_at.exists(clock_edge + 1)) begin
+          if (status_watch.read_at[clock_edge + 1][3] !== 1'b1)
+            fail($sformatf("beat refused at edge %0d alone: the read made at the next edge reads 0x%08h", clock_edge,
+                           status_watch.read_at[clock_edge + 1]));
+          else
+            seen++;
+        end
+      end
+      $display("single refused edges: %0d between cfg edges seen by the next read, %0d at cfg edges seen by none",
+               seen, unseen);
+      if (seen == 0 || unseen == 0)
+        fail("single refused edges miss a read that sees one, or one at a cfg edge");
+    endtask
+
+    // Stalls of 24 to 27 edges from four phases. A read made at the first refused edge S reads 0, one made
+    // at S + 1 reads 1, one made at the edge E that first samples fo_ready high again reads 1, and one made
+    // at E + 1 reads 0.
+    task automatic long_stalls();
+      int outcome [4] = '{0, 0, 0, 0};
+
+      stream_picture(41, 32, 16);
+      for (int phase = 0; phase < 4; phase++)
+        for (int length = 24; length < 28; length++) begin
+          longint first = vif.core_cycle + 6 + phase;
+          longint rise = first + length;
+          stall(first, length);
+          wait_edge(rise + 12);
+          if (!status_watch.refused(first))
+            continue;
+          for (longint made = first - 2; made <= rise + 5; made++)
+            if (status_watch.read_at.exists(made)) begin
+              bit stalled = made - 1 >= first && made - 1 < rise;
+              if (status_watch.read_at[made][3] !== stalled)
+                fail($sformatf("stall of edges %0d to %0d: read made at edge %0d reads 0x%08h", first, rise - 1, made,
+                               status_watch.read_at[made]));
+              else if (made == first || made == first + 1)
+                outcome[made - first]++;
+              else if (made == rise || made == rise + 1)
+                outcome[2 + made - rise]++;
+            end
+        end
+      $display("long stalls: reads made at the first refused edge %0d, one after it %0d, %s %0d, one after it %0d",
+               outcome[0], outcome[1], "at the edge where fo_ready is high again", outcome[2], outcome[3]);
+      if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0 || outcome[3] == 0)
+        fail("long stalls miss a read at one of their start and end edges");
+    endtask
+
+    // A core reset during a stall, moved over eight core cycles against the reads. The read made at the
+    // first edge in reset still reports the last handshake, later reads in reset and reads after it,
+    // with fo_ready still low, read 0.
+    task automatic core_reset_stalls();
+      int outcome [3] = '{0, 0, 0};
+
+      for (int offset = 0; offset < 8; offset++) begin
+        longint first;
+        longint first_in_reset = -1;
+
+        stream_picture(50 + offset, 16, 16);
+        first = vif.core_cycle + 4;
+        stall(first, 80);
+        repeat (12 + offset) @(posedge vif.core_clk);
+        core_reset_pulse(4);
+        wait_edge(first + 84);
+        drain();
+
+        for (longint clock_edge = first; clock_edge < first + 80 && first_in_reset < 0; clock_edge++)
+          if (status_watch.reset_before[clock_edge])
+            first_in_reset = clock_edge;
+        if (first_in_reset < 0 || !status_watch.refused(first_in_reset - 1)) begin
+          fail($sformatf("core reset %0d cycles into a stall: the reset did not meet a refused beat", offset));
+          continue;
+        end
+        for (longint made = first_in_reset; made < first + 80; made++)
+          if (status_watch.read_at.exists(made)) begin
+            logic [31:0] value = status_watch.read_at[made];
+            int kind = made == first_in_reset ? 0 : status_watch.reset_before[made] ? 1 : 2;
+            if (value[3] !== (kind == 0) || value[1] !== (kind != 2))
+              fail($sformatf("core reset from edge %0d in a stall: read made at edge %0d reads 0x%08h", first_in_reset,
+                             made, value));
+            else
+              outcome[kind]++;
+          end
+      end
+      $display("core resets in a stall: reads in the first cycle of the reset %0d, later in the reset %0d, after it %0d",
+               outcome[0], outcome[1], outcome[2]);
+      if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
+        fail("core resets in a stall miss a read in the first cycle of the reset, later in it or after it");
+    endtask
+
+    // a register reset during a stall leaves output_wait, and every read after it sees the stall
+    task automatic register_reset_stall();
+      longint first;
+      longint released;
+      logic [31:0] value;
+      logic [1:0] response;
+      bit done;
+      int index;
+      int after = 0;
+
+      stream_picture(60, 16, 16);
+      first = vif.core_cycle + 4;
+      stall(first, 100);
+      repeat (20) @(posedge vif.core_clk);
+      cfg_reset_pulse(4);
+      released = vif.core_cycle;
+      @(posedge vif.cfg_clk);
+      @(negedge vif.cfg_clk);
+      index = axi.post_read(ADDR_STATUS);
+      axi.wait_read(index, value, response, done);
+      if (!done || response !== RESP_OKAY || value[3] !== 1'b1)
+        fail($sformatf("read of STATUS after a register reset in a stall gives 0x%08h, response %0d", value, response));
+      wait_edge(first + 104);
+      if (!status_watch.refused(first))
+        fail("register reset in a stall: the stall met no beat");
+      for (longint made = released; made < first + 100; made++)
+        if (status_watch.read_at.exists(made)) begin
+          if (status_watch.read_at[made][3] !== 1'b1)
+            fail($sformatf("register reset in a stall: read made at edge %0d reads 0x%08h", made,
+                           status_watch.read_at[made]));
+          else
+            after++;
+        end
+      $display("register reset in a stall: %0d reads after it see output_wait", after);
+      if (after == 0)
+        fail("register reset in a stall: no read after it");
+      drain();
+    endtask
+
+    task automatic run_output_wait();
+      intake.gap_percent = 0;
+      bypass.valid_percent = 30;
+      stimulus = new(random);
+      field.ready_mode = 3;
+      field.low_edges.delete();
+
+      axi.expect_register(ADDR_ID, ID_VALUE, "ID before the output wait cases");
+      start_polling(2, 0);
+      single_stalls();
+      drain();
+      long_stalls();
+      drain();
+      core_reset_stalls();
+      register_reset_stall();
+      stop_polling();
+      field.ready_mode = 0;
+      check_core_registers("output wait");
+      axi.expect_register(ADDR_ID, ID_VALUE, "ID after the output wait cases");
+    endtask
+
     // the pass-through on its own clock while the core runs
 
     task automatic run_bypass();
