// ============================================================================
// nakusp_reg_block.sv
// AXI4-Lite register file and delay-table access
// ============================================================================

module nakusp_reg_block #(
  parameter int LANES = 16
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_core_n,
  input  logic        core_rst_n,

  // AXI4-Lite slave, address bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Control
  output logic        ctrl_enable,
  output logic [5:0]  zone_first,
  output logic [5:0]  zone_count,

  // Status
  input  logic        status_busy,
  input  logic [31:0] frames,
  input  logic [31:0] aborts,
  input  logic [31:0] amp_cycles,
  input  logic [31:0] coh_cycles,
  input  logic [31:0] refetches,

  // Table access
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  // Register words, address bits 10:2
  localparam logic [8:0] ID_WORD         = 9'h000;
  localparam logic [8:0] CTRL_WORD       = 9'h001;
  localparam logic [8:0] STATUS_WORD     = 9'h002;
  localparam logic [8:0] ZONE_WORD       = 9'h003;
  localparam logic [8:0] FRAMES_WORD     = 9'h004;
  localparam logic [8:0] ABORTS_WORD     = 9'h005;
  localparam logic [8:0] AMP_CYCLES_WORD = 9'h006;
  localparam logic [8:0] COH_CYCLES_WORD = 9'h007;
  localparam logic [8:0] REFETCHES_WORD  = 9'h008;

  localparam logic [31:0] ID_VALUE  = {16'h4E54, 8'h00, 8'(LANES)};
  localparam logic [5:0]  ZONE_ROWS = 6'd48;

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // The core reset is taken through one more flop so that either reset opens
  // the port on the fourth s_axil_aclk edge after its pin releases.
  logic       core_rst_seen_n;
  logic [1:0] port_open_q;
  logic       port_open;

  always_ff @(posedge cfg_clk) begin
    core_rst_seen_n <= core_rst_n;
    port_open_q[0]  <= cfg_rst_n & core_rst_seen_n;
    port_open_q[1]  <= cfg_rst_n & core_rst_seen_n & port_open_q[0];
  end

  assign port_open = port_open_q[1];

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  logic        ar_held;
  logic        aw_held;
  logic        w_held;
  logic        table_wait;
  logic        tbl_release;
  logic        busy;
  logic        accept_open;
  logic        ar_accept;
  logic        aw_accept;
  logic        w_accept;
  logic [9:0]  ar_word;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  // One transfer at a time. A read and a write offered together are both
  // taken, and the read is served first. A table request left over from a
  // configuration reset still holds the address and data, so nothing new is
  // taken until it ends.
  assign busy           = ar_held | (aw_held & w_held) | table_wait
                        | s_axil_rvalid | s_axil_bvalid | tbl_req;
  assign accept_open    = port_open & ~busy;
  assign s_axil_arready = accept_open & ~aw_held & ~w_held;
  assign s_axil_awready = accept_open & ~aw_held;
  assign s_axil_wready  = accept_open & ~w_held;

  assign ar_accept = s_axil_arvalid & s_axil_arready;
  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept  = s_axil_wvalid & s_axil_wready;

  always_ff @(posedge cfg_clk) begin
    if (ar_accept) begin
      ar_word <= s_axil_araddr[11:2];
    end
    if (aw_accept) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================

  logic read_table;
  logic write_table;
  logic response_free;
  logic tbl_idle;
  logic read_launch;
  logic write_launch;
  logic table_launch;
  logic table_issue;
  logic table_done;
  logic read_respond;
  logic write_respond;

  assign read_table    = ar_word[9];
  assign write_table   = aw_word[9];
  assign response_free = ~s_axil_rvalid & ~s_axil_bvalid & ~table_wait;
  assign tbl_idle      = ~tbl_req & ~tbl_release;

  assign read_launch  = ar_held & response_free & (~read_table | tbl_idle);
  assign write_launch = aw_held & w_held & ~ar_held & response_free & (~write_table | tbl_idle);
  assign table_launch = (read_launch & read_table) | (write_launch & write_table);

  // A table access meeting a core reset ends at once with SLVERR. No request
  // starts during a configuration reset either. Its copy synchronized on
  // core_clk is known while cfg_clk is still stopped at power-up, so the
  // handshake never starts from the unknown state of the held flags.
  assign table_issue = table_launch & core_rst_n & cfg_rst_core_n;
  assign table_done  = table_wait & (tbl_ack | ~core_rst_n);

  assign read_respond  = (read_launch & ~(read_table & core_rst_n)) | (table_done & ~tbl_write);
  assign write_respond = (write_launch & ~(write_table & core_rst_n)) | (table_done & tbl_write);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_held       <= 1'b0;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      table_wait    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (ar_accept) begin
        ar_held <= 1'b1;
      end else if (read_launch) begin
        ar_held <= 1'b0;
      end

      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (write_launch) begin
        aw_held <= 1'b0;
      end

      if (w_accept) begin
        w_held <= 1'b1;
      end else if (write_launch) begin
        w_held <= 1'b0;
      end

      if (table_issue) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end

      if (read_respond) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end

      if (write_respond) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic        register_read;
  logic [31:0] register_rdata;
  logic        slave_error;

  assign register_read = read_launch & ~read_table;

  // OKAY or SLVERR
  assign s_axil_rresp = {slave_error, 1'b0};
  assign s_axil_bresp = {slave_error, 1'b0};

  always_ff @(posedge cfg_clk) begin
    if (register_read) begin
      s_axil_rdata <= register_rdata;
    end else if (read_respond) begin
      s_axil_rdata <= tbl_rdata & {32{core_rst_n}};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_respond | write_respond) begin
      slave_error <= (table_launch | table_done) & ~core_rst_n;
    end
  end

  // ==========================================================================
  // Table handshake
  // ==========================================================================

  // The handshake runs to its end through a configuration reset, so a table
  // write is done whole and no new request starts while tbl_ack is high. The
  // core reset acts at once, because cfg_clk may not run until the divider's
  // phase is set at its release.
  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_req     <= 1'b0;
      tbl_release <= 1'b0;
    end else if (table_issue) begin
      tbl_req <= 1'b1;
    end else if (tbl_req & tbl_ack) begin
      tbl_req     <= 1'b0;
      tbl_release <= 1'b1;
    end else if (~tbl_ack) begin
      tbl_release <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (table_issue) begin
      tbl_write <= write_launch;
    end
  end

  assign tbl_addr  = tbl_write ? aw_word[8:0] : ar_word[8:0];
  assign tbl_wdata = w_data;
  assign tbl_wstrb = w_strb;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic register_write;
  logic [2:0] abort_copy;
  logic aborted;

  assign register_write = write_launch & ~write_table;

  // Control
  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b0;
      zone_first  <= '0;
      zone_count  <= ZONE_ROWS;
    end else if (register_write) begin
      if (aw_word[8:0] == CTRL_WORD) begin
        ctrl_enable <= w_data[0];
      end
      if (aw_word[8:0] == ZONE_WORD) begin
        zone_first <= w_data[5:0];
        zone_count <= w_data[13:8];
      end
    end
  end

  // Abort flag. ABORTS rises by up to two a core_clk cycle, so by at most
  // four in a cfg_clk period, and its bits 2:0 then differ from their copy
  // of the previous cfg_clk edge whenever it has risen. Its return to zero
  // at a core reset falls inside the reset and is ignored.
  always_ff @(posedge cfg_clk) begin
    abort_copy <= aborts[2:0];
  end

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aborted <= 1'b0;
    end else if (aborts[2:0] != abort_copy) begin
      aborted <= 1'b1;
    end else if (register_write && aw_word[8:0] == STATUS_WORD && w_data[1]) begin
      aborted <= 1'b0;
    end
  end

  // Read multiplexer
  logic [8:0] read_word;

  assign read_word = ar_word[8:0];

  always_comb begin
    case (read_word)
      ID_WORD:         register_rdata = ID_VALUE;
      CTRL_WORD:       register_rdata = {31'd0, ctrl_enable};
      STATUS_WORD:     register_rdata = {30'd0, aborted, status_busy};
      ZONE_WORD:       register_rdata = {18'd0, zone_count, 2'd0, zone_first};
      FRAMES_WORD:     register_rdata = frames;
      ABORTS_WORD:     register_rdata = aborts;
      AMP_CYCLES_WORD: register_rdata = amp_cycles;
      COH_CYCLES_WORD: register_rdata = coh_cycles;
      REFETCHES_WORD:  register_rdata = refetches;
      default:         register_rdata = '0;
    endcase
  end

endmodule
