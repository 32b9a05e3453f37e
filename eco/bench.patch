# ============================================================================
# bench.patch
# Zone-width runs of the testbench
# ============================================================================

--- a/tb/nakusp_img_checker.sv
+++ b/tb/nakusp_img_checker.sv
@@ -36,6 +36,7 @@
   int unsigned mismatched     = 0;
   longint      last_cycle     = -1;
   int          frame_beat     = 0;
+  int          columns        = COLUMNS;
   int unsigned stalled_cycles = 0;
 
   bit          counting       = 0;
@@ -108,7 +109,7 @@
         else begin
           mismatched++;
           error($sformatf("image beat %0d (row %0d, column %0d of the zone): got tuser %b tlast %b tdata %08h, expected tuser %b tlast %b tdata %08h",
-                          frame_beat, frame_beat / 32, frame_beat % 32, beat[33], beat[32], beat[31:0],
+                          frame_beat, frame_beat / columns, frame_beat % columns, beat[33], beat[32], beat[31:0],
                           want[33], want[32], want[31:0]));
         end
         frame_beat++;
--- a/tb/nakusp_tb_pkg.sv
+++ b/tb/nakusp_tb_pkg.sv
@@ -81,6 +81,12 @@
     return count;
   endfunction
 
+  // Image columns that a ZONE width gives, 0 and 32 or more for all of them
+  function automatic int zone_columns(logic [31:0] zone);
+    int width = int'(zone[21:16]);
+    return (width >= 1 && width < COLUMNS) ? width : COLUMNS;
+  endfunction
+
   // ==========================================================================
   // Hex files
   // ==========================================================================
@@ -120,19 +126,25 @@
   // Test case
   // ==========================================================================
 
+  // A zone-width case holds its zone, image and figures, and takes the
+  // stream and tables of its source case.
   class nakusp_case;
     string       name;
+    string       source;
     logic [31:0] table_words[TABLE_WORDS];
     logic [31:0] zone;
     logic [67:0] acq[$];
     logic [33:0] image[$];
     logic [31:0] expected[9];
 
-    function new(string case_name);
-      name = case_name;
+    function new(string case_name, string source_name = "");
+      name   = case_name;
+      source = source_name;
     endfunction
 
     function automatic string path(string file);
+      if (source != "" && (file == "acq.hex" || file == "table.hex"))
+        return {"tests/cases/", source, "/", file};
       return {"tests/cases/", name, "/", file};
     endfunction
 
@@ -161,15 +173,15 @@
       if (!read_file("acq.hex", FRAME_BEATS, words)) return 0;
       acq = words;
 
-      if (!read_file("image.hex", zone_rows(zone) * COLUMNS, words)) return 0;
+      if (!read_file("image.hex", zone_rows(zone) * zone_columns(zone), words)) return 0;
       image.delete();
       foreach (words[i]) image.push_back(words[i][33:0]);
 
       if (!read_file("expect.hex", 9, words)) return 0;
       foreach (expected[i]) expected[i] = words[i][31:0];
 
-      $display("CASE %s loaded: zone 0x%08h, rows %0d to %0d", name, zone,
-               zone_first(zone), zone_first(zone) + zone_rows(zone) - 1);
+      $display("CASE %s loaded: zone 0x%08h, rows %0d to %0d, %0d columns", name, zone,
+               zone_first(zone), zone_first(zone) + zone_rows(zone) - 1, zone_columns(zone));
       return 1;
     endfunction
 
--- a/tb/nakusp_tfm_tb.sv
+++ b/tb/nakusp_tfm_tb.sv
@@ -386,14 +386,31 @@
     check(u_img.taken == earlier, $sformatf("%s: %0d image beats came", what, u_img.taken - earlier));
   endtask
 
