diff -ruN a/tb/perak_txc_tb.sv b/tb/perak_txc_tb.sv
--- a/tb/perak_txc_tb.sv	2026-12-20 16:21:33.571942034 +0000
+++ b/tb/perak_txc_tb.sv	2026-12-20 16:21:33.575971859 +0000
@@ -151,6 +151,8 @@
   longint valid_words [LANES] = '{default: 0};
   longint first_position [LANES] = '{default: 0};
   longint words_sent = 0;
+  longint overrun_word = -1;
+  bit refill_pending = 0;
 
   task automatic axi_edge();
     bit writes;
@@ -300,6 +302,8 @@
       if (dec_lane_valid0 != dec_lane_valid1 || dec_lane_sync0 != dec_lane_sync1 || dec_lane_offset0 != dec_lane_offset1)
         report_error("the two flows' decoder sidebands disagree");
       mapper.take(map_valid, map_data);
+      if (overrun_word >= 0)
+        check_overrun_hold();
     end
     if (started) begin
 
@@ -319,6 +323,10 @@
           first_position[p] = source.position(p) - WORD_BITS;
         valid_words[p] += lane_valid[p];
       end
+      if (refill_pending && lane_valid[0]) begin
+        refill_pending = 0;
+        overrun_word = cycle;
+      end
       gb_data = lane_data;
       gb_valid = lane_valid;
       decoders[0].give(message_valid, message);
@@ -404,7 +412,7 @@
 
   // reset values
   task automatic check_reset_values();
