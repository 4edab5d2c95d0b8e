--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=apb",
       "+test=rate +seed=2",
       "+test=reset +seed=2",
-      "+test=transfer +seed=2"
+      "+test=transfer +seed=2",
+      "+test=disable"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/txpm_model_pkg.sv
+++ b/model/txpm_model_pkg.sv
@@ -262,9 +262,9 @@
       restart_history[slot(k)] = restart_sample;
       lookahead_history[slot(k)] = restart_lookahead;
 
-      // compares registered at the previous step, none for the pipeline's reset contents
-      if (k >= 13) op_event = op_compare_history[slot(k - 13)];
-      if (k >= 16) gain_event = gain_compare_history[slot(k - 16)];
+      // compares registered at the previous step, none for samples from before the last enable or reset
+      if (samples_since_enable() >= 13) op_event = op_compare_history[slot(k - 13)];
+      if (samples_since_enable() >= 16) gain_event = gain_compare_history[slot(k - 16)];
 
       // stages that earlier samples reach in this step, with the configuration applied now
       form_peak(k - 2);
--- a/model/txpm_model_selftest.sv
+++ b/model/txpm_model_selftest.sv
@@ -239,6 +239,10 @@
     check("overpower event at step 13 (sample 0)", op_events[13], 1);
     check("gain event at step 15", gain_events[15], 0);
     check("gain event at step 16 (sample 0)", gain_events[16], 1);
+    check("overpower event at step 112 (sample 99, before the enable)", op_events[112], 0);
+    check("overpower event at step 113 (sample 100)", op_events[113], 1);
+    check("gain event at step 115 (sample 99, before the enable)", gain_events[115], 0);
+    check("gain event at step 116 (sample 100)", gain_events[116], 1);
 
     $display("configuration timing");
     lane = new();
--- a/tb/txpm_bench_pkg.sv
+++ b/tb/txpm_bench_pkg.sv
@@ -28,7 +28,7 @@
   localparam int REG_MEAN        = 'h30;
   localparam int REG_LOG_MEAN    = 'h38;
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_0104;
+  localparam logic [31:0] ID_VALUE = 32'h5458_0204;
 
   localparam int PATTERN_CONTINUOUS = 0;
   localparam int PATTERN_RATE       = 1;
--- a/tb/txpm_runs_pkg.sv
+++ b/tb/txpm_runs_pkg.sv
@@ -27,6 +27,7 @@
         "histogram": run_histogram();
         "lookahead": run_lookahead();
         "lanes":     run_lanes();
+        "disable":   run_disable();
         "apb":       run_apb();
         default:     bench_fail($sformatf("no run named %s", test_name));
       endcase
@@ -825,6 +826,122 @@
       send_beats(300);
     endtask
 
