diff -ruN a/constraints/weyburn_rcx.func.sdc b/constraints/weyburn_rcx.func.sdc
--- a/constraints/weyburn_rcx.func.sdc
+++ b/constraints/weyburn_rcx.func.sdc
@@ -176,3 +176,12 @@
 set_max_delay 941 -ignore_clock_latency -from $staged_registers -to $shadow_registers
 # Staged configuration bus, no hold relation.
 set_false_path -hold -from $staged_registers -to $shadow_registers
+
+# The frame index hold register is still from the frame acknowledge until
+# after the pclk side loads it, which comes two or more pclk edges after the
+# acknowledge rises, so one clk_dsp period keeps every bit settled.
+set frame_hold_registers  [registers_named *u_sequencer*frame_hold*]
+set frame_value_registers [registers_named *u_regs*frame_value*]
+set_max_delay 941 -ignore_clock_latency -from $frame_hold_registers -to $frame_value_registers
+# Frame index bus, no hold relation.
+set_false_path -hold -from $frame_hold_registers -to $frame_value_registers
diff -ruN a/constraints/weyburn_rcx.shift.sdc b/constraints/weyburn_rcx.shift.sdc
--- a/constraints/weyburn_rcx.shift.sdc
+++ b/constraints/weyburn_rcx.shift.sdc
@@ -168,3 +168,12 @@
 set_max_delay 941 -ignore_clock_latency -from $staged_registers -to $shadow_registers
 # Staged configuration bus, no hold relation.
 set_false_path -hold -from $staged_registers -to $shadow_registers
