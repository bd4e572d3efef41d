--- a/tb/pri_tb_engine.sv
+++ b/tb/pri_tb_engine.sv
@@ -28,6 +28,7 @@
     realtime ended;
     bit swap_end;
     int number;
+    int unsigned integration;
   endclass
 
   // Engine state as the specification defines it
@@ -52,6 +53,7 @@
     int unsigned sat[LANES];
     int unsigned beats;
     int unsigned seq_errors;
+    int unsigned integrations;
     int frames_made;
 
     expected_write_t pending[2*LANES][$];
@@ -92,6 +94,7 @@
       twin.sat = sat;
       twin.beats = beats;
       twin.seq_errors = seq_errors;
+      twin.integrations = integrations;
       twin.frames_made = frames_made;
       for (int index = 0; index < 2 * LANES; index++) twin.pending[index] = pending[index];
       twin.frames = frames;
@@ -110,6 +113,7 @@
       if (prev_tag != other.prev_tag || sweeps != other.sweeps) return 0;
       if (phi != other.phi || delta != other.delta || phase != other.phase) return 0;
       if (beats != other.beats || seq_errors != other.seq_errors || sat != other.sat) return 0;
+      if (integrations != other.integrations) return 0;
       if (table_words != other.table_words || table_known != other.table_known) return 0;
       if (sum_i != other.sum_i || sum_q != other.sum_q) return 0;
       if (frames.size() != other.frames.size()) return 0;
@@ -135,6 +139,7 @@
       clear_sums();
       beats = 0;
       seq_errors = 0;
+      integrations = 0;
       for (int index = 0; index < 2 * LANES; index++) pending[index].delete();
       frames.delete();
       ended.delete();
@@ -223,6 +228,8 @@
       frame.swap_end = swap_end;
       frame.number = frames_made;
       frames_made++;
+      integrations++;
+      frame.integration = integrations;
       frames.push_back(frame);
       ended.push_back(frame);
       if (ended.size() > 8) void'(ended.pop_front());
--- a/tb/pri_tb_pkg.sv
+++ b/tb/pri_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam int BASELINES = 32;
   localparam int TABLE_WORDS = 2 * BASELINES;
   localparam int WRITE_LATENCY_LIMIT = 12;
+  localparam int SAT_LATCH_CYCLES = 9;
   localparam int STALL_FREE_BEATS = ENTRIES * LANES + 16;
 
   // Register map
@@ -17,6 +18,7 @@
   localparam bit [11:0] REG_INTEG_SWEEPS = 12'h00C;
   localparam bit [11:0] REG_BEATS = 12'h010;
   localparam bit [11:0] REG_SEQ_ERRORS = 12'h014;
+  localparam bit [11:0] REG_INTEG_COUNT = 12'h018;
   localparam bit [11:0] REG_SAT_COUNT = 12'h020;
   localparam bit [11:0] MODEL_WINDOW = 12'h800;
 
--- a/tb/pri_tb_regs.sv
+++ b/tb/pri_tb_regs.sv
@@ -97,16 +97,31 @@
     end
   endfunction
 
+  // Bound the saturation-count latch of an ended integration
+  // A swap fixes the latch edge, SAT_LATCH_CYCLES after the swap edge. A stop is known only to its CONTROL write,
+  // so its latch lies between that write and the frame's first dump word.
+  function automatic bit latched_by(Frame frame, realtime stamp);
+    if (frame.swap_end) return frame.ended + SAT_LATCH_CYCLES * clk_period <= stamp;
+    return first_word_time.exists(frame.number) && first_word_time[frame.number] <= stamp;
+  endfunction
+
+  function automatic bit may_latch_before(Frame frame, realtime stamp);
+    if (frame.swap_end) return frame.ended + SAT_LATCH_CYCLES * clk_period < stamp;
+    return frame.ended <= stamp;
+  endfunction
+
   // List the latched counts a read may see
   function automatic void count_values(bit [11:0] offset, realtime addressed, realtime done,
                                        ref bit [31:0] values[$]);
+    bit sat_word = (offset >= REG_SAT_COUNT);
     foreach (candidates[c]) begin
       int low = -1;
       int high = -1;
       foreach (candidates[c].ended[n]) begin
         Frame frame = candidates[c].ended[n];
