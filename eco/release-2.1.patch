diff --git a/rtl/slice/irc_joint_load.sv b/rtl/slice/irc_joint_load.sv
--- a/rtl/slice/irc_joint_load.sv
+++ b/rtl/slice/irc_joint_load.sv
@@ -19,7 +19,8 @@
   output logic [5:0]  ld_index,
   output logic [31:0] ld_data,
   output logic        ld_last,
-  output logic [15:0] ld_tag
+  output logic [15:0] ld_tag,
+  output logic        ld_waiting
 );
 
   import irc_pkg::*;
@@ -155,6 +156,11 @@
   logic emit;
 
   assign running     = state == RUN;
+
+  // A pair waits in WAIT for one cycle in normal operation. ld_waiting is
+  // high in every WAIT cycle in which the engine does not take the load, so
+  // from the first cycle of a wait beyond that one.
+  assign ld_waiting  = state == WAIT && !ld_ready;
   assign term_issue  = running && TERM_STEPS[step];
   assign scale_issue = running && SCALE_STEPS[step];
   assign emit        = running && EMIT_STEPS[step];
diff --git a/rtl/slice/irc_slice.sv b/rtl/slice/irc_slice.sv
--- a/rtl/slice/irc_slice.sv
+++ b/rtl/slice/irc_slice.sv
@@ -222,6 +222,7 @@
   logic [31:0]       ld_data;
   logic              ld_last;
   logic [15:0]       ld_tag;
+  logic              ld_waiting;
   logic              fmt_ready;
   logic              eng_done;
   logic [RES_W-1:0]  eng_result;
@@ -245,7 +246,8 @@
     .ld_index         (ld_index),
     .ld_data          (ld_data),
     .ld_last          (ld_last),
-    .ld_tag           (ld_tag)
+    .ld_tag           (ld_tag),
+    .ld_waiting       (ld_waiting)
   );
 
   irc_ldl_engine #(
@@ -287,6 +289,30 @@
   );
 
   // ==========================================================================
+  // Congestion mark
+  // ==========================================================================
+  // The slice is congested while its engine cannot take its pairs. The mark
+  // is set in every cycle in which the joint load waits for ld_ready beyond
+  // its one normal cycle, and clears only once the joint load is idle and
+  // no pair is unread, so that every pair after it starts on the normal
+  // schedule. cred_paired is high only while the slice is marked and holds
+  // an unread pair, so a credit stall from skew raises no hold.
+  logic              pair_unread;
+  logic              congested;
+  logic              congested_next;
+
+  assign pair_unread    = pair_held || reader_busy;
+  assign congested_next = ld_waiting || (congested && (pair_unread || !pair_ready));
+
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      congested <= 1'b0;
+    end else begin
+      congested <= congested_next;
+    end
+  end
+
+  // ==========================================================================
   // Output port registers
   // ==========================================================================
   always_ff @(posedge clk) begin
@@ -299,7 +325,7 @@
       evt_order_drop <= '0;
     end else begin
       cred_free      <= aligner_cred_free;
-      cred_paired    <= pair_held || reader_busy;
+      cred_paired    <= congested_next && pair_unread;
       evt_result     <= eng_done;
       evt_floor      <= eng_done && eng_tag[16];
       evt_age_drop   <= aligner_age_drop;
diff --git a/rtl/top/irc_regfile.sv b/rtl/top/irc_regfile.sv
--- a/rtl/top/irc_regfile.sv
+++ b/rtl/top/irc_regfile.sv
@@ -54,7 +54,7 @@
   localparam logic [11:0] ADDR_INGRESS_HOLD  = 12'h04C;
 
   localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
-  localparam logic [31:0] VERSION_VALUE      = 32'h0002_0000;
+  localparam logic [31:0] VERSION_VALUE      = 32'h0002_0001;
   localparam logic [15:0] SKETCH_SCALE_RESET = 16'h1000;
   localparam logic [63:0] CARRIER_MAP_RESET  = 64'hFEDC_BA98_FEDC_BA98;
 
diff --git a/tb/irc_tb.sv b/tb/irc_tb.sv
--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -235,6 +235,19 @@
   longint  hold_read_value  = 0;
   longint  hold_read_cycle  = 0;
 
+  // The runs of release 2.1 mark the slices of the RBs whose credits are
+  // being spent. A slice may be past the bound, at a difference of its own
+  // within it, silent at site B, or hold records that a map change stranded.
+  // Each egress stop is flagged, and run_part names the part of a run that
+  // a wrapper's figures belong to.
+  bit [7:0] past_slices      = '0;
+  bit [7:0] partner_slices   = '0;
+  bit [7:0] silent_slices    = '0;
+  bit [7:0] stranded_slices  = '0;
+  bit       egress_stop      = 0;
+  string    run_part         = "";
+  longint   ingress_lag      = 0;
+
   function automatic void begin_phase(string name, bit stall_free);
     phase_name       = name;
     phase_stall_free = stall_free;
@@ -262,6 +275,7 @@
     carrier = int'(entry.header[4:1]);
     taken_record = '{core_cycle, entry.header, record_beats(entry)};
     ->record_taken;
+    if (core_cycle - entry.offer_cycle > ingress_lag) ingress_lag = core_cycle - entry.offer_cycle;
     if (entry.kind != KIND_RECORD) begin
       malformed_in++;
       return;
@@ -2631,10 +2645,13 @@
     localparam int  PAST_CREDIT_RBS  = 16;
     localparam int  PAST_READ_CYCLES = 1500;
     localparam int  PAST_DEADLOCK    = 4000;
