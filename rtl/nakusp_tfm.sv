// ============================================================================
// nakusp_tfm.sv
// Sign-coherence total-focusing imaging engine, top level
// ============================================================================

module nakusp_tfm #(
  parameter int LANES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        cfg_rst_n,
  output logic        s_axil_aclk,

  // Acquisition stream
  input  logic [63:0] s_acq_tdata,
  input  logic [1:0]  s_acq_tuser,
  input  logic        s_acq_tlast,
  input  logic        s_acq_tvalid,
  output logic        s_acq_tready,

  // Image stream
  output logic [31:0] m_img_tdata,
  output logic        m_img_tuser,
  output logic        m_img_tlast,
  output logic        m_img_tvalid,
  input  logic        m_img_tready,

  // Configuration
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic cfg_clk;
  logic core_reset_n;
  logic acq_reset_n;
  logic cfg_reset_n;
  logic cfg_reset_in_core_n;
  logic core_reset_in_acq_n;
  logic acq_reset_in_core_n;

  nakusp_clock_divider u_clock_divider (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk)
  );

  assign s_axil_aclk = cfg_clk;

  nakusp_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  nakusp_reset_sync u_reset_acq (
    .clk       (acq_clk),
    .rst_pin_n (acq_rst_n),
    .test_mode (test_mode),
    .rst_n     (acq_reset_n)
  );

  nakusp_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  nakusp_reset_sync u_reset_cfg_in_core (
    .clk       (core_clk),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_in_core_n)
  );

  nakusp_reset_sync u_reset_core_in_acq (
    .clk       (acq_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_in_acq_n)
  );

  nakusp_reset_sync u_reset_acq_in_core (
    .clk       (core_clk),
    .rst_pin_n (acq_rst_n),
    .test_mode (test_mode),
    .rst_n     (acq_reset_in_core_n)
  );

  // ==========================================================================
  // Acquisition FIFO and ingest
  // ==========================================================================

  logic        fifo_valid;
  logic [66:0] fifo_data;
  logic        fifo_ready;

  nakusp_acq_fifo u_acq_fifo (
    .acq_clk  (acq_clk),
    .wr_rst_n (acq_reset_n & core_reset_in_acq_n),
    .s_tdata  (s_acq_tdata),
    .s_tuser  (s_acq_tuser),
    .s_tlast  (s_acq_tlast),
    .s_tvalid (s_acq_tvalid),
    .s_tready (s_acq_tready),
    .core_clk (core_clk),
    .rd_rst_n (core_reset_n & acq_reset_in_core_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_ready (fifo_ready)
  );

  logic        ctrl_enable;
  logic        idle;
  logic        receive;
  logic        transmit_advance;
  logic        frame_start;
  logic        frame_abort;
  logic [1:0]  abort_count;
  logic        transmit_done;
  logic [3:0]  transmit;
  logic        tx_write;
  logic        tx_write_bank;
  logic [8:0]  tx_write_address;
  logic [31:0] tx_write_data;
  logic        sign_write;
  logic [1:0]  sign_write_bank;
  logic [8:0]  sign_write_address;
  logic [3:0]  sign_write_mask;
  logic [7:0]  sign_write_byte;

  nakusp_ingest u_ingest (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .rd_valid           (fifo_valid),
    .rd_data            (fifo_data),
    .rd_ready           (fifo_ready),
    .ctrl_enable        (ctrl_enable),
    .idle               (idle),
    .receive            (receive),
    .transmit_advance   (transmit_advance),
    .frame_start        (frame_start),
    .frame_abort        (frame_abort),
    .abort_count        (abort_count),
    .transmit_done      (transmit_done),
    .transmit           (transmit),
    .tx_write           (tx_write),
    .tx_write_bank      (tx_write_bank),
    .tx_write_address   (tx_write_address),
    .tx_write_data      (tx_write_data),
    .sign_write         (sign_write),
    .sign_write_bank    (sign_write_bank),
    .sign_write_address (sign_write_address),
    .sign_write_mask    (sign_write_mask),
    .sign_write_byte    (sign_write_byte)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic [5:0]  zone_first;
  logic [5:0]  zone_count;
  logic        amplitude_reading;
  logic        amplitude_done;
  logic        coherence_active;
  logic        refetch;
  logic        image_written;
  logic        image_empty;
  logic        amplitude_start;
  logic        coherence_start;
  logic        coherence_mode;
  logic        pass_abort;
  logic [5:0]  first_row;
  logic [5:0]  last_row;
  logic        status_busy;
  logic [31:0] frames;
  logic [31:0] aborts;
  logic [31:0] amp_cycles;
  logic [31:0] coh_cycles;
  logic [31:0] refetches;

  nakusp_frame_control u_frame_control (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .acq_rst_n         (acq_reset_in_core_n),
    .zone_first        (zone_first),
    .zone_count        (zone_count),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .abort_count       (abort_count),
    .transmit_done     (transmit_done),
    .transmit          (transmit),
    .idle              (idle),
    .receive           (receive),
    .transmit_advance  (transmit_advance),
    .amplitude_reading (amplitude_reading),
    .amplitude_done    (amplitude_done),
    .coherence_active  (coherence_active),
    .refetch           (refetch),
    .image_done        (image_written & image_empty),
    .amplitude_start   (amplitude_start),
    .coherence_start   (coherence_start),
    .coherence_mode    (coherence_mode),
    .pass_abort        (pass_abort),
    .first_row         (first_row),
    .last_row          (last_row),
    .busy              (status_busy),
    .frames            (frames),
    .aborts            (aborts),
    .amp_cycles        (amp_cycles),
    .coh_cycles        (coh_cycles),
    .refetches         (refetches)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic        table_req;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [3:0]  table_wstrb;
  logic        table_ack;
  logic [31:0] table_rdata;

  nakusp_reg_block #(
    .LANES (LANES)
  ) u_reg_block (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_reset_n),
    .cfg_rst_core_n (cfg_reset_in_core_n),
    .core_rst_n     (core_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ctrl_enable    (ctrl_enable),
    .zone_first     (zone_first),
    .zone_count     (zone_count),
    .status_busy    (status_busy),
    .frames         (frames),
    .aborts         (aborts),
    .amp_cycles     (amp_cycles),
    .coh_cycles     (coh_cycles),
    .refetches      (refetches),
    .tbl_req        (table_req),
    .tbl_write      (table_write),
    .tbl_addr       (table_addr),
    .tbl_wdata      (table_wdata),
    .tbl_wstrb      (table_wstrb),
    .tbl_ack        (table_ack),
    .tbl_rdata      (table_rdata)
  );

  // ==========================================================================
  // Delay unit
  // ==========================================================================

  logic                       delay_valid;
  logic [1:0]                 delay_step;
  logic [4:0]                 delay_column;
  logic [5:0]                 delay_row;
  logic [3:0][6:0]            pair_delay;
  logic                       advance;
  logic [LANES-1:0][3:0][6:0] next_delay;
  logic                       next_valid;
  logic [3:0][7:0]            next_occupancy;
  logic [3:0][2:0]            next_first_window;
  logic                       table_csb0;
  logic                       table_web0;
  logic [3:0]                 table_wmask0;
  logic [8:0]                 table_addr0;
  logic [31:0]                table_din0;
  logic [31:0]                table_dout0;

  nakusp_delay_unit #(
    .LANES (LANES)
  ) u_delay_unit (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .first_row         (first_row),
    .last_row          (last_row),
    .transmit          (transmit),
    .amplitude_start   (amplitude_start),
    .coherence_start   (coherence_start),
    .coherence_mode    (coherence_mode),
    .pass_abort        (pass_abort),
    .delay_valid       (delay_valid),
    .delay_step        (delay_step),
    .delay_column      (delay_column),
    .delay_row         (delay_row),
    .pair_delay        (pair_delay),
    .advance           (advance),
    .next_delay        (next_delay),
    .next_valid        (next_valid),
    .next_occupancy    (next_occupancy),
    .next_first_window (next_first_window),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_wstrb       (table_wstrb),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .table_csb0        (table_csb0),
    .table_web0        (table_web0),
    .table_wmask0      (table_wmask0),
    .table_addr0       (table_addr0),
    .table_din0        (table_din0),
    .table_dout0       (table_dout0)
  );

  // ==========================================================================
  // Amplitude unit
  // ==========================================================================

  logic              accum_read;
  logic [1:0]        accum_read_bank;
  logic [8:0]        accum_read_address;
  logic [2:0][31:0]  accum_data;
  logic [1:0]        tx_csb0;
  logic              tx_web0;
  logic [1:0][8:0]   tx_addr0;
  logic [31:0]       tx_din0;
  logic              tx_csb1;
  logic [1:0][8:0]   tx_addr1;
  logic [1:0][31:0]  tx_dout0;
  logic [1:0][31:0]  tx_dout1;
  logic [2:0]        accum_csb0;
  logic [8:0]        accum_addr0;
  logic [31:0]       accum_din0;
  logic [2:0]        accum_csb1;
  logic [8:0]        accum_addr1;
  logic [2:0][31:0]  accum_dout1;

  nakusp_amplitude_unit u_amplitude_unit (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .amplitude_start    (amplitude_start),
    .initialize         (transmit == 4'd0),
    .first_row          (first_row),
    .last_row           (last_row),
    .amplitude_reading  (amplitude_reading),
    .amplitude_done     (amplitude_done),
    .delay_valid        (delay_valid),
    .delay_step         (delay_step),
    .delay_column       (delay_column),
    .delay_row          (delay_row),
    .pair_delay         (pair_delay),
    .tx_write           (tx_write),
    .tx_write_bank      (tx_write_bank),
    .tx_write_address   (tx_write_address),
    .tx_write_data      (tx_write_data),
    .accum_read         (accum_read),
    .accum_read_bank    (accum_read_bank),
    .accum_read_address (accum_read_address),
    .accum_data         (accum_data),
    .tx_csb0            (tx_csb0),
    .tx_web0            (tx_web0),
    .tx_addr0           (tx_addr0),
    .tx_din0            (tx_din0),
    .tx_csb1            (tx_csb1),
    .tx_addr1           (tx_addr1),
    .tx_dout0           (tx_dout0),
    .tx_dout1           (tx_dout1),
    .accum_csb0         (accum_csb0),
    .accum_addr0        (accum_addr0),
    .accum_din0         (accum_din0),
    .accum_csb1         (accum_csb1),
    .accum_addr1        (accum_addr1),
    .accum_dout1        (accum_dout1)
  );

  // ==========================================================================
  // Coherence unit
  // ==========================================================================

  logic                  credit_ok;
  logic                  reserve;
  logic                  group_done;
  logic [LANES-1:0][8:0] count_i;
  logic [LANES-1:0][8:0] count_q;
  logic [3:0]            sign_csb0;
  logic                  sign_web0;
  logic [3:0]            sign_wmask0;
  logic [3:0][8:0]       sign_addr0;
  logic [31:0]           sign_din0;
  logic                  sign_csb1;
  logic [3:0][8:0]       sign_addr1;
  logic [3:0][31:0]      sign_dout0;
  logic [3:0][31:0]      sign_dout1;

  nakusp_coherence_unit #(
    .LANES (LANES)
  ) u_coherence_unit (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .coherence_mode     (coherence_mode),
    .coherence_start    (coherence_start),
    .next_delay         (next_delay),
    .next_valid         (next_valid),
    .next_occupancy     (next_occupancy),
    .next_first_window  (next_first_window),
    .advance            (advance),
    .credit_ok          (credit_ok),
    .reserve            (reserve),
    .coherence_active   (coherence_active),
    .refetch            (refetch),
    .sign_write         (sign_write),
    .sign_write_bank    (sign_write_bank),
    .sign_write_address (sign_write_address),
    .sign_write_mask    (sign_write_mask),
    .sign_write_byte    (sign_write_byte),
    .sign_csb0          (sign_csb0),
    .sign_web0          (sign_web0),
    .sign_wmask0        (sign_wmask0),
    .sign_addr0         (sign_addr0),
    .sign_din0          (sign_din0),
    .sign_csb1          (sign_csb1),
    .sign_addr1         (sign_addr1),
    .sign_dout0         (sign_dout0),
    .sign_dout1         (sign_dout1),
    .group_done         (group_done),
    .count_i            (count_i),
    .count_q            (count_q)
  );

  // ==========================================================================
  // Output stage and image FIFO
  // ==========================================================================

  logic        table_csb1;
  logic [8:0]  table_addr1;
  logic [31:0] table_dout1;
  logic        pixel_write;
  logic [33:0] pixel;

  nakusp_output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .coherence_start    (coherence_start),
    .first_row          (first_row),
    .last_row           (last_row),
    .group_done         (group_done),
    .count_i            (count_i),
    .count_q            (count_q),
    .table_csb1         (table_csb1),
    .table_addr1        (table_addr1),
    .table_dout1        (table_dout1),
    .accum_read         (accum_read),
    .accum_read_bank    (accum_read_bank),
    .accum_read_address (accum_read_address),
    .accum_data         (accum_data),
    .pixel_write        (pixel_write),
    .pixel              (pixel),
    .image_written      (image_written)
  );

  nakusp_image_fifo #(
    .LANES (LANES)
  ) u_image_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .pixel_write  (pixel_write),
    .pixel        (pixel),
    .reserve      (reserve),
    .credit_ok    (credit_ok),
    .empty        (image_empty),
    .m_img_tdata  (m_img_tdata),
    .m_img_tuser  (m_img_tuser),
    .m_img_tlast  (m_img_tlast),
    .m_img_tvalid (m_img_tvalid),
    .m_img_tready (m_img_tready)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  nakusp_sram sign_bank_0 (
    .clk    (core_clk),
    .csb0   (sign_csb0[0]),
    .web0   (sign_web0),
    .wmask0 (sign_wmask0),
    .addr0  (sign_addr0[0]),
    .din0   (sign_din0),
    .dout0  (sign_dout0[0]),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1[0]),
    .dout1  (sign_dout1[0])
  );

  nakusp_sram sign_bank_1 (
    .clk    (core_clk),
    .csb0   (sign_csb0[1]),
    .web0   (sign_web0),
    .wmask0 (sign_wmask0),
    .addr0  (sign_addr0[1]),
    .din0   (sign_din0),
    .dout0  (sign_dout0[1]),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1[1]),
    .dout1  (sign_dout1[1])
  );

  nakusp_sram sign_bank_2 (
    .clk    (core_clk),
    .csb0   (sign_csb0[2]),
    .web0   (sign_web0),
    .wmask0 (sign_wmask0),
    .addr0  (sign_addr0[2]),
    .din0   (sign_din0),
    .dout0  (sign_dout0[2]),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1[2]),
    .dout1  (sign_dout1[2])
  );

  nakusp_sram sign_bank_3 (
    .clk    (core_clk),
    .csb0   (sign_csb0[3]),
    .web0   (sign_web0),
    .wmask0 (sign_wmask0),
    .addr0  (sign_addr0[3]),
    .din0   (sign_din0),
    .dout0  (sign_dout0[3]),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1[3]),
    .dout1  (sign_dout1[3])
  );

  nakusp_sram tx_bank_0 (
    .clk    (core_clk),
    .csb0   (tx_csb0[0]),
    .web0   (tx_web0),
    .wmask0 (4'b1111),
    .addr0  (tx_addr0[0]),
    .din0   (tx_din0),
    .dout0  (tx_dout0[0]),
    .csb1   (tx_csb1),
    .addr1  (tx_addr1[0]),
    .dout1  (tx_dout1[0])
  );

  nakusp_sram tx_bank_1 (
    .clk    (core_clk),
    .csb0   (tx_csb0[1]),
    .web0   (tx_web0),
    .wmask0 (4'b1111),
    .addr0  (tx_addr0[1]),
    .din0   (tx_din0),
    .dout0  (tx_dout0[1]),
    .csb1   (tx_csb1),
    .addr1  (tx_addr1[1]),
    .dout1  (tx_dout1[1])
  );

  // Port 0 of an accumulator bank only writes.
  /* verilator lint_off PINCONNECTEMPTY */
  nakusp_sram accum_bank_0 (
    .clk    (core_clk),
    .csb0   (accum_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (accum_addr0),
    .din0   (accum_din0),
    .dout0  (),
    .csb1   (accum_csb1[0]),
    .addr1  (accum_addr1),
    .dout1  (accum_dout1[0])
  );

  nakusp_sram accum_bank_1 (
    .clk    (core_clk),
    .csb0   (accum_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (accum_addr0),
    .din0   (accum_din0),
    .dout0  (),
    .csb1   (accum_csb1[1]),
    .addr1  (accum_addr1),
    .dout1  (accum_dout1[1])
  );

  nakusp_sram accum_bank_2 (
    .clk    (core_clk),
    .csb0   (accum_csb0[2]),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (accum_addr0),
    .din0   (accum_din0),
    .dout0  (),
    .csb1   (accum_csb1[2]),
    .addr1  (accum_addr1),
    .dout1  (accum_dout1[2])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  nakusp_sram delay_table (
    .clk    (core_clk),
    .csb0   (table_csb0),
    .web0   (table_web0),
    .wmask0 (table_wmask0),
    .addr0  (table_addr0),
    .din0   (table_din0),
    .dout0  (table_dout0),
    .csb1   (table_csb1),
    .addr1  (table_addr1),
    .dout1  (table_dout1)
  );

endmodule
