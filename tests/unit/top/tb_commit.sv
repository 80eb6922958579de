// ============================================================================
// tb_commit.sv  Unit bench for the registers and the commit handshake
// ============================================================================

`timescale 1ps / 1ps

module tb_commit;

  localparam int DSP_PERIOD = 940;
  localparam int APB_PERIOD = 10000;

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_COMMIT       = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_COMMIT_FRAME = 12'h00C;
  localparam logic [11:0] ADDR_SLOT_CFG     = 12'h040;
  localparam logic [11:0] ADDR_NCO_FREQ     = 12'h080;
  localparam logic [11:0] ADDR_GAIN         = 12'h0C0;
  localparam logic [11:0] ADDR_ID           = 12'h0FC;

  logic        clk_dsp = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  int errors = 0;
  int dsp_cycle = 0;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;

  initial begin
    #1234;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic         dsp_reset_sync_n;
  logic         dsp_reset_n;
  logic         apb_reset_sync_n;
  logic         apb_reset_n;
  logic         commit_request;
  logic         commit_acknowledge;
  logic         staged_arm;
  logic [1:0]   staged_port_enable;
  logic [7:0]   staged_slot_enable;
  logic [15:0]  staged_commit_frame;
  logic         staged_commit_timed;
  logic         staged_commit_flush;
  logic [23:0]  staged_slot_band;
  logic [31:0]  staged_slot_channel;
  logic [255:0] staged_nco_freq;
  logic [31:0]  staged_gain;
  logic         apply;
  logic         shadow_valid;
  logic         shadow_arm;
  logic [1:0]   shadow_port_enable;
  logic [7:0]   shadow_slot_enable;
  logic         shadow_flush;
  logic         active_arm;
  logic [1:0]   active_port_enable;
  logic [7:0]   active_slot_enable;
  logic [23:0]  active_slot_band;
  logic [15:0]  port0_channel;
  logic [127:0] port0_freq;
  logic [15:0]  port0_gain;
  logic [15:0]  port1_channel;
  logic [127:0] port1_freq;
  logic [15:0]  port1_gain;
  logic         boundary;
  logic [15:0]  frame_index;
  logic         port_load;
  logic         running;
  logic         flush_refused;

  rcx_reset_sync u_dsp_reset_sync (
    .clock        (clk_dsp),
    .reset_in_n   (rst_dsp_n),
    .test_mode    (1'b0),
    .reset_sync_n (dsp_reset_sync_n),
    .reset_n      (dsp_reset_n)
  );

  rcx_reset_sync u_apb_reset_sync (
    .clock        (pclk),
    .reset_in_n   (presetn),
    .test_mode    (1'b0),
    .reset_sync_n (apb_reset_sync_n),
    .reset_n      (apb_reset_n)
  );

  rcx_regs u_regs (
    .pclk                (pclk),
    .reset_n             (apb_reset_n),
    .reset_sync_n        (apb_reset_sync_n),
    .scan_en             (1'b0),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .dsp_reset_sync_n    (dsp_reset_sync_n),
    .dsp_armed           (active_arm),
    .dsp_running         (running),
    .dsp_flush_refused   (flush_refused),
    .dsp_underflow       (8'h5A),
    .dsp_align_lost      (8'hC3),
    .commit_acknowledge  (commit_acknowledge),
    .commit_request      (commit_request),
    .staged_arm          (staged_arm),
    .staged_port_enable  (staged_port_enable),
    .staged_slot_enable  (staged_slot_enable),
    .staged_commit_frame (staged_commit_frame),
    .staged_commit_timed (staged_commit_timed),
    .staged_commit_flush (staged_commit_flush),
    .staged_slot_band    (staged_slot_band),
    .staged_slot_channel (staged_slot_channel),
    .staged_nco_freq     (staged_nco_freq),
    .staged_gain         (staged_gain)
  );

  rcx_config_sync u_config_sync (
    .clk_dsp             (clk_dsp),
    .reset_n             (dsp_reset_n),
    .scan_en             (1'b0),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .staged_arm          (staged_arm),
    .staged_port_enable  (staged_port_enable),
    .staged_slot_enable  (staged_slot_enable),
    .staged_commit_frame (staged_commit_frame),
    .staged_commit_timed (staged_commit_timed),
    .staged_commit_flush (staged_commit_flush),
    .staged_slot_band    (staged_slot_band),
    .staged_slot_channel (staged_slot_channel),
    .staged_nco_freq     (staged_nco_freq),
    .staged_gain         (staged_gain),
    .boundary            (boundary),
    .frame_index         (frame_index),
    .port_load           (port_load),
    .apply               (apply),
    .shadow_valid        (shadow_valid),
    .shadow_arm          (shadow_arm),
    .shadow_port_enable  (shadow_port_enable),
    .shadow_slot_enable  (shadow_slot_enable),
    .shadow_flush        (shadow_flush),
    .active_arm          (active_arm),
    .active_port_enable  (active_port_enable),
    .active_slot_enable  (active_slot_enable),
    .active_slot_band    (active_slot_band),
    .port0_channel       (port0_channel),
    .port0_freq          (port0_freq),
    .port0_gain          (port0_gain),
    .port1_channel       (port1_channel),
    .port1_freq          (port1_freq),
    .port1_gain          (port1_gain)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  rcx_sequencer u_sequencer (
    .clk_dsp             (clk_dsp),
    .reset_n             (dsp_reset_n),
    .scan_en             (1'b0),
    .play_start          (1'b0),
    .apply               (apply),
    .shadow_valid        (shadow_valid),
    .shadow_arm          (shadow_arm),
    .shadow_port_enable  (shadow_port_enable),
    .shadow_slot_enable  (shadow_slot_enable),
    .shadow_flush        (shadow_flush),
    .active_arm          (active_arm),
    .active_port_enable  (active_port_enable),
    .active_slot_enable  (active_slot_enable),
    .port_busy           (2'b00),
    .port_out_valid      (2'b00),
    .boundary            (boundary),
    .frame_index         (frame_index),
    .write_slot          (),
    .play                (),
    .flush               (),
    .clear_sticky        (),
    .xbar_capture        (),
    .xbar_select         (),
    .port_load           (port_load),
    .slot_active         (),
    .running             (running),
    .flush_refused       (flush_refused),
    .port0_frame_strobe  (),
    .port0_frame_valid   (),
    .port0_frame_restart (),
    .port0_slot_enable   (),
    .port0_slot_restart  (),
    .port1_frame_strobe  (),
    .port1_frame_valid   (),
    .port1_frame_restart (),
    .port1_slot_enable   (),
    .port1_slot_restart  (),
    .port_gate_enable    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Commit monitor
  // ==========================================================================

  // Every apply must fall on a boundary at least four cycles after the
  // capture, and a timed one on its frame.
  int capture_cycle = 0;
  int applies = 0;
  int applied_frame = 0;

  always @(posedge clk_dsp) begin
    if (u_config_sync.capture) begin
      capture_cycle <= dsp_cycle + 1;
    end
    if (apply) begin
      applies       <= applies + 1;
      applied_frame <= frame_index;
      if (!boundary || dsp_cycle - capture_cycle < 4
          || (!u_config_sync.shadow_commit_timed && dsp_cycle - capture_cycle > 4 + 15)) begin
        errors++;
        $display("BENCH FAIL dsp cycle %0d: apply %0d cycles after capture", dsp_cycle, dsp_cycle - capture_cycle);
      end
      if (u_config_sync.shadow_commit_timed && frame_index != u_config_sync.shadow_commit_frame) begin
        errors++;
        $display("BENCH FAIL dsp cycle %0d: timed commit in frame %0d", dsp_cycle, frame_index);
      end
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected,
                           input string label);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    check(error == error_expected, $sformatf("%s: write to %h pslverr %b", label, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                             input string label);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    check(error == error_expected, $sformatf("%s: read of %h pslverr %b", label, address, error));
    check(data == value, $sformatf("%s: read of %h gave %h, expected %h", label, address, data, value));
  endtask

  function automatic logic [31:0] status();
    return u_regs.read_value;
  endfunction

  task automatic wait_not_pending(input string label);
    logic [31:0] data;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_COMMIT, data, error);
      polls++;
    end while (data[0] && polls < 200);
    check(!data[0], $sformatf("%s: commit still pending", label));
  endtask

  // A configuration in which every field follows from one generation number,
  // so a torn capture shows as fields of two generations.
  task automatic stage(input int generation);
    apb_write(ADDR_CTRL, {16'd0, 8'(generation), 2'b00, 2'(generation), 3'b000, 1'(generation)}, 1'b0, "stage");
    for (int s = 0; s < 8; s++) begin
      apb_write(ADDR_SLOT_CFG + 12'(4 * s), {20'd0, 4'(generation + s), 5'd0, 3'(generation + s)}, 1'b0, "stage");
      apb_write(ADDR_NCO_FREQ + 12'(4 * s), 32'(generation * 1000 + s), 1'b0, "stage");
    end
    apb_write(ADDR_GAIN, 32'(generation + 100), 1'b0, "stage");
    apb_write(ADDR_GAIN + 12'd4, 32'(generation + 200), 1'b0, "stage");
  endtask

  // Returns the generation of the active set, -1 for the reset values and
  // -2 for a mix.
  function automatic int active_generation();
    int generation;
    bit reset_values;
    generation = int'(u_config_sync.active_nco_freq[31:0]) / 1000;
    reset_values = u_config_sync.active_nco_freq == 256'd0 && !active_arm && active_slot_enable == 8'd0
                   && u_config_sync.active_gain == {16'd1024, 16'd1024};
    if (reset_values) begin
      return -1;
    end
    if (active_arm != 1'(generation) || active_port_enable != 2'(generation)
        || active_slot_enable != 8'(generation)) begin
      return -2;
    end
    for (int s = 0; s < 8; s++) begin
      if (u_config_sync.active_nco_freq[32 * s +: 32] != 32'(generation * 1000 + s)
          || active_slot_band[3 * s +: 3] != 3'(generation + s)
          || u_config_sync.active_slot_channel[4 * s +: 4] != 4'(generation + s)) begin
        return -2;
      end
    end
    if (u_config_sync.active_gain != {16'(generation + 200), 16'(generation + 100)}) begin
      return -2;
    end
    return generation;
  endfunction

  task automatic reset_dsp(input int dsp_cycles_low);
    rst_dsp_n = 1'b0;
    #(4 * APB_PERIOD + dsp_cycles_low * DSP_PERIOD);
    rst_dsp_n = 1'b1;
  endtask

  task automatic reset_apb();
    presetn = 1'b0;
    #(6 * APB_PERIOD);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] data;
    bit          error;
    int          wait_cycles;
    check(!apb_pready, "pready high in reset");
    rst_dsp_n = 1'b1;
    presetn   = 1'b1;
    // an access started in the first cycle after the reset waits, then completes
    @(negedge pclk);
    apb_psel  = 1'b1;
    apb_paddr = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      wait_cycles++;
    end
    check(apb_prdata == 32'h5243_5802 && !apb_pslverr, "first access after reset");
    check(wait_cycles <= 5, $sformatf("pready low for %0d cycles after reset", wait_cycles));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    expect_read(ADDR_CTRL, 32'd0, 1'b0, "reset CTRL");
    expect_read(ADDR_COMMIT, 32'd0, 1'b0, "reset COMMIT");
    expect_read(ADDR_STATUS, 32'h00C3_5A00, 1'b0, "reset STATUS");
    expect_read(ADDR_COMMIT_FRAME, 32'd0, 1'b0, "reset COMMIT_FRAME");
    expect_read(ADDR_GAIN, 32'd1024, 1'b0, "reset GAIN 0");
    expect_read(ADDR_GAIN + 12'd4, 32'd1024, 1'b0, "reset GAIN 1");
    expect_read(ADDR_SLOT_CFG + 12'h01C, 32'd0, 1'b0, "reset SLOT_CFG 7");
    expect_read(ADDR_NCO_FREQ + 12'h01C, 32'd0, 1'b0, "reset NCO_FREQ 7");
    check(active_generation() == -1, "active set not at reset values");
  endtask

  task automatic test_errors();
    expect_read(12'h014, 32'd0, 1'b1, "unmapped");
    expect_read(12'h03C, 32'd0, 1'b1, "unmapped");
    expect_read(12'h060, 32'd0, 1'b1, "unmapped");
    expect_read(12'h0C8, 32'd0, 1'b1, "unmapped");
    expect_read(12'h0F8, 32'd0, 1'b1, "unmapped");
    expect_read(12'h100, 32'd0, 1'b1, "unmapped");
    expect_read(12'hFFC, 32'd0, 1'b1, "unmapped");
    expect_read(ADDR_ID + 12'd3, 32'h5243_5802, 1'b0, "low address bits ignored");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "read-only STATUS");
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "read-only ID");
    apb_write(12'h100, 32'hFFFF_FFFF, 1'b1, "unmapped");
    apb_write(ADDR_COMMIT, 32'h0000_0006, 1'b0, "COMMIT without GO");
    expect_read(ADDR_COMMIT, 32'd0, 1'b0, "COMMIT without GO changed nothing");
    expect_read(ADDR_CTRL, 32'd0, 1'b0, "errors changed CTRL");
  endtask

  task automatic test_readback();
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL");
    expect_read(ADDR_CTRL, 32'h0000_FF31, 1'b0, "CTRL readback");
    apb_write(ADDR_SLOT_CFG + 12'h00C, 32'hFFFF_FFFD, 1'b0, "SLOT_CFG 3");
    expect_read(ADDR_SLOT_CFG + 12'h00C, 32'h0000_0F05, 1'b0, "SLOT_CFG 3 readback");
    expect_read(ADDR_SLOT_CFG + 12'h008, 32'h0000_0000, 1'b0, "SLOT_CFG 2 untouched");
    apb_write(ADDR_NCO_FREQ + 12'h014, 32'hDEAD_BEEF, 1'b0, "NCO_FREQ 5");
    expect_read(ADDR_NCO_FREQ + 12'h014, 32'hDEAD_BEEF, 1'b0, "NCO_FREQ 5 readback");
    expect_read(ADDR_NCO_FREQ + 12'h010, 32'h0000_0000, 1'b0, "NCO_FREQ 4 untouched");
    apb_write(ADDR_GAIN + 12'd4, 32'h1234_5678, 1'b0, "GAIN 1");
    expect_read(ADDR_GAIN + 12'd4, 32'h0000_5678, 1'b0, "GAIN 1 readback");
    expect_read(ADDR_GAIN, 32'd1024, 1'b0, "GAIN 0 untouched");
    apb_write(ADDR_COMMIT_FRAME, 32'hABCD_1234, 1'b0, "COMMIT_FRAME");
    expect_read(ADDR_COMMIT_FRAME, 32'h0000_1234, 1'b0, "COMMIT_FRAME readback");
  endtask

  task automatic test_commit();
    int applies_before;
    logic [31:0] data;
    bit error;
    // a timed commit far ahead holds PENDING while the refused writes go in
    stage(3);
    apb_write(ADDR_COMMIT_FRAME, 32'(int'(frame_index) + 200), 1'b0, "COMMIT_FRAME");
    applies_before = applies;
    apb_write(ADDR_COMMIT, 32'h0000_0003, 1'b0, "commit");
    apb_read(ADDR_COMMIT, data, error);
    check(data[0], "PENDING not set after GO");
    apb_read(ADDR_STATUS, data, error);
    check(data[0], "STATUS.PENDING not set after GO");
    apb_write(ADDR_CTRL, 32'h0000_0000, 1'b1, "staged write while pending");
    apb_write(ADDR_NCO_FREQ, 32'h0000_0000, 1'b1, "staged write while pending");
    apb_write(ADDR_GAIN, 32'h0000_0000, 1'b1, "staged write while pending");
    apb_write(ADDR_SLOT_CFG, 32'h0000_0000, 1'b1, "staged write while pending");
    apb_write(ADDR_COMMIT_FRAME, 32'h0000_0000, 1'b1, "staged write while pending");
    apb_write(ADDR_COMMIT, 32'h0000_0001, 1'b1, "commit while pending");
    apb_write(ADDR_COMMIT, 32'h0000_0000, 1'b1, "COMMIT write while pending");
    wait_not_pending("commit");
    check(applies == applies_before + 1, "commit not applied once");
    check(active_generation() == 3, $sformatf("active generation %0d after commit", active_generation()));
    expect_read(ADDR_CTRL, {16'd0, 8'd3, 2'b00, 2'd3, 3'b000, 1'b1}, 1'b0, "refused write changed CTRL");
    apb_cycles(3);
    apb_read(ADDR_STATUS, data, error);
    check(data[2] && !data[0] && !data[1], "STATUS after commit");

    // An untimed commit applies at the first boundary after its hold time.
    // The clocks drift against each other, so the captures cover every
    // phase of the frame.
    stage(4);
    for (int i = 0; i < 24; i++) begin
      applies_before = applies;
      apb_write(ADDR_COMMIT, 32'h0000_0001, 1'b0, "untimed commit");
      wait_not_pending("untimed commit");
      check(applies == applies_before + 1, "untimed commit not applied once");
      apb_cycles(i % 7);
    end
    check(active_generation() == 4, "untimed commit set");
  endtask

  task automatic test_timed_commit();
    int target;
    int applies_before;
    logic [31:0] data;
    bit error;
    stage(5);
    target = int'(frame_index) + 40;
    apb_write(ADDR_COMMIT_FRAME, 32'(target), 1'b0, "COMMIT_FRAME");
    applies_before = applies;
    apb_write(ADDR_COMMIT, 32'h0000_0007, 1'b0, "timed commit");
    expect_read(ADDR_COMMIT, 32'h0000_0007, 1'b0, "COMMIT readback while pending");
    wait_not_pending("timed commit");
    check(applies == applies_before + 1 && applied_frame == 16'(target), $sformatf("timed commit applied in frame %0d", applied_frame));
    check(active_generation() == 5, "timed commit set");
    check(u_sequencer.flush_refused == 1'b0, "flush refused while stopped");
    expect_read(ADDR_COMMIT, 32'h0000_0006, 1'b0, "COMMIT readback after the commit");
  endtask

  // clk_dsp reset while a timed commit waits for a frame far ahead
  task automatic test_dsp_reset();
    logic [31:0] data;
    bit error;
    stage(7);
    apb_write(ADDR_COMMIT_FRAME, 32'(int'(frame_index) + 1000), 1'b0, "COMMIT_FRAME");
    apb_write(ADDR_COMMIT, 32'h0000_0003, 1'b0, "timed commit");
    apb_cycles(10);
    fork
      reset_dsp(30 * APB_PERIOD / DSP_PERIOD);
      begin
        apb_cycles(3);
        apb_read(ADDR_STATUS, data, error);
        check(data[1] && !data[0], "DSP_RESET or PENDING wrong while clk_dsp is in reset");
        apb_write(ADDR_COMMIT, 32'h0000_0001, 1'b1, "commit during clk_dsp reset");
        apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0, "staged write during clk_dsp reset");
      end
    join
    apb_cycles(4);
    apb_read(ADDR_STATUS, data, error);
    check(!data[1] && !data[0] && !data[2], "STATUS after clk_dsp reset");
    check(active_generation() == -1, "active set not reset by rst_dsp_n");
    expect_read(ADDR_CTRL, 32'h0000_0001, 1'b0, "staged set lost in clk_dsp reset");
    stage(9);
    apb_write(ADDR_COMMIT, 32'h0000_0001, 1'b0, "commit after clk_dsp reset");
    wait_not_pending("commit after clk_dsp reset");
    check(active_generation() == 9, "commit after clk_dsp reset");
  endtask

  // presetn while a timed commit waits, then an access right after it
  task automatic test_apb_reset();
    stage(11);
    apb_write(ADDR_COMMIT_FRAME, 32'(int'(frame_index) + 1000), 1'b0, "COMMIT_FRAME");
    apb_write(ADDR_COMMIT, 32'h0000_0003, 1'b0, "timed commit");
    apb_cycles(10);
    reset_apb();
    expect_read(ADDR_CTRL, 32'd0, 1'b0, "staged CTRL after presetn");
    expect_read(ADDR_COMMIT, 32'd0, 1'b0, "COMMIT after presetn");
    #(1000 * DSP_PERIOD);
    check(active_generation() == 9, "presetn changed the active set");
    check(!shadow_valid, "shadow kept after presetn");
  endtask

  // Asserts a reset in each pclk cycle of a commit, at a varying phase, and
  // checks that the active set is never torn, that a presetn leaves either
  // the old or the new set, that a clk_dsp reset leaves the reset values and
  // that the next commit goes through.
  task automatic test_reset_sweep(input bit dsp_side);
    int generation;
    int previous;
    int result;
    generation = dsp_side ? 40 : 20;
    for (int delay = 0; delay < 14; delay++) begin
      stage(generation + delay);
      previous = active_generation();
      apb_write(ADDR_COMMIT_FRAME, 32'(int'(frame_index) + 12), 1'b0, "COMMIT_FRAME");
      @(negedge pclk);
      apb_psel    = 1'b1;
      apb_pwrite  = 1'b1;
      apb_paddr   = ADDR_COMMIT;
      apb_pwdata  = 32'h0000_0003;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (delay) @(negedge pclk);
      #(delay * 1700 % APB_PERIOD);
      if (dsp_side) begin
        reset_dsp(8);
      end
      else begin
        reset_apb();
      end
      apb_cycles(8);
      wait_not_pending("reset sweep");
      #(100 * DSP_PERIOD);
      result = active_generation();
      $display("INFO %s sweep delay %0d: active set %s", dsp_side ? "rst_dsp_n" : "presetn", delay,
               result == -1 ? "at reset values" : result == previous ? "kept" : result == generation + delay ? "applied" : "wrong");
      if (dsp_side) begin
        check(result == -1, $sformatf("clk_dsp reset sweep delay %0d: active generation %0d", delay, result));
      end
      else begin
        check(result == previous || result == generation + delay,
              $sformatf("presetn sweep delay %0d: active generation %0d, before %0d", delay, result, previous));
      end
      check(!shadow_valid && !commit_request && !commit_acknowledge, "reset sweep left a commit open");
      stage(generation + 20 + delay);
      apb_write(ADDR_COMMIT, 32'h0000_0001, 1'b0, "commit after a reset");
      wait_not_pending("commit after a reset");
      check(active_generation() == generation + 20 + delay, "commit after a reset not applied");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    fork
      begin
        #(200_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    #(8 * APB_PERIOD);
    test_reset_values();
    test_errors();
    test_readback();
    test_commit();
    test_timed_commit();
    test_dsp_reset();
    test_apb_reset();
    test_reset_sweep(1'b0);
    test_reset_sweep(1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