-    expect_reg(ID, 32'h5458_4301, "ID");
+    expect_reg(ID, 32'h5458_4302, "ID");
     expect_reg(CMD, 0, "CMD");
     expect_reg(MARKER_PERIOD, STANDARD_PERIOD, "MARKER_PERIOD");
     expect_reg(LOCK_CFG, 4, "LOCK_CFG");
@@ -421,7 +429,7 @@
 
   task automatic check_register_rules();
     reg_write(ID, 32'hFFFF_FFFF);
-    expect_reg(ID, 32'h5458_4301, "ID after a write");
+    expect_reg(ID, 32'h5458_4302, "ID after a write");
     reg_write(SKEW_WINDOW, 32'hFFFF_FFFF);
     expect_reg(SKEW_WINDOW, 32'h0000_01FF, "SKEW_WINDOW with its reserved bits written");
     reg_write(MARKER_PERIOD, 32'hFFFF_FFFF);
@@ -1025,9 +1033,17 @@
 
   int late_start [LANES] = '{default: 0};
 
+  // a gearbox word at the pin in cycle t completes an entry written in t + 7
+  localparam int PIN_TO_WRITE = 7;
+
+  longint overrun_write = -1;
+  longint irq_due = -1;
+  bit restarted = 0;
+  bit held_word_seen = 0;
+
   // tiles with a lane that has overrun, by the rule of the specification and the words that every
-  // logical lane took since the reset
-  function automatic bit [7:0] overrun_due(longint marker_period);
+  // logical lane took since the reset, with one more word on every lane but the starved one
+  function automatic bit [7:0] overrun_due(longint marker_period, int extra = 0);
     bit [7:0] tiles;
     int physical;
     longint words;
@@ -1038,6 +1054,8 @@
         if (source.lane_of[p] == logical)
           physical = p;
       words = valid_words[physical] - LOCK_FILL_WORDS + late_start[physical] - late_start[logical];
+      if (physical != STARVED_LANE)
+        words += extra;
       marker_word = (marker_period * period_bits - first_position[physical]) / WORD_BITS + late_start[physical] - late_start[logical];
       if (words >= 2 && overruns(words / 2 - 1, marker_word + words_sent))
         tiles[logical / 4] = 1;
@@ -1045,6 +1063,50 @@
     return tiles;
   endfunction
 
+  // No word reaches the decoders from w + 2 until the first word of the next start, and irq rises at the
+  // first register clock edge after EVENTS bit 5 is set in w + 4.
+  function automatic void check_overrun_hold();
+    overrun_write = overrun_word + PIN_TO_WRITE;
+    if (cycle == overrun_write + 4)
+      irq_due = reg_phase ? cycle + 1 : cycle + 2;
+    if ((irq_due < 0 || cycle < irq_due) && irq)
+      report_error($sformatf("irq in cycle w + %0d, before the OVERRUN event can reach it", cycle - overrun_write));
+    if (cycle == irq_due && !irq)
+      report_error($sformatf("irq is clear in cycle w + %0d, after the OVERRUN event was set in w + 4", cycle - overrun_write));
+    if (restarted || cycle < overrun_write + 2 || !dec_lane_valid0)
+      return;
+    if (dec_lane_sync0 && dec_lane_offset0 == 0) begin
+      restarted = 1;
+      $display("first word after the overrun in cycle w + %0d", cycle - overrun_write);
+    end else if (!held_word_seen) begin
+      held_word_seen = 1;
+      report_error($sformatf("a word reached the decoders in cycle w + %0d, before the next start", cycle - overrun_write));
+    end
+  endfunction
+
+  // The starved lane gets its words back just before the overrunning word of the others, so that the entry
+  // of its next word to send is written in w - 3 and its tile would let the advance run from w. The other
+  // lanes then wait until it has caught up, so that every lane captures the same marker at the realign.
+  task automatic overrun_step();
+    longint taken;
+    int lead;
+    int catch_up;
+    taken = valid_words[STARVED_LANE] - LOCK_FILL_WORDS + late_start[STARVED_LANE] - late_start[source.lane_of[STARVED_LANE]];
+    lead = 4 - int'(taken % 2);
+    decoders[0].restart_allowed = 1;
+    decoders[1].restart_allowed = 1;
+    mapper.closed = 1;
+    for (int p = 0; p < LANES; p++)
+      lane_gap_budget[p] = (p == STARVED_LANE) ? 0 : lead;
+    refill_pending = 1;
+    stopped = 0;
+    wait_cycles(lead + 1);
+    catch_up = int'((source.position(0) - source.position(STARVED_LANE)) / WORD_BITS);
+    for (int p = 0; p < LANES; p++)
+      if (p != STARVED_LANE)
+        lane_gap_budget[p] = catch_up;
+  endtask
+
   task automatic run_overrun();
     int late [$];
     int early [$];
@@ -1072,39 +1134,65 @@
     wait_epoch(1, "first alignment");
     wait_cycles(200);
 
-    // starve one lane until the others are close to the buffer depth
+    // starve one lane, from just past a marker, until the others are close to the buffer depth
+    while (source.position(STARVED_LANE) % period_bits < MARKER_BITS + 2 * WORD_BITS ||
+           source.position(STARVED_LANE) % period_bits >= MARKER_BITS + 4 * WORD_BITS)
+      @(posedge clk);
     lane_gap_budget[STARVED_LANE] = 1 << 30;
     while (valid_words[0] - valid_words[STARVED_LANE] < overrun_words(1) - 8)
       @(posedge clk);
     stopped = 1;
     wait_cycles(60);
 
-    // step one word at a time
+    // step one word at a time up to the overrun
     first_due = 0;
-    for (int step = 0; step < 16; step++) begin
+    for (int step = 0; step < 16 && first_due == 0; step++) begin
       due = overrun_due(decoders[0].epoch_period[1]);
       reg_read(EVENTS, value);
       reg_read(OVERRUN_TILES, tiles);
       if (value[OVERRUN] != (due != 0) || tiles != due)
         report_error($sformatf("%0d words ahead of the starved lane: OVERRUN %0d and OVERRUN_TILES 0x%02h, expected %0d and 0x%02h",
                                valid_words[0] - valid_words[STARVED_LANE], value[OVERRUN], tiles, due != 0, due));
-      if (due != 0) begin
-        $display("OVERRUN_TILES 0x%02h with %0d words ahead of the starved lane", tiles, valid_words[0] - valid_words[STARVED_LANE]);
-        first_due = due;
-        break;
+      first_due = overrun_due(decoders[0].epoch_period[1], 1);
+      if (first_due != 0)
+        overrun_step();
+      else begin
+        stopped = 0;
+        @(posedge clk);
+        stopped = 1;
+        wait_cycles(60);
       end
-      stopped = 0;
-      @(posedge clk);
-      stopped = 1;
-      wait_cycles(60);
     end
     if (first_due != 8'hFF)
       report_error($sformatf("the first overrun was due in tiles 0x%02h, not in every tile at once", first_due));
+    if (first_due == 0) begin
+      drain();
+      return;
+    end
+    while (overrun_write < 0 || cycle < overrun_write + 8)
+      @(posedge clk);
+    reg_read(EVENTS, value);
+    reg_read(OVERRUN_TILES, tiles);
+    $display("OVERRUN_TILES 0x%02h with the overrunning write in cycle %0d", tiles, overrun_write);
+    if (!value[OVERRUN] || tiles != first_due)
+      report_error($sformatf("after the overrun: OVERRUN %0d and OVERRUN_TILES 0x%02h, expected 1 and 0x%02h", value[OVERRUN], tiles, first_due));
+    expect_reg(STATUS, 0, "ALIGNED after the overrun", 32'h8);
+    expect_reg(ALIGN_COUNT, 1, "ALIGN_COUNT before the realign after the overrun");
+
+    // the block realigns by itself
+    wait_epoch(2, "alignment after the overrun");
+    if (!restarted)
+      report_error("no word with the marker group's sync after the overrun");
+    expect_reg(STATUS, 32'hB, "STATUS after the realign", 32'hF);
+    expect_reg(ALIGN_COUNT, 2, "ALIGN_COUNT after the realign");
+    expect_reg(DESKEW_FAIL_COUNT, 0, "DESKEW_FAIL_COUNT after the realign");
     if (!irq_seen)
       report_error("irq is clear with OVERRUN pending and enabled");
     reg_write(EVENTS, 1 << OVERRUN);
     expect_reg(EVENTS, 0, "EVENTS after clearing OVERRUN");
     expect_reg(OVERRUN_TILES, 0, "OVERRUN_TILES after clearing OVERRUN");
+    wait_period_sent(decoders[0].epoch_period[2] + 1);
+    expect_reg(ALIGN_COUNT, 2, "ALIGN_COUNT a period after the realign");
     drain();
   endtask
 
diff -ruN a/tb/txc_tile_tb.sv b/tb/txc_tile_tb.sv
--- a/tb/txc_tile_tb.sv	2026-12-20 16:21:33.571842728 +0000
+++ b/tb/txc_tile_tb.sv	2026-12-20 16:21:33.575786361 +0000
@@ -111,6 +111,25 @@
   int errors_expected [4] = '{0, 0, 0, 0};
   int losses_expected [4] = '{0, 0, 0, 0};
 
+  // overrun and realign
+  // The last cycles of bus counts, advances and flags are kept, because the write cycle w is known only
+  // when sts_overrun shows in w + 2.
+  localparam int HISTORY = 16;
+  localparam int OVERRUN_PAUSE = 8;
+
+  bit starving = 0;
+  bit realigning = 0;
+  bit flags_held = 0;
+  longint overrun_write = -1;
+  longint overrun_fall = -1;
+  bit [1:0] overrun_last = '0;
+  longint bus_history [4][HISTORY];
+  longint advance_history [HISTORY];
+  bit [1:0] flag_history [HISTORY];
+  bit [3:0] gb_valid_last [2] = '{4'h0, 4'h0};
+  int pause_left = 0;
+  bit pause_armed = 0;
+
   function automatic longint stream_position(int p);
     return origin + WORD_BITS * words[p] - delay[p] + adjust[p];
   endfunction
@@ -234,6 +253,8 @@
         end
         if (counting[i] && bus_in_flags[2 * physical_of[i]])
           written[i]++;
+        // lanes of other tiles show the bus word of the cycle before
+        bus_history[i][(physical_of[i] / 4 == TILE ? cycle : cycle - 1) % HISTORY] = counting[i] ? written[i] : -1;
       end
       if (reading && sts_overrun && !overrun_seen) begin
         overrun_seen = 1;
@@ -250,11 +271,15 @@
 
       // The other tiles stall less often than the gearbox pauses, or the buffers would overrun.
       common_gap = random.chance(gap_percent);
+      pause_at_overrun();
       drive_gearbox();
+      gb_valid_last = '{gb_valid, gb_valid_last[0]};
       drive_model();
       other_ready = '1;
       if (random.chance(stall_percent))
         other_ready[2 * random.below(8) +: 2] = 2'(random.below(3));
+      if (starving)
+        other_ready[1:0] = 2'b00;
 
       // common advance
       advance_now = !adv_hold;
@@ -266,6 +291,9 @@
       if (advance_now)
         advances++;
       advance_last = advance_now;
+      advance_history[cycle % HISTORY] = advances;
+      flag_history[cycle % HISTORY] = adv_ready_out;
+      follow_overrun();
     end
     if (error_count >= 20) begin
       $display("stopped after %0d errors in test %s", error_count, test);
@@ -279,6 +307,93 @@
     end
   end
 
+  // The read control of the top is modelled from sts_overrun: adv_hold from w + 4, and cfg_realign in every
+  // cycle whose sts_overrun two cycles before is 1.
+  function automatic void follow_overrun();
+    if (overrun_seen && overrun_write < 0) begin
+      overrun_write = cycle - 2;
+      starving = 0;
+      realigning = 1;
+      flags_held = 1;
+      check_overrun_write();
+      for (longint c = overrun_write; c < cycle; c++)
+        if (flag_history[c % HISTORY] != 2'b00)
+          report_error($sformatf("adv_ready_out %b in cycle w + %0d after an overrun in w", flag_history[c % HISTORY], c - overrun_write));
+    end
+    if (flags_held && adv_ready_out != 2'b00)
+      report_error($sformatf("adv_ready_out %b in cycle w + %0d, after an overrun and before the next start", adv_ready_out, cycle - overrun_write));
+    if (cfg_start)
+      flags_held = 0;
+    if (overrun_write < 0 || cycle - overrun_write > 3 * HISTORY)
+      return;
+
+    if (cycle <= overrun_write + 5 && !sts_overrun)
+      report_error($sformatf("sts_overrun is 0 in cycle w + %0d, before the realign reached the tile", cycle - overrun_write));
+    if (cycle > overrun_write + 5 && overrun_fall < 0 && !sts_overrun) begin
+      overrun_fall = cycle;
+      $display("sts_overrun from w + 2 to w + %0d", cycle - overrun_write - 1);
+      if (cycle > overrun_write + 7)
+        report_error($sformatf("sts_overrun fell in cycle w + %0d, not in w + 6 or w + 7", cycle - overrun_write));
+    end
+    if (overrun_fall >= 0 && sts_overrun)
+      report_error($sformatf("sts_overrun is 1 again in cycle w + %0d, after it fell in w + %0d", cycle - overrun_write, overrun_fall - overrun_write));
+    if (realigning && cycle >= overrun_write + 4) begin
+      adv_hold = 1;
+      cfg_realign = overrun_last[1];
+      if (cycle > overrun_write + 8 && overrun_last == 2'b00 && !sts_overrun)
+        realigning = 0;
+    end
+    overrun_last = {overrun_last[0], sts_overrun};
+  endfunction
+
+  // The gearbox pauses right after the word that leaves 258 words unsent on some lane, so that the
+  // overrunning write is followed by cycles with no write and no predicted overrun. A word at the pin of
+  // a lane of this tile reaches the bus three cycles later.
+  function automatic void pause_at_overrun();
+    longint unsent;
+    if (pause_left > 0) begin
+      common_gap = 1;
+      pause_left--;
+      return;
+    end
+    if (!starving || !pause_armed)
+      return;
+    for (int i = 0; i < 4; i++) begin
+      if (!counting[i])
+        continue;
+      unsent = written[i] + 1 - advances;
+      if (physical_of[i] / 4 == TILE)
+        unsent += gb_valid_last[0][physical_of[i] % 4] + gb_valid_last[1][physical_of[i] % 4];
+      if (unsent > overrun_words(0)) begin
+        pause_armed = 0;
+        pause_left = OVERRUN_PAUSE - 1;
+        common_gap = 1;
+        return;
+      end
+    end
+  endfunction
+
+  // Some lane wrote the second word of an entry in w with 257 or 258 words unsent, counted from the words
+  // on the bus up to w - 3 and the advances before w.
+  function automatic void check_overrun_write();
+    longint unsent;
+    longint most;
+    bit found;
+    most = 0;
+    found = 0;
+    for (int i = 0; i < 4; i++) begin
+      unsent = bus_history[i][(overrun_write - 3) % HISTORY] - advance_history[(overrun_write - 1) % HISTORY];
+      if (unsent > most)
+        most = unsent;
+      if (bus_history[i][(overrun_write - 3) % HISTORY] != bus_history[i][(overrun_write - 4) % HISTORY] &&
+          (unsent == overrun_words(1) || unsent == overrun_words(0)))
+        found = 1;
+    end
+    if (!found || most > overrun_words(0))
+      report_error($sformatf("sts_overrun in cycle %0d, but no lane wrote its overrunning entry in %0d (at most %0d words unsent)",
+                             overrun_write + 2, overrun_write, most));
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk);
   endtask
@@ -524,18 +639,33 @@
       report_error($sformatf("%0d advances in %0d cycles", advances, count));
   endtask
 
-  task automatic overrun_at_hold();
+  // Another tile holds the advance, as a starved lane would, and lets it go when sts_overrun shows. The
+  // tile's own flags must then hold it until the realign, and a new alignment reads on.
+  task automatic overrun_at_hold(bit pause);
     longint deadline;
-    #(period_ns / 4.0) adv_hold = 1;
+    pause_armed = pause;
+    starving = 1;
     deadline = cycle + 400;
     while (!overrun_seen && cycle < deadline)
       @(posedge clk);
-    if (!overrun_seen)
+    if (!overrun_seen) begin
       report_error("no sts_overrun with the advance held for 400 cycles");
-    else if (overrun_unread < overrun_words(1) || overrun_unread > overrun_words(0) + 6)
+      return;
+    end
+    if (overrun_unread < overrun_words(1) || overrun_unread > overrun_words(0) + 6)
       report_error($sformatf("sts_overrun with %0d unread words on the bus side, outside 257 to 264", overrun_unread));
     else
       $display("sts_overrun with %0d words written past the read pointer", overrun_unread);
+    while (realigning || cycle < overrun_write + 12)
+      @(posedge clk);
+    reading = 0;
+    check_reads = 0;
+    if (sts_captured != 0)
+      report_error($sformatf("sts_captured %b after the realign", sts_captured));
+    advances = 0;
+    align();
+    check_reads = 1;
+    read_for(period_bits / WORD_BITS);
   endtask
 
   initial begin
@@ -590,10 +720,11 @@
       align();
       check_reads = 1;
       read_for(period_bits / WORD_BITS);
+      overrun_at_hold(0);
       check_test_mode(advances + (hold + 2 - advances % 4 + 4) % 4);
     end
     if (test == "drift")
-      overrun_at_hold();
+      overrun_at_hold(1);
     finish();
   end
 