+    localparam real PAST_SILENT      = -1.0;
 
     int     past_slice [$];
     real    past_push [$];
+    real    slice_push [8][$];
     real    pushed_push [$];
+    int     owed_keys [$];
     bit     past_running;
     longint past_hold_total;
     longint past_drop_total;
@@ -2642,11 +2659,81 @@
     int     past_window_lost;
     int     past_beyond_paired;
     longint past_widest;
+    int     past_owed_lost;
+    longint past_lag;
+
+    // stream settings, restored by past_defaults
+    string       past_run;
+    real         past_partner;
+    real         window_push [8];
+    bit          past_strict;
+    bit          past_beyond_due;
+    bit          past_drops_checked;
+    bit          past_deadline;
+    bit          past_owed_optional;
+    bit          past_special;
+    int          past_drain;
+    longint      past_next_read;
+    longint      map_change_offset;
+    longint      map_change_at;
+    logic [31:0] map_after [2];
+    longint      stop_offset [$];
+    int          stop_length [$];
+    int          due_age [8];
+    int          due_least [8];
+    int          due_most [8];
+
+    function void past_defaults(string run);
+      past_run           = run;
+      past_partner       = 0.0;
+      past_strict        = 0;
+      past_beyond_due    = 1;
+      past_drops_checked = 1;
+      past_deadline      = 1;
+      past_owed_optional = 0;
+      past_special       = 0;
+      past_drain         = 40000;
+      map_change_offset  = -1;
+      map_change_at      = -1;
+      for (int s = 0; s < 8; s++) window_push[s] = 0.0;
+    endfunction
+
+    function void clear_past_totals();
+      past_hold_total    = 0;
+      past_drop_total    = 0;
+      past_result_total  = 0;
+      past_window_lost   = 0;
+      past_beyond_paired = 0;
+      past_widest        = -1;
+      past_owed_lost     = 0;
+      past_lag           = 0;
+    endfunction
 
+    // RBs in which one slice has a difference of its own, and its column
+    // partner has past_partner
     function void past_rbs(int slice, real difference, int count);
       for (int k = 0; k < count; k++) begin
         past_slice.push_back(slice);
         past_push.push_back(difference);
+        for (int s = 0; s < 8; s++) begin
+          if (slice >= 0 && s == slice) begin
+            slice_push[s].push_back(difference);
+          end else if (slice >= 0 && s == (slice ^ 4)) begin
+            slice_push[s].push_back(past_partner);
+          end else begin
+            slice_push[s].push_back(0.0);
+          end
+        end
+      end
+    endfunction
+
+    // RBs in which each slice has the difference of window_push, 0 for the
+    // common lead and PAST_SILENT for a silent site B
+    function void window_rbs(int count);
+      for (int k = 0; k < count; k++) begin
+        past_slice.push_back(-1);
+        past_push.push_back(0.0);
+        for (int s = 0; s < 8; s++) slice_push[s].push_back(window_push[s]);
       end
     endfunction
 
@@ -2654,49 +2741,113 @@
       return difference > 0.0 && difference <= PAST_PAIRED_LAST;
     endfunction
 
-    // Records that slice drops in the stream: every record beyond the age
-    // limit, site A by age, and any number of those in the window, whose
-    // pairs are sure to form only up to 3,517 cycles apart at the decode.
+    // plan_past counts the records that each slice must drop. A site A
+    // record beyond the age limit or without a partner leaves by age, and
+    // its late partner leaves too. Pairs in the window may lose any number,
+    // because they are sure to form only up to 3,517 cycles apart at the
+    // decode.
     function void past_drops_due(int slice, output int site_a, output int least, output int most);
-      site_a = 0;
-      most   = 0;
-      foreach (past_slice[k]) begin
-        if (past_slice[k] != slice) continue;
-        if (past_push[k] > PAST_PAIRED_LAST) site_a += 2;
-        if (past_push[k] > 0.0) most += 4;
-      end
-      least = 2 * site_a;
+      site_a = due_age[slice];
+      least  = due_least[slice];
+      most   = due_most[slice];
     endfunction
 
     function void plan_past(longint start, real lead);
+      logic [63:0] moved_map;
+      longint      change;
+      moved_map = {map_after[1], map_after[0]};
+      change    = start + map_change_offset;
+      for (int s = 0; s < 8; s++) begin
+        due_age[s]   = 0;
+        due_least[s] = 0;
+        due_most[s]  = 0;
+      end
       foreach (past_slice[k]) begin
         for (int c = 0; c < 16; c++) begin
-          int     seq;
-          int     case_index;
-          int     expectation;
-          bit     deadline;
-          longint release_a;
-          longint release_b;
+          int       seq;
+          int       case_index;
+          int       expectation;
+          int       slice;
+          int       moved_to;
+          bit       deadline;
+          bit       owed;
+          real      push;
+          bit [7:0] slices;
+          longint   release_a;
+          longint   release_b;
           seq         = next_seq[c];
           case_index  = pick_case(0);
           next_seq[c] = (seq + 1) % SLOT_SEQ;
+          slice       = slice_of(c);
+          push        = slice_push[slice][k];
           release_a   = start + longint'(k * MISSION_RB_CYCLES + site_position[0][c]);
           release_b   = start + longint'(k * MISSION_RB_CYCLES + site_position[1][c] + lead);
