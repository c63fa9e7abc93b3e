--- a/design.json
+++ b/design.json
@@ -69,6 +69,7 @@
       "+test=status",
       "+test=wide_frames",
       "+test=backpressure",
+      "+test=loss_next",
       "+test=commit",
       "+test=malformed",
       "+test=resets",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -131,13 +131,23 @@
 38:30   FLAGGED   flagged tiles of the frame, 0 to 256
 29      OVERFLOW  more than 16 regions were found
 28      ERROR     the frame was malformed
-27      LOSS      a word of the frame was dropped at the report queue
+27      LOSS      a word of the frame was dropped at the report queue, or
+                  the last summary word before this one was dropped
+                  (release 1.1); a word of the frame was dropped
+                  (release 1.0)
 26:0    --        0
 ======= ========= ============================================================
 
 ``SENT`` counts the region words that clustering produced, whether or not the
 report queue kept them.
 
+In release 1.1 a dropped summary word sets ``LOSS`` in the next summary word
+that the queue keeps, whatever its camera. That summary's own ``FRAME`` and
+camera then tell the monitor to look for the lost summary by the frame
+numbers. In release 1.0 the loss flag covers the region words of its own frame
+only, and a dropped summary shows in ``STATUS.LOSS`` and the frame numbers
+alone.
+
 4 Register block
 ================
 
@@ -242,7 +252,11 @@
 classified
 staging write after a commit's response               never changes the committed set
 accumulation and classifier on the accumulator macros accumulation first; the classifier waits for a free cycle
-report queue full                                     newest word dropped; LOSS and the summary record it
+report queue full, region word                        newest word dropped; the frame's summary and
+                                                      ``STATUS.LOSS`` record it
+report queue full, summary word                       summary dropped; ``STATUS.LOSS`` records it, and in
+                                                      release 1.1 the next summary that is queued carries
+                                                      ``LOSS`` = 1 (release 1.0: it does not)
 word queued in the cycle the oldest word leaves       sees the occupancy from before that cycle
 frames aborted faster than clustering closes them     beyond two waiting, an aborted frame gets no summary;
                                                       LOSS records it
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -304,11 +304,13 @@
 recorded by ``LOSS`` alone. A word that arrives in the cycle in which the
 oldest word leaves sees the occupancy from before that cycle.
 
-The loss flag of the summary word covers the words of its own frame only.
-It is cleared whenever a summary word arrives, queued or dropped, so the
-summary of the frame after a dropped one reads without the flag unless that
-frame lost words of its own. The monitor finds a frame whose summary was
-dropped from the frame numbers. Every frame of a camera takes the next
+The loss flag of the summary word is set by every dropped word and cleared
+when a summary word is queued. A dropped summary therefore leaves the flag
+set, and the next summary that is queued, of whatever camera, carries it.
+This is the rule of release 1.1. In release 1.0 the flag was cleared by every
+summary word, queued or dropped, so the summary after a dropped one read
+without the flag unless its own frame lost words. The monitor finds the frame
+whose summary was dropped from the frame numbers. Every frame of a camera takes the next
 ``FRAME`` value of that camera (Section 6.2), so a summary whose ``FRAME`` is
 more than one past the last summary of its camera (modulo 256) shows that the
 frames between lost their summaries, and ``STATUS.LOSS`` is set as well.
--- a/model/iqd_model_pkg.sv
+++ b/model/iqd_model_pkg.sv
@@ -213,6 +213,9 @@
     model_region_t  merged_region;
     int             merged_count;
 
+    // Report queue
+    bit             queue_lost;
+
     // ========================================================================
     // Construction and resets
     // ========================================================================
@@ -258,6 +261,7 @@
       stream_state    = STATE_IDLE;
       frame_seen      = 1'b0;
       accepted_groups = 0;
+      queue_lost      = 1'b0;
       clear_row();
       clear_clustering();
     endfunction
@@ -959,12 +963,16 @@
     // Report queue
     // ========================================================================
 
+    // The loss flag is set by every dropped word and cleared by a queued
+    // summary only, so a dropped summary passes it to the next one queued.
+    // With update 0 the flag is left as it was, for a count of drops alone.
     function void kept_while_stalled(input bit [63:0] produced [$], input int occupancy,
-                                     output bit [63:0] kept [$], output int dropped);
+                                     output bit [63:0] kept [$], output int dropped,
+                                     input bit update = 1'b1);
       bit lost;
       kept.delete();
       dropped = 0;
