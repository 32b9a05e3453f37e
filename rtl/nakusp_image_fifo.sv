// ============================================================================
// nakusp_image_fifo.sv
// Image FIFO, credit count and image stream register
// ============================================================================

module nakusp_image_fifo #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Pixels from the output stage
  input  logic        pixel_write,
  input  logic [33:0] pixel,

  // Group admission
  input  logic        reserve,
  output logic        credit_ok,
  output logic        empty,

  // Image stream
  output logic [31:0] m_img_tdata,
  output logic        m_img_tuser,
  output logic        m_img_tlast,
  output logic        m_img_tvalid,
  input  logic        m_img_tready
);

  localparam int DEPTH      = 2 * LANES;
  localparam int POINT_BITS = (LANES == 8) ? 4 : ((LANES == 16) ? 5 : 6);

  // ==========================================================================
  // Pointers and credit
  // ==========================================================================

  // The credit counts entries that no admitted group has claimed. A group
  // takes LANES of them at its first fetch, and each entry returns when it
  // leaves for the stream register.
  logic [POINT_BITS-1:0] write_point;
  logic [POINT_BITS-1:0] read_point;
  logic [POINT_BITS:0]   fill;
  logic [POINT_BITS:0]   credit;
  logic                  pop;

  assign pop       = (fill != '0) & (~m_img_tvalid | m_img_tready);
  assign credit_ok = credit >= (POINT_BITS + 1)'(LANES);
  assign empty     = (fill == '0) & ~m_img_tvalid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_point  <= '0;
      read_point   <= '0;
      fill         <= '0;
      credit       <= (POINT_BITS + 1)'(DEPTH);
      m_img_tvalid <= 1'b0;
    end else begin
      if (pixel_write) begin
        write_point <= write_point + 1'b1;
      end
      if (pop) begin
        read_point <= read_point + 1'b1;
      end
      fill         <= fill + (POINT_BITS + 1)'(pixel_write) - (POINT_BITS + 1)'(pop);
      credit       <= credit - (reserve ? (POINT_BITS + 1)'(LANES) : '0) + (POINT_BITS + 1)'(pop);
      m_img_tvalid <= pop | (m_img_tvalid & ~m_img_tready);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [DEPTH-1:0][33:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    nakusp_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (pixel_write && write_point == POINT_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [33:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= pixel;
    end

    assign entry[e] = entry_value;
  end

  // ==========================================================================
  // Stream register
  // ==========================================================================

  // The load enable carries m_img_tready, so the register holds through a
  // multiplexer to keep the port's input delay off a gate's enable pin.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      m_img_tdata <= entry[read_point][31:0];
    end
  end

  // Frame and row marks are known from reset, as m_img_tvalid is
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_img_tuser <= 1'b0;
      m_img_tlast <= 1'b0;
    end else if (pop) begin
      {m_img_tuser, m_img_tlast} <= entry[read_point][33:32];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      no_overflow: assert (!pixel_write || fill < (POINT_BITS + 1)'(DEPTH));
      credit_held: assert (!reserve || credit_ok);
      credit_bound: assert (credit <= (POINT_BITS + 1)'(DEPTH));
    end
  end

endmodule
