// ============================================================================
// rcx_dac_monitor.sv  DAC port rules that hold in every cycle
// ============================================================================

`timescale 1ns / 1ps

module rcx_dac_monitor #(
  parameter int PORT = 0
) (
  input  logic        sample,
  input  longint      cycle,
  input  logic        rst_dsp_n,
  input  logic        dac_valid,
  input  logic [13:0] dac_i,
  input  logic [13:0] dac_q,
  output int          errors
);

  localparam int ResetCycles = 4;

  int edges_in_reset = 0;
  int reported       = 0;
  bit active         = 1'b0;

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    if (reported < 10)
      $display("BENCH FAIL cycle %0d dac%0d: %s", cycle, PORT, message);
    reported++;
  endfunction

  // Nothing is judged until the first reset has had its minimum time to act
  always @(posedge sample) begin
    if (active && !dac_valid && (dac_i !== 14'd0 || dac_q !== 14'd0))
      report($sformatf("sample %0d, %0d while dac%0d_valid is low", $signed(dac_i), $signed(dac_q), PORT));

    // Edge n after the fall ends cycle n - 1
    if (!rst_dsp_n) begin
      edges_in_reset++;
      if (edges_in_reset > ResetCycles) begin
        active = 1'b1;
        if (dac_valid)
          report($sformatf("dac%0d_valid high %0d cycles into rst_dsp_n", PORT, edges_in_reset - 1));
      end
    end else begin
      edges_in_reset = 0;
    end
  end

endmodule
