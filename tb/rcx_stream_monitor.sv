// ============================================================================
// rcx_stream_monitor.sv  Stream ready and flag rules around rst_dsp_n
// ============================================================================

`timescale 1ns / 1ps

module rcx_stream_monitor (
  input  logic       sample,
  input  longint     cycle,
  input  logic       rst_dsp_n,
  input  logic       s_axis_tvalid,
  input  logic       s_axis_tready,
  input  logic [7:0] fifo_below_half,
  output int         errors
);

  localparam int ReadyCycles = 8;
  localparam int FlagCycles  = 4;

  int edges_since_release = 0;
  int edges_in_reset      = 0;
  bit ready_seen          = 0;

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL cycle %0d stream: %s", cycle, message);
  endfunction

  // Sampled just ahead of each clk_dsp edge
  always @(posedge sample) begin
    if (!rst_dsp_n) begin
      edges_since_release = 0;
      ready_seen = 0;
      edges_in_reset++;
      if (s_axis_tvalid && s_axis_tready)
        report("word accepted while rst_dsp_n is low");
      else if (s_axis_tready)
        report("s_axis_tready high while rst_dsp_n is low");

      // Edge n after the fall ends cycle n - 1
      if (edges_in_reset > FlagCycles && fifo_below_half !== 8'hff)
        report($sformatf("fifo_below_half %02h %0d cycles into rst_dsp_n", fifo_below_half, edges_in_reset - 1));
    end else if (edges_since_release <= ReadyCycles) begin
      edges_in_reset = 0;
      edges_since_release++;
      ready_seen |= s_axis_tready;

      // Edge n follows cycle n - 1, so this is the end of cycle 8
      if (edges_since_release == ReadyCycles + 1) begin
        if (!ready_seen)
          report($sformatf("s_axis_tready not high within %0d cycles of rst_dsp_n release", ReadyCycles));
        if (fifo_below_half !== 8'hff)
          report($sformatf("fifo_below_half %02h after rst_dsp_n release", fifo_below_half));
      end
    end else begin
      edges_in_reset = 0;
    end
  end

endmodule