-      lost    = 1'b0;
+      lost    = queue_lost;
       foreach (produced[i]) begin
         bit [63:0] word;
         int        free;
@@ -977,10 +985,11 @@
             word[27] = lost;
             kept.push_back(word);
             occupancy++;
+            lost = 1'b0;
           end else begin
             dropped++;
+            lost = 1'b1;
           end
-          lost = 1'b0;
         end else begin
           if (free >= 2) begin
             kept.push_back(word);
@@ -991,6 +1000,17 @@
           end
         end
       end
+      if (update)
+        queue_lost = lost;
+    endfunction
+
+    // A word queued while the queue has room
+    function bit [63:0] queued(bit [63:0] word);
+      if (word[63]) begin
+        word[27]   = queue_lost;
+        queue_lost = 1'b0;
+      end
+      return word;
     endfunction
 
     // ========================================================================
--- a/rtl/iqd_report_queue.sv
+++ b/rtl/iqd_report_queue.sv
@@ -57,11 +57,12 @@
   assign push      = word_valid && accept;
   assign ev_loss   = word_valid && !accept;
 
+  // A dropped summary leaves the flag set for the next summary that is queued
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frame_lost <= 1'b0;
     end else if (word_valid) begin
-      frame_lost <= word_summary ? 1'b0 : frame_lost || !accept;
+      frame_lost <= word_summary ? !accept : frame_lost || !accept;
     end
   end
 
--- a/tb/iqd_tb_bench_pkg.sv
+++ b/tb/iqd_tb_bench_pkg.sv
@@ -178,7 +178,7 @@
 
     function void sync_expected();
       while (model_index < model.words.size()) begin
-        expected.push_back(model.words[model_index]);
+        expected.push_back(model.queued(model.words[model_index]));
         model_index++;
       end
     endfunction
@@ -239,6 +239,15 @@
       sync_expected();
       stall_words = expected;
       expected.delete();
+
+      // Loss flag as the first of these summaries was queued with
+      foreach (stall_words[i]) begin
+        if (stall_words[i][63]) begin
+          model.queue_lost = stall_words[i][27];
+          break;
+        end
+      end
+
       stall_held.delete();
       stall_dropped_before = 0;
       stall_taken_begin    = stall_taken;
@@ -251,12 +260,13 @@
       int        dropped;
       stretch = stall_words;
       for (int i = model_index; i < model.words.size(); i++) stretch.push_back(model.words[i]);