-        if (first_word_time.exists(frame.number) && first_word_time[frame.number] <= addressed) low = n;
-        if (frame.ended <= done) high = n;
+        if (sat_word ? latched_by(frame, addressed)
+                     : first_word_time.exists(frame.number) && first_word_time[frame.number] <= addressed) low = n;
+        if (sat_word ? may_latch_before(frame, done) : frame.ended <= done) high = n;
       end
       if (low < 0) values.push_back(32'd0);
       for (int n = (low < 0 ? 0 : low); n <= high; n++) begin
@@ -118,6 +133,20 @@
     end
   endfunction
 
+  // List the integration counts a read may see
+  function automatic void integ_count_values(realtime addressed, realtime done, ref bit [31:0] values[$]);
+    foreach (candidates[c]) begin
+      int unsigned unsure = 0;
+      int unsigned unlatched = 0;
+      foreach (candidates[c].ended[n]) begin
+        if (!latched_by(candidates[c].ended[n], addressed)) unsure++;
+        if (!may_latch_before(candidates[c].ended[n], done)) unlatched++;
+      end
+      for (int unsigned n = candidates[c].integrations - unsure; n != candidates[c].integrations - unlatched + 1; n++)
+        values.push_back(n);
+    end
+  endfunction
+
   function automatic void read_done(ahb_request_t request, bit [31:0] data, realtime addressed, realtime now);
     bit [11:0] offset = {request.address[11:2], 2'b00};
     bit [31:0] values[$];
@@ -154,6 +183,9 @@
                  || (offset >= REG_SAT_COUNT && offset < REG_SAT_COUNT + 4 * LANES)) begin
       count_values(offset, addressed, now, values);
       if (near_reset) any = 1'b1;
+    end else if (offset == REG_INTEG_COUNT) begin
+      integ_count_values(addressed, now, values);
+      if (near_reset) any = 1'b1;
     end else if (offset >= MODEL_WINDOW && offset < MODEL_WINDOW + 12'h200) begin
       int word = 2 * ((offset - MODEL_WINDOW) / 16) + offset[3];
       bit [63:0] words[$];
--- a/tb/pri_tb_steps.sv
+++ b/tb/pri_tb_steps.sv
@@ -9,6 +9,15 @@
   Random random = new(64'd17);
   baseline_t loaded[BASELINES];
 
+  // Reads of watch_counts
+  bit watching = 1'b0;
+  bit watch_busy = 1'b0;
+  int watch_reads = 0;
+  int watch_steps = 0;
+  int watch_changes = 0;
+  int watch_edges = 0;
+  realtime watch_addressed[$];
+
   function automatic void reseed(bit [63:0] seed);
     random = new(seed);
   endfunction
@@ -126,11 +135,124 @@
     bit [31:0] beats;
     bit [31:0] errors;
     bit [31:0] sat[LANES];
+    bit [31:0] integrations;
     read(REG_BEATS, beats);
     read(REG_SEQ_ERRORS, errors);
     for (int l = 0; l < LANES; l++) read(REG_SAT_COUNT + 12'(4 * l), sat[l]);
-    note($sformatf("%s counts: BEATS %0d, SEQ_ERRORS %0d, SAT_COUNT %0d %0d %0d %0d", label, beats, errors,
-                   sat[0], sat[1], sat[2], sat[3]));
+    read(REG_INTEG_COUNT, integrations);
+    note($sformatf("%s counts: BEATS %0d, SEQ_ERRORS %0d, SAT_COUNT %0d %0d %0d %0d, INTEG_COUNT %0d", label, beats,
+                   errors, sat[0], sat[1], sat[2], sat[3], integrations));
+  endtask
+
+  // Find the saturation count of integration n since rst_n
+  function automatic bit [31:0] sat_of(int unsigned integration, int lane);
+    pri_tb_engine_pkg::Engine lead = pri_tb_score_pkg::candidates[0];
+    if (integration == 0) return 32'd0;
+    foreach (lead.ended[n]) if (lead.ended[n].integration == integration) return lead.ended[n].sat[lane];
+    fail($sformatf("bench: integration %0d is no longer in the model", integration));
+    return 32'd0;
+  endfunction
+
+  // Read INTEG_COUNT back to back until watching falls
+  // With lane 0 or more, SAT_COUNT of that lane is read between the INTEG_COUNT reads and each
+  // count-counts-count triple is checked. Two reads are kept queued, so the master never idles.
+  // With a gap, one read at a time is made, that many hclk cycles after the one before.
+  task automatic watch_counts(int lane = -1, int gap = 0);
+    int ids[$];
+    bit [11:0] addresses[$];
+    bit [11:0] address;
+    ahb_request_t request;
+    ahb_result_t result;
+    int id;
+    int previous_id = -2;
+    realtime previous_done = 0.0;
+    bit follows;
+    bit settled;
+    bit [31:0] values[$];
+    bit have_count = 1'b0;
+    bit have_sat = 1'b0;
+    bit [31:0] count;
+    bit [31:0] sat;
+    int turn = 0;
+    watch_busy = 1'b1;
+    watching = 1'b1;
+    watch_addressed.delete();
+    while (watching || ids.size() > 0) begin
+      while (watching && ids.size() < (gap > 0 ? 1 : 2)) begin
+        address = (lane >= 0 && turn % 2 == 1) ? REG_SAT_COUNT + 12'(4 * lane) : REG_INTEG_COUNT;
+        turn++;
+        request = lirone_pri_tb.u_ahb.word(1'b0, address, 32'd0);
+        request.idle_before = gap;
+        ids.push_back(lirone_pri_tb.u_ahb.submit(request));
+        addresses.push_back(address);
+      end
+      lirone_pri_tb.u_ahb.wait_for(ids[0], result);
+      id = ids.pop_front();
+      address = addresses.pop_front();
+      follows = (id == previous_id + 1);
+      settled = result.addressed - previous_done >= 3.0 * period() + 4.0 * lirone_pri_tb.hclk_period;
+      previous_id = id;
+      previous_done = result.done;
+      if (result.status != AHB_OKAY) begin
+        have_sat = 1'b0;
+        continue;
+      end
+      watch_reads++;
+      if (address != REG_INTEG_COUNT) begin
+        sat = result.rdata;
+        have_sat = 1'b1;
+        continue;
+      end
+      watch_addressed.push_back(result.addressed);
+
+      // the read's edge within the handshake's bounds, one clk cycle added at each end
+      // The acknowledge returns within 1 clk and 3 hclk cycles of the read's edge. Once the previous
+      // handshake is back at zero, the request reaches clk within 1 hclk and 3 clk cycles of the
+      // address phase, and the edge follows within 1 clk cycle.
+      if (result.addressed - lirone_pri_tb.u_ahb.last_reset_low > 8.0 * lirone_pri_tb.hclk_period) begin
+        realtime first = result.done - 2.0 * period() - 3.0 * lirone_pri_tb.hclk_period;
+        realtime last = result.done;
+        if (follows && settled)
+          last = result.addressed + lirone_pri_tb.hclk_period + 5.0 * period();
+        if (first < result.addressed) first = result.addressed;
+        if (last > result.done) last = result.done;
+        values.delete();
+        pri_tb_regs_pkg::integ_count_values(first, last, values);
+        if (!(result.rdata inside {values}))
+          fail($sformatf("INTEG_COUNT read %0d at an edge from %0t to %0t, expected %0d%s", result.rdata, first, last,
+                         values[0], values.size() > 1 ? " or another" : ""));
+        watch_edges++;
+      end
+
+      // steps of one, and the counts between two equal reads belong to that integration
+      if (have_count) begin
+        if (result.rdata != count && result.rdata != count + 1)
+          fail($sformatf("INTEG_COUNT read %0d after %0d", result.rdata, count));
+        if (result.rdata == count + 1) watch_steps++;
+        if (lane >= 0 && have_sat) begin
+          if (result.rdata == count && sat != sat_of(count, lane))
+            fail($sformatf("SAT_COUNT[%0d] read %0d between two reads of INTEG_COUNT %0d, integration %0d counted %0d",
+                           lane, sat, count, count, sat_of(count, lane)));
+          if (result.rdata == count + 1 && sat != sat_of(count, lane) && sat != sat_of(count + 1, lane))
+            fail($sformatf("SAT_COUNT[%0d] read %0d while INTEG_COUNT stepped to %0d", lane, sat, count + 1));
+          if (result.rdata == count + 1 && sat_of(count, lane) != sat_of(count + 1, lane)) watch_changes++;
+        end
+      end
+      count = result.rdata;
+      have_count = 1'b1;
+      have_sat = 1'b0;
+    end
+    watch_busy = 1'b0;
+  endtask
+
+  // Start watch_counts and wait for its first INTEG_COUNT read
+  task automatic start_watch(int lane = -1, int gap = 0);
+    while (watch_busy) clk_cycles(1);
+    fork
+      watch_counts(lane, gap);
+    join_none
+    do clk_cycles(1);
+    while (watch_addressed.size() == 0);
   endtask
 
   function automatic bit [31:0] quiet_status();
--- a/tb/pri_tb_tests_bus.sv
+++ b/tb/pri_tb_tests_bus.sv
@@ -28,7 +28,7 @@
     bit [31:0] sweep_reads[12] = '{8, 8, 128, 124, 128, 8, 12, 16, 128, 128, 8, 32};
     bit [31:0] integ_writes[6] = '{0, 5, 'h1_0000, 'hFFFF, 'h1_0003, 'h8000_0000};
     bit [31:0] integ_reads[6] = '{1, 5, 1, 'hFFFF, 3, 1};
-    bit [11:0] unmapped[10] = '{'h018, 'h01C, 'h030, 'h03C, 'h040, 'h100, 'h7FC, 'hA00, 'hD54, 'hFFC};
+    bit [11:0] unmapped[9] = '{'h01C, 'h030, 'h03C, 'h040, 'h100, 'h7FC, 'hA00, 'hD54, 'hFFC};
     ahb_result_t results[6];
     int ids[6];
     baseline_t value;
@@ -43,6 +43,7 @@
     expect_read(REG_INTEG_SWEEPS, 8);
     expect_read(REG_BEATS, 0);
     expect_read(REG_SEQ_ERRORS, 0);
+    expect_read(REG_INTEG_COUNT, 0);
     for (int l = 0; l < LANES; l++) expect_read(REG_SAT_COUNT + 12'(4 * l), 0);
     lirone_pri_tb.u_steps.clk_cycles(140);
     expect_read(REG_STATUS, 32'h0000_0400);
@@ -62,10 +63,12 @@
     lirone_pri_tb.u_ahb.write_ok(REG_STATUS, 32'hFFFF_FFFF);
     lirone_pri_tb.u_ahb.write_ok(REG_BEATS, 32'h1234_5678);
     lirone_pri_tb.u_ahb.write_ok(REG_SEQ_ERRORS, 32'hFFFF);
+    lirone_pri_tb.u_ahb.write_ok(REG_INTEG_COUNT, 32'hFFFF_FFFF);
     for (int l = 0; l < LANES; l++) lirone_pri_tb.u_ahb.write_ok(REG_SAT_COUNT + 12'(4 * l), 32'h77);
     expect_read(REG_STATUS, 32'h0000_0400);
     expect_read(REG_BEATS, 0);
     expect_read(REG_SEQ_ERRORS, 0);
+    expect_read(REG_INTEG_COUNT, 0);
     expect_read(REG_SAT_COUNT + 12'h4, 0);
     foreach (unmapped[n]) begin
       lirone_pri_tb.u_ahb.write_ok(unmapped[n], 32'hFFFF_FFFF);
@@ -158,8 +161,86 @@
     expect_read(REG_STATUS, 32'h0000_0407 | (32'(pri_tb_score_pkg::candidates[0].bank) << 4));
     lirone_pri_tb.u_steps.stop("registers");
     expect_read(REG_BEATS, 2);
+    expect_read(REG_INTEG_COUNT, 2);
     lirone_pri_tb.u_steps.clk_cycles(20);
     expect_read(REG_STATUS, 32'h0000_0400);
+    integration_count(2);
+  endtask
+
+  // Run short integrations back to back, reading INTEG_COUNT all the time
+  task automatic count_integrations(int count);
+    int steps = lirone_pri_tb.u_steps.watch_steps;
+    int fabric_resets = 0;
+    int next_note = 64;
+    lirone_pri_tb.u_steps.set_enable(1'b1);
+    lirone_pri_tb.u_steps.start_watch();
+    lirone_pri_tb.u_source.push_sweeps(count, 8);
+    lirone_pri_tb.u_source.push(0, lirone_pri_tb.u_source.noise());
+    while (lirone_pri_tb.u_source.beats.size() > 0) begin
+      lirone_pri_tb.u_steps.clk_cycles(500);
+
+      // apply hresetn now and then, which must leave the count alone
+      if (fabric_resets < 4 && lirone_pri_tb.u_source.taken > 8 * (fabric_resets + 1) * count / 5) begin
+        lirone_pri_tb.u_steps.fabric_reset(0.1 + 0.2 * fabric_resets);
+        fabric_resets++;
+      end
+      if (lirone_pri_tb.u_steps.watch_steps - steps >= next_note) begin
+        note($sformatf("registers: INTEG_COUNT stepped %0d times, %0d hresetn pulses",
+                       lirone_pri_tb.u_steps.watch_steps - steps, fabric_resets));
+        next_note += 64;
+      end
+    end
+    lirone_pri_tb.u_steps.clk_cycles(30);
+    lirone_pri_tb.u_steps.watching = 1'b0;
+    lirone_pri_tb.u_steps.stop("registers, integration count");
+    if (lirone_pri_tb.u_steps.watch_steps - steps != count)
+      fail($sformatf("INTEG_COUNT stepped %0d times over %0d integrations", lirone_pri_tb.u_steps.watch_steps - steps, count));
+  endtask
+
+  // INTEG_COUNT over many integrations, a stop, a write and both resets
+  task automatic integration_count(int unsigned made);
+    localparam int INTEGRATIONS = 300;
+    note($sformatf("registers: INTEG_COUNT over %0d integrations at SWEEP_BEATS 8, INTEG_SWEEPS 1", INTEGRATIONS));
+    lirone_pri_tb.u_steps.configure(8, 1);
+    count_integrations(INTEGRATIONS);
+    made += INTEGRATIONS + 1;
+    expect_read(REG_INTEG_COUNT, made);
+    expect_read(12'h01C, 0);
+
+    // writes are ignored, and so is hresetn at rest
+    note("registers: writes to INTEG_COUNT and hresetn at rest");
+    lirone_pri_tb.u_ahb.write_ok(REG_INTEG_COUNT, 32'd0);
+    expect_read(REG_INTEG_COUNT, made);
+    lirone_pri_tb.u_ahb.write_ok(REG_INTEG_COUNT, ~made);
+    expect_read(REG_INTEG_COUNT, made);
+    lirone_pri_tb.u_steps.fabric_reset(0.7);
+    expect_read(REG_INTEG_COUNT, made);
+
+    // a stop before any tag 0 ends nothing, a stop in mid-integration ends one
+    note("registers: ENABLE cleared before a tag 0 and in mid-integration");
+    lirone_pri_tb.u_steps.set_enable(1'b1);
+    lirone_pri_tb.u_source.push(3, lirone_pri_tb.u_source.noise());
+    lirone_pri_tb.u_source.wait_empty();
+    lirone_pri_tb.u_steps.stop("registers, no tag 0");
+    expect_read(REG_INTEG_COUNT, made);
+    lirone_pri_tb.u_steps.set_enable(1'b1);
+    for (int t = 0; t < 5; t++) lirone_pri_tb.u_source.push(t, lirone_pri_tb.u_source.noise());
+    lirone_pri_tb.u_source.wait_empty();
+    lirone_pri_tb.u_steps.clk_cycles(4);
+    expect_read(REG_INTEG_COUNT, made);
+    lirone_pri_tb.u_steps.stop("registers, stop in mid-integration");
+    made++;
+    expect_read(REG_INTEG_COUNT, made);
+
+    // rst_n clears the count, which then counts again
+    note("registers: INTEG_COUNT after rst_n");
+    lirone_pri_tb.u_steps.compute_reset(0.45);
+    lirone_pri_tb.u_steps.wait_init_clear();
+    expect_read(REG_INTEG_COUNT, 0);
+    lirone_pri_tb.u_steps.reload(2);
+    lirone_pri_tb.u_steps.configure(8, 1);
+    count_integrations(3);
+    expect_read(REG_INTEG_COUNT, 4);
   endtask
 
   // random traffic, back-pressure, AHB reads and sequence errors against the model
--- a/tb/pri_tb_tests_stream.sv
+++ b/tb/pri_tb_tests_stream.sv
@@ -7,6 +7,8 @@
   import pri_tb_score_pkg::note;
 
   localparam int GOLDEN_LIMIT = 65536;
+  localparam int LATCH_LIMIT = 120;
+  localparam int READ_GAP = 5;
 
   logic [31:0]  golden_params[4];
   logic [63:0]  golden_model[TABLE_WORDS];
@@ -175,6 +177,75 @@
       fail("sequence: the error count did not reach its limit");
   endtask
 
+  // Read INTEG_COUNT and SAT_COUNT[0] from 300 beats before a swap beat to 300 cycles after it
+  task automatic watch_swap(int remaining);
+    while (lirone_pri_tb.u_source.beats.size() > remaining + 300) lirone_pri_tb.u_steps.clk_cycles(16);
+    lirone_pri_tb.u_steps.start_watch(0);
+    while (lirone_pri_tb.u_source.beats.size() > remaining) @(posedge lirone_pri_tb.clk);
+    lirone_pri_tb.u_steps.clk_cycles(300);
+    lirone_pri_tb.u_steps.watching = 1'b0;
+  endtask
+
+  // Find where a latch fell after the last INTEG_COUNT address phase
+  function automatic int latch_distance(realtime latch);
+    for (int n = lirone_pri_tb.u_steps.watch_addressed.size() - 1; n >= 0; n--) begin
+      realtime addressed = lirone_pri_tb.u_steps.watch_addressed[n];
+      if (addressed <= latch) return int'($floor((latch - addressed) / lirone_pri_tb.clk_period));
+    end
+    return -1;
+  endfunction
+
+  // Release swap beats so that the latches cover every cycle between two INTEG_COUNT reads
+  // The reads are spaced so that each handshake starts from zero, which bounds its edge closely. A swap
+  // beat pushed on a clk edge is taken on the next one and latches 9 edges later, so a distance under
+  // 10 cycles is aimed one read period further on, at the next INTEG_COUNT read.
+  task automatic latch_sweep(output int made);
+    bit covered[int];
+    int period = 0;
+    int target = 0;
+    int swaps;
+    int last;
+    realtime latch;
+    made = 0;
+    lirone_pri_tb.u_steps.watching = 1'b0;
+    lirone_pri_tb.u_steps.start_watch(-1, READ_GAP);
+    lirone_pri_tb.u_steps.configure(8, 1);
+    lirone_pri_tb.u_steps.set_enable(1'b1);
+    for (int t = 0; t < 8; t++) lirone_pri_tb.u_source.push(t, lirone_pri_tb.u_source.noise());
+    while (made < LATCH_LIMIT && target >= 0) begin
+      lirone_pri_tb.u_source.wait_empty();
+      while (pri_tb_score_pkg::not_clear[pri_tb_score_pkg::candidates[0].bank ^ 1] != 0 || lirone_pri_tb.vis_ready !== 1'b1)
+        @(posedge lirone_pri_tb.clk);
+      while (lirone_pri_tb.u_steps.watch_addressed.size() < 9) @(posedge lirone_pri_tb.clk);
+      last = lirone_pri_tb.u_steps.watch_addressed.size() - 1;
+      period = int'((lirone_pri_tb.u_steps.watch_addressed[last] - lirone_pri_tb.u_steps.watch_addressed[last - 8])
+                    / (8.0 * lirone_pri_tb.clk_period));
+      target = -1;
+      for (int k = period - 1; k >= 0; k--) if (!covered.exists(k)) target = k;
+      if (target < 0) break;
+
+      // push the swap beat a set number of cycles after an INTEG_COUNT address phase
+      do @(posedge lirone_pri_tb.hclk);
+      while (!(lirone_pri_tb.u_ahb.data_valid && lirone_pri_tb.u_ahb.data_waits == 0
+               && lirone_pri_tb.u_ahb.data_request.address == REG_INTEG_COUNT));
+      lirone_pri_tb.u_steps.clk_cycles((target >= 10 ? target : target + period) - 9);
+      swaps = pri_tb_score_pkg::swaps_seen;
+      for (int t = 0; t < 8; t++) lirone_pri_tb.u_source.push(t, lirone_pri_tb.u_source.noise());
+      while (pri_tb_score_pkg::swaps_seen == swaps) @(posedge lirone_pri_tb.clk);
+      made++;
+
+      // wait for a read addressed after the latch
+      latch = pri_tb_score_pkg::swap_times[swaps] + SAT_LATCH_CYCLES * lirone_pri_tb.clk_period;
+      while (lirone_pri_tb.u_steps.watch_addressed[lirone_pri_tb.u_steps.watch_addressed.size() - 1] <= latch)
+        @(posedge lirone_pri_tb.clk);
+      covered[latch_distance(latch)] = 1'b1;
+    end
+    lirone_pri_tb.u_source.wait_empty();
+    note($sformatf("saturate: INTEG_COUNT read every %0d cycles, %0d latches at %0d different distances after its address phase",
+                   period, made, covered.size()));
+    for (int k = 0; k < period; k++) if (!covered.exists(k)) fail($sformatf("bench: no latch %0d cycles after a read", k));
+  endtask
+
   // saturation both ways, and only in the last beats of an integration
   task automatic saturate();
     baseline_t level;
@@ -187,6 +258,8 @@
     int sum_i;
     int sum_q;
     int count;
+    int swap_position;
+    int swept;
     note("saturate: full-scale runs on one bin at the phases of largest sum");
     lirone_pri_tb.u_steps.power_up();
     level = lirone_pri_tb.u_steps.random_baseline(1'b0);
@@ -217,6 +290,7 @@
     for (int t = 0; t < 8; t++) lirone_pri_tb.u_source.push(t, '0);
     for (int t = 0; t < 7; t++) lirone_pri_tb.u_source.push(t, '0);
     for (int n = 0; n < first + 3; n++) lirone_pri_tb.u_source.push(7, push_data);
+    swap_position = lirone_pri_tb.u_source.beats.size();
 
     // second integration saturates the other way, adds zero at the rail and backs off
     for (int t = 0; t < 7; t++) lirone_pri_tb.u_source.push(t, '0);
@@ -226,6 +300,12 @@
     for (int n = 0; n < 30; n++) lirone_pri_tb.u_source.push(7, push_data);
     for (int t = 0; t < 8; t++) lirone_pri_tb.u_source.push(t, '0);
     lirone_pri_tb.u_source.push(0, '0);
+    fork
+      begin
+        watch_swap(lirone_pri_tb.u_source.beats.size() - swap_position - 1);
+        watch_swap(0);
+      end
+    join_none
     while (lirone_pri_tb.u_sink.words == 0) lirone_pri_tb.u_steps.clk_cycles(64);
     lirone_pri_tb.u_steps.read_counts("saturate, first integration");
     drain_source("saturate", 8192);
@@ -236,6 +316,7 @@
     for (int t = 1; t < 7; t++) lirone_pri_tb.u_source.push(t, '0);
     for (int n = 0; n < first + 65600; n++) lirone_pri_tb.u_source.push(7, push_data);
     drain_source("saturate", 16384);
+    lirone_pri_tb.u_steps.start_watch(0);
     lirone_pri_tb.u_steps.stop("saturate, third integration");
 
     // the stimulus reached what it was built for
@@ -254,6 +335,20 @@
         end
       end
     end
+
+    // latches moved through the read period at the shortest integration
+    note("saturate: the latch moved through the read period at SWEEP_BEATS 8, INTEG_SWEEPS 1");
+    latch_sweep(swept);
+    lirone_pri_tb.u_steps.clk_cycles(40);
+    lirone_pri_tb.u_steps.watching = 1'b0;
+    lirone_pri_tb.u_steps.stop("saturate, latch sweep");
+    note($sformatf("saturate: %0d reads of INTEG_COUNT and SAT_COUNT[0], %0d steps, %0d of them between different counts, %0d reads within the handshake's bounds",
+                   lirone_pri_tb.u_steps.watch_reads, lirone_pri_tb.u_steps.watch_steps,
+                   lirone_pri_tb.u_steps.watch_changes, lirone_pri_tb.u_steps.watch_edges));
+    if (lirone_pri_tb.u_steps.watch_steps != swept + 3)
+      fail($sformatf("saturate: INTEG_COUNT stepped %0d times over %0d integrations", lirone_pri_tb.u_steps.watch_steps,
+                     swept + 3));
+    if (lirone_pri_tb.u_steps.watch_changes < 3) fail("saturate: fewer than three steps between different counts");
   endtask
 
 endmodule
