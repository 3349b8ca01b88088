diff --git a/rtl/top/irc_event_counters.sv b/rtl/top/irc_event_counters.sv
index f191f31..3b99e5e 100644
--- a/rtl/top/irc_event_counters.sv
+++ b/rtl/top/irc_event_counters.sv
@@ -12,13 +12,17 @@ module irc_event_counters (
   input  logic [7:0]       evt_floor,
   input  logic [15:0]      evt_age_drop,
   input  logic [15:0]      evt_order_drop,
+  input  logic             evt_egress_stall,
+  input  logic             evt_ingress_hold,
 
   output logic [31:0]      count_malformed,
   output logic [31:0]      count_unmapped,
   output logic [7:0][31:0] count_results,
   output logic [7:0][31:0] count_floored,
   output logic [7:0][31:0] count_age_drop,
-  output logic [7:0][31:0] count_order_drop
+  output logic [7:0][31:0] count_order_drop,
+  output logic [31:0]      count_egress_stall,
+  output logic [31:0]      count_ingress_hold
 );
 
   logic        clear_seen;
@@ -29,6 +33,8 @@ module irc_event_counters (
   logic [7:0]  floor_q;
   logic [15:0] age_drop_q;
   logic [15:0] order_drop_q;
+  logic        egress_stall_q;
+  logic        ingress_hold_q;
 
   // input registers
   always_ff @(posedge clk) begin
@@ -99,4 +105,25 @@ module irc_event_counters (
     end
   end
 
+  // Stall counters
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      egress_stall_q <= 1'b0;
+      ingress_hold_q <= 1'b0;
+    end else begin
+      egress_stall_q <= evt_egress_stall;
+      ingress_hold_q <= evt_ingress_hold;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_egress_stall <= '0;
+      count_ingress_hold <= '0;
+    end else begin
+      count_egress_stall <= clear ? 32'(egress_stall_q) : count_egress_stall + 32'(egress_stall_q);
+      count_ingress_hold <= clear ? 32'(ingress_hold_q) : count_ingress_hold + 32'(ingress_hold_q);
+    end
+  end
+
 endmodule
diff --git a/rtl/top/irc_regfile.sv b/rtl/top/irc_regfile.sv
index bd112fc..627014a 100644
--- a/rtl/top/irc_regfile.sv
+++ b/rtl/top/irc_regfile.sv
@@ -33,7 +33,9 @@ module irc_regfile (
   input  logic [7:0][31:0] count_results,
   input  logic [7:0][31:0] count_floored,
   input  logic [7:0][31:0] count_age_drop,
-  input  logic [7:0][31:0] count_order_drop
+  input  logic [7:0][31:0] count_order_drop,
+  input  logic [31:0]      count_egress_stall,
+  input  logic [31:0]      count_ingress_hold
 );
 
   // ==========================================================================
@@ -48,9 +50,11 @@ module irc_regfile (
   localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h030;
   localparam logic [11:0] ADDR_DROP_MALFORM  = 12'h040;
   localparam logic [11:0] ADDR_DROP_UNMAPPED = 12'h044;
+  localparam logic [11:0] ADDR_EGRESS_STALL  = 12'h048;
+  localparam logic [11:0] ADDR_INGRESS_HOLD  = 12'h04C;
 
   localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
-  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
+  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0001;
   localparam logic [15:0] SKETCH_SCALE_RESET = 16'h1000;
   localparam logic [63:0] CARRIER_MAP_RESET  = 64'h0000_0000_FEDC_BA98;
 
@@ -131,6 +135,8 @@ module irc_regfile (
                     (aw_addr == ADDR_VERSION) |
                     (aw_addr == ADDR_DROP_MALFORM) |
                     (aw_addr == ADDR_DROP_UNMAPPED) |
+                    (aw_addr == ADDR_EGRESS_STALL) |
+                    (aw_addr == ADDR_INGRESS_HOLD) |
                     ((aw_addr[11:7] == 5'b0001_0) & (aw_addr[1:0] == 2'b00));
 
   always_ff @(posedge clk) begin
@@ -194,6 +200,8 @@ module irc_regfile (
       ADDR_COUNTER_CLEAR: read_value = 32'd0;
       ADDR_DROP_MALFORM:  read_value = count_malformed;
       ADDR_DROP_UNMAPPED: read_value = count_unmapped;
+      ADDR_EGRESS_STALL:  read_value = count_egress_stall;
+      ADDR_INGRESS_HOLD:  read_value = count_ingress_hold;
       default: begin
         if (s_axil_araddr[11:7] == 5'b0001_0 && s_axil_araddr[1:0] == 2'b00) begin
           case (s_axil_araddr[3:2])
diff --git a/rtl/top/irc_top.sv b/rtl/top/irc_top.sv
index c5e5a3e..dc399b9 100644
--- a/rtl/top/irc_top.sv
+++ b/rtl/top/irc_top.sv
@@ -113,6 +113,8 @@ module irc_top
   logic [7:0][31:0] count_floored;
   logic [7:0][31:0] count_age_drop;
   logic [7:0][31:0] count_order_drop;
+  logic [31:0]      count_egress_stall;
+  logic [31:0]      count_ingress_hold;
 
   irc_regfile u_regfile (
     .clk              (ctl_clk),
@@ -143,7 +145,9 @@ module irc_top
     .count_results    (count_results),
     .count_floored    (count_floored),
     .count_age_drop   (count_age_drop),
-    .count_order_drop (count_order_drop)
+    .count_order_drop (count_order_drop),
+    .count_egress_stall (count_egress_stall),
+    .count_ingress_hold (count_ingress_hold)
   );
 
   irc_config_stage u_config_stage (
@@ -333,12 +337,16 @@ module irc_top
     .evt_floor        (evt_floor_bits),
     .evt_age_drop     (evt_age_bits),
     .evt_order_drop   (evt_order_bits),
+    .evt_egress_stall (egr_valid & ~egr_ready),
+    .evt_ingress_hold (bus_hold[0]),
     .count_malformed  (count_malformed),
     .count_unmapped   (count_unmapped),
     .count_results    (count_results),
     .count_floored    (count_floored),
     .count_age_drop   (count_age_drop),
-    .count_order_drop (count_order_drop)
+    .count_order_drop (count_order_drop),
+    .count_egress_stall (count_egress_stall),
+    .count_ingress_hold (count_ingress_hold)
   );
 
   // ==========================================================================
diff --git a/tb/irc_tb.sv b/tb/irc_tb.sv
index e23542d..d44e6bb 100644
--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -167,6 +167,7 @@ module irc_tb;
   int          seen_floored [8];
   int          seen_carrier [16];
   int          results_total;
+  longint      seen_stalls;
 
   longint      result_cycles [8][$];
   longint      egress_beat_cycles [$];
@@ -182,6 +183,7 @@ module irc_tb;
   function automatic void clear_tallies();
     records_in   = 0;
     malformed_in = 0;
+    seen_stalls  = 0;
     for (int s = 0; s < 8; s++) begin
       seen_results[s] = 0;
       seen_floored[s] = 0;
@@ -340,6 +342,9 @@ module irc_tb;
       prev_valid   = 0;
     end else begin
       core_reset_edges = 0;
+      if (egr_valid === 1'b1 && egr_ready === 1'b0) begin
+        seen_stalls++;
+      end
       if (checks_armed) begin
         if (prev_valid && !prev_ready &&
             (egr_valid !== 1'b1 || egr_data !== prev_data || egr_tag !== prev_tag ||
@@ -499,6 +504,8 @@ module irc_tb;
   // ==========================================================================
   longint axil_w_cycle;
   longint axil_ar_cycle;
+  longint axil_ar_stalls;
+  longint axil_write_effect;
   int     ctl_reset_edges = 0;
   bit     prev_bvalid     = 0;
   bit     prev_bready     = 0;
@@ -602,6 +609,7 @@ module irc_tb;
       do @(ctl_edge); while (!ar_fire);
       axil_ar_cycle = core_cycle;
       #(DRIVE_SKEW_NS);
+      axil_ar_stalls = seen_stalls;
       s_axil_arvalid = 1'b0;
       s_axil_araddr  = 12'($urandom);
       repeat (read_r_wait) @(ctl_edge);
@@ -629,6 +637,12 @@ module irc_tb;
       prev_rvalid = 0;
     end else begin
       ctl_reset_edges = 0;
+
+      // A write takes effect at the edge that raises bvalid, which is the
+      // previous ctl_clk edge when the rise is first sampled here.
+      if (s_axil_bvalid === 1'b1 && !prev_bvalid) begin
+        axil_write_effect = core_cycle - 2;
+      end
       if (checks_armed && prev_bvalid && !prev_bready &&
           (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp)) begin
         fail("s_axil_bvalid or bresp changed before bready");
@@ -656,6 +670,8 @@ module irc_tb;
   logic [31:0] count_floored [8];
   logic [31:0] count_age [8];
   logic [31:0] count_order [8];
+  logic [31:0] count_egress_stall;
+  logic [31:0] count_ingress_hold;
 
   // ==========================================================================
   // Resets
@@ -1014,6 +1030,8 @@ module irc_tb;
         axil_read(slice_reg(s, 2), count_age[s], resp);
         axil_read(slice_reg(s, 3), count_order[s], resp);
       end
+      axil_read(REG_EGRESS_STALL, count_egress_stall, resp);
+      axil_read(REG_INGRESS_HOLD, count_ingress_hold, resp);
     endtask
 
     function void check_count(string name, longint seen, longint want);
@@ -1022,7 +1040,9 @@ module irc_tb;
       end
     endfunction
 
-    // every accepted record is paired, or counted in exactly one drop counter
+    // Every accepted record is paired, or counted in exactly one drop
+    // counter. The callers read the counters after the egress has run free
+    // for a while, so every stall seen at the port has reached EGRESS_STALL.
     function void check_conservation();
       longint accounted;
       accounted = count_unmapped;
@@ -1031,12 +1051,17 @@ module irc_tb;
       end
       check_count("DROP_MALFORMED", count_malformed, malformed_in);
       check_count("records paired or dropped", accounted, records_in);
+      check_count("EGRESS_STALL", count_egress_stall, seen_stalls);
       for (int s = 0; s < 8; s++) begin
         check_count($sformatf("RESULTS[%0d]", s), count_results[s], seen_results[s]);
         check_count($sformatf("FLOORED[%0d]", s), count_floored[s], seen_floored[s]);
       end
     endfunction
 
+    function void check_no_hold();
+      check_count("INGRESS_HOLD", count_ingress_hold, 0);
+    endfunction
+
     function void check_no_drops(bit [7:0] slices);
       for (int s = 0; s < 8; s++) begin
         if (slices[s]) begin
@@ -1372,6 +1397,7 @@ module irc_tb;
       read_counters();
       check_no_drops(8'hFF);
       check_count("DROP_UNMAPPED", count_unmapped, 0);
+      check_no_hold();
       check_conservation();
       note($sformatf("4 us skew: %0d results", results_total));
     endtask
@@ -1408,6 +1434,7 @@ module irc_tb;
       check_count("DROP_AGE[1]", count_age[1], records_slice1);
       check_count("DROP_ORDER[1]", count_order[1], 0);
       check_count("results of carriers 0 and 1", seen_carrier[0] + seen_carrier[1], 0);
+      check_no_hold();
       check_conservation();
       note($sformatf("4.5 us skew on slice 0 (%0d age, %0d order drops), silent site B on slice 1 (%0d age drops)",
                      count_age[0], count_order[0], count_age[1]));
@@ -1438,6 +1465,7 @@ module irc_tb;
       check_no_drops(8'hFD);
       check_count("DROP_AGE[1] after the full buffer", count_age[1], FILL_RECORDS);
       check_count("DROP_ORDER[1] after the full buffer", count_order[1], 0);
+      check_no_hold();
       check_conservation();
     endtask
 
@@ -1590,7 +1618,7 @@ module irc_tb;
       logic [31:0] read_data;
       logic [1:0]  read_resp;
       logic [11:0] unmapped_addr [16] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C,
-                                        12'h034, 12'h038, 12'h03C, 12'h048, 12'h0FC, 12'h180,
+                                        12'h034, 12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h180,
                                         12'h1F0, 12'h200, 12'h800, 12'hFFC};
       logic [11:0] misaligned_addr [6] = '{12'h001, 12'h002, 12'h011, 12'h013, 12'h022, 12'h101};
 
@@ -1604,6 +1632,8 @@ module irc_tb;
       reg_check(REG_COUNTER_CLEAR, 32'h0);
       reg_check(REG_DROP_MALFORMED, 32'h0);
       reg_check(REG_DROP_UNMAPPED, 32'h0);
+      reg_check(REG_EGRESS_STALL, 32'h0);
+      reg_check(REG_INGRESS_HOLD, 32'h0);
       for (int s = 0; s < 8; s++) begin
         for (int i = 0; i < 4; i++) begin
           reg_check(slice_reg(s, i), 32'h0);
@@ -1638,11 +1668,15 @@ module irc_tb;
       reg_write(REG_VERSION, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
       reg_write(REG_DROP_MALFORMED, 32'h55, 4'hF, RESP_SLVERR);
       reg_write(REG_DROP_UNMAPPED, 32'h55, 4'hF, RESP_SLVERR);
+      reg_write(REG_EGRESS_STALL, 32'h55, 4'hF, RESP_SLVERR);
+      reg_write(REG_INGRESS_HOLD, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
       reg_write(slice_reg(3, 0), 32'h55, 4'hF, RESP_SLVERR);
       reg_write(slice_reg(7, 3), 32'h55, 4'hF, RESP_SLVERR);
       reg_check(REG_ID, ID_VALUE);
       reg_check(REG_VERSION, VERSION_VALUE);
       reg_check(REG_DROP_MALFORMED, 32'h0);
+      reg_check(REG_EGRESS_STALL, 32'h0);
+      reg_check(REG_INGRESS_HOLD, 32'h0);
       reg_check(slice_reg(3, 0), 32'h0);
 
       // unmapped and misaligned addresses
@@ -1775,10 +1809,15 @@ module irc_tb;
         check_count($sformatf("DROP_ORDER[%0d]", s), count_order[s], (s == 1) ? 3 : 0);
       end
       check_conservation();
+      if (count_ingress_hold == 0) begin
+        fail("INGRESS_HOLD reads 0 after slice 0 filled with pairs behind the stopped egress");
+      end
       note($sformatf("counters: %0d malformed, %0d unmapped, results %0d %0d %0d %0d %0d %0d %0d %0d",
                      count_malformed, count_unmapped, count_results[0], count_results[1], count_results[2],
                      count_results[3], count_results[4], count_results[5], count_results[6],
                      count_results[7]));
+      note($sformatf("counters: %0d egress stall cycles, %0d ingress hold cycles", count_egress_stall,
+                     count_ingress_hold));
 
       // counter clear
       reg_write(REG_COUNTER_CLEAR, 32'h0);
@@ -1794,6 +1833,8 @@ module irc_tb;
         check_count($sformatf("DROP_AGE[%0d] after clear", s), count_age[s], 0);
         check_count($sformatf("DROP_ORDER[%0d] after clear", s), count_order[s], 0);
       end
+      check_count("EGRESS_STALL after clear", count_egress_stall, 0);
+      check_count("INGRESS_HOLD after clear", count_ingress_hold, 0);
       reg_check(REG_COUNTER_CLEAR, 32'h0);
     endtask
 
@@ -1834,6 +1875,10 @@ module irc_tb;
       read_counters();
       check_no_drops(8'hFF);
       check_conservation();
+      if (count_ingress_hold == 0) begin
+        fail("INGRESS_HOLD reads 0 after the ingress was held behind the stopped egress");
+      end
+      note($sformatf("%0d egress stall cycles, %0d ingress hold cycles", count_egress_stall, count_ingress_hold));
     endtask
 
     // --------------------------------------------------------------------------
@@ -1876,7 +1921,231 @@ module irc_tb;
       settle(200);
       read_counters();
       check_no_drops(8'hFF);
+      check_no_hold();
+      check_conservation();
+    endtask
+
+    // --------------------------------------------------------------------------
+    // stall counters
+    // --------------------------------------------------------------------------
+    localparam int STALL_MISSION_RBS = 4;
+    localparam int STALL_RANDOM_RBS  = 2;
+    localparam int HOLD_PAIRS        = 48;
+    localparam int HOLD_SETTLE       = 2000;
+    localparam int STALL_LAG_LIMIT   = 8;
+
+    task read_counter(logic [11:0] addr, output longint value, output longint cycle);
+      logic [31:0] data;
+      logic [1:0]  resp;
+      axil_read(addr, data, resp);
+      if (resp !== RESP_OKAY) begin
+        fail($sformatf("read %03h: response %b", addr, resp));
+      end
+      value = data;
+      cycle = axil_ar_cycle;
+    endtask
+
+    task check_stalls(string step);
+      longint value;
+      longint cycle;
+      read_counter(REG_EGRESS_STALL, value, cycle);
+      check_count($sformatf("EGRESS_STALL after %s", step), value, seen_stalls);
+      read_counter(REG_INGRESS_HOLD, value, cycle);
+      check_count($sformatf("INGRESS_HOLD after %s", step), value, 0);
+    endtask
+
+    task test_stall_counters();
+      int     hold_cycles [5] = '{1, 2, 3, 17, 250};
+      longint start;
+      longint stall_first;
+      longint hold_first;
+      longint stall_second;
+      longint hold_second;
+      longint stall_cycle [2];
+      longint hold_cycle [2];
+      longint stall_lag;
+      longint tally_at_read;
+      longint results_before;
+      longint results_frozen;
+      longint release_cycle;
+      longint effect;
+      longint value;
+      longint cycle;
+      longint other;
+      ready_mode = READY_HIGH;
+
+      // reset values
+      reg_check(REG_VERSION, VERSION_VALUE);
+      reg_check(REG_EGRESS_STALL, 32'h0);
+      reg_check(REG_INGRESS_HOLD, 32'h0);
+
+      // mission-rate traffic with a malformed and an unmapped record, no back-pressure
+      start = core_cycle + 2;
+      plan_mission(MAPPED_CARRIERS, STALL_MISSION_RBS, start, 0.0, EXPECT_MANDATORY, 1);
+      plan_carrier(9, 1, start + 40, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_NONE, 0);
+      stage_record(0, 0, 0, 0, start + 80, 0, KIND_SINGLE);
+      commit_stage();
+      wait_results(8000);
+      settle(100);
+      read_counters();
+      check_count("EGRESS_STALL without back-pressure", count_egress_stall, 0);
+      check_no_hold();
       check_conservation();
+
+      // single results held for a set number of cycles
+      foreach (hold_cycles[i]) begin
+        longint stalls_before;
+        stalls_before = seen_stalls;
+        ready_mode = READY_LOW;
+        plan_carrier(i, 1, core_cycle + 2, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_MANDATORY, 0);
+        commit_stage();
+        while (egr_valid !== 1'b1) @(posedge core_clk);
+        settle(hold_cycles[i]);
+        ready_mode = READY_HIGH;
+        wait_results(4000);
+        settle(20);
+        if (seen_stalls - stalls_before < hold_cycles[i]) begin
+          fail($sformatf("%0d stall cycles seen at the port, at least %0d planned", seen_stalls - stalls_before,
+                         hold_cycles[i]));
+        end
+        check_stalls($sformatf("a %0d-cycle hold", hold_cycles[i]));
+      end
+
+      // short stalls on every slice
+      ready_mode    = READY_RANDOM;
+      ready_percent = 35;
+      start = core_cycle + 2;
+      for (int c = 0; c < NUM_CARRIERS; c++) begin
+        plan_carrier(c, STALL_RANDOM_RBS, start, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_MANDATORY, 0);
+      end
+      commit_stage();
+      wait_results(8000);
+      ready_mode = READY_HIGH;
+      settle(100);
+      check_stalls("random egr_ready");
+      note($sformatf("%0d stall cycles counted at the port so far", seen_stalls));
+
+      // Slice 0 takes pairs behind a stopped egress until its buffers are full
+      // of them and the decode stalls on its credit. Its engine then waits for
+      // the formatter, no credit returns and no age advances, so the hold
+      // lasts until egr_ready rises. egr_valid stays high meanwhile.
+      read_counters();
+      results_before = count_results[0];
+      ready_mode = READY_LOW;
+      start = core_cycle + 2;
+      plan_carrier(0, HOLD_PAIRS, start, 0.0, 0.0, 0.0, 1, 1, 0, EXPECT_MANDATORY, 0);
+      commit_stage();
+      while ((s_axis_tready !== 1'b0 || ingress_idle()) && core_cycle < start + 4000) begin
+        @(posedge core_clk);
+      end
+      if (s_axis_tready !== 1'b0 || ingress_idle()) begin
+        fail("ingress not held by slice 0 behind the stopped egress");
+      end
+      settle(HOLD_SETTLE);
+      if (egr_valid !== 1'b1) begin
+        fail("egr_valid low behind the stopped egress");
+      end
+
+      // Both counters gain one per core cycle, two per ctl_clk cycle between
+      // the edges that sample them. A read-only write between the samples
+      // changes neither.
+      read_counter(REG_EGRESS_STALL, stall_first, stall_cycle[0]);
+      tally_at_read = axil_ar_stalls;
+      read_counter(REG_INGRESS_HOLD, hold_first, hold_cycle[0]);
+      reg_write(REG_EGRESS_STALL, 32'h0, 4'hF, RESP_SLVERR);
+      reg_write(REG_INGRESS_HOLD, 32'h1, 4'hF, RESP_SLVERR);
+      settle(50 + int'($urandom % 100));
+      read_counter(REG_EGRESS_STALL, stall_second, stall_cycle[1]);
+      read_counter(REG_INGRESS_HOLD, hold_second, hold_cycle[1]);
+      check_count("EGRESS_STALL gain in the hold", stall_second - stall_first, stall_cycle[1] - stall_cycle[0]);
+      check_count("INGRESS_HOLD gain in the hold", hold_second - hold_first, hold_cycle[1] - hold_cycle[0]);
+      if (hold_first <= 0) begin
+        fail("INGRESS_HOLD reads 0 while slice 0 holds the ingress");
+      end
+
+      // EGRESS_STALL trails the port count by its own pipeline only
+      stall_lag = tally_at_read - stall_first;
+      if (stall_lag < 0 || stall_lag > STALL_LAG_LIMIT) begin
+        fail($sformatf("EGRESS_STALL %0d against %0d stall cycles at the port", stall_first, tally_at_read));
+      end
+      note($sformatf("in the hold: EGRESS_STALL %0d -> %0d over cycles %0d -> %0d, INGRESS_HOLD %0d -> %0d over %0d -> %0d",
+                     stall_first, stall_second, stall_cycle[0], stall_cycle[1], hold_first, hold_second,
+                     hold_cycle[0], hold_cycle[1]));
+
+      read_counters();
+      results_frozen = count_results[0];
+      if (count_malformed == 0 || count_unmapped == 0 || results_frozen == 0) begin
+        fail("counters to clear read 0 before the clear");
+      end
+
+      // The clear falls in the first core cycle after the write takes effect
+      // at edge W, and keeps that cycle's stall, so a read sampled at edge R
+      // returns R - W - 1 while the stall goes on.
+      reg_write(REG_COUNTER_CLEAR, 32'h1);
+      effect = axil_write_effect;
+      read_counter(REG_EGRESS_STALL, stall_first, stall_cycle[0]);
+      tally_at_read = axil_ar_stalls;
+      read_counter(REG_INGRESS_HOLD, hold_first, hold_cycle[0]);
+      check_count("EGRESS_STALL after a clear in the hold", stall_first, stall_cycle[0] - effect - 1);
+      check_count("INGRESS_HOLD after a clear in the hold", hold_first, hold_cycle[0] - effect - 1);
+      read_counters();
+      check_count("DROP_MALFORMED after the clear", count_malformed, 0);
+      check_count("DROP_UNMAPPED after the clear", count_unmapped, 0);
+      for (int s = 0; s < 8; s++) begin
+        check_count($sformatf("RESULTS[%0d] after the clear", s), count_results[s], 0);
+        check_count($sformatf("FLOORED[%0d] after the clear", s), count_floored[s], 0);
+        check_count($sformatf("DROP_AGE[%0d] after the clear", s), count_age[s], 0);
+        check_count($sformatf("DROP_ORDER[%0d] after the clear", s), count_order[s], 0);
+      end
+      read_counter(REG_EGRESS_STALL, stall_second, stall_cycle[1]);
+      read_counter(REG_INGRESS_HOLD, hold_second, hold_cycle[1]);
+      check_count("EGRESS_STALL gain after the clear", stall_second - stall_first, stall_cycle[1] - stall_cycle[0]);
+      check_count("INGRESS_HOLD gain after the clear", hold_second - hold_first, hold_cycle[1] - hold_cycle[0]);
+      note($sformatf("clear taking effect at cycle %0d: EGRESS_STALL %0d at cycle %0d, INGRESS_HOLD %0d at cycle %0d",
+                     effect, stall_first, stall_cycle[0], hold_first, hold_cycle[0]));
+
+      // release
+      release_cycle = core_cycle;
+      ready_mode = READY_HIGH;
+      wait_results(20000);
+      settle(200);
+
+      // Once the egress is free, EGRESS_STALL holds every stall since the
+      // clear, which is the port count since the sample after the clear plus
+      // the value and lag at that sample. The hold lasted at least until the
+      // release and then stops.
+      read_counter(REG_EGRESS_STALL, value, cycle);
+      check_count("EGRESS_STALL after the release", value, stall_first + seen_stalls - tally_at_read + stall_lag);
+      read_counter(REG_INGRESS_HOLD, value, cycle);
+      if (value < hold_second + release_cycle - hold_cycle[1]) begin
+        fail($sformatf("INGRESS_HOLD reads %0d after the release, at least %0d expected", value,
+                       hold_second + release_cycle - hold_cycle[1]));
+      end
+      settle(300);
+      read_counter(REG_INGRESS_HOLD, other, cycle);
+      check_count("INGRESS_HOLD once the ingress is free", other, value);
+      read_counters();
+      check_count("RESULTS[0] since the clear", count_results[0], results_before + HOLD_PAIRS - results_frozen);
+      note($sformatf("after the release: %0d egress stall cycles, %0d ingress hold cycles", count_egress_stall,
+                     count_ingress_hold));
+
+      // read-only writes, a clear without bit 0, resets
+      reg_write(REG_EGRESS_STALL, 32'h0, 4'hF, RESP_SLVERR);
+      reg_write(REG_INGRESS_HOLD, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+      reg_write(REG_EGRESS_STALL, 32'h1, 4'h1, RESP_SLVERR);
+      reg_write(REG_INGRESS_HOLD, 32'h1, 4'h1, RESP_SLVERR);
+      reg_write(REG_COUNTER_CLEAR, 32'h2);
+      reg_check(REG_EGRESS_STALL, count_egress_stall);
+      reg_check(REG_INGRESS_HOLD, count_ingress_hold);
+      reg_check(slice_reg(0, 0), count_results[0]);
+      pulse_reset(0, 1, 0);
+      first_access();
+      reg_check(REG_EGRESS_STALL, count_egress_stall);
+      reg_check(REG_INGRESS_HOLD, count_ingress_hold);
+      pulse_reset(1, 0, 0);
+      first_access();
+      reg_check(REG_EGRESS_STALL, 32'h0);
+      reg_check(REG_INGRESS_HOLD, 32'h0);
     endtask
 
     task finish_run();
@@ -1932,17 +2201,18 @@ module irc_tb;
     initial_reset();
     runs.settle(4);
     case (test_name)
-      "workload":     runs.test_workload();
-      "latency":      runs.test_latency();
-      "resets":       runs.test_resets();
-      "egress":       runs.test_egress();
-      "skew":         runs.test_skew();
-      "drops":        runs.test_drops();
-      "remap":        runs.test_remap();
-      "events":       runs.test_events();
-      "backpressure": runs.test_backpressure();
-      "config":       runs.test_config();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "workload":       runs.test_workload();
+      "latency":        runs.test_latency();
+      "resets":         runs.test_resets();
+      "egress":         runs.test_egress();
+      "skew":           runs.test_skew();
+      "drops":          runs.test_drops();
+      "remap":          runs.test_remap();
+      "events":         runs.test_events();
+      "backpressure":   runs.test_backpressure();
+      "config":         runs.test_config();
+      "stall_counters": runs.test_stall_counters();
+      default:          fail($sformatf("unknown test %s", test_name));
     endcase
     runs.finish_run();
   end
diff --git a/tb/irc_tb_pkg.sv b/tb/irc_tb_pkg.sv
index 550cf2a..30e4827 100644
--- a/tb/irc_tb_pkg.sv
+++ b/tb/irc_tb_pkg.sv
@@ -47,10 +47,12 @@ package irc_tb_pkg;
   localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h030;
   localparam logic [11:0] REG_DROP_MALFORMED = 12'h040;
   localparam logic [11:0] REG_DROP_UNMAPPED  = 12'h044;
+  localparam logic [11:0] REG_EGRESS_STALL   = 12'h048;
+  localparam logic [11:0] REG_INGRESS_HOLD   = 12'h04C;
   localparam logic [11:0] REG_SLICE_BASE     = 12'h100;
 
   localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
-  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
+  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0001;
   localparam logic [31:0] MAP0_RESET         = 32'hFEDC_BA98;
   localparam logic [31:0] MAP1_RESET         = 32'h0000_0000;
   localparam bit [15:0]   MAPPED_CARRIERS    = 16'h00FF;