-      model.kept_while_stalled(stretch, stall_held.size(), kept, dropped);
+      model.kept_while_stalled(stretch, stall_held.size(), kept, dropped, 1'b0);
       return stall_dropped_before + dropped;
     endfunction
 
-    // The queue's loss flag is not carried from one stretch to the next, so a
-    // word may only leave once the words so far end with a summary.
+    // The model produces each word as soon as the group that completes its tile
+    // row is taken, well ahead of the queue, so a word may only leave once the
+    // words so far end with a summary.
     function void take_in_stall(bit [63:0] word);
       bit [63:0] kept [$];
       bit [63:0] want;
@@ -1912,8 +1922,8 @@
         end
       end
 
-      // The third camera's next frame reads clean: LOSS of a summary word
-      // counts the frame's own drops only
+      // The third camera's next frame carries LOSS only when the third
+      // frame's summary was dropped
       mark   = received.size();
       number = model.frame_counter[cameras[2]];
       send_frame(sixteen_region_frame(cameras[2]));
@@ -1923,7 +1933,7 @@
       if (regions != 16 || summaries != 1)
         fail($sformatf("%s: next frame shows %0d region words and %0d summaries", where, regions, summaries));
       else
-        check_summary(summary, 16, 16, flagged, 1'b0, {where, ", next frame"});
+        check_summary(summary, 16, 16, flagged, !take_one, {where, ", next frame"});
       note($sformatf("%s: next frame of camera %0d: %s", where, cameras[2], describe(summary)));
       axi_read(ADDR_STATUS, value);
       if (value !== 32'h0001_0005)
@@ -1932,6 +1942,103 @@
     endtask
 
     // =========================================================================
+    // Test: loss_next
+    // =========================================================================
+
+    // The one summary of a frame, with LOSS as given
+    function void check_loss(int mark, int camera, int number, bit loss, string where);
+      int        regions;
+      int        summaries;
+      bit [63:0] summary;
+      frame_words(mark, camera, number, where, regions, summaries, summary);
+      if (summaries != 1)
+        fail($sformatf("%s: camera %0d frame %0d shows %0d summaries", where, camera, number, summaries));
+      else if (summary[27] != loss)
+        fail($sformatf("%s: %s, expected loss %0d", where, describe(summary), loss));
+      else
+        note($sformatf("%s: %s", where, describe(summary)));
+    endfunction
+
+    // Exactly one word dropped since mark, the summary of the given frame
+    task check_dropped(int mark, int dropped, int camera, int number, string where);
+      int        regions;
+      int        summaries;
+      bit [63:0] summary;
+      bit [31:0] value;
+      if (dropped_total - dropped != 1)
+        fail($sformatf("%s: %0d words dropped, expected 1", where, dropped_total - dropped));
+      frame_words(mark, camera, number, where, regions, summaries, summary);
+      if (regions != 0 || summaries != 0)
+        fail($sformatf("%s: camera %0d frame %0d shows %0d region words and %0d summaries", where, camera,
+                       number, regions, summaries));
+      axi_read(ADDR_STATUS, value);
+      if (value[EVENT_LOSS] !== 1'b1) fail($sformatf("%s: STATUS %h without LOSS", where, value));
+      check_status(where);
+    endtask
+
+    // Two frames of 16 regions fill the queue, so that the summary of a third
+    // frame without regions is the only word dropped. The queue's flag is
+    // clear at that drop, since the second summary was queued.
+    task test_loss_next();
+      int    mark;
+      int    dropped;
+      int    number [8];
+      string where;
+
+      apply_params(blockage_params());
+
+      // Next summary after the stall, of another camera
+      where   = "summary dropped before the release";
+      mark    = received.size();
+      dropped = dropped_total;
+      stall_reports();
+      send_frame(sixteen_region_frame(1));
+      send_frame(sixteen_region_frame(2));
+      number[3] = model.frame_counter[3];
+      send_frame(make_frame(3));
+      idle_pixels(1200);
+      release_reports();
+      drain();
+      check_dropped(mark, dropped, 3, number[3], where);
+
+      mark      = received.size();
+      number[4] = model.frame_counter[4];
+      number[3] = model.frame_counter[3];
+      send_frame(sixteen_region_frame(4));
+      send_frame(make_frame(3));
+      drain();
+      check_loss(mark, 4, number[4], 1'b1, {where, ", next summary"});
+      check_loss(mark, 3, number[3], 1'b0, {where, ", summary after"});
+      check_status({where, ", after"});
+
+      // Next summary within the stall, queued after one word is taken
+      where   = "summary dropped within the stall";
+      mark    = received.size();
+      dropped = dropped_total;
+      stall_reports();
+      send_frame(sixteen_region_frame(5));
+      send_frame(sixteen_region_frame(6));
+      number[7] = model.frame_counter[7];
+      send_frame(make_frame(7));
+      idle_pixels(1200);
+      take_one_word();
+      number[0] = model.frame_counter[0];
+      send_frame(make_frame(0));
+      idle_pixels(1200);
+      release_reports();
+      drain();
+      check_dropped(mark, dropped, 7, number[7], where);
+      check_loss(mark, 0, number[0], 1'b1, {where, ", next summary"});
+
+      mark      = received.size();
+      number[7] = model.frame_counter[7];
+      send_frame(make_frame(7));
+      drain();
+      check_loss(mark, 7, number[7], 1'b0, {where, ", summary after"});
+      check_status({where, ", after"});
+    endtask
+
+    // =========================================================================
     // Test: commit
     // =========================================================================
 
@@ -3061,6 +3168,7 @@
         "status":       test_status();
         "wide_frames":  test_wide_frames();
         "backpressure": test_backpressure();
+        "loss_next":    test_loss_next();
         "commit":       test_commit();
         "malformed":    test_malformed();
         "resets":       test_resets();
