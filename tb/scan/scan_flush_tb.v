// ============================================================================
// scan_flush_tb.v  Scan shift flush of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam CHAINS      = 8;
  localparam MAX_LENGTH  = 8192;
  localparam PERIOD      = 40.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  reg        clk     = 1'b0;
  reg        pclk    = 1'b0;
  reg        rst_n   = 1'b0;
  reg        presetn = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire        report_valid;
  wire [63:0] report_data;
  wire        report_last;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [63:0] bist_dout;

`ifdef RISHI_ACQ_L2
  rishi_acq_l2 dut (
`else
  rishi_acq dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_last   (report_last),
    .report_ready  (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_sel      (3'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_din      (64'd0),
    .bist_bm       (64'd0),
    .bist_dout     (bist_dout)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // pclk trails clk by a quarter period so that the two domains never share
  // an edge.
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------
  integer length     [0:CHAINS-1];
  integer cycle      [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];
  reg     pattern    [0:CHAINS*MAX_LENGTH-1];
  reg     done       [0:CHAINS-1];

  integer chain, bit_index, longest, given;
  reg [30:0] lfsr;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      given = 0;
      if (!$value$plusargs(name, given) || given < 1 || 2 * given + 64 > MAX_LENGTH) begin
        $display("ERROR chain %0d has no usable length", chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      length[chain] = given;
      if (given > longest) longest = given;
      cycle[chain]      = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      done[chain]       = 1'b0;

      // Each chain gets its own stretch of a 31-bit maximal sequence
      lfsr = 31'h2545F491 ^ (chain * 31'h0133_7A5B);
      if (lfsr == 0) lfsr = 31'd1;
      for (bit_index = 0; bit_index < MAX_LENGTH; bit_index = bit_index + 1) begin
        pattern[chain * MAX_LENGTH + bit_index] = (bit_index < length[chain] + 64) ? lfsr[0] : 1'b0;
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Both resets are released between edges, clear of either clock.
  reg shifting = 1'b0;
  initial begin
    #(2.5 * PERIOD + 5.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(2 * PERIOD);
    shifting = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // At each falling edge the output of the last flop is compared, then the
  // next bit is driven. Bit k goes in ahead of rising edge k and must be seen
  // at falling edge k + length. Flops without a reset start unknown, so the
  // first length cycles are not compared.
  task shift_chain;
    input integer index;
    reg expected;
    begin
      if (!done[index]) begin
        if (cycle[index] >= length[index]) begin
          expected = pattern[index * MAX_LENGTH + cycle[index] - length[index]];
          if (scan_out[index] !== expected) begin
            if (first_miss[index] < 0) first_miss[index] = cycle[index];
            mismatches[index] = mismatches[index] + 1;
          end
        end
        scan_in[index] = pattern[index * MAX_LENGTH + cycle[index]];
        cycle[index] = cycle[index] + 1;
        if (cycle[index] == 2 * length[index] + 64) done[index] = 1'b1;
      end
    end
  endtask

  integer index;
  always @(negedge clk)
    if (shifting)
      for (index = 0; index < 7; index = index + 1) shift_chain(index);

  always @(negedge pclk)
    if (shifting) shift_chain(7);

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  integer failed, finished;
  initial begin
    wait (shifting);
    finished = 0;
    while (!finished) begin
      #(PERIOD);
      finished = 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (!done[chain]) finished = 0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain]) failed = failed + 1;
      if (mismatches[chain])
        $display("chain %0d  FAIL  length %5d  mismatches %5d  first at cycle %0d",
                 chain, length[chain], mismatches[chain], first_miss[chain]);
      else
        $display("chain %0d  PASS  length %5d  mismatches %5d",
                 chain, length[chain], mismatches[chain]);
    end
    if (failed) $display("SCAN FLUSH FAIL");
    else        $display("SCAN FLUSH PASS");
    $finish;
  end

  // A stalled clock or a hung model must not pass
  initial begin
    #1;
    #(PERIOD * (2 * longest + 200));
    $display("ERROR watchdog");
    $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
