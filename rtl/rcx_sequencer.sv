// ============================================================================
// rcx_sequencer.sv  Frame counter, playback state and port gating
// ============================================================================

module rcx_sequencer (
  input  logic        clk_dsp,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        play_start,
  input  logic        apply,
  input  logic        shadow_valid,
  input  logic        shadow_arm,
  input  logic [1:0]  shadow_port_enable,
  input  logic [7:0]  shadow_slot_enable,
  input  logic        shadow_flush,
  input  logic        active_arm,
  input  logic [1:0]  active_port_enable,
  input  logic [7:0]  active_slot_enable,
  input  logic [1:0]  port_busy,
  input  logic [1:0]  port_out_valid,
  input  logic        frame_request,
  output logic        boundary,
  output logic [15:0] frame_index,
  output logic        frame_acknowledge,
  output logic [15:0] frame_hold,
  output logic        write_slot,
  output logic        play,
  output logic        flush,
  output logic        clear_sticky,
  output logic        xbar_capture,
  output logic        xbar_select,
  output logic        port_load,
  output logic [7:0]  slot_active,
  output logic        running,
  output logic        flush_refused,
  output logic        port0_frame_strobe,
  output logic        port0_frame_valid,
  output logic        port0_frame_restart,
  output logic [3:0]  port0_slot_enable,
  output logic [3:0]  port0_slot_restart,
  output logic        port1_frame_strobe,
  output logic        port1_frame_valid,
  output logic        port1_frame_restart,
  output logic [3:0]  port1_slot_enable,
  output logic [3:0]  port1_slot_restart,
  output logic [1:0]  port_gate_enable
);

  // Frame f starts 2 + 16f cycles after the edge that samples play_start.
  // The FIFOs play in frame cycle 1, the crossbar strip loads in cycle 2,
  // the slot registers in cycle 3 and the partition edge registers in
  // cycle 10, so the strobe reaches the partition in frame cycle 11. Each
  // load enable is decoded one cycle earlier and registered.
  localparam logic [3:0] CYCLE_CAPTURE = 4'd1;
  localparam logic [3:0] CYCLE_SELECT  = 4'd2;
  localparam logic [3:0] CYCLE_LOAD    = 4'd9;

  // ==========================================================================
  // Start and frame counter
  // ==========================================================================

  logic       play_start_q;
  logic       start_accept;
  logic       start_q;
  logic       start_pending;
  logic [3:0] frame_cycle;

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      play_start_q <= 1'b0;
    end
    else begin
      play_start_q <= play_start;
    end
  end

  assign start_accept = play_start_q & ~running & ~start_pending & active_arm;

  // Boundaries of the old count are skipped while a start is accepted, so a
  // commit due there applies in frame 0 of the restarted count.
  assign boundary = (frame_cycle == 4'd0) & ~start_accept & ~start_q;

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      frame_cycle <= 4'd0;
      frame_index <= 16'd0;
      write_slot  <= 1'b1;
      start_q     <= 1'b0;
    end
    else begin
      write_slot <= ~write_slot;
      start_q    <= start_accept;
      if (start_q) begin
        frame_cycle <= 4'd0;
        frame_index <= 16'd0;
      end
      else begin
        frame_cycle <= frame_cycle + 4'd1;
        if (frame_cycle == 4'd15) begin
          frame_index <= frame_index + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Frame index for the pclk side
  // ==========================================================================

  logic frame_request_sync;
  logic frame_load;
  logic frame_hold_clock;

  rcx_sync u_frame_request_sync (
    .clock    (clk_dsp),
    .data_in  (frame_request),
    .data_out (frame_request_sync)
  );

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      frame_acknowledge <= 1'b0;
    end
    else begin
      frame_acknowledge <= frame_request_sync;
    end
  end

  assign frame_load = frame_request_sync & ~frame_acknowledge & reset_n;

  // This gate alone is not forced open in reset, and nothing loads while the
  // reset is asserted. frame_hold has no reset and must stay still while the
  // pclk side may load it from an acknowledge that it saw before the reset.
  rcx_clock_gate u_frame_hold_clock_gate (
    .clock       (clk_dsp),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clock (frame_hold_clock)
  );

  always_ff @(posedge frame_hold_clock) begin
    frame_hold <= frame_index;
  end

  // ==========================================================================
  // Stage strobes
  // ==========================================================================

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      xbar_capture <= 1'b0;
      xbar_select  <= 1'b0;
      port_load    <= 1'b0;
    end
    else begin
      xbar_capture <= frame_cycle == CYCLE_CAPTURE;
      xbar_select  <= frame_cycle == CYCLE_SELECT;
      port_load    <= frame_cycle == CYCLE_LOAD;
    end
  end

  // ==========================================================================
  // Frame record
  // ==========================================================================

  logic       record_clock;
  logic       arm_next;
  logic [1:0] port_enable_next;
  logic [7:0] slot_enable_next;
  logic       run_next;
  logic [1:0] port_valid_next;
  logic [1:0] port_restart_next;
  logic [7:0] slot_active_next;
  logic [7:0] slot_restart_next;
  logic       pipeline_busy;
  logic       flush_accept;
  logic       flush_refuse;

  logic [1:0] port_valid;
  logic [1:0] port_restart;
  logic [7:0] slot_restart;
  logic       flush_record;
  logic       start_record;

  assign arm_next         = apply ? shadow_arm : active_arm;
  assign port_enable_next = apply ? shadow_port_enable : active_port_enable;
  assign slot_enable_next = apply ? shadow_slot_enable : active_slot_enable;

  assign run_next = (running | start_pending) & arm_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_valid_next[p]   = run_next & port_enable_next[p];
      port_restart_next[p] = port_valid_next[p] & (start_pending | ~port_valid[p]);
    end
    for (int s = 0; s < 8; s++) begin
      slot_active_next[s]  = port_valid_next[s / 4] & slot_enable_next[s];
      slot_restart_next[s] = slot_active_next[s] & (start_pending | ~slot_active[s]);
    end
  end

  assign pipeline_busy = |port_valid | port0_frame_valid | port1_frame_valid | |port_busy | |port_out_valid;

  assign flush_accept = apply & shadow_flush & ~running & ~start_pending & ~pipeline_busy;
  assign flush_refuse = apply & shadow_flush & ~flush_accept;

  rcx_clock_gate u_record_clock_gate (
    .clock       (clk_dsp),
    .enable      (boundary | start_accept | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      running       <= 1'b0;
      port_valid    <= 2'd0;
      port_restart  <= 2'd0;
      slot_active   <= 8'd0;
      slot_restart  <= 8'd0;
      flush_record  <= 1'b0;
      start_record  <= 1'b0;
      flush_refused <= 1'b0;
    end
    else if (start_accept) begin
      start_pending <= 1'b1;
    end
    else begin
      start_pending <= 1'b0;
      running       <= run_next;
      port_valid    <= port_valid_next;
      port_restart  <= port_restart_next;
      slot_active   <= slot_active_next;
      slot_restart  <= slot_restart_next;
      flush_record  <= flush_accept;
      start_record  <= start_pending & run_next;
      flush_refused <= (flush_refused & ~flush_accept) | flush_refuse;
    end
  end

  // ==========================================================================
  // Frame pulses
  // ==========================================================================

  logic pulse_clock;
  logic fresh;

  rcx_clock_gate u_pulse_clock_gate (
    .clock       (clk_dsp),
    .enable      (boundary | fresh | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (pulse_clock)
  );

  always_ff @(posedge pulse_clock) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end
    else begin
      fresh <= boundary;
    end
  end

  assign play         = fresh & running;
  assign flush        = fresh & flush_record;
  assign clear_sticky = fresh & start_record;

  // ==========================================================================
  // Partition edge registers
  // ==========================================================================

  // Strobes go out only for frames in which playback runs. A start lands at
  // any phase of the old count, and a strobe of the old count would reach
  // the partition 13 to 15 cycles ahead of frame 0. Without it, strobes are
  // exactly 16 cycles apart while running and at least 19 across a start.
  logic edge_clock;
  logic edge_strobe;

  rcx_clock_gate u_edge_clock_gate (
    .clock       (clk_dsp),
    .enable      (port_load | edge_strobe | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    if (!reset_n) begin
      edge_strobe         <= 1'b0;
      port0_frame_strobe  <= 1'b0;
      port0_frame_valid   <= 1'b0;
      port0_frame_restart <= 1'b0;
      port0_slot_enable   <= 4'd0;
      port0_slot_restart  <= 4'd0;
      port1_frame_strobe  <= 1'b0;
      port1_frame_valid   <= 1'b0;
      port1_frame_restart <= 1'b0;
      port1_slot_enable   <= 4'd0;
      port1_slot_restart  <= 4'd0;
    end
    else begin
      edge_strobe        <= port_load;
      port0_frame_strobe <= port_load & running;
      port1_frame_strobe <= port_load & running;
      if (port_load) begin
        port0_frame_valid   <= port_valid[0];
        port0_frame_restart <= port_restart[0];
        port0_slot_enable   <= slot_active[3:0];
        port0_slot_restart  <= slot_restart[3:0];
        port1_frame_valid   <= port_valid[1];
        port1_frame_restart <= port_restart[1];
        port1_slot_enable   <= slot_active[7:4];
        port1_slot_restart  <= slot_restart[7:4];
      end
    end
  end

  // ==========================================================================
  // Port clock gate enables
  // ==========================================================================

  // The gate opens with an enabling configuration and stays open until the
  // port holds no valid frame anywhere from the frame record to its output.
  logic [1:0] gate_request;
  logic [1:0] edge_valid;

  assign edge_valid = {port1_frame_valid, port0_frame_valid};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      gate_request[p] = (active_arm & active_port_enable[p])
                      | (shadow_valid & shadow_arm & shadow_port_enable[p])
                      | port_valid[p]
                      | edge_valid[p]
                      | port_busy[p]
                      | port_out_valid[p];
    end
  end

  logic [1:0] gate_open;

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      gate_open <= 2'b11;
    end
    else begin
      gate_open <= gate_request;
    end
  end

  assign port_gate_enable = gate_open | {2{~reset_n}};

endmodule