-          expectation = EXPECT_MANDATORY;
-          deadline    = 1;
-          if (slice_of(c) == past_slice[k]) begin
-            release_b   = start + longint'(k * MISSION_RB_CYCLES + site_position[0][c] + past_push[k]);
+          if (push > 0.0) begin
+            release_b = start + longint'(k * MISSION_RB_CYCLES + site_position[0][c] + push);
+          end
+          expectation = past_owed_optional ? EXPECT_OPTIONAL : EXPECT_MANDATORY;
+          deadline    = past_deadline;
+          slices      = 8'(1 << slice);
+          owed        = 1;
+          if (push > SKEW_LIMIT_CYCLES) begin
             deadline    = 0;
-            expectation = past_pairs(past_push[k]) ? EXPECT_OPTIONAL : EXPECT_NONE;
+            owed        = 0;
+            expectation = past_pairs(push) ? EXPECT_OPTIONAL : EXPECT_NONE;
             pushed_keys.push_back(tag_key(c, seq));
-            pushed_push.push_back(past_push[k]);
+            pushed_push.push_back(push);
+            due_most[slice] += 2;
+            if (!past_pairs(push) && past_beyond_due) begin
+              due_age[slice]++;
+              due_least[slice] += 2;
+            end
+          end else if (push < 0.0) begin
+            deadline    = 0;
+            owed        = 0;
+            expectation = EXPECT_NONE;
+            due_age[slice]++;
+            due_least[slice]++;
+            due_most[slice]++;
           end else begin
             case_keys.push_back(tag_key(c, seq));
           end