+  // A narrow frame still runs the fetch and output cycles of its masked
+  // columns after its last beat, and counts in FRAMES only then.
+  localparam int NARROW_END_CYCLES = 200;
+
+  task automatic wait_frame_end(nakusp_case c, string what, int frames);
+    longint      last = u_img.last_cycle;
+    logic [31:0] count;
+    if (zone_columns(c.zone) == COLUMNS) begin
+      core_cycles(16);
+      return;
+    end
+    do reg_read(ADDR_FRAMES, count);
+    while (count != frames && core_cycle - last < NARROW_END_CYCLES);
+    $display("CHECK %s: FRAMES counted %0d cycles after the last beat", what, core_cycle - last);
+  endtask
+
   task automatic run_frame(nakusp_case c, logic [33:0] image[$], string what, int frames);
     int unsigned mismatches = u_img.mismatched;
     int unsigned beats      = u_img.matched;
     phase = what;
+    u_img.columns = zone_columns(c.zone);
     u_img.expect_beats(image);
     send_frame(c);
     wait_image(what, 2_000_000);
-    core_cycles(16);
+    wait_frame_end(c, what, frames);
     reg_check(ADDR_FRAMES, frames, {what, ", FRAMES"});
     $display("CHECK %s: %0d image beats matched, %0d mismatched", what,
              u_img.matched - beats, u_img.mismatched - mismatches);
@@ -709,6 +726,106 @@
     end
   endtask
 
+  // ==========================================================================
+  // Zone width
+  // ==========================================================================
+
+  task automatic load_width_case(string name, string source, output nakusp_case c, output bit loaded);
+    c      = new({"eco_width/", name}, source);
+    loaded = c.load();
+  endtask
+
+  // Band frames at each width, then worst-case refetch rows with a partly
+  // masked group, every beat and pass figure against the model
+  task automatic test_widths();
+    string sources[] = '{"band", "band", "band", "band", "band", "band", "band", "band", "refetch", "refetch"};
+    int    widths[]  = '{0, 1, 15, 16, 17, 31, 32, 63, 5, 20};
+    foreach (widths[i]) begin
+      nakusp_case  c;
+      bit          loaded;
+      int unsigned earlier = u_img.taken;
+      string       what   = $sformatf("%s at width %0d", sources[i], widths[i]);
+      load_width_case($sformatf("%s_w%0d", sources[i], widths[i]), sources[i], c, loaded);
+      if (!loaded) return;
+      if (i == 0 || sources[i] != sources[i - 1]) setup_case(c);
+      else                                         reg_write(ADDR_ZONE, c.zone);
+      reg_check(ADDR_ZONE, c.zone, {what, ", ZONE"});
+      u_acq.clear_counts();
+      run_frame(c, c.image, what, i + 1);
+      check(u_img.taken - earlier == c.image.size(),
+            $sformatf("%s: %0d beats taken, %0d expected", what, u_img.taken - earlier, c.image.size()));
+      check_figures(c, what);
+    end
+    reg_check(ADDR_STATUS, 0, "STATUS after the width frames");
+  endtask
+
+  // A width written in mid-frame applies from the next frame on: a narrow
+  // frame widened during its amplitude passes, then a full frame narrowed to
+  // one column while its image is being sent.
+  task automatic test_width_switch();
+    nakusp_case narrow, full, single;
+    bit         loaded[3];
+    load_width_case("band_w17", "band", narrow, loaded[0]);
+    load_width_case("band_w0",  "band", full,   loaded[1]);
+    load_width_case("band_w1",  "band", single, loaded[2]);
+    if (!loaded[0] || !loaded[1] || !loaded[2]) return;
+
+    setup_case(narrow);
+    phase = "width 17, widened to 0 in mid-frame";
+    u_img.columns = 17;
+    u_img.expect_beats(narrow.image);
+    send_frame(narrow);
+    wait_accepted(3 * TRANSMIT_BEATS + 10);
+    reg_write(ADDR_ZONE, full.zone);
+    reg_check(ADDR_ZONE, full.zone, {phase, ", ZONE"});
+    wait_image(phase, 200_000);
+    wait_frame_end(narrow, phase, 1);
+    reg_check(ADDR_FRAMES, 1, {phase, ", FRAMES"});
+    check_figures(narrow, phase);
+
+    phase = "width 0, narrowed to 1 during the image";
+    u_acq.clear_counts();
+    u_img.columns = COLUMNS;
+    u_img.expect_beats(full.image);
+    send_frame(full);
+    begin
+      int unsigned target = u_img.taken + 20;
+      wait (u_img.taken >= target);
+    end
+    reg_write(ADDR_ZONE, single.zone);
+    wait_image(phase, 200_000);
+    core_cycles(16);
+    reg_check(ADDR_FRAMES, 2, {phase, ", FRAMES"});
+    check_figures(full, phase);
+
+    phase = "width 1 from the write in the last frame";
+    run_frame(single, single.image, phase, 3);
+    check_figures(single, phase);
+    reg_check(ADDR_STATUS, 0, {phase, ", STATUS"});
+    $display("CHECK zone width written in mid-frame: each frame kept the width of its start");
+  endtask
+
+  // Full zone of the workload at width 17
+  task automatic test_narrow_zone();
+    nakusp_case  work;
+    bit          loaded;
+    logic [31:0] coherence, refetches;
+    load_width_case("workload_w17", "workload", work, loaded);
+    if (!loaded) return;
+    setup_case(work);
+    u_img.clear();
+    u_acq.clear_counts();
+    run_frame(work, work.image, "workload frame at width 17", 1);
+    check(u_img.taken == work.image.size(),
+          $sformatf("width 17: %0d beats taken, %0d expected", u_img.taken, work.image.size()));
+    check_figures(work, "workload at width 17");
+    reg_read(ADDR_COH_CYCLES, coherence);
+    reg_read(ADDR_REFETCHES,  refetches);
+    $display("FIGURE narrow_coherence_cycles %0d",    coherence);
+    $display("FIGURE narrow_coherence_refetches %0d", refetches);
+    $display("FIGURE narrow_frame_cycles %0d",        u_img.last_cycle - u_acq.first_cycle + 1);
+  endtask
+
   // ==========================================================================
   // Backpressure
   // ==========================================================================
