// ============================================================================
// xcheck_tb.sv  Four-state check of rishi_acq control outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Stimulus and ports
  // ==========================================================================

  reg         clk           = 1'b0;
  reg         pclk          = 1'b0;
  reg         rst_n_d       = 1'b1;
  reg         presetn_d     = 1'b1;
  reg         tvalid_d      = 1'b0;
  reg  [31:0] tdata_d       = 32'h0;
  reg         ready_d       = 1'b1;
  reg         psel_d        = 1'b0;
  reg         penable_d     = 1'b0;
  reg         pwrite_d      = 1'b0;
  reg  [11:0] paddr_d       = 12'h0;
  reg  [31:0] pwdata_d      = 32'h0;
  reg         scan_en_d     = 1'b0;
  reg         test_mode_d   = 1'b0;
  reg  [7:0]  scan_in_d     = 8'h0;
  reg         bist_en_d     = 1'b0;
  reg  [2:0]  bist_sel_d    = 3'h0;
  reg         bist_men_d    = 1'b0;
  reg         bist_wen_d    = 1'b0;
  reg         bist_ren_d    = 1'b0;
  reg  [7:0]  bist_addr_d   = 8'h0;
  reg  [63:0] bist_din_d    = 64'h0;
  reg  [63:0] bist_bm_d     = 64'h0;

  // An input named by +undriven= is left floating to show that the check
  // catches an unknown that reaches the outputs
  string     undriven = "";
  reg [20:0] floating = 21'h0;

  wire        rst_n         = floating[0]                   ? 1'bz  : rst_n_d;
  wire        presetn       = floating[1]                   ? 1'bz  : presetn_d;
  wire        s_axis_tvalid = floating[2]                   ? 1'bz  : tvalid_d;
  wire [31:0] s_axis_tdata  = floating[3]                   ? 32'bz : tdata_d;
  wire        report_ready  = floating[4]                   ? 1'bz  : ready_d;
  wire        apb_psel      = floating[5]                   ? 1'bz  : psel_d;
  wire        apb_penable   = floating[6]                   ? 1'bz  : penable_d;
  wire        apb_pwrite    = floating[7]                   ? 1'bz  : pwrite_d;
  wire [11:0] apb_paddr     = floating[8]                   ? 12'bz : paddr_d;
  wire [31:0] apb_pwdata    = floating[9]                   ? 32'bz : pwdata_d;
  wire        scan_en       = floating[10]                  ? 1'bz  : scan_en_d;
  wire        test_mode     = floating[11]                  ? 1'bz  : test_mode_d;
  wire [7:0]  scan_in       = floating[12]                  ? 8'bz  : scan_in_d;
  wire        bist_en       = floating[13]                  ? 1'bz  : bist_en_d;
  wire [2:0]  bist_sel      = floating[14]                  ? 3'bz  : bist_sel_d;
  wire        bist_men      = floating[15]                  ? 1'bz  : bist_men_d;
  wire        bist_wen      = floating[16]                  ? 1'bz  : bist_wen_d;
  wire        bist_ren      = floating[17]                  ? 1'bz  : bist_ren_d;
  wire [7:0]  bist_addr     = floating[18]                  ? 8'bz  : bist_addr_d;
  wire [63:0] bist_din      = floating[19]                  ? 64'bz : bist_din_d;
  wire [63:0] bist_bm       = floating[20]                  ? 64'bz : bist_bm_d;

  wire        report_valid;
  wire [63:0] report_data;
  wire        report_last;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [7:0]  scan_out;
  wire [63:0] bist_dout;

