// ============================================================================
// rcx_regs.sv  APB slave, staged configuration and status
// ============================================================================

module rcx_regs (
  input  logic         pclk,
  input  logic         reset_n,
  input  logic         reset_sync_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         dsp_reset_sync_n,
  input  logic         dsp_armed,
  input  logic         dsp_running,
  input  logic         dsp_flush_refused,
  input  logic [7:0]   dsp_underflow,
  input  logic [7:0]   dsp_align_lost,
  input  logic         commit_acknowledge,
  output logic         commit_request,
  input  logic         frame_acknowledge,
  input  logic [15:0]  frame_hold,
  output logic         frame_request,
  output logic         staged_arm,
  output logic [1:0]   staged_port_enable,
  output logic [7:0]   staged_slot_enable,
  output logic [15:0]  staged_commit_frame,
  output logic         staged_commit_timed,
  output logic         staged_commit_flush,
  output logic [23:0]  staged_slot_band,
  output logic [31:0]  staged_slot_channel,
  output logic [255:0] staged_nco_freq,
  output logic [31:0]  staged_gain
);

  // word addresses
  localparam logic [9:0]  WORD_CTRL         = 10'h000;
  localparam logic [9:0]  WORD_COMMIT       = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_COMMIT_FRAME = 10'h003;
  localparam logic [9:0]  WORD_FRAME        = 10'h004;
  localparam logic [6:0]  WORD_SLOT_CFG     = 7'h02;
  localparam logic [6:0]  WORD_NCO_FREQ     = 7'h04;
  localparam logic [8:0]  WORD_GAIN         = 9'h018;
  localparam logic [9:0]  WORD_ID           = 10'h03F;

  localparam logic [31:0] ID_VALUE          = 32'h5243_5802;
  localparam logic [15:0] GAIN_UNITY        = 16'd1024;

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================

  logic       acknowledge;
  logic       dsp_reset_n_sync;
  logic       dsp_reset;
  logic       armed;
  logic       running;
  logic       flush_refused;
  logic [7:0] underflow;
  logic [7:0] align_lost;

  rcx_sync u_acknowledge_sync (
    .clock    (pclk),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge)
  );

  rcx_sync u_dsp_reset_sync (
    .clock    (pclk),
    .data_in  (dsp_reset_sync_n),
    .data_out (dsp_reset_n_sync)
  );

  rcx_sync u_armed_sync (
    .clock    (pclk),
    .data_in  (dsp_armed),
    .data_out (armed)
  );

  rcx_sync u_running_sync (
    .clock    (pclk),
    .data_in  (dsp_running),
    .data_out (running)
  );

  rcx_sync u_flush_refused_sync (
    .clock    (pclk),
    .data_in  (dsp_flush_refused),
    .data_out (flush_refused)
  );

  for (genvar b = 0; b < 8; b++) begin : g_band
    rcx_sync u_underflow_sync (
      .clock    (pclk),
      .data_in  (dsp_underflow[b]),
      .data_out (underflow[b])
    );

    rcx_sync u_align_lost_sync (
      .clock    (pclk),
      .data_in  (dsp_align_lost[b]),
      .data_out (align_lost[b])
    );
  end

  assign dsp_reset = ~dsp_reset_n_sync;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic       hit_ctrl;
  logic       hit_commit;
  logic       hit_status;
  logic       hit_commit_frame;
  logic       hit_frame;
  logic       hit_slot_cfg;
  logic       hit_nco_freq;
  logic       hit_gain;
  logic       hit_id;
  logic       hit_staged;
  logic       hit_any;
  logic [2:0] slot;
  logic       port;

  assign word = apb_paddr[11:2];
  assign slot = word[2:0];
  assign port = word[0];

  assign hit_ctrl         = word == WORD_CTRL;
  assign hit_commit       = word == WORD_COMMIT;
  assign hit_status       = word == WORD_STATUS;
  assign hit_commit_frame = word == WORD_COMMIT_FRAME;
  assign hit_frame        = word == WORD_FRAME;
  assign hit_slot_cfg     = word[9:3] == WORD_SLOT_CFG;
  assign hit_nco_freq     = word[9:3] == WORD_NCO_FREQ;
  assign hit_gain         = word[9:1] == WORD_GAIN;
  assign hit_id           = word == WORD_ID;

  assign hit_staged = hit_ctrl | hit_commit_frame | hit_slot_cfg | hit_nco_freq | hit_gain;
  assign hit_any    = hit_staged | hit_commit | hit_status | hit_frame | hit_id;

  // ==========================================================================
  // Response
  // ==========================================================================

  // Read data and the error flag are registered in the setup phase, and in
  // any access cycle that waits, so the access phase drives them from flops
  // and an access that waited out the reset still gets a fresh response.
  logic        response_clock;
  logic        response_load;
  logic        ready;
  logic        pending;
  logic        go;
  logic [31:0] read_value;
  logic [31:0] frame_read;
  logic [15:0] frame_value;
  logic        frame_valid;
  logic        write_error;
  logic        commit_timed;
  logic        commit_flush;

  assign response_load = apb_psel & ~(apb_penable & apb_pready);

  assign go = apb_pwdata[0];

  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value[0]    = staged_arm;
      read_value[5:4]  = staged_port_enable;
      read_value[15:8] = staged_slot_enable;
    end
    if (hit_commit) begin
      read_value[2:0] = {commit_flush, commit_timed, pending};
    end
    if (hit_status) begin
      read_value[4:0]   = {flush_refused, running, armed, dsp_reset, pending};
      read_value[15:8]  = underflow;
      read_value[23:16] = align_lost;
    end
    if (hit_commit_frame) begin
      read_value[15:0] = staged_commit_frame;
    end
    if (hit_slot_cfg) begin
      read_value[2:0]  = staged_slot_band[3 * slot +: 3];
      read_value[11:8] = staged_slot_channel[4 * slot +: 4];
    end
    if (hit_nco_freq) begin
      read_value = staged_nco_freq[32 * slot +: 32];
    end
    if (hit_gain) begin
      read_value[15:0] = staged_gain[16 * port +: 16];
    end
    if (hit_id) begin
      read_value = ID_VALUE;
    end
  end

  // FRAME is decoded beside the other registers and ORed in at the end, so
  // the read decode of release 1.0 stands unchanged in front of it.
  assign frame_read = {15'd0, frame_valid, frame_value & {16{~dsp_reset}}} & {32{hit_frame}};

  always_comb begin
    write_error = 1'b1;
    if (hit_staged) begin
      write_error = pending;
    end
    if (hit_commit) begin
      write_error = pending | (go & dsp_reset);
    end
  end

  rcx_clock_gate u_response_clock_gate (
    .clock       (pclk),
    .enable      (response_load | ~ready | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!reset_n) begin
      ready       <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end
    else begin
      ready <= 1'b1;
      if (response_load) begin
        apb_prdata  <= apb_pwrite ? 32'd0 : read_value | frame_read;
        apb_pslverr <= apb_pwrite ? write_error : ~hit_any;
      end
    end
  end

  // The asynchronous synchronizer output drops pready at once, and the
  // ready flop holds it low until the cycle after the reset pipeline ends.
  assign apb_pready = ready & reset_sync_n;

  // ==========================================================================
  // Staged registers
  // ==========================================================================

  // One gate per register, opened by its write decode, so the flops load the
  // write data with no enable multiplexers.
  logic write_accept;
  logic write_go;

  assign write_accept = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
  assign write_go     = write_accept & hit_commit & go;

  logic ctrl_clock;
  logic commit_frame_clock;

  rcx_clock_gate u_ctrl_clock_gate (
    .clock       (pclk),
    .enable      ((write_accept & hit_ctrl) | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (ctrl_clock)
  );

  rcx_clock_gate u_commit_frame_clock_gate (
    .clock       (pclk),
    .enable      ((write_accept & hit_commit_frame) | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (commit_frame_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (!reset_n) begin
      staged_arm         <= 1'b0;
      staged_port_enable <= 2'd0;
      staged_slot_enable <= 8'd0;
    end
    else begin
      staged_arm         <= apb_pwdata[0];
      staged_port_enable <= apb_pwdata[5:4];
      staged_slot_enable <= apb_pwdata[15:8];
    end
  end

  always_ff @(posedge commit_frame_clock) begin
    if (!reset_n) begin
      staged_commit_frame <= 16'd0;
    end
    else begin
      staged_commit_frame <= apb_pwdata[15:0];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        slot_cfg_clock;
    logic        nco_freq_clock;
    logic [2:0]  band;
    logic [3:0]  channel;
    logic [31:0] freq;

    rcx_clock_gate u_slot_cfg_clock_gate (
      .clock       (pclk),
      .enable      ((write_accept & hit_slot_cfg & (slot == 3'(s))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clock (slot_cfg_clock)
    );

    rcx_clock_gate u_nco_freq_clock_gate (
      .clock       (pclk),
      .enable      ((write_accept & hit_nco_freq & (slot == 3'(s))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clock (nco_freq_clock)
    );

    always_ff @(posedge slot_cfg_clock) begin
      if (!reset_n) begin
        band    <= 3'd0;
        channel <= 4'd0;
      end
      else begin
        band    <= apb_pwdata[2:0];
        channel <= apb_pwdata[11:8];
      end
    end

    always_ff @(posedge nco_freq_clock) begin
      if (!reset_n) begin
        freq <= 32'd0;
      end
      else begin
        freq <= apb_pwdata;
      end
    end

    assign staged_slot_band[3 * s +: 3]    = band;
    assign staged_slot_channel[4 * s +: 4] = channel;
    assign staged_nco_freq[32 * s +: 32]   = freq;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        gain_clock;
    logic [15:0] gain;

    rcx_clock_gate u_gain_clock_gate (
      .clock       (pclk),
      .enable      ((write_accept & hit_gain & (port == 1'(p))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clock (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
      if (!reset_n) begin
        gain <= GAIN_UNITY;
      end
      else begin
        gain <= apb_pwdata[15:0];
      end
    end

    assign staged_gain[16 * p +: 16] = gain;
  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  logic commit_clock;

  rcx_clock_gate u_commit_clock_gate (
    .clock       (pclk),
    .enable      (write_go | pending | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (commit_clock)
  );

  // A clk_dsp reset cancels the commit. The acknowledge has then returned to
  // zero before DSP_RESET clears, so the next commit starts clean.
  always_ff @(posedge commit_clock) begin
    if (!reset_n) begin
      commit_request <= 1'b0;
      pending        <= 1'b0;
      commit_timed   <= 1'b0;
      commit_flush   <= 1'b0;
    end
    else if (write_go) begin
      commit_request <= 1'b1;
      pending        <= 1'b1;
      commit_timed   <= apb_pwdata[1];
      commit_flush   <= apb_pwdata[2];
    end
    else if (dsp_reset) begin
      commit_request <= 1'b0;
      pending        <= 1'b0;
    end
    else if (commit_request && acknowledge) begin
      commit_request <= 1'b0;
    end
    else if (!commit_request && !acknowledge) begin
      pending <= 1'b0;
    end
  end

  assign staged_commit_timed = commit_timed;
  assign staged_commit_flush = commit_flush;

  // ==========================================================================
  // Frame index
  // ==========================================================================

  // The request runs without pause and follows the inverted acknowledge, so
  // each round loads frame_value once, while the hold register is still.
  logic frame_acknowledge_sync;
  logic frame_load;
  logic frame_clock;

  rcx_sync u_frame_acknowledge_sync (
    .clock    (pclk),
    .data_in  (frame_acknowledge),
    .data_out (frame_acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      frame_request <= 1'b0;
    end
    else begin
      frame_request <= ~frame_acknowledge_sync;
    end
  end

  assign frame_load = frame_request & frame_acknowledge_sync;

  rcx_clock_gate u_frame_clock_gate (
    .clock       (pclk),
    .enable      (frame_load | dsp_reset | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  // VALID waits for the first load after presetn. A clk_dsp reset clears
  // the index only, because zero is then the true count.
  always_ff @(posedge frame_clock) begin
    if (!reset_n) begin
      frame_value <= 16'd0;
      frame_valid <= 1'b0;
    end
    else if (dsp_reset) begin
      frame_value <= 16'd0;
    end
    else begin
      frame_value <= frame_hold;
      frame_valid <= 1'b1;
    end
  end

endmodule
