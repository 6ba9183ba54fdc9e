// ============================================================================
// mutant_trace_tb.sv  Port comparison of rishi_acq and a mutated copy
// ============================================================================

`timescale 1ns/1ps

module mutant_trace_tb;

  // ==========================================================================
  // Shared inputs and both sets of outputs
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        pclk          = 1'b0;
  logic        rst_n         = 1'b0;
  logic        presetn       = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        report_ready  = 1'b1;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic        bist_en       = 1'b0;
  logic [2:0]  bist_sel      = '0;
  logic        bist_men      = 1'b0;
  logic        bist_wen      = 1'b0;
  logic        bist_ren      = 1'b0;
  logic [7:0]  bist_addr     = '0;
  logic [63:0] bist_din      = '0;
  logic [63:0] bist_bm       = '0;

  logic        rtl_report_valid,  mutant_report_valid;
  logic [63:0] rtl_report_data,   mutant_report_data;
  logic        rtl_report_last,   mutant_report_last;
  logic [31:0] rtl_apb_prdata,    mutant_apb_prdata;
  logic        rtl_apb_pready,    mutant_apb_pready;
  logic        rtl_apb_pslverr,   mutant_apb_pslverr;
  logic        rtl_irq,           mutant_irq;
  logic [7:0]  rtl_scan_out,      mutant_scan_out;
  logic [63:0] rtl_bist_dout,     mutant_bist_dout;

  rishi_acq rtl (
    .clk, .rst_n, .s_axis_tvalid, .s_axis_tdata,
    .report_valid (rtl_report_valid), .report_data (rtl_report_data), .report_last (rtl_report_last),
    .report_ready, .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (rtl_apb_prdata), .apb_pready (rtl_apb_pready), .apb_pslverr (rtl_apb_pslverr),
    .irq (rtl_irq), .scan_en, .test_mode, .scan_in, .scan_out (rtl_scan_out),
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_dout (rtl_bist_dout)
  );

  rishi_acq_mutant mutant (
    .clk, .rst_n, .s_axis_tvalid, .s_axis_tdata,
    .report_valid (mutant_report_valid), .report_data (mutant_report_data), .report_last (mutant_report_last),
    .report_ready, .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (mutant_apb_prdata), .apb_pready (mutant_apb_pready), .apb_pslverr (mutant_apb_pslverr),
    .irq (mutant_irq), .scan_en, .test_mode, .scan_in, .scan_out (mutant_scan_out),
    .bist_en, .bist_sel, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_din, .bist_bm,
    .bist_dout (mutant_bist_dout)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #3.65 clk = ~clk;

  initial begin
    #1.3;
    forever #10.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Port comparison
  // ==========================================================================

  longint cycle             = 0;
  int     trial             = 0;
  int     differing_cycles  = 0;
  int     differing_trials  = 0;
  int     trial_differs     = 0;
  int     printed           = 0;
  int     differing_offsets [$];

  function automatic void note(string port, logic [63:0] rtl_value, logic [63:0] mutant_value);
    differing_cycles++;
    trial_differs = 1;
    if (printed < 8) begin
      printed++;
      $display("DIFFER offset %0d, cycle %0d: %s RTL %h, mutant %h", trial, cycle, port, rtl_value, mutant_value);
    end
  endfunction

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (rtl_report_valid !== mutant_report_valid) note("report_valid", 64'(rtl_report_valid), 64'(mutant_report_valid));
    if (rtl_report_data  !== mutant_report_data)  note("report_data", rtl_report_data, mutant_report_data);
    if (rtl_report_last  !== mutant_report_last)  note("report_last", 64'(rtl_report_last), 64'(mutant_report_last));
    if (rtl_scan_out     !== mutant_scan_out)     note("scan_out", 64'(rtl_scan_out), 64'(mutant_scan_out));
    if (rtl_bist_dout    !== mutant_bist_dout)    note("bist_dout", rtl_bist_dout, mutant_bist_dout);
  end

  always @(negedge pclk) begin
    if (rtl_apb_prdata  !== mutant_apb_prdata)  note("apb_prdata", 64'(rtl_apb_prdata), 64'(mutant_apb_prdata));
    if (rtl_apb_pready  !== mutant_apb_pready)  note("apb_pready", 64'(rtl_apb_pready), 64'(mutant_apb_pready));
    if (rtl_apb_pslverr !== mutant_apb_pslverr) note("apb_pslverr", 64'(rtl_apb_pslverr), 64'(mutant_apb_pslverr));
    if (rtl_irq         !== mutant_irq)         note("irq", 64'(rtl_irq), 64'(mutant_irq));
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (!rtl_apb_pready && waits < 400);
    if (!rtl_apb_pready || rtl_apb_pslverr)
      $display("TRACE ERROR write of 0x%03h did not complete", address);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // 8, 9 and 10 cycles in turn, so the capture writes fall on every phase of
  // the engine's eight-cycle group
  task automatic send_sample(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = random_word();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (7 + index % 3) @(negedge clk);
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Each trial sends one block and the start of the next, stops the engine
  // in its first forward stage with rst_n or CTRL.ENABLE, then enters BIST on
  // the capture bank without a read. The stop comes a swept number of cycles
  // after the cycle of the block's last sample.
  int stop_by_enable = 0;
  int first_offset   = 0;
  int last_offset    = 599;

  initial begin
    void'($value$plusargs("enable_stop=%d", stop_by_enable));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      // Both resets, 146 ns
      @(negedge clk);
      rst_n   = 1'b0;
      presetn = 1'b0;
      repeat (20) @(negedge clk);
      trial         = offset;
      trial_differs = 0;
      random_state  = 32'h2545_F491;
      rst_n   = 1'b1;
      presetn = 1'b1;
      repeat (60) @(negedge pclk);
      apb_write(12'h100, 32'h1);
      repeat (20) @(negedge clk);

      for (int index = 0; index < 1023; index++)
        send_sample(index);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = random_word();
      @(negedge clk);
      s_axis_tvalid = 1'b0;

      fork
        begin
          repeat (7 + 1023 % 3) @(negedge clk);
          for (int index = 1024; index < 1224; index++)
            send_sample(index);
        end
        begin
          repeat (offset) @(negedge clk);
          if (stop_by_enable)
            apb_write(12'h100, 32'h0);
          else
            #1.0 rst_n = 1'b0;
        end
      join_any
      disable fork;
      s_axis_tvalid = 1'b0;

      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      repeat (40) @(negedge clk);

      // BIST on the capture bank, no access
      bist_sel = 3'd6;
      bist_en  = 1'b1;
      repeat (8) @(negedge clk);
      bist_en  = 1'b0;
      repeat (4) @(negedge clk);

      if (trial_differs) begin
        differing_trials++;
        differing_offsets.push_back(offset);
      end
    end

    $write("TRACE OFFSETS");
    foreach (differing_offsets[index])
      $write(" %0d", differing_offsets[index]);
    $write("\n");
    $display("TRACE DONE trials %0d differing %0d cycles %0d", last_offset - first_offset + 1,
             differing_trials, differing_cycles);
    $finish;
  end

endmodule