`ifdef RISHI_ACQ_L2
  rishi_acq_l2 dut (
`else
  rishi_acq dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_last   (report_last),
    .report_ready  (report_ready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout)
  );

  always #3.65 clk = ~clk;

  initial begin
    #6.1;
    forever #10.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  integer errors   = 0;
  reg     checking = 1'b0;

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR %0t ps  %0s is %0h after reset", $time, name, value);
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      if ($isunknown(report_valid)) report_unknown("report_valid", report_valid);
      if ($isunknown(report_last))  report_unknown("report_last", report_last);
      if ($isunknown(scan_out))     report_unknown("scan_out", scan_out);
    end

  always @(negedge pclk)
    if (checking) begin
      if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(irq))         report_unknown("irq", irq);
    end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(negedge pclk);
      psel_d    = 1'b1;
      penable_d = 1'b0;
      pwrite_d  = write;
      paddr_d   = address;
      pwdata_d  = data;
      @(negedge pclk);
      penable_d = 1'b1;
      waits     = 0;
      #8.0;
      while (apb_pready !== 1'b1 && waits < 50) begin
        @(negedge pclk);
        #8.0;
        waits = waits + 1;
      end
      if (apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0t ps  no apb_pready for 0x%03h", $time, address);
      end
      @(negedge pclk);
      psel_d    = 1'b0;
      penable_d = 1'b0;
    end
  endtask

  task bist_access(input write, input [7:0] address, input [63:0] data);
    begin
      @(negedge clk);
      bist_sel_d  = 3'd6;
      bist_men_d  = 1'b1;
      bist_wen_d  = write;
      bist_ren_d  = !write;
      bist_addr_d = address;
      bist_din_d  = data;
      bist_bm_d   = {64{1'b1}};
      @(negedge clk);
      bist_men_d  = 1'b0;
      bist_wen_d  = 1'b0;
      bist_ren_d  = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : stimulus
    integer i;
    if ($value$plusargs("undriven=%s", undriven)) begin
      if (undriven == "rst_n")
        floating[0] = 1'b1;
      else if (undriven == "presetn")
        floating[1] = 1'b1;
      else if (undriven == "s_axis_tvalid")
        floating[2] = 1'b1;
      else if (undriven == "s_axis_tdata")
        floating[3] = 1'b1;
      else if (undriven == "report_ready")
        floating[4] = 1'b1;
      else if (undriven == "apb_psel")
        floating[5] = 1'b1;
      else if (undriven == "apb_penable")
        floating[6] = 1'b1;
      else if (undriven == "apb_pwrite")
        floating[7] = 1'b1;
      else if (undriven == "apb_paddr")
        floating[8] = 1'b1;
      else if (undriven == "apb_pwdata")
        floating[9] = 1'b1;
      else if (undriven == "scan_en")
        floating[10] = 1'b1;
      else if (undriven == "test_mode")
        floating[11] = 1'b1;
      else if (undriven == "scan_in")
        floating[12] = 1'b1;
      else if (undriven == "bist_en")
        floating[13] = 1'b1;
      else if (undriven == "bist_sel")
        floating[14] = 1'b1;
      else if (undriven == "bist_men")
        floating[15] = 1'b1;
      else if (undriven == "bist_wen")
        floating[16] = 1'b1;
      else if (undriven == "bist_ren")
        floating[17] = 1'b1;
      else if (undriven == "bist_addr")
        floating[18] = 1'b1;
      else if (undriven == "bist_din")
        floating[19] = 1'b1;
      else if (undriven == "bist_bm")
        floating[20] = 1'b1;
      else begin
        $display("ERROR no input %0s", undriven);
        errors = errors + 1;
      end
      $display("input %0s left undriven", undriven);
    end

    // Both resets, asserted with edges so that asynchronous resets act
    #5.0;
    rst_n_d   = 1'b0;
    presetn_d = 1'b0;
    #200.0;
    rst_n_d   = 1'b1;
    presetn_d = 1'b1;
    repeat (20) @(negedge pclk);
    checking = 1'b1;

    // Register accesses, local and across the crossing
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b1, 12'h008, 32'h7);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b0, 12'h110, 32'h0);
    apb_access(1'b0, 12'h7F0, 32'h0);

    // Samples while acquisition is off
    for (i = 0; i < 16; i = i + 1) begin
      @(negedge clk);
      tvalid_d = 1'b1;
      tdata_d  = 32'h0123_4567 * (i + 1);
      @(negedge clk);
      tvalid_d = 1'b0;
      repeat (6) @(negedge clk);
    end

    // BIST write and read of the capture bank
    @(negedge clk);
    bist_en_d = 1'b1;
    repeat (2) @(negedge clk);
    bist_access(1'b1, 8'h21, 64'h0123_4567_89AB_CDEF);
    bist_access(1'b0, 8'h21, 64'h0);
    if ($isunknown(bist_dout)) report_unknown("bist_dout", bist_dout);
    else if (bist_dout !== 64'h0123_4567_89AB_CDEF) begin
      errors = errors + 1;
      $display("ERROR %0t ps  bist_dout reads %h after a BIST read", $time, bist_dout);
    end
    repeat (2) @(negedge clk);
    bist_en_d = 1'b0;
    repeat (200) @(negedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL (%0d errors)", errors);
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