+    // lane disable
+
+    // an ENABLE write whose copy lands while the caller drives the stream
+    task automatic write_enable_open(logic [3:0] lanes);
+      txpm_config_t file[LANES];
+      write_reg(ADDR_ENABLE, 32'(lanes));
+      file_write(ADDR_ENABLE, 32'(lanes), 4'hF);
+      file_config(file);
+      last_copy = sb.announce($sformatf("copy of the write of %0h to ENABLE", lanes), copy_low(apb_end_ps),
+                              copy_high(apb_end_ps), file);
+    endtask
+
+    function automatic void expect_alarms(int lane, int c, logic op, logic gain, string what);
+      if (sb.out_op[c][lane] !== op || sb.out_gain[c][lane] !== gain)
+        bench_fail($sformatf("%s: lane %0d alarms are %b (overpower), %b (gain) in cycle %0d, expected %b, %b", what,
+                             lane, sb.out_op[c][lane], sb.out_gain[c][lane], c, op, gain));
+    endfunction
+
+    task automatic run_disable();
+      config_event off;
+      logic [31:0] loud;
+      logic [31:0] quiet;
+      longint      first;
+      int          lead;
+      int          beat;
+      int          landing;
+      int          offset;
+      bit          reached[1:8];
+
+      watchdog_ns = 100000;
+      start_up(1'b0);
+      wait_core_idle();
+
+      // every loud sample is over OP_THRESH and its target under GAIN_THRESH,
+      // and no half point between a loud and a quiet sample passes LIMIT
+      configure_lane(0, 29400, 0, 0, 0, 20, 29700, 65535, -600, 3000, 256);
+      configure_lane(1, 29400, 0, 0, 0, 20, 29700, 65535, -600, 65000, 256);
+      configure_lane(2, 29400, 0, 0, 0, 20, 29700, 0, -600, 2, 256);
+      configure_lane(3, 29400, 0, 0, 0, 20, 29700, 3, -600, 6, 256);
+      config_write(ADDR_ENABLE, 32'hF);
+      settle();
+      loud = pack_sample(30000, 0);
+      quiet = pack_sample(2000, 0);
+
+      // lanes 0 and 1 raise both alarms with long holds; lane 2 stays loud
+      source[0].set_tone(30000.0, 0.011);
+      source[1].set_tone(30000.0, 0.011);
+      source[2].set_tone(30000.0, -0.007);
+      source[3].set_tone(2000.0, 0.017);
+      send_beats(100);
+      source[0].set_tone(2000.0, 0.011);
+      source[1].set_tone(2000.0, 0.011);
+
+      // lanes 1 to 3 disabled with the stream running: lane 1 in mid-hold,
+      // lane 2 with loud samples in flight and an event in its last step
+      stream_start(PATTERN_CONTINUOUS);
+      idle_cycles(300);
+      config_write(ADDR_ENABLE, 32'h1);
+      off = last_copy;
+      idle_cycles(100);
+      stream_stop();
+      sync();
+      expect_alarms(1, off.effective + 1, 1'b1, 1'b1, "lane 1 before its disable");
+      expect_alarms(0, off.effective + 2, 1'b1, 1'b1, "lane 0 beside the disable");
+      expect_alarms(2, off.effective + 1, 1'b1, 1'b1, "lane 2 at its last step");
+
+      // enabled again on quiet samples: nothing in flight may raise an alarm or a sticky bit
+      clear_status(32'h0000_00FF);
+      check_status(4'b0000, 4'b0000, 4'b1111);
+      source[2].set_tone(2000.0, -0.007);
+      config_write(ADDR_ENABLE, 32'h7);
+      settle();
+      send_beats(100);
+      check_status(4'b0000, 4'b0000, 4'b1111);
+
+      // Lane 3 restarts on a loud sample r, with r + 3 loud too, so that one
+      // beat takes the overpower event of r + 3 and the gain event of r. The
+      // disable is aimed at each cycle from that event to past the gain hold,
+      // from the latency of the copy before it.
+      lead = off.effective - off.low;
+      for (int attempt = 0; attempt < 24; attempt++) begin
+        offset = 1;
+        while (offset <= 8 && reached[offset]) offset++;
+        if (offset > 8) break;
+
+        config_write(ADDR_ENABLE, 32'hF);
+        settle();
+        first = beats_sent;
+        source[3].queued = '{loud, quiet, quiet, loud};
+        send_beats(16);
+        sync();
+        expect_alarms(3, beat_cycle[first + 13] + 2, 1'b1, 1'b0, "lane 3 after its restart sample");
+
+        write_enable_open(4'h7);
+        beat = last_copy.low + lead - offset;
+        if (beat > vif.cycle) begin
+          while (vif.cycle < beat) @(posedge vif.clk);
+          send_beats(1);
+        end
+        settle();
+        sync();
+        landing = last_copy.effective;
+        lead = landing - last_copy.low;
+        offset = landing - beat_cycle[beats_sent - 1];
+        if (beat_cycle[beats_sent - 1] == beat && offset >= 1 && offset <= 8) begin
+          reached[offset] = 1'b1;
+          expect_alarms(3, beat + 2, 1'b1, 1'b1, "lane 3 at its last step");
+        end
+      end
+      foreach (reached[k])
+        if (!reached[k]) bench_fail($sformatf("no disable of lane 3 landed %0d cycles after its event", k));
+
+      expect_alarms(0, sb.next_cycle - 1, 1'b1, 1'b0, "lane 0 at the end");
+      check_status(4'b0000, 4'b0000, 4'b1111);
+    endtask
+
     // APB
 
     task automatic run_apb();
--- a/tb/txpm_tb_pkg.sv
+++ b/tb/txpm_tb_pkg.sv
@@ -475,6 +475,8 @@
           end
         end else if (!t.cfg[l].enable) begin
           t.out_reg[l] = '0;
+          t.op_until[l] = -1;
+          t.gain_until[l] = -1;
         end
         expected[32 * l +: 32] = t.out_reg[l];
         expected_op[l] = t.op_until[l] >= d;
