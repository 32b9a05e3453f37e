// ============================================================================
// nakusp_img_checker.sv
// Image stream checker and ready generator
// ============================================================================

`timescale 1ns/1ps

module nakusp_img_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] m_img_tdata,
  input  logic        m_img_tuser,
  input  logic        m_img_tlast,
  input  logic        m_img_tvalid,
  output logic        m_img_tready
);

  import nakusp_tb_pkg::*;

  clocking cb @(posedge core_clk);
    default input #1step;
    input m_img_tdata, m_img_tuser, m_img_tlast, m_img_tvalid;
  endclocking

  ready_mode_t ready_mode     = READY_HIGH;
  logic        ready_level    = 1'b1;
  int          low_percent    = 35;
  int          stall_beats[$];
  int          stall_lengths[$];
  int          stall_left     = 0;

  logic [33:0] expected[$];
  longint      beat_cycles[$];
  int unsigned taken          = 0;
  int unsigned matched        = 0;
  int unsigned mismatched     = 0;
  longint      last_cycle     = -1;
  int          frame_beat     = 0;
  int unsigned stalled_cycles = 0;

  bit          counting       = 0;
  bit          previous_valid = 0;
  bit          previous_take  = 0;
  logic [33:0] previous_beat  = '0;
  bit          previous_reset = 1;
  int          since_fall     = 0;
  bit          marks_low      = 0;

  initial m_img_tready = 1'b1;

  // ==========================================================================
  // Beat loop
  // ==========================================================================

  always @(cb) begin
    logic [33:0] beat;
    logic [33:0] want;
    bit          take;
    bit          next_ready;

    beat = {cb.m_img_tuser, cb.m_img_tlast, cb.m_img_tdata};
    take = cb.m_img_tvalid && ready_level && counting;

    // Cycle 0 is the first edge after core_rst_n is first released
    if (counting)        core_cycle++;
    else if (core_rst_n) begin counting = 1; core_cycle = 0; end

    since_fall = core_rst_n ? 0 : since_fall + 1;
    if (!core_rst_n && since_fall >= 4 && cb.m_img_tvalid)
      error($sformatf("m_img_tvalid high %0d core_clk edges into a core reset", since_fall));

    // Marks held low from a core reset to the first beat after it
    if (since_fall == 4)
      marks_low = 1;
    else if (cb.m_img_tvalid)
      marks_low = 0;
    if (marks_low && (cb.m_img_tuser !== 1'b0 || cb.m_img_tlast !== 1'b0)) begin
      error($sformatf("m_img_tuser %b and m_img_tlast %b after a core reset, before the first beat",
                      cb.m_img_tuser, cb.m_img_tlast));
      marks_low = 0;
    end

    // AXI4-Stream rules, which a core reset suspends
    if (core_rst_n && !previous_reset && previous_valid && !previous_take) begin
      if (!cb.m_img_tvalid)
        error("m_img_tvalid fell without a handshake");
      else if (beat != previous_beat)
        error($sformatf("image beat changed while waiting: %09h then %09h", previous_beat, beat));
    end
    previous_reset = !core_rst_n;
    previous_valid = cb.m_img_tvalid;
    previous_take  = take;
    previous_beat  = beat;

    if (cb.m_img_tvalid && !ready_level) stalled_cycles++;

    if (take) begin
      taken++;
      last_cycle = core_cycle;
      beat_cycles.push_back(core_cycle);
      progress();
      if (expected.size() == 0) begin
        error($sformatf("unexpected image beat %09h", beat));
      end else begin
        want = expected.pop_front();
        if (want[33]) frame_beat = 0;
        if (beat === want) matched++;
        else begin
          mismatched++;
          error($sformatf("image beat %0d (row %0d, column %0d of the zone): got tuser %b tlast %b tdata %08h, expected tuser %b tlast %b tdata %08h",
                          frame_beat, frame_beat / 32, frame_beat % 32, beat[33], beat[32], beat[31:0],
                          want[33], want[32], want[31:0]));
        end
        frame_beat++;
      end
    end

    // Ready for the next cycle
    if (stall_beats.size() > 0 && taken >= stall_beats[0] && cb.m_img_tvalid && stall_left == 0) begin
      void'(stall_beats.pop_front());
      stall_left = stall_lengths.pop_front();
    end
    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_LOW:  next_ready = 1'b0;
      default: begin
        if (stall_left == 0 && $urandom_range(999) < 1) stall_left = 100 + $urandom_range(1400);
        if (stall_left > 0) begin
          stall_left--;
          next_ready = 1'b0;
        end else
          next_ready = $urandom_range(99) >= low_percent;
      end
    endcase
    ready_level = next_ready;
    m_img_tready <= #(DRIVE_NS) next_ready;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  function automatic void expect_beats(logic [33:0] beats[$]);
    foreach (beats[i]) expected.push_back(beats[i]);
  endfunction

  function automatic void clear();
    expected.delete();
    beat_cycles.delete();
    taken      = 0;
    matched    = 0;
    mismatched = 0;
  endfunction

endmodule
