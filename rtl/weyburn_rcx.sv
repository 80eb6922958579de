// ============================================================================
// weyburn_rcx.sv  Replay crossbar and channelizer top level
// ============================================================================

module weyburn_rcx (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        s_axis_tvalid,
  input  logic [2:0]  s_axis_tdest,
  input  logic [63:0] s_axis_tdata,
  output logic        s_axis_tready,
  output logic [7:0]  fifo_below_half,
  output logic [13:0] dac0_i,
  output logic [13:0] dac0_q,
  output logic        dac0_valid,
  output logic [13:0] dac1_i,
  output logic [13:0] dac1_q,
  output logic        dac1_valid,
  input  logic        play_start,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic dsp_reset_sync_n;
  logic dsp_reset_n;
  logic apb_reset_sync_n;
  logic apb_reset_n;

  rcx_reset_sync u_dsp_reset_sync (
    .clock        (clk_dsp),
    .reset_in_n   (rst_dsp_n),
    .test_mode    (test_mode),
    .reset_sync_n (dsp_reset_sync_n),
    .reset_n      (dsp_reset_n)
  );

  rcx_reset_sync u_apb_reset_sync (
    .clock        (pclk),
    .reset_in_n   (presetn),
    .test_mode    (test_mode),
    .reset_sync_n (apb_reset_sync_n),
    .reset_n      (apb_reset_n)
  );

  // ==========================================================================
  // Registers and commit
  // ==========================================================================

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

  logic         running;
  logic         flush_refused;
  logic [7:0]   band_underflow;
  logic [7:0]   band_align_lost;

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
  logic         frame_request;
  logic         frame_acknowledge;
  logic [15:0]  frame_hold;

  rcx_regs u_regs (
    .pclk                (pclk),
    .reset_n             (apb_reset_n),
    .reset_sync_n        (apb_reset_sync_n),
    .scan_en             (scan_en),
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
    .dsp_underflow       (band_underflow),
    .dsp_align_lost      (band_align_lost),
    .commit_acknowledge  (commit_acknowledge),
    .commit_request      (commit_request),
    .frame_acknowledge   (frame_acknowledge),
    .frame_hold          (frame_hold),
    .frame_request       (frame_request),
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
    .scan_en             (scan_en),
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

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        write_slot;
  logic        play;
  logic        flush;
  logic        clear_sticky;
  logic        xbar_capture;
  logic        xbar_select;
  logic [7:0]  slot_active;
  logic        port0_frame_strobe;
  logic        port0_frame_valid;
  logic        port0_frame_restart;
  logic [3:0]  port0_slot_enable;
  logic [3:0]  port0_slot_restart;
  logic        port1_frame_strobe;
  logic        port1_frame_valid;
  logic        port1_frame_restart;
  logic [3:0]  port1_slot_enable;
  logic [3:0]  port1_slot_restart;
  logic [1:0]  port_gate_enable;

  logic        port0_busy;
  logic        port0_out_valid;
  logic        port1_busy;
  logic        port1_out_valid;

  rcx_sequencer u_sequencer (
    .clk_dsp             (clk_dsp),
    .reset_n             (dsp_reset_n),
    .scan_en             (scan_en),
    .play_start          (play_start),
    .apply               (apply),
    .shadow_valid        (shadow_valid),
    .shadow_arm          (shadow_arm),
    .shadow_port_enable  (shadow_port_enable),
    .shadow_slot_enable  (shadow_slot_enable),
    .shadow_flush        (shadow_flush),
    .active_arm          (active_arm),
    .active_port_enable  (active_port_enable),
    .active_slot_enable  (active_slot_enable),
    .port_busy           ({port1_busy, port0_busy}),
    .port_out_valid      ({port1_out_valid, port0_out_valid}),
    .frame_request       (frame_request),
    .boundary            (boundary),
    .frame_index         (frame_index),
    .frame_acknowledge   (frame_acknowledge),
    .frame_hold          (frame_hold),
    .write_slot          (write_slot),
    .play                (play),
    .flush               (flush),
    .clear_sticky        (clear_sticky),
    .xbar_capture        (xbar_capture),
    .xbar_select         (xbar_select),
    .port_load           (port_load),
    .slot_active         (slot_active),
    .running             (running),
    .flush_refused       (flush_refused),
    .port0_frame_strobe  (port0_frame_strobe),
    .port0_frame_valid   (port0_frame_valid),
    .port0_frame_restart (port0_frame_restart),
    .port0_slot_enable   (port0_slot_enable),
    .port0_slot_restart  (port0_slot_restart),
    .port1_frame_strobe  (port1_frame_strobe),
    .port1_frame_valid   (port1_frame_valid),
    .port1_frame_restart (port1_frame_restart),
    .port1_slot_enable   (port1_slot_enable),
    .port1_slot_restart  (port1_slot_restart),
    .port_gate_enable    (port_gate_enable)
  );

  // ==========================================================================
  // Stream input and band FIFOs
  // ==========================================================================

  logic [7:0]   head_select;
  logic [63:0]  head_data;
  logic [7:0]   band_full;
  logic [127:0] band_sample;
  logic [7:0]   band_below_half;

  rcx_stream_in u_stream_in (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .reset_sync_n  (dsp_reset_sync_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tready (s_axis_tready),
    .write_slot    (write_slot),
    .band_full     (band_full),
    .flush         (flush),
    .head_select   (head_select),
    .head_data     (head_data)
  );

  rcx_band_fifo u_band_fifo_0 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[0]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[0]),
    .band_sample   (band_sample[15:0]),
    .below_half    (band_below_half[0]),
    .underflow     (band_underflow[0]),
    .align_lost    (band_align_lost[0])
  );

  rcx_band_fifo u_band_fifo_1 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[1]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[1]),
    .band_sample   (band_sample[31:16]),
    .below_half    (band_below_half[1]),
    .underflow     (band_underflow[1]),
    .align_lost    (band_align_lost[1])
  );

  rcx_band_fifo u_band_fifo_2 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[2]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[2]),
    .band_sample   (band_sample[47:32]),
    .below_half    (band_below_half[2]),
    .underflow     (band_underflow[2]),
    .align_lost    (band_align_lost[2])
  );

  rcx_band_fifo u_band_fifo_3 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[3]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[3]),
    .band_sample   (band_sample[63:48]),
    .below_half    (band_below_half[3]),
    .underflow     (band_underflow[3]),
    .align_lost    (band_align_lost[3])
  );

  rcx_band_fifo u_band_fifo_4 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[4]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[4]),
    .band_sample   (band_sample[79:64]),
    .below_half    (band_below_half[4]),
    .underflow     (band_underflow[4]),
    .align_lost    (band_align_lost[4])
  );

  rcx_band_fifo u_band_fifo_5 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[5]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[5]),
    .band_sample   (band_sample[95:80]),
    .below_half    (band_below_half[5]),
    .underflow     (band_underflow[5]),
    .align_lost    (band_align_lost[5])
  );

  rcx_band_fifo u_band_fifo_6 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[6]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[6]),
    .band_sample   (band_sample[111:96]),
    .below_half    (band_below_half[6]),
    .underflow     (band_underflow[6]),
    .align_lost    (band_align_lost[6])
  );

  rcx_band_fifo u_band_fifo_7 (
    .clk_dsp       (clk_dsp),
    .reset_n       (dsp_reset_n),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .write_request (head_select[7]),
    .write_data    (head_data),
    .play          (play),
    .flush         (flush),
    .clear_sticky  (clear_sticky),
    .full          (band_full[7]),
    .band_sample   (band_sample[127:112]),
    .below_half    (band_below_half[7]),
    .underflow     (band_underflow[7]),
    .align_lost    (band_align_lost[7])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [63:0] port0_sample;
  logic [63:0] port1_sample;

  rcx_xbar u_xbar (
    .clk_dsp      (clk_dsp),
    .reset_n      (dsp_reset_n),
    .scan_en      (scan_en),
    .band_sample  (band_sample),
    .slot_band    (active_slot_band),
    .slot_active  (slot_active),
    .capture      (xbar_capture),
    .select       (xbar_select),
    .port_load    (port_load),
    .port0_sample (port0_sample),
    .port1_sample (port1_sample)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  logic        port0_clock;
  logic        port1_clock;
  logic [2:0]  port0_scan_out;
  logic [2:0]  port1_scan_out;
  logic [13:0] port0_out_i;
  logic [13:0] port0_out_q;
  logic [13:0] port1_out_i;
  logic [13:0] port1_out_q;

  rcx_clock_gate u_port0_clock_gate (
    .clock       (clk_dsp),
    .enable      (port_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clock (port0_clock)
  );

  rcx_clock_gate u_port1_clock_gate (
    .clock       (clk_dsp),
    .enable      (port_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clock (port1_clock)
  );

  rcx_port u_port0 (
    .clk_dsp       (port0_clock),
    .rst_dsp_n     (dsp_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2:0]),
    .scan_out      (port0_scan_out),
    .frame_strobe  (port0_frame_strobe),
    .frame_valid   (port0_frame_valid),
    .frame_restart (port0_frame_restart),
    .slot_enable   (port0_slot_enable),
    .slot_restart  (port0_slot_restart),
    .slot_sample   (port0_sample),
    .slot_channel  (port0_channel),
    .slot_freq     (port0_freq),
    .gain          (port0_gain),
    .out_i         (port0_out_i),
    .out_q         (port0_out_q),
    .out_valid     (port0_out_valid),
    .busy          (port0_busy)
  );

  rcx_port u_port1 (
    .clk_dsp       (port1_clock),
    .rst_dsp_n     (dsp_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:3]),
    .scan_out      (port1_scan_out),
    .frame_strobe  (port1_frame_strobe),
    .frame_valid   (port1_frame_valid),
    .frame_restart (port1_frame_restart),
    .slot_enable   (port1_slot_enable),
    .slot_restart  (port1_slot_restart),
    .slot_sample   (port1_sample),
    .slot_channel  (port1_channel),
    .slot_freq     (port1_freq),
    .gain          (port1_gain),
    .out_i         (port1_out_i),
    .out_q         (port1_out_q),
    .out_valid     (port1_out_valid),
    .busy          (port1_busy)
  );

  // top chains 6 to 8 are stitched after synthesis
  assign scan_out = {3'b000, port1_scan_out, port0_scan_out};

  // ==========================================================================
  // DAC port registers
  // ==========================================================================

  logic dac0_clock;
  logic dac1_clock;

  rcx_clock_gate u_dac0_clock_gate (
    .clock       (clk_dsp),
    .enable      (port_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clock (dac0_clock)
  );

  always_ff @(posedge dac0_clock) begin
    if (!dsp_reset_n) begin
      dac0_valid <= 1'b0;
      dac0_i     <= 14'd0;
      dac0_q     <= 14'd0;
    end
    else begin
      dac0_valid <= port0_out_valid;
      dac0_i     <= port0_out_valid ? port0_out_i : 14'd0;
      dac0_q     <= port0_out_valid ? port0_out_q : 14'd0;
    end
  end

  rcx_clock_gate u_dac1_clock_gate (
    .clock       (clk_dsp),
    .enable      (port_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clock (dac1_clock)
  );

  always_ff @(posedge dac1_clock) begin
    if (!dsp_reset_n) begin
      dac1_valid <= 1'b0;
      dac1_i     <= 14'd0;
      dac1_q     <= 14'd0;
    end
    else begin
      dac1_valid <= port1_out_valid;
      dac1_i     <= port1_out_valid ? port1_out_i : 14'd0;
      dac1_q     <= port1_out_valid ? port1_out_q : 14'd0;
    end
  end

  // ==========================================================================
  // FIFO flag registers
  // ==========================================================================

  logic flag_clock;

  rcx_clock_gate u_flag_clock_gate (
    .clock       (clk_dsp),
    .enable      (|(band_below_half ^ fifo_below_half) | ~dsp_reset_n),
    .test_enable (scan_en),
    .gated_clock (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (!dsp_reset_n) begin
      fifo_below_half <= 8'hFF;
    end
    else begin
      fifo_below_half <= band_below_half;
    end
  end

endmodule