@@ -1067,12 +1184,14 @@
     reg_write(ADDR_CTRL, 32'h0, 4'h0);
     reg_check(ADDR_CTRL, 32'h0, "CTRL after a write of 0 with no strobe");
     reg_write(ADDR_ZONE, 32'hFFFF_FFFF);
-    reg_check(ADDR_ZONE, 32'h0000_3F3F, "ZONE after a write of ones");
+    reg_check(ADDR_ZONE, 32'h003F_3F3F, "ZONE after a write of ones");
     reg_write(ADDR_ZONE, 32'h00AA_1234, 4'h1);
-    reg_check(ADDR_ZONE, 32'h0000_1234, "ZONE after a write with strobe 0001");
+    reg_check(ADDR_ZONE, 32'h002A_1234, "ZONE after a write with strobe 0001");
     reg_write(ADDR_ZONE | 12'h003, 32'h0000_0514);
     reg_check(ADDR_ZONE, 32'h0000_0514, "ZONE written with address bits 1:0 set");
-    $display("CHECK CTRL and ZONE: fields, reserved bits and ignored strobes");
+    reg_write(ADDR_ZONE, 32'hFFC0_FFFF);
+    reg_check(ADDR_ZONE, 32'h0000_3F3F, "ZONE after a write of ones but the width");
+    $display("CHECK CTRL and ZONE: fields, width, reserved bits and ignored strobes");
 
     // Table with byte strobes
     phase = "table with byte strobes";
@@ -1646,6 +1765,9 @@
       "extreme":      test_case("extreme");
       "refetch":      test_case("refetch");
       "cases":        test_cases();
+      "widths":       test_widths();
+      "width_switch": test_width_switch();
+      "narrow_zone":  test_narrow_zone();
       default:        error($sformatf("unknown test '%s'", test_name));
     endcase
 
