# ============================================================================
# rtl.patch
# Zone-width masking in the RTL of nakusp_tfm
# ============================================================================

--- a/rtl/nakusp_coherence_terms.sv
+++ b/rtl/nakusp_coherence_terms.sv
@@ -15,6 +15,7 @@
   input  logic                           coherence_start,
   input  logic [5:0]                     first_row,
   input  logic [5:0]                     last_row,
+  input  logic [4:0]                     last_column,
   input  logic                           row_ready,
   input  logic [31:0][7:0]               row,
   output logic                           row_advance,
@@ -174,20 +175,35 @@
   // ==========================================================================
 
   logic [LANES-1:0][3:0][8:0] delay_sum;
+  logic [LANES-1:0][3:0][6:0] pair_delay;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       for (int b = 0; b < 4; b++) begin
-        delay_sum[l][b] = {1'b0, transmit_term[l][b]} + {1'b0, receive_term[l]} + 9'd1;
+        delay_sum[l][b]  = {1'b0, transmit_term[l][b]} + {1'b0, receive_term[l]} + 9'd1;
+        pair_delay[l][b] = delay_sum[l][b][8] ? 7'd127 : delay_sum[l][b][7:1];
       end
     end
   end
 
+  // A lane past the last column is loaded with lane 0's word, so it adds no
+  // window and no refetch. The mask is decoded from the terms' own group, a
+  // step ahead of the occupancy vectors, which keeps it off the refetch
+  // decision's paths. Lane 0 stays open, so a group with every column masked
+  // still takes one fetch a step, and the output stage drops its pixels.
+  logic [LANES-1:0] lane_open;
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++) begin
+      lane_open[l] = (l == 0) || (5'(LANES * int'(term_group) + l) <= last_column);
+    end
+  end
+
   always_ff @(posedge term_clk) begin
     if (advance) begin
       for (int l = 0; l < LANES; l++) begin
         for (int b = 0; b < 4; b++) begin
-          next_delay[l][b] <= delay_sum[l][b][8] ? 7'd127 : delay_sum[l][b][7:1];
+          next_delay[l][b] <= lane_open[l] ? pair_delay[l][b] : {pair_delay[0][b][6:4], pair_delay[l][b][3:0]};
         end
       end
     end
--- a/rtl/nakusp_delay_unit.sv
+++ b/rtl/nakusp_delay_unit.sv
@@ -18,6 +18,7 @@
   input  logic                           coherence_start,
   input  logic                           coherence_mode,
   input  logic                           pass_abort,
+  input  logic [4:0]                     last_column,
 
   // Amplitude pass
   output logic                           delay_valid,
@@ -111,6 +112,7 @@
     .coherence_start   (coherence_start),
     .first_row         (first_row),
     .last_row          (last_row),
+    .last_column       (last_column),
     .row_ready         (row_ready),
     .row               (row),
     .row_advance       (coherence_row_advance),
--- a/rtl/nakusp_frame_control.sv
+++ b/rtl/nakusp_frame_control.sv
@@ -12,6 +12,7 @@
   // Configuration
   input  logic [5:0]  zone_first,
   input  logic [5:0]  zone_count,
+  input  logic [5:0]  zone_width,
 
   // Ingest
   input  logic        frame_start,
@@ -35,6 +36,7 @@
   output logic        pass_abort,
   output logic [5:0]  first_row,
   output logic [5:0]  last_row,
+  output logic [4:0]  last_column,
 
   // Status
   output logic        busy,
@@ -110,7 +112,9 @@
   // ==========================================================================
 
   // F = min(first, 47) and N = min(max(count, 1), 48 - F), kept as the first
-  // and last rows.
+  // and last rows. The width is kept as the last column sent. A width of 0
+  // wraps to column 31 in the subtraction, the column that widths of 32 and
+  // more give.
   logic       zone_clk;
   logic [5:0] clamped_first;
   logic [6:0] zone_end;
@@ -126,8 +130,9 @@
   );
 
   always_ff @(posedge zone_clk) begin
