// ============================================================================
// rishi_acq_gates_tb.sv  Stream clock gate check around rishi_acq
// ============================================================================

`timescale 1ns/1ps

module rishi_acq_gates_tb;

  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_last;
  logic        report_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [63:0] bist_dout;

  rishi_acq dut (.*);

  rishi_acq_bench #(.LANES(1)) bench (.*);

  // ==========================================================================
  // Magnitude-accumulate stream gate
  // ==========================================================================

  // The unit is idle from the cycle after it writes the last word of a bin
  // (word 16b + 15) until the next stage-10 output reaches it. Idle stretches
  // cut short by an abort or a reset are not checked.
  bit          stream_idle   = 1'b0;
  int unsigned idle_cycles   = 0;
  int unsigned reset_cycles  = 0;
  int unsigned bins_written  = 0;
  int unsigned gate_errors   = 0;

  function automatic void gate_fail(string message);
    gate_errors++;
    if (gate_errors <= 6)
      $display("ERROR %t  %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (!dut.u_mag_accum.rst_n) begin
      reset_cycles++;
      stream_idle = 1'b0;
      if (!dut.u_mag_accum.u_stream_gate.enable)
        gate_fail("stream clock gate closed while the clk domain is held in reset");
    end else begin
      if (dut.u_mag_accum.inverse_valid) begin
        stream_idle = 1'b0;
      end else if (stream_idle) begin
        idle_cycles++;
        if (dut.u_mag_accum.u_stream_gate.enable)
          gate_fail("stream clock gate open while the magnitude-accumulate unit is idle");
      end

      if (dut.u_mag_accum.hypothesis_enable && dut.u_mag_accum.hypothesis_write &&
          dut.u_mag_accum.hypothesis_address[3:0] == 4'd15) begin
        bins_written++;
        stream_idle = 1'b1;
      end
    end
  end

  // A run in which the unit never went idle after a bin checks nothing
  final begin
    $display("stream gate: %0d bins, %0d idle cycles, %0d reset cycles checked",
             bins_written, idle_cycles, reset_cycles);
    if (gate_errors > 0)
      $display("BENCH FAIL (stream clock gate, %0d errors)", gate_errors);
    else if (idle_cycles == 0 || reset_cycles == 0)
      $display("BENCH FAIL (stream clock gate never checked)");
  end

endmodule
