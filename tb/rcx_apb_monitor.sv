// ============================================================================
// rcx_apb_monitor.sv  APB ready and commit rules at the ports
// ============================================================================

`timescale 1ns / 1ps

module rcx_apb_monitor (
  input  logic        sample,
  input  logic        presetn,
  input  logic        rst_dsp_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);

  localparam int ReleaseCycles = 5;
  localparam int WaitLimit     = 8;

  int edges_since_release = 0;
  int waits               = 0;

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL %0t ps apb: %s", $time, message);
  endfunction

  // Sampled just ahead of each pclk edge, so the values are those the edge takes
  always @(posedge sample) begin
    if (!presetn) begin
      edges_since_release = 0;
      waits = 0;
      if (apb_pready)
        report("apb_pready high while presetn is low");
    end else begin
      edges_since_release++;

      if (apb_psel && apb_penable && !apb_pready) begin
        waits++;
        if (edges_since_release > ReleaseCycles)
          report($sformatf("wait state at pclk edge %0d after presetn release", edges_since_release));
        if (waits == WaitLimit)
          report($sformatf("access waited %0d pclk cycles", waits));
      end else begin
        waits = 0;
      end
    end
  end

  // ==========================================================================
  // Staged set held while a commit is pending
  // ==========================================================================

  // The shadow registers take the staged bus under a bounded delay rather than
  // a synchronizer, which is safe only while no write reaches the staged set.
  // A commit counts as pending from its accepted write until a read shows
  // PENDING clear, presetn, or the end of a clk_dsp reset, which cancels it.
  bit commit_open = 1'b0;
  bit dsp_reset_seen = 1'b0;

  function automatic bit staged_address(logic [11:0] address);
    return address[11:2] == 10'h000 || address[11:2] == 10'h003 ||
           (address[11:2] >= 10'h010 && address[11:2] <= 10'h017) ||
           (address[11:2] >= 10'h020 && address[11:2] <= 10'h027) ||
           address[11:2] == 10'h030 || address[11:2] == 10'h031;
  endfunction

  always @(posedge sample) begin
    if (!presetn) begin
      commit_open = 1'b0;
    end else begin
      if (!rst_dsp_n) begin
        dsp_reset_seen = 1'b1;
      end else if (dsp_reset_seen) begin
        dsp_reset_seen = 1'b0;
        commit_open    = 1'b0;
      end

      if (apb_psel && apb_penable && apb_pready) begin
        if (apb_pwrite && (staged_address(apb_paddr) || apb_paddr[11:2] == 10'h001)) begin
          if (commit_open && !apb_pslverr)
            report($sformatf("write %08h to %03h accepted while a commit is pending", apb_pwdata, apb_paddr));
          if (apb_paddr[11:2] == 10'h001 && apb_pwdata[0] && !apb_pslverr)
            commit_open = 1'b1;
        end
        if (!apb_pwrite && (apb_paddr[11:2] == 10'h001 || apb_paddr[11:2] == 10'h002)) begin
          if (apb_prdata[0] && !commit_open)
            report($sformatf("PENDING read from %03h with no commit in progress", apb_paddr));
          if (!apb_prdata[0])
            commit_open = 1'b0;
        end
      end
    end
  end

endmodule