-          expect_rb(c, seq, case_index, expectation, 8'(1 << slice_of(c)),
+
+          // The decode sends a record by the map of its own cycle, so a pair
+          // that the change splits leaves a site A record without partner in
+          // the old slice and a late site B record in the new one.
+          moved_to = int'(moved_map[4 * c +: 3]);
+          if (map_change_offset >= 0 && moved_to != slice) begin
+            int side_a;
+            int side_b;
+            side_a = (release_a < change - MAP_GUARD) ? 0 : (release_a > change + MAP_GUARD) ? 1 : -1;
+            side_b = (release_b < change - MAP_GUARD) ? 0 : (release_b > change + MAP_GUARD) ? 1 : -1;
+            if (side_a == 1 && side_b == 1) begin
+              slices = 8'(1 << moved_to);
+            end else if (side_a == 0 && side_b == 1) begin
+              deadline    = 0;
+              owed        = 0;
+              expectation = EXPECT_NONE;
+              due_age[slice]++;
+              due_least[slice]++;
+              due_most[slice]++;
+              due_least[moved_to]++;
+              due_most[moved_to]++;
+            end else if (side_a != 0 || side_b != 0) begin
+              deadline    = 0;
+              owed        = 0;
+              expectation = EXPECT_OPTIONAL;
+              slices      = slices | 8'(1 << moved_to);
+              due_most[slice]++;
+              due_most[moved_to]++;
+            end
+          end
+
+          if (owed) owed_keys.push_back(tag_key(c, seq));
+          expect_rb(c, seq, case_index, expectation, slices,
                     (release_a > release_b) ? release_a : release_b, deadline);
           stage_record(0, c, seq, case_index, release_a, k * 64 + (c % 8) * 2 + c / 8, KIND_RECORD);
-          stage_record(1, c, seq, case_index, release_b, k * 64 + 32 + (c % 8) * 2 + c / 8, KIND_RECORD);
+          if (push >= 0.0) begin
+            stage_record(1, c, seq, case_index, release_b, k * 64 + 32 + (c % 8) * 2 + c / 8, KIND_RECORD);
+          end
         end
       end
     endfunction
@@ -2746,6 +2897,12 @@
       results_at   = core_cycle;
       while (past_running) begin
         settle(16);
+
+        // nothing is owed while the egress is stopped
+        if (ready_mode == READY_LOW) begin
+          records_at = core_cycle;
+          results_at = core_cycle;
+        end
         if (records_in != records_seen ||
             !(in_busy || (ingress_queue.size() > 0 && ingress_queue[0].offer_cycle <= core_cycle))) begin
           records_seen = records_in;
@@ -2765,63 +2922,213 @@
       end
     endtask
 
-    // One stream of the RBs in past_slice and past_push, from empty buffers
+    // slices by the kind of their difference in RB k
+    function void rb_marks(int k, output bit [7:0] past, output bit [7:0] partner, output bit [7:0] silent);
+      past    = '0;
+      partner = '0;
+      silent  = '0;
+      for (int s = 0; s < 8; s++) begin
+        if (slice_push[s][k] > SKEW_LIMIT_CYCLES) begin
+          past[s] = 1'b1;
+        end else if (slice_push[s][k] > 0.0) begin
+          partner[s] = 1'b1;
+        end else if (slice_push[s][k] < 0.0) begin
+          silent[s] = 1'b1;
+        end
+      end
+    endfunction
+
+    function string rb_text(int k);
+      string text;
+      bit    alike;
+      text  = "";
+      alike = 1;
+      for (int s = 1; s < 8; s++) begin
+        if (slice_push[s][k] != slice_push[0][k]) alike = 0;
+      end
+      if (alike && slice_push[0][k] > 0.0) return $sformatf("every slice at %0.0f", slice_push[0][k]);
+      for (int s = 0; s < 8; s++) begin
+        if (slice_push[s][k] == 0.0) continue;
+        if (text != "") text = {text, ", "};
+        if (slice_push[s][k] < 0.0) begin
+          text = {text, $sformatf("slice %0d silent", s)};
+        end else begin
+          text = {text, $sformatf("slice %0d at %0.0f", s, slice_push[s][k])};
+        end
+      end
+      return (text == "") ? "within the bound" : text;
+    endfunction
+
+    // A phase is free of stalls unless a slice pairs past the bound or has
+    // a difference or a silent site of its own. Streams with a map change or
+    // an egress stop have no such phase.
+    function bit rb_stall_free(int k);
+      if (past_special) return 0;
+      for (int s = 0; s < 8; s++) begin
+        if (slice_push[s][k] != 0.0 && slice_push[s][k] <= PAST_PAIRED_LAST) return 0;
+      end
+      return 1;
+    endfunction
+
+    function bit rb_same(int k, int other);
+      if (past_slice[k] != past_slice[other]) return 0;
+      for (int s = 0; s < 8; s++) begin
+        if (slice_push[s][k] != slice_push[s][other]) return 0;
+      end
+      return 1;
+    endfunction
+
+    function real slice_position(int slice);
+      real first;
+      first = MISSION_RB_CYCLES;
+      for (int c = 0; c < 16; c++) begin
+        if (slice_of(c) == slice && site_position[0][c] < first) first = site_position[0][c];
+      end
+      return first;
+    endfunction
+
+    // A slice spends the credits of RB k at its own place in the RB, so a
+    // phase starts at the first slice that turns special and ends after the
+    // last slice that turns back.
+    function real mark_offset(int from, int to);
+      real starting;
+      real changing;
+      real ending;
+      starting = MISSION_RB_CYCLES;
+      changing = MISSION_RB_CYCLES;
+      ending   = -1.0;
+      for (int s = 0; s < 8; s++) begin
+        bit  was;
+        bit  now;
+        real place;
+        was   = from >= 0 && slice_push[s][from] != 0.0;
+        now   = slice_push[s][to] != 0.0;
+        place = slice_position(s);
+        if (!was && now && place < starting) starting = place;
+        if (was && now && slice_push[s][from] != slice_push[s][to] && place < changing) changing = place;
+        if (was && !now && place > ending) ending = place;
+      end
+      if (starting < MISSION_RB_CYCLES) return starting;
+      if (changing < MISSION_RB_CYCLES) return changing;
+      if (ending >= 0.0) return ending;
+      return 0.0;
+    endfunction
+
+    task change_map();
+      longint      planned;
+      bit [7:0]    moved;
+      logic [63:0] moved_map;
+      planned       = map_change_at;
+      map_change_at = -1;
+      moved_map     = {map_after[1], map_after[0]};
+      moved         = '0;
+      for (int c = 0; c < 16; c++) begin
+        if (int'(moved_map[4 * c +: 3]) != slice_of(c)) begin
+          moved[slice_of(c)]                 = 1'b1;
+          moved[int'(moved_map[4 * c +: 3])] = 1'b1;
+        end
+      end
+      if (map_after[0] !== map_value[0]) reg_write(REG_CARRIER_MAP0, map_after[0]);
+      if (map_after[1] !== map_value[1]) reg_write(REG_CARRIER_MAP1, map_after[1]);
+      if (core_cycle > planned + MAP_GUARD / 2) begin
+        fail($sformatf("map write took until cycle %0d, planned at %0d", core_cycle, planned));
+      end
+      stranded_slices = moved;
+      note($sformatf("carrier map %08h %08h from cycle %0d, slices %08b hold stranded records", map_value[1],
+                     map_value[0], axil_write_effect, moved));
+    endtask
+
+    // INGRESS_HOLD reads and the map change, in their order, up to cycle last
+    task stream_until(longint last);
+      bit more;
+      more = 1;
+      while (more) begin
+        if (map_change_at >= 0 && map_change_at < past_next_read && map_change_at < last) begin
+          wait_until(map_change_at);
+          change_map();
+        end else if (past_next_read < last) begin
+          wait_until(past_next_read);
+          read_ingress_hold();
+          past_next_read = core_cycle + PAST_READ_CYCLES;
+        end else begin
+          more = 0;
+        end
+      end
+      wait_until(last);
+    endtask
+
+    task egress_stops(longint start);
+      longint offsets [$];
+      int     lengths [$];
+      offsets = stop_offset;
+      lengths = stop_length;
+      foreach (offsets[i]) begin
+        wait_until(start + offsets[i]);
+        ready_mode  = READY_LOW;
+        egress_stop = 1;
+        note($sformatf("egress stopped for %0d cycles", lengths[i]));
+        settle(lengths[i]);
+        ready_mode  = READY_HIGH;
+        egress_stop = 0;
+      end
+    endtask
+
+    // One stream of the RBs in past_slice and slice_push, from empty buffers
     // to empty buffers. The wrapper judges each stretch of RBs by the
     // difference of the RBs 16 earlier, whose credits they spend.
     task past_stream(string name);
       longint   start;
-      longint   next_read;
       longint   widest;
       int       turn;
-      int       slice;
+      int       last;
       int       drops;
       int       lost;
       int       paired;
-      real      push;
+      int       owed_lost;
       bit [7:0] done;
       case_keys.delete();
       pushed_keys.delete();
       pushed_push.delete();
+      owed_keys.delete();
       clear_counters();
       hold_clear_cycle = axil_write_effect;
       ->hold_clear;
+      ingress_lag = 0;
 
       start = core_cycle + 2;
       plan_past(start, site_b_lead(SKEW_LIMIT_CYCLES - PAIRED_GUARD));
       commit_stage();
+      map_change_at = (map_change_offset >= 0) ? start + map_change_offset : -1;
       past_running = 1;
       fork
         watch_progress();
       join_none
+      if (stop_offset.size() > 0) begin
+        fork
+          egress_stops(start);
+        join_none
+      end
 
-      next_read = core_cycle + PAST_READ_CYCLES;
-      turn      = -1;
-      slice     = -1;
-      push      = 0.0;
-      done      = '0;
+      // the first RBs spend no credit a second time
+      begin_phase($sformatf("%s %s first credits", past_run, name), !past_special);
+      past_next_read = core_cycle + PAST_READ_CYCLES;
+      turn  = -1;
+      last  = -1;
+      done  = '0;
       for (int k = PAST_CREDIT_RBS; k < past_slice.size() + PAST_CREDIT_RBS; k++) begin
         longint mark;
-        int     credit_slice;
-        real    credit_push;
-        credit_slice = past_slice[k - PAST_CREDIT_RBS];
-        credit_push  = past_push[k - PAST_CREDIT_RBS];
-        if (credit_slice == slice && credit_push == push) continue;
-        slice = credit_slice;
-        push  = credit_push;
+        int     rb;
+        int     slice;
+        rb = k - PAST_CREDIT_RBS;
+        if (last >= 0 && rb_same(rb, last)) continue;
         mark  = start + longint'(k * MISSION_RB_CYCLES - MISSION_RB_CYCLES / 2.0);
-        if (slice >= 0) mark += longint'(site_position[0][slice]);
-        while (next_read < mark) begin
-          wait_until(next_read);
-          read_ingress_hold();
-          next_read = core_cycle + PAST_READ_CYCLES;
-        end
-        wait_until(mark);
+        mark += longint'(mark_offset(last, rb));
+        last  = rb;
+        slice = past_slice[rb];
+        stream_until(mark);
         pushed_slice = slice;
-        if (slice < 0) begin
-          begin_phase($sformatf("past_bound %s within the bound", name), 1);
-        end else begin
-          begin_phase($sformatf("past_bound %s slice %0d at %0.0f", name, slice, push), !past_pairs(push));
-        end
+        rb_marks(rb, past_slices, partner_slices, silent_slices);
+        begin_phase($sformatf("%s %s %s", past_run, name, rb_text(rb)), rb_stall_free(rb));
 
         // a turn ends within the bound, with all its drops counted
         if (slice >= 0 && slice != turn) begin
@@ -2831,20 +3138,28 @@
         if (slice >= 0) done[slice] = 1'b0;
         if (turn >= 0 && slice < 0) done[turn] = 1'b1;
       end
-      wait_results(40000);
+      stream_until(start + longint'((past_slice.size() + PAST_CREDIT_RBS) * MISSION_RB_CYCLES));
+      wait_results(past_drain);
       settle(AGE_LIMIT + 600);
-      past_running = 0;
-      pushed_slice = -1;
-      begin_phase($sformatf("past_bound %s drained", name), 1);
+      past_running    = 0;
+      pushed_slice    = -1;
+      past_slices     = '0;
+      partner_slices  = '0;
+      silent_slices   = '0;
+      stranded_slices = '0;
+      begin_phase($sformatf("%s %s drained", past_run, name), 1);
 
       // stream totals
       read_counters();
       read_ingress_hold();
       done = '0;
-      foreach (past_slice[k]) begin
-        if (past_slice[k] >= 0) done[past_slice[k]] = 1'b1;
+      for (int s = 0; s < 8; s++) begin
+        if (due_most[s] > 0) done[s] = 1'b1;
+        for (int k = 0; k < slice_push[s].size(); k++) begin
+          if (slice_push[s][k] != 0.0) done[s] = 1'b1;
+        end
       end
-      check_past_drops(done, $sformatf("after the %s", name));
+      if (past_drops_checked) check_past_drops(done, $sformatf("after the %s", name));
       check_count("DROP_UNMAPPED", count_unmapped, 0);
       check_conservation();
 
@@ -2860,34 +3175,84 @@
         if (past_pairs(pushed_push[i]) && expected[pushed_keys[i]].seen == 0) lost++;
         if (!past_pairs(pushed_push[i]) && expected[pushed_keys[i]].seen > 0) paired++;
       end
+      owed_lost = 0;
+      foreach (owed_keys[i]) begin
+        if (expected[owed_keys[i]].seen == 0) owed_lost++;
+      end
       drops = 0;
       for (int s = 0; s < 8; s++) drops += count_age[s] + count_order[s];
-      note($sformatf("past_bound %s: %0d results, %0d pushed pairs in the window lost, %0d planned beyond %0.0f cycles paired, %0d drops, INGRESS_HOLD %0d, widest pair within the bound %0d cycles at the ingress",
-                     name, results_since_clear(), lost, paired, PAST_PAIRED_LAST, drops, count_ingress_hold, widest));
+      note($sformatf("%s %s: %0d results, %0d pushed pairs in the window lost, %0d planned beyond %0.0f cycles paired, %0d drops, INGRESS_HOLD %0d, widest pair within the bound %0d cycles at the ingress",
+                     past_run, name, results_since_clear(), lost, paired, PAST_PAIRED_LAST, drops, count_ingress_hold,
+                     widest));
+      if (past_run != "past_bound") begin
+        note($sformatf("%s %s: ingress lag up to %0d cycles, %0d pairs within the bound lost, DROP_AGE %0d %0d %0d %0d %0d %0d %0d %0d, DROP_ORDER %0d %0d %0d %0d %0d %0d %0d %0d",
+                       past_run, name, ingress_lag, owed_lost, count_age[0], count_age[1], count_age[2], count_age[3],
+                       count_age[4], count_age[5], count_age[6], count_age[7], count_order[0], count_order[1],
+                       count_order[2], count_order[3], count_order[4], count_order[5], count_order[6],
+                       count_order[7]));
+        lost_list(8);
+      end
+      if (past_strict && paired > 0) begin
+        fail($sformatf("%s %s: %0d pairs planned beyond %0.0f cycles paired", past_run, name, paired,
+                       PAST_PAIRED_LAST));
+      end
       past_hold_total    += count_ingress_hold;
       past_drop_total    += drops;
       past_result_total  += results_since_clear();
       past_window_lost   += lost;
       past_beyond_paired += paired;
+      past_owed_lost     += owed_lost;
       if (widest > past_widest) past_widest = widest;
+      if (ingress_lag > past_lag) past_lag = ingress_lag;
       past_slice.delete();
       past_push.delete();
-    endtask
+      for (int s = 0; s < 8; s++) slice_push[s].delete();
+      stop_offset.delete();
+      stop_length.delete();
+      map_change_offset = -1;
+    endtask
+
+    // the first pairs within the bound that gave no result
+    function void lost_list(int limit);
+      int listed;
+      listed = 0;
+      foreach (owed_keys[i]) begin
+        int key;
+        key = owed_keys[i];
+        if (expected[key].seen > 0) continue;
+        if (listed < limit) begin
+          note($sformatf("lost: carrier %0d group %0d rb %0d, records accepted at cycles %0d and %0d", key >> 12,
+                         (key >> 9) & 7, key & 511, expected[key].done_cycle[0], expected[key].done_cycle[1]));
+        end
+        listed++;
+      end
+    endfunction
 
-    task test_past_bound();
+    function void report_past(string prefix);
+      $display("FIGURE %s_ingress_hold %0d", prefix, past_hold_total);
+      $display("FIGURE %s_drops %0d", prefix, past_drop_total);
+      $display("FIGURE %s_results %0d", prefix, past_result_total);
+      $display("FIGURE %s_window_pairs_lost %0d", prefix, past_window_lost);
+      $display("FIGURE %s_beyond_pairs_paired %0d", prefix, past_beyond_paired);
+      $display("FIGURE %s_widest_pair_within_bound_cycles %0d", prefix, past_widest);
+      if (past_run != "past_bound") begin
+        $display("FIGURE %s_pairs_within_bound_lost %0d", prefix, past_owed_lost);
+        $display("FIGURE %s_ingress_lag_cycles %0d", prefix, past_lag);
+      end
+    endfunction
+
+    // The steps of the slices in the mask, each from empty buffers, and
+    // their sweep in one stream
+    task past_bound_run(bit [7:0] slices);
       string part;
       if (!$value$plusargs("past_part=%s", part)) part = "all";
       ready_mode = READY_HIGH;
       paired_positions();
-      past_hold_total    = 0;
-      past_drop_total    = 0;
-      past_result_total  = 0;
-      past_window_lost   = 0;
-      past_beyond_paired = 0;
-      past_widest        = -1;
+      clear_past_totals();
 
       if (part != "sweep") begin
         for (int s = 0; s < 8; s++) begin
+          if (!slices[s]) continue;
           for (int step = 0; step < PAST_STEPS; step++) begin
             past_rbs(s, PAST_DIFFERENCE[step], PAST_STEP_RBS);
             if (step == PAST_STEPS - 1) past_rbs(-1, 0.0, PAST_RETURN_RBS);
@@ -2897,19 +3262,215 @@
       end
       if (part != "steps") begin
         for (int s = 0; s < 8; s++) begin
+          if (!slices[s]) continue;
           for (int step = 0; step < PAST_STEPS; step++) past_rbs(s, PAST_DIFFERENCE[step], PAST_SWEEP_RBS);
           past_rbs(-1, 0.0, PAST_RETURN_RBS);
         end
         past_stream("sweep");
       end
       end_phase();
+      report_past(past_run);
+    endtask
+
+    task test_past_bound();
+      past_defaults("past_bound");
+      past_bound_run(8'hFF);
+    endtask
+
+    // --------------------------------------------------------------------------
+    // the hold rule of release 2.1 past the bound
+    // --------------------------------------------------------------------------
+    // The pushed slice's column partner sends at the bound itself, exactly
+    // 3,441 cycles apart. With +past_slices=MASK only those slices are pushed.
+    task test_past_bound_21();
+      bit [7:0] slices;
+      if (!$value$plusargs("past_slices=%h", slices)) slices = 8'hFF;
+      past_defaults("past_bound_21");
+      past_partner = SKEW_LIMIT_CYCLES;
+      past_strict  = 1;
+      run_part     = "past_bound_21";
+      past_bound_run(slices);
+    endtask
+
+    // One slice sends site A alone while two slices of other columns step
+    // through the window, then return within the bound.
+    localparam int  WINDOW_SILENT_SLICE = 3;
+    localparam int  WINDOW_PUSHED [2]   = '{2, 5};
+    localparam int  WINDOW_STEPS        = 5;
+    localparam real WINDOW_DIFFERENCE [WINDOW_STEPS] = '{3504.0, 3512.0, 3520.0, 3536.0, 3548.0};
+    localparam int  WINDOW_STEP_RBS     = 12;
+
+    task test_silent_window();
+      past_defaults("silent_window");
+      past_strict = 1;
+      run_part    = "silent_window";
+      ready_mode  = READY_HIGH;
+      paired_positions();
+      clear_past_totals();
+      window_push[WINDOW_SILENT_SLICE] = PAST_SILENT;
+      for (int step = 0; step < WINDOW_STEPS; step++) begin
+        foreach (WINDOW_PUSHED[i]) window_push[WINDOW_PUSHED[i]] = WINDOW_DIFFERENCE[step];
+        window_rbs(WINDOW_STEP_RBS);
+      end
+      foreach (WINDOW_PUSHED[i]) window_push[WINDOW_PUSHED[i]] = 0.0;
+      window_rbs(PAST_RETURN_RBS);
+      past_stream("window");
+      end_phase();
+      report_past(run_part);
+    endtask
+
+    // Several slices past the bound at once, each step from empty buffers.
+    // With three or four slices the ingress has no spare time left, so the
+    // pairs within the bound owe no result there and their losses are only
+    // reported.
+    localparam int  TWO_PAST_STEPS = 2;
+    localparam real TWO_PAST_DIFFERENCE [TWO_PAST_STEPS] = '{3520.0, 3536.0};
+
+    task two_past_case(string part, bit [7:0] slices, bit figures_only);
+      past_defaults("two_past");
+      past_strict        = 1;
+      past_owed_optional = figures_only;
+      past_deadline      = !figures_only;
+      past_drops_checked = !figures_only;
+      past_special       = figures_only;
+      run_part           = {"two_past_", part};
+      clear_past_totals();
+      for (int step = 0; step < TWO_PAST_STEPS; step++) begin
+        for (int s = 0; s < 8; s++) window_push[s] = slices[s] ? TWO_PAST_DIFFERENCE[step] : 0.0;
+        window_rbs(PAST_STEP_RBS);
+        if (step == TWO_PAST_STEPS - 1) begin
+          for (int s = 0; s < 8; s++) window_push[s] = 0.0;
+          window_rbs(PAST_RETURN_RBS);
+        end
+        past_stream($sformatf("%s slices %08b at %0.0f", part, slices, TWO_PAST_DIFFERENCE[step]));
+      end
+      end_phase();
+      report_past(run_part);
+    endtask
+
+    task test_two_past();
+      ready_mode = READY_HIGH;
+      paired_positions();
+      two_past_case("a", 8'b0100_1000, 0);
+      two_past_case("b", 8'b1000_1000, 0);
+      two_past_case("c3", 8'b1000_1100, 1);
+      two_past_case("c4", 8'b1100_1100, 1);
+    endtask
+
+    // Carriers 8 to 15 move on by one slice while records flow, so every
+    // slice keeps two carriers and holds stranded records of both.
+    localparam int          REMAP_RBS    = 40;
+    localparam int          REMAP_AT_RB  = 16;
+    localparam logic [31:0] MAP1_ROTATED = 32'h8FED_CBA9;
+
+    task test_remap_mid();
+      past_defaults("remap_mid");
+      past_special = 1;
+      run_part     = "remap_mid";
+      ready_mode   = READY_HIGH;
+      paired_positions();
+      clear_past_totals();
+      window_rbs(REMAP_RBS);
+      map_after[0]      = MAP0_RESET;
+      map_after[1]      = MAP1_ROTATED;
+      map_change_offset = longint'(REMAP_AT_RB * MISSION_RB_CYCLES);
+      past_stream("rotation");
+      restore_map();
+      end_phase();
+      report_past(run_part);
+    endtask
+
+    // Egress stops while records that can only leave by age are in the
+    // buffers of slice 3: its site B silent, its pairs 3,600 cycles apart, or
+    // carriers 11 and 15 swapped between slices 3 and 7. Pairs past the
+    // bound may still form here, because the stops raise holds.
+    localparam int          STOP_AGE_SLICE  = 3;
+    localparam int          STOP_AGE_RBS    = 40;
+    localparam int          STOP_AGE_STOPS  = 4;
+    localparam int          STOP_AGE_AT [STOP_AGE_STOPS]     = '{6, 9, 13, 19};
+    localparam int          STOP_AGE_LENGTH [STOP_AGE_STOPS] = '{200, 200, 1000, 3000};
+    localparam real         STOP_AGE_PUSH   = 3600.0;
+    localparam int          STOP_AGE_MAP_RB = 12;
+    localparam logic [31:0] MAP1_SWAPPED    = 32'hBEDC_FA98;
+
+    task stop_age_case(string part);
+      past_defaults("stop_age");
+      past_beyond_due = 0;
+      past_deadline   = 0;
+      past_special    = 1;
+      run_part        = {"stop_age_", part};
+      clear_past_totals();
+      case (part)
+        "a": window_push[STOP_AGE_SLICE] = PAST_SILENT;
+        "b": window_push[STOP_AGE_SLICE] = STOP_AGE_PUSH;
+        default: begin
+          map_after[0]      = MAP0_RESET;
+          map_after[1]      = MAP1_SWAPPED;
+          map_change_offset = longint'(STOP_AGE_MAP_RB * MISSION_RB_CYCLES);
+        end
+      endcase
+      window_rbs(STOP_AGE_RBS);
+      for (int i = 0; i < STOP_AGE_STOPS; i++) begin
+        stop_offset.push_back(longint'(STOP_AGE_AT[i] * MISSION_RB_CYCLES));
+        stop_length.push_back(STOP_AGE_LENGTH[i]);
+      end
+      past_stream($sformatf("part %s", part));
+      if (part == "c") restore_map();
+      end_phase();
+      report_past(run_part);
+    endtask
 
-      $display("FIGURE past_bound_ingress_hold %0d", past_hold_total);
-      $display("FIGURE past_bound_drops %0d", past_drop_total);
-      $display("FIGURE past_bound_results %0d", past_result_total);
-      $display("FIGURE past_bound_window_pairs_lost %0d", past_window_lost);
-      $display("FIGURE past_bound_beyond_pairs_paired %0d", past_beyond_paired);
-      $display("FIGURE past_bound_widest_pair_within_bound_cycles %0d", past_widest);
+    task test_stop_age();
+      string part;
+      if (!$value$plusargs("stop_part=%s", part)) part = "all";
+      ready_mode = READY_HIGH;
+      paired_positions();
+      if (part == "all" || part == "a") stop_age_case("a");
+      if (part == "all" || part == "b") stop_age_case("b");
+      if (part == "all" || part == "c") stop_age_case("c");
+    endtask
+
+    // Every pair exactly at the bound, in case (c) and in case (a), while
+    // the egress stops for a long time and the backlog drains after it.
+    localparam int STOP_BOUND_LENGTHS = 2;
+    localparam int STOP_BOUND_LENGTH [STOP_BOUND_LENGTHS] = '{20000, 60000};
+    localparam int STOP_BOUND_LEAD_RBS  = 16;
+    localparam int STOP_BOUND_AFTER_RBS = 16;
+    localparam int STOP_BOUND_DRAIN     = 400000;
+
+    task stop_bound_case(int order, int length);
+      int rbs;
+      past_defaults("stop_bound");
+      past_deadline = 0;
+      past_special  = 1;
+      past_drain    = STOP_BOUND_DRAIN;
+      run_part      = $sformatf("stop_bound_%s_%0d", (order == 2) ? "c" : "a", length);
+      if (order == 2) begin
+        paired_positions();
+      end else begin
+        spread_positions(0);
+      end
+      clear_past_totals();
+      for (int s = 0; s < 8; s++) window_push[s] = SKEW_LIMIT_CYCLES;
+      rbs = STOP_BOUND_LEAD_RBS + int'($ceil(length / MISSION_RB_CYCLES)) + STOP_BOUND_AFTER_RBS;
+      window_rbs(rbs);
+      stop_offset.push_back(longint'(STOP_BOUND_LEAD_RBS * MISSION_RB_CYCLES));
+      stop_length.push_back(length);
+      past_stream($sformatf("case (%s) stop of %0d cycles", (order == 2) ? "c" : "a", length));
+      end_phase();
+      report_past(run_part);
+    endtask
+
+    // +stop_part=short runs case (c) with the shorter stop alone.
+    task test_stop_bound();
+      string part;
+      if (!$value$plusargs("stop_part=%s", part)) part = "all";
+      ready_mode = READY_HIGH;
+      stop_bound_case(2, STOP_BOUND_LENGTH[0]);
+      if (part == "short") return;
+      stop_bound_case(2, STOP_BOUND_LENGTH[1]);
+      stop_bound_case(0, STOP_BOUND_LENGTH[0]);
+      stop_bound_case(0, STOP_BOUND_LENGTH[1]);
     endtask
 
     task finish_run();
@@ -2953,14 +3514,20 @@
     void'($urandom(seed));
     link_phase_ns = real'($urandom % 2560) / 1000.0;
     case (test_name)
-      "resets":       watchdog_us = 80.0;
-      "remap":        watchdog_us = 80.0;
-      "two_carriers": watchdog_us = 160.0;
-      "pair_skew":    watchdog_us = 120.0;
-      "credit_peak":  watchdog_us = 160.0;
-      "silent_site":  watchdog_us = 120.0;
-      "past_bound":   watchdog_us = 1500.0;
-      default:        watchdog_us = 60.0;
+      "resets":        watchdog_us = 80.0;
+      "remap":         watchdog_us = 80.0;
+      "two_carriers":  watchdog_us = 160.0;
+      "pair_skew":     watchdog_us = 120.0;
+      "credit_peak":   watchdog_us = 160.0;
+      "silent_site":   watchdog_us = 120.0;
+      "past_bound":    watchdog_us = 1500.0;
+      "past_bound_21": watchdog_us = 1500.0;
+      "silent_window": watchdog_us = 200.0;
+      "two_past":      watchdog_us = 600.0;
+      "remap_mid":     watchdog_us = 200.0;
+      "stop_age":      watchdog_us = 400.0;
+      "stop_bound":    watchdog_us = 2500.0;
+      default:         watchdog_us = 60.0;
     endcase
     runs.load_cases();
     runs.init_state();
@@ -2992,6 +3559,12 @@
       "credit_peak":    runs.test_credit_peak();
       "silent_site":    runs.test_silent_site();
       "past_bound":     runs.test_past_bound();
+      "past_bound_21":  runs.test_past_bound_21();
+      "silent_window":  runs.test_silent_window();
+      "two_past":       runs.test_two_past();
+      "remap_mid":      runs.test_remap_mid();
+      "stop_age":       runs.test_stop_age();
+      "stop_bound":     runs.test_stop_bound();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
     runs.finish_run();
diff --git a/tb/irc_tb_pkg.sv b/tb/irc_tb_pkg.sv
--- a/tb/irc_tb_pkg.sv
+++ b/tb/irc_tb_pkg.sv
@@ -57,7 +57,7 @@
   localparam logic [11:0] REG_SLICE_BASE     = 12'h100;
 
   localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
-  localparam logic [31:0] VERSION_VALUE      = 32'h0002_0000;
+  localparam logic [31:0] VERSION_VALUE      = 32'h0002_0001;
   localparam logic [31:0] MAP0_RESET         = 32'hFEDC_BA98;
   localparam logic [31:0] MAP1_RESET         = 32'hFEDC_BA98;
   localparam bit [15:0]   MAPPED_CARRIERS    = 16'hFFFF;
