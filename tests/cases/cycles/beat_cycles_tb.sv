// ============================================================================
// beat_cycles_tb.sv
// Bench wrapper that lists the cycle of every image beat
// ============================================================================

`timescale 1ns/1ps

module beat_cycles_tb;

  nakusp_tfm_tb bench ();

  // The bench clears its beat list at the start of the measured frame, so
  // the list holds that frame alone when the run finishes.
  final begin
    $display("CYCLES %0d", bench.u_img.beat_cycles.size());
    foreach (bench.u_img.beat_cycles[i]) $display("CYCLE %0d %0d", i, bench.u_img.beat_cycles[i]);
  end

endmodule