+
+# The frame index hold register is still from the frame acknowledge until
+# after the pclk side loads it, which comes two or more pclk edges after the
+# acknowledge rises, so one clk_dsp period keeps every bit settled.
+set frame_hold_registers  [registers_named *u_sequencer*frame_hold*]
+set frame_value_registers [registers_named *u_regs*frame_value*]
+set_max_delay 941 -ignore_clock_latency -from $frame_hold_registers -to $frame_value_registers
+# Frame index bus, no hold relation.
+set_false_path -hold -from $frame_hold_registers -to $frame_value_registers
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "weyburn_rcx",
   "files": [
-    "rtl/rcx_tables_pkg.sv",
-    "rtl/rcx_clock_gate.sv",
-    "rtl/rcx_sync.sv",
-    "rtl/rcx_reset_sync.sv",
-    "rtl/rcx_sram.sv",
-    "rtl/rcx_stream_in.sv",
-    "rtl/rcx_band_fifo.sv",
-    "rtl/rcx_xbar.sv",
-    "rtl/rcx_regs.sv",
-    "rtl/rcx_config_sync.sv",
-    "rtl/rcx_sequencer.sv",
-    "rtl/rcx_slot_mixer.sv",
-    "rtl/rcx_chan_input.sv",
-    "rtl/rcx_ifft16.sv",
-    "rtl/rcx_polyphase.sv",
-    "rtl/rcx_port_gain.sv",
-    "rtl/rcx_port.sv",
-    "rtl/weyburn_rcx.sv"
+    "build/eco1/src/rtl/rcx_tables_pkg.sv",
+    "build/eco1/src/rtl/rcx_clock_gate.sv",
+    "build/eco1/src/rtl/rcx_sync.sv",
+    "build/eco1/src/rtl/rcx_reset_sync.sv",
+    "build/eco1/src/rtl/rcx_sram.sv",
+    "build/eco1/src/rtl/rcx_stream_in.sv",
+    "build/eco1/src/rtl/rcx_band_fifo.sv",
+    "build/eco1/src/rtl/rcx_xbar.sv",
+    "build/eco1/src/rtl/rcx_regs.sv",
+    "build/eco1/src/rtl/rcx_config_sync.sv",
+    "build/eco1/src/rtl/rcx_sequencer.sv",
+    "build/eco1/src/rtl/rcx_slot_mixer.sv",
+    "build/eco1/src/rtl/rcx_chan_input.sv",
+    "build/eco1/src/rtl/rcx_ifft16.sv",
+    "build/eco1/src/rtl/rcx_polyphase.sv",
+    "build/eco1/src/rtl/rcx_port_gain.sv",
+    "build/eco1/src/rtl/rcx_port.sv",
+    "build/eco1/src/rtl/weyburn_rcx.sv"
   ],
   "inc": [],
   "clocks": [
@@ -30,10 +30,10 @@
   "bench": {
     "top": "tb_weyburn_rcx",
     "files": [
-      "tb/rcx_apb_monitor.sv",
-      "tb/rcx_dac_monitor.sv",
-      "tb/rcx_stream_monitor.sv",
-      "tb/tb_weyburn_rcx.sv"
+      "build/eco1/src/tb/rcx_apb_monitor.sv",
+      "build/eco1/src/tb/rcx_dac_monitor.sv",
+      "build/eco1/src/tb/rcx_stream_monitor.sv",
+      "build/eco1/src/tb/tb_weyburn_rcx.sv"
     ],
     "inc": [],
     "data": ["tests/cases"],
@@ -58,7 +58,7 @@
   "model": "model/rcx_model.py",
   "macros": ["fakeram_256x64", "rcx_port"],
   "platform": "asap7",
-  "flow": {"config": "flow/weyburn_rcx/config.mk", "sdc": ["constraints/weyburn_rcx.func.sdc"]},
+  "flow": {"config": "flow/weyburn_rcx/config.mk", "sdc": ["build/eco1/src/constraints/weyburn_rcx.func.sdc"]},
   "goal": {"figure": "bench_samples_per_port_cycle", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
diff -ruN a/rtl/rcx_regs.sv b/rtl/rcx_regs.sv
--- a/rtl/rcx_regs.sv
+++ b/rtl/rcx_regs.sv
@@ -25,6 +25,9 @@
   input  logic [7:0]   dsp_align_lost,
   input  logic         commit_acknowledge,
   output logic         commit_request,
+  input  logic         frame_acknowledge,
+  input  logic [15:0]  frame_hold,
+  output logic         frame_request,
   output logic         staged_arm,
   output logic [1:0]   staged_port_enable,
   output logic [7:0]   staged_slot_enable,
@@ -42,12 +45,13 @@
   localparam logic [9:0]  WORD_COMMIT       = 10'h001;
   localparam logic [9:0]  WORD_STATUS       = 10'h002;
   localparam logic [9:0]  WORD_COMMIT_FRAME = 10'h003;
+  localparam logic [9:0]  WORD_FRAME        = 10'h004;
   localparam logic [6:0]  WORD_SLOT_CFG     = 7'h02;
   localparam logic [6:0]  WORD_NCO_FREQ     = 7'h04;
   localparam logic [8:0]  WORD_GAIN         = 9'h018;
   localparam logic [9:0]  WORD_ID           = 10'h03F;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5243_5801;
+  localparam logic [31:0] ID_VALUE          = 32'h5243_5802;
   localparam logic [15:0] GAIN_UNITY        = 16'd1024;
 
   // ==========================================================================
@@ -118,6 +122,7 @@
   logic       hit_commit;
   logic       hit_status;
   logic       hit_commit_frame;
+  logic       hit_frame;
   logic       hit_slot_cfg;
   logic       hit_nco_freq;
   logic       hit_gain;
@@ -135,13 +140,14 @@
   assign hit_commit       = word == WORD_COMMIT;
   assign hit_status       = word == WORD_STATUS;
   assign hit_commit_frame = word == WORD_COMMIT_FRAME;
+  assign hit_frame        = word == WORD_FRAME;
   assign hit_slot_cfg     = word[9:3] == WORD_SLOT_CFG;
   assign hit_nco_freq     = word[9:3] == WORD_NCO_FREQ;
   assign hit_gain         = word[9:1] == WORD_GAIN;
   assign hit_id           = word == WORD_ID;
 
   assign hit_staged = hit_ctrl | hit_commit_frame | hit_slot_cfg | hit_nco_freq | hit_gain;
-  assign hit_any    = hit_staged | hit_commit | hit_status | hit_id;
+  assign hit_any    = hit_staged | hit_commit | hit_status | hit_frame | hit_id;
 
   // ==========================================================================
   // Response
@@ -156,6 +162,9 @@
   logic        pending;
   logic        go;
   logic [31:0] read_value;
+  logic [31:0] frame_read;
+  logic [15:0] frame_value;
+  logic        frame_valid;
   logic        write_error;
   logic        commit_timed;
   logic        commit_flush;
@@ -197,6 +206,10 @@
     end
   end
 
+  // FRAME is decoded beside the other registers and ORed in at the end, so
+  // the read decode of release 1.0 stands unchanged in front of it.
+  assign frame_read = {15'd0, frame_valid, frame_value & {16{~dsp_reset}}} & {32{hit_frame}};
+
   always_comb begin
     write_error = 1'b1;
     if (hit_staged) begin
@@ -223,7 +236,7 @@
     else begin
       ready <= 1'b1;
       if (response_load) begin
-        apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
+        apb_prdata  <= apb_pwrite ? 32'd0 : read_value | frame_read;
         apb_pslverr <= apb_pwrite ? write_error : ~hit_any;
       end
     end
@@ -396,4 +409,54 @@
   assign staged_commit_timed = commit_timed;
   assign staged_commit_flush = commit_flush;
 
+  // ==========================================================================
+  // Frame index
+  // ==========================================================================
+
+  // The request runs without pause and follows the inverted acknowledge, so
+  // each round loads frame_value once, while the hold register is still.
+  logic frame_acknowledge_sync;
+  logic frame_load;
+  logic frame_clock;
+
+  rcx_sync u_frame_acknowledge_sync (
+    .clock    (pclk),
+    .data_in  (frame_acknowledge),
+    .data_out (frame_acknowledge_sync)
+  );
+
+  always_ff @(posedge pclk) begin
+    if (!reset_n) begin
+      frame_request <= 1'b0;
+    end
+    else begin
+      frame_request <= ~frame_acknowledge_sync;
+    end
+  end
+
+  assign frame_load = frame_request & frame_acknowledge_sync;
+
+  rcx_clock_gate u_frame_clock_gate (
+    .clock       (pclk),
+    .enable      (frame_load | dsp_reset | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clock (frame_clock)
+  );
+
+  // VALID waits for the first load after presetn. A clk_dsp reset clears
+  // the index only, because zero is then the true count.
+  always_ff @(posedge frame_clock) begin
+    if (!reset_n) begin
+      frame_value <= 16'd0;
+      frame_valid <= 1'b0;
+    end
+    else if (dsp_reset) begin
+      frame_value <= 16'd0;
+    end
+    else begin
+      frame_value <= frame_hold;
+      frame_valid <= 1'b1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rcx_sequencer.sv b/rtl/rcx_sequencer.sv
--- a/rtl/rcx_sequencer.sv
+++ b/rtl/rcx_sequencer.sv
@@ -18,8 +18,11 @@
   input  logic [7:0]  active_slot_enable,
   input  logic [1:0]  port_busy,
   input  logic [1:0]  port_out_valid,
+  input  logic        frame_request,
   output logic        boundary,
   output logic [15:0] frame_index,
+  output logic        frame_acknowledge,
+  output logic [15:0] frame_hold,
   output logic        write_slot,
   output logic        play,
   output logic        flush,
@@ -101,6 +104,45 @@
   end
 
   // ==========================================================================
+  // Frame index for the pclk side
+  // ==========================================================================
+
+  logic frame_request_sync;
+  logic frame_load;
+  logic frame_hold_clock;
+
+  rcx_sync u_frame_request_sync (
+    .clock    (clk_dsp),
+    .data_in  (frame_request),
+    .data_out (frame_request_sync)
+  );
+
+  always_ff @(posedge clk_dsp) begin
+    if (!reset_n) begin
+      frame_acknowledge <= 1'b0;
+    end
+    else begin
+      frame_acknowledge <= frame_request_sync;
+    end
+  end
+
+  assign frame_load = frame_request_sync & ~frame_acknowledge & reset_n;
+
+  // This gate alone is not forced open in reset, and nothing loads while the
+  // reset is asserted. frame_hold has no reset and must stay still while the
+  // pclk side may load it from an acknowledge that it saw before the reset.
+  rcx_clock_gate u_frame_hold_clock_gate (
+    .clock       (clk_dsp),
+    .enable      (frame_load),
+    .test_enable (scan_en),
+    .gated_clock (frame_hold_clock)
+  );
+
+  always_ff @(posedge frame_hold_clock) begin
+    frame_hold <= frame_index;
+  end
+
+  // ==========================================================================
   // Stage strobes
   // ==========================================================================
 
diff -ruN a/rtl/weyburn_rcx.sv b/rtl/weyburn_rcx.sv
--- a/rtl/weyburn_rcx.sv
+++ b/rtl/weyburn_rcx.sv
@@ -102,6 +102,9 @@
   logic         boundary;
   logic [15:0]  frame_index;
   logic         port_load;
+  logic         frame_request;
+  logic         frame_acknowledge;
+  logic [15:0]  frame_hold;
 
   rcx_regs u_regs (
     .pclk                (pclk),
@@ -124,6 +127,9 @@
     .dsp_align_lost      (band_align_lost),
     .commit_acknowledge  (commit_acknowledge),
     .commit_request      (commit_request),
+    .frame_acknowledge   (frame_acknowledge),
+    .frame_hold          (frame_hold),
+    .frame_request       (frame_request),
     .staged_arm          (staged_arm),
     .staged_port_enable  (staged_port_enable),
     .staged_slot_enable  (staged_slot_enable),
@@ -217,8 +223,11 @@
     .active_slot_enable  (active_slot_enable),
     .port_busy           ({port1_busy, port0_busy}),
     .port_out_valid      ({port1_out_valid, port0_out_valid}),
+    .frame_request       (frame_request),
     .boundary            (boundary),
     .frame_index         (frame_index),
+    .frame_acknowledge   (frame_acknowledge),
+    .frame_hold          (frame_hold),
     .write_slot          (write_slot),
     .play                (play),
     .flush               (flush),
diff -ruN a/tb/tb_weyburn_rcx.sv b/tb/tb_weyburn_rcx.sv
--- a/tb/tb_weyburn_rcx.sv
+++ b/tb/tb_weyburn_rcx.sv
@@ -14,12 +14,14 @@
   localparam logic [11:0] AddrCommit      = 12'h004;
   localparam logic [11:0] AddrStatus      = 12'h008;
   localparam logic [11:0] AddrCommitFrame = 12'h00c;
+  localparam logic [11:0] AddrFrame       = 12'h010;
   localparam logic [11:0] AddrSlotCfg     = 12'h040;
   localparam logic [11:0] AddrNcoFreq     = 12'h080;
   localparam logic [11:0] AddrGain        = 12'h0c0;
   localparam logic [11:0] AddrId          = 12'h0fc;
 
-  localparam logic [31:0] IdValue         = 32'h5243_5801;
+  localparam logic [31:0] IdValue         = 32'h5243_5802;
+  localparam logic [31:0] IdRelease10     = 32'h5243_5801;
   localparam logic [31:0] GainUnity       = 32'd1024;
 
   localparam logic [31:0] CommitGo        = 32'h1;
@@ -53,6 +55,16 @@
   localparam int          FrameStart      = 2;
   localparam int          ApbWaitLimit    = 12;
 
+  // Frame index register
+  localparam logic [31:0] FrameValid      = 32'h0001_0000;
+  localparam int          FrameCycles     = 16;
+  localparam real         FrameLagNs      = 90.0;
+  localparam int          FrameLagFrames  = 6;
+  localparam int          TimedStep       = 11;
+  localparam int          RoundCycles     = 6;
+  localparam int          DspReleaseLimit = 8;
+  localparam int          CarryLast       = 16'h8000;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -779,6 +791,7 @@
     longint  started;
     longint  cleared;
     logic [31:0] seen;
+    logic [31:0] wanted;
     bit      slave_error;
 
     while (control_queue.size() > 0) begin
@@ -810,9 +823,14 @@
           if (slave_error != record.arg[16])
             fail($sformatf("read of %03h completed with pslverr %0b, expected %0b",
                            record.arg[11:0], slave_error, record.arg[16]));
-          if ((seen & record.data[63:32]) != record.data[31:0])
+          // The case files were written for release 1.0, so an ID read expects
+          // the revision of this release instead.
+          wanted = record.data[31:0];
+          if (record.arg[11:2] == AddrId[11:2] && wanted == IdRelease10)
+            wanted = IdValue;
+          if ((seen & record.data[63:32]) != wanted)
             fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
-                           record.arg[11:0], seen, record.data[31:0], record.data[63:32]));
+                           record.arg[11:0], seen, wanted, record.data[63:32]));
         end
 
         OpPlay: begin
@@ -899,8 +917,11 @@
   function automatic longint sequence_budget(string name);
     case (name)
       "r7_commit_resets": return 2_000_000;
-      "r8_resets":        return 100_000;
-      "reset_edges":      return 100_000;
+      "r8_resets":        return 160_000;
+      "reset_edges":      return 200_000;
+      "r1_channels":      return 200_000;
+      "r3_restart":       return 60_000;
+      "idle":             return FrameCycles * (CarryLast + 64) + 20_000;
       default:            return 0;
     endcase
   endfunction
@@ -1070,9 +1091,10 @@
   // --------------------------------------------------------------------------
 
   task automatic check_register_map();
-    logic [11:0] unmapped[] = '{12'h010, 12'h01c, 12'h03c, 12'h060, 12'h07c, 12'h0a0, 12'h0bc, 12'h0c8,
+    logic [11:0] unmapped[] = '{12'h014, 12'h01c, 12'h03c, 12'h060, 12'h07c, 12'h0a0, 12'h0bc, 12'h0c8,
                                 12'h0f8, 12'h100, 12'h104, 12'h140, 12'h1fc, 12'h400, 12'h800, 12'hffc};
     logic [31:0] status;
+    logic [31:0] frame;
 
     clean_start();
 
@@ -1111,6 +1133,15 @@
     apb_write(AddrId, 32'h0, 1'b1);
     apb_expect(AddrId, 32'hffff_ffff, IdValue);
 
+    // FRAME is read-only
+    frame_read(frame, 1'b0, 1'b0, AddrFrame + 3);
+    if (!frame[16])
+      fail("FRAME.VALID clear long after both resets");
+    apb_write(AddrFrame, 32'hffff_ffff, 1'b1);
+    frame_read(frame);
+    apb_write(AddrFrame, 32'h0000_0000, 1'b1);
+    frame_read(frame);
+
     // COMMIT without GO
     apb_write(AddrCommit, CommitTimed | CommitFlush);
     apb_expect(AddrCommit, 32'h0000_0007, 32'h0);
@@ -1665,6 +1696,858 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Frame index model
+  // --------------------------------------------------------------------------
+
+  // A count starts at a restart. Its frame 0 starts in a cycle from origin_lo
+  // to origin_hi, and for grace cycles from its start the counter may still
+  // hold the count before it.
+  typedef struct {
+    longint start;
+    longint origin_lo;
+    longint origin_hi;
+    int     grace;
+  } count_t;
+
+  localparam longint Never = 64'sh3fff_ffff_ffff_ffff;
+
+  count_t counts[$];
+  int     count_serial = 0;
+  real    edge_times[1024];
+  bit     frame_allowed[int];
+
+  real    dsp_fall_ns  = -1.0e9;
+  real    dsp_rise_ns  = -1.0e9;
+  real    apb_fall_ns  = -1.0e9;
+  real    apb_rise_ns  = -1.0e9;
+  real    valid_due_ns = 1.0e18;
+  bit     valid_seen   = 1'b0;
+  int     apb_edges    = 0;
+
+  function automatic void count_restart(input longint start, input longint origin_lo, input longint origin_hi,
+                                        input int grace);
+    count_t count;
+
+    count.start     = start;
+    count.origin_lo = origin_lo;
+    count.origin_hi = origin_hi;
+    count.grace     = grace;
+    counts.push_back(count);
+    if (counts.size() > 8)
+      void'(counts.pop_front());
+  endfunction
+
+  // Time for the clk_dsp domain to leave reset and for DSP_RESET to clear
+  function automatic real dsp_settle_ns();
+    return real'(DspReleaseLimit) * dsp_period_ns + 3.0 * PclkPeriodNs;
+  endfunction
+
+  always @(posedge clk_dsp) begin : edge_record
+    edge_times[int'(cycle & 1023)] = $realtime;
+  end
+
+  always @(posedge pclk_sample) begin : apb_edge_count
+    apb_edges = presetn ? apb_edges + 1 : 0;
+  end
+
+  // rst_dsp_n reaches the logic two edges after it falls, so the old count
+  // may stand for three cycles. Frame 0 after release starts once the reset
+  // pipeline lets go, within 8 cycles.
+  always @(negedge rst_dsp_n) begin : dsp_reset_fall
+    dsp_fall_ns = $realtime;
+    count_restart(cycle + 1, Never, Never, 3);
+    if (valid_due_ns > $realtime)
+      valid_due_ns = 1.0e18;
+  end
+
+  always @(posedge rst_dsp_n) begin : dsp_reset_rise
+    dsp_rise_ns = $realtime;
+    if (counts.size() == 0)
+      count_restart(0, Never, Never, 0);
+    counts[counts.size() - 1].origin_lo = cycle + 1;
+    counts[counts.size() - 1].origin_hi = cycle + 1 + DspReleaseLimit;
+    if (presetn && valid_due_ns > 1.0e17)
+      valid_due_ns = $realtime + dsp_settle_ns() + FrameLagNs;
+  end
+
+  always @(negedge presetn) begin : apb_reset_fall
+    apb_fall_ns  = $realtime;
+    valid_seen   = 1'b0;
+    valid_due_ns = 1.0e18;
+    count_serial++;
+  end
+
+  always @(posedge presetn) begin : apb_reset_rise
+    apb_rise_ns = $realtime;
+    if (!rst_dsp_n)
+      valid_due_ns = 1.0e18;
+    else if (dsp_rise_ns + real'(DspReleaseLimit) * dsp_period_ns <= $realtime)
+      valid_due_ns = $realtime + FrameLagNs;
+    else
+      valid_due_ns = dsp_rise_ns + dsp_settle_ns() + FrameLagNs;
+  end
+
+  function automatic bit dsp_low_at(input real at_ns);
+    return dsp_fall_ns <= at_ns && (dsp_rise_ns < dsp_fall_ns || dsp_rise_ns > at_ns);
+  endfunction
+
+  // Last clk_dsp edge at or before a time
+  function automatic longint cycle_at(input real at_ns);
+    longint found = cycle;
+
+    while (found > 0 && cycle - found < 1000 && edge_times[int'(found & 1023)] > at_ns)
+      found--;
+    return found;
+  endfunction
+
+  function automatic int count_index(input longint at_cycle);
+    int index = counts.size() - 1;
+
+    while (index > 0 && counts[index].start > at_cycle)
+      index--;
+    return index;
+  endfunction
+
+  function automatic void allow_count(input count_t count, input longint at_cycle);
+    longint lowest;
+    longint highest;
+
+    if (at_cycle < count.origin_hi)
+      frame_allowed[0] = 1'b1;
+    if (at_cycle >= count.origin_lo) begin
+      highest = (at_cycle - count.origin_lo) / FrameCycles;
+      lowest  = at_cycle >= count.origin_hi ? (at_cycle - count.origin_hi) / FrameCycles : 0;
+      for (longint f = lowest; f <= highest; f++)
+        frame_allowed[int'(f % 65536)] = 1'b1;
+    end
+  endfunction
+
+  // Indices the counter held from cycle first to cycle last
+  function automatic void allow_cycles(input longint first, input longint last, input bit newest_only);
+    frame_allowed.delete();
+    for (longint c = first; c <= last; c++) begin
+      int index = count_index(c);
+
+      if (newest_only && index != counts.size() - 1)
+        continue;
+      allow_count(counts[index], c);
+      if (!newest_only && index > 0 && c < counts[index].start + counts[index].grace)
+        allow_count(counts[index - 1], c);
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // FRAME and STATUS reads
+  // --------------------------------------------------------------------------
+
+  int  frame_reads         = 0;
+  int  frame_zero_reads    = 0;
+  int  frame_invalid_reads = 0;
+  int  frame_release_reads = 0;
+  int  frame_last          = -1;
+  int  frame_last_serial   = 0;
+  longint frame_last_start = 0;
+  real frame_edge_ns       = 0.0;
+  real status_one_ns       = -1.0e9;
+
+  // setup_edge_ns is the pclk edge that ends the setup cycle, or for an
+  // access that waited, the edge at which apb_pready rose.
+  function automatic void check_frame(input logic [31:0] value, input real setup_edge_ns, input bit newest_only);
+    real    setup_ns = setup_edge_ns - PclkPeriodNs;
+    int     index    = int'(value[15:0]);
+    bit     forced;
+    longint first;
+    longint last;
+    int     now_index;
+    int     behind;
+    int     current;
+    string  allowed  = "";
+
+    frame_reads++;
+    if (value[31:17] != 0)
+      fail($sformatf("FRAME read %08h has reserved bits set", value));
+
+    // DSP_RESET is set from the third pclk edge after rst_dsp_n falls. Its
+    // two-stage synchronizer holds it until at least the second edge after
+    // the release, so a setup cycle that starts at the first edge still sees it.
+    forced = dsp_low_at(setup_ns) &&
+             (dsp_fall_ns < setup_ns - 2.0 * PclkPeriodNs - 0.001 ||
+              (status_one_ns >= dsp_fall_ns && status_one_ns <= setup_ns));
+    if (!dsp_low_at(setup_ns) && dsp_rise_ns > dsp_fall_ns + 3.0 * PclkPeriodNs &&
+        setup_ns >= dsp_rise_ns && setup_ns < dsp_rise_ns + PclkPeriodNs - 0.001) begin
+      forced = 1'b1;
+      frame_release_reads++;
+    end
+    if (forced) begin
+      frame_zero_reads++;
+      if (index != 0)
+        fail($sformatf("FRAME read %08h with DSP_RESET set in its setup cycle", value));
+    end
+
+    // VALID
+    if (!value[16]) begin
+      frame_invalid_reads++;
+      if (index != 0)
+        fail($sformatf("FRAME read %08h, index without VALID", value));
+      if (valid_seen)
+        fail($sformatf("FRAME.VALID cleared without presetn, read %08h, setup from %0.2f ns, presetn %0.2f to %0.2f ns",
+                       value, setup_ns, apb_fall_ns, apb_rise_ns));
+      if (setup_ns >= valid_due_ns)
+        fail($sformatf("FRAME.VALID still clear %0.1f ns after its first refresh was due, setup from %0.2f ns",
+                       setup_ns - valid_due_ns, setup_ns));
+    end else if (apb_rise_ns > apb_fall_ns && dsp_fall_ns <= apb_rise_ns - PclkPeriodNs && dsp_low_at(setup_ns)) begin
+      fail($sformatf("FRAME.VALID set with rst_dsp_n low since before presetn rose, read %08h", value));
+    end
+    // A read that completed just before presetn fell is checked after it
+    if (value[16] && apb_fall_ns < setup_edge_ns + PclkPeriodNs)
+      valid_seen = 1'b1;
+    if (!value[16] || forced)
+      return;
+
+    // Index held within the lag bound
+    last  = cycle_at(setup_edge_ns);
+    first = cycle_at(setup_edge_ns - FrameLagNs);
+    allow_cycles(first, last, newest_only);
+    if (!frame_allowed.exists(index)) begin
+      foreach (frame_allowed[f])
+        allowed = {allowed, $sformatf(" %04h", f)};
+      fail($sformatf("FRAME read %08h, setup edge at cycle %0d, the counter held%s from cycle %0d%s", value, last,
+                     allowed, first, newest_only ? " in the restarted count" : ""));
+    end
+
+    // At most 6 behind a count that did not restart in the window
+    if (count_index(first) == count_index(last) && first >= counts[count_index(last)].origin_hi) begin
+      now_index = int'(((last - counts[count_index(last)].origin_hi) / FrameCycles) % 65536);
+      behind    = (now_index - index) & 16'hffff;
+      if (behind >= 16'h8000)
+        behind -= 65536;
+      if (behind > FrameLagFrames)
+        fail($sformatf("FRAME read %04h is %0d frames behind the counter", index, behind));
+    end
+
+    // Never older than the read before, within one count and with no presetn between
+    current = count_index(last);
+    if (count_index(first) == current && first >= counts[current].start + counts[current].grace &&
+        apb_fall_ns < setup_edge_ns + PclkPeriodNs) begin
+      if (frame_last >= 0 && frame_last_start == counts[current].start && frame_last_serial == count_serial &&
+          ((index - frame_last) & 16'hffff) >= 16'h8000)
+        fail($sformatf("FRAME went back from %04h to %04h", frame_last, index));
+      frame_last        = index;
+      frame_last_start  = counts[current].start;
+      frame_last_serial = count_serial;
+    end else begin
+      frame_last = -1;
+    end
+  endfunction
+
+  // Without back_to_back the read starts after the next pclk edge, otherwise
+  // it starts now, straight after an earlier access.
+  task automatic frame_read(output logic [31:0] value, input bit back_to_back = 1'b0, input bit newest_only = 1'b0,
+                            input logic [11:0] address = AddrFrame);
+    bit slave_error;
+
+    if (!back_to_back) begin
+      @(posedge pclk);
+      #(ApbDriveNs);
+    end
+    apb_transfer(1'b0, address, 32'h0, value, slave_error);
+    if (slave_error)
+      fail($sformatf("read of FRAME at %03h completed with pslverr", address));
+    frame_edge_ns = $realtime - ApbDriveNs - PclkPeriodNs;
+    check_frame(value, frame_edge_ns, newest_only);
+  endtask
+
+  task automatic status_read(output logic [31:0] status, input bit back_to_back = 1'b1);
+    bit  slave_error;
+    real setup_ns;
+
+    if (!back_to_back) begin
+      @(posedge pclk);
+      #(ApbDriveNs);
+    end
+    apb_transfer(1'b0, AddrStatus, 32'h0, status, slave_error);
+    if (slave_error)
+      fail("read of STATUS completed with pslverr");
+    setup_ns = $realtime - ApbDriveNs - 2.0 * PclkPeriodNs;
+
+    if (status[1]) begin
+      status_one_ns = setup_ns;
+    end else begin
+      if (dsp_low_at(setup_ns) && dsp_fall_ns < setup_ns - 2.0 * PclkPeriodNs - 0.001)
+        fail("STATUS.DSP_RESET clear three pclk cycles into rst_dsp_n");
+      if (!dsp_low_at(setup_ns) && dsp_rise_ns < setup_ns && presetn && apb_rise_ns < setup_ns &&
+          valid_due_ns > (setup_ns > apb_rise_ns ? setup_ns : apb_rise_ns) + FrameLagNs)
+        valid_due_ns = setup_ns + FrameLagNs;
+    end
+  endtask
+
+  task automatic frame_until_valid(output logic [31:0] value, input bit back_to_back = 1'b0);
+    frame_read(value, back_to_back);
+    for (int poll = 0; poll < 40 && !value[16]; poll++)
+      frame_read(value, 1'b1);
+    if (!value[16])
+      fail("FRAME.VALID never set");
+  endtask
+
+  // COMMIT_FRAME and COMMIT straight after a FRAME read, with idle pclk
+  // cycles between the read and the COMMIT_FRAME write
+  task automatic commit_at(input int target, input int idle_cycles = 0);
+    logic [31:0] unused;
+    bit          refused;
+
+    if (idle_cycles > 0) begin
+      repeat (idle_cycles) @(posedge pclk);
+      #(ApbDriveNs);
+    end
+    apb_transfer(1'b1, AddrCommitFrame, 32'(target & 16'hffff), unused, refused);
+    if (refused)
+      fail("COMMIT_FRAME write of a timed commit refused");
+    apb_transfer(1'b1, AddrCommit, CommitGo | CommitTimed, unused, refused);
+    if (refused)
+      fail("COMMIT write of a timed commit refused");
+  endtask
+
+  function automatic int timed_step(input int idle_cycles);
+    return TimedStep + int'($ceil(real'(idle_cycles) * PclkPeriodNs / (real'(FrameCycles) * dsp_period_ns) - 1.0e-9));
+  endfunction
+
+  // play_start accepted, so the count restarts
+  task automatic play_restart(output longint play_edge);
+    next_drive();
+    play_start = 1'b1;
+    play_edge  = cycle + 1;
+    count_restart(play_edge, play_edge + FrameStart, play_edge + FrameStart, FrameStart);
+    next_drive();
+    play_start = 1'b0;
+  endtask
+
+  // Cycle of the frame boundary that a pclk edge would end a setup cycle in,
+  // counted from the frame start of the newest count
+  function automatic int frame_phase_ahead(input real ahead_ns);
+    real    at_ns = $realtime + ahead_ns;
+    longint edges = at_ns < next_dsp_edge ? 0 : longint'($floor((at_ns - next_dsp_edge) / dsp_period_ns)) + 1;
+
+    return int'((cycle + edges - counts[counts.size() - 1].origin_lo) % FrameCycles);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // DAC valid changes
+  // --------------------------------------------------------------------------
+
+  typedef struct {
+    longint cycle;
+    bit     valid;
+  } change_t;
+
+  change_t valid_changes0[$];
+  change_t valid_changes1[$];
+  logic    valid_before0 = 1'b0;
+  logic    valid_before1 = 1'b0;
+
+  always @(posedge dsp_sample) begin : valid_change_record
+    change_t change;
+
+    change.cycle = cycle;
+    if (dac0_valid !== valid_before0) begin
+      change.valid = dac0_valid === 1'b1;
+      valid_changes0.push_back(change);
+    end
+    if (dac1_valid !== valid_before1) begin
+      change.valid = dac1_valid === 1'b1;
+      valid_changes1.push_back(change);
+    end
+    valid_before0 = dac0_valid;
+    valid_before1 = dac1_valid;
+  end
+
+  task automatic clear_changes();
+    valid_changes0.delete();
+    valid_changes1.delete();
+  endtask
+
+  // Exactly one change of dacN_valid, to level, in a cycle from lowest to highest
+  function automatic longint expect_change(input int port, input bit level, input longint lowest, input longint highest,
+                                           input string label);
+    change_t changes[$];
+
+    if (port == 0)
+      changes = valid_changes0;
+    else
+      changes = valid_changes1;
+
+    if (changes.size() != 1 || changes[0].valid != level || changes[0].cycle < lowest || changes[0].cycle > highest) begin
+      fail($sformatf("%s: dac%0d_valid expected to go %0b once in cycle %0d to %0d, %0d changes, first %0b in cycle %0d",
+                     label, port, level, lowest, highest, changes.size(),
+                     changes.size() > 0 ? changes[0].valid : 1'b0, changes.size() > 0 ? changes[0].cycle : -1));
+      return -1;
+    end
+    return changes[0].cycle;
+  endfunction
+
+  function automatic void expect_no_change(input int port, input string label);
+    change_t changes[$];
+
+    if (port == 0)
+      changes = valid_changes0;
+    else
+      changes = valid_changes1;
+
+    if (changes.size() != 0)
+      fail($sformatf("%s: dac%0d_valid went %0b in cycle %0d", label, port, changes[0].valid, changes[0].cycle));
+  endfunction
+
+  task automatic wait_until_cycle(input longint target);
+    while (cycle < target)
+      @(posedge dsp_drive);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // FRAME while stopped and across carries
+  // --------------------------------------------------------------------------
+
+  // Playback starts at the edge that applies ARM while play_start is held
+  // high, so a timed commit of ARM shows its boundary at the DAC ports.
+  task automatic timed_start(input logic [31:0] control, input string label, output longint play_edge);
+    logic [31:0] frame;
+    longint      lowest;
+    longint      highest;
+    longint      cleared;
+    longint      rise;
+    count_t      count;
+    int          target;
+
+    apb_write(AddrCtrl, control);
+    next_drive();
+    play_start = 1'b1;
+    clear_changes();
+    frame_until_valid(frame);
+    target = int'(frame[15:0]) + TimedStep;
+    commit_at(target);
+    count   = counts[counts.size() - 1];
+    lowest  = count.origin_lo + FrameCycles * target + StartLatency - 1;
+    highest = count.origin_hi + FrameCycles * target + StartLatency;
+    wait_pending_clear(highest + 400, cleared);
+    wait_until_cycle(highest + 2);
+    next_drive();
+    play_start = 1'b0;
+    rise = expect_change(control[5] ? 1 : 0, 1'b1, lowest, highest, label);
+    play_edge = rise - StartLatency;
+    count_restart(play_edge, play_edge + FrameStart, play_edge + FrameStart, FrameStart);
+    $display("%s: FRAME %04h, ARM applied at frame %04h, first sample %0d cycles after the rst_dsp_n release",
+             label, frame[15:0], target, rise - count.origin_lo + 1);
+  endtask
+
+  // Reads run back to back from 4 frames before the carry into index carry
+  // until the read after it.
+  task automatic read_across(input longint play_edge, input int carry);
+    logic [31:0] frame;
+    bit          below = 1'b0;
+    bit          above = 1'b0;
+
+    wait_until_cycle(play_edge + FrameStart + FrameCycles * (carry - 4));
+    frame_read(frame);
+    for (int read = 0; read < 40; read++) begin
+      if (int'(frame[15:0]) < carry)
+        below = 1'b1;
+      else
+        above = 1'b1;
+      if (int'(frame[15:0]) >= carry + 2)
+        break;
+      frame_read(frame, 1'b1);
+    end
+    if (!below || !above)
+      fail($sformatf("reads across the carry into %04h missed a side", carry));
+  endtask
+
+  task automatic check_frame_stopped_and_carries();
+    logic [31:0] frame;
+    longint      play_edge;
+
+    clean_start();
+
+    // Stopped count from the rst_dsp_n release
+    for (int read = 0; read < 24; read++) begin
+      frame_read(frame);
+      repeat (read % 4) @(posedge pclk);
+    end
+
+    // Timed ARM while stopped, then port 1 off again
+    timed_start(32'h0000_0021, "timed start from the stopped count", play_edge);
+    apb_write(AddrCtrl, 32'h0000_0001);
+    commit_wait();
+
+    for (int carry = 16'h0100; carry <= CarryLast; carry *= 2)
+      read_across(play_edge, carry);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Timed commits at FRAME + k
+  // --------------------------------------------------------------------------
+
+  // Port 1 is switched at frame FRAME + k, where its first or last valid
+  // sample shows the boundary. Each read is started at a pclk edge that
+  // gives a new pair of frame cycle and handshake round cycle, the round
+  // being counted in pclk edges from the presetn release.
+  task automatic check_timed_commit_phases();
+    longint play_edge;
+    bit     hit[4][RoundCycles][FrameCycles];
+    int     frame_hits[4];
+    int     pair_hits;
+
+    clean_start();
+    apb_write(AddrCtrl, 32'h0000_0001);
+    commit_wait();
+    play_restart(play_edge);
+    wait_cycles(4 * FrameCycles);
+    foreach (hit[i, r, p])
+      hit[i][r][p] = 1'b0;
+
+    for (int trial = 0; trial < 144; trial++) begin
+      int          idle   = trial < 96 ? 0 : 1 + (trial - 96) / 16;
+      bit          enable = trial % 2 == 0;
+      int          step   = timed_step(idle);
+      int          round;
+      int          phase;
+      logic [31:0] frame;
+      longint      boundary;
+      longint      cleared;
+      string       label;
+
+      apb_write(AddrCtrl, enable ? 32'h0000_0021 : 32'h0000_0001);
+      for (int tries = 0; tries < 80; tries++) begin
+        @(posedge pclk);
+        round = (apb_edges + 1) % RoundCycles;
+        phase = frame_phase_ahead(PclkPeriodNs);
+        if (!hit[idle][round][phase] && (idle == 0 || !hit[idle][0][phase]))
+          break;
+      end
+      hit[idle][round][phase] = 1'b1;
+      if (idle > 0)
+        hit[idle][0][phase] = 1'b1;
+
+      #(ApbDriveNs);
+      clear_changes();
+      frame_read(frame, 1'b1);
+      if (!frame[16])
+        fail("FRAME.VALID clear in playback");
+      commit_at(int'(frame[15:0]) + step, idle);
+      boundary = play_edge + StartLatency + FrameCycles * (int'(frame[15:0]) + step);
+      label = $sformatf("timed commit at FRAME %04h + %0d, %0d idle cycles, frame cycle %0d, round cycle %0d",
+                        frame[15:0], step, idle, phase, round);
+      wait_pending_clear(boundary + 400, cleared);
+      if (cleared < boundary - StartLatency)
+        fail($sformatf("%s: PENDING cleared before the boundary", label));
+      wait_until_cycle(boundary + 4);
+      void'(expect_change(1, enable, boundary, boundary, label));
+      expect_no_change(0, label);
+    end
+
+    pair_hits = 0;
+    for (int r = 0; r < RoundCycles; r++)
+      for (int p = 0; p < FrameCycles; p++)
+        pair_hits += hit[0][r][p];
+    foreach (frame_hits[i]) begin
+      frame_hits[i] = 0;
+      for (int p = 0; p < FrameCycles; p++)
+        frame_hits[i] += hit[i][0][p];
+    end
+    $display("timed commits: %0d of %0d frame and round cycle pairs back to back, %0d, %0d and %0d frame cycles with 1 to 3 idle cycles",
+             pair_hits, RoundCycles * FrameCycles, frame_hits[1], frame_hits[2], frame_hits[3]);
+    if (pair_hits < RoundCycles * FrameCycles || frame_hits[1] < FrameCycles || frame_hits[2] < FrameCycles ||
+        frame_hits[3] < FrameCycles)
+      fail("timed commit trials left a frame or round cycle out");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // FRAME across play_start restarts
+  // --------------------------------------------------------------------------
+
+  task automatic check_frame_restarts();
+    logic [31:0] frame;
+    logic [31:0] status;
+    longint      play_edge;
+    longint      ignored;
+
+    clean_start();
+    apb_write(AddrCtrl, 32'h0000_0001);
+    commit_wait();
+    play_restart(play_edge);
+    read_across(play_edge, 16'h0100);
+
+    // play_start while running is ignored
+    play(ignored);
+    repeat (12)
+      frame_read(frame, 1'b1);
+
+    // Restarts stepped by 5 clk_dsp cycles over a round
+    for (int trial = 0; trial < 13; trial++) begin
+      real running_edge_ns;
+      int  polls = 0;
+
+      apb_write(AddrCtrl, 32'h0000_0000);
+      commit_wait();
+      apb_write(AddrCtrl, 32'h0000_0001);
+      commit_wait();
+      wait_cycles(FrameCycles * 24);
+
+      do
+        @(posedge pclk);
+      while ((apb_edges + 1) % RoundCycles != 0);
+      fork
+        begin
+          #(ApbDriveNs);
+          repeat (10)
+            frame_read(frame, 1'b1);
+        end
+        begin
+          #(20.0 + 5.0 * real'(trial) * dsp_period_ns);
+          play_restart(play_edge);
+        end
+      join
+
+      // A read 9 pclk cycles after RUNNING reads 1 shows only the new count
+      do begin
+        status_read(status, 1'b0);
+        polls++;
+      end while (!status[3] && polls < 20);
+      if (!status[3])
+        fail("STATUS.RUNNING never set after play_start");
+      running_edge_ns = $realtime - ApbDriveNs - PclkPeriodNs;
+      repeat (7)
+        @(posedge pclk);
+      #(ApbDriveNs);
+      frame_read(frame, 1'b1, 1'b1);
+      if (frame_edge_ns - running_edge_ns < 9.0 * PclkPeriodNs - 0.01)
+        fail($sformatf("FRAME read %0.2f ns after RUNNING, not 9 pclk cycles", frame_edge_ns - running_edge_ns));
+      repeat (4)
+        frame_read(frame, 1'b1, 1'b1);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // FRAME around the resets
+  // --------------------------------------------------------------------------
+
+  // STATUS and FRAME read in turn while rst_dsp_n falls at steps across a
+  // pclk cycle
+  task automatic check_frame_in_dsp_reset();
+    logic [31:0] value;
+    longint      play_edge;
+
+    clean_start();
+    apb_write(AddrCtrl, 32'h0000_0001);
+    commit_wait();
+    play_restart(play_edge);
+    wait_cycles(FrameCycles * 40);
+
+    for (int trial = 0; trial < 10; trial++) begin
+      int zero_before = frame_zero_reads;
+
+      @(posedge pclk);
+      fork
+        begin
+          #(ApbDriveNs);
+          repeat (20) begin
+            status_read(value);
+            frame_read(value, 1'b1);
+          end
+        end
+        begin
+          #(3.0 * PclkPeriodNs + 0.2 + 1.03 * real'(trial));
+          reset_now(1'b1, 1'b0, 100.0);
+        end
+      join
+      if (frame_zero_reads == zero_before)
+        fail($sformatf("rst_dsp_n trial %0d: no FRAME read met DSP_RESET", trial));
+
+      commit_wait();
+      play_restart(play_edge);
+      wait_cycles(FrameCycles * 24);
+    end
+  endtask
+
+  task automatic check_frame_first_access();
+    logic [31:0] value;
+    logic [31:0] status;
+    longint      play_edge;
+    longint      boundary;
+    longint      cleared;
+    int          target;
+    bit          invalid_seen;
+
+    // Both resets, rst_dsp_n released first
+    reset_now(1'b1, 1'b1);
+    frame_until_valid(value, 1'b1);
+    timed_start(32'h0000_0031, "timed start after both resets", play_edge);
+    wait_cycles(FrameCycles * 30);
+
+    // rst_dsp_n alone in playback
+    reset_now(1'b1, 1'b0);
+    frame_read(value, 1'b1);
+    if (!value[16])
+      fail("FRAME.VALID clear in the first read after rst_dsp_n");
+    wait_dsp_ready();
+    timed_start(32'h0000_0031, "timed start after rst_dsp_n", play_edge);
+    wait_cycles(FrameCycles * 30);
+
+    // presetn alone in playback, and a timed stop from the first VALID read
+    clear_changes();
+    reset_now(1'b0, 1'b1);
+    frame_read(value, 1'b1);
+    invalid_seen = !value[16];
+    for (int poll = 0; poll < 20 && !value[16]; poll++)
+      frame_read(value, 1'b1);
+    target = int'(value[15:0]) + TimedStep;
+    commit_at(target);
+    boundary = play_edge + StartLatency + FrameCycles * target;
+    wait_pending_clear(boundary + 400, cleared);
+    wait_until_cycle(boundary + 4);
+    void'(expect_change(0, 1'b0, boundary, boundary, "timed stop after presetn"));
+    void'(expect_change(1, 1'b0, boundary, boundary, "timed stop after presetn"));
+    $display("presetn alone: first FRAME read %s", invalid_seen ? "with VALID clear" : "already VALID");
+
+    // Both resets, presetn released first, so VALID waits for the clk_dsp side
+    clear_of_edges();
+    rst_dsp_n = 1'b0;
+    presetn   = 1'b0;
+    fork
+      begin
+        #(apb_reset_ns);
+        clear_of_edges();
+        presetn = 1'b1;
+        #(150.0);
+        clear_of_edges();
+        rst_dsp_n = 1'b1;
+        dsp_release_cycle = cycle;
+      end
+      begin
+        #(apb_reset_ns + 0.5);
+        frame_read(value, 1'b1);
+        if (value !== 32'h0)
+          fail($sformatf("first FRAME read after presetn with rst_dsp_n low gave %08h", value));
+        apb_write(AddrCtrl, 32'h0000_0011);
+      end
+    join
+    next_drive();
+    play_start = 1'b1;
+    @(posedge pclk);
+    #(ApbDriveNs);
+    for (int poll = 0; poll < 40; poll++) begin
+      status_read(status);
+      frame_read(value, 1'b1);
+      if (value[16])
+        break;
+    end
+    if (!value[16])
+      fail("FRAME.VALID never set after both resets");
+    clear_changes();
+    target = int'(value[15:0]) + TimedStep;
+    commit_at(target);
+    begin
+      count_t count = counts[counts.size() - 1];
+      longint lowest  = count.origin_lo + FrameCycles * target + StartLatency - 1;
+      longint highest = count.origin_hi + FrameCycles * target + StartLatency;
+      longint rise;
+
+      wait_pending_clear(highest + 400, cleared);
+      wait_until_cycle(highest + 2);
+      next_drive();
+      play_start = 1'b0;
+      rise = expect_change(0, 1'b1, lowest, highest, "timed start from the first VALID read after both resets");
+      count_restart(rise - StartLatency, rise - StartLatency + FrameStart, rise - StartLatency + FrameStart, FrameStart);
+    end
+    repeat (6)
+      frame_read(value);
+  endtask
+
+  // rst_dsp_n after the write with GO of a timed commit, before its boundary
+  task automatic check_frame_commit_cancel();
+    real offsets[] = '{1.0, 24.0, 47.0, 70.0, 93.0, 116.0};
+
+    foreach (offsets[k]) begin
+      logic [31:0] value;
+      longint      play_edge;
+      longint      boundary;
+      longint      cleared;
+      int          target;
+      string       label = $sformatf("rst_dsp_n %0.0f ns after a timed GO", offsets[k]);
+
+      clean_start();
+      apb_write(AddrCtrl, 32'h0000_0001);
+      commit_wait();
+      play_restart(play_edge);
+      wait_cycles(FrameCycles * 20);
+      apb_write(AddrCtrl, 32'h0000_0021);
+
+      frame_until_valid(value);
+      target = int'(value[15:0]) + 2 * TimedStep;
+      commit_at(target);
+      boundary = play_edge + FrameStart + FrameCycles * target;
+      clear_changes();
+      #(offsets[k] - ApbDriveNs);
+      reset_now(1'b1, 1'b0);
+      if (cycle_at(dsp_fall_ns) + 2 >= boundary)
+        fail($sformatf("%s: the reset came after the boundary", label));
+
+      apb_expect(AddrCommit, 32'h0000_0001, 32'h0);
+      wait_pending_clear(cycle + 400, cleared);
+      wait_dsp_ready();
+
+      // Nothing applies later in the new count, although play_start is held
+      next_drive();
+      play_start = 1'b1;
+      wait_until_cycle(counts[counts.size() - 1].origin_hi + FrameCycles * (target + 4) + StartLatency);
+      next_drive();
+      play_start = 1'b0;
+      expect_no_change(0, label);
+      expect_no_change(1, label);
+      apb_expect(AddrStatus, StatusPending | StatusArmed | StatusRunning, 32'h0);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Minimum resets across the frame handshake
+  // --------------------------------------------------------------------------
+
+  // presetn first, released mid-cycle, so that the handshake rounds start at
+  // a known pclk edge. The reset under test then falls offset_ns after the
+  // edge that starts the fourth round.
+  task automatic frame_reset_trial(input int kind, input real offset_ns);
+    logic [31:0] value;
+
+    presetn_release_before_edge(5.0);
+    while (apb_edges < 12)
+      @(posedge pclk);
+    fork
+      begin
+        #(ApbDriveNs);
+        repeat (12) begin
+          status_read(value);
+          frame_read(value, 1'b1);
+        end
+      end
+      begin
+        while (apb_edges < 3 * RoundCycles)
+          @(posedge pclk);
+        #(offset_ns);
+        reset_now(kind[0], kind[1]);
+      end
+    join
+    if (!value[16])
+      fail($sformatf("%s %0.2f ns into a round: FRAME.VALID clear at the end", reset_name(kind), offset_ns));
+  endtask
+
+  task automatic check_frame_reset_sweep();
+    clean_start();
+    for (int step = 0; step < 64; step++)
+      frame_reset_trial(1, 0.3 + real'(step) * dsp_period_ns);
+    for (int step = 0; step < 24; step++)
+      frame_reset_trial(2, 0.3 + 2.5 * real'(step));
+    for (int step = 0; step < 24; step++)
+      frame_reset_trial(3, 0.3 + 2.5 * real'(step));
+  endtask
+
   task automatic run_sequences(string name);
     case (name)
       "r7_commit_resets": begin
@@ -1675,10 +2558,23 @@
       end
       "r8_resets": begin
         check_resets_in_traffic();
+        check_frame_in_dsp_reset();
+        check_frame_first_access();
+        check_frame_commit_cancel();
       end
       "reset_edges": begin
         check_apb_after_presetn();
         check_words_after_dsp_release();
+        check_frame_reset_sweep();
+      end
+      "r1_channels": begin
+        check_timed_commit_phases();
+      end
+      "r3_restart": begin
+        check_frame_restarts();
+      end
+      "idle": begin
+        check_frame_stopped_and_carries();
       end
       default: ;
     endcase
@@ -1708,6 +2604,9 @@
       if (case_name == "workload")
         report_workload();
       run_sequences(case_name);
+      if (frame_reads > 0)
+        $display("FRAME reads %0d, %0d of them with DSP_RESET set (%0d just after the release), %0d with VALID clear",
+                 frame_reads, frame_zero_reads, frame_release_reads, frame_invalid_reads);
     end
 
     finish_run();
