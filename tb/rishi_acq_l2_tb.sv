// ============================================================================
// rishi_acq_l2_tb.sv  Top-level testbench of rishi_acq_l2
// ============================================================================

`timescale 1ns/1ps

module rishi_acq_l2_tb;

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

  rishi_acq_l2 dut (.*);

  rishi_acq_bench #(.LANES(2)) bench (.*);

endmodule
