// ============================================================================
// rishi_acq_bench.sv  Stimulus, checks and tests for rishi_acq
// ============================================================================

`timescale 1ns/1ps

// The bench drives and samples on falling clock edges. Verilator lets a value
// written by a suspended task at a rising edge reach flops on that same edge,
// so nothing here is written or read at a rising edge of clk or pclk.

module rishi_acq_bench #(
  parameter int LANES = 1
) (
  output logic        clk,
  output logic        rst_n,
  output logic        s_axis_tvalid,
  output logic [31:0] s_axis_tdata,
  input  logic        report_valid,
  input  logic [63:0] report_data,
  input  logic        report_last,
  output logic        report_ready,
  output logic        pclk,
  output logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq,
  output logic        scan_en,
  output logic        test_mode,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out,
  output logic        bist_en,
  output logic [2:0]  bist_sel,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic [63:0] bist_bm,
  input  logic [63:0] bist_dout
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] REG_LINK          = 12'h00C;
  localparam logic [11:0] REG_CTRL          = 12'h100;
  localparam logic [11:0] REG_DWELL         = 12'h104;
  localparam logic [11:0] REG_NCO_STEP      = 12'h108;
  localparam logic [11:0] REG_WINDOW        = 12'h10C;
  localparam logic [11:0] REG_STATUS        = 12'h110;
  localparam logic [11:0] REG_ACTIVE_WINDOW = 12'h114;
  localparam logic [11:0] REG_BLOCK_CYCLES  = 12'h118;
  localparam logic [11:0] REG_WINDOW_SUM    = 12'h11C;
  localparam logic [11:0] REG_REPORT0_LO    = 12'h120;
  localparam logic [11:0] REG_REPORT0_HI    = 12'h124;
  localparam logic [11:0] REG_REPORT1_LO    = 12'h128;
  localparam logic [11:0] REG_REPORT1_HI    = 12'h12C;
  localparam logic [11:0] REG_REF_ADDR      = 12'h130;
  localparam logic [11:0] REG_REF_DATA_LO   = 12'h134;
  localparam logic [11:0] REG_REF_DATA_HI   = 12'h138;
  localparam logic [11:0] REG_HYP_ADDR      = 12'h140;
  localparam logic [11:0] REG_HYP_DATA_LO   = 12'h144;
  localparam logic [11:0] REG_HYP_DATA_HI   = 12'h148;

  localparam logic [31:0] CTRL_ENABLE         = 32'h0000_0001;
  localparam logic [31:0] CTRL_RECENTER       = 32'h0000_0002;
  localparam logic [31:0] STATUS_BUSY         = 32'h0000_0001;
  localparam logic [31:0] STATUS_OVERRUN      = 32'h0000_0002;
  localparam logic [31:0] STATUS_REPORT_DROP  = 32'h0000_0004;
  localparam logic [31:0] STATUS_CONFIG_ERROR = 32'h0000_0008;
  localparam logic [31:0] STATUS_DWELLS       = 32'h0000_FF00;
  localparam logic [31:0] IRQ_DONE            = 32'h0000_0001;
  localparam logic [31:0] IRQ_ERROR           = 32'h0000_0002;
  localparam logic [31:0] IRQ_CORE_DOWN       = 32'h0000_0004;

  localparam logic [31:0] ID_VALUE            = {16'h5241, 4'h0, 4'(LANES), 8'h01};
  localparam logic [31:0] DWELL_MASK          = 32'h001F_1FFF;
  localparam logic [31:0] DWELL_RESET         = {11'd0, 5'd16, 3'd0, 5'(8 * LANES), 8'd1};
  localparam logic [31:0] NCO_STEP_MASK       = 32'h00FF_FFFF;
  localparam logic [31:0] WINDOW_MASK         = 32'h00FF_03FF;
  localparam logic [31:0] ALL_BITS            = 32'hFFFF_FFFF;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BANK_SPECTRUM   = 1;
  localparam int BANK_CAPTURE    = 6;

  localparam int  BLOCK_SAMPLES   = 1024;
  localparam int  APB_WAIT_LIMIT  = 400;
  localparam int  ERROR_LIMIT     = 40;
  localparam real RESET_MIN_NS    = 100.0;
  localparam real EDGE_GUARD_NS   = 0.3;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM, READY_FIRST_BEAT} ready_mode_t;

  int          errors             = 0;
  string       test_name          = "";
  int          seed               = 1;
  logic [31:0] random_state       = 32'h2545_F491;
  real         clk_period_ns      = 7.3;
  real         pclk_period_ns     = 20.0;
  real         clk_start_ns       = 0.0;
  real         pclk_start_ns      = 0.0;
  int          pclk_slip_ps       = 0;
  bit          clocks_running     = 1'b0;
  bit          monitors_on        = 1'b0;
  realtime     watchdog_deadline  = 2.0e6;
  bit          figure_valid       = 1'b0;
  int          figure_block_cycles = 0;

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t  %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] random_double();
    return {random_word(), random_word()};
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime last_clk_edge  = 0.0;
  realtime last_clk_rise  = 0.0;
  realtime last_pclk_edge = 0.0;
  longint  clk_cycle      = 0;

  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_running);
    #(clk_start_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A slip stretches the high phase of pclk by at most 150 ps a period, which
  // keeps every period within 1% of 20 ns while the phase against clk moves.
  initial begin : apb_clock
    int step;
    pclk = 1'b0;
    wait (clocks_running);
    #(pclk_start_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      step = (pclk_slip_ps > 150) ? 150 : pclk_slip_ps;
      pclk_slip_ps -= step;
      #(pclk_period_ns / 2.0 + step / 1000.0) pclk = 1'b0;
    end
  end

  always @(posedge clk or negedge clk)   last_clk_edge  = $realtime;
  always @(posedge pclk or negedge pclk) last_pclk_edge = $realtime;

  task automatic slip_pclk(input int picoseconds);
    pclk_slip_ps += picoseconds;
  endtask

  // Keep resets and other asynchronous events clear of every clock edge and
  // of the APB sampling point, so that the bench's own view is never a race.
  task automatic wait_off_edges();
    realtime since_clk;
    realtime since_pclk;
    forever begin
      since_clk  = $realtime - last_clk_edge;
      since_pclk = $realtime - last_pclk_edge;
      if (since_clk > EDGE_GUARD_NS && since_clk < clk_period_ns / 2.0 - EDGE_GUARD_NS &&
          since_pclk > EDGE_GUARD_NS && since_pclk < pclk_period_ns / 2.0 - EDGE_GUARD_NS &&
          (pclk || since_pclk < pclk_period_ns / 2.0 - 2.0 - EDGE_GUARD_NS ||
           since_pclk > pclk_period_ns / 2.0 - 2.0 + EDGE_GUARD_NS))
        break;
      #0.1;
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      #10000.0;
      if ($realtime > watchdog_deadline) begin
        $display("ERROR %t  watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  task automatic extend_watchdog(input real cycles);
    watchdog_deadline = $realtime + cycles * clk_period_ns + 1.0e5;
  endtask

  // ==========================================================================
  // Cycle log
  // ==========================================================================

  // Rising edges are numbered by clk_cycle. Bench outputs are stable at a
  // rising edge, so this block may read them there.
  bit     capture_log_on   = 1'b0;
  longint log_first_cycle  = 0;
  longint sample_rise [$];
  bit     bist_en_log [$];

  always @(posedge clk) begin
    clk_cycle++;
    last_clk_rise = $realtime;
    if (capture_log_on) begin
      if (bist_en_log.size() == 0)
        log_first_cycle = clk_cycle;
      if (s_axis_tvalid)
        sample_rise.push_back(clk_cycle);
      bist_en_log.push_back(bist_en);
    end
  end

  // ==========================================================================
  // Reset bookkeeping
  // ==========================================================================

  int unsigned core_reset_count             = 0;
  int unsigned apb_reset_count              = 0;
  realtime     core_reset_time              = 0.0;
  int unsigned core_accesses_since_apb_reset  = 0;
  int unsigned core_accesses_since_core_reset = 0;

  always @(negedge rst_n) begin
    core_reset_count++;
    core_reset_time = $realtime;
    core_accesses_since_core_reset = 0;
    #0.5;
    if (monitors_on && report_valid)
      fail("report_valid still high 0.5 ns after rst_n was asserted");
  end

  always @(negedge presetn) begin
    apb_reset_count++;
    core_accesses_since_apb_reset = 0;
  end

  task automatic assert_core_reset();
    wait_off_edges();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    wait_off_edges();
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    wait_off_edges();
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    wait_off_edges();
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Report link monitor
  // ==========================================================================

  ready_mode_t ready_mode       = READY_HIGH;
  bit          first_beat_stop  = 1'b0;
  bit          beats_forbidden  = 1'b0;
  logic [63:0] report_first  [$];
  logic [63:0] report_second [$];
  int unsigned beat_count       = 0;
  int unsigned orphan_count     = 0;
  longint      valid_rise_cycle = 0;
  int unsigned valid_rise_count = 0;
  longint      report_rise_log [$];

  bit          transfer_pending = 1'b0;
  logic [63:0] pending_data     = '0;
  bit          pending_last     = 1'b0;
  bit          beat_held        = 1'b0;
  logic [63:0] held_data        = '0;
  bit          held_last        = 1'b0;
  bit          second_expected  = 1'b0;
  logic [63:0] first_beat       = '0;
  bit          valid_before     = 1'b0;
  int unsigned resets_seen      = 0;

  function automatic void take_beat(logic [63:0] data, bit last);
    beat_count++;
    if (beats_forbidden)
      fail($sformatf("unexpected report beat %016h", data));
    if (!last) begin
      if (second_expected)
        fail($sformatf("first beat %016h taken while the second beat was due", data));
      if (data[47:42] != 6'd0)
        fail($sformatf("first beat %016h has bits 47:42 set", data));
      first_beat      = data;
      second_expected = 1'b1;
    end else begin
      if (!second_expected)
        fail($sformatf("second beat %016h taken without a first beat", data));
      else begin
        if (data[62:56] != first_beat[62:56])
          fail($sformatf("beats %016h and %016h carry different dwell numbers", first_beat, data));
        if (data[55:48] != 8'd0)
          fail($sformatf("second beat %016h has bits 55:48 set", data));
        report_first.push_back(first_beat);
        report_second.push_back(data);
      end
      second_expected = 1'b0;
    end
  endfunction

  // Sampled at the falling edge, so a beat counts as taken at the next rising
  // edge unless rst_n is asserted before that edge.
  always @(negedge clk) begin
    if (transfer_pending) begin
      transfer_pending = 1'b0;
      if (!(core_reset_count != resets_seen && core_reset_time < last_clk_rise))
        take_beat(pending_data, pending_last);
    end

    if (!monitors_on) begin
      report_ready = (ready_mode != READY_LOW);
    end else if (!rst_n || core_reset_count != resets_seen) begin
      if (!rst_n && report_valid)
        fail("report_valid high while rst_n is asserted");
      if (second_expected)
        orphan_count++;
      second_expected = 1'b0;
      beat_held       = 1'b0;
      valid_before    = 1'b0;
      resets_seen     = core_reset_count;
      report_ready    = (ready_mode != READY_LOW);
    end else begin
      if (beat_held) begin
        if (!report_valid)
          fail($sformatf("report_valid fell before beat %016h was taken", held_data));
        else if (report_data !== held_data || report_last !== held_last)
          fail($sformatf("beat %016h changed to %016h while report_ready was low", held_data, report_data));
      end

      if (report_valid && !valid_before) begin
        valid_rise_cycle = clk_cycle;
        valid_rise_count++;
        if (!report_last)
          report_rise_log.push_back(clk_cycle);
      end
      valid_before = report_valid;

      if (report_valid && report_data[63] !== report_last)
        fail($sformatf("beat %016h: bit 63 differs from report_last", report_data));

      case (ready_mode)
        READY_LOW:        report_ready = 1'b0;
        READY_HIGH:       report_ready = 1'b1;
        READY_RANDOM:     report_ready = (random_word() % 4) != 0;
        READY_FIRST_BEAT: report_ready = !first_beat_stop;
        default:          report_ready = 1'b1;
      endcase

      if (report_valid && report_ready) begin
        transfer_pending = 1'b1;
        pending_data     = report_data;
        pending_last     = report_last;
        beat_held        = 1'b0;
        if (ready_mode == READY_FIRST_BEAT && !report_last)
          first_beat_stop = 1'b1;
      end else if (report_valid) begin
        beat_held = 1'b1;
        held_data = report_data;
        held_last = report_last;
      end else begin
        beat_held = 1'b0;
      end
    end
  end

  task automatic clear_reports();
    report_first.delete();
    report_second.delete();
  endtask

  // ==========================================================================
  // APB monitor
  // ==========================================================================

  bit irq_forbidden = 1'b0;

  always @(negedge pclk) begin
    if (monitors_on) begin
      if (!presetn && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high while presetn is asserted");
      if (!presetn && irq)
        fail("irq high while presetn is asserted");
      if (irq_forbidden && irq)
        fail("irq raised with no enabled event");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_locked          = 1'b0;
  int          apb_stage           = 0;
  bit          local_wait_allowed  = 1'b0;
  realtime     apb_done_time       = 0.0;
  realtime     apb_setup_time      = 0.0;

  int unsigned apb_requests        = 0;
  int unsigned apb_responses       = 0;
  bit          request_write       = 1'b0;
  logic [11:0] request_address     = '0;
  logic [31:0] request_data        = '0;
  bit          request_immediate   = 1'b0;
  bit          request_check       = 1'b0;
  logic [31:0] request_expected    = '0;
  logic [31:0] request_mask        = '0;
  string       request_what        = "";
  logic [31:0] response_data       = '0;
  bit          response_error      = 1'b0;
  int          response_waits      = 0;
  bit          response_aborted    = 1'b0;

  // Every transfer runs in this one process, which keeps the generated code
  // small. With request_immediate set the setup phase is driven at once,
  // without waiting for a falling edge, for accesses in the first cycle after
  // a reset release.
  initial begin : apb_master
    int unsigned resets_at_ready;
    forever begin
      wait (apb_requests != apb_responses);
      response_data    = '0;
      response_error   = 1'b0;
      response_waits   = 0;
      response_aborted = 1'b0;
      if (!request_immediate)
        @(negedge pclk);

      // Setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_write ? request_data : random_word();
      apb_stage   = 1;
      apb_setup_time = $realtime;
      @(posedge pclk);
      @(negedge pclk);

      // Access phase
      apb_penable = 1'b1;
      apb_stage   = 2;
      forever begin
        #(pclk_period_ns / 2.0 - 2.0);
        if (!presetn) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          response_data  = apb_prdata;
          response_error = apb_pslverr;
          apb_stage      = 3;
          break;
        end
        response_waits++;
        if (response_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("access to 0x%03h got no apb_pready in %0d cycles", request_address, APB_WAIT_LIMIT));
          response_aborted = 1'b1;
          break;
        end
        @(negedge pclk);
      end

      // Completion edge
      resets_at_ready = apb_reset_count;
      @(negedge pclk);
      if (!response_aborted && (apb_reset_count != resets_at_ready || !presetn))
        response_aborted = 1'b1;
      apb_done_time = $realtime;
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_pwrite    = 1'b0;
      apb_paddr     = 12'(random_word());
      apb_pwdata    = random_word();
      apb_stage     = 0;
      if (!response_aborted && !response_error && request_address >= 12'h100) begin
        core_accesses_since_apb_reset++;
        core_accesses_since_core_reset++;
      end
      if (request_check) begin
        check_access("read", request_address, response_error, response_waits, response_aborted);
        if (!response_aborted && !response_error && (response_data & request_mask) !== (request_expected & request_mask))
          fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", request_what, request_address,
                         response_data, request_expected, request_mask));
      end
      apb_responses = apb_requests;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted);
    if (!immediate)
      while (apb_locked)
        @(negedge pclk);
    apb_locked        = 1'b1;
    request_write     = write;
    request_address   = address;
    request_data      = data;
    request_immediate = immediate;
    request_check     = 1'b0;
    apb_requests++;
    wait (apb_responses == apb_requests);
    rdata      = response_data;
    error      = response_error;
    waits      = response_waits;
    aborted    = response_aborted;
    apb_locked = 1'b0;
  endtask

  function automatic void check_access(string kind, logic [11:0] address, bit error, int waits, bit aborted);
    if (aborted)
      fail($sformatf("%s of 0x%03h was cut off by presetn", kind, address));
    else if (error)
      fail($sformatf("%s of 0x%03h completed with apb_pslverr", kind, address));
    else if (address < 12'h100 && waits != 0 && !local_wait_allowed)
      fail($sformatf("%s of local register 0x%03h took %0d wait states", kind, address, waits));
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, rdata, error, waits, aborted);
    check_access("write", address, error, waits, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, waits, aborted);
    check_access("read", address, error, waits, aborted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    while (apb_locked)
      @(negedge pclk);
    apb_locked        = 1'b1;
    request_write     = 1'b0;
    request_address   = address;
    request_immediate = 1'b0;
    request_check     = 1'b1;
    request_expected  = expected;
    request_mask      = mask;
    request_what      = what;
    apb_requests++;
    wait (apb_responses == apb_requests);
    apb_locked = 1'b0;
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int gap_cycles, input int limit, input string what);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      apb_read(address, value);
      if ((value & mask) == (expected & mask))
        return;
      repeat (gap_cycles) @(negedge clk);
    end
    fail($sformatf("%s: 0x%03h still reads %08h, waiting for %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic wait_link_up();
    #(5.0 * pclk_period_ns);
    poll_register(REG_LINK, 32'h1, 32'h1, 2, 200, "LINK after reset");
  endtask

  task automatic sample_irq(output logic value);
    @(negedge pclk);
    #(pclk_period_ns / 2.0 - 2.0);
    value = irq;
  endtask

  task automatic expect_irq(input logic expected, input string what);
    logic value;
    repeat (3) @(negedge pclk);
    sample_irq(value);
    if (value !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, value, expected));
  endtask

  // ==========================================================================
  // BIST access
  // ==========================================================================

  task automatic bist_enter();
    @(negedge clk);
    bist_en  = 1'b1;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic bist_exit();
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    repeat (2) @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // The ports are registered at the next rising edge, so everything but the
  // select is scrambled right after it.
  task automatic bist_write(input int bank, input logic [7:0] address, input logic [63:0] data,
                            input logic [63:0] mask);
    @(negedge clk);
    bist_sel  = 3'(bank);
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_ren  = 1'b0;
    bist_addr = address;
    bist_din  = data;
    bist_bm   = mask;
    @(negedge clk);
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_addr = 8'(random_word());
    bist_din  = random_double();
    bist_bm   = random_double();
  endtask

  task automatic bist_read(input int bank, input logic [7:0] address, output logic [63:0] data);
    @(negedge clk);
    bist_sel  = 3'(bank);
    bist_men  = 1'b1;
    bist_wen  = 1'b0;
    bist_ren  = 1'b1;
    bist_addr = address;
    @(negedge clk);
    bist_men  = 1'b0;
    bist_ren  = 1'b0;
    bist_addr = 8'(random_word());
    repeat (3) @(negedge clk);
    data = bist_dout;
  endtask

  // One read a cycle. Word i is taken four falling edges after its request,
  // which is right after edge E + 3 of that request.
  task automatic bist_read_burst(ref int banks [$], ref logic [7:0] addresses [$], ref logic [63:0] words [$]);
    int count = banks.size();
    words.delete();
    for (int step = 0; step < count + 4; step++) begin
      @(negedge clk);
      if (step >= 4)
        words.push_back(bist_dout);
      if (step < count) begin
        bist_sel  = 3'(banks[step]);
        bist_men  = 1'b1;
        bist_wen  = 1'b0;
        bist_ren  = 1'b1;
        bist_addr = addresses[step];
      end else begin
        bist_men  = 1'b0;
        bist_ren  = 1'b0;
        bist_addr = 8'(random_word());
      end
    end
  endtask

  task automatic check_bank(input int bank, ref logic [63:0] expected [$], input string what);
    int          banks [$];
    logic [7:0]  addresses [$];
    logic [63:0] words [$];
    int          mismatches = 0;
    for (int address = 0; address < 256; address++) begin
      banks.push_back(bank);
      addresses.push_back(8'(address));
    end
    bist_read_burst(banks, addresses, words);
    for (int address = 0; address < 256; address++) begin
      if (words[address] !== expected[address]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s bank word %0d reads %016h, model %016h", what, address, words[address], expected[address]));
      end
    end
    if (mismatches > 6)
      fail($sformatf("%s bank: %0d of 256 words differ from the model", what, mismatches));
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string       case_root         = "";
  string       case_name         = "";
  logic [63:0] hex_values      [$];
  logic [31:0] case_params     [$];
  logic [47:0] case_config     [$];
  logic [63:0] case_reference  [$];
  logic [31:0] case_samples    [$];
  logic [63:0] case_reports    [$];
  logic [63:0] case_hypothesis [$];
  logic [63:0] case_capture    [$];
  logic [63:0] case_spectrum   [$];
  logic [31:0] case_windows    [$];
  logic [31:0] case_sums       [$];
  int          case_sample_count = 0;
  int          case_spacing      = 0;
  int          case_dwells       = 0;
  int          case_hyp_words    = 0;
  int          case_blocks       = 1;
  int          case_bins         = 0;
  logic [31:0] case_dwell_value  = '0;

  // The cases are opened beside the bench's own copy of the project, found
  // from this file's path, because a patched copy is built and run from the
  // project's root while its cases differ from the released ones.
  function automatic string bench_root();
    string path   = `__FILE__;
    string suffix = "tb/rishi_acq_bench.sv";
    if (path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix)
      return path.substr(0, path.len() - suffix.len() - 1);
    return "";
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Reads one value a line. A line that is not plain hex of at most the
  // file's width stops the read and fails the run.
  task automatic read_hex(input string file, input int width);
    int          handle;
    string       line;
    logic [63:0] value;
    int          digits;
    int          digit;
    bit          ended;
    bit          bad;
    byte         character;
    hex_values.delete();
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      value  = '0;
      digits = 0;
      ended  = 1'b0;
      bad    = 1'b0;
      for (int i = 0; i < line.len(); i++) begin
        character = line.getc(i);
        digit     = hex_digit(character);
        if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
          ended = (digits != 0);
        end else if (digit < 0 || ended) begin
          bad = 1'b1;
        end else begin
          value = (value << 4) | 64'(digit);
          digits++;
        end
      end
      if (!bad && digits == 0)
        continue;
      if (bad || digits > width / 4) begin
        fail($sformatf("%s line %0d cannot be read: %s", file, hex_values.size() + 1, line));
        break;
      end
      hex_values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic expect_lines(input string file, input int actual, input int expected);
    if (actual != expected)
      fail($sformatf("%stests/cases/%s/%s holds %0d values, expected %0d", case_root, case_name, file, actual,
                     expected));
  endtask

  // A two-lane bench plays the two-lane copy of each case, so that its tests
  // keep the one-lane names
  function automatic string lane_case(string name);
    string suffix = "_lanes2";
    if (LANES == 1)
      return name;
    if (name.len() > suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
      return name;
    return {name, suffix};
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    start_errors = errors;
    logic [11:0] address;
    case_name = name;
    folder    = {case_root, "tests/cases/", name, "/"};

    read_hex({folder, "params.hex"}, 32);
    case_params.delete();
    foreach (hex_values[i]) case_params.push_back(hex_values[i][31:0]);
    if (case_params.size() < 5) begin
      fail($sformatf("%sparams.hex holds %0d values, expected at least 5", folder, case_params.size()));
      return;
    end
    case_sample_count = int'(case_params[0]);
    case_spacing      = int'(case_params[1]);
    case_dwells       = int'(case_params[2]);
    case_hyp_words    = int'(case_params[3]);
    if (case_params.size() > 6 && int'(case_params[6]) != LANES)
      fail($sformatf("case %s is written for LANES = %0d, the design has %0d", name, case_params[6], LANES));

    read_hex({folder, "config.hex"}, 48);
    case_config.delete();
    foreach (hex_values[i]) case_config.push_back(hex_values[i][47:0]);
    expect_lines("config.hex", case_config.size(), int'(case_params[4]));

    read_hex({folder, "reference.hex"}, 64);
    case_reference = hex_values;
    expect_lines("reference.hex", case_reference.size(), 256);

    read_hex({folder, "samples.hex"}, 32);
    case_samples.delete();
    foreach (hex_values[i]) case_samples.push_back(hex_values[i][31:0]);
    expect_lines("samples.hex", case_samples.size(), case_sample_count);

    read_hex({folder, "reports.hex"}, 64);
    case_reports = hex_values;
    expect_lines("reports.hex", case_reports.size(), 2 * case_dwells);

    read_hex({folder, "hypothesis.hex"}, 64);
    case_hypothesis = hex_values;
    expect_lines("hypothesis.hex", case_hypothesis.size(), case_hyp_words);

    read_hex({folder, "capture.hex"}, 64);
    case_capture = hex_values;
    expect_lines("capture.hex", case_capture.size(), 256);

    read_hex({folder, "spectrum.hex"}, 64);
    case_spectrum = hex_values;
    expect_lines("spectrum.hex", case_spectrum.size(), 256);

    read_hex({folder, "windows.hex"}, 32);
    case_windows.delete();
    foreach (hex_values[i]) case_windows.push_back(hex_values[i][31:0]);
    expect_lines("windows.hex", case_windows.size(), case_dwells);

    read_hex({folder, "sums.hex"}, 32);
    case_sums.delete();
    foreach (hex_values[i]) case_sums.push_back(hex_values[i][31:0]);
    expect_lines("sums.hex", case_sums.size(), case_dwells);

    // Settings that the bench needs from the register writes
    case_dwell_value = DWELL_RESET;
    foreach (case_config[i]) begin
      address = case_config[i][43:32];
      if (address == REG_DWELL)
        case_dwell_value = case_config[i][31:0];
    end
    case_blocks = int'(case_dwell_value[7:0]);
    case_bins   = int'(case_dwell_value[12:8]);
    if (case_config.size() == 0 || case_config[case_config.size() - 1][43:32] != REG_CTRL)
      fail($sformatf("the last write of %sconfig.hex is not to CTRL", folder));
    if (case_spacing < 8)
      fail($sformatf("case %s spaces samples %0d cycles apart", name, case_spacing));
    if (case_sample_count != case_dwells * case_blocks * BLOCK_SAMPLES)
      fail($sformatf("case %s: %0d samples do not make %0d dwells of %0d blocks",
                     name, case_sample_count, case_dwells, case_blocks));
    if (case_hyp_words != 16 * case_bins || case_hyp_words > 256)
      fail($sformatf("case %s: %0d hypothesis words for %0d bins", name, case_hyp_words, case_bins));

    if (errors == start_errors)
      $display("case %s: %0d samples %0d cycles apart, %0d dwells of %0d blocks, %0d bins",
               name, case_sample_count, case_spacing, case_dwells, case_blocks, case_bins);
  endtask

  // ==========================================================================
  // Case stimulus
  // ==========================================================================

  int unsigned samples_sent      = 0;
  longint      last_sample_rise  = 0;
  longint      dwell_end_log [$];
  bit          noise_on          = 1'b0;

  task automatic send_samples(input int first, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = case_samples[first + i];
      @(negedge clk);
      last_sample_rise = clk_cycle;
      samples_sent++;
      if (case_blocks > 0 && samples_sent % (case_blocks * BLOCK_SAMPLES) == 0)
        dwell_end_log.push_back(clk_cycle);
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = random_word();
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  task automatic send_random_samples(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = random_word();
      @(negedge clk);
      last_sample_rise = clk_cycle;
      samples_sent++;
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = random_word();
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  task automatic send_noise_samples(input int spacing);
    while (noise_on) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = random_word();
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = random_word();
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  task automatic load_reference();
    apb_write(REG_REF_ADDR, 32'h0);
    for (int i = 0; i < 256; i++) begin
      apb_write(REG_REF_DATA_LO, case_reference[i][31:0]);
      apb_write(REG_REF_DATA_HI, case_reference[i][63:32]);
    end
    expect_register(REG_REF_ADDR, 32'h0, 32'hFF, "REF_ADDR after 256 reference words");
  endtask

  // The last write is CTRL. Its value passes through the two masks so that a
  // test can change ENABLE or RECENTER.
  task automatic apply_config(input logic [31:0] ctrl_clear, input logic [31:0] ctrl_set);
    logic [31:0] data;
    foreach (case_config[i]) begin
      data = case_config[i][31:0];
      if (i == case_config.size() - 1)
        data = (data & ~ctrl_clear) | ctrl_set;
      apb_write(case_config[i][43:32], data);
    end
  endtask

  function automatic logic [31:0] case_register(logic [11:0] address, logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    foreach (case_config[i])
      if (case_config[i][43:32] == address)
        value = case_config[i][31:0];
    return value;
  endfunction

  task automatic read_hypothesis_word(output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(REG_HYP_DATA_LO, low);
    apb_read(REG_HYP_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic check_hypothesis(input string what);
    logic [63:0] word;
    int          mismatches = 0;
    apb_write(REG_HYP_ADDR, 32'h0);
    for (int i = 0; i < case_hyp_words; i++) begin
      read_hypothesis_word(word);
      if (word !== case_hypothesis[i]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: hypothesis word %0d reads %016h, model %016h", what, i, word, case_hypothesis[i]));
      end
    end
    if (mismatches > 6)
      fail($sformatf("%s: %0d of %0d hypothesis words differ from the model", what, mismatches, case_hyp_words));
    expect_register(REG_HYP_ADDR, 32'(case_hyp_words), 32'hFF, {what, ", HYP_ADDR after the read-out"});
  endtask

  function automatic logic [63:0] with_dwell(logic [63:0] beat, int dwell);
    return {beat[63], 7'(dwell), beat[55:0]};
  endfunction

  task automatic check_report(input int index, input logic [63:0] first, input logic [63:0] second,
                              input string what);
    if (index >= report_first.size())
      fail($sformatf("%s: report %0d never arrived", what, index));
    else if (report_first[index] !== first || report_second[index] !== second)
      fail($sformatf("%s: report %0d is %016h %016h, model %016h %016h",
                     what, index, report_first[index], report_second[index], first, second));
  endtask

  task automatic check_report_registers(input logic [63:0] first, input logic [63:0] second,
                                        input string what);
    expect_register(REG_REPORT0_LO, first[31:0],   ALL_BITS, what);
    expect_register(REG_REPORT0_HI, first[63:32],  ALL_BITS, what);
    expect_register(REG_REPORT1_LO, second[31:0],  ALL_BITS, what);
    expect_register(REG_REPORT1_HI, second[63:32], ALL_BITS, what);
  endtask

  task automatic wait_reports(input int count, input longint limit_cycles, input string what);
    longint start = clk_cycle;
    while (report_first.size() < count) begin
      @(negedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d reports after %0d cycles", what, report_first.size(), count, limit_cycles));
        return;
      end
    end
  endtask

  task automatic check_window_sum(input logic [31:0] expected, input string what);
    expect_register(REG_WINDOW_SUM, expected, ALL_BITS, what);
  endtask

  // Each report is followed by a read of WINDOW_SUM, long before the next
  // dwell can end.
  task automatic check_window_sums(input string what);
    longint start;
    longint limit = longint'(case_blocks) * BLOCK_SAMPLES * case_spacing + 200000;
    for (int dwell = 0; dwell < case_dwells; dwell++) begin
      start = clk_cycle;
      while (report_rise_log.size() <= dwell) begin
        @(negedge clk);
        if (clk_cycle - start > limit) begin
          fail($sformatf("%s: report %0d never came, WINDOW_SUM not read", what, dwell));
          return;
        end
      end
      check_window_sum(case_sums[dwell], $sformatf("%s, WINDOW_SUM after report %0d", what, dwell));
    end
  endtask

  // Sum of the 16-bit hypotheses in the first case_hyp_words words
  task automatic read_hypothesis_sum(output logic [31:0] total);
    logic [63:0] word;
    total = '0;
    apb_write(REG_HYP_ADDR, 32'h0);
    for (int i = 0; i < case_hyp_words; i++) begin
      read_hypothesis_word(word);
      for (int field = 0; field < 4; field++)
        total += 32'(word[16 * field +: 16]);
    end
  endtask

  task automatic wait_samples(input int count);
    while (samples_sent < count)
      @(negedge clk);
  endtask

  // The engine holds the window of a dwell from the start of its first block
  // to its report, so ACTIVE_WINDOW is read early in the last block.
  task automatic check_active_windows();
    logic [31:0] value;
    for (int dwell = 0; dwell < case_dwells; dwell++) begin
      wait_samples((dwell + 1) * case_blocks * BLOCK_SAMPLES);
      repeat (64) @(negedge clk);
      apb_read(REG_ACTIVE_WINDOW, value);
      if ((value & WINDOW_MASK) !== case_windows[dwell])
        fail($sformatf("%s: ACTIVE_WINDOW of dwell %0d reads %08h, model %08h",
                       case_name, dwell, value, case_windows[dwell]));
    end
  endtask

  task automatic start_run();
    assert_core_reset();
    assert_apb_reset();
    #1.0;
    monitors_on = 1'b1;
    #(2.0 * RESET_MIN_NS);
    release_core_reset();
    release_apb_reset();
    wait_link_up();
    clear_reports();
    samples_sent = 0;
    report_rise_log.delete();
    dwell_end_log.delete();
  endtask

  // Loads the reference and settings of a case, plays all its samples and
  // checks reports, windows, hypothesis words and status against the model.
  task automatic run_case(input string name, input ready_mode_t mode, input bit check_capture,
                          input bit check_spectrum, input bit check_pairs);
    load_case(name);
    if (errors != 0)
      return;
    extend_watchdog(real'(case_sample_count) * case_spacing + 200000.0 * (1 + case_dwells));
    start_run();
    ready_mode = mode;

    load_reference();
    apply_config(32'h0, 32'h0);
    fork
      send_samples(0, case_sample_count, case_spacing);
      check_active_windows();
      check_window_sums(name);
    join
    wait_reports(case_dwells, 200000, name);
    ready_mode = READY_HIGH;
    repeat (200) @(negedge clk);

    if (report_first.size() != case_dwells)
      fail($sformatf("%s: %0d reports, expected %0d", name, report_first.size(), case_dwells));
    for (int dwell = 0; dwell < case_dwells; dwell++)
      check_report(dwell, case_reports[2 * dwell], case_reports[2 * dwell + 1], name);
    check_hypothesis(name);
    check_report_registers(case_reports[2 * case_dwells - 2], case_reports[2 * case_dwells - 1],
                           {name, ", report registers"});
    check_window_sum(case_sums[case_dwells - 1], {name, ", WINDOW_SUM with the report registers"});
    expect_register(REG_STATUS, 32'((case_dwells % 256) << 8),
                    STATUS_DWELLS | STATUS_OVERRUN | STATUS_REPORT_DROP | STATUS_CONFIG_ERROR,
                    {name, ", STATUS after the last report"});
    expect_register(REG_IRQ_STATUS, IRQ_DONE, ALL_BITS, {name, ", IRQ_STATUS after the last report"});

    if (check_capture || check_spectrum || check_pairs) begin
      apb_write(REG_CTRL, 32'h0);
      repeat (20) @(negedge clk);
      bist_enter();
      if (check_capture)
        check_bank(BANK_CAPTURE, case_capture, {name, ", capture"});
      if (check_spectrum)
        check_bank(BANK_SPECTRUM, case_spectrum, {name, ", spectrum"});
      if (check_pairs)
        check_data_pairs(case_windows[case_dwells - 1], name);
      bist_exit();
    end
  endtask

  // ==========================================================================
  // Inverse stage 7 in the data pairs
  // ==========================================================================

  localparam int BANK_DATA_A0 = 2;
  localparam int BANK_DATA_B0 = 4;

  function automatic int sine_of(int angle);
    int quarter = (angle >> 8) & 3;
    int rest    = angle & 255;
    int index   = quarter[0] ? 256 - rest : rest;
    int value   = int'($floor(2047.0 * $sin(3.141592653589793 * index / 512.0) + 0.5));
    return quarter[1] ? -value : value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Output half of inverse butterfly j of a stage, positions {Q16, I16}
  function automatic logic [31:0] inverse_butterfly(int stage, int j, logic [31:0] a, logic [31:0] b,
                                                     bit odd);
    longint a_real = longint'($signed(a[15:0]));
    longint a_imag = longint'($signed(a[31:16]));
    longint b_real = longint'($signed(b[15:0]));
    longint b_imag = longint'($signed(b[31:16]));
    int     angle  = j & ~((1 << (stage - 1)) - 1);
    longint cosine = sine_of((angle + 256) % 1024);
    longint sine   = sine_of(angle);
    longint v_real = a_real - b_real;
    longint v_imag = a_imag - b_imag;
    int     out_real;
    int     out_imag;
    if (!odd) begin
      out_real = sat16((a_real + b_real + 1) >>> 1);
      out_imag = sat16((a_imag + b_imag + 1) >>> 1);
    end else begin
      out_real = sat16((v_real * cosine - v_imag * sine + 2048) >>> 12);
      out_imag = sat16((v_real * sine + v_imag * cosine + 2048) >>> 12);
    end
    return {16'(out_imag), 16'(out_real)};
  endfunction

  // After a dwell, pair A holds stage 6 but for the words that stage 8 wrote,
  // and pair B holds stage 7 in the words it needed, stage 9 in its own
  // words, and stage 5 elsewhere. Every stage 7 butterfly pair whose words
  // are all still there must show its needed half and not its other half.
  task automatic check_data_pairs(input logic [31:0] window, input string what);
    int          banks [$];
    logic [7:0]  addresses [$];
    logic [63:0] words [$];
    logic [63:0] pair_a [512];
    logic [63:0] pair_b [512];
    bit          stage8_word [512];
    bit          stage9_word [512];
    bit          needed_odd [64];
    int          delay;
    int          reversed;
    int          checked = 0;
    int          unneeded_equal = 0;
    int          mismatches = 0;
    logic [63:0] expected [2];

    for (int pair = 0; pair < 2; pair++)
      for (int word = 0; word < 512; word++) begin
        banks.push_back((pair == 0 ? BANK_DATA_A0 : BANK_DATA_B0) + (word[0] ^ word[8]));
        addresses.push_back(8'(word >> 1));
      end
    bist_read_burst(banks, addresses, words);
    for (int word = 0; word < 512; word++) begin
      pair_a[word] = words[word];
      pair_b[word] = words[512 + word];
    end

    // Words of the pruned stages, from the window delays
    for (int offset = 0; offset < 64; offset++) begin
      delay = (int'(window[9:0]) + offset) % 1024;
      reversed = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++)
        reversed |= ((delay >> bit_index) & 1) << (5 - bit_index);
      needed_odd[reversed] = delay[6];
      reversed = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        reversed |= ((delay >> bit_index) & 1) << (6 - bit_index);
      for (int high = 0; high < 2; high++)
        stage8_word[2 * ((high << 7) | reversed) + delay[7]] = 1'b1;
      reversed = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        reversed |= ((delay >> bit_index) & 1) << (7 - bit_index);
      stage9_word[2 * reversed + delay[8]] = 1'b1;
    end

    for (int j = 0; j < 256; j++) begin
      if (stage8_word[j] || stage8_word[j + 256] || stage9_word[2 * j] || stage9_word[2 * j + 1])
        continue;
      checked++;
      for (int half = 0; half < 2; half++)
        expected[half] = {inverse_butterfly(7, j + 256, pair_a[j + 256][31:0], pair_a[j + 256][63:32], half[0]),
                          inverse_butterfly(7, j, pair_a[j][31:0], pair_a[j][63:32], half[0])};
      if (pair_b[2 * j + needed_odd[j % 64]] !== expected[needed_odd[j % 64]]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: data pair B word %0d reads %016h, inverse stage 7 gives %016h", what,
                         2 * j + needed_odd[j % 64], pair_b[2 * j + needed_odd[j % 64]],
                         expected[needed_odd[j % 64]]));
      end
      if (pair_b[2 * j + 1 - needed_odd[j % 64]] === expected[1 - needed_odd[j % 64]])
        unneeded_equal++;
    end
    if (checked < 64)
      fail($sformatf("%s: only %0d stage 7 butterfly pairs left to check", what, checked));
    if (unneeded_equal * 4 > checked)
      fail($sformatf("%s: %0d of %0d unneeded stage 7 words hold the stage 7 result", what, unneeded_equal, checked));
    $display("%s: %0d stage 7 butterfly pairs checked in the data pairs, %0d unneeded words hold the result",
             what, checked, unneeded_equal);
  endtask

  // ==========================================================================
  // Test: workload, and the model cases
  // ==========================================================================

  // BLOCK_CYCLES counts from the capture write that ends a block to the end
  // of its processing, which for the last block of a dwell is its report.
  // The slack covers the capture write and report latencies.
  localparam longint BLOCK_CYCLES_SLACK = 16;

  task automatic read_block_cycles();
    logic [31:0] cycles;
    longint      longest;
    apb_read(REG_BLOCK_CYCLES, cycles);
    if (cycles[31:17] != 0)
      fail($sformatf("BLOCK_CYCLES reads %08h, bits 31:17 set", cycles));
    if (cycles == 0)
      fail("BLOCK_CYCLES reads 0 after the run");
    figure_valid        = 1'b1;
    figure_block_cycles = int'(cycles[16:0]);

    // Last block of each dwell, from its last sample to its report
    if (report_rise_log.size() < case_dwells || dwell_end_log.size() < case_dwells) begin
      fail($sformatf("%0d report starts and %0d dwell ends logged for %0d dwells",
                     report_rise_log.size(), dwell_end_log.size(), case_dwells));
      return;
    end
    longest = 0;
    for (int dwell = 0; dwell < case_dwells; dwell++)
      if (report_rise_log[dwell] - dwell_end_log[dwell] > longest)
        longest = report_rise_log[dwell] - dwell_end_log[dwell];
    if (longint'(cycles) > longest || longint'(cycles) < longest - BLOCK_CYCLES_SLACK)
      fail($sformatf("BLOCK_CYCLES reads %0d, the longest last block ran %0d cycles from its last sample to its report",
                     cycles, longest));
    $display("BLOCK_CYCLES %0d, longest last block %0d cycles from last sample to report", cycles, longest);
  endtask

  // ==========================================================================
  // Test: re-centring at the ends of the Doppler range
  // ==========================================================================

  // The first dwell of the wrap case holds one signal at the rotation and
  // delay of its report. The front end removes NCO_STEP / 16384 bins, so
  // every 16384 added to the case's step moves that peak one bin down.
  localparam int RANGE_SPACING = 8;

  // One acquisition from a window at DOPPLER_START = start with the peak at
  // the given rotation, then one more dwell, whose window is only read. Its
  // block is sent after the report, so that no block overruns at the least
  // sample spacing.
  task automatic range_end(input int start, input int peak, input int recentred);
    int          bin_count  = 8 * LANES;
    int          base       = int'($signed(case_reports[0][55:48]));
    logic [9:0]  peak_delay = case_reports[0][41:32];
    logic [31:0] step       = case_register(REG_NCO_STEP, 32'h0);
    logic [31:0] window     = {8'h00, 8'(recentred), 6'h00, peak_delay - 10'd32};
    int          first      = report_first.size();
    string       what       = $sformatf("window from %0d, peak at %0d", start, peak);
    logic [31:0] value;
    logic [63:0] beat;
    int          lowest;

    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_DWELL, (case_dwell_value & 32'h001F_0000) | 32'(bin_count << 8) | 32'h1);
    apb_write(REG_WINDOW, {8'h00, 8'(start), 6'h00, case_windows[0][9:0]});
    apb_write(REG_NCO_STEP, (step + 32'((base - peak) * 16384)) & NCO_STEP_MASK);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_RECENTER);
    send_samples(0, BLOCK_SAMPLES, RANGE_SPACING);

    // Report and re-centred window
    wait_reports(first + 1, 100000, what);
    if (report_first.size() > first) begin
      beat = report_first[first];
      if (int'($signed(beat[55:48])) != peak || beat[41:32] != peak_delay || beat[62:56] != 7'd0)
        fail($sformatf("%s: report %016h gives dwell %0d, rotation %0d and delay %0d, expected 0, %0d and %0d",
                       what, beat, beat[62:56], $signed(beat[55:48]), beat[41:32], peak, peak_delay));
      else if (recentred_window(beat, bin_count) !== window)
        fail($sformatf("%s: the bench re-centres to %08h, expected %08h", what, recentred_window(beat, bin_count),
                       window));
    end
    apb_read(REG_WINDOW, value);
    if (value !== window)
      fail($sformatf("%s: WINDOW after re-centring reads %08h, expected %08h", what, value, window));

    // Window of the next dwell
    send_samples(0, BLOCK_SAMPLES, RANGE_SPACING);
    repeat (64) @(negedge clk);
    apb_read(REG_ACTIVE_WINDOW, value);
    value &= WINDOW_MASK;
    lowest = int'($signed(value[23:16]));
    if (value !== window)
      fail($sformatf("%s: ACTIVE_WINDOW of the next dwell reads %08h, expected %08h", what, value, window));
    if (lowest + bin_count - 1 > 127)
      fail($sformatf("%s: ACTIVE_WINDOW %08h of the next dwell ends at rotation %0d", what, value,
                     lowest + bin_count - 1));
    if (peak < lowest || peak >= lowest + bin_count || 10'(peak_delay - value[9:0]) >= 10'd64)
      fail($sformatf("%s: ACTIVE_WINDOW %08h of the next dwell misses the peak at rotation %0d, delay %0d", what,
                     value, peak, peak_delay));
    $display("%s: report at rotation %0d, delay %0d, next ACTIVE_WINDOW %08h", what, $signed(beat[55:48]),
             beat[41:32], value);
    apb_write(REG_CTRL, 32'h0);
  endtask

  // At the upper end a peak on the window's last bin keeps the window, and
  // at the lower end a peak on the first bin. The workload run re-centres
  // inside the limits at 8 x LANES bins, so no such dwell is added here.
  task automatic test_range_ends();
    extend_watchdog(4.0 * BLOCK_SAMPLES * RANGE_SPACING + 2.0 * 60000.0);
    range_end(128 - 8 * LANES, 127, 128 - 8 * LANES);
    range_end(-128, -128, -128);
  endtask

  // ==========================================================================
  // Test: back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [63:0] first;
    logic [63:0] second;
    int          dwell_samples;

    load_case(lane_case("small"));
    if (errors != 0)
      return;
    dwell_samples = case_blocks * BLOCK_SAMPLES;
    extend_watchdog(4.0 * dwell_samples * case_spacing + 300000.0);
    start_run();
    load_reference();
    ready_mode = READY_LOW;

    // Two dwells of the same samples and window give the same report
    apply_config(CTRL_RECENTER, 32'h0);
    fork
      begin
        send_samples(0, dwell_samples, case_spacing);
        send_samples(0, dwell_samples, case_spacing);
      end
      begin
        while (valid_rise_count == 0)
          @(negedge clk);
        poll_register(REG_STATUS, STATUS_DWELLS, 32'h0000_0100, 10, 100, "dwells reported after dwell 0");
        check_report_registers(case_reports[0], case_reports[1], "report registers after dwell 0");
        check_window_sum(case_sums[0], "WINDOW_SUM after dwell 0");
        expect_register(REG_STATUS, 32'h0, STATUS_REPORT_DROP, "REPORT_DROP before the second report");
      end
    join

    // The second report meets the first still on the link
    poll_register(REG_STATUS, STATUS_DWELLS, 32'h0000_0200, 50, 400, "dwells reported after dwell 1");
    expect_register(REG_STATUS, STATUS_REPORT_DROP, STATUS_REPORT_DROP | STATUS_OVERRUN | STATUS_CONFIG_ERROR,
                    "STATUS after a report met a held one");
    first  = with_dwell(case_reports[0], 1);
    second = with_dwell(case_reports[1], 1);
    check_report_registers(first, second, "report registers take the dropped report");
    check_window_sum(case_sums[0], "WINDOW_SUM after the dropped report");
    expect_register(REG_IRQ_STATUS, IRQ_DONE, ALL_BITS, "IRQ_STATUS after two reports");
    @(negedge clk);
    if (!report_valid || report_data !== case_reports[0] || report_last)
      fail($sformatf("link no longer holds the first beat of dwell 0 (valid %b, %016h)", report_valid, report_data));
    if (beat_count != 0)
      fail($sformatf("%0d beats taken while report_ready was low", beat_count));

    // Release the link
    ready_mode = READY_HIGH;
    wait_reports(1, 1000, "held report");
    repeat (3000) @(negedge clk);
    if (report_first.size() != 1 || beat_count != 2)
      fail($sformatf("%0d reports in %0d beats after the link was released, expected 1 in 2",
                     report_first.size(), beat_count));
    check_report(0, case_reports[0], case_reports[1], "held report");
    check_hypothesis("after the dropped report");

    // Sticky flag
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, CTRL_ENABLE);
    expect_register(REG_STATUS, 32'h0, STATUS_REPORT_DROP, "REPORT_DROP after ENABLE was set again");
    apb_write(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Test: window sum
  // ==========================================================================

  // The search reads the dwell's NBINS x 16 hypothesis words through the
  // bank's one port, so it covers at least the last NBINS x 16 cycles before
  // the report. An access placed in that span meets the search.
  task automatic search_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input longint report_cycle, output logic [31:0] rdata,
                               output longint start, output longint done);
    bit error;
    bit aborted;
    int waits;
    while (clk_cycle < report_cycle - 8 * case_bins - 40)
      @(negedge clk);
    start = clk_cycle;
    apb_transfer(write, address, data, 1'b0, rdata, error, waits, aborted);
    done = clk_cycle;
    check_access(write ? "write" : "read", address, error, waits, aborted);
    if (start < report_cycle - 16 * case_bins || done >= report_cycle)
      fail($sformatf("access to 0x%03h in cycles %0d to %0d misses the search before the report in cycle %0d",
                     address, start, done, report_cycle));
  endtask

  task automatic window_sum_after_report(input int dwell, input string what);
    longint start = clk_cycle;
    while (report_rise_log.size() <= dwell) begin
      @(negedge clk);
      if (clk_cycle - start > 200000) begin
        fail($sformatf("%s: report %0d never came", what, dwell));
        return;
      end
    end
    check_window_sum(case_sums[dwell], what);
  endtask

  // Five dwells of one block: full window, zero, 16 offsets, full window,
  // zero. Dwells 0 to 2 are reported, dwell 3 is dropped behind the held
  // report of dwell 2, and dwell 4 is stopped by CTRL.ENABLE in its search.
  task automatic test_window_sum();
    string       name;
    int          dwell_samples;
    longint      processing = 0;
    longint      predicted;
    longint      start;
    longint      done;
    logic [31:0] value;
    int          beats_before;
    int          start_errors = errors;

    // Runs after test_backpressure in the same run, so only its own errors
    // stop it
    name = lane_case("window_sum");
    load_case(name);
    if (errors != start_errors)
      return;
    if (case_dwells != 5 || case_blocks != 1 || case_bins != 8 * LANES)
      fail($sformatf("case %s: %0d dwells of %0d blocks at %0d bins, expected 5 of 1 at %0d", name, case_dwells,
                     case_blocks, case_bins, 8 * LANES));
    if (case_sums[0] != 32'(case_bins * 64 * 65535) || case_sums[3] != case_sums[0] || case_sums[1] != 0 ||
        case_sums[2] == 0 || case_sums[2] == case_sums[0])
      fail($sformatf("case %s does not hold the full, zero and partial sums", name));
    if (errors != start_errors)
      return;
    dwell_samples = BLOCK_SAMPLES;
    extend_watchdog(7.0 * dwell_samples * case_spacing + 300000.0);
    start_run();
    beats_before = beat_count;
    load_reference();
    check_window_sum(32'h0, {name, ", WINDOW_SUM before the first report"});
    ready_mode = READY_HIGH;
    apply_config(32'h0, 32'h0);

    fork
      send_samples(0, case_sample_count, case_spacing);
      begin
        // Largest sum, then writes to the read-only register
        window_sum_after_report(0, {name, ", WINDOW_SUM of a saturated window"});
        processing = report_rise_log[0] - dwell_end_log[0];
        apb_write(REG_WINDOW_SUM, ~case_sums[0]);
        apb_write(REG_WINDOW_SUM, random_word());
        check_window_sum(case_sums[0], {name, ", WINDOW_SUM after writes"});

        // Previous sum during the search, then the zero window
        while (dwell_end_log.size() < 2)
          @(negedge clk);
        search_access(1'b0, REG_WINDOW_SUM, 32'h0, dwell_end_log[1] + processing, value, start, done);
        if (value !== case_sums[0])
          fail($sformatf("%s: WINDOW_SUM reads %08h during the search of dwell 1, previous sum %08h", name, value,
                         case_sums[0]));
        window_sum_after_report(1, {name, ", WINDOW_SUM of a zero window"});
        if (report_rise_log[1] - dwell_end_log[1] != processing)
          fail($sformatf("%s: dwell 1 reported %0d cycles after its last sample, dwell 0 after %0d", name,
                         report_rise_log[1] - dwell_end_log[1], processing));
        $display("%s: search read in cycles %0d to %0d before the report", name,
                 report_rise_log[1] - start, report_rise_log[1] - done);

        // The link holds report 2 from here on
        ready_mode = READY_LOW;
        while (dwell_end_log.size() < 3)
          @(negedge clk);
        search_access(1'b0, REG_WINDOW_SUM, 32'h0, dwell_end_log[2] + processing, value, start, done);
        if (value !== case_sums[1])
          fail($sformatf("%s: WINDOW_SUM reads %08h during the search of dwell 2, previous sum %08h", name, value,
                         case_sums[1]));
        window_sum_after_report(2, {name, ", WINDOW_SUM of a partial window"});

        // Dropped report, whose sum differs from the held one
        while (dwell_end_log.size() < 4)
          @(negedge clk);
        predicted = dwell_end_log[3] + processing;
        search_access(1'b0, REG_WINDOW_SUM, 32'h0, predicted, value, start, done);
        if (value !== case_sums[2])
          fail($sformatf("%s: WINDOW_SUM reads %08h during the search of dwell 3, previous sum %08h", name, value,
                         case_sums[2]));
        poll_register(REG_STATUS, STATUS_DWELLS | STATUS_REPORT_DROP, 32'h0000_0404, 10, 200,
                      {name, ", dropped report of dwell 3"});
        check_window_sum(case_sums[3], {name, ", WINDOW_SUM of the dropped report"});
        check_report_registers(case_reports[6], case_reports[7], {name, ", report registers of the dropped report"});

        // CTRL.ENABLE cleared in the search of dwell 4
        while (dwell_end_log.size() < 5)
          @(negedge clk);
        predicted = dwell_end_log[4] + processing;
        search_access(1'b1, REG_CTRL, 32'h0, predicted, value, start, done);
        while (clk_cycle < predicted + 2000)
          @(negedge clk);
        expect_register(REG_STATUS, 32'h0000_0404, STATUS_DWELLS | STATUS_REPORT_DROP,
                        {name, ", STATUS after the abort of dwell 4"});
        check_window_sum(case_sums[3], {name, ", WINDOW_SUM after the abort of dwell 4"});
        check_report_registers(case_reports[6], case_reports[7], {name, ", report registers after the abort"});
      end
    join

    // The held report, and the sum across a new ENABLE
    ready_mode = READY_HIGH;
    wait_reports(3, 1000, {name, ", held report"});
    repeat (200) @(negedge clk);
    if (report_first.size() != 3 || beat_count != beats_before + 6)
      fail($sformatf("%s: %0d reports in %0d beats, expected 3 in 6", name, report_first.size(),
                     beat_count - beats_before));
    for (int dwell = 0; dwell < 3; dwell++)
      check_report(dwell, case_reports[2 * dwell], case_reports[2 * dwell + 1], name);
    $display("%s: sums %0d, %0d, %0d and %0d reported, CTRL write of dwell 4 done %0d cycles before its report",
             name, case_sums[0], case_sums[1], case_sums[2], case_sums[3], predicted - done);

    apply_config(32'h0, 32'h0);
    expect_register(REG_STATUS, 32'h0, STATUS_REPORT_DROP, {name, ", REPORT_DROP after ENABLE was set again"});
    check_window_sum(case_sums[3], {name, ", WINDOW_SUM after ENABLE was set again"});
    check_load_cycle(name, processing, done - start);
    apb_write(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Load cycle of WINDOW_SUM against the report registers
  // ==========================================================================

  function automatic realtime rise_time(longint cycle);
    return last_clk_rise - real'(clk_cycle - cycle) * clk_period_ns;
  endfunction

  // pclk is slipped so that one of its falling edges lands on the given
  // time, and the access's setup phase starts there.
  task automatic place_setup(input string kind, input logic [11:0] address, input realtime setup);
    int period_ps = int'(pclk_period_ns * 1000.0);
    int slip_ps;
    while ($realtime < setup - 4000.0)
      @(negedge clk);
    @(negedge pclk);
    slip_ps = int'((setup - $realtime) * 1000.0) % period_ps;
    slip_pclk(slip_ps);
    while ($realtime < setup - 15.0)
      @(negedge clk);
    if (pclk_slip_ps != 0 || $realtime >= setup)
      fail($sformatf("%s of 0x%03h could not be placed at %0.3f ns", kind, address, setup));
  endtask

  task automatic read_at(input logic [11:0] address, input realtime setup, output logic [31:0] value,
                         output realtime started);
    place_setup("read", address, setup);
    apb_read(address, value);
    started = apb_setup_time;
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input realtime setup,
                          output realtime started);
    place_setup("write", address, setup);
    apb_write(address, data);
    started = apb_setup_time;
  endtask

  // A read of a core register returns the new value when its setup phase
  // starts more than a fixed time after the edge that loads the register.
  // That time is found for REPORT0_HI, whose dwell number changes every
  // dwell, to within 4 ns by bisection over one read a dwell. WINDOW_SUM
  // read 1 ns after the bracket must be new and 1 ns before it old, which a
  // load one clk cycle (7.3 ns) late or early would not give. A report can
  // come a cycle off its predicted time, so a read that misses its span is
  // made again in the next dwell.
  task automatic check_load_cycle(input string name, input longint processing, input longint read_cycles);
    localparam int REPORT_PROBES = 10;
    localparam int SUM_TRIES     = 4;
    realtime     lower;
    realtime     upper;
    realtime     target;
    realtime     started;
    realtime     offset;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [63:0] beat;
    bit          old_seen = 1'b0;
    bit          new_seen = 1'b0;
    bit          done     = 1'b0;
    int          phase    = 0;
    int          tries    = 0;
    int          dwells   = 0;
    int          block;
    longint      previous = processing;

    lower = -real'(read_cycles) * clk_period_ns - 2.0 * pclk_period_ns;
    upper = pclk_period_ns;
    samples_sent = 0;
    dwell_end_log.delete();
    report_rise_log.delete();
    clear_reports();
    extend_watchdog(real'(REPORT_PROBES + 2 * SUM_TRIES + 3) * BLOCK_SAMPLES * case_spacing + 300000.0);

    fork
      while (!done && dwells < REPORT_PROBES + 2 * SUM_TRIES) begin
        send_samples((dwells % case_dwells) * BLOCK_SAMPLES, BLOCK_SAMPLES, case_spacing);
        dwells++;
      end

      for (int dwell = 0; !done; dwell++) begin
        block = dwell % case_dwells;
        if (phase == 0) begin
          target    = (lower + upper) / 2.0;
          beat      = with_dwell(case_reports[2 * block], dwell);
          new_value = beat[63:32];
          beat      = (dwell == 0) ? case_reports[6]
                                   : with_dwell(case_reports[2 * ((dwell - 1) % case_dwells)], dwell - 1);
          old_value = beat[63:32];
        end else begin
          target    = (phase == 1) ? upper + 1.0 : lower - 1.0;
          new_value = case_sums[block];
          old_value = case_sums[(dwell - 1) % case_dwells];
        end

        while (dwell_end_log.size() <= dwell)
          @(negedge clk);
        read_at(phase == 0 ? REG_REPORT0_HI : REG_WINDOW_SUM, rise_time(dwell_end_log[dwell] + previous) + target,
                value, started);
        while (report_rise_log.size() <= dwell)
          @(negedge clk);
        offset   = started - rise_time(report_rise_log[dwell]);
        previous = report_rise_log[dwell] - dwell_end_log[dwell];
        check_window_sum(case_sums[block], $sformatf("%s, WINDOW_SUM after load cycle dwell %0d", name, dwell));
        $display("%s: load cycle dwell %0d, report %0d cycles after the last sample, %s read at %0.3f ns shows the %s value",
                 name, dwell, previous, phase == 0 ? "REPORT0_HI" : "WINDOW_SUM", offset,
                 value === new_value ? "new" : "old");

        if (value !== new_value && value !== old_value) begin
          fail($sformatf("%s: %s reads %08h at %0.3f ns, neither old %08h nor new %08h", name,
                         phase == 0 ? "REPORT0_HI" : "WINDOW_SUM", value, offset, old_value, new_value));
          done = 1'b1;
        end else if (phase == 0) begin
          if ((value === new_value && old_seen && offset <= lower) || (value === old_value && new_seen && offset >= upper))
            fail($sformatf("%s: REPORT0_HI read at %0.3f ns disagrees with the reads before it", name, offset));
          if (value === new_value && offset < upper) begin
            upper    = offset;
            new_seen = 1'b1;
          end else if (value === old_value && offset > lower) begin
            lower    = offset;
            old_seen = 1'b1;
          end
          if (old_seen && new_seen && upper - lower <= 4.0) begin
            $display("%s: REPORT0_HI changes between reads at %0.3f and %0.3f ns from the rise of report_valid", name,
                     lower, upper);
            phase = 1;
          end else if (dwell + 1 == REPORT_PROBES) begin
            fail($sformatf("%s: the report registers' load is bracketed only to %0.3f to %0.3f ns", name, lower,
                           upper));
            done = 1'b1;
          end
        end else if ((phase == 1 && offset > upper && offset < lower + clk_period_ns) ||
                     (phase == 2 && offset < lower && offset > upper - clk_period_ns)) begin
          if (phase == 1 && value !== new_value)
            fail($sformatf("%s: WINDOW_SUM read at %0.3f ns shows the old sum, REPORT0_HI read at %0.3f ns the new report",
                           name, offset, upper));
          if (phase == 2 && value !== old_value)
            fail($sformatf("%s: WINDOW_SUM read at %0.3f ns shows the new sum, REPORT0_HI read at %0.3f ns the old report",
                           name, offset, lower));
          phase = phase + 1;
          tries = 0;
          done  = (phase == 3);
        end else if (++tries == SUM_TRIES) begin
          fail($sformatf("%s: no WINDOW_SUM read landed %s the report registers' load in %0d dwells", name,
                         phase == 1 ? "just after" : "just before", SUM_TRIES));
          done = 1'b1;
        end
      end
    join

    wait_reports(dwells, 200000, {name, ", load cycle reports"});
    for (int dwell = 0; dwell < dwells; dwell++)
      check_report(dwell, with_dwell(case_reports[2 * (dwell % case_dwells)], dwell),
                   with_dwell(case_reports[2 * (dwell % case_dwells) + 1], dwell), {name, ", load cycle"});
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] restore, input string name);
    logic [31:0] patterns [$];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word()};
    foreach (patterns[i]) begin
      apb_write(address, patterns[i]);
      expect_register(address, patterns[i] & mask, ALL_BITS, {name, " read back"});
    end
    apb_write(address, restore);
  endtask

  task automatic check_reset_values(input string what);
    logic [11:0] addresses [$];
    logic [31:0] values    [$];
    logic [31:0] masks     [$];
    addresses = '{REG_ID, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LINK, REG_CTRL, REG_DWELL, REG_NCO_STEP,
                  REG_WINDOW, REG_STATUS, REG_ACTIVE_WINDOW, REG_BLOCK_CYCLES, REG_REPORT0_LO,
                  REG_REPORT0_HI, REG_REPORT1_LO, REG_REPORT1_HI, REG_REF_ADDR, REG_REF_DATA_LO,
                  REG_REF_DATA_HI, REG_HYP_ADDR, REG_WINDOW_SUM};
    values    = '{ID_VALUE, 32'h0, 32'h0, 32'h1, 32'h0, DWELL_RESET, 32'h0,
                  32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                  32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                  32'h0, 32'h0, 32'h0};
    masks     = '{ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS,
                  ALL_BITS, ALL_BITS, ~WINDOW_MASK, 32'hFFFE_0000, ALL_BITS,
                  ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS, ALL_BITS,
                  ALL_BITS, ALL_BITS, ALL_BITS};
    foreach (addresses[i])
      expect_register(addresses[i], values[i], masks[i], what);
  endtask

  task automatic check_register_map();
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;

    check_reset_values("reset value");

    // Read-write fields
    check_read_write(REG_IRQ_ENABLE,  32'h0000_0007, 32'h0,       "IRQ_ENABLE");
    check_read_write(REG_DWELL,       DWELL_MASK,    DWELL_RESET, "DWELL");
    check_read_write(REG_NCO_STEP,    NCO_STEP_MASK, 32'h0,       "NCO_STEP");
    check_read_write(REG_WINDOW,      WINDOW_MASK,   32'h0,       "WINDOW");
    check_read_write(REG_REF_ADDR,    32'h0000_00FF, 32'h0,       "REF_ADDR");
    check_read_write(REG_REF_DATA_LO, ALL_BITS,      32'h0,       "REF_DATA_LO");
    check_read_write(REG_HYP_ADDR,    32'h0000_00FF, 32'h0,       "HYP_ADDR");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, CTRL_RECENTER, ALL_BITS, "CTRL read back");
    apb_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, ALL_BITS, "CTRL read back");
    expect_irq(1'b0, "no event after IRQ_ENABLE writes");

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_LINK, REG_STATUS, REG_ACTIVE_WINDOW, REG_BLOCK_CYCLES, REG_WINDOW_SUM,
                  REG_REPORT0_LO, REG_REPORT0_HI, REG_REPORT1_LO, REG_REPORT1_HI};
    foreach (read_only[i]) begin
      apb_read(read_only[i], value);
      apb_write(read_only[i], ~value);
      apb_write(read_only[i], random_word());
      expect_register(read_only[i], value, ALL_BITS, "read-only register after writes");
    end
    apb_write(REG_IRQ_STATUS, ALL_BITS);
    expect_register(REG_IRQ_STATUS, 32'h0, ALL_BITS, "IRQ_STATUS after writing ones with nothing set");

    // Bank windows
    apb_write(REG_HYP_ADDR, 32'h05);
    apb_write(REG_HYP_DATA_LO, ALL_BITS);
    apb_write(REG_HYP_DATA_HI, ALL_BITS);
    expect_register(REG_HYP_ADDR, 32'h05, ALL_BITS, "HYP_ADDR after writes to HYP_DATA");
    apb_write(REG_REF_ADDR, 32'h09);
    expect_register(REG_REF_DATA_HI, 32'h0, ALL_BITS, "REF_DATA_HI read");
    expect_register(REG_REF_ADDR, 32'h09, ALL_BITS, "REF_ADDR after a REF_DATA_HI read");

    // Addresses outside the map, including ones that differ from a register
    // only in the upper address bits
    apb_write(REG_NCO_STEP, 32'h0012_3456);
    apb_write(REG_WINDOW, 32'h00A5_0155);
    apb_write(REG_HYP_ADDR, 32'h43);
    apb_write(REG_REF_ADDR, 32'h21);
    unmapped = '{12'h010, 12'h014, 12'h080, 12'h0FC, 12'h91C, 12'h13C, 12'h14C, 12'h150,
                 12'h1FC, 12'h200, 12'h504, 12'h50C, 12'h900, 12'h908, 12'hD00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_transfer(1'b1, unmapped[i], ALL_BITS, 1'b0, rdata, error, waits, aborted);
      if (aborted || !error || waits != 0)
        fail($sformatf("write to unmapped 0x%03h: apb_pslverr %b after %0d wait states", unmapped[i], error, waits));
      apb_transfer(1'b0, unmapped[i], 32'h0, 1'b0, rdata, error, waits, aborted);
      if (aborted || !error || waits != 0)
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %b after %0d wait states", unmapped[i], error, waits));
    end
    expect_register(REG_IRQ_ENABLE, 32'h0,         ALL_BITS, "IRQ_ENABLE after unmapped writes");
    expect_register(REG_CTRL,       32'h0,         ALL_BITS, "CTRL after unmapped writes");
    expect_register(REG_DWELL,      DWELL_RESET,   ALL_BITS, "DWELL after unmapped writes");
    expect_register(REG_NCO_STEP,   32'h0012_3456, ALL_BITS, "NCO_STEP after unmapped writes");
    expect_register(REG_WINDOW,     32'h00A5_0155, ALL_BITS, "WINDOW after unmapped writes");
    expect_register(REG_REF_ADDR,   32'h21,        ALL_BITS, "REF_ADDR after unmapped writes");
    expect_register(REG_HYP_ADDR,   32'h43,        ALL_BITS, "HYP_ADDR after unmapped writes");
    apb_write(REG_NCO_STEP, 32'h0);
    apb_write(REG_WINDOW, 32'h0);
  endtask

  task automatic check_config_errors();
    logic [31:0] bad [$];
    logic [31:0] good;
    bad  = '{DWELL_RESET & ~32'h0000_00FF,
             DWELL_RESET & ~32'h0000_1F00,
             (DWELL_RESET & ~32'h0000_1F00) | 32'((8 * LANES + 1) << 8),
             DWELL_RESET | 32'h0000_1F00};
    good = (DWELL_RESET & ~32'h0000_1F00) | 32'((8 * LANES) << 8);

    foreach (bad[i]) begin
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_DWELL, bad[i]);
      apb_write(REG_IRQ_STATUS, ALL_BITS);
      apb_write(REG_CTRL, CTRL_ENABLE);
      expect_register(REG_STATUS, STATUS_CONFIG_ERROR, 32'h0000_FF0F,
                      $sformatf("STATUS after ENABLE with DWELL %08h", bad[i]));
      expect_register(REG_IRQ_STATUS, IRQ_ERROR, ALL_BITS,
                      $sformatf("IRQ_STATUS after ENABLE with DWELL %08h", bad[i]));
    end

    // irq follows IRQ_STATUS and IRQ_ENABLE
    expect_irq(1'b0, "ERROR set, not enabled");
    apb_write(REG_IRQ_ENABLE, IRQ_ERROR);
    expect_irq(1'b1, "ERROR set and enabled");
    apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_CORE_DOWN);
    expect_irq(1'b0, "ERROR set, other events enabled");
    apb_write(REG_IRQ_ENABLE, IRQ_ERROR);
    apb_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_CORE_DOWN);
    expect_irq(1'b1, "ERROR kept after clearing the other bits");
    apb_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_irq(1'b0, "ERROR cleared");
    expect_register(REG_IRQ_STATUS, 32'h0, ALL_BITS, "IRQ_STATUS after clearing ERROR");

    // A refused configuration takes no samples
    samples_sent = 0;
    send_samples(0, BLOCK_SAMPLES, case_spacing);
    repeat (8000) @(negedge clk);
    if (report_first.size() != 0 || beat_count != 0)
      fail("report made after a configuration error");
    expect_register(REG_STATUS, STATUS_CONFIG_ERROR, 32'h0000_FF0F, "STATUS after samples with a configuration error");

    // A good configuration clears the flag
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_DWELL, good);
    apb_write(REG_CTRL, CTRL_ENABLE);
    expect_register(REG_STATUS, 32'h0, STATUS_CONFIG_ERROR | STATUS_OVERRUN, "STATUS after ENABLE with most bins");
    expect_register(REG_IRQ_STATUS, 32'h0, ALL_BITS, "IRQ_STATUS after ENABLE with most bins");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic check_core_down_event();
    apb_write(REG_IRQ_ENABLE, IRQ_CORE_DOWN);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    wait_link_up();
    expect_register(REG_IRQ_STATUS, IRQ_CORE_DOWN, ALL_BITS, "IRQ_STATUS after rst_n");
    expect_irq(1'b1, "CORE_DOWN set and enabled");
    apb_write(REG_IRQ_STATUS, IRQ_CORE_DOWN);
    expect_irq(1'b0, "CORE_DOWN cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Every hypothesis word of the second dwell is rewritten with the value it
  // already holds, so a read at any time during processing must return the
  // model's word. Reference words are rewritten with their own values.
  task automatic access_banks_during_processing(input int dwell_samples);
    logic [63:0] word;
    int          index;
    int          reads  = 0;
    int          writes = 0;
    wait_samples(2 * dwell_samples);
    while (report_first.size() < 1)
      @(negedge clk);
    repeat (24) @(negedge clk);
    while (report_first.size() < 2) begin
      repeat (random_below(4)) @(negedge pclk);
      if (random_below(4) == 0)
        slip_pclk(random_below(3000));
      index = random_below(case_hyp_words);
      if (random_below(2) == 0) begin
        apb_write(REG_HYP_ADDR, 32'(index));
        read_hypothesis_word(word);
        reads++;
        if (word !== case_hypothesis[index])
          fail($sformatf("hypothesis word %0d read during processing is %016h, model %016h",
                         index, word, case_hypothesis[index]));
      end else begin
        index = random_below(256);
        apb_write(REG_REF_ADDR, 32'(index));
        apb_write(REG_REF_DATA_LO, case_reference[index][31:0]);
        apb_write(REG_REF_DATA_HI, case_reference[index][63:32]);
        writes++;
      end
    end
    $display("bank accesses during processing: %0d hypothesis reads, %0d reference writes", reads, writes);
    if (reads + writes < 12)
      fail($sformatf("only %0d bank accesses overlapped processing", reads + writes));
  endtask

  // The next window is held inside -128 to +127
  function automatic logic [31:0] recentred_window(logic [63:0] beat, int bin_count);
    logic [9:0] delay   = beat[41:32] - 10'd32;
    int         doppler = int'($signed(beat[55:48])) - (bin_count >> 1);
    if (doppler < -128)
      doppler = -128;
    if (doppler > 128 - bin_count)
      doppler = 128 - bin_count;
    return {8'h00, 8'(doppler), 6'h00, delay};
  endfunction

  // Firmware WINDOW writes are placed around the measured report time of each
  // dwell. Far from it the order is known; near it either value may stand,
  // but the next dwell must use exactly the value that WINDOW then reads.
  task automatic window_write_sweep(input int dwell_samples);
    int          offsets [$];
    longint      dwell_end [$];
    logic [31:0] expected_active [$];
    longint      processing = 0;
    int          first_report;
    int          dwells;
    int          recentred_count = 0;
    int          firmware_count  = 0;

    offsets = '{-2000, -48, -36, -28, -22, -18, -14, -10, -6, -2, 4, 60};
    dwells  = offsets.size() + 1;
    first_report = report_first.size();
    extend_watchdog(real'(dwells + 2) * dwell_samples * case_spacing + 100000.0);

    apb_write(REG_CTRL, 32'h0);
    apply_config(32'h0, CTRL_RECENTER);
    samples_sent = 0;
    fork
      begin
        for (int dwell = 0; dwell < dwells; dwell++) begin
          send_samples(0, dwell_samples, case_spacing);
          dwell_end.push_back(last_sample_rise);
        end
      end

      begin : firmware_writes
        logic [31:0] value;
        logic [31:0] firmware;
        logic [31:0] recentred;
        longint      target;
        wait_reports(first_report + 1, 100000, "first dwell of the window sweep");
        processing = valid_rise_cycle - dwell_end[0];
        check_report(first_report, case_reports[0], case_reports[1], "first dwell of the window sweep");
        recentred = recentred_window(report_first[first_report], case_bins);
        apb_read(REG_WINDOW, value);
        if (value !== recentred)
          fail($sformatf("WINDOW after re-centring reads %08h, expected %08h", value, recentred));
        expected_active.push_back(case_register(REG_WINDOW, 32'h0) & WINDOW_MASK);
        expected_active.push_back(value);

        foreach (offsets[i]) begin
          while (dwell_end.size() <= i + 1)
            @(negedge clk);
          target = dwell_end[i + 1] + processing + offsets[i];
          if (clk_cycle > target)
            fail($sformatf("window sweep: cycle %0d already past for offset %0d", target, offsets[i]));
          while (clk_cycle < target)
            @(negedge clk);
          firmware = random_word() & WINDOW_MASK;
          if (int'($signed(firmware[23:16])) > 128 - case_bins)
            firmware[23:16] = 8'(128 - case_bins);
          apb_write(REG_WINDOW, firmware);
          wait_reports(first_report + i + 2, 100000, "window sweep");
          recentred = recentred_window(report_first[first_report + i + 1], case_bins);
          apb_read(REG_WINDOW, value);
          if (offsets[i] <= -1000 && value !== recentred)
            fail($sformatf("WINDOW written %0d cycles before the report reads %08h, re-centring gives %08h",
                           -offsets[i], value, recentred));
          else if (offsets[i] >= 50 && value !== firmware)
            fail($sformatf("WINDOW written %0d cycles after the report reads %08h, firmware wrote %08h",
                           offsets[i], value, firmware));
          else if (value !== recentred && value !== firmware)
            fail($sformatf("WINDOW reads %08h, neither re-centred %08h nor written %08h", value, recentred, firmware));
          if (value === firmware)
            firmware_count++;
          else
            recentred_count++;
          expected_active.push_back(value);
        end
      end

      // The sweep windows are firmware values, for which the case has no
      // model sum. WINDOW_SUM must then equal the sum of the hypothesis words
      // read back before the next block starts to write them.
      begin : window_sums
        logic [31:0] total;
        for (int dwell = 0; dwell < dwells; dwell++) begin
          wait_reports(first_report + dwell + 1, 100000, "window sweep");
          read_hypothesis_sum(total);
          check_window_sum(total, $sformatf("WINDOW_SUM of sweep dwell %0d against its hypothesis words", dwell));
          if (dwell == 0 && total !== case_sums[0])
            fail($sformatf("hypothesis words of the first sweep dwell sum to %0d, model %0d", total, case_sums[0]));
        end
      end

      begin : active_windows
        logic [31:0] value;
        for (int dwell = 1; dwell < dwells; dwell++) begin
          while (dwell_end.size() <= dwell || expected_active.size() <= dwell)
            @(negedge clk);
          repeat (64) @(negedge clk);
          apb_read(REG_ACTIVE_WINDOW, value);
          if ((value & WINDOW_MASK) !== expected_active[dwell])
            fail($sformatf("ACTIVE_WINDOW of sweep dwell %0d reads %08h, WINDOW held %08h",
                           dwell, value, expected_active[dwell]));
        end
      end
    join
    $display("window sweep: %0d cycles from last sample to report, firmware value kept %0d times, re-centred %0d times",
             processing, firmware_count, recentred_count);
    apb_write(REG_CTRL, 32'h0);
  endtask

  task automatic test_registers();
    int dwell_samples;

    load_case(lane_case("small"));
    if (errors != 0)
      return;
    dwell_samples = case_blocks * BLOCK_SAMPLES;
    extend_watchdog(6.0 * dwell_samples * case_spacing + 400000.0);
    start_run();

    check_register_map();
    check_config_errors();
    check_core_down_event();
    check_reset_values("after rst_n");

    // Two dwells with accesses to the banks during the second
    extend_watchdog(4.0 * dwell_samples * case_spacing + 400000.0);
    load_reference();
    apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    apply_config(CTRL_RECENTER, 32'h0);
    samples_sent = 0;
    fork
      begin
        send_samples(0, dwell_samples, case_spacing);
        send_samples(0, dwell_samples, case_spacing);
      end
      begin
        wait_reports(1, 200000, "first dwell");
        check_report(0, case_reports[0], case_reports[1], "first dwell");
        check_window_sum(case_sums[0], "WINDOW_SUM after the first dwell");
        expect_irq(1'b1, "DONE set and enabled");
        expect_register(REG_IRQ_STATUS, IRQ_DONE, ALL_BITS, "IRQ_STATUS after a report");
        apb_write(REG_IRQ_STATUS, IRQ_DONE);
        expect_irq(1'b0, "DONE cleared");
      end
      access_banks_during_processing(dwell_samples);
    join
    wait_reports(2, 200000, "second dwell");
    check_report(1, with_dwell(case_reports[0], 1), with_dwell(case_reports[1], 1), "second dwell");
    check_window_sum(case_sums[0], "WINDOW_SUM after the second dwell");
    check_hypothesis("after the second dwell");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_IRQ_STATUS, ALL_BITS);

    window_write_sweep(dwell_samples);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Phase 0 asserts the reset just after the setup edge, before the request
  // can cross; phase 1 while the access waits; phase 2 at the acknowledge.
  task automatic wait_access_phase(input int phase);
    case (phase)
      0: begin
        while (apb_stage != 1)
          #0.1;
        @(posedge pclk);
        #(0.5 + random_below(30) / 10.0);
      end
      1: begin
        while (apb_stage != 2)
          #0.1;
        repeat (random_below(3)) @(negedge pclk);
        #(random_below(180) / 10.0);
      end
      default: begin
        while (apb_stage != 3)
          #0.1;
        if (random_below(2) == 0)
          #0.6;
        else
          #2.6;
      end
    endcase
  endtask

  task automatic make_parity(input bit odd, input bit apb_side);
    logic [31:0] value;
    while ((apb_side ? core_accesses_since_apb_reset : core_accesses_since_core_reset) % 2 != odd)
      apb_read(REG_NCO_STEP, value);
  endtask

  task automatic check_settings(input logic [31:0] settings [4], input string what);
    expect_register(REG_CTRL,     settings[0], ALL_BITS, what);
    expect_register(REG_DWELL,    settings[1], ALL_BITS, what);
    expect_register(REG_NCO_STEP, settings[2], ALL_BITS, what);
    expect_register(REG_WINDOW,   settings[3], ALL_BITS, what);
  endtask

  int in_flight_done    = 0;
  int in_flight_refused = 0;
  int in_flight_cut     = 0;
  int first_done        = 0;
  int first_refused     = 0;

  task automatic count_outcome(input bit aborted, input bit error, input bit first);
    if (first && error)
      first_refused++;
    else if (first)
      first_done++;
    else if (aborted)
      in_flight_cut++;
    else if (error)
      in_flight_refused++;
    else
      in_flight_done++;
  endtask

  task automatic apb_reset_case(input bit odd, input int phase, input logic [31:0] settings [4]);
    logic [31:0] old_address;
    logic [31:0] new_address;
    logic [31:0] first_value;
    logic [31:0] rdata;
    bit          victim_error;
    bit          victim_aborted;
    bit          first_error;
    bit          first_aborted;
    int          waits;
    string       what;

    what = $sformatf("presetn in phase %0d after %s accesses", phase, odd ? "odd" : "even");
    old_address = 32'(random_below(256));
    new_address = old_address ^ 32'h5A;
    apb_write(REG_REF_ADDR, old_address);
    apb_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_CORE_DOWN);
    make_parity(odd, 1'b1);

    fork
      apb_transfer(1'b1, REG_REF_ADDR, new_address, 1'b0, rdata, victim_error, waits, victim_aborted);
      begin
        wait_access_phase(phase);
        assert_apb_reset();
        #(RESET_MIN_NS);
        while (apb_locked)
          #1.0;
        release_apb_reset();
        local_wait_allowed = 1'b1;
        apb_transfer(1'b0, REG_REF_ADDR, 32'h0, 1'b1, first_value, first_error, waits, first_aborted);
        local_wait_allowed = 1'b0;
      end
    join

    count_outcome(victim_aborted, victim_error, 1'b0);
    count_outcome(first_aborted, first_error, 1'b1);
    if (!victim_aborted && victim_error)
      fail({what, ": access in flight completed with apb_pslverr"});
    if (first_aborted || first_error)
      fail({what, ": access in the first cycle after release did not complete normally"});
    else if (first_value !== old_address && first_value !== new_address)
      fail($sformatf("%s: REF_ADDR reads %08h, neither %08h nor %08h", what, first_value, old_address, new_address));
    else if (!victim_aborted && first_value !== new_address)
      fail($sformatf("%s: completed write lost, REF_ADDR reads %08h", what, first_value));
    expect_register(REG_REF_ADDR, first_value, ALL_BITS, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, ALL_BITS, what);
    expect_register(REG_IRQ_STATUS, 32'h0, ALL_BITS, what);
    expect_register(REG_LINK, 32'h1, ALL_BITS, what);
    check_settings(settings, what);
  endtask

  task automatic core_reset_case(input bit odd, input int phase);
    logic [31:0] window;
    logic [31:0] step;
    logic [31:0] rdata;
    bit          victim_error;
    bit          victim_aborted;
    bit          first_error;
    bit          first_aborted;
    int          waits;
    int          victim_waits;
    realtime     victim_done = 0.0;
    realtime     asserted    = 0.0;
    string       what;

    what   = $sformatf("rst_n in phase %0d after %s accesses", phase, odd ? "odd" : "even");
    window = random_word() & WINDOW_MASK;
    step   = random_word() & NCO_STEP_MASK;
    apply_config(CTRL_RECENTER, 32'h0);
    apb_write(REG_IRQ_STATUS, ALL_BITS);
    apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR | IRQ_CORE_DOWN);
    repeat (random_below(200)) @(negedge clk);
    make_parity(odd, 1'b0);

    fork
      begin
        apb_transfer(1'b1, REG_WINDOW, window, 1'b0, rdata, victim_error, victim_waits, victim_aborted);
        victim_done = apb_done_time;
      end
      begin
        wait_access_phase(phase);
        assert_core_reset();
        asserted = $realtime;
        #(RESET_MIN_NS);
        while (apb_locked)
          #1.0;
        release_core_reset();
        apb_transfer(1'b1, REG_NCO_STEP, step, 1'b1, rdata, first_error, waits, first_aborted);
      end
    join

    count_outcome(victim_aborted, victim_error, 1'b0);
    count_outcome(first_aborted, first_error, 1'b1);

    // In phase 0 the core is reset before the request can cross, so it never
    // acknowledges. Later, a waiting access sees the core go down within three
    // pclk edges and completes at the next one.
    if (victim_aborted)
      fail({what, ": access in flight was cut off"});
    else if (!victim_error && phase == 0)
      fail({what, ": access refused by a core in reset completed without apb_pslverr"});
    else if (!victim_error && victim_done > asserted + 5.0 * pclk_period_ns)
      fail($sformatf("%s: access in flight completed without apb_pslverr %0.1f ns after rst_n (%0d wait states)",
                     what, victim_done - asserted, victim_waits));
    if (first_aborted)
      fail({what, ": access in the first cycle after release was cut off"});

    wait_link_up();
    expect_register(REG_NCO_STEP, first_error ? 32'h0 : step, ALL_BITS,
                    {what, first_error ? ", refused write to NCO_STEP" : ", accepted write to NCO_STEP"});
    expect_register(REG_IRQ_STATUS, IRQ_CORE_DOWN, ALL_BITS, what);
    expect_irq(1'b1, {what, ", CORE_DOWN enabled"});
    apb_write(REG_IRQ_STATUS, IRQ_CORE_DOWN);
    expect_irq(1'b0, {what, ", CORE_DOWN cleared"});
    expect_register(REG_CTRL,   32'h0,       ALL_BITS, what);
    expect_register(REG_DWELL,  DWELL_RESET, ALL_BITS, what);
    expect_register(REG_WINDOW, 32'h0,       ALL_BITS, what);
    expect_register(REG_STATUS, 32'h0,       ALL_BITS, what);
    expect_register(REG_REPORT0_LO, 32'h0,   ALL_BITS, what);
    expect_register(REG_REPORT1_HI, 32'h0,   ALL_BITS, what);
    expect_register(REG_WINDOW_SUM, 32'h0,   ALL_BITS, what);
  endtask

  task automatic long_core_reset();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;

    apb_write(REG_IRQ_STATUS, ALL_BITS);
    assert_core_reset();
    #(4.0 * pclk_period_ns);
    apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, rdata, error, waits, aborted);
    if (aborted || !error || waits != 0)
      fail($sformatf("read of STATUS during core reset: apb_pslverr %b after %0d wait states", error, waits));
    apb_transfer(1'b0, REG_WINDOW_SUM, 32'h0, 1'b0, rdata, error, waits, aborted);
    if (aborted || !error || waits != 0)
      fail($sformatf("read of WINDOW_SUM during core reset: apb_pslverr %b after %0d wait states", error, waits));
    apb_transfer(1'b1, REG_WINDOW, 32'h0012_0034, 1'b0, rdata, error, waits, aborted);
    if (aborted || !error || waits != 0)
      fail($sformatf("write of WINDOW during core reset: apb_pslverr %b after %0d wait states", error, waits));
    apb_transfer(1'b1, REG_REF_DATA_HI, 32'h1234_5678, 1'b0, rdata, error, waits, aborted);
    if (aborted || !error)
      fail("write of REF_DATA_HI during core reset completed without apb_pslverr");
    expect_register(REG_LINK, 32'h0, ALL_BITS, "LINK during core reset");
    expect_register(REG_IRQ_STATUS, IRQ_CORE_DOWN, ALL_BITS, "IRQ_STATUS during core reset");
    #(RESET_MIN_NS);
    release_core_reset();
    wait_link_up();
    expect_register(REG_WINDOW, 32'h0, ALL_BITS, "WINDOW after a refused write");
    expect_register(REG_REF_ADDR, 32'h0, ALL_BITS, "REF_ADDR after a refused reference write");
    apb_write(REG_IRQ_STATUS, ALL_BITS);
  endtask

  task automatic both_reset_case(input bit core_first, input int phase);
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          first_error;
    bit          first_aborted;
    int          waits;
    string       what;

    what = $sformatf("both resets in phase %0d, %s released first", phase, core_first ? "rst_n" : "presetn");
    apply_config(CTRL_RECENTER, 32'h0);
    apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    fork
      apb_transfer(1'b1, REG_NCO_STEP, 32'h00AB_CDEF, 1'b0, rdata, error, waits, aborted);
      begin
        wait_access_phase(phase);
        if (random_below(2) == 0) begin
          assert_core_reset();
          #(random_below(40) / 10.0);
          assert_apb_reset();
        end else begin
          assert_apb_reset();
          #(random_below(40) / 10.0);
          assert_core_reset();
        end
        #(RESET_MIN_NS);
        while (apb_locked)
          #1.0;
        if (core_first) begin
          release_core_reset();
          #(random_below(600) / 10.0);
          release_apb_reset();
        end else begin
          release_apb_reset();
          #(random_below(600) / 10.0);
          release_core_reset();
        end
        local_wait_allowed = 1'b1;
        apb_transfer(1'b0, REG_CTRL, 32'h0, 1'b1, value, first_error, waits, first_aborted);
        local_wait_allowed = 1'b0;
      end
    join

    count_outcome(aborted, error, 1'b0);
    count_outcome(first_aborted, first_error, 1'b1);
    if (first_aborted)
      fail({what, ": access in the first cycle after release was cut off"});
    else if (!first_error && value !== 32'h0)
      fail($sformatf("%s: CTRL reads %08h in the first cycle after release", what, value));
    wait_link_up();
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_DONE | IRQ_ERROR, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, ALL_BITS, what);
    expect_register(REG_NCO_STEP,   32'h0, ALL_BITS, what);
    expect_register(REG_CTRL,       32'h0, ALL_BITS, what);
    expect_register(REG_DWELL, DWELL_RESET, ALL_BITS, what);
    expect_register(REG_STATUS,     32'h0, ALL_BITS, what);
    expect_irq(1'b0, what);
    apb_write(REG_IRQ_STATUS, ALL_BITS);
  endtask

  task automatic test_resets();
    logic [31:0] settings [4];
    int          dwell_samples;
    int          reports_before;
    int unsigned orphans_before;
    int unsigned beats_before;

    load_case(lane_case("small"));
    if (errors != 0)
      return;
    dwell_samples = case_blocks * BLOCK_SAMPLES;
    extend_watchdog(8.0 * dwell_samples * case_spacing + 600000.0);
    start_run();
    load_reference();

    // presetn alone while a dwell runs
    apply_config(CTRL_RECENTER, 32'h0);
    apb_read(REG_CTRL,     settings[0]);
    apb_read(REG_DWELL,    settings[1]);
    apb_read(REG_NCO_STEP, settings[2]);
    apb_read(REG_WINDOW,   settings[3]);
    irq_forbidden = 1'b1;
    fork
      send_samples(0, dwell_samples, case_spacing);
      begin
        for (int odd = 0; odd < 2; odd++)
          for (int phase = 0; phase < 3; phase++)
            apb_reset_case(odd[0], phase, settings);
      end
    join
    wait_reports(1, 200000, "dwell across APB resets");
    irq_forbidden = 1'b0;
    check_report(0, case_reports[0], case_reports[1], "dwell across APB resets");
    check_window_sum(case_sums[0], "WINDOW_SUM after the dwell across APB resets");
    check_hypothesis("dwell across APB resets");

    // rst_n alone while samples arrive
    beats_forbidden = 1'b1;
    noise_on        = 1'b1;
    fork
      send_noise_samples(case_spacing);
      begin
        for (int odd = 0; odd < 2; odd++)
          for (int phase = 0; phase < 3; phase++)
            core_reset_case(odd[0], phase);
        long_core_reset();
        for (int phase = 0; phase < 3; phase++)
          both_reset_case(phase[0], phase);
        noise_on = 1'b0;
      end
    join
    beats_forbidden = 1'b0;
    $display("accesses in flight at a reset: %0d completed, %0d refused, %0d cut off by presetn",
             in_flight_done, in_flight_refused, in_flight_cut);
    $display("accesses in the first cycle after a release: %0d completed, %0d refused", first_done, first_refused);

    // rst_n between the two beats of a report
    clear_reports();
    reports_before = report_first.size();
    orphans_before = orphan_count;
    apply_config(CTRL_RECENTER, 32'h0);
    first_beat_stop = 1'b0;
    ready_mode      = READY_FIRST_BEAT;
    samples_sent    = 0;
    send_samples(0, dwell_samples, case_spacing);
    while (!first_beat_stop)
      @(negedge clk);
    repeat (3 + random_below(6)) @(negedge clk);
    if (!report_valid || !report_last)
      fail("second beat not waiting on the link");
    if (first_beat !== case_reports[0])
      fail($sformatf("first beat %016h, model %016h", first_beat, case_reports[0]));
    check_window_sum(case_sums[0], "WINDOW_SUM while the second beat waits");
    noise_on = 1'b1;
    fork
      send_noise_samples(case_spacing);
      begin
        repeat (random_below(8)) @(negedge clk);
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        ready_mode = READY_HIGH;
        repeat (40) @(negedge clk);
        noise_on = 1'b0;
      end
    join
    beats_before = beat_count;
    repeat (2000) @(negedge clk);
    if (orphan_count != orphans_before + 1)
      fail($sformatf("orphan first beats: %0d, expected %0d", orphan_count, orphans_before + 1));
    if (beat_count != beats_before || report_first.size() != reports_before)
      fail("a beat was sent after rst_n cut a report");

    // A full dwell after all resets
    wait_link_up();
    check_window_sum(32'h0, "WINDOW_SUM after rst_n cut a report");
    apb_write(REG_IRQ_STATUS, ALL_BITS);
    apply_config(CTRL_RECENTER, 32'h0);
    samples_sent = 0;
    send_samples(0, dwell_samples, case_spacing);
    wait_reports(reports_before + 1, 200000, "dwell after the resets");
    check_report(reports_before, case_reports[0], case_reports[1], "dwell after the resets");
    check_window_sum(case_sums[0], "WINDOW_SUM after the dwell after the resets");
    check_hypothesis("dwell after the resets");
    expect_register(REG_IRQ_STATUS, IRQ_DONE, ALL_BITS, "IRQ_STATUS after the last dwell");

    core_reset_before_report(dwell_samples);
  endtask

  // rst_n in the processing of a dwell, so that no report is made, and a
  // read of WINDOW_SUM in the first cycle after the release
  task automatic core_reset_before_report(input int dwell_samples);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    int          reports_before = report_first.size();

    apply_config(CTRL_RECENTER, 32'h0);
    samples_sent = 0;
    send_samples(0, dwell_samples, case_spacing);
    repeat (2000 + random_below(2000)) @(negedge clk);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    apb_transfer(1'b0, REG_WINDOW_SUM, 32'h0, 1'b1, rdata, error, waits, aborted);
    if (aborted || !error)
      fail($sformatf("read of WINDOW_SUM in the first cycle after rst_n: apb_pslverr %b, reads %08h", error, rdata));
    wait_link_up();
    check_window_sum(32'h0, "WINDOW_SUM after rst_n stopped a dwell");
    expect_register(REG_REPORT0_LO, 32'h0, ALL_BITS, "REPORT0_LO after rst_n stopped a dwell");
    expect_register(REG_STATUS, 32'h0, ALL_BITS, "STATUS after rst_n stopped a dwell");
    repeat (20000) @(negedge clk);
    if (report_first.size() != reports_before)
      fail("report made after rst_n stopped its dwell");
    check_window_sum(32'h0, "WINDOW_SUM long after rst_n stopped a dwell");
  endtask

  // ==========================================================================
  // Test: BIST
  // ==========================================================================

  task automatic check_macros();
    logic [63:0] shadow [8][256];
    logic [7:0]  addresses [$];
    logic [63:0] masks [$];
    logic [63:0] data;
    logic [63:0] word;
    logic [7:0]  address;
    int          burst_banks [$];
    logic [7:0]  burst_addresses [$];
    logic [63:0] burst_words [$];

    addresses = '{8'h00, 8'h01, 8'h02, 8'h55, 8'h7F, 8'h80, 8'hAA, 8'hFE, 8'hFF,
                  8'(random_word()), 8'(random_word())};

    // Whole words in every macro, then read back after all were written
    for (int bank = 0; bank < 8; bank++)
      foreach (addresses[i]) begin
        data = random_double();
        bist_write(bank, addresses[i], data, '1);
        shadow[bank][addresses[i]] = data;
      end
    for (int bank = 0; bank < 8; bank++)
      foreach (addresses[i]) begin
        bist_read(bank, addresses[i], word);
        if (word !== shadow[bank][addresses[i]])
          fail($sformatf("BIST macro %0d word %0d reads %016h, wrote %016h",
                         bank, addresses[i], word, shadow[bank][addresses[i]]));
      end

    // Bit masks
    masks = '{64'h0, 64'h0000_0000_FFFF_FFFF, 64'hFFFF_FFFF_0000_0000, 64'h5555_5555_5555_5555,
              64'hAAAA_AAAA_AAAA_AAAA, 64'h8000_0000_0000_0001, random_double()};
    for (int bank = 0; bank < 8; bank++) begin
      address = addresses[random_below(addresses.size())];
      foreach (masks[i]) begin
        data = random_double();
        bist_write(bank, address, data, masks[i]);
        shadow[bank][address] = (shadow[bank][address] & ~masks[i]) | (data & masks[i]);
        bist_read(bank, address, word);
        if (word !== shadow[bank][address])
          fail($sformatf("BIST macro %0d word %0d with mask %016h reads %016h, expected %016h",
                         bank, address, masks[i], word, shadow[bank][address]));
      end
    end

    // A write leaves bist_dout on the last word read, because bist_ren is low
    for (int bank = 0; bank < 8; bank++) begin
      address = addresses[random_below(addresses.size())];
      bist_read(bank, address, word);
      data = ~shadow[bank][address];
      bist_write(bank, address, data, '1);
      repeat (4) @(negedge clk);
      if (bist_dout !== word)
        fail($sformatf("BIST write to macro %0d word %0d changed bist_dout from %016h to %016h",
                       bank, address, word, bist_dout));
      shadow[bank][address] = data;
    end

    // Reads on consecutive cycles across macros fix the latency at three edges
    for (int i = 0; i < 48; i++) begin
      burst_banks.push_back(random_below(8));
      burst_addresses.push_back(addresses[random_below(addresses.size())]);
    end
    bist_read_burst(burst_banks, burst_addresses, burst_words);
    foreach (burst_words[i])
      if (burst_words[i] !== shadow[burst_banks[i]][burst_addresses[i]])
        fail($sformatf("BIST read %0d of a burst (macro %0d word %0d) returned %016h, expected %016h",
                       i, burst_banks[i], burst_addresses[i], burst_words[i],
                       shadow[burst_banks[i]][burst_addresses[i]]));
  endtask

  // bist_en is raised and lowered once for every cycle of the capture write
  // period, against the capture writes of one block. A capture write is dropped exactly when the registered bist_en
  // is high in its cycle, so one write latency must explain every word.
  task automatic check_capture_against_bist_en();
    int          banks [$];
    logic [7:0]  addresses [$];
    logic [63:0] words [$];
    bit          dropped [256];
    int          dropped_count = 0;
    int          latencies [3] = '{0, 0, 0};
    int          rule_matches = 0;
    int          rise_writes  = 0;
    int          fall_writes  = 0;
    longint      first_rise;
    bit          match;
    longint      write_rise;
    bit          predicted;
    int          period;

    load_case(lane_case("small"));
    if (errors != 0)
      return;
    period = 4 * case_spacing;
    if (period > 64 || period % 7 == 0)
      fail($sformatf("bist_en windows cannot cover a %0d-cycle capture write period", period));
    bist_enter();
    for (int address = 0; address < 256; address++)
      bist_write(BANK_CAPTURE, 8'(address), ~case_capture[address], '1);
    bist_exit();

    apply_config(CTRL_RECENTER, 32'h0);
    sample_rise.delete();
    bist_en_log.delete();
    capture_log_on = 1'b1;
    samples_sent   = 0;
    fork
      send_samples(0, BLOCK_SAMPLES, case_spacing);
      begin
        longint rise_target;
        longint fall_target;
        while (sample_rise.size() == 0)
          @(negedge clk);
        first_rise = sample_rise[0];
        // One window every four words, the rise moving by 1 and the fall by 7
        // cycles a window. Since 7 is prime to the write period, both edges
        // meet every phase of it.
        for (int window = 0; window < period; window++) begin
          rise_target = first_rise + longint'(4 * (4 * window) + 3) * case_spacing + window;
          fall_target = rise_target + 64 + (6 * window) % period;
          if (clk_cycle >= rise_target)
            fail("bist_en window could not be placed");
          while (clk_cycle < rise_target - 1)
            @(negedge clk);
          bist_en = 1'b1;
          while (clk_cycle < fall_target - 1)
            @(negedge clk);
          bist_en = 1'b0;
        end
      end
    join
    repeat (200) @(negedge clk);
    capture_log_on = 1'b0;

    wait_reports(report_first.size() + 1, 200000, "block captured next to bist_en");
    apb_write(REG_CTRL, 32'h0);
    repeat (20) @(negedge clk);
    bist_enter();
    for (int address = 0; address < 256; address++) begin
      banks.push_back(BANK_CAPTURE);
      addresses.push_back(8'(address));
    end
    bist_read_burst(banks, addresses, words);
    bist_exit();

    for (int address = 0; address < 256; address++) begin
      dropped[address] = (words[address] === ~case_capture[address]);
      if (dropped[address])
        dropped_count++;
      else if (words[address] !== case_capture[address])
        fail($sformatf("capture word %0d reads %016h, neither model %016h nor the old value",
                       address, words[address], case_capture[address]));
    end

    // Rule 0 is the specified one. Rules 1 (either copy high) and 2 (both
    // high) only help to describe a failure. The write latency is not
    // specified and is found here. A design whose hold followed the port
    // alone would match rule 0 one cycle later, which no bank read can tell.
    for (int rule = 0; rule < 3; rule++)
      for (int latency = 1; latency < 64; latency++) begin
        match = 1'b1;
        for (int address = 0; address < 256 && match; address++) begin
          write_rise = sample_rise[4 * address + 3] + latency - log_first_cycle;
          case (rule)
            0:       predicted = bist_en_log[write_rise - 1];
            1:       predicted = bist_en_log[write_rise] || bist_en_log[write_rise - 1];
            default: predicted = bist_en_log[write_rise] && bist_en_log[write_rise - 1];
          endcase
          if (predicted != dropped[address])
            match = 1'b0;
        end
        if (match) begin
          latencies[rule] = latency;
          if (rule == 0)
            rule_matches++;
        end
      end

    if (latencies[0] != 0) begin
      if (rule_matches > 1)
        fail($sformatf("%0d write latencies explain the capture words dropped next to bist_en", rule_matches));

      // Writes in the cycle in which bist_en rises and in the one after it falls
      for (int address = 0; address < 256; address++) begin
        write_rise = sample_rise[4 * address + 3] + latencies[0] - log_first_cycle;
        if (bist_en_log[write_rise] && !bist_en_log[write_rise - 1])
          rise_writes++;
        if (!bist_en_log[write_rise] && bist_en_log[write_rise - 1])
          fall_writes++;
      end
      if (rise_writes == 0 || fall_writes == 0)
        fail($sformatf("%0d capture writes fell in the cycle in which bist_en rises and %0d in the one after it falls",
                       rise_writes, fall_writes));
      $display("capture writes %0d cycles after the fourth sample, %0d of 256 words dropped next to bist_en",
               latencies[0], dropped_count);
      $display("%0d writes in the cycle in which bist_en rises done, %0d in the cycle after it falls dropped",
               rise_writes, fall_writes);
    end else if (latencies[1] != 0)
      fail($sformatf("%0d capture words dropped next to bist_en follow either copy at write latency %0d, %s",
                     dropped_count, latencies[1],
                     "but a write in the cycle in which bist_en rises must be done"));
    else if (latencies[2] != 0)
      fail($sformatf("%0d capture words dropped next to bist_en follow both copies at write latency %0d, %s",
                     dropped_count, latencies[2],
                     "but a write in the cycle after bist_en falls must be dropped"));
    else
      fail($sformatf("%0d capture words dropped next to bist_en, no single write latency explains them",
                     dropped_count));
  endtask

  task automatic test_bist();
    extend_watchdog(400000.0);
    start_run();
    bist_enter();
    check_macros();
    bist_exit();
    check_capture_against_bist_en();
  endtask

  // ==========================================================================
  // Test: NCO step change between back-to-back dwells
  // ==========================================================================

  logic [63:0] case_writes           [$];
  logic [63:0] case_dwell_capture    [$];
  logic [63:0] case_dwell_hypothesis [$];
  int          write_cycles          = 24;
  longint      write_done_cycle      = 0;
  realtime     write_done_time       = 0.0;
  int          write_lead_worst      = 0;

  task automatic load_timed_writes();
    if (case_params.size() < 8) begin
      fail($sformatf("case %s: params.hex gives no count of timed writes", case_name));
      return;
    end
    read_hex({case_root, "tests/cases/", case_name, "/writes.hex"}, 64);
    case_writes = hex_values;
    expect_lines("writes.hex", case_writes.size(), int'(case_params[7]));
    read_hex({case_root, "tests/cases/", case_name, "/dwell_capture.hex"}, 64);
    case_dwell_capture = hex_values;
    expect_lines("dwell_capture.hex", case_dwell_capture.size(), 256 * case_dwells);
    read_hex({case_root, "tests/cases/", case_name, "/dwell_hypothesis.hex"}, 64);
    case_dwell_hypothesis = hex_values;
    expect_lines("dwell_hypothesis.hex", case_dwell_hypothesis.size(), case_hyp_words * case_dwells);
    for (int i = 1; i < case_writes.size(); i++)
      if (case_writes[i][63:48] < case_writes[i - 1][63:48])
        fail($sformatf("case %s: timed write %0d comes before the one above it", case_name, i));
  endtask

  // The bench holds the APB lock itself, so the completion edge it waits for
  // is that of its own write.
  task automatic timed_write(input logic [63:0] write, input longint target);
    longint start;
    while (clk_cycle < target || apb_locked)
      @(negedge clk);
    apb_locked        = 1'b1;
    request_write     = 1'b1;
    request_address   = write[43:32];
    request_data      = write[31:0];
    request_immediate = 1'b0;
    request_check     = 1'b0;
    start             = clk_cycle;
    apb_requests++;
    wait (apb_stage == 3 || apb_responses == apb_requests);
    if (apb_stage == 3)
      @(posedge pclk);
    write_done_time  = $realtime;
    write_done_cycle = clk_cycle;
    write_cycles     = int'(write_done_cycle - start);
  endtask

  task automatic finish_timed_write(input logic [63:0] write);
    wait (apb_responses == apb_requests);
    check_access("timed write", write[43:32], response_error, response_waits, response_aborted);
    apb_locked = 1'b0;
  endtask

  // A write named for sample n is started so that it completes about when
  // sample n is due. Sample n is then driven at the first falling clk edge
  // after the completion edge, so it is taken at the next rising edge.
  task automatic send_samples_with_writes(input int first, input int count, input int spacing);
    int     next = 0;
    longint previous = clk_cycle;
    longint earliest;
    bit     written;
    while (next < case_writes.size() && int'(case_writes[next][63:48]) < first)
      next++;
    for (int n = first; n <= first + count; n++) begin
      written = 1'b0;
      while (next < case_writes.size() && int'(case_writes[next][63:48]) == n) begin
        timed_write(case_writes[next], previous + spacing - write_cycles);
        if (n == first + count)
          finish_timed_write(case_writes[next]);
        else
          written = 1'b1;
        next++;
      end
      if (n == first + count)
        break;

      earliest = written ? previous + 8 : previous + spacing;
      @(negedge clk);
      while (clk_cycle < earliest - 1)
        @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = case_samples[n];
      @(negedge clk);
      previous         = clk_cycle;
      last_sample_rise = clk_cycle;
      samples_sent++;
      if (samples_sent % (case_blocks * BLOCK_SAMPLES) == 0)
        dwell_end_log.push_back(clk_cycle);
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = random_word();

      if (written) begin
        if (last_clk_rise <= write_done_time || last_clk_rise - write_done_time > 2.0 * clk_period_ns)
          fail($sformatf("sample %0d taken %0.3f ns after the completion of its write", n,
                         last_clk_rise - write_done_time));
        if (int'(clk_cycle - write_done_cycle) > write_lead_worst)
          write_lead_worst = int'(clk_cycle - write_done_cycle);
        $display("write of %08h to 0x%03h completed %0.3f ns before sample %0d was taken",
                 case_writes[next - 1][31:0], case_writes[next - 1][43:32],
                 last_clk_rise - write_done_time, n);
        finish_timed_write(case_writes[next - 1]);
      end
    end
  endtask

  task automatic dwell_words(ref logic [63:0] source [$], input int first, input int count,
                             ref logic [63:0] words [$]);
    words.delete();
    for (int i = 0; i < count; i++)
      words.push_back(source[first + i]);
  endtask

  // The hypothesis bank keeps dwell 0 from its report until the first block
  // of dwell 1 starts processing, after that block's last sample.
  task automatic read_first_dwell_hypothesis(input int dwell_samples);
    logic [63:0] expected [$];
    while (report_first.size() < 1)
      @(negedge clk);
    repeat (24) @(negedge clk);
    dwell_words(case_dwell_hypothesis, 0, case_hyp_words, expected);
    case_hypothesis = expected;
    check_hypothesis({case_name, ", dwell 0 during dwell 1"});
    if (samples_sent >= dwell_samples + BLOCK_SAMPLES)
      fail($sformatf("%s: read-out of dwell 0 hypotheses ended after %0d samples, when dwell 1 had started processing",
                     case_name, samples_sent));
    $display("%s: dwell 0 hypotheses read out by sample %0d of %0d", case_name, samples_sent,
             dwell_samples + BLOCK_SAMPLES);
    check_window_sum(case_sums[0], {case_name, ", WINDOW_SUM of dwell 0 during dwell 1"});
  endtask

  task automatic check_dwell_capture(input int dwell, input string what);
    logic [63:0] expected [$];
    dwell_words(case_dwell_capture, 256 * dwell, 256, expected);
    apb_write(REG_CTRL, 32'h0);
    repeat (20) @(negedge clk);
    bist_enter();
    check_bank(BANK_CAPTURE, expected, what);
    if (dwell == case_dwells - 1)
      check_bank(BANK_SPECTRUM, case_spectrum, {case_name, ", spectrum"});
    bist_exit();
  endtask

  // Dwell 0 cannot be read from the capture bank while dwell 1 follows, so
  // it is played a second time, with the same writes, and then stopped.
  task automatic test_nco_change();
    int          dwell_samples;
    logic [63:0] expected [$];
    logic [31:0] last_step;

    load_case(lane_case("nco_change"));
    load_timed_writes();
    if (errors != 0)
      return;
    dwell_samples = case_blocks * BLOCK_SAMPLES;
    last_step = case_register(REG_NCO_STEP, 32'h0);
    foreach (case_writes[i])
      if (case_writes[i][43:32] == REG_NCO_STEP)
        last_step = case_writes[i][31:0];
    extend_watchdog(real'(case_sample_count) * (case_spacing + 8) + 200000.0 * (1 + case_dwells));
    start_run();
    load_reference();
    apply_config(32'h0, 32'h0);

    // Back-to-back dwells
    fork
      send_samples_with_writes(0, case_sample_count, case_spacing);
      check_active_windows();
      read_first_dwell_hypothesis(dwell_samples);
    join
    wait_reports(case_dwells, 200000, case_name);
    repeat (200) @(negedge clk);
    if (report_first.size() != case_dwells)
      fail($sformatf("%s: %0d reports, expected %0d", case_name, report_first.size(), case_dwells));
    for (int dwell = 0; dwell < case_dwells; dwell++)
      check_report(dwell, case_reports[2 * dwell], case_reports[2 * dwell + 1], case_name);
    dwell_words(case_dwell_hypothesis, (case_dwells - 1) * case_hyp_words, case_hyp_words, expected);
    case_hypothesis = expected;
    check_hypothesis({case_name, ", last dwell"});
    check_report_registers(case_reports[2 * case_dwells - 2], case_reports[2 * case_dwells - 1],
                           {case_name, ", report registers"});
    check_window_sum(case_sums[case_dwells - 1], {case_name, ", WINDOW_SUM of the last dwell"});
    expect_register(REG_STATUS, 32'((case_dwells % 256) << 8),
                    STATUS_DWELLS | STATUS_OVERRUN | STATUS_REPORT_DROP | STATUS_CONFIG_ERROR,
                    {case_name, ", STATUS after the last report"});
    expect_register(REG_NCO_STEP, last_step, ALL_BITS, {case_name, ", NCO_STEP after the run"});
    check_dwell_capture(case_dwells - 1, $sformatf("%s, dwell %0d capture", case_name, case_dwells - 1));

    // Dwell 0 again, then stopped
    extend_watchdog(real'(dwell_samples) * (case_spacing + 8) + 200000.0);
    samples_sent = 0;
    apply_config(32'h0, 32'h0);
    send_samples_with_writes(0, dwell_samples, case_spacing);
    wait_reports(case_dwells + 1, 200000, {case_name, ", dwell 0 again"});
    check_report(case_dwells, case_reports[0], case_reports[1], {case_name, ", dwell 0 again"});
    check_window_sum(case_sums[0], {case_name, ", WINDOW_SUM of dwell 0 again"});
    dwell_words(case_dwell_hypothesis, 0, case_hyp_words, expected);
    case_hypothesis = expected;
    check_hypothesis({case_name, ", dwell 0 again"});
    check_dwell_capture(0, {case_name, ", dwell 0 capture"});
    $display("%s: %0d timed writes of %0d cycles, each sample at most %0d cycles after its write completed",
             case_name, case_writes.size(), write_cycles, write_lead_worst);
  endtask

  // ==========================================================================
  // Test: overrun
  // ==========================================================================

  task automatic test_overrun();
    logic [31:0] dwell;
    extend_watchdog(3.0 * BLOCK_SAMPLES * 8 + 300000.0);
    start_run();
    dwell = {11'd0, 5'd16, 3'd0, 5'(8 * LANES), 8'd2};
    apb_write(REG_DWELL, dwell);
    apb_write(REG_IRQ_ENABLE, IRQ_ERROR);
    apb_write(REG_CTRL, CTRL_ENABLE);
    fork
      send_random_samples(3 * BLOCK_SAMPLES, 8);
      begin
        wait_samples(BLOCK_SAMPLES);
        repeat (200) @(negedge clk);
        expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_OVERRUN, "STATUS after the first block");
        expect_irq(1'b0, "first block in time");
        wait_samples(2 * BLOCK_SAMPLES);
        repeat (200) @(negedge clk);
        expect_register(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "STATUS after the second block");
        expect_register(REG_IRQ_STATUS, IRQ_ERROR, ALL_BITS, "IRQ_STATUS after an overrun");
        expect_irq(1'b1, "overrun");
      end
    join

    // Acquisition stops
    poll_register(REG_STATUS, STATUS_BUSY | STATUS_OVERRUN, STATUS_OVERRUN, 500, 200, "BUSY after an overrun");
    if (beat_count != 0)
      fail("report made after an overrun");
    check_window_sum(32'h0, "WINDOW_SUM with no report made");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, CTRL_ENABLE);
    expect_register(REG_STATUS, 32'h0, STATUS_OVERRUN | STATUS_CONFIG_ERROR, "OVERRUN after ENABLE was set again");
    apb_write(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Test: a report met by the clearing of ENABLE
  // ==========================================================================

  // One block of one bin is played once to time its report, then once for
  // each offset with a CTRL write that clears ENABLE started that many
  // cycles before the report. The write reaches the core some cycles after
  // it starts, so the sweep must see the report both made and stopped, and
  // a report that is made must be counted in STATUS. Offsets grow by one
  // cycle from 1 until two in a row have stopped the report, at most to 16,
  // because every earlier write must stop it too.
  localparam int STOP_OFFSETS = 16;
  localparam int STOP_SETTLED = 2;

  task automatic test_stop_at_report();
    logic [31:0] status;
    logic [31:0] irq_status;
    realtime     started;
    longint      processing = 0;
    longint      predicted;
    longint      limit;
    int unsigned beats;
    int          rises;
    bit          reported;
    int          made     = 0;
    int          stopped  = 0;
    int          closest  = 0;
    int          in_a_row = 0;
    string       what;

    extend_watchdog(real'(STOP_OFFSETS + 1) * (BLOCK_SAMPLES * 8 + 20000.0) + 100000.0);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_DWELL, {11'd0, 5'd16, 3'd0, 5'd1, 8'd1});
    for (int offset = 0; offset <= STOP_OFFSETS && in_a_row < STOP_SETTLED; offset++) begin
      if (offset == 0)
        what = "stop sweep, report timed";
      else if (offset == 1)
        what = "CTRL write 1 cycle ahead of the report";
      else
        what = $sformatf("CTRL write %0d cycles ahead of the report", offset);
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_IRQ_STATUS, ALL_BITS);
      apb_write(REG_CTRL, CTRL_ENABLE);
      beats = beat_count;
      rises = report_rise_log.size();
      send_random_samples(BLOCK_SAMPLES, 8);

      if (offset == 0) begin
        limit = last_sample_rise + 30000;
        while (beat_count < beats + 2 && clk_cycle < limit)
          @(negedge clk);
        if (report_rise_log.size() == rises) begin
          fail($sformatf("%s: no report in 30000 cycles", what));
          break;
        end
        processing = report_rise_log[rises] - last_sample_rise;
        predicted  = report_rise_log[rises];
      end else begin
        predicted = last_sample_rise + processing;
        write_at(REG_CTRL, 32'h0, rise_time(predicted - offset) + clk_period_ns / 4.0, started);
      end
      while (clk_cycle < predicted + 200)
        @(negedge clk);

      // Link, DONE and the count must agree
      reported = (beat_count != beats);
      if (reported && (beat_count != beats + 2 || report_rise_log.size() != rises + 1))
        fail($sformatf("%s: %0d beats and %0d reports on the link", what, beat_count - beats,
                       report_rise_log.size() - rises));
      else if (reported && offset > 0 && report_rise_log[rises] != predicted)
        fail($sformatf("%s: report %0d cycles after the last sample, %0d when timed", what,
                       report_rise_log[rises] - last_sample_rise, processing));
      apb_read(REG_IRQ_STATUS, irq_status);
      apb_read(REG_STATUS, status);
      if (irq_status[0] !== reported)
        fail($sformatf("%s: IRQ_STATUS.DONE reads %b, reports on the link %0d", what, irq_status[0], reported));
      if (status[14:8] !== 7'(reported))
        fail($sformatf("%s: STATUS[14:8] reads %0d, reports on the link %0d", what, status[14:8], reported));
      if (status[15] !== 1'b0)
        fail($sformatf("%s: STATUS bit 15 is set (%08h)", what, status));
      if (reported && stopped != 0)
        fail($sformatf("%s: report made, although a later write stopped it", what));
      if (reported) begin
        made++;
        in_a_row = 0;
      end else begin
        stopped++;
        in_a_row++;
        if (closest == 0)
          closest = offset;
      end
    end

    if (made == 0 || stopped == 0)
      fail($sformatf("stop sweep: the report was made %0d times and stopped %0d times", made, stopped));
    $display("stop sweep: report %0d cycles after the last sample, made %0d times and stopped %0d times, first stopped by a write %0d cycles ahead",
             processing, made, stopped, closest);
    apb_write(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    rst_n         = 1'b1;
    presetn       = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    report_ready  = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    bist_en       = 1'b0;
    bist_sel      = '0;
    bist_men      = 1'b0;
    bist_wen      = 1'b0;
    bist_ren      = 1'b0;
    bist_addr     = '0;
    bist_din      = '0;
    bist_bm       = '0;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.3;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Start phases of the two clocks follow the seed
    random_state  = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4) void'(random_word());
    clk_start_ns  = random_below(7300) / 1000.0;
    pclk_start_ns = random_below(20000) / 1000.0;
    scan_in       = 8'(random_word());
    $display("test %s, seed %0d, clk %0.3f ns, pclk starts %0.3f ns after clk",
             test_name, seed, clk_period_ns, pclk_start_ns - clk_start_ns);
    case_root = bench_root();
    $display("cases in %stests/cases", case_root);
    clocks_running = 1'b1;

    tests_started = 1'b1;
    if (!(test_name inside {"workload", "accumulate", "saturate", "wrap", "fast", "workload_lanes2",
                            "backpressure", "registers", "resets", "bist", "overrun", "nco_change",
                            "window_sum"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  // ==========================================================================
  // Test processes
  // ==========================================================================

  // Each test runs in a process of its own. Verilator inlines every task, and
  // one process holding all tests compiles for many minutes.
  bit tests_started = 1'b0;

  task automatic finish_test();
    if (errors == 0 && figure_valid)
      $display("FIGURE block_cycles %0d", figure_block_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : case_tests
    bit workload;
    bit capture;
    bit spectrum;
    wait (tests_started);
    if (test_name inside {"workload", "accumulate", "saturate", "wrap", "fast", "workload_lanes2"}) begin
      workload = test_name inside {"workload", "workload_lanes2"};
      capture  = test_name inside {"saturate", "fast"};
      spectrum = test_name == "saturate";
      run_case(lane_case(test_name), workload ? READY_RANDOM : READY_HIGH, capture, spectrum, workload);
      if (errors == 0 && workload)
        read_block_cycles();
      if (test_name == "wrap") begin
        if (case_samples.size() < BLOCK_SAMPLES || case_reports.size() < 2 || case_windows.size() < 1)
          fail("wrap case too short for the range ends");
        else begin
          range_started = 1'b1;
          wait (range_done);
        end
      end
      finish_test();
    end
  end

  bit range_started = 1'b0;
  bit range_done    = 1'b0;

  initial begin : range_test
    wait (range_started);
    test_range_ends();
    range_done = 1'b1;
  end

  initial begin : backpressure_test
    wait (tests_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_window_sum();
      finish_test();
    end
  end

  initial begin : window_sum_test
    wait (tests_started);
    if (test_name == "window_sum") begin
      test_window_sum();
      finish_test();
    end
  end

  initial begin : registers_test
    wait (tests_started);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin : resets_test
    wait (tests_started);
    if (test_name == "resets") begin
      test_resets();
      finish_test();
    end
  end

  initial begin : bist_test
    wait (tests_started);
    if (test_name == "bist") begin
      test_bist();
      finish_test();
    end
  end

  initial begin : overrun_test
    wait (tests_started);
    if (test_name == "overrun") begin
      test_overrun();
      test_stop_at_report();
      finish_test();
    end
  end

  initial begin : nco_change_test
    wait (tests_started);
    if (test_name == "nco_change") begin
      test_nco_change();
      finish_test();
    end
  end

endmodule
