// ============================================================================
// tb_weyburn_rcx.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_weyburn_rcx;

  // ==========================================================================
  // Register map and record codes
  // ==========================================================================

  localparam logic [11:0] AddrCtrl        = 12'h000;
  localparam logic [11:0] AddrCommit      = 12'h004;
  localparam logic [11:0] AddrStatus      = 12'h008;
  localparam logic [11:0] AddrCommitFrame = 12'h00c;
  localparam logic [11:0] AddrFrame       = 12'h010;
  localparam logic [11:0] AddrSlotCfg     = 12'h040;
  localparam logic [11:0] AddrNcoFreq     = 12'h080;
  localparam logic [11:0] AddrGain        = 12'h0c0;
  localparam logic [11:0] AddrId          = 12'h0fc;

  localparam logic [31:0] IdValue         = 32'h5243_5802;
  localparam logic [31:0] IdRelease10     = 32'h5243_5801;
  localparam logic [31:0] GainUnity       = 32'd1024;

  localparam logic [31:0] CommitGo        = 32'h1;
  localparam logic [31:0] CommitTimed     = 32'h2;
  localparam logic [31:0] CommitFlush     = 32'h4;

  localparam logic [31:0] StatusPending   = 32'h01;
  localparam logic [31:0] StatusDspReset  = 32'h02;
  localparam logic [31:0] StatusArmed     = 32'h04;
  localparam logic [31:0] StatusRunning   = 32'h08;

  localparam logic [7:0]  OpReset         = 8'h01;
  localparam logic [7:0]  OpWrite         = 8'h02;
  localparam logic [7:0]  OpRead          = 8'h03;
  localparam logic [7:0]  OpCommit        = 8'h04;
  localparam logic [7:0]  OpPlay          = 8'h05;
  localparam logic [7:0]  OpStream        = 8'h06;
  localparam logic [7:0]  OpWait          = 8'h07;
  localparam logic [7:0]  OpEnd           = 8'h0f;

  localparam int          StimDepth       = 1 << 16;
  localparam int          ExpectedDepth   = 1 << 18;
  localparam int          MismatchReports = 10;

  // Timing of the bench
  localparam real         DriveDelayNs    = 0.1;
  localparam real         ApbDriveNs      = 1.0;
  localparam real         PclkPeriodNs    = 10.0;
  localparam real         PclkPhaseNs     = 3.217;
  localparam int          StartLatency    = 60;
  localparam int          FrameStart      = 2;
  localparam int          ApbWaitLimit    = 12;

  // Frame index register
  localparam logic [31:0] FrameValid      = 32'h0001_0000;
  localparam int          FrameCycles     = 16;
  localparam real         FrameLagNs      = 90.0;
  localparam int          FrameLagFrames  = 6;
  localparam int          TimedStep       = 11;
  localparam int          RoundCycles     = 6;
  localparam int          DspReleaseLimit = 8;
  localparam int          CarryLast       = 16'h8000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    dsp_period_ns = 0.941;
  longint cycle         = -1;

  logic clk_dsp     = 1'b0;
  logic pclk        = 1'b0;
  logic dsp_sample  = 1'b0;
  logic dsp_drive   = 1'b0;
  logic pclk_sample = 1'b0;
  real  next_dsp_edge  = 0.0;
  real  next_pclk_edge = PclkPhaseNs;

  // The sample strobes rise 1 ps ahead of each rising edge, so checks see
  // exactly the values that the edge captures.
  initial begin : dsp_clock
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", dsp_period_ns))
      dsp_period_ns = 0.941;
    high_ns = $floor(dsp_period_ns * 500.0) / 1000.0;
    low_ns  = dsp_period_ns - high_ns;

    next_dsp_edge = low_ns;
    forever begin
      #(low_ns - 0.001);
      dsp_sample = 1'b1;
      #0.001;
      dsp_sample = 1'b0;
      cycle++;
      clk_dsp = 1'b1;
      next_dsp_edge = $realtime + dsp_period_ns;
      #(DriveDelayNs);
      dsp_drive = 1'b1;
      #(high_ns - DriveDelayNs);
      clk_dsp   = 1'b0;
      dsp_drive = 1'b0;
    end
  end

  // pclk out of step with clk_dsp
  initial begin : apb_clock
    #(PclkPhaseNs - 0.001);
    forever begin
      pclk_sample = 1'b1;
      #0.001;
      pclk_sample = 1'b0;
      pclk = 1'b1;
      next_pclk_edge = $realtime + PclkPeriodNs;
      #(PclkPeriodNs / 2.0);
      pclk = 1'b0;
      #(PclkPeriodNs / 2.0 - 0.001);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_dsp_n     = 1'b1;
  logic        presetn       = 1'b1;

  logic        s_axis_tvalid = 1'b0;
  logic [2:0]  s_axis_tdest  = '0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tready;
  logic [7:0]  fifo_below_half;

  logic [13:0] dac0_i;
  logic [13:0] dac0_q;
  logic        dac0_valid;
  logic [13:0] dac1_i;
  logic [13:0] dac1_q;
  logic        dac1_valid;

  logic        play_start    = 1'b0;

  logic [11:0] apb_paddr     = '0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [31:0] apb_pwdata    = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = '0;
  logic [8:0]  scan_out;

  // The resets fall just after time zero so that asynchronous paths see an edge
  initial begin : power_up
    #0.05;
    rst_dsp_n = 1'b0;
    presetn   = 1'b0;
  end

  weyburn_rcx dut (
    .clk_dsp         (clk_dsp),
    .rst_dsp_n       (rst_dsp_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tready   (s_axis_tready),
    .fifo_below_half (fifo_below_half),
    .dac0_i          (dac0_i),
    .dac0_q          (dac0_q),
    .dac0_valid      (dac0_valid),
    .dac1_i          (dac1_i),
    .dac1_q          (dac1_q),
    .dac1_valid      (dac1_valid),
    .play_start      (play_start),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int apb_errors;
  int stream_errors;
  int dac0_errors;
  int dac1_errors;

  rcx_apb_monitor u_apb_monitor (
    .sample      (pclk_sample),
    .presetn     (presetn),
    .rst_dsp_n   (rst_dsp_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .errors      (apb_errors)
  );

  rcx_stream_monitor u_stream_monitor (
    .sample          (dsp_sample),
    .cycle           (cycle),
    .rst_dsp_n       (rst_dsp_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .fifo_below_half (fifo_below_half),
    .errors          (stream_errors)
  );

  rcx_dac_monitor #(.PORT(0)) u_dac0_monitor (
    .sample    (dsp_sample),
    .cycle     (cycle),
    .rst_dsp_n (rst_dsp_n),
    .dac_valid (dac0_valid),
    .dac_i     (dac0_i),
    .dac_q     (dac0_q),
    .errors    (dac0_errors)
  );

  rcx_dac_monitor #(.PORT(1)) u_dac1_monitor (
    .sample    (dsp_sample),
    .cycle     (cycle),
    .rst_dsp_n (rst_dsp_n),
    .dac_valid (dac1_valid),
    .dac_i     (dac1_i),
    .dac_q     (dac1_q),
    .errors    (dac1_errors)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string case_name    = "";
  int    bench_errors = 0;

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL %s cycle %0d: %s", case_name, cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + apb_errors + stream_errors + dac0_errors + dac1_errors;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint apb_done_cycle    = 0;
  bit     drained           = 1'b0;
  bit     flush_written     = 1'b0;
  bit     flush_outstanding = 1'b0;

  // Starts after the next pclk edge. Waits are counted only out of reset, so
  // an access begun inside presetn waits for the release and then completes.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output bit slave_error);
    @(posedge pclk);
    #(ApbDriveNs);
    apb_transfer(write, address, value, read_data, slave_error);
  endtask

  // Setup phase from now
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output bit slave_error);
    int waits = 0;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? value : 32'h0;
    if (write && address[11:2] == AddrCommit[11:2] && value[0] && value[2]) begin
      drained           = 1'b1;
      flush_written     = 1'b1;
      flush_outstanding = 1'b1;
    end

    @(posedge pclk);
    #(ApbDriveNs);
    apb_penable = 1'b1;

    forever begin
      @(posedge pclk_sample);
      if (apb_pready)
        break;
      if (presetn)
        waits++;
      if (waits > ApbWaitLimit) begin
        fail($sformatf("APB access to %03h abandoned after %0d wait states", address, waits));
        break;
      end
    end
    read_data      = apb_prdata;
    slave_error    = apb_pslverr;
    apb_done_cycle = cycle;
    if (!write && (address[11:2] == AddrCommit[11:2] || address[11:2] == AddrStatus[11:2]) && !read_data[0])
      flush_outstanding = 1'b0;

    @(posedge pclk);
    #(ApbDriveNs);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected = 1'b0);
    logic [31:0] unused;
    bit          slave_error;

    apb_access(1'b1, address, value, unused, slave_error);
    if (slave_error != error_expected)
      fail($sformatf("write %08h to %03h completed with pslverr %0b, expected %0b",
                     value, address, slave_error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit error_expected = 1'b0);
    bit slave_error;

    apb_access(1'b0, address, 32'h0, value, slave_error);
    if (slave_error != error_expected)
      fail($sformatf("read of %03h completed with pslverr %0b, expected %0b", address, slave_error, error_expected));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input bit error_expected = 1'b0);
    logic [31:0] seen;

    apb_read(address, seen, error_expected);
    if ((seen & mask) != (value & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, seen, value, mask));
  endtask

  // PENDING poll
  task automatic wait_pending_clear(input longint deadline, output longint cleared);
    logic [31:0] commit;

    forever begin
      apb_read(AddrCommit, commit);
      if (!commit[0]) begin
        cleared = apb_done_cycle;
        if (cleared > deadline)
          fail($sformatf("COMMIT.PENDING cleared by cycle %0d, deadline %0d", cleared, deadline));
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("COMMIT.PENDING still set at cycle %0d, deadline %0d", cycle, deadline));
        cleared = cycle;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Stream master
  // ==========================================================================

  typedef struct {
    logic [7:0]  op;
    logic [31:0] arg;
    longint      cycle;
    longint      limit;
    logic [63:0] data;
  } record_t;

  record_t stream_queue[$];
  bit      ignore_flags   = 1'b0;
  bit      stream_taken   = 1'b0;
  logic [7:0] flags_seen  = 8'hff;
  int      accepted[8]    = '{default: 0};
  longint  held_since[8]  = '{default: -1};

  always @(posedge dsp_sample) begin : stream_sample
    stream_taken = s_axis_tvalid && s_axis_tready;
    flags_seen   = fifo_below_half;
    if (stream_taken) begin
      accepted[s_axis_tdest]++;
      if (accepted[s_axis_tdest] == 131)
        held_since[s_axis_tdest] = cycle + 1;
    end
    if (!rst_dsp_n)
      accepted = '{default: 0};
  end

  // A real DMA sends a band only while its flag asks for data
  always @(posedge dsp_drive) begin : stream_driver
    if (s_axis_tvalid && stream_taken) begin
      s_axis_tvalid = 1'b0;
      void'(stream_queue.pop_front());
    end else if (!s_axis_tvalid && stream_queue.size() > 0) begin
      if (cycle >= stream_queue[0].cycle && (ignore_flags || flags_seen[stream_queue[0].arg[2:0]])) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdest  = stream_queue[0].arg[2:0];
        s_axis_tdata  = stream_queue[0].data;
      end
    end
  end

  // Nothing drains a band before the first play_start or flush after a reset,
  // so 8 cycles after its 131st word its level is at least 129 words, even with
  // two of them stuck in the skid buffer.
  longint flag_checks_on = 0;
  int     flag_errors    = 0;

  always @(posedge dsp_sample) begin : flag_check
    if (!rst_dsp_n) begin
      drained        = 1'b0;
      flag_checks_on = cycle + 10;
    end else if (cycle >= flag_checks_on) begin
      if (play_start)
        drained = 1'b1;
      for (int band = 0; band < 8; band++) begin
        if (accepted[band] < 128 && !fifo_below_half[band]) begin
          flag_errors++;
          if (flag_errors <= MismatchReports)
            fail($sformatf("fifo_below_half[%0d] low with %0d words accepted since reset", band, accepted[band]));
        end
        if (!drained && accepted[band] >= 131 && cycle > held_since[band] + 8 && fifo_below_half[band]) begin
          flag_errors++;
          if (flag_errors <= MismatchReports)
            fail($sformatf("fifo_below_half[%0d] high with %0d words held", band, accepted[band]));
        end
      end
    end
  end

  // ==========================================================================
  // FIFO overflow
  // ==========================================================================

  // A band holds at most 258 words and the skid buffer 2 more. No band can
  // have sent more than one word per 64 cycles since the first play_start, so
  // words accepted minus that count is a lower bound on what the block holds.
  // Words accepted while a flush is outstanding may be dropped by it, so they
  // are not counted.
  localparam int BandWords  = 258;
  localparam int SkidWords  = 2;
  localparam int WordCycles = 64;

  longint held_lower[8]   = '{default: 0};
  longint drain_from      = -1;
  int     overflow_errors = 0;

  always @(posedge dsp_sample) begin : overflow_check
    longint drained_words;

    if (!rst_dsp_n || flush_written) begin
      held_lower    = '{default: 0};
      drain_from    = -1;
      flush_written = 1'b0;
    end else begin
      if (play_start && drain_from < 0)
        drain_from = cycle + 1;
      if (s_axis_tvalid && s_axis_tready && !flush_outstanding)
        held_lower[s_axis_tdest]++;
      drained_words = drain_from < 0 ? 0 : (cycle + 1 - drain_from) / WordCycles + 1;
      for (int band = 0; band < 8; band++) begin
        if (held_lower[band] - drained_words > BandWords + SkidWords) begin
          overflow_errors++;
          if (overflow_errors <= MismatchReports)
            fail($sformatf("band %0d overflow: %0d words accepted, at most %0d played", band,
                           held_lower[band], drained_words));
        end
      end
    end
  end

  // ==========================================================================
  // Resets and play_start
  // ==========================================================================

  real    dsp_reset_ns;
  real    apb_reset_ns;
  longint dsp_release_cycle = 0;

  // A reset that moves in the same picosecond as a sample strobe or an edge
  // races the checks, so it is held off by a few picoseconds.
  task automatic clear_of_edges();
    while (next_dsp_edge - $realtime < 0.003 || $realtime - (next_dsp_edge - dsp_period_ns) < 0.003 ||
           next_pclk_edge - $realtime < 0.003 || $realtime - (next_pclk_edge - PclkPeriodNs) < 0.003)
      #0.004;
  endtask

  // Assert late in the cycle so that the edge after it tests the asynchronous path
  task automatic case_reset(input logic [31:0] which, input longint length);
    longint start = cycle;

    #(0.7 * dsp_period_ns - DriveDelayNs);
    clear_of_edges();
    if (which[0]) rst_dsp_n = 1'b0;
    if (which[1]) presetn   = 1'b0;
    while (cycle < start + length)
      @(posedge clk_dsp);
    #(0.7 * dsp_period_ns);
    clear_of_edges();
    if (which[0]) rst_dsp_n = 1'b1;
    if (which[1]) presetn   = 1'b1;
  endtask

  task automatic reset_now(input bit dsp, input bit apb, input real dsp_extra_ns = 0.0);
    clear_of_edges();
    fork
      if (dsp) begin
        rst_dsp_n = 1'b0;
        #(dsp_reset_ns + dsp_extra_ns);
        clear_of_edges();
        rst_dsp_n = 1'b1;
        dsp_release_cycle = cycle;
      end
      if (apb) begin
        presetn = 1'b0;
        #(apb_reset_ns);
        clear_of_edges();
        presetn = 1'b1;
      end
    join
  endtask

  task automatic next_drive();
    @(posedge dsp_drive);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge dsp_drive);
  endtask

  // play_start for one cycle
  task automatic play(output longint play_edge);
    next_drive();
    play_start = 1'b1;
    play_edge       = cycle + 1;
    next_drive();
    play_start = 1'b0;
  endtask

  // ==========================================================================
  // DAC ports
  // ==========================================================================

  logic [31:0] expected0[ExpectedDepth];
  logic [31:0] expected1[ExpectedDepth];
  int          expected_entries[2];
  int          next_entry[2]   = '{0, 0};
  int          mismatches[2]   = '{0, 0};
  bit          compare_on      = 1'b0;
  longint      end_cycle       = 0;

  longint      first_valid[2]  = '{-1, -1};
  longint      last_valid[2]   = '{-1, -1};
  longint      valid_count[2]  = '{0, 0};

  logic [28:0] capture0[$];
  logic [28:0] capture1[$];
  longint      capture_from    = -1;
  longint      capture_length  = 0;

  function automatic logic [31:0] expected_word(int port, int index);
    return port == 0 ? expected0[index] : expected1[index];
  endfunction

  function automatic void check_port(int port, logic valid, logic [13:0] i, logic [13:0] q);
    int          entry;
    logic [31:0] start;
    logic [31:0] mark;
    logic [31:0] length;
    bit          skip          = 1'b0;
    logic        valid_wanted  = 1'b0;
    logic [13:0] i_wanted      = '0;
    logic [13:0] q_wanted      = '0;

    // Entry k sits at words 3k + 3 to 3k + 5, after the header
    while (next_entry[port] < expected_entries[port]) begin
      entry  = 3 * next_entry[port] + 3;
      start  = expected_word(port, entry);
      mark   = expected_word(port, entry + 1);
      length = expected_word(port, entry + 2);
      if (mark == 32'hffff && longint'(start) + longint'(length) <= cycle)
        next_entry[port]++;
      else if (mark != 32'hffff && longint'(start) < cycle)
        next_entry[port]++;
      else
        break;
    end

    if (next_entry[port] < expected_entries[port] && longint'(start) <= cycle) begin
      if (mark == 32'hffff) begin
        skip = 1'b1;
      end else begin
        valid_wanted = 1'b1;
        i_wanted     = mark[13:0];
        q_wanted     = length[13:0];
      end
    end

    if (!skip && (valid !== valid_wanted || i !== i_wanted || q !== q_wanted)) begin
      mismatches[port]++;
      if (mismatches[port] <= MismatchReports)
        fail($sformatf("dac%0d expected valid %0b I %0d Q %0d, seen valid %0b I %0d Q %0d", port,
                       valid_wanted, $signed(i_wanted), $signed(q_wanted), valid, $signed(i), $signed(q)));
    end

    // Samples in a window stay out of the figures, because a gate-level run
    // can show a random valid there before reset has acted.
    if (!skip && valid) begin
      if (first_valid[port] < 0) first_valid[port] = cycle;
      last_valid[port] = cycle;
      valid_count[port]++;
    end
  endfunction

  always @(posedge dsp_sample) begin : dac_check
    if (compare_on && cycle >= 0 && cycle <= end_cycle) begin
      check_port(0, dac0_valid, dac0_i, dac0_q);
      check_port(1, dac1_valid, dac1_i, dac1_q);
    end

    if (capture_from >= 0 && cycle >= capture_from && cycle < capture_from + capture_length) begin
      capture0.push_back({dac0_valid, dac0_i, dac0_q});
      capture1.push_back({dac1_valid, dac1_i, dac1_q});
    end
  end

  // Output recording
  task automatic start_capture(input longint first, input longint length);
    capture0.delete();
    capture1.delete();
    capture_from   = first;
    capture_length = length;
  endtask

  task automatic finish_capture(output logic [28:0] port0[$], output logic [28:0] port1[$]);
    while (cycle < capture_from + capture_length)
      @(posedge clk_dsp);
    @(posedge dsp_drive);
    port0        = capture0;
    port1        = capture1;
    capture_from = -1;
  endtask

  task automatic record_outputs(input longint first, input longint length,
                                output logic [28:0] port0[$], output logic [28:0] port1[$]);
    start_capture(first, length);
    finish_capture(port0, port1);
  endtask

  function automatic int count_differences(logic [28:0] left[$], logic [28:0] right[$]);
    int differences = 0;

    if (left.size() != right.size())
      return left.size() + right.size();
    foreach (left[k])
      if (left[k] !== right[k])
        differences++;
    return differences;
  endfunction

  // Difference listing
  function automatic void show_differences(string label, logic [28:0] seen[$], logic [28:0] wanted[$]);
    int shown = 0;

    foreach (seen[k]) begin
      if (k < wanted.size() && seen[k] !== wanted[k] && shown < 4) begin
        $display("  %s cycle %0d: valid %0b I %0d Q %0d, reference valid %0b I %0d Q %0d", label, k,
                 seen[k][28], $signed(seen[k][27:14]), $signed(seen[k][13:0]),
                 wanted[k][28], $signed(wanted[k][27:14]), $signed(wanted[k][13:0]));
        shown++;
      end
    end
  endfunction

  function automatic int count_valid(logic [28:0] samples[$]);
    int total = 0;

    foreach (samples[k])
      total += samples[k][28];
    return total;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] stim[StimDepth];
  record_t     control_queue[$];
  longint      first_play     = -1;

  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int    handle;
    int    index;
    record_t record;

    handle = $fopen({folder, "stim.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "stim.hex"});
      return;
    end
    $fclose(handle);
    foreach (stim[k])
      stim[k] = '1;
    $readmemh({folder, "stim.hex"}, stim);

    index = 0;
    forever begin
      if (index + 5 > StimDepth || stim[index] === '1) begin
        fail("stim.hex ends without an END record");
        return;
      end
      record.op    = stim[index][7:0];
      record.arg   = stim[index + 1][31:0];
      record.cycle = longint'(stim[index + 2]);
      record.limit = longint'(stim[index + 3]);
      record.data  = stim[index + 4];
      index += 5;
      if (record.op == OpStream)
        stream_queue.push_back(record);
      else
        control_queue.push_back(record);
      if (record.op == OpEnd) begin
        end_cycle = record.cycle;
        break;
      end
    end

    for (int port = 0; port < 2; port++) begin
      string path = $sformatf("%sexpected_port%0d.hex", folder, port);

      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail({"cannot open ", path});
        return;
      end
      $fclose(handle);
      if (port == 0) begin
        foreach (expected0[k]) expected0[k] = '1;
        $readmemh(path, expected0);
      end else begin
        foreach (expected1[k]) expected1[k] = '1;
        $readmemh(path, expected1);
      end
      expected_entries[port] = int'(expected_word(port, 0));
      if (3 * expected_entries[port] + 3 > ExpectedDepth || expected_word(port, 3 * expected_entries[port] + 2) === '1) begin
        fail({path, " is shorter than its header says"});
        expected_entries[port] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Case replay
  // ==========================================================================

  // Record start and limit
  task automatic start_record(input record_t record, output longint started);
    do
      @(posedge dsp_drive);
    while (cycle < record.cycle);
    started = cycle;
    if (record.limit != 0 && started > record.limit)
      fail($sformatf("record %02h for %03h due in cycle %0d started in cycle %0d, limit %0d",
                     record.op, record.arg[11:0], record.cycle, started, record.limit));
  endtask

  task automatic replay_control();
    record_t record;
    longint  started;
    longint  cleared;
    logic [31:0] seen;
    logic [31:0] wanted;
    bit      slave_error;

    while (control_queue.size() > 0) begin
      record = control_queue.pop_front();
      if (record.op == OpEnd)
        break;
      start_record(record, started);

      case (record.op)
        OpReset: begin
          fork
            automatic logic [31:0] which  = record.arg;
            automatic longint      length = longint'(record.data);
            case_reset(which, length);
          join_none
        end

        OpWrite, OpCommit: begin
          apb_access(1'b1, record.arg[11:0], record.data[31:0], seen, slave_error);
          if (!record.arg[17] && slave_error != record.arg[16])
            fail($sformatf("write %08h to %03h completed with pslverr %0b, expected %0b",
                           record.data[31:0], record.arg[11:0], slave_error, record.arg[16]));
          if (record.op == OpCommit)
            wait_pending_clear(longint'(record.data[63:32]), cleared);
        end

        OpRead: begin
          apb_access(1'b0, record.arg[11:0], 32'h0, seen, slave_error);
          if (slave_error != record.arg[16])
            fail($sformatf("read of %03h completed with pslverr %0b, expected %0b",
                           record.arg[11:0], slave_error, record.arg[16]));
          // The case files were written for release 1.0, so an ID read expects
          // the revision of this release instead.
          wanted = record.data[31:0];
          if (record.arg[11:2] == AddrId[11:2] && wanted == IdRelease10)
            wanted = IdValue;
          if ((seen & record.data[63:32]) != wanted)
            fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
                           record.arg[11:0], seen, wanted, record.data[63:32]));
        end

        OpPlay: begin
          play_start = 1'b1;
          if (first_play < 0)
            first_play = cycle + 1;
          @(posedge dsp_drive);
          play_start = 1'b0;
        end

        OpWait: begin
          wait_pending_clear(longint'(record.data), cleared);
        end

        default: begin
          fail($sformatf("unknown record %02h", record.op));
        end
      endcase
    end
  endtask

  task automatic replay_case();
    compare_on = 1'b1;
    replay_control();
    if (cycle > end_cycle)
      fail($sformatf("control records ran %0d cycles past END", cycle - end_cycle));

    while (cycle < end_cycle)
      @(posedge dsp_drive);
    if (stream_queue.size() > 0)
      fail($sformatf("%0d stream words still queued at END", stream_queue.size()));
    @(posedge dsp_drive);
    compare_on = 1'b0;

    for (int port = 0; port < 2; port++)
      if (mismatches[port] > 0)
        fail($sformatf("dac%0d differs from the model in %0d cycles", port, mismatches[port]));
  endtask

  task automatic report_workload();
    real    rate[2];
    longint latency[2];

    for (int port = 0; port < 2; port++) begin
      if (first_valid[port] < 0 || first_play < 0) begin
        fail($sformatf("dac%0d never valid after play_start", port));
        rate[port]    = 0.0;
        latency[port] = -1;
      end else begin
        rate[port]    = real'(valid_count[port]) / real'(last_valid[port] - first_valid[port] + 1);
        latency[port] = first_valid[port] - first_play;
      end
    end

    $display("FIGURE samples_per_port_cycle %0.4f", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE start_latency_cycles %0d", latency[0] > latency[1] ? latency[0] : latency[1]);

    for (int port = 0; port < 2; port++) begin
      if (latency[port] != StartLatency)
        fail($sformatf("dac%0d start latency %0d cycles, expected %0d", port, latency[port], StartLatency));
      if (rate[port] < 1.0)
        fail($sformatf("dac%0d gave %0.4f samples per cycle", port, rate[port]));
    end

    // Two laps of every FIFO
    for (int band = 0; band < 8; band++)
      if (accepted[band] < 2 * 256 + 2)
        fail($sformatf("band %0d took only %0d words, less than two FIFO laps", band, accepted[band]));
  endtask

  // ==========================================================================
  // Own sequences
  // ==========================================================================

  localparam int     PlaybackCycles = StartLatency + 16 * 16;
  localparam int     PrefillWords   = 5;
  localparam longint StopFrame      = 64;

  logic [28:0] reference_a0[$];
  logic [28:0] reference_a1[$];
  logic [28:0] reference_b0[$];
  logic [28:0] reference_b1[$];

  function automatic longint sequence_budget(string name);
    case (name)
      "r7_commit_resets": return 2_000_000;
      "r8_resets":        return 160_000;
      "reset_edges":      return 200_000;
      "r1_channels":      return 200_000;
      "r3_restart":       return 60_000;
      "idle":             return FrameCycles * (CarryLast + 64) + 20_000;
      default:            return 0;
    endcase
  endfunction

  function automatic logic [63:0] band_word(int band, int index);
    logic [63:0] x;

    x = 64'h9e37_79b9_7f4a_7c15 * (64'(band) * 64'h1_0000 + 64'(index) + 64'h51);
    x = x ^ (x >> 31);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  // Band words
  task automatic queue_words(input int first, input int count, input longint from, input int spacing,
                             input int first_band = 0);
    record_t record;

    for (int k = 0; k < count; k++) begin
      for (int n = 0; n < 8; n++) begin
        int band = (first_band + n) % 8;

        record.op    = OpStream;
        record.arg   = band;
        record.cycle = from + k * spacing;
        record.limit = 0;
        record.data  = band_word(band, first + k);
        stream_queue.push_back(record);
      end
    end
  endtask

  task automatic wait_stream_idle(input int budget);
    longint deadline = cycle + budget;

    while (stream_queue.size() > 0 && cycle < deadline)
      @(posedge dsp_drive);
    if (stream_queue.size() > 0)
      fail($sformatf("%0d stream words not accepted within %0d cycles", stream_queue.size(), budget));
  endtask

  task automatic wait_dsp_ready();
    logic [31:0] status;

    for (int poll = 0; poll < 40; poll++) begin
      apb_read(AddrStatus, status);
      if (!status[1])
        return;
    end
    fail("STATUS.DSP_RESET still set long after rst_dsp_n release");
  endtask

  // Minimum resets on both sides. A later rst_dsp_n release moves the frame
  // count against pclk.
  task automatic clean_start(input int shift = 0);
    next_drive();
    fork
      reset_now(1'b1, 1'b1, shift * dsp_period_ns);
      begin
        #(DriveDelayNs);
        stream_queue.delete();
        s_axis_tvalid = 1'b0;
      end
    join
    wait_dsp_ready();
  endtask

  task automatic commit_wait(input logic [31:0] bits = CommitGo);
    longint cleared;

    apb_write(AddrCommit, bits);
    wait_pending_clear(cycle + 600, cleared);
  endtask

  // Configurations A and B
  task automatic stage_config(input bit second);
    apb_write(AddrCtrl,        second ? 32'h0000_0211 : 32'h0000_0111);
    apb_write(AddrSlotCfg,     second ? 32'h0000_0905 : 32'h0000_0302);
    apb_write(AddrSlotCfg + 4, second ? 32'h0000_0601 : 32'h0000_0c06);
    apb_write(AddrNcoFreq,     second ? 32'h1555_5555 : 32'h0c49_ba5e);
    apb_write(AddrNcoFreq + 4, second ? 32'h0312_3456 : 32'h2000_0000);
    apb_write(AddrGain,        second ? 32'h0000_0320 : 32'h0000_0500);
  endtask

  task automatic expect_config(input bit defaults, input bit second);
    if (defaults) begin
      apb_expect(AddrCtrl,        32'h0000_ff31, 32'h0);
      apb_expect(AddrSlotCfg,     32'h0000_0f07, 32'h0);
      apb_expect(AddrSlotCfg + 4, 32'h0000_0f07, 32'h0);
      apb_expect(AddrNcoFreq,     32'hffff_ffff, 32'h0);
      apb_expect(AddrNcoFreq + 4, 32'hffff_ffff, 32'h0);
      apb_expect(AddrGain,        32'h0000_ffff, GainUnity);
    end else begin
      apb_expect(AddrCtrl,        32'h0000_ff31, second ? 32'h0000_0211 : 32'h0000_0111);
      apb_expect(AddrSlotCfg,     32'h0000_0f07, second ? 32'h0000_0905 : 32'h0000_0302);
      apb_expect(AddrSlotCfg + 4, 32'h0000_0f07, second ? 32'h0000_0601 : 32'h0000_0c06);
      apb_expect(AddrNcoFreq,     32'hffff_ffff, second ? 32'h1555_5555 : 32'h0c49_ba5e);
      apb_expect(AddrNcoFreq + 4, 32'hffff_ffff, second ? 32'h0312_3456 : 32'h2000_0000);
      apb_expect(AddrGain,        32'h0000_ffff, second ? 32'h0000_0320 : 32'h0000_0500);
    end
  endtask

  task automatic playback(output logic [28:0] port0[$], output logic [28:0] port1[$]);
    longint play_edge;

    play(play_edge);
    record_outputs(play_edge, PlaybackCycles, port0, port1);
  endtask

  // Trial preparation
  task automatic prepare_trial(input bit stage_second, input int shift = 0);
    clean_start(shift);
    stage_config(1'b0);
    commit_wait();
    queue_words(0, PrefillWords, cycle, 0);
    if (stage_second)
      stage_config(1'b1);
    wait_stream_idle(400);
  endtask

  // The start latency is judged apart, so that a late or early start does not
  // hide which configuration the samples came from
  task automatic check_playback(input string label, input bit allow_a, input bit allow_b);
    logic [28:0] port0[$];
    logic [28:0] port1[$];
    int          off_a;
    int          off_b;

    playback(port0, port1);
    check_start(label, port0, 0);
    check_start(label, port1, 1);

    off_a = count_late_differences(port0, reference_a0) + count_late_differences(port1, reference_a1);
    off_b = count_late_differences(port0, reference_b0) + count_late_differences(port1, reference_b1);
    if (!(allow_a && off_a == 0) && !(allow_b && off_b == 0)) begin
      fail($sformatf("%s: playback is %s (%0d cycles off A, %0d off B)", label,
                     allow_a ? "neither A nor B" : "not B", off_a, off_b));
      show_differences("dac0", port0, reference_b0);
      show_differences("dac1", port1, reference_b1);
    end
  endtask

  task automatic check_start(input string label, input logic [28:0] samples[$], input int port);
    foreach (samples[k]) begin
      if (samples[k][28]) begin
        if (k != StartLatency)
          fail($sformatf("%s: dac%0d first valid %0d cycles after play_start", label, port, k));
        break;
      end
    end
  endtask

  function automatic int count_late_differences(logic [28:0] left[$], logic [28:0] right[$]);
    int differences = 0;

    if (left.size() != right.size())
      return left.size() + right.size();
    foreach (left[k])
      if (k >= StartLatency && left[k] !== right[k])
        differences++;
    return differences;
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    logic [11:0] unmapped[] = '{12'h014, 12'h01c, 12'h03c, 12'h060, 12'h07c, 12'h0a0, 12'h0bc, 12'h0c8,
                                12'h0f8, 12'h100, 12'h104, 12'h140, 12'h1fc, 12'h400, 12'h800, 12'hffc};
    logic [31:0] status;
    logic [31:0] frame;

    clean_start();

    // Reset values
    apb_expect(AddrId,          32'hffff_ffff, IdValue);
    apb_expect(AddrId + 3,      32'hffff_ffff, IdValue);
    apb_expect(AddrCtrl,        32'h0000_ff31, 32'h0);
    apb_expect(AddrCommit,      32'h0000_0007, 32'h0);
    apb_expect(AddrStatus,      32'h00ff_ff1f, 32'h0);
    apb_expect(AddrCommitFrame, 32'h0000_ffff, 32'h0);
    for (int s = 0; s < 8; s++) begin
      apb_expect(AddrSlotCfg + 4 * s, 32'h0000_0f07, 32'h0);
      apb_expect(AddrNcoFreq + 4 * s, 32'hffff_ffff, 32'h0);
    end
    apb_expect(AddrGain,     32'h0000_ffff, GainUnity);
    apb_expect(AddrGain + 4, 32'h0000_ffff, GainUnity);

    // Distinct staged values
    apb_write(AddrCtrl,        32'hffff_ffff);
    apb_write(AddrCommitFrame, 32'hfedc_a55a);
    for (int s = 0; s < 8; s++) begin
      apb_write(AddrSlotCfg + 4 * s, 32'(((s + 3) % 16) << 8 | (7 - s)));
      apb_write(AddrNcoFreq + 4 * s, 32'h1357_9bdf * (s + 1));
    end
    apb_write(AddrGain + 1,  32'h0000_1234);
    apb_write(AddrGain + 6,  32'h0000_fedc);

    // Unmapped and read-only addresses
    foreach (unmapped[k]) begin
      apb_expect(unmapped[k], 32'hffff_ffff, 32'h0, 1'b1);
      apb_write(unmapped[k], 32'hffff_ffff, 1'b1);
    end
    apb_read(AddrStatus, status);
    apb_write(AddrStatus, ~status, 1'b1);
    apb_expect(AddrStatus, 32'h00ff_ff1c, status);
    apb_write(AddrId, 32'h0, 1'b1);
    apb_expect(AddrId, 32'hffff_ffff, IdValue);

    // FRAME is read-only
    frame_read(frame, 1'b0, 1'b0, AddrFrame + 3);
    if (!frame[16])
      fail("FRAME.VALID clear long after both resets");
    apb_write(AddrFrame, 32'hffff_ffff, 1'b1);
    frame_read(frame);
    apb_write(AddrFrame, 32'h0000_0000, 1'b1);
    frame_read(frame);

    // COMMIT without GO
    apb_write(AddrCommit, CommitTimed | CommitFlush);
    apb_expect(AddrCommit, 32'h0000_0007, 32'h0);

    apb_expect(AddrCtrl,        32'h0000_ff31, 32'h0000_ff31);
    apb_expect(AddrCommitFrame, 32'h0000_ffff, 32'h0000_a55a);
    for (int s = 0; s < 8; s++) begin
      apb_expect(AddrSlotCfg + 4 * s, 32'h0000_0f07, 32'(((s + 3) % 16) << 8 | (7 - s)));
      apb_expect(AddrNcoFreq + 4 * s, 32'hffff_ffff, 32'h1357_9bdf * (s + 1));
    end
    apb_expect(AddrGain,     32'h0000_ffff, 32'h0000_1234);
    apb_expect(AddrGain + 4, 32'h0000_ffff, 32'h0000_fedc);
    apb_expect(AddrStatus,   32'h00ff_ff1f, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Commit against a held clk_dsp reset
  // --------------------------------------------------------------------------

  task automatic check_commit_in_dsp_reset();
    longint cleared;

    clean_start();
    apb_write(AddrCtrl, 32'h0000_0001);

    rst_dsp_n = 1'b0;
    repeat (5) @(posedge pclk);
    apb_expect(AddrStatus, StatusDspReset | StatusPending, StatusDspReset);
    apb_write(AddrCommit, CommitGo | CommitTimed, 1'b1);
    apb_expect(AddrCommit, 32'h0000_0007, 32'h0);
    apb_write(AddrSlotCfg, 32'h0000_0304);
    apb_expect(AddrSlotCfg, 32'h0000_0f07, 32'h0000_0304);

    // Commit in the first pclk cycle after release
    rst_dsp_n = 1'b1;
    begin
      logic [31:0] unused;
      bit          refused;

      apb_access(1'b1, AddrCommit, CommitGo, unused, refused);
      wait_pending_clear(cycle + 600, cleared);
      wait_dsp_ready();
      if (refused)
        commit_wait();
    end
    repeat (4) @(posedge pclk);
    apb_expect(AddrStatus, StatusArmed | StatusRunning | StatusDspReset | StatusPending, StatusArmed);
  endtask

  // --------------------------------------------------------------------------
  // Writes while a timed commit waits, and a timed stop
  // --------------------------------------------------------------------------

  // Timed stop with no slot enabled
  task automatic check_pending_and_stop();
    longint play_edge;
    longint boundary;
    longint cleared;
    logic [28:0] port0[$];
    logic [28:0] port1[$];

    clean_start();
    apb_write(AddrCtrl, 32'h0000_0031);
    commit_wait();
    play(play_edge);
    start_capture(play_edge, StartLatency + 16 * StopFrame + 200);

    boundary = play_edge + FrameStart + 16 * StopFrame;
    apb_write(AddrCtrl, 32'h0000_0030);
    apb_write(AddrCommitFrame, 32'(StopFrame));
    apb_write(AddrCommit, CommitGo | CommitTimed);

    apb_expect(AddrCommit, 32'h0000_0007, CommitGo | CommitTimed);
    apb_write(AddrCtrl,        32'h0000_0031, 1'b1);
    apb_write(AddrCommitFrame, 32'h0000_0002, 1'b1);
    apb_write(AddrSlotCfg + 8, 32'h0000_0101, 1'b1);
    apb_write(AddrNcoFreq + 8, 32'h0101_0101, 1'b1);
    apb_write(AddrGain + 4,    32'h0000_0200, 1'b1);
    apb_write(AddrCommit,      CommitGo, 1'b1);
    apb_write(AddrCommit,      CommitGo | CommitFlush, 1'b1);
    apb_expect(AddrCtrl,        32'h0000_ff31, 32'h0000_0030);
    apb_expect(AddrCommitFrame, 32'h0000_ffff, 32'(StopFrame));
    apb_expect(AddrSlotCfg + 8, 32'h0000_0f07, 32'h0);
    apb_expect(AddrNcoFreq + 8, 32'hffff_ffff, 32'h0);
    apb_expect(AddrGain + 4,    32'h0000_ffff, GainUnity);
    apb_expect(AddrStatus, StatusPending | StatusArmed | StatusRunning, StatusPending | StatusArmed | StatusRunning);
    apb_expect(AddrCommit, 32'h0000_0007, CommitGo | CommitTimed);
    if (apb_done_cycle >= boundary)
      fail($sformatf("refused writes ran past the timed boundary in cycle %0d", boundary));

    wait_pending_clear(boundary + 400, cleared);
    if (cleared < boundary)
      fail($sformatf("timed commit for frame %0d finished in cycle %0d, before its boundary %0d", StopFrame, cleared, boundary));

    finish_capture(port0, port1);
    foreach (port0[k]) begin
      bit wanted = k >= StartLatency && k < StartLatency + 16 * StopFrame;

      if (port0[k] !== {wanted, 28'h0} || port1[k] !== {wanted, 28'h0}) begin
        fail($sformatf("timed stop at frame %0d: cycle %0d after play_start gave %08h and %08h, expected valid %0b with zero samples",
                       StopFrame, k, port0[k], port1[k], wanted));
        break;
      end
    end
    apb_expect(AddrStatus, StatusArmed | StatusRunning, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resets swept across the commit handshake
  // --------------------------------------------------------------------------

  task automatic record_references();
    prepare_trial(1'b0);
    playback(reference_a0, reference_a1);

    prepare_trial(1'b1);
    commit_wait();
    playback(reference_b0, reference_b1);

    check_start("reference A", reference_a0, 0);
    check_start("reference B", reference_b0, 0);
    if (count_valid(reference_a0) == 0 || count_valid(reference_b0) == 0 ||
        count_late_differences(reference_a0, reference_b0) == 0)
      fail("reference playbacks of A and B cannot tell the two apart");
  endtask

  // Kind 1 is rst_dsp_n, 2 is presetn and 3 both. The offset counts from
  // 1 ns after the edge that completes the COMMIT write. A negative offset
  // falls in the write itself, and presetn then holds the write over the
  // reset, so that it completes as a new commit of the reset staged set.
  task automatic commit_reset_trial(input int kind, input real offset_ns, input int shift = 0);
    bit          dsp = kind[0];
    bit          apb = kind[1];
    bit          held = apb && offset_ns < 0.0;
    logic [31:0] unused;
    bit          refused;
    string       label = $sformatf("%s %0.1f ns into the commit, frame shift %0d",
                                   reset_name(kind), offset_ns, shift);

    prepare_trial(1'b1, shift);

    if (offset_ns < 0.0) begin
      fork
        apb_access(1'b1, AddrCommit, CommitGo, unused, refused);
        begin
          @(posedge pclk);
          #(2.0 * PclkPeriodNs + ApbDriveNs + offset_ns);
          reset_now(dsp, apb);
        end
      join
      if (kind == 2 && refused)
        fail($sformatf("%s: the write held over presetn was refused", label));
    end else begin
      apb_access(1'b1, AddrCommit, CommitGo, unused, refused);
      #(offset_ns);
      reset_now(dsp, apb);
    end

    finish_commit_trial(kind, held, label);
  endtask

  function automatic string reset_name(input int kind);
    return kind == 1 ? "rst_dsp_n" : kind == 2 ? "presetn" : "both resets";
  endfunction

  // Outcome of a trial, from the first access after release
  task automatic finish_commit_trial(input int kind, input bit held, input string label);
    bit          dsp = kind[0];
    bit          apb = kind[1];
    logic [31:0] unused;
    bit          refused;
    bit          applied_after = 1'b0;
    longint      cleared;

    if (apb) begin
      apb_expect(AddrId, 32'hffff_ffff, IdValue);
    end else begin
      apb_access(1'b1, AddrCommit, CommitGo, unused, refused);
      applied_after = !refused;
    end
    wait_pending_clear(cycle + 600, cleared);
    if (dsp)
      wait_dsp_ready();
    repeat (4) @(posedge pclk);

    expect_config(apb, 1'b1);
    if (apb)
      apb_expect(AddrCommit, 32'h0000_0007, 32'h0);
    apb_expect(AddrStatus, StatusArmed | StatusPending, (dsp && !applied_after) || held ? 32'h0 : StatusArmed);

    if (!dsp && !held) begin
      check_playback(label, 1'b1, 1'b1);
    end else begin
      if (apb)
        stage_config(1'b1);
      if (!applied_after)
        commit_wait();
      apb_expect(AddrStatus, StatusArmed | StatusPending, StatusArmed);
      queue_words(0, PrefillWords, cycle, 0);
      wait_stream_idle(400);
      check_playback(label, 1'b0, 1'b1);
    end
  endtask

  // A reset that reaches clk_dsp steps finer than a clk_dsp cycle from the
  // setup of the COMMIT write to the end of the handshake, about 90 ns later
  // with the acknowledge back at zero in pclk, and presetn alone does so
  // while the request crosses and the shadow waits for its boundary. Further
  // passes move the frame count against pclk, so that the wait for the
  // boundary and the acknowledge crossings take other lengths, and fall
  // between the steps of the first pass.
  task automatic sweep_commit_resets();
    record_references();
    for (int kind = 1; kind <= 3; kind++) begin
      real step       = kind == 2 ? 2.9 : 0.83;
      real fine_until = kind == 2 ? 40.0 : 90.0;
      real write_end  = kind == 2 ? -1.0 : 0.0;

      for (real offset = -19.5; offset < write_end; offset += step)
        commit_reset_trial(kind, offset, 0);
      for (real offset = 0.0; offset < fine_until; offset += 0.83)
        commit_reset_trial(kind, offset, 0);
      for (real offset = fine_until; offset < 130.0; offset += 2.9)
        commit_reset_trial(kind, offset, 0);

      if (kind != 2)
        for (real offset = -19.5; offset < 90.0; offset += 0.83)
          commit_reset_trial(kind, offset, 5);
      for (real offset = 0.42; offset < 60.0; offset += 0.83)
        commit_reset_trial(kind, offset, 5);
    end

    // Cycles that no step of the sweep reaches
    aligned_commit_trial(1, 15, 0.15, 0.45, 20, 0.47);
    aligned_commit_trial(1, 10, 0.15, 0.45, 44, 0.47);
    aligned_commit_trial(2, 10, 0.15, 0.45, 10, 31.4);
  endtask

  // The COMMIT write starts at the first pclk edge from which it completes
  // a set fraction of a clk_dsp cycle (lag_from to lag_to) before edge
  // first_edge, where first_edge lies frame_position edges, modulo 16, after
  // the rst_dsp_n release. The frame count runs from that release, so this
  // fixes both the wait for the boundary and the acknowledge crossing. The
  // reset falls reset_delay_ns after edge first_edge + reset_edge.
  task automatic aligned_commit_trial(input int kind, input int frame_position, input real lag_from, input real lag_to,
                                      input int reset_edge, input real reset_delay_ns);
    logic [31:0] unused;
    bit          refused;
    longint      first_edge;
    string       label = $sformatf("%s %0.2f ns after edge %0d of a commit at frame position %0d",
                                   reset_name(kind), reset_delay_ns, reset_edge, frame_position);

    prepare_trial(1'b1);

    for (int tries = 0; ; tries++) begin
      real    done_at;
      longint edges;
      real    lag;

      if (tries == 400) begin
        fail($sformatf("%s: no pclk edge met the alignment", label));
        return;
      end
      @(posedge pclk);
      done_at    = $realtime + 2.0 * PclkPeriodNs;
      edges      = done_at < next_dsp_edge ? 0 : longint'($floor((done_at - next_dsp_edge) / dsp_period_ns)) + 1;
      first_edge = cycle + edges + 1;
      lag        = next_dsp_edge + real'(edges) * dsp_period_ns - done_at;
      if ((first_edge - dsp_release_cycle) % 16 == frame_position &&
          lag >= lag_from * dsp_period_ns && lag < lag_to * dsp_period_ns)
        break;
    end

    #(ApbDriveNs);
    apb_transfer(1'b1, AddrCommit, CommitGo, unused, refused);
    if (refused)
      fail($sformatf("%s: the COMMIT write was refused", label));

    while (cycle < first_edge + reset_edge)
      @(posedge clk_dsp);
    #(reset_delay_ns);
    reset_now(kind[0], kind[1]);

    finish_commit_trial(kind, 1'b0, label);
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  // Paced traffic on both ports
  localparam int TrafficFrames = 48;
  localparam int TrafficCycles = StartLatency + 16 * TrafficFrames;

  task automatic start_traffic(output longint play_edge);
    clean_start();
    stage_config(1'b1);
    apb_write(AddrCtrl, 32'h0000_2231);
    apb_write(AddrSlotCfg + 20, 32'h0000_0d06);
    apb_write(AddrNcoFreq + 20, 32'hf000_1234);
    apb_write(AddrGain + 4, 32'h0000_0480);
    commit_wait();
    queue_words(0, 4, cycle, 0);
    wait_stream_idle(400);
    play(play_edge);
    queue_words(4, TrafficFrames / 4, play_edge, 64);
  endtask

  task automatic check_resets_in_traffic();
    logic [28:0] reference0[$];
    logic [28:0] reference1[$];
    logic [28:0] port0[$];
    logic [28:0] port1[$];
    longint      play_edge;
    logic [31:0] unused;
    bit          refused;
    longint      cleared;

    start_traffic(play_edge);
    record_outputs(play_edge, TrafficCycles, reference0, reference1);
    if (count_valid(reference0) == 0 || count_valid(reference1) == 0)
      fail("traffic reference has no valid samples");

    // presetn alone, 200 ps before the edge that would complete a read
    start_traffic(play_edge);
    fork
      record_outputs(play_edge, TrafficCycles, port0, port1);
      begin
        wait_cycles(300);
        fork
          apb_access(1'b0, AddrId, 32'h0, unused, refused);
          begin
            @(posedge pclk);
            @(posedge pclk);
            #(PclkPeriodNs - 0.2);
            reset_now(1'b0, 1'b1);
          end
        join
        apb_expect(AddrId, 32'hffff_ffff, IdValue);
        expect_config(1'b1, 1'b0);
        apb_expect(AddrStatus, StatusArmed | StatusRunning | StatusPending, StatusArmed | StatusRunning);
      end
    join
    if (count_differences(port0, reference0) != 0 || count_differences(port1, reference1) != 0) begin
      fail($sformatf("presetn in playback changed %0d and %0d output cycles",
                     count_differences(port0, reference0), count_differences(port1, reference1)));
      show_differences("dac0", port0, reference0);
      show_differences("dac1", port1, reference1);
    end

    // rst_dsp_n, then both, 200 ps before an edge that would take a word
    for (int kind = 1; kind <= 3; kind += 2) begin
      start_traffic(play_edge);
      wait_cycles(300);
      queue_words(100, 1, cycle, 0);
      while (!(s_axis_tvalid && s_axis_tready))
        next_drive();
      #(dsp_period_ns - DriveDelayNs - 0.2);
      while (stream_queue.size() > 1)
        void'(stream_queue.pop_back());
      fork
        reset_now(1'b1, kind == 3);
        begin
          if (kind == 3)
            apb_access(1'b0, AddrId, 32'h0, unused, refused);
        end
      join

      // Word and access after release
      queue_words(101, 1, cycle, 0);
      if (kind == 3) begin
        apb_expect(AddrId, 32'hffff_ffff, IdValue);
        stage_config(1'b1);
        apb_write(AddrCtrl, 32'h0000_2231);
        apb_write(AddrSlotCfg + 20, 32'h0000_0d06);
        apb_write(AddrNcoFreq + 20, 32'hf000_1234);
        apb_write(AddrGain + 4, 32'h0000_0480);
        commit_wait();
      end else begin
        apb_access(1'b1, AddrCommit, CommitGo, unused, refused);
        wait_pending_clear(cycle + 600, cleared);
        wait_dsp_ready();
        if (refused)
          commit_wait();
      end
      wait_stream_idle(200);
      apb_expect(AddrStatus, StatusArmed | StatusRunning | StatusPending, StatusArmed);

      // Fresh start and replay
      next_drive();
      fork
        reset_now(1'b1, 1'b0);
        begin
          #(DriveDelayNs);
          stream_queue.delete();
          s_axis_tvalid = 1'b0;
        end
      join
      wait_dsp_ready();
      commit_wait();
      queue_words(0, 4, cycle, 0);
      wait_stream_idle(400);
      play(play_edge);
      queue_words(4, TrafficFrames / 4, play_edge, 64);
      record_outputs(play_edge, TrafficCycles, port0, port1);
      if (count_differences(port0, reference0) != 0 || count_differences(port1, reference1) != 0)
        fail($sformatf("playback after %s in traffic differs in %0d and %0d cycles", kind == 1 ? "rst_dsp_n" : "both resets",
                       count_differences(port0, reference0), count_differences(port1, reference1)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Accesses at the end of a reset
  // --------------------------------------------------------------------------

  // presetn alone at its minimum length, released a set time before a pclk edge
  task automatic presetn_release_before_edge(input real lead_ns);
    real release_at;

    clear_of_edges();
    presetn = 1'b0;
    #(apb_reset_ns);
    release_at = next_pclk_edge - lead_ns;
    while (release_at <= $realtime)
      release_at += PclkPeriodNs;
    #(release_at - $realtime);
    presetn = 1'b1;
  endtask

  // An access whose setup phase meets the first pclk edge after release, and
  // one that starts after that edge, must both wait and then take effect.
  task automatic check_apb_after_presetn();
    real         leads[] = '{0.3, 2.5, 5.0, 7.5, 9.7};
    logic [31:0] value;
    logic [31:0] unused;
    bit          refused;
    longint      cleared;

    clean_start();
    foreach (leads[k]) begin
      for (int early = 0; early < 2; early++) begin
        value = 32'h0000_2000 + 32'(16 * k + early);
        apb_write(AddrGain, 32'h0000_0777);
        presetn_release_before_edge(leads[k]);
        if (early)
          apb_transfer(1'b1, AddrGain + 4, value, unused, refused);
        else
          apb_access(1'b1, AddrGain + 4, value, unused, refused);
        if (refused)
          fail($sformatf("first write after presetn, released %0.1f ns before an edge, was refused", leads[k]));
        apb_expect(AddrGain + 4, 32'h0000_ffff, value);
        apb_expect(AddrGain,     32'h0000_ffff, GainUnity);
      end
    end

    // Write held across presetn
    fork
      apb_access(1'b1, AddrGain + 4, 32'h0000_3333, unused, refused);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(PclkPeriodNs - 0.2);
        reset_now(1'b0, 1'b1);
      end
    join
    if (refused)
      fail("write held across presetn was refused");
    apb_expect(AddrGain + 4, 32'h0000_ffff, 32'h0000_3333);

    // Commit as the first access, applying the reset staged set over an armed one
    apb_write(AddrCtrl, 32'h0000_0001);
    commit_wait();
    apb_expect(AddrStatus, StatusArmed | StatusPending, StatusArmed);
    presetn_release_before_edge(2.5);
    apb_transfer(1'b1, AddrCommit, CommitGo, unused, refused);
    if (refused)
      fail("commit in the first pclk cycle after presetn was refused");
    wait_pending_clear(cycle + 600, cleared);
    repeat (4) @(posedge pclk);
    apb_expect(AddrStatus, StatusArmed | StatusRunning | StatusPending, 32'h0);
  endtask

  // rst_dsp_n alone at its minimum length, released at a set phase of the
  // clk_dsp cycle, with play_start high at the first edge after release
  task automatic dsp_release_at(input real phase);
    real release_at;

    clear_of_edges();
    rst_dsp_n = 1'b0;
    #(dsp_reset_ns);
    release_at = next_dsp_edge - dsp_period_ns + phase * dsp_period_ns;
    while (release_at <= $realtime)
      release_at += dsp_period_ns;
    #(release_at - $realtime);
    clear_of_edges();
    play_start = 1'b1;
    rst_dsp_n  = 1'b1;
    @(posedge clk_dsp);
    #(DriveDelayNs);
    play_start = 1'b0;
  endtask

  // Words offered from inside the reset are held over its end and must all
  // be played, as from a clean start.
  task automatic check_words_after_dsp_release();
    real         phases[] = '{0.15, 0.5, 0.85};
    logic [28:0] reference0[$];
    logic [28:0] reference1[$];
    logic [28:0] port0[$];
    logic [28:0] port1[$];

    prepare_trial(1'b0);
    playback(reference0, reference1);
    if (count_valid(reference0) == 0)
      fail("reference playback for the words after rst_dsp_n has no valid samples");

    foreach (phases[k]) begin
      string label = $sformatf("rst_dsp_n released %0.2f into a cycle", phases[k]);

      clean_start();
      stage_config(1'b0);
      commit_wait();
      next_drive();
      fork
        dsp_release_at(phases[k]);
        // Band 2 first, since configuration A plays it on port 0
        begin
          wait_cycles(8);
          queue_words(0, PrefillWords, cycle, 0, 2);
        end
      join
      if (!s_axis_tvalid)
        fail($sformatf("%s: no word offered at the first edge after release", label));

      record_outputs(cycle + 1, 200, port0, port1);
      if (count_valid(port0) != 0 || count_valid(port1) != 0)
        fail($sformatf("%s: play_start at the first edge after release started playback", label));
      wait_stream_idle(400);
      wait_dsp_ready();
      apb_expect(AddrStatus, StatusArmed | StatusRunning, 32'h0);

      commit_wait();
      playback(port0, port1);
      check_start(label, port0, 0);
      check_start(label, port1, 1);
      if (count_differences(port0, reference0) != 0 || count_differences(port1, reference1) != 0) begin
        fail($sformatf("%s: playback of the held words differs in %0d and %0d cycles", label,
                       count_differences(port0, reference0), count_differences(port1, reference1)));
        show_differences("dac0", port0, reference0);
        show_differences("dac1", port1, reference1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame index model
  // --------------------------------------------------------------------------

  // A count starts at a restart. Its frame 0 starts in a cycle from origin_lo
  // to origin_hi, and for grace cycles from its start the counter may still
  // hold the count before it.
  typedef struct {
    longint start;
    longint origin_lo;
    longint origin_hi;
    int     grace;
  } count_t;

  localparam longint Never = 64'sh3fff_ffff_ffff_ffff;

  count_t counts[$];
  int     count_serial = 0;
  real    edge_times[1024];
  bit     frame_allowed[int];

  real    dsp_fall_ns  = -1.0e9;
  real    dsp_rise_ns  = -1.0e9;
  real    apb_fall_ns  = -1.0e9;
  real    apb_rise_ns  = -1.0e9;
  real    valid_due_ns = 1.0e18;
  bit     valid_seen   = 1'b0;
  int     apb_edges    = 0;

  function automatic void count_restart(input longint start, input longint origin_lo, input longint origin_hi,
                                        input int grace);
    count_t count;

    count.start     = start;
    count.origin_lo = origin_lo;
    count.origin_hi = origin_hi;
    count.grace     = grace;
    counts.push_back(count);
    if (counts.size() > 8)
      void'(counts.pop_front());
  endfunction

  // Time for the clk_dsp domain to leave reset and for DSP_RESET to clear
  function automatic real dsp_settle_ns();
    return real'(DspReleaseLimit) * dsp_period_ns + 3.0 * PclkPeriodNs;
  endfunction

  always @(posedge clk_dsp) begin : edge_record
    edge_times[int'(cycle & 1023)] = $realtime;
  end

  always @(posedge pclk_sample) begin : apb_edge_count
    apb_edges = presetn ? apb_edges + 1 : 0;
  end

  // rst_dsp_n reaches the logic two edges after it falls, so the old count
  // may stand for three cycles. Frame 0 after release starts once the reset
  // pipeline lets go, within 8 cycles.
  always @(negedge rst_dsp_n) begin : dsp_reset_fall
    dsp_fall_ns = $realtime;
    count_restart(cycle + 1, Never, Never, 3);
    if (valid_due_ns > $realtime)
      valid_due_ns = 1.0e18;
  end

  always @(posedge rst_dsp_n) begin : dsp_reset_rise
    dsp_rise_ns = $realtime;
    if (counts.size() == 0)
      count_restart(0, Never, Never, 0);
    counts[counts.size() - 1].origin_lo = cycle + 1;
    counts[counts.size() - 1].origin_hi = cycle + 1 + DspReleaseLimit;
    if (presetn && valid_due_ns > 1.0e17)
      valid_due_ns = $realtime + dsp_settle_ns() + FrameLagNs;
  end

  always @(negedge presetn) begin : apb_reset_fall
    apb_fall_ns  = $realtime;
    valid_seen   = 1'b0;
    valid_due_ns = 1.0e18;
    count_serial++;
  end

  always @(posedge presetn) begin : apb_reset_rise
    apb_rise_ns = $realtime;
    if (!rst_dsp_n)
      valid_due_ns = 1.0e18;
    else if (dsp_rise_ns + real'(DspReleaseLimit) * dsp_period_ns <= $realtime)
      valid_due_ns = $realtime + FrameLagNs;
    else
      valid_due_ns = dsp_rise_ns + dsp_settle_ns() + FrameLagNs;
  end

  function automatic bit dsp_low_at(input real at_ns);
    return dsp_fall_ns <= at_ns && (dsp_rise_ns < dsp_fall_ns || dsp_rise_ns > at_ns);
  endfunction

  // Last clk_dsp edge at or before a time
  function automatic longint cycle_at(input real at_ns);
    longint found = cycle;

    while (found > 0 && cycle - found < 1000 && edge_times[int'(found & 1023)] > at_ns)
      found--;
    return found;
  endfunction

  function automatic int count_index(input longint at_cycle);
    int index = counts.size() - 1;

    while (index > 0 && counts[index].start > at_cycle)
      index--;
    return index;
  endfunction

  function automatic void allow_count(input count_t count, input longint at_cycle);
    longint lowest;
    longint highest;

    if (at_cycle < count.origin_hi)
      frame_allowed[0] = 1'b1;
    if (at_cycle >= count.origin_lo) begin
      highest = (at_cycle - count.origin_lo) / FrameCycles;
      lowest  = at_cycle >= count.origin_hi ? (at_cycle - count.origin_hi) / FrameCycles : 0;
      for (longint f = lowest; f <= highest; f++)
        frame_allowed[int'(f % 65536)] = 1'b1;
    end
  endfunction

  // Indices the counter held from cycle first to cycle last
  function automatic void allow_cycles(input longint first, input longint last, input bit newest_only);
    frame_allowed.delete();
    for (longint c = first; c <= last; c++) begin
      int index = count_index(c);

      if (newest_only && index != counts.size() - 1)
        continue;
      allow_count(counts[index], c);
      if (!newest_only && index > 0 && c < counts[index].start + counts[index].grace)
        allow_count(counts[index - 1], c);
    end
  endfunction

  // --------------------------------------------------------------------------
  // FRAME and STATUS reads
  // --------------------------------------------------------------------------

  int  frame_reads         = 0;
  int  frame_zero_reads    = 0;
  int  frame_invalid_reads = 0;
  int  frame_release_reads = 0;
  int  frame_last          = -1;
  int  frame_last_serial   = 0;
  longint frame_last_start = 0;
  real frame_edge_ns       = 0.0;
  real status_one_ns       = -1.0e9;

  // setup_edge_ns is the pclk edge that ends the setup cycle, or for an
  // access that waited, the edge at which apb_pready rose.
  function automatic void check_frame(input logic [31:0] value, input real setup_edge_ns, input bit newest_only);
    real    setup_ns = setup_edge_ns - PclkPeriodNs;
    int     index    = int'(value[15:0]);
    bit     forced;
    longint first;
    longint last;
    int     now_index;
    int     behind;
    int     current;
    string  allowed  = "";

    frame_reads++;
    if (value[31:17] != 0)
      fail($sformatf("FRAME read %08h has reserved bits set", value));

    // DSP_RESET is set from the third pclk edge after rst_dsp_n falls. Its
    // two-stage synchronizer holds it until at least the second edge after
    // the release, so a setup cycle that starts at the first edge still sees it.
    forced = dsp_low_at(setup_ns) &&
             (dsp_fall_ns < setup_ns - 2.0 * PclkPeriodNs - 0.001 ||
              (status_one_ns >= dsp_fall_ns && status_one_ns <= setup_ns));
    if (!dsp_low_at(setup_ns) && dsp_rise_ns > dsp_fall_ns + 3.0 * PclkPeriodNs &&
        setup_ns >= dsp_rise_ns && setup_ns < dsp_rise_ns + PclkPeriodNs - 0.001) begin
      forced = 1'b1;
      frame_release_reads++;
    end
    if (forced) begin
      frame_zero_reads++;
      if (index != 0)
        fail($sformatf("FRAME read %08h with DSP_RESET set in its setup cycle", value));
    end

    // VALID
    if (!value[16]) begin
      frame_invalid_reads++;
      if (index != 0)
        fail($sformatf("FRAME read %08h, index without VALID", value));
      if (valid_seen)
        fail($sformatf("FRAME.VALID cleared without presetn, read %08h, setup from %0.2f ns, presetn %0.2f to %0.2f ns",
                       value, setup_ns, apb_fall_ns, apb_rise_ns));
      if (setup_ns >= valid_due_ns)
        fail($sformatf("FRAME.VALID still clear %0.1f ns after its first refresh was due, setup from %0.2f ns",
                       setup_ns - valid_due_ns, setup_ns));
    end else if (apb_rise_ns > apb_fall_ns && dsp_fall_ns <= apb_rise_ns - PclkPeriodNs && dsp_low_at(setup_ns)) begin
      fail($sformatf("FRAME.VALID set with rst_dsp_n low since before presetn rose, read %08h", value));
    end
    // A read that completed just before presetn fell is checked after it
    if (value[16] && apb_fall_ns < setup_edge_ns + PclkPeriodNs)
      valid_seen = 1'b1;
    if (!value[16] || forced)
      return;

    // Index held within the lag bound
    last  = cycle_at(setup_edge_ns);
    first = cycle_at(setup_edge_ns - FrameLagNs);
    allow_cycles(first, last, newest_only);
    if (!frame_allowed.exists(index)) begin
      foreach (frame_allowed[f])
        allowed = {allowed, $sformatf(" %04h", f)};
      fail($sformatf("FRAME read %08h, setup edge at cycle %0d, the counter held%s from cycle %0d%s", value, last,
                     allowed, first, newest_only ? " in the restarted count" : ""));
    end

    // At most 6 behind a count that did not restart in the window
    if (count_index(first) == count_index(last) && first >= counts[count_index(last)].origin_hi) begin
      now_index = int'(((last - counts[count_index(last)].origin_hi) / FrameCycles) % 65536);
      behind    = (now_index - index) & 16'hffff;
      if (behind >= 16'h8000)
        behind -= 65536;
      if (behind > FrameLagFrames)
        fail($sformatf("FRAME read %04h is %0d frames behind the counter", index, behind));
    end

    // Never older than the read before, within one count and with no presetn between
    current = count_index(last);
    if (count_index(first) == current && first >= counts[current].start + counts[current].grace &&
        apb_fall_ns < setup_edge_ns + PclkPeriodNs) begin
      if (frame_last >= 0 && frame_last_start == counts[current].start && frame_last_serial == count_serial &&
          ((index - frame_last) & 16'hffff) >= 16'h8000)
        fail($sformatf("FRAME went back from %04h to %04h", frame_last, index));
      frame_last        = index;
      frame_last_start  = counts[current].start;
      frame_last_serial = count_serial;
    end else begin
      frame_last = -1;
    end
  endfunction

  // Without back_to_back the read starts after the next pclk edge, otherwise
  // it starts now, straight after an earlier access.
  task automatic frame_read(output logic [31:0] value, input bit back_to_back = 1'b0, input bit newest_only = 1'b0,
                            input logic [11:0] address = AddrFrame);
    bit slave_error;

    if (!back_to_back) begin
      @(posedge pclk);
      #(ApbDriveNs);
    end
    apb_transfer(1'b0, address, 32'h0, value, slave_error);
    if (slave_error)
      fail($sformatf("read of FRAME at %03h completed with pslverr", address));
    frame_edge_ns = $realtime - ApbDriveNs - PclkPeriodNs;
    check_frame(value, frame_edge_ns, newest_only);
  endtask

  task automatic status_read(output logic [31:0] status, input bit back_to_back = 1'b1);
    bit  slave_error;
    real setup_ns;

    if (!back_to_back) begin
      @(posedge pclk);
      #(ApbDriveNs);
    end
    apb_transfer(1'b0, AddrStatus, 32'h0, status, slave_error);
    if (slave_error)
      fail("read of STATUS completed with pslverr");
    setup_ns = $realtime - ApbDriveNs - 2.0 * PclkPeriodNs;

    if (status[1]) begin
      status_one_ns = setup_ns;
    end else begin
      if (dsp_low_at(setup_ns) && dsp_fall_ns < setup_ns - 2.0 * PclkPeriodNs - 0.001)
        fail("STATUS.DSP_RESET clear three pclk cycles into rst_dsp_n");
      if (!dsp_low_at(setup_ns) && dsp_rise_ns < setup_ns && presetn && apb_rise_ns < setup_ns &&
          valid_due_ns > (setup_ns > apb_rise_ns ? setup_ns : apb_rise_ns) + FrameLagNs)
        valid_due_ns = setup_ns + FrameLagNs;
    end
  endtask

  task automatic frame_until_valid(output logic [31:0] value, input bit back_to_back = 1'b0);
    frame_read(value, back_to_back);
    for (int poll = 0; poll < 40 && !value[16]; poll++)
      frame_read(value, 1'b1);
    if (!value[16])
      fail("FRAME.VALID never set");
  endtask

  // COMMIT_FRAME and COMMIT straight after a FRAME read, with idle pclk
  // cycles between the read and the COMMIT_FRAME write
  task automatic commit_at(input int target, input int idle_cycles = 0);
    logic [31:0] unused;
    bit          refused;

    if (idle_cycles > 0) begin
      repeat (idle_cycles) @(posedge pclk);
      #(ApbDriveNs);
    end
    apb_transfer(1'b1, AddrCommitFrame, 32'(target & 16'hffff), unused, refused);
    if (refused)
      fail("COMMIT_FRAME write of a timed commit refused");
    apb_transfer(1'b1, AddrCommit, CommitGo | CommitTimed, unused, refused);
    if (refused)
      fail("COMMIT write of a timed commit refused");
  endtask

  function automatic int timed_step(input int idle_cycles);
    return TimedStep + int'($ceil(real'(idle_cycles) * PclkPeriodNs / (real'(FrameCycles) * dsp_period_ns) - 1.0e-9));
  endfunction

  // play_start accepted, so the count restarts
  task automatic play_restart(output longint play_edge);
    next_drive();
    play_start = 1'b1;
    play_edge  = cycle + 1;
    count_restart(play_edge, play_edge + FrameStart, play_edge + FrameStart, FrameStart);
    next_drive();
    play_start = 1'b0;
  endtask

  // Cycle of the frame boundary that a pclk edge would end a setup cycle in,
  // counted from the frame start of the newest count
  function automatic int frame_phase_ahead(input real ahead_ns);
    real    at_ns = $realtime + ahead_ns;
    longint edges = at_ns < next_dsp_edge ? 0 : longint'($floor((at_ns - next_dsp_edge) / dsp_period_ns)) + 1;

    return int'((cycle + edges - counts[counts.size() - 1].origin_lo) % FrameCycles);
  endfunction

  // --------------------------------------------------------------------------
  // DAC valid changes
  // --------------------------------------------------------------------------

  typedef struct {
    longint cycle;
    bit     valid;
  } change_t;

  change_t valid_changes0[$];
  change_t valid_changes1[$];
  logic    valid_before0 = 1'b0;
  logic    valid_before1 = 1'b0;

  always @(posedge dsp_sample) begin : valid_change_record
    change_t change;

    change.cycle = cycle;
    if (dac0_valid !== valid_before0) begin
      change.valid = dac0_valid === 1'b1;
      valid_changes0.push_back(change);
    end
    if (dac1_valid !== valid_before1) begin
      change.valid = dac1_valid === 1'b1;
      valid_changes1.push_back(change);
    end
    valid_before0 = dac0_valid;
    valid_before1 = dac1_valid;
  end

  task automatic clear_changes();
    valid_changes0.delete();
    valid_changes1.delete();
  endtask

  // Exactly one change of dacN_valid, to level, in a cycle from lowest to highest
  function automatic longint expect_change(input int port, input bit level, input longint lowest, input longint highest,
                                           input string label);
    change_t changes[$];

    if (port == 0)
      changes = valid_changes0;
    else
      changes = valid_changes1;

    if (changes.size() != 1 || changes[0].valid != level || changes[0].cycle < lowest || changes[0].cycle > highest) begin
      fail($sformatf("%s: dac%0d_valid expected to go %0b once in cycle %0d to %0d, %0d changes, first %0b in cycle %0d",
                     label, port, level, lowest, highest, changes.size(),
                     changes.size() > 0 ? changes[0].valid : 1'b0, changes.size() > 0 ? changes[0].cycle : -1));
      return -1;
    end
    return changes[0].cycle;
  endfunction

  function automatic void expect_no_change(input int port, input string label);
    change_t changes[$];

    if (port == 0)
      changes = valid_changes0;
    else
      changes = valid_changes1;

    if (changes.size() != 0)
      fail($sformatf("%s: dac%0d_valid went %0b in cycle %0d", label, port, changes[0].valid, changes[0].cycle));
  endfunction

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge dsp_drive);
  endtask

  // --------------------------------------------------------------------------
  // FRAME while stopped and across carries
  // --------------------------------------------------------------------------

  // Playback starts at the edge that applies ARM while play_start is held
  // high, so a timed commit of ARM shows its boundary at the DAC ports.
  task automatic timed_start(input logic [31:0] control, input string label, output longint play_edge);
    logic [31:0] frame;
    longint      lowest;
    longint      highest;
    longint      cleared;
    longint      rise;
    count_t      count;
    int          target;

    apb_write(AddrCtrl, control);
    next_drive();
    play_start = 1'b1;
    clear_changes();
    frame_until_valid(frame);
    target = int'(frame[15:0]) + TimedStep;
    commit_at(target);
    count   = counts[counts.size() - 1];
    lowest  = count.origin_lo + FrameCycles * target + StartLatency - 1;
    highest = count.origin_hi + FrameCycles * target + StartLatency;
    wait_pending_clear(highest + 400, cleared);
    wait_until_cycle(highest + 2);
    next_drive();
    play_start = 1'b0;
    rise = expect_change(control[5] ? 1 : 0, 1'b1, lowest, highest, label);
    play_edge = rise - StartLatency;
    count_restart(play_edge, play_edge + FrameStart, play_edge + FrameStart, FrameStart);
    $display("%s: FRAME %04h, ARM applied at frame %04h, first sample %0d cycles after the rst_dsp_n release",
             label, frame[15:0], target, rise - count.origin_lo + 1);
  endtask

  // Reads run back to back from 4 frames before the carry into index carry
  // until the read after it.
  task automatic read_across(input longint play_edge, input int carry);
    logic [31:0] frame;
    bit          below = 1'b0;
    bit          above = 1'b0;

    wait_until_cycle(play_edge + FrameStart + FrameCycles * (carry - 4));
    frame_read(frame);
    for (int read = 0; read < 40; read++) begin
      if (int'(frame[15:0]) < carry)
        below = 1'b1;
      else
        above = 1'b1;
      if (int'(frame[15:0]) >= carry + 2)
        break;
      frame_read(frame, 1'b1);
    end
    if (!below || !above)
      fail($sformatf("reads across the carry into %04h missed a side", carry));
  endtask

  task automatic check_frame_stopped_and_carries();
    logic [31:0] frame;
    longint      play_edge;

    clean_start();

    // Stopped count from the rst_dsp_n release
    for (int read = 0; read < 24; read++) begin
      frame_read(frame);
      repeat (read % 4) @(posedge pclk);
    end

    // Timed ARM while stopped, then port 1 off again
    timed_start(32'h0000_0021, "timed start from the stopped count", play_edge);
    apb_write(AddrCtrl, 32'h0000_0001);
    commit_wait();

    for (int carry = 16'h0100; carry <= CarryLast; carry *= 2)
      read_across(play_edge, carry);
  endtask

  // --------------------------------------------------------------------------
  // Timed commits at FRAME + k
  // --------------------------------------------------------------------------

  // Port 1 is switched at frame FRAME + k, where its first or last valid
  // sample shows the boundary. Each read is started at a pclk edge that
  // gives a new pair of frame cycle and handshake round cycle, the round
  // being counted in pclk edges from the presetn release.
  task automatic check_timed_commit_phases();
    longint play_edge;
    bit     hit[4][RoundCycles][FrameCycles];
    int     frame_hits[4];
    int     pair_hits;

    clean_start();
    apb_write(AddrCtrl, 32'h0000_0001);
    commit_wait();
    play_restart(play_edge);
    wait_cycles(4 * FrameCycles);
    foreach (hit[i, r, p])
      hit[i][r][p] = 1'b0;

    for (int trial = 0; trial < 144; trial++) begin
      int          idle   = trial < 96 ? 0 : 1 + (trial - 96) / 16;
      bit          enable = trial % 2 == 0;
      int          step   = timed_step(idle);
      int          round;
      int          phase;
      logic [31:0] frame;
      longint      boundary;
      longint      cleared;
      string       label;

      apb_write(AddrCtrl, enable ? 32'h0000_0021 : 32'h0000_0001);
      for (int tries = 0; tries < 80; tries++) begin
        @(posedge pclk);
        round = (apb_edges + 1) % RoundCycles;
        phase = frame_phase_ahead(PclkPeriodNs);
        if (!hit[idle][round][phase] && (idle == 0 || !hit[idle][0][phase]))
          break;
      end
      hit[idle][round][phase] = 1'b1;
      if (idle > 0)
        hit[idle][0][phase] = 1'b1;

      #(ApbDriveNs);
      clear_changes();
      frame_read(frame, 1'b1);
      if (!frame[16])
        fail("FRAME.VALID clear in playback");
      commit_at(int'(frame[15:0]) + step, idle);
      boundary = play_edge + StartLatency + FrameCycles * (int'(frame[15:0]) + step);
      label = $sformatf("timed commit at FRAME %04h + %0d, %0d idle cycles, frame cycle %0d, round cycle %0d",
                        frame[15:0], step, idle, phase, round);
      wait_pending_clear(boundary + 400, cleared);
      if (cleared < boundary - StartLatency)
        fail($sformatf("%s: PENDING cleared before the boundary", label));
      wait_until_cycle(boundary + 4);
      void'(expect_change(1, enable, boundary, boundary, label));
      expect_no_change(0, label);
    end

    pair_hits = 0;
    for (int r = 0; r < RoundCycles; r++)
      for (int p = 0; p < FrameCycles; p++)
        pair_hits += hit[0][r][p];
    foreach (frame_hits[i]) begin
      frame_hits[i] = 0;
      for (int p = 0; p < FrameCycles; p++)
        frame_hits[i] += hit[i][0][p];
    end
    $display("timed commits: %0d of %0d frame and round cycle pairs back to back, %0d, %0d and %0d frame cycles with 1 to 3 idle cycles",
             pair_hits, RoundCycles * FrameCycles, frame_hits[1], frame_hits[2], frame_hits[3]);
    if (pair_hits < RoundCycles * FrameCycles || frame_hits[1] < FrameCycles || frame_hits[2] < FrameCycles ||
        frame_hits[3] < FrameCycles)
      fail("timed commit trials left a frame or round cycle out");
  endtask

  // --------------------------------------------------------------------------
  // FRAME across play_start restarts
  // --------------------------------------------------------------------------

  task automatic check_frame_restarts();
    logic [31:0] frame;
    logic [31:0] status;
    longint      play_edge;
    longint      ignored;

    clean_start();
    apb_write(AddrCtrl, 32'h0000_0001);
    commit_wait();
    play_restart(play_edge);
    read_across(play_edge, 16'h0100);

    // play_start while running is ignored
    play(ignored);
    repeat (12)
      frame_read(frame, 1'b1);

    // Restarts stepped by 5 clk_dsp cycles over a round
    for (int trial = 0; trial < 13; trial++) begin
      real running_edge_ns;
      int  polls = 0;

      apb_write(AddrCtrl, 32'h0000_0000);
      commit_wait();
      apb_write(AddrCtrl, 32'h0000_0001);
      commit_wait();
      wait_cycles(FrameCycles * 24);

      do
        @(posedge pclk);
      while ((apb_edges + 1) % RoundCycles != 0);
      fork
        begin
          #(ApbDriveNs);
          repeat (10)
            frame_read(frame, 1'b1);
        end
        begin
          #(20.0 + 5.0 * real'(trial) * dsp_period_ns);
          play_restart(play_edge);
        end
      join

      // A read 9 pclk cycles after RUNNING reads 1 shows only the new count
      do begin
        status_read(status, 1'b0);
        polls++;
      end while (!status[3] && polls < 20);
      if (!status[3])
        fail("STATUS.RUNNING never set after play_start");
      running_edge_ns = $realtime - ApbDriveNs - PclkPeriodNs;
      repeat (7)
        @(posedge pclk);
      #(ApbDriveNs);
      frame_read(frame, 1'b1, 1'b1);
      if (frame_edge_ns - running_edge_ns < 9.0 * PclkPeriodNs - 0.01)
        fail($sformatf("FRAME read %0.2f ns after RUNNING, not 9 pclk cycles", frame_edge_ns - running_edge_ns));
      repeat (4)
        frame_read(frame, 1'b1, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // FRAME around the resets
  // --------------------------------------------------------------------------

  // STATUS and FRAME read in turn while rst_dsp_n falls at steps across a
  // pclk cycle
  task automatic check_frame_in_dsp_reset();
    logic [31:0] value;
    longint      play_edge;

    clean_start();
    apb_write(AddrCtrl, 32'h0000_0001);
    commit_wait();
    play_restart(play_edge);
    wait_cycles(FrameCycles * 40);

    for (int trial = 0; trial < 10; trial++) begin
      int zero_before = frame_zero_reads;

      @(posedge pclk);
      fork
        begin
          #(ApbDriveNs);
          repeat (20) begin
            status_read(value);
            frame_read(value, 1'b1);
          end
        end
        begin
          #(3.0 * PclkPeriodNs + 0.2 + 1.03 * real'(trial));
          reset_now(1'b1, 1'b0, 100.0);
        end
      join
      if (frame_zero_reads == zero_before)
        fail($sformatf("rst_dsp_n trial %0d: no FRAME read met DSP_RESET", trial));

      commit_wait();
      play_restart(play_edge);
      wait_cycles(FrameCycles * 24);
    end
  endtask

  task automatic check_frame_first_access();
    logic [31:0] value;
    logic [31:0] status;
    longint      play_edge;
    longint      boundary;
    longint      cleared;
    int          target;
    bit          invalid_seen;

    // Both resets, rst_dsp_n released first
    reset_now(1'b1, 1'b1);
    frame_until_valid(value, 1'b1);
    timed_start(32'h0000_0031, "timed start after both resets", play_edge);
    wait_cycles(FrameCycles * 30);

    // rst_dsp_n alone in playback
    reset_now(1'b1, 1'b0);
    frame_read(value, 1'b1);
    if (!value[16])
      fail("FRAME.VALID clear in the first read after rst_dsp_n");
    wait_dsp_ready();
    timed_start(32'h0000_0031, "timed start after rst_dsp_n", play_edge);
    wait_cycles(FrameCycles * 30);

    // presetn alone in playback, and a timed stop from the first VALID read
    clear_changes();
    reset_now(1'b0, 1'b1);
    frame_read(value, 1'b1);
    invalid_seen = !value[16];
    for (int poll = 0; poll < 20 && !value[16]; poll++)
      frame_read(value, 1'b1);
    target = int'(value[15:0]) + TimedStep;
    commit_at(target);
    boundary = play_edge + StartLatency + FrameCycles * target;
    wait_pending_clear(boundary + 400, cleared);
    wait_until_cycle(boundary + 4);
    void'(expect_change(0, 1'b0, boundary, boundary, "timed stop after presetn"));
    void'(expect_change(1, 1'b0, boundary, boundary, "timed stop after presetn"));
    $display("presetn alone: first FRAME read %s", invalid_seen ? "with VALID clear" : "already VALID");

    // Both resets, presetn released first, so VALID waits for the clk_dsp side
    clear_of_edges();
    rst_dsp_n = 1'b0;
    presetn   = 1'b0;
    fork
      begin
        #(apb_reset_ns);
        clear_of_edges();
        presetn = 1'b1;
        #(150.0);
        clear_of_edges();
        rst_dsp_n = 1'b1;
        dsp_release_cycle = cycle;
      end
      begin
        #(apb_reset_ns + 0.5);
        frame_read(value, 1'b1);
        if (value !== 32'h0)
          fail($sformatf("first FRAME read after presetn with rst_dsp_n low gave %08h", value));
        apb_write(AddrCtrl, 32'h0000_0011);
      end
    join
    next_drive();
    play_start = 1'b1;
    @(posedge pclk);
    #(ApbDriveNs);
    for (int poll = 0; poll < 40; poll++) begin
      status_read(status);
      frame_read(value, 1'b1);
      if (value[16])
        break;
    end
    if (!value[16])
      fail("FRAME.VALID never set after both resets");
    clear_changes();
    target = int'(value[15:0]) + TimedStep;
    commit_at(target);
    begin
      count_t count = counts[counts.size() - 1];
      longint lowest  = count.origin_lo + FrameCycles * target + StartLatency - 1;
      longint highest = count.origin_hi + FrameCycles * target + StartLatency;
      longint rise;

      wait_pending_clear(highest + 400, cleared);
      wait_until_cycle(highest + 2);
      next_drive();
      play_start = 1'b0;
      rise = expect_change(0, 1'b1, lowest, highest, "timed start from the first VALID read after both resets");
      count_restart(rise - StartLatency, rise - StartLatency + FrameStart, rise - StartLatency + FrameStart, FrameStart);
    end
    repeat (6)
      frame_read(value);
  endtask

  // rst_dsp_n after the write with GO of a timed commit, before its boundary
  task automatic check_frame_commit_cancel();
    real offsets[] = '{1.0, 24.0, 47.0, 70.0, 93.0, 116.0};

    foreach (offsets[k]) begin
      logic [31:0] value;
      longint      play_edge;
      longint      boundary;
      longint      cleared;
      int          target;
      string       label = $sformatf("rst_dsp_n %0.0f ns after a timed GO", offsets[k]);

      clean_start();
      apb_write(AddrCtrl, 32'h0000_0001);
      commit_wait();
      play_restart(play_edge);
      wait_cycles(FrameCycles * 20);
      apb_write(AddrCtrl, 32'h0000_0021);

      frame_until_valid(value);
      target = int'(value[15:0]) + 2 * TimedStep;
      commit_at(target);
      boundary = play_edge + FrameStart + FrameCycles * target;
      clear_changes();
      #(offsets[k] - ApbDriveNs);
      reset_now(1'b1, 1'b0);
      if (cycle_at(dsp_fall_ns) + 2 >= boundary)
        fail($sformatf("%s: the reset came after the boundary", label));

      apb_expect(AddrCommit, 32'h0000_0001, 32'h0);
      wait_pending_clear(cycle + 400, cleared);
      wait_dsp_ready();

      // Nothing applies later in the new count, although play_start is held
      next_drive();
      play_start = 1'b1;
      wait_until_cycle(counts[counts.size() - 1].origin_hi + FrameCycles * (target + 4) + StartLatency);
      next_drive();
      play_start = 1'b0;
      expect_no_change(0, label);
      expect_no_change(1, label);
      apb_expect(AddrStatus, StatusPending | StatusArmed | StatusRunning, 32'h0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Minimum resets across the frame handshake
  // --------------------------------------------------------------------------

  // presetn first, released mid-cycle, so that the handshake rounds start at
  // a known pclk edge. The reset under test then falls offset_ns after the
  // edge that starts the fourth round.
  task automatic frame_reset_trial(input int kind, input real offset_ns);
    logic [31:0] value;

    presetn_release_before_edge(5.0);
    while (apb_edges < 12)
      @(posedge pclk);
    fork
      begin
        #(ApbDriveNs);
        repeat (12) begin
          status_read(value);
          frame_read(value, 1'b1);
        end
      end
      begin
        while (apb_edges < 3 * RoundCycles)
          @(posedge pclk);
        #(offset_ns);
        reset_now(kind[0], kind[1]);
      end
    join
    if (!value[16])
      fail($sformatf("%s %0.2f ns into a round: FRAME.VALID clear at the end", reset_name(kind), offset_ns));
  endtask

  task automatic check_frame_reset_sweep();
    clean_start();
    for (int step = 0; step < 64; step++)
      frame_reset_trial(1, 0.3 + real'(step) * dsp_period_ns);
    for (int step = 0; step < 24; step++)
      frame_reset_trial(2, 0.3 + 2.5 * real'(step));
    for (int step = 0; step < 24; step++)
      frame_reset_trial(3, 0.3 + 2.5 * real'(step));
  endtask

  task automatic run_sequences(string name);
    case (name)
      "r7_commit_resets": begin
        check_register_map();
        check_commit_in_dsp_reset();
        check_pending_and_stop();
        sweep_commit_resets();
      end
      "r8_resets": begin
        check_resets_in_traffic();
        check_frame_in_dsp_reset();
        check_frame_first_access();
        check_frame_commit_cancel();
      end
      "reset_edges": begin
        check_apb_after_presetn();
        check_words_after_dsp_release();
        check_frame_reset_sweep();
      end
      "r1_channels": begin
        check_timed_commit_phases();
      end
      "r3_restart": begin
        check_frame_restarts();
      end
      "idle": begin
        check_frame_stopped_and_carries();
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_cycles = 0;

  initial begin : main
    if (!$value$plusargs("test=%s", case_name)) begin
      fail("no +test=CASE given");
      case_name = "none";
    end
    ignore_flags = $test$plusargs("ignore_flags");

    dsp_reset_ns = 4.0 * PclkPeriodNs + 8.0 * dsp_period_ns;
    apb_reset_ns = 6.0 * PclkPeriodNs;

    load_case();
    watchdog_cycles = end_cycle + sequence_budget(case_name) + 2000;

    if (total_errors() == 0) begin
      replay_case();
      if (case_name == "workload")
        report_workload();
      run_sequences(case_name);
      if (frame_reads > 0)
        $display("FRAME reads %0d, %0d of them with DSP_RESET set (%0d just after the release), %0d with VALID clear",
                 frame_reads, frame_zero_reads, frame_release_reads, frame_invalid_reads);
    end

    finish_run();
  end

  task automatic finish_run();
    wait_cycles(4);
    if (total_errors() == 0) begin
      $display("case %s finished without errors", case_name);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s with %0d errors", case_name, total_errors());
    $finish;
  endtask

  always @(posedge clk_dsp) begin : watchdog
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $display("BENCH FAIL %s with %0d errors", case_name, total_errors());
      $finish;
    end
  end

endmodule