-    first_row <= clamped_first;
-    last_row  <= (zone_end > 7'd47) ? 6'd47 : zone_end[5:0];
+    first_row   <= clamped_first;
+    last_row    <= (zone_end > 7'd47) ? 6'd47 : zone_end[5:0];
+    last_column <= zone_width[5] ? 5'd31 : zone_width[4:0] - 5'd1;
   end
 
   // ==========================================================================
--- a/rtl/nakusp_image_fifo.sv
+++ b/rtl/nakusp_image_fifo.sv
@@ -12,6 +12,7 @@
 
   // Pixels from the output stage
   input  logic        pixel_write,
+  input  logic        pixel_skip,
   input  logic [33:0] pixel,
 
   // Group admission
@@ -36,7 +37,7 @@
 
   // The credit counts entries that no admitted group has claimed. A group
   // takes LANES of them at its first fetch, and each entry returns when it
-  // leaves for the stream register.
+  // leaves for the stream register, or at once for a masked column.
   logic [POINT_BITS-1:0] write_point;
   logic [POINT_BITS-1:0] read_point;
   logic [POINT_BITS:0]   fill;
@@ -62,7 +63,8 @@
         read_point <= read_point + 1'b1;
       end
       fill         <= fill + (POINT_BITS + 1)'(pixel_write) - (POINT_BITS + 1)'(pop);
-      credit       <= credit - (reserve ? (POINT_BITS + 1)'(LANES) : '0) + (POINT_BITS + 1)'(pop);
+      credit       <= credit - (reserve ? (POINT_BITS + 1)'(LANES) : '0) + (POINT_BITS + 1)'(pop)
+                    + (POINT_BITS + 1)'(pixel_skip);
       m_img_tvalid <= pop | (m_img_tvalid & ~m_img_tready);
     end
   end
--- a/rtl/nakusp_output_stage.sv
+++ b/rtl/nakusp_output_stage.sv
@@ -14,6 +14,7 @@
   input  logic                           coherence_start,
   input  logic [5:0]                     first_row,
   input  logic [5:0]                     last_row,
+  input  logic [4:0]                     last_column,
 
   // Lane counts of a finished group
   input  logic                           group_done,
@@ -33,6 +34,7 @@
 
   // Image FIFO write
   output logic                           pixel_write,
+  output logic                           pixel_skip,
   output logic [33:0]                    pixel,
   output logic                           image_written
 );
@@ -261,12 +263,30 @@
   // Raster position and FIFO write
   // ==========================================================================
 
+  // Every pixel of the zone moves the raster position. Pixels of masked
+  // columns skip the FIFO and hand their entry back to the credit count.
   logic       first_pixel;
   logic [4:0] write_column;
   logic [5:0] write_row;
+  logic       pixel_done;
+  logic       column_masked;
 
-  assign pixel_write = valid_stage[8] & q_stage[8];
-  assign pixel       = {first_pixel, write_column == 5'd31, result_q, result_i};
+  assign pixel_done    = valid_stage[8] & q_stage[8];
+  assign column_masked = write_column > last_column;
+
+  assign pixel_write = pixel_done & ~column_masked;
+  assign pixel       = {first_pixel, write_column == last_column, result_q, result_i};
+
+  // The skip is registered from the Q lookup one stage early, which gives the
+  // credit adder a whole cycle for the wire to the FIFO. No pixel is done in
+  // that cycle, so the column does not move under it.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      pixel_skip <= 1'b0;
+    end else begin
+      pixel_skip <= valid_stage[7] & q_stage[7] & column_masked;
+    end
+  end
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -280,7 +300,7 @@
         write_column  <= '0;
         write_row     <= first_row;
         image_written <= 1'b0;
-      end else if (pixel_write) begin
+      end else if (pixel_done) begin
         first_pixel  <= 1'b0;
         write_column <= write_column + 5'd1;
         if (write_column == 5'd31) begin
--- a/rtl/nakusp_reg_block.sv
+++ b/rtl/nakusp_reg_block.sv
@@ -38,6 +38,7 @@
   output logic        ctrl_enable,
   output logic [5:0]  zone_first,
   output logic [5:0]  zone_count,
+  output logic [5:0]  zone_width,
 
   // Status
   input  logic        status_busy,
@@ -294,6 +295,7 @@
       ctrl_enable <= 1'b0;
       zone_first  <= '0;
       zone_count  <= ZONE_ROWS;
+      zone_width  <= '0;
     end else if (register_write) begin
       if (aw_word[8:0] == CTRL_WORD) begin
         ctrl_enable <= w_data[0];
@@ -301,6 +303,7 @@
       if (aw_word[8:0] == ZONE_WORD) begin
         zone_first <= w_data[5:0];
         zone_count <= w_data[13:8];
+        zone_width <= w_data[21:16];
       end
     end
   end
@@ -331,7 +334,7 @@
       ID_WORD:         register_rdata = ID_VALUE;
       CTRL_WORD:       register_rdata = {31'd0, ctrl_enable};
       STATUS_WORD:     register_rdata = {30'd0, aborted, status_busy};
-      ZONE_WORD:       register_rdata = {18'd0, zone_count, 2'd0, zone_first};
+      ZONE_WORD:       register_rdata = {10'd0, zone_width, 2'd0, zone_count, 2'd0, zone_first};
       FRAMES_WORD:     register_rdata = frames;
       ABORTS_WORD:     register_rdata = aborts;
       AMP_CYCLES_WORD: register_rdata = amp_cycles;
--- a/rtl/nakusp_tfm.sv
+++ b/rtl/nakusp_tfm.sv
@@ -196,6 +196,7 @@
 
   logic [5:0]  zone_first;
   logic [5:0]  zone_count;
+  logic [5:0]  zone_width;
   logic        amplitude_reading;
   logic        amplitude_done;
   logic        coherence_active;
@@ -208,6 +209,7 @@
   logic        pass_abort;
   logic [5:0]  first_row;
   logic [5:0]  last_row;
+  logic [4:0]  last_column;
   logic        status_busy;
   logic [31:0] frames;
   logic [31:0] aborts;
@@ -222,6 +224,7 @@
     .acq_rst_n         (acq_reset_in_core_n),
     .zone_first        (zone_first),
     .zone_count        (zone_count),
+    .zone_width        (zone_width),
     .frame_start       (frame_start),
     .frame_abort       (frame_abort),
     .abort_count       (abort_count),
@@ -241,6 +244,7 @@
     .pass_abort        (pass_abort),
     .first_row         (first_row),
     .last_row          (last_row),
+    .last_column       (last_column),
     .busy              (status_busy),
     .frames            (frames),
     .aborts            (aborts),
@@ -288,6 +292,7 @@
     .ctrl_enable    (ctrl_enable),
     .zone_first     (zone_first),
     .zone_count     (zone_count),
+    .zone_width     (zone_width),
     .status_busy    (status_busy),
     .frames         (frames),
     .aborts         (aborts),
@@ -337,6 +342,7 @@
     .coherence_start   (coherence_start),
     .coherence_mode    (coherence_mode),
     .pass_abort        (pass_abort),
+    .last_column       (last_column),
     .delay_valid       (delay_valid),
     .delay_step        (delay_step),
     .delay_column      (delay_column),
@@ -487,6 +493,7 @@
   logic [8:0]  table_addr1;
   logic [31:0] table_dout1;
   logic        pixel_write;
+  logic        pixel_skip;
   logic [33:0] pixel;
 
   nakusp_output_stage #(
@@ -498,6 +505,7 @@
     .coherence_start    (coherence_start),
     .first_row          (first_row),
     .last_row           (last_row),
+    .last_column        (last_column),
     .group_done         (group_done),
     .count_i            (count_i),
     .count_q            (count_q),
@@ -509,6 +517,7 @@
     .accum_read_address (accum_read_address),
     .accum_data         (accum_data),
     .pixel_write        (pixel_write),
+    .pixel_skip         (pixel_skip),
     .pixel              (pixel),
     .image_written      (image_written)
   );
@@ -520,6 +529,7 @@
     .core_rst_n   (core_reset_n),
     .scan_en      (scan_en),
     .pixel_write  (pixel_write),
+    .pixel_skip   (pixel_skip),
     .pixel        (pixel),
     .reserve      (reserve),
     .credit_ok    (credit_ok),
