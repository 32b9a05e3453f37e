// ============================================================================
// nakusp_tfm_tb.sv
// Self-checking top-level testbench of nakusp_tfm
// ============================================================================

`timescale 1ns/1ps

`include "nakusp_tb_pkg.sv"
`include "nakusp_axil_master.sv"
`include "nakusp_acq_driver.sv"
`include "nakusp_img_checker.sv"

module nakusp_tfm_tb;

  import nakusp_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real ACQ_PERIOD_NS = 25.0;
  localparam real ACQ_OFFSET_NS = 3.1;
  localparam real RUN_LIMIT_NS  = 40_000_000.0;
  localparam int  STALL_CYCLES  = 20_000;

  real  period_ns  = 12.5;
  logic core_clk   = 1'b0;
  logic acq_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic acq_rst_n  = 1'b0;
  logic cfg_rst_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ACQ_OFFSET_NS);
    forever #(ACQ_PERIOD_NS / 2.0) acq_clk = ~acq_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        s_axil_aclk;
  logic [63:0] s_acq_tdata;
  logic [1:0]  s_acq_tuser;
  logic        s_acq_tlast;
  logic        s_acq_tvalid;
  logic        s_acq_tready;
  logic [31:0] m_img_tdata;
  logic        m_img_tuser;
  logic        m_img_tlast;
  logic        m_img_tvalid;
  logic        m_img_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [7:0]  scan_out;

  nakusp_tfm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .acq_clk        (acq_clk),
    .acq_rst_n      (acq_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_acq_tdata    (s_acq_tdata),
    .s_acq_tuser    (s_acq_tuser),
    .s_acq_tlast    (s_acq_tlast),
    .s_acq_tvalid   (s_acq_tvalid),
    .s_acq_tready   (s_acq_tready),
    .m_img_tdata    (m_img_tdata),
    .m_img_tuser    (m_img_tuser),
    .m_img_tlast    (m_img_tlast),
    .m_img_tvalid   (m_img_tvalid),
    .m_img_tready   (m_img_tready),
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
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  nakusp_axil_master u_axil (
    .aclk       (s_axil_aclk),
    .cfg_rst_n  (cfg_rst_n),
    .core_rst_n (core_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  nakusp_acq_driver u_acq (
    .acq_clk      (acq_clk),
    .acq_rst_n    (acq_rst_n),
    .core_rst_n   (core_rst_n),
    .s_acq_tdata  (s_acq_tdata),
    .s_acq_tuser  (s_acq_tuser),
    .s_acq_tlast  (s_acq_tlast),
    .s_acq_tvalid (s_acq_tvalid),
    .s_acq_tready (s_acq_tready)
  );

  nakusp_img_checker u_img (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .m_img_tdata  (m_img_tdata),
    .m_img_tuser  (m_img_tuser),
    .m_img_tlast  (m_img_tlast),
    .m_img_tvalid (m_img_tvalid),
    .m_img_tready (m_img_tready)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  string test_name = "";
  string phase     = "reset";

  always @(posedge core_clk) begin
    if (core_cycle > 0 && $realtime - last_progress > STALL_CYCLES * period_ns) begin
      error($sformatf("watchdog: no transfer for %0d core_clk cycles during '%s'", STALL_CYCLES, phase));
      finish_run();
    end
    if ($realtime > RUN_LIMIT_NS) begin
      error($sformatf("watchdog: run longer than %0.0f ns during '%s'", RUN_LIMIT_NS, phase));
      finish_run();
    end
  end

  function automatic void finish_run();
    if (u_img.expected.size() != 0)
      error($sformatf("%0d expected image beats never came", u_img.expected.size()));
    $display("SUMMARY test %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // AXI4-Lite clock
  // ==========================================================================

  // Edges are timed in core_clk periods. The rising edge must sit on a
  // core_clk rising edge, the high phase must last half a core_clk period,
  // and after each core reset the rising edges from the fifth core_clk edge
  // on must keep the same phase against the release.
  realtime aclk_rise           = -1.0;
  realtime core_release        = -1.0;
  int      release_phase       = -1;
  bit      long_period_allowed = 1;
  bit      phase_pending       = 0;

  function automatic real in_periods(realtime span);
    return span / period_ns;
  endfunction

  always @(negedge core_rst_n) long_period_allowed = 1;

  always @(posedge core_rst_n) begin
    core_release  = $realtime - DRIVE_NS;
    phase_pending = 1;
  end

  always @(posedge s_axil_aclk) begin
    real since_core_edge;
    int  periods;
    int  phase;

    since_core_edge = in_periods($realtime - period_ns / 2.0);
    if (core_cycle > 0 && since_core_edge - $rtoi(since_core_edge + 0.001) > 0.001)
      error($sformatf("s_axil_aclk rose away from a core_clk rising edge at %0.3f ns", $realtime));

    if (aclk_rise >= 0.0 && core_cycle > 0) begin
      periods = $rtoi(in_periods($realtime - aclk_rise) + 0.5);
      if (periods < 2)
        error($sformatf("s_axil_aclk period of %0d core_clk periods", periods));
      else if (periods == 3 && long_period_allowed)
        long_period_allowed = 0;
      else if (periods != 2)
        error($sformatf("s_axil_aclk period of %0d core_clk periods away from a core reset", periods));
    end
    aclk_rise = $realtime;

    if (phase_pending && core_rst_n && in_periods($realtime - core_release) > 4.0) begin
      phase = $rtoi(in_periods($realtime - core_release) + 0.5);
      phase_pending = 0;
      if (release_phase < 0) release_phase = phase;
      else check(phase == release_phase,
                 $sformatf("s_axil_aclk first rose %0d core_clk periods after a core reset release, from the fifth on, %0d after the first",
                           phase, release_phase));
    end
  end

  always @(negedge s_axil_aclk)
    if (core_cycle > 0 && ($realtime - aclk_rise - period_ns / 2.0 > 0.001 || period_ns / 2.0 - ($realtime - aclk_rise) > 0.001))
      error($sformatf("s_axil_aclk high for %0.3f ns", $realtime - aclk_rise));

  // ==========================================================================
  // Register access
  // ==========================================================================

  int lanes = 16;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         done;
    u_axil.write(address, data, strobe, response, done);
    if (!done)                       error($sformatf("write of 0x%03h abandoned", address));
    else if (response != RESP_OKAY)  error($sformatf("write of 0x%03h got response %b", address, response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_axil.read(address, data, response, done);
    if (!done)                       error($sformatf("read of 0x%03h abandoned", address));
    else if (response != RESP_OKAY)  error($sformatf("read of 0x%03h got response %b", address, response));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic check_reset_values(string what);
    reg_check(ADDR_CTRL,       32'h0,      {what, ", CTRL"});
    reg_check(ADDR_STATUS,     32'h0,      {what, ", STATUS"});
    reg_check(ADDR_ZONE,       ZONE_RESET, {what, ", ZONE"});
    reg_check(ADDR_FRAMES,     32'h0,      {what, ", FRAMES"});
    reg_check(ADDR_ABORTS,     32'h0,      {what, ", ABORTS"});
    reg_check(ADDR_AMP_CYCLES, 32'h0,      {what, ", AMP_CYCLES"});
    reg_check(ADDR_COH_CYCLES, 32'h0,      {what, ", COH_CYCLES"});
    reg_check(ADDR_REFETCHES,  32'h0,      {what, ", REFETCHES"});
    $display("CHECK %s: registers at reset values", what);
  endtask

  function automatic void take_id(logic [31:0] id, string what);
    check(id[31:16] == 16'h4E54 && id[15:8] == 8'h00 && (id[7:0] == 8 || id[7:0] == 16 || id[7:0] == 32),
          $sformatf("%s: ID reads 0x%08h", what, id));
    lanes = int'(id[7:0]);
  endfunction

  task automatic check_id(string what);
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    take_id(id, what);
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  typedef logic [31:0] table_t[TABLE_WORDS];

  task automatic write_table(table_t words);
    for (int i = 0; i < TABLE_WORDS; i++) reg_write(table_address(i), words[i]);
  endtask

  // A word whose flag is set may hold either value
  task automatic check_table(table_t words, table_t others, bit either[TABLE_WORDS], string what);
    logic [31:0] data;
    int          wrong = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      reg_read(table_address(i), data);
      if (!(data === words[i] || (either[i] && data === others[i]))) begin
        wrong++;
        error($sformatf("%s: table word %0d reads 0x%08h, expected 0x%08h", what, i, data, words[i]));
      end
    end
    $display("CHECK %s: %0d table words read back, %0d wrong", what, TABLE_WORDS, wrong);
  endtask

  task automatic check_table_exact(table_t words, string what);
    bit none[TABLE_WORDS];
    foreach (none[i]) none[i] = 0;
    check_table(words, words, none, what);
  endtask

  function automatic table_t scrambled(table_t words, logic [31:0] key);
    table_t result;
    foreach (result[i]) result[i] = words[i] ^ key ^ {i[7:0], i[15:8], 16'h5AC3};
    return result;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  task automatic setup_case(nakusp_case c);
    phase = {"table load of ", c.name};
    write_table(c.table_words);
    reg_write(ADDR_ZONE, c.zone);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic send_beats(nakusp_case c, int first, int last);
    for (int i = first; i <= last; i++) u_acq.push(c.acq[i]);
  endtask

  task automatic send_frame(nakusp_case c);
    send_beats(c, 0, FRAME_BEATS - 1);
  endtask

  task automatic wait_idle();
    while (!u_acq.idle()) @(posedge acq_clk);
  endtask

  task automatic wait_accepted(int count);
    wait (u_acq.accepted >= count);
  endtask

  task automatic wait_image(string what, longint budget);
    longint start = core_cycle;
    while (u_img.expected.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > budget) begin
        error($sformatf("%s: %0d image beats missing after %0d cycles", what, u_img.expected.size(), budget));
        u_img.expected.delete();
        return;
      end
    end
  endtask

  // Waits out a band frame's passes with no image expected
  task automatic expect_silence(string what, int cycles);
    int unsigned earlier = u_img.taken;
    core_cycles(cycles);
    check(u_img.taken == earlier, $sformatf("%s: %0d image beats came", what, u_img.taken - earlier));
  endtask

  task automatic run_frame(nakusp_case c, logic [33:0] image[$], string what, int frames);
    int unsigned mismatches = u_img.mismatched;
    int unsigned beats      = u_img.matched;
    phase = what;
    u_img.expect_beats(image);
    send_frame(c);
    wait_image(what, 2_000_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, frames, {what, ", FRAMES"});
    $display("CHECK %s: %0d image beats matched, %0d mismatched", what,
             u_img.matched - beats, u_img.mismatched - mismatches);
  endtask

  task automatic check_figures(nakusp_case c, string what, bit exact_coherence = 1);
    logic [31:0] amplitude, coherence, refetches;
    reg_read(ADDR_AMP_CYCLES, amplitude);
    reg_read(ADDR_COH_CYCLES, coherence);
    reg_read(ADDR_REFETCHES,  refetches);
    check(amplitude == c.figure(lanes, 0),
          $sformatf("%s: AMP_CYCLES %0d, expected %0d", what, amplitude, c.figure(lanes, 0)));
    if (exact_coherence)
      check(coherence == c.figure(lanes, 1),
            $sformatf("%s: COH_CYCLES %0d, expected %0d", what, coherence, c.figure(lanes, 1)));
    else
      check(coherence > c.figure(lanes, 1),
            $sformatf("%s: COH_CYCLES %0d, expected more than %0d after output stalls", what,
                      coherence, c.figure(lanes, 1)));
    check(refetches == c.figure(lanes, 2),
          $sformatf("%s: REFETCHES %0d, expected %0d", what, refetches, c.figure(lanes, 2)));
    $display("CHECK %s: LANES %0d, AMP_CYCLES %0d, COH_CYCLES %0d, REFETCHES %0d", what, lanes,
             amplitude, coherence, refetches);
  endtask

  // Reads and writes of table words while a frame runs. Words 417 to 511 are
  // free to write because the engine never reads them.
  bit traffic_on = 0;

  task automatic table_traffic(nakusp_case c, int idle_latency, string what);
    int operations = 0;
    int slow       = 0;
    while (traffic_on) begin
      int          spare = 417 + $urandom_range(94);
      int          used  = $urandom_range(383);
      logic [31:0] value = $urandom;
      logic [31:0] data;
      reg_write(table_address(spare), value);
      reg_read(table_address(spare), data);
      check(data == value, $sformatf("%s: word %0d reads 0x%08h after a write of 0x%08h", what, spare, data, value));
      if (u_axil.read_latency > idle_latency + 9) slow++;
      reg_read(table_address(used), data);
      check(data == c.table_words[used],
            $sformatf("%s: word %0d reads 0x%08h, expected 0x%08h", what, used, data, c.table_words[used]));
      if (u_axil.read_latency > idle_latency + 9) slow++;
      operations++;
    end
    check(slow == 0, $sformatf("%s: %0d table reads waited more than 16 core_clk cycles", what, slow));
    $display("CHECK %s: %0d write and read rounds, idle read latency %0d", what, operations, idle_latency);
  endtask

  // Two beats that start and abort a frame
  task automatic make_abort(nakusp_case c);
    u_acq.push(c.acq[0]);
    u_acq.push(with_marks(c.acq[1], 2'b01, 1'b0));
    wait_idle();
    core_cycles(64);
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic pulse_core_reset(int edges_before);
    repeat (edges_before) @(posedge core_clk);
    #(DRIVE_NS) core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(DRIVE_NS) core_rst_n = 1'b1;
  endtask

  task automatic pulse_acq_reset();
    @(posedge acq_clk);
    #(DRIVE_NS) acq_rst_n = 1'b0;
    repeat (8) @(posedge acq_clk);
    #(DRIVE_NS) acq_rst_n = 1'b1;
  endtask

  task automatic pulse_acq_reset_after_core(int edges_before);
    repeat (edges_before) @(posedge core_clk);
    #(DRIVE_NS) acq_rst_n = 1'b0;
    repeat (8) @(posedge acq_clk);
    #(DRIVE_NS) acq_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    @(posedge s_axil_aclk);
    #(DRIVE_NS) cfg_rst_n = 1'b0;
    repeat (4) @(posedge s_axil_aclk);
    #(DRIVE_NS) cfg_rst_n = 1'b1;
  endtask

  // Offers a read of ID in the first cycle after the AXI4-Lite readies may
  // rise, and checks that it is taken at once.
  task automatic read_id_at_release(string what);
    logic [31:0] id;
    wait (u_axil.since_release == 4);
    reg_read(ADDR_ID, id);
    check(u_axil.accept_since_release == 5 && u_axil.accept_channels == 3'b001,
          $sformatf("%s: ID read taken %0d s_axil_aclk edges after release, expected 5",
                    what, u_axil.accept_since_release));
    take_id(id, what);
  endtask

  task automatic write_zone_at_release(logic [31:0] zone, string what);
    wait (u_axil.since_release == 4);
    reg_write(ADDR_ZONE, zone);
    check(u_axil.accept_since_release == 5 && u_axil.accept_channels == 3'b110,
          $sformatf("%s: ZONE write taken %0d s_axil_aclk edges after release (channels %b), expected 5",
                    what, u_axil.accept_since_release, u_axil.accept_channels));
    reg_check(ADDR_ZONE, zone, what);
  endtask

  task automatic check_acq_release(string what);
    wait (!u_acq.after_reset);
    check(u_acq.accept_since_release == 9,
          $sformatf("%s: first beat taken %0d acq_clk edges after release, expected 9",
                    what, u_acq.accept_since_release));
  endtask

  // Table writes with a reset in the middle. A write answered OKAY must
  // stick, and the one cut by the reset may leave either value.
  task automatic table_writes_with_reset(nakusp_case c, string which, logic [31:0] key);
    table_t fresh = scrambled(c.table_words, key);
    bit     either[TABLE_WORDS];
    int     cut   = 0;
    string  what  = {which, " reset during table writes"};

    phase = what;
    foreach (either[i]) either[i] = 0;
    fork
      begin
        for (int i = 0; i < TABLE_WORDS; i++) begin
          logic [1:0] response;
          bit         done;
          u_axil.write(table_address(i), fresh[i], 4'hF, response, done);
          if (!done || response == RESP_SLVERR) begin
            either[i] = 1;
            cut++;
            if (!done) wait (u_axil.since_release == 4);
          end else if (response != RESP_OKAY)
            error($sformatf("%s: word %0d got response %b", what, i, response));
        end
      end
      begin
        core_cycles(600);
        if (which == "core")     pulse_core_reset(1);
        else if (which == "acq") pulse_acq_reset();
        else                     pulse_cfg_reset();
      end
    join
    check(cut <= 1, $sformatf("%s: %0d writes cut", what, cut));
    $display("CHECK %s: %0d writes, %0d cut", what, TABLE_WORDS, cut);
    if (which == "acq") check(cut == 0, $sformatf("%s: an acquisition reset cut a table write", what));
    check_table(fresh, c.table_words, either, what);
  endtask

  // Table reads across a core reset. A read cut by it returns 0 with SLVERR.
  task automatic table_reads_with_core_reset(nakusp_case c);
    string what = "core reset during table reads";
    int    cut  = 0;
    phase = what;
    fork
      begin
        for (int i = 0; i < TABLE_WORDS; i++) begin
          logic [31:0] data;
          logic [1:0]  response;
          bit          done;
          u_axil.read(table_address(i), data, response, done);
          if (response == RESP_SLVERR) begin
            cut++;
            check(data == 0, $sformatf("%s: cut read of word %0d returned 0x%08h", what, i, data));
          end else begin
            check(response == RESP_OKAY, $sformatf("%s: word %0d got response %b", what, i, response));
            check(data === c.table_words[i],
                  $sformatf("%s: word %0d reads 0x%08h, expected 0x%08h", what, i, data, c.table_words[i]));
          end
        end
      end
      begin
        core_cycles(600);
        pulse_core_reset(1);
      end
    join
    check(cut <= 1, $sformatf("%s: %0d reads cut", what, cut));
    $display("CHECK %s: %0d reads, %0d cut", what, TABLE_WORDS, cut);
  endtask

  // Core resets swept over the core_clk cycles of one table read, then of
  // one table write, from before the request is taken to after its response.
  // Each access is read back after the release, so the port must serve the
  // table again whatever cycle the reset met.
  localparam int ACCESS_SWEEP_CYCLES = 20;

  task automatic table_access_reset_sweep(nakusp_case c);
    string what = "core reset swept over a table access";
    int    cut  = 0;
    phase = what;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < ACCESS_SWEEP_CYCLES; offset++) begin
        int          word  = 200 + ACCESS_SWEEP_CYCLES * write + offset;
        logic [31:0] old   = c.table_words[word];
        logic [31:0] fresh = ~old;
        logic [31:0] data;
        logic [31:0] readback;
        logic [1:0]  response;
        bit          done;
        string       access = $sformatf("%s, %s of word %0d with the reset %0d core_clk edges after the request",
                                        what, write ? "write" : "read", word, offset);

        u_axil.sync();
        fork
          if (write) u_axil.write(table_address(word), fresh, 4'hF, response, done);
          else       u_axil.read(table_address(word), data, response, done);
          pulse_core_reset(offset);
        join
        check(done, {access, ": abandoned"});
        reg_read(table_address(word), readback);

        if (response == RESP_SLVERR) cut++;
        else check(response == RESP_OKAY, $sformatf("%s: response %b", access, response));

        if (write) begin
          if (response == RESP_SLVERR)
            check(readback === fresh || readback === old,
                  $sformatf("%s: cut write left 0x%08h, expected 0x%08h or 0x%08h", access, readback, fresh, old));
          else
            check(readback === fresh, $sformatf("%s: word reads back 0x%08h, expected 0x%08h", access, readback, fresh));
          reg_write(table_address(word), old);
        end else begin
          if (response == RESP_SLVERR)
            check(data == 0, $sformatf("%s: cut read returned 0x%08h", access, data));
          else
            check(data === old, $sformatf("%s: read 0x%08h, expected 0x%08h", access, data, old));
          check(readback === old, $sformatf("%s: word reads back 0x%08h, expected 0x%08h", access, readback, old));
        end
      end
    end
    $display("CHECK %s: %0d reads and %0d writes, %0d cut", what, ACCESS_SWEEP_CYCLES, ACCESS_SWEEP_CYCLES, cut);
  endtask

  // ==========================================================================
  // Workload and case runs
  // ==========================================================================

  task automatic test_workload();
    nakusp_case  work = new("workload");
    logic [67:0] trace[$];
    logic [31:0] amplitude, coherence, refetches;
    longint      frame_cycles;
    int          count;
    int          late = 0;
    string       trace_path = "tests/cases/workload/beat_cycles.hex";

    if (!work.load()) return;
    setup_case(work);
    u_img.clear();
    u_acq.clear_counts();
    run_frame(work, work.image, "workload frame", 1);

    check_id("workload");
    reg_read(ADDR_AMP_CYCLES, amplitude);
    reg_read(ADDR_COH_CYCLES, coherence);
    reg_read(ADDR_REFETCHES,  refetches);
    check_figures(work, "workload");

    frame_cycles = u_img.last_cycle - u_acq.first_cycle + 1;
    $display("FIGURE lanes %0d",               lanes);
    $display("FIGURE amplitude_cycles %0d",    amplitude);
    $display("FIGURE coherence_cycles %0d",    coherence);
    $display("FIGURE coherence_refetches %0d", refetches);
    $display("FIGURE frame_cycles %0d",        frame_cycles);

    if ($test$plusargs("print_beats")) begin
      foreach (u_img.beat_cycles[i]) $display("BEAT %0d %0d", i, u_img.beat_cycles[i]);
      return;
    end

    // Beat trace
    count = read_hex(trace_path, trace);
    if (count < 0) begin
      error($sformatf("%s is missing, so the beat timing is unchecked", trace_path));
      return;
    end
    if (count != u_img.beat_cycles.size()) begin
      error($sformatf("%s has %0d lines, the frame gave %0d beats", trace_path, count, u_img.beat_cycles.size()));
      return;
    end
    foreach (trace[i])
      if (trace[i] != u_img.beat_cycles[i]) begin
        late++;
        error($sformatf("beat %0d taken in cycle %0d, the trace gives %0d", i, u_img.beat_cycles[i], trace[i]));
      end
    $display("CHECK workload beat trace: %0d beats, %0d off the trace", count, late);
  endtask

  task automatic test_case(string name);
    nakusp_case c = new(name);
    if (!c.load()) return;
    setup_case(c);
    run_frame(c, c.image, {name, " frame"}, 1);
    check_figures(c, name);
  endtask

  // The three pass cases one after the other, in one run
  task automatic test_cases();
    string names[] = '{"steep", "extreme", "refetch"};
    foreach (names[i]) begin
      nakusp_case c = new(names[i]);
      if (!c.load()) return;
      setup_case(c);
      run_frame(c, c.image, {names[i], " frame"}, i + 1);
      check_figures(c, names[i]);
    end
  endtask

  // ==========================================================================
  // Backpressure
  // ==========================================================================

  task automatic test_backpressure();
    nakusp_case  work = new("workload");
    int          beats;
    logic [31:0] data;
    int          idle_latency;
    if (!work.load()) return;
    setup_case(work);
    beats = work.image.size();
    reg_read(table_address(3), data);
    idle_latency = u_axil.read_latency;

    u_acq.gap_percent = 25;
    u_img.ready_mode  = READY_RANDOM;
    u_img.stall_beats   = '{0, $urandom_range(1, beats / 3), $urandom_range(beats / 3, 2 * beats / 3),
                            $urandom_range(2 * beats / 3, beats - 2), beats - 1};
    u_img.stall_lengths = '{1200, 200 + $urandom_range(800), 1000 + $urandom_range(500),
                            300 + $urandom_range(900), 1100};
    phase = "workload frame under backpressure";
    u_img.expect_beats(work.image);
    send_frame(work);
    traffic_on = 1;
    fork
      table_traffic(work, idle_latency, "table traffic during the frame");
      begin
        wait_image(phase, 2_000_000);
        traffic_on = 0;
      end
    join
    core_cycles(16);
    reg_check(ADDR_FRAMES, 1, {phase, ", FRAMES"});
    check(u_img.matched == beats && u_img.taken == beats,
          $sformatf("backpressure: %0d beats taken, %0d matched, %0d expected", u_img.taken, u_img.matched, beats));
    $display("CHECK backpressure: m_img_tvalid waited %0d cycles", u_img.stalled_cycles);
    check_figures(work, "backpressure", 0);
    u_img.ready_mode  = READY_HIGH;
    u_acq.gap_percent = 0;
  endtask

  // ==========================================================================
  // Malformed streams
  // ==========================================================================

  task automatic check_abort(string what, int aborts);
    reg_check(ADDR_ABORTS, aborts, {what, ", ABORTS"});
    reg_check(ADDR_STATUS, 32'h2,  {what, ", STATUS after abort"});
    $display("CHECK %s: frame aborted with no image, ABORTS %0d", what, aborts);
  endtask

  task automatic clear_aborted(string what);
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, 32'h2, {what, ", STATUS after writing 1 to busy"});
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS, 32'h0, {what, ", STATUS after writing 1 to aborted"});
  endtask

  task automatic test_malformed();
    nakusp_case  band = new("band");
    logic [31:0] status;
    int          t;
    if (!band.load()) return;
    setup_case(band);

    // Beats before any frame mark
    phase = "beats before a frame mark";
    send_beats(band, TRANSMIT_BEATS, TRANSMIT_BEATS + 100);
    send_beats(band, 5, 40);
    wait_idle();
    expect_silence(phase, 2000);
    reg_check(ADDR_ABORTS, 0, {phase, ", ABORTS"});
    reg_check(ADDR_STATUS, 0, {phase, ", STATUS"});
    $display("CHECK %s: dropped without counting", phase);

    // Good frame, with busy seen in mid-frame
    phase = "first good frame";
    u_img.expect_beats(band.image);
    send_frame(band);
    wait_accepted(3 * TRANSMIT_BEATS);
    reg_read(ADDR_STATUS, status);
    check(status == 32'h1, $sformatf("STATUS 0x%08h in mid-frame, expected busy", status));
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 1, {phase, ", FRAMES"});

    // Early tlast, then the rest of the frame, which must be dropped
    phase = "early tlast";
    u_acq.clear_counts();
    t = TRANSMIT_BEATS;
    send_beats(band, 0, t + 299);
    u_acq.push(with_marks(band.acq[t + 300], 2'b00, 1'b1));
    send_beats(band, t + 301, FRAME_BEATS - 1);
    wait_idle();
    expect_silence(phase, 3000);
    check_abort(phase, 1);
    clear_aborted(phase);

    // Missing tlast
    phase = "missing tlast";
    t = 2 * TRANSMIT_BEATS;
    send_beats(band, 0, t + 510);
    u_acq.push(with_marks(band.acq[t + 511], 2'b00, 1'b0));
    send_beats(band, t + 512, t + 600);
    wait_idle();
    expect_silence(phase, 2000);
    check_abort(phase, 2);
    clear_aborted(phase);

    // Frame mark in mid-transmit, which also starts the next frame
    phase = "frame mark in mid-transmit";
    send_beats(band, 0, TRANSMIT_BEATS + 199);
    run_frame(band, band.image, phase, 2);
    check_abort(phase, 3);
    clear_aborted(phase);

    // Extra beats after a transmit
    phase = "extra beats after transmit 1";
    t = 2 * TRANSMIT_BEATS;
    send_beats(band, 0, t - 1);
    u_acq.push(with_marks(band.acq[t + 7], 2'b00, 1'b0));
    u_acq.push(with_marks(band.acq[t + 8], 2'b00, 1'b0));
    send_beats(band, t, t + 100);
    wait_idle();
    expect_silence(phase, 2000);
    check_abort(phase, 4);
    clear_aborted(phase);

    // Transmit mark away from beat 0
    phase = "transmit mark on beat 100";
    t = 3 * TRANSMIT_BEATS;
    send_beats(band, 0, t + 99);
    u_acq.push(with_marks(band.acq[t + 100], 2'b01, 1'b0));
    send_beats(band, t + 101, t + 200);
    wait_idle();
    expect_silence(phase, 2000);
    check_abort(phase, 5);
    clear_aborted(phase);

    // Transmit mark missing on beat 0
    phase = "transmit mark missing";
    t = 4 * TRANSMIT_BEATS;
    send_beats(band, 0, t - 1);
    u_acq.push(with_marks(band.acq[t], 2'b00, 1'b0));
    send_beats(band, t + 1, t + 100);
    wait_idle();
    expect_silence(phase, 2000);
    check_abort(phase, 6);
    clear_aborted(phase);

    // Extra beats after transmit 15, dropped while idle
    phase = "extra beats after transmit 15";
    u_img.expect_beats(band.image);
    send_frame(band);
    for (int i = 0; i < 3; i++) u_acq.push(with_marks(band.acq[100 + i], 2'b00, 1'b0));
    wait_image(phase, 200_000);
    wait_idle();
    core_cycles(200);
    reg_check(ADDR_FRAMES, 3,  {phase, ", FRAMES"});
    reg_check(ADDR_ABORTS, 6,  {phase, ", ABORTS"});
    reg_check(ADDR_STATUS, 0,  {phase, ", STATUS"});
    $display("CHECK %s: image exact, extra beats dropped without counting", phase);

    run_frame(band, band.image, "good frame after malformed ones", 4);
    reg_check(ADDR_ABORTS, 6, "good frame after malformed ones, ABORTS");
    check_figures(band, "good frame after malformed ones");
  endtask

  // ==========================================================================
  // Aborts and CTRL.enable
  // ==========================================================================

  localparam logic [31:0] ROW_ZONE    = 32'h0000_0114;
  localparam int          HOLD_CYCLES = 10_000;

  // Frame A is cut while enable is clear, by the next frame's mark or by its
  // own next beat with tlast inverted, and frame B then waits for enable in
  // the acquisition FIFO, whose 8 entries bound the beats taken. The wait is
  // split by register reads, because the watchdog takes 20,000 cycles
  // without a transfer for a stall.
  task automatic cut_with_enable_clear(nakusp_case c, logic [33:0] image[$], int sent, bit by_mark,
                                       ref int aborts, ref int frames);
    int    limit = by_mark ? 8 : 9;
    int    taken;
    string cut   = "an inverted tlast";

    if (by_mark) cut = "the next frame mark";
    phase = $sformatf("enable cleared after %0d beats, frame cut by %s", sent, cut);

    // Frame A in acquisition
    reg_write(ADDR_CTRL, 32'h1);
    send_beats(c, 0, sent - 1);
    wait_idle();
    reg_write(ADDR_CTRL, 32'h0);

    // The cut, then frame B
    u_acq.clear_counts();
    if (!by_mark) u_acq.push(with_marks(c.acq[sent], c.acq[sent][66:65], ~c.acq[sent][64]));
    send_frame(c);
    aborts++;

    // Frame B held
    expect_silence(phase, HOLD_CYCLES);
    reg_check(ADDR_ABORTS, aborts, {phase, ", ABORTS with enable clear"});
    reg_check(ADDR_STATUS, 32'h2,  {phase, ", STATUS with enable clear"});
    expect_silence(phase, HOLD_CYCLES);
    taken = u_acq.accepted;
    check(taken <= limit, $sformatf("%s: %0d beats taken with enable clear, at most %0d expected",
                                    phase, taken, limit));

    // Frame B in full once enable is set
    frames++;
    u_img.expect_beats(image);
    reg_write(ADDR_CTRL, 32'h1);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES,     frames, {phase, ", FRAMES"});
    reg_check(ADDR_ABORTS,     aborts, {phase, ", ABORTS"});
    reg_check(ADDR_AMP_CYCLES, 128,    {phase, ", AMP_CYCLES for one row"});
    clear_aborted(phase);
    $display("CHECK %s: ABORTS %0d, %0d beats taken with enable clear, next frame exact",
             phase, aborts, taken);
  endtask

  task automatic test_disabled_cut();
    nakusp_case  band      = new("band");
    logic [33:0] row[$];
    int          further[] = '{1, 511, 4000, 8000};
    int          aborts    = 0;
    int          frames    = 0;
    if (!band.load()) return;

    // First row of the band zone alone
    setup_case(band);
    reg_write(ADDR_ZONE, ROW_ZONE);
    row = band.image[0:COLUMNS - 1];

    cut_with_enable_clear(band, row, 3001, 0, aborts, frames);
    foreach (further[i]) cut_with_enable_clear(band, row, further[i] + 1, 1, aborts, frames);
  endtask

  // A frame mark inside a frame aborts it and starts a frame that the same
  // beat aborts at once, so ABORTS rises by two in one cycle.
  task automatic test_abort_flag();
    nakusp_case band      = new("band");
    int         further[] = '{1, 3000};
    logic [1:0] marks[]   = '{2'b10, 2'b11};
    logic       last[]    = '{1'b0, 1'b1};
    int         aborts    = 0;
    if (!band.load()) return;
    setup_case(band);

    // Out-of-order frame mark inside a frame
    foreach (marks[m])
      foreach (further[f]) begin
        int beat = further[f] + 1;
        phase = $sformatf("tuser %b, tlast %b on beat %0d", marks[m], last[m], beat);
        send_beats(band, 0, beat - 1);
        u_acq.push(with_marks(band.acq[beat], marks[m], last[m]));
        wait_idle();
        core_cycles(64);
        aborts += 2;
        check_abort(phase, aborts);
        clear_aborted(phase);
      end

    // Frame marks held with enable clear. Once enable is set they can be
    // taken on back-to-back core_clk cycles, so ABORTS may rise by two within
    // one s_axil_aclk period.
    reg_write(ADDR_CTRL, 32'h0);
    for (int count = 2; count <= 8; count++) begin
      phase = $sformatf("%0d frame marks held with enable clear", count);
      u_acq.clear_counts();
      for (int i = 0; i < count; i++) u_acq.push(with_marks(band.acq[i + 1], 2'b10, 1'b0));
      wait_idle();
      core_cycles(64);
      check(u_acq.accepted == count, $sformatf("%s: %0d beats taken", phase, u_acq.accepted));
      reg_check(ADDR_ABORTS, aborts, {phase, ", ABORTS with enable clear"});
      reg_check(ADDR_STATUS, 32'h0,  {phase, ", STATUS with enable clear"});
      reg_write(ADDR_CTRL, 32'h1);
      core_cycles(64);
      aborts += count;
      check_abort(phase, aborts);
      clear_aborted(phase);
      reg_write(ADDR_CTRL, 32'h0);
    end

    reg_write(ADDR_CTRL, 32'h1);
    run_frame(band, band.image, "good frame after the aborts", 1);
    reg_check(ADDR_ABORTS, aborts, "good frame after the aborts, ABORTS");
    check_figures(band, "good frame after the aborts");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic check_read_only(logic [11:0] address, string name);
    logic [31:0] original;
    reg_read(address, original);
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, original, {name, " after a write of ones"});
    reg_write(address, 32'h0);
    reg_check(address, original, {name, " after a write of zeros"});
  endtask

  task automatic test_registers();
    nakusp_case  band = new("band");
    nakusp_case  work = new("workload");
    table_t      mirror;
    logic [31:0] data;
    logic [1:0]  response, read_response;
    bit          done, read_done;
    logic [33:0] image[$];
    int          idle_latency;
    int          slow = 0;
    logic [11:0] unmapped[] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080,
                                12'h100, 12'h200, 12'h400, 12'h40C, 12'h7F0, 12'h7FC};

    if (!band.load() || !work.load()) return;

    // Reset values
    phase = "register reset values";
    check_reset_values("after power-on reset");
    for (logic [11:0] a = 1; a < 4; a++) reg_check(a, {16'h4E54, 8'h00, 8'(lanes)}, "ID with address bits 1:0 set");

    // Unmapped addresses read 0 and ignore writes
    phase = "unmapped addresses";
    foreach (unmapped[i]) reg_check(unmapped[i], 0, "unmapped address");
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_check(unmapped[i], 0, "unmapped address after a write");
    check_reset_values("after writes to unmapped addresses");
    $display("CHECK unmapped addresses: %0d read 0 and ignore writes", unmapped.size());

    // Read-only registers
    phase = "read-only registers";
    check_read_only(ADDR_ID,         "ID");
    check_read_only(ADDR_FRAMES,     "FRAMES");
    check_read_only(ADDR_ABORTS,     "ABORTS");
    check_read_only(ADDR_AMP_CYCLES, "AMP_CYCLES");
    check_read_only(ADDR_COH_CYCLES, "COH_CYCLES");
    check_read_only(ADDR_REFETCHES,  "REFETCHES");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 0, "STATUS after a write of ones");
    $display("CHECK read-only registers ignore writes");

    // CTRL and ZONE take the whole word and ignore strobes
    phase = "CTRL and ZONE";
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h1, "CTRL after a write of ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after a write with bit 0 clear");
    reg_write(ADDR_CTRL, 32'h1, 4'h0);
    reg_check(ADDR_CTRL, 32'h1, "CTRL after a write with no strobe");
    reg_write(ADDR_CTRL, 32'h0, 4'h0);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after a write of 0 with no strobe");
    reg_write(ADDR_ZONE, 32'hFFFF_FFFF);
    reg_check(ADDR_ZONE, 32'h0000_3F3F, "ZONE after a write of ones");
    reg_write(ADDR_ZONE, 32'h00AA_1234, 4'h1);
    reg_check(ADDR_ZONE, 32'h0000_1234, "ZONE after a write with strobe 0001");
    reg_write(ADDR_ZONE | 12'h003, 32'h0000_0514);
    reg_check(ADDR_ZONE, 32'h0000_0514, "ZONE written with address bits 1:0 set");
    $display("CHECK CTRL and ZONE: fields, reserved bits and ignored strobes");

    // Table with byte strobes
    phase = "table with byte strobes";
    foreach (mirror[i]) begin
      mirror[i] = $urandom;
      reg_write(table_address(i), mirror[i]);
    end
    foreach (mirror[i]) begin
      logic [31:0] value  = $urandom;
      logic [3:0]  strobe = (i < 16) ? 4'(i) : 4'($urandom_range(15));
      reg_write(table_address(i), value, strobe);
      for (int b = 0; b < 4; b++) if (strobe[b]) mirror[i][8 * b +: 8] = value[8 * b +: 8];
    end
    check_table_exact(mirror, "table after byte-strobe writes");

    // Address before data and after
    phase = "write channel order";
    u_axil.write_ordered(table_address(5), 32'h1111_0005, ADDRESS_FIRST, 3, response, done);
    check(done && response == RESP_OKAY, "table write with address first");
    mirror[5] = 32'h1111_0005;
    u_axil.write_ordered(table_address(6), 32'h2222_0006, DATA_FIRST, 3, response, done);
    check(done && response == RESP_OKAY, "table write with data first");
    mirror[6] = 32'h2222_0006;
    u_axil.write_ordered(ADDR_ZONE, 32'h0000_0203, ADDRESS_FIRST, 1, response, done);
    check(done && response == RESP_OKAY, "ZONE write with address first");
    reg_check(ADDR_ZONE, 32'h0000_0203, "ZONE written address first");
    u_axil.write_ordered(ADDR_ZONE, 32'h0000_0304, DATA_FIRST, 2, response, done);
    check(done && response == RESP_OKAY, "ZONE write with data first");
    reg_check(ADDR_ZONE, 32'h0000_0304, "ZONE written data first");
    reg_check(table_address(5), mirror[5], "table word written address first");
    reg_check(table_address(6), mirror[6], "table word written data first");
    $display("CHECK write address before data and after it");

    // Two write addresses ahead of their data, then two data ahead
    phase = "several addresses or data waiting";
    for (int round = 0; round < 2; round++) begin
      int          word = 20 + 2 * round;
      logic [31:0] first_value  = 32'hA5A5_0000 | word;
      logic [31:0] second_value = 32'h5A5A_0000 | (word + 1);
      bit          sent[4];
      fork
        begin
          if (round == 1) begin
            u_axil.sync();
            repeat (3) u_axil.step();
          end
          u_axil.address_send(table_address(word), sent[0]);
          u_axil.address_send(table_address(word + 1), sent[1]);
        end
        begin
          if (round == 0) begin
            u_axil.sync();
            repeat (3) u_axil.step();
          end
          u_axil.data_send(first_value, 4'hF, sent[2]);
          u_axil.data_send(second_value, 4'hF, sent[3]);
        end
      join
      u_axil.write_response(response, done);
      check(done && response == RESP_OKAY, $sformatf("%s: first write got response %b", phase, response));
      u_axil.write_response(response, done);
      check(done && response == RESP_OKAY, $sformatf("%s: second write got response %b", phase, response));
      mirror[word]     = first_value;
      mirror[word + 1] = second_value;
      reg_check(table_address(word),     mirror[word],     {phase, ", first word"});
      reg_check(table_address(word + 1), mirror[word + 1], {phase, ", second word"});
    end
    $display("CHECK writes with two addresses or two data waiting");

    // Read and write offered in the same cycle
    phase = "read and write in one cycle";
    fork
      u_axil.write(ADDR_ZONE, 32'h0000_0405, 4'hF, response, done);
      u_axil.read(ADDR_ZONE, data, read_response, read_done);
    join
    check(done && read_done && response == RESP_OKAY && read_response == RESP_OKAY, "ZONE read and write in one cycle");
    check(data == 32'h0000_0304, $sformatf("ZONE read beside a write returned 0x%08h, expected the old 0x00000304", data));
    reg_check(ADDR_ZONE, 32'h0000_0405, "ZONE after the read and write in one cycle");
    fork
      u_axil.write(table_address(9), 32'hCAFE_0009, 4'hF, response, done);
      u_axil.read(table_address(9), data, read_response, read_done);
    join
    check(data == mirror[9], $sformatf("table read beside a write returned 0x%08h, expected the old 0x%08h", data, mirror[9]));
    mirror[9] = 32'hCAFE_0009;
    reg_check(table_address(9), mirror[9], "table word after the read and write in one cycle");
    $display("CHECK read and write in one cycle: the read is served first");

    // Back-to-back transfers on one address
    phase = "back-to-back transfers";
    u_axil.write_request(table_address(10), 32'hB0B0_000A, 4'hF, TOGETHER, 0, done);
    u_axil.read_request(table_address(10), read_done);
    u_axil.write_response(response, done);
    u_axil.read_response(data, read_response, read_done);
    check(response == RESP_OKAY && read_response == RESP_OKAY, "write then read back to back");
    check(data == 32'hB0B0_000A, $sformatf("read right after a write returned 0x%08h", data));
    mirror[10] = 32'hB0B0_000A;
    u_axil.read_request(table_address(11), read_done);
    u_axil.write_request(table_address(11), 32'hB0B0_000B, 4'hF, TOGETHER, 0, done);
    u_axil.read_response(data, read_response, read_done);
    u_axil.write_response(response, done);
    check(data == mirror[11], $sformatf("read right before a write returned 0x%08h, expected 0x%08h", data, mirror[11]));
    mirror[11] = 32'hB0B0_000B;
    u_axil.write_request(ADDR_ZONE, 32'h0000_0506, 4'hF, TOGETHER, 0, done);
    u_axil.write_request(ADDR_ZONE, 32'h0000_0607, 4'hF, TOGETHER, 0, done);
    u_axil.read_request(ADDR_ZONE, read_done);
    u_axil.write_response(response, done);
    u_axil.write_response(response, done);
    u_axil.read_response(data, read_response, read_done);
    check(data == 32'h0000_0607, $sformatf("ZONE after two back-to-back writes reads 0x%08h", data));
    $display("CHECK back-to-back transfers: each sees the one before it");
    check_table_exact(mirror, "table after ordered and back-to-back transfers");

    // Abort and the write-1-to-clear flag
    phase = "STATUS.aborted";
    reg_write(ADDR_CTRL, 32'h1);
    make_abort(band);
    reg_check(ADDR_ABORTS, 1,     "ABORTS after an abort");
    reg_check(ADDR_STATUS, 32'h2, "STATUS after an abort");
    check_read_only(ADDR_ABORTS, "ABORTS");
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS, 32'h2, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_check(ADDR_STATUS, 32'h2, "STATUS after writing ones but bit 1");
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after writing 1 to bit 1");
    $display("CHECK STATUS.aborted: set by an abort, cleared by writing 1 to bit 1 only");

    // Idle table read latency
    phase = "frames";
    write_table(band.table_words);
    reg_write(ADDR_ZONE, band.zone);
    reg_read(table_address(3), data);
    idle_latency = u_axil.read_latency;

    // ZONE written in mid-frame, with table reads racing the engine
    phase = "ZONE write during a frame";
    u_acq.clear_counts();
    u_img.expect_beats(band.image);
    send_frame(band);
    wait_accepted(2 * TRANSMIT_BEATS + 10);
    reg_write(ADDR_ZONE, 32'h0000_003C);
    while (u_acq.accepted < FRAME_BEATS) begin
      for (int i = 0; i < 8; i++) begin
        reg_read(table_address(8 * 20 + i), data);
        check(data == band.table_words[8 * 20 + i], "table read during a frame");
        if (u_axil.read_latency > idle_latency + 9) slow++;
      end
    end
    check(slow == 0, $sformatf("%0d table reads during a frame waited more than 16 core_clk cycles", slow));
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 1,            {phase, ", FRAMES"});
    reg_check(ADDR_ZONE,   32'h0000_003C, {phase, ", ZONE"});
    $display("CHECK %s: band image exact so far, idle table read latency %0d", phase, idle_latency);

    // The new ZONE applies to the next frame, cleared enable lets it finish
    phase = "ZONE from the last frame, enable cleared";
    work.zone_image(32'h0000_003C, image);
    u_img.expect_beats(image);
    u_acq.clear_counts();
    send_frame(band);
    wait_accepted(8 * TRANSMIT_BEATS + 10);
    reg_write(ADDR_CTRL, 32'h0);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 2, {phase, ", FRAMES"});
    reg_check(ADDR_AMP_CYCLES, 128, {phase, ", AMP_CYCLES for one row"});

    // With enable clear, beats wait in the FIFO
    phase = "enable clear";
    reg_write(ADDR_ZONE, 32'h0000_3F2E);
    u_acq.clear_counts();
    work.zone_image(32'h0000_3F2E, image);
    send_frame(band);
    expect_silence(phase, 3000);
    check(u_acq.accepted <= 8, $sformatf("%s: %0d beats taken with enable clear", phase, u_acq.accepted));
    reg_check(ADDR_STATUS, 0, {phase, ", STATUS"});
    u_img.expect_beats(image);
    reg_write(ADDR_CTRL, 32'h1);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 3, {phase, ", FRAMES"});
    begin
      logic [31:0] amplitude, coherence, refetches;
      int          groups = 2 * (32 / lanes) * 64;
      reg_read(ADDR_AMP_CYCLES, amplitude);
      reg_read(ADDR_COH_CYCLES, coherence);
      reg_read(ADDR_REFETCHES,  refetches);
      check(amplitude == 256, $sformatf("%s: AMP_CYCLES %0d for two rows", phase, amplitude));
      check(coherence == groups + refetches,
            $sformatf("%s: COH_CYCLES %0d with REFETCHES %0d, expected %0d fetch cycles more", phase,
                      coherence, refetches, groups));
    end
    check_table_exact(band.table_words, "table after the frames");
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  task automatic reset_test_start(nakusp_case c);
    setup_case(c);
    make_abort(c);
    reg_check(ADDR_ABORTS, 1, "abort before the reset tests");
    run_frame(c, c.image, "band frame before the resets", 1);
    check_figures(c, "band frame before the resets");
  endtask

  // Returns at the last beat of a frame, with the core_clk cycles from the
  // last beat of transmit 14 to the first beat taken after its amplitude
  // pass. The pass of transmit 15 is as long, so the coherence pass starts
  // about as many cycles after the last beat.
  task automatic wait_last_beat(output int pass_cycles);
    longint transmit_end;
    longint seen;
    int     count;
    wait_accepted(15 * TRANSMIT_BEATS);
    transmit_end = core_cycle;
    do begin
      count = u_acq.accepted;
      seen  = core_cycle;
      wait (u_acq.accepted != count);
    end while (core_cycle - seen < 64);
    pass_cycles = int'(core_cycle - transmit_end);
    wait_accepted(FRAME_BEATS);
  endtask

  task automatic after_core_reset(nakusp_case c, string what, int frames);
    send_frame(c);
    fork
      read_id_at_release(what);
      check_acq_release(what);
    join
    check_reset_values(what);
    check_table_exact(c.table_words, {what, ", table"});
    u_img.expect_beats(c.image);
    reg_write(ADDR_ZONE, c.zone);
    reg_write(ADDR_CTRL, 32'h1);
    wait_image(what, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, frames, {what, ", FRAMES"});
    $display("CHECK %s: clean frame after the reset", what);
  endtask

  task automatic test_reset_core();
    nakusp_case band = new("band");
    if (!band.load()) return;
    reset_test_start(band);

    // In mid-stream
    phase = "core reset in mid-stream";
    u_acq.clear_counts();
    send_frame(band);
    wait_accepted(5 * TRANSMIT_BEATS + 100);
    u_acq.flush();
    pulse_core_reset(1);
    after_core_reset(band, phase, 1);

    // During an amplitude pass
    phase = "core reset during an amplitude pass";
    u_acq.clear_counts();
    send_frame(band);
    wait_accepted(4 * TRANSMIT_BEATS);
    core_cycles(100);
    u_acq.flush();
    pulse_core_reset(1);
    after_core_reset(band, phase, 1);

    // During the coherence pass, with the image flowing
    phase = "core reset during the coherence pass";
    u_img.expect_beats(band.image);
    send_frame(band);
    begin
      int unsigned target = u_img.taken + 20;
      wait (u_img.taken >= target);
    end
    pulse_core_reset(1);
    u_img.clear();
    after_core_reset(band, phase, 1);

    // As the coherence pass starts, in three frames a few cycles apart
    phase = "core reset as the coherence pass starts";
    for (int round = 0; round < 3; round++) begin
      int pass_cycles;
      if (round > 0) begin
        reg_write(ADDR_ZONE, band.zone);
        reg_write(ADDR_CTRL, 32'h1);
      end
      u_acq.clear_counts();
      send_frame(band);
      wait_last_beat(pass_cycles);
      pulse_core_reset(pass_cycles + 4 * round - 6);
    end
    after_core_reset(band, phase, 1);

    // During the image, with m_img_tvalid waiting
    phase = "core reset during the image";
    u_img.ready_mode = READY_LOW;
    u_img.expect_beats(band.image);
    send_frame(band);
    wait (m_img_tvalid === 1'b1);
    core_cycles(40);
    pulse_core_reset(1);
    u_img.clear();
    u_img.ready_mode = READY_HIGH;
    after_core_reset(band, phase, 1);

    // During table accesses
    table_writes_with_reset(band, "core", 32'h1357_9BDF);
    write_table(band.table_words);
    table_reads_with_core_reset(band);
    table_access_reset_sweep(band);
    reg_write(ADDR_ZONE, band.zone);
    reg_write(ADDR_CTRL, 32'h1);
    run_frame(band, band.image, "band frame after the table tests", 1);
  endtask

  task automatic test_reset_acq();
    nakusp_case band = new("band");
    if (!band.load()) return;
    reset_test_start(band);

    // In mid-stream, then in transmit 15
    for (int round = 0; round < 2; round++) begin
      int at = (round == 0) ? 5 * TRANSMIT_BEATS + 100 : 15 * TRANSMIT_BEATS + 300;
      phase = (round == 0) ? "acquisition reset in mid-stream" : "acquisition reset in transmit 15";
      u_acq.clear_counts();
      send_frame(band);
      wait_accepted(at);
      u_acq.flush();
      pulse_acq_reset();
      send_frame(band);
      u_img.expect_beats(band.image);
      check_acq_release(phase);
      wait_image(phase, 200_000);
      core_cycles(16);
      reg_check(ADDR_FRAMES, 2 + round, {phase, ", FRAMES"});
      reg_check(ADDR_ABORTS, 1,         {phase, ", ABORTS"});
      reg_check(ADDR_CTRL,   1,         {phase, ", CTRL"});
      reg_check(ADDR_ZONE,   band.zone, {phase, ", ZONE"});
      $display("CHECK %s: frame dropped without counting, the next one exact", phase);
    end

    // After transmit 15 is stored the frame completes
    phase = "acquisition reset after transmit 15";
    u_acq.clear_counts();
    u_img.expect_beats(band.image);
    send_frame(band);
    wait_accepted(FRAME_BEATS);
    core_cycles(64);
    pulse_acq_reset();
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 4, {phase, ", FRAMES"});
    reg_check(ADDR_ABORTS, 1, {phase, ", ABORTS"});
    $display("CHECK %s: image complete", phase);

    // Across the end of an image, with the next frame's first beat at once
    phase = "acquisition reset at the end of an image";
    u_img.ready_mode = READY_LOW;
    u_img.expect_beats(band.image);
    send_frame(band);
    wait (m_img_tvalid === 1'b1);
    core_cycles(20);
    u_img.ready_mode = READY_HIGH;
    pulse_acq_reset();
    send_frame(band);
    u_img.expect_beats(band.image);
    check_acq_release(phase);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 6, {phase, ", FRAMES"});
    $display("CHECK %s: image complete, the next frame exact", phase);

    table_writes_with_reset(band, "acq", 32'h2468_ACE0);
    write_table(band.table_words);
    run_frame(band, band.image, "band frame after the table test", 7);
    reg_check(ADDR_ABORTS, 1, "ABORTS after the acquisition resets");
  endtask

  task automatic test_reset_cfg();
    nakusp_case band = new("band");
    bit         reading = 1;
    int         reads   = 0;
    if (!band.load()) return;
    reset_test_start(band);

    // In mid-frame, with table reads in flight
    phase = "configuration reset in mid-frame";
    u_acq.clear_counts();
    u_img.expect_beats(band.image);
    send_frame(band);
    wait_accepted(5 * TRANSMIT_BEATS + 100);
    fork
      while (reading) begin
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        int          word = 8 * 20 + reads % 8;
        u_axil.read(table_address(word), data, response, done);
        if (!done) reading = 0;
        else begin
          reads++;
          check(response == RESP_OKAY && data == band.table_words[word], "table read before the configuration reset");
        end
      end
      begin
        core_cycles(200);
        pulse_cfg_reset();
      end
    join
    write_zone_at_release(32'h0000_0105, phase);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 2,             {phase, ", FRAMES"});
    reg_check(ADDR_ABORTS, 1,             {phase, ", ABORTS"});
    reg_check(ADDR_CTRL,   1,             {phase, ", CTRL"});
    reg_check(ADDR_STATUS, 2,             {phase, ", STATUS"});
    check_figures(band, phase);
    check_table_exact(band.table_words, {phase, ", table"});
    $display("CHECK %s: %0d reads before it, frame exact", phase, reads);

    // Idle, with an ID read at once after it
    phase = "configuration reset while idle";
    pulse_cfg_reset();
    read_id_at_release(phase);
    reg_check(ADDR_ZONE, 32'h0000_0105, {phase, ", ZONE"});
    reg_write(ADDR_ZONE, band.zone);

    table_writes_with_reset(band, "cfg", 32'h0F1E_2D3C);
    write_table(band.table_words);
    run_frame(band, band.image, "band frame after the table test", 3);
  endtask

  task automatic test_reset_all();
    nakusp_case band = new("band");
    if (!band.load()) return;

    // Resets held from time 0 at their minimum lengths. The first beat waits
    // for the fourth acq_clk edge, because s_acq_tready is unknown before.
    phase = "random start";
    fork
      begin repeat (16) @(posedge core_clk);    #(DRIVE_NS) core_rst_n = 1'b1; end
      begin repeat (8)  @(posedge acq_clk);     #(DRIVE_NS) acq_rst_n  = 1'b1; end
      begin repeat (4)  @(posedge s_axil_aclk); #(DRIVE_NS) cfg_rst_n  = 1'b1; end
      begin repeat (4)  @(posedge acq_clk);     send_frame(band); end
      read_id_at_release(phase);
      check_acq_release(phase);
    join
    check_reset_values(phase);
    setup_case(band);
    u_img.expect_beats(band.image);
    wait_image(phase, 200_000);
    core_cycles(16);
    reg_check(ADDR_FRAMES, 1, {phase, ", FRAMES"});
    check_figures(band, phase);
    make_abort(band);

    // All three together in mid-stream
    phase = "all resets in mid-stream";
    u_acq.clear_counts();
    send_frame(band);
    wait_accepted(7 * TRANSMIT_BEATS + 33);
    u_acq.flush();
    @(posedge s_axil_aclk);
    fork
      pulse_core_reset(0);
      begin
        #(DRIVE_NS) acq_rst_n = 1'b0;
        repeat (8) @(posedge acq_clk);
        #(DRIVE_NS) acq_rst_n = 1'b1;
      end
      begin
        #(DRIVE_NS) cfg_rst_n = 1'b0;
        repeat (4) @(posedge s_axil_aclk);
        #(DRIVE_NS) cfg_rst_n = 1'b1;
      end
    join
    after_core_reset(band, phase, 1);
    check_figures(band, phase);
  endtask

  // Resets swept over the core_clk cycles of one acquisition FIFO transfer
  task automatic test_reset_sweep();
    nakusp_case band = new("band");
    int         frames = 1;
    if (!band.load()) return;
    setup_case(band);
    run_frame(band, band.image, "band frame before the sweep", 1);

    for (int which = 0; which < 2; which++)
      for (int offset = 1; offset <= 10; offset++) begin
        phase = $sformatf("%s reset %0d core_clk edges after a beat", which ? "acquisition" : "core", offset);
        u_acq.clear_counts();
        send_frame(band);
        wait (u_acq.accepted == TRANSMIT_BEATS + 40);
        u_acq.flush();
        if (which == 0) pulse_core_reset(offset);
        else            pulse_acq_reset_after_core(offset);
        send_frame(band);
        u_img.expect_beats(band.image);
        if (which == 0) begin
          frames = 1;
          fork
            read_id_at_release(phase);
            check_acq_release(phase);
          join
          reg_write(ADDR_ZONE, band.zone);
          reg_write(ADDR_CTRL, 32'h1);
        end else begin
          frames++;
          check_acq_release(phase);
        end
        wait_image(phase, 200_000);
        core_cycles(16);
        reg_check(ADDR_FRAMES, frames, {phase, ", FRAMES"});
        reg_check(ADDR_ABORTS, 0,      {phase, ", ABORTS"});
        $display("CHECK %s: next frame exact", phase);
      end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // The first access after the power-on reset is offered on core_clk edge 11
  // after the release, one s_axil_aclk period after the latest edge on which
  // the port can open. A count of s_axil_aclk edges would move the frame with
  // the divider's power-up phase, off the workload beat trace.
  localparam int FIRST_ACCESS_EDGE = 11;

  task automatic wait_first_access_edge();
    int edges;
    do begin
      u_axil.step();
      edges = $rtoi(in_periods($realtime - core_release) + 0.5);
    end while (edges < FIRST_ACCESS_EDGE);
    check(edges == FIRST_ACCESS_EDGE,
          $sformatf("no s_axil_aclk edge on core_clk edge %0d after the power-on reset release, the next on edge %0d",
                    FIRST_ACCESS_EDGE, edges));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    last_progress = 0.0;

    if (test_name != "reset_all") begin
      repeat (24) @(posedge core_clk);
      #(DRIVE_NS);
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
      @(posedge acq_clk);
      #(DRIVE_NS) acq_rst_n = 1'b1;
      wait_first_access_edge();
      check_id("after power-on reset");
    end

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "disabled_cut": test_disabled_cut();
      "abort_flag":   test_abort_flag();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_acq":    test_reset_acq();
      "reset_cfg":    test_reset_cfg();
      "reset_all":    test_reset_all();
      "reset_sweep":  test_reset_sweep();
      "steep":        test_case("steep");
      "extreme":      test_case("extreme");
      "refetch":      test_case("refetch");
      "cases":        test_cases();
      default:        error($sformatf("unknown test '%s'", test_name));
    endcase

    core_cycles(200);
    finish_run();
  end

endmodule
