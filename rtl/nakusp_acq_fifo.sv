// ============================================================================
// nakusp_acq_fifo.sv
// Acquisition stream FIFO from acq_clk to core_clk
// ============================================================================

module nakusp_acq_fifo (
  // Write half, acq_clk
  input  logic        acq_clk,
  input  logic        wr_rst_n,
  input  logic [63:0] s_tdata,
  input  logic [1:0]  s_tuser,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  output logic        s_tready,

  // Read half, core_clk
  input  logic        core_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [66:0] rd_data,
  input  logic        rd_ready
);

  // Edges from the synchronized release to the first s_tready, so that it
  // rises on the eighth acq_clk edge after the reset pin releases
  localparam int SETTLE_EDGES = 6;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int k = 2; k >= 0; k--) begin
      gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
    end
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic [66:0] storage [8];

  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_sync;
  logic [3:0]  rd_gray_sync;

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  //
  // Each half stops first and clears its pointer later, so neither half ever
  // samples the other's pointer jumping to zero. The pointer synchronizer
  // inputs are forced to zero for the whole reset, so each synchronized copy
  // reads zero one edge after its half stops.
  //
  // Cycle count for a reset pin falling at time t, with acq_clk at 25 ns and
  // core_clk at 12.5 ns. The read half sees rd_rst_n between t + 12.5 ns and
  // t + 25 ns and stops popping and sampling at once. The write half sees
  // wr_rst_n by t + 50 ns, samples the read pointer for the last time there,
  // and lowers s_tready by t + 75 ns. The write pointer clears on the edge
  // after s_tready is low, no sooner than t + 50 ns, when the read half has
  // stopped. The read pointer clears on the eighth core_clk edge of its reset,
  // no sooner than t + 112.5 ns, when s_tready is low. Both clears fall within
  // the shortest reset, 16 core_clk or 8 acq_clk, and hold until release.

  // ==========================================================================
  // Write half
  // ==========================================================================

  logic [3:0] wr_binary;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray_next;
  logic       wr_full_next;
  logic       wr_clear;
  logic       wr_settled;
  logic [2:0] wr_settle_count;
  logic       push;

  assign push           = s_tvalid & s_tready;
  assign wr_clear       = ~wr_rst_n & ~s_tready;
  assign wr_binary      = gray_to_binary(wr_gray);
  assign wr_binary_next = wr_binary + {3'd0, push};
  assign wr_gray_next   = binary_to_gray(wr_binary_next);
  assign wr_full_next   = wr_gray_next == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  // Read pointer synchronizer
  nakusp_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_gray_sync (
    .clk (acq_clk),
    .d   (rd_gray & {4{wr_rst_n}}),
    .q   (rd_gray_sync)
  );

  // Storage
  always_ff @(posedge acq_clk) begin
    if (push) begin
      storage[wr_binary[2:0]] <= {s_tuser, s_tlast, s_tdata};
    end
  end

  // Write pointer
  always_ff @(posedge acq_clk) begin
    if (wr_clear) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray_next;
    end
  end

  // Settling after release
  always_ff @(posedge acq_clk) begin
    if (!wr_rst_n) begin
      wr_settle_count <= '0;
    end else if (!wr_settled) begin
      wr_settle_count <= wr_settle_count + 3'd1;
    end
  end

  assign wr_settled = wr_settle_count == 3'(SETTLE_EDGES - 1);

  // Ready
  always_ff @(posedge acq_clk) begin
    if (!wr_rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= wr_settled & ~wr_full_next;
    end
  end

  // ==========================================================================
  // Read half
  // ==========================================================================

  logic [3:0] rd_binary;
  logic       rd_clear;
  logic [6:0] rd_stop_history;
  logic       pop;

  assign rd_binary = gray_to_binary(rd_gray);
  assign rd_valid  = rd_rst_n & (rd_gray != wr_gray_sync);
  assign rd_data   = storage[rd_binary[2:0]];
  assign pop       = rd_valid & rd_ready;
  assign rd_clear  = ~rd_rst_n & (&rd_stop_history);

  // Write pointer synchronizer
  nakusp_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray & {4{rd_rst_n}}),
    .q   (wr_gray_sync)
  );

  // Stop history. A shift register rather than a counter, so that the clear
  // comes seven edges into a reset even from an unknown power-up state.
  always_ff @(posedge core_clk) begin
    rd_stop_history <= {rd_stop_history[5:0], ~rd_rst_n};
  end

  // Read pointer
  always_ff @(posedge core_clk) begin
    if (rd_clear) begin
      rd_gray <= '0;
    end else if (pop) begin
      rd_gray <= binary_to_gray(rd_binary + 4'd1);
    end
  end

endmodule
