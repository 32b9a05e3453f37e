// ============================================================================
// nakusp_ingest.sv
// Acquisition beat ingest and order checks
// ============================================================================

module nakusp_ingest (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Acquisition FIFO read side
  input  logic        rd_valid,
  input  logic [66:0] rd_data,
  output logic        rd_ready,

  // Frame control
  input  logic        ctrl_enable,
  input  logic        idle,
  input  logic        receive,
  input  logic        transmit_advance,
  output logic        frame_start,
  output logic        frame_abort,
  output logic [1:0]  abort_count,
  output logic        transmit_done,
  output logic [3:0]  transmit,

  // Transmit-buffer writes
  output logic        tx_write,
  output logic        tx_write_bank,
  output logic [8:0]  tx_write_address,
  output logic [31:0] tx_write_data,

  // Sign writes
  output logic        sign_write,
  output logic [1:0]  sign_write_bank,
  output logic [8:0]  sign_write_address,
  output logic [3:0]  sign_write_mask,
  output logic [7:0]  sign_write_byte
);

  // ==========================================================================
  // Order checks
  // ==========================================================================

  logic [63:0] tdata;
  logic        tlast;
  logic [1:0]  tuser;

  assign tdata = rd_data[63:0];
  assign tlast = rd_data[64];
  assign tuser = rd_data[66:65];

  // A beat is popped every second cycle at most, since each beat takes two
  // transmit-buffer writes.
  logic       upper_pending;
  logic [8:0] beat;
  logic       pop;

  // Inside a frame a beat with tuser[1] is always out of order, because beat
  // 0 of transmit 0 is the beat that starts the frame. Such a beat aborts the
  // running frame whatever CTRL.enable is; with enable at 0 it is left in the
  // FIFO, so that it starts its frame, or counts its own abort, once enable
  // is set.
  logic in_order;
  logic seen;
  logic held;
  logic starts;
  logic start_abort;
  logic store;

  assign seen     = rd_valid & receive & ~upper_pending;
  assign held     = tuser[1] & ~ctrl_enable;
  assign rd_ready = ((receive & ~held) | (idle & ctrl_enable)) & ~upper_pending;
  assign pop      = rd_valid & rd_ready;

  assign in_order    = (tuser[0] == (beat == 9'd0)) & ~tuser[1] & (tlast == (beat == 9'd511));
  assign frame_abort = seen & ~in_order;
  assign starts      = pop & tuser[1] & ctrl_enable & (idle | frame_abort);
  assign frame_start = starts & tuser[0] & ~tlast;
  assign start_abort = starts & ~frame_start;
  assign abort_count = 2'(frame_abort) + 2'(start_abort);
  assign store       = (pop & receive & in_order) | frame_start;

  // ==========================================================================
  // Beat position
  // ==========================================================================

  // Beat {r, j} of a transmit carries samples 4j to 4j + 3 of channel r.
  logic        upper_clk;
  logic [31:0] upper_half;

  nakusp_clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= tdata[63:32];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upper_pending <= 1'b0;
      beat          <= '0;
      transmit      <= '0;
    end else begin
      upper_pending <= store;
      if (frame_start) begin
        beat     <= '0;
        transmit <= '0;
      end else begin
        if (upper_pending) begin
          beat <= beat + 9'd1;
        end
        if (transmit_advance) begin
          transmit <= transmit + 4'd1;
        end
      end
    end
  end

  assign transmit_done = upper_pending & (beat == 9'd511);

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  // The lower word goes out with the pop and the upper word a cycle later.
  // Each beat writes its eight signs into byte lane j[1:0] of sign word
  // j >> 2 under the byte mask, so no packing register is needed. Bit 2k of
  // the byte is the I sign and bit 2k + 1 the Q sign of sample k.
  logic [8:0] write_beat;
  logic [3:0] write_transmit;

  assign write_beat     = frame_start ? 9'd0 : beat;
  assign write_transmit = frame_start ? 4'd0 : transmit;

  assign tx_write         = store | upper_pending;
  assign tx_write_bank    = write_beat[8];
  assign tx_write_address = {write_beat[7:0], upper_pending};
  assign tx_write_data    = upper_pending ? upper_half : tdata[31:0];

  assign sign_write         = store;
  assign sign_write_bank    = write_transmit[3:2];
  assign sign_write_address = {write_transmit[1:0], write_beat[8:5], write_beat[4:2]};
  assign sign_write_mask    = 4'b0001 << write_beat[1:0];
  assign sign_write_byte    = {tdata[63], tdata[55], tdata[47], tdata[39], tdata[31], tdata[23], tdata[15], tdata[7]};

endmodule
