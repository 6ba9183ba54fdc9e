// ============================================================================
// rishi_acq_power_tb.sv  Bank reads, aborts and restarts around gated registers
// ============================================================================

`timescale 1ns/1ps

// Inputs are driven and outputs sampled on falling edges, as in the sign-off
// bench, so that no value written by a task reaches a flop at the same edge.

module rishi_acq_power_tb;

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

  // The two-lane derivative's sign-off defines RISHI_ACQ_L2
`ifdef RISHI_ACQ_L2
  localparam int LANES = 2;
  rishi_acq_l2 dut (.*);
`else
  localparam int LANES = 1;
  rishi_acq dut (.*);
`endif

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_LINK        = 12'h00C;
  localparam logic [11:0] REG_CTRL        = 12'h100;
  localparam logic [11:0] REG_STATUS      = 12'h110;
  localparam logic [11:0] REG_WINDOW_SUM  = 12'h11C;
  localparam logic [11:0] REG_REPORT0_LO  = 12'h120;
  localparam logic [11:0] REG_REF_ADDR    = 12'h130;
  localparam logic [11:0] REG_REF_DATA_LO = 12'h134;
  localparam logic [11:0] REG_REF_DATA_HI = 12'h138;
  localparam logic [11:0] REG_HYP_ADDR    = 12'h140;
  localparam logic [11:0] REG_HYP_DATA_LO = 12'h144;
  localparam logic [11:0] REG_HYP_DATA_HI = 12'h148;

  localparam int BANK_SPECTRUM = 1;
  localparam int BANK_CAPTURE  = 6;

  localparam int  BLOCK_SAMPLES  = 1024;
  localparam int  APB_WAIT_LIMIT = 1000;
  localparam int  ERROR_LIMIT    = 30;
  localparam real RESET_NS       = 120.0;
  localparam real GUARD_NS       = 0.3;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors         = 0;
  int          checks         = 0;
  string       test_name      = "";
  int          seed           = 1;
  logic [31:0] random_state   = 32'h6C07_8965;
  real         clk_period_ns  = 7.3;
  real         pclk_period_ns = 20.0;
  real         clk_start_ns   = 0.0;
  real         pclk_start_ns  = 0.0;
  bit          clocks_running = 1'b0;
  bit          tests_started  = 1'b0;
  realtime     deadline       = 1.0e6;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t  %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void expect_word(logic [63:0] actual, logic [63:0] expected, string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s reads %016h, expected %016h", what, actual, expected));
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

  task automatic finish_test();
    if (errors == 0 && checks == 0)
      fail($sformatf("test %s checked nothing", test_name));
    $display("test %s: %0d checks", test_name, checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and watchdog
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

  initial begin : apb_clock
    pclk = 1'b0;
    wait (clocks_running);
    #(pclk_start_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    clk_cycle++;
    last_clk_rise = $realtime;
  end

  always @(posedge clk or negedge clk)   last_clk_edge  = $realtime;
  always @(posedge pclk or negedge pclk) last_pclk_edge = $realtime;

  initial begin : watchdog
    forever begin
      #5000.0;
      if ($realtime > deadline) begin
        $display("ERROR %t  watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  task automatic allow_cycles(input real cycles);
    deadline = $realtime + cycles * clk_period_ns + 2.0e4;
  endtask

  // Resets move only where no edge of either clock is near
  task automatic wait_off_edges();
    forever begin
      if ($realtime - last_clk_edge > GUARD_NS && $realtime - last_clk_edge < clk_period_ns / 2.0 - GUARD_NS &&
          $realtime - last_pclk_edge > GUARD_NS && $realtime - last_pclk_edge < pclk_period_ns / 2.0 - 2.5)
        break;
      #0.1;
    end
  endtask

  // ==========================================================================
  // Report link
  // ==========================================================================

  logic [63:0] report_first  [$];
  logic [63:0] report_second [$];
  longint      report_rise [$];
  bit          beat_pending  = 1'b0;
  logic [63:0] pending_data  = '0;
  bit          pending_last  = 1'b0;
  bit          second_due    = 1'b0;
  logic [63:0] first_beat    = '0;
  bit          valid_before  = 1'b0;

  // report_ready stays high, so every beat is taken at the rising edge after
  // the falling edge that sees it
  always @(negedge clk) begin
    if (beat_pending && rst_n) begin
      if (!pending_last) begin
        if (second_due)
          fail($sformatf("first beat %016h while a second beat was due", pending_data));
        first_beat = pending_data;
        second_due = 1'b1;
      end else begin
        if (!second_due)
          fail($sformatf("second beat %016h without a first", pending_data));
        else begin
          report_first.push_back(first_beat);
          report_second.push_back(pending_data);
        end
        second_due = 1'b0;
      end
    end
    beat_pending = 1'b0;

    if (!rst_n) begin
      if (report_valid)
        fail("report_valid high while rst_n is asserted");
      second_due   = 1'b0;
      valid_before = 1'b0;
    end else begin
      if (report_valid && !valid_before && !report_last)
        report_rise.push_back(clk_cycle);
      valid_before = report_valid;
      if (report_valid && report_ready) begin
        beat_pending = 1'b1;
        pending_data = report_data;
        pending_last = report_last;
      end
    end
  end

  task automatic clear_reports();
    report_first.delete();
    report_second.delete();
    report_rise.delete();
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  event    apb_completed;
  realtime apb_completed_time = 0.0;

  // A transfer starts at the next falling edge of pclk, or at once with
  // immediate set. pready is sampled 2 ns before each rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] rdata, output bit error);
    int waits = 0;
    rdata = '0;
    error = 1'b0;
    if (!immediate)
      @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word();
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(pclk_period_ns / 2.0 - 2.0);
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_completed_time = $realtime;
    -> apb_completed;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(random_word());
    apb_pwdata  = random_word();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b1, address, data, 1'b0, rdata, error);
    if (error)
      fail($sformatf("write of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    apb_read(address, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic wait_link_up();
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_LINK, value);
      if (value[0])
        return;
    end
    fail("LINK does not show the core up");
  endtask

  // ==========================================================================
  // BIST port
  // ==========================================================================

  typedef struct {
    bit          read;
    bit          write;
    int          bank;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } bist_op_t;

  logic [63:0] shadow [8][256];
  bit          shadow_known [8][256];

  function automatic bist_op_t bist_read_op(int bank, int address);
    bist_op_t op;
    op.read    = 1'b1;
    op.write   = 1'b0;
    op.bank    = bank;
    op.address = 8'(address);
    op.data    = random_double();
    op.mask    = random_double();
    return op;
  endfunction

  function automatic bist_op_t bist_write_op(int bank, int address, logic [63:0] data, logic [63:0] mask);
    bist_op_t op;
    op.read    = 1'b0;
    op.write   = 1'b1;
    op.bank    = bank;
    op.address = 8'(address);
    op.data    = data;
    op.mask    = mask;
    return op;
  endfunction

  function automatic bist_op_t bist_idle_op(int bank);
    bist_op_t op;
    op.read    = 1'b0;
    op.write   = 1'b0;
    op.bank    = bank;
    op.address = 8'(random_word());
    op.data    = random_double();
    op.mask    = random_double();
    return op;
  endfunction

  // One operation a cycle from the next falling edge on, with bist_en raised
  // at the first when rise is set. The word of a read registered at edge E is
  // checked between edges E + 3 and E + 4, and after that for as long as
  // every later operation has selected the same macro without a read.
  task automatic bist_run(ref bist_op_t ops [$], input bit rise, input string what);
    int          count = ops.size();
    logic [63:0] expected [$];
    int          latest;
    bit          held;

    for (int step = 0; step < count + 4; step++) begin
      @(negedge clk);
      latest = -1;
      for (int i = step - 4; i >= 0 && latest < 0; i--)
        if (ops[i].read)
          latest = i;
      if (latest >= 0) begin
        held = 1'b1;
        for (int i = latest + 1; i < step && i < count; i++)
          if (ops[i].bank != ops[latest].bank || ops[i].read)
            held = 1'b0;
        if (latest == step - 4 || held) begin
          checks++;
          if (bist_dout !== expected[latest])
            fail($sformatf("%s: bist_dout %016h, %0d cycles after the read of macro %0d word %0d, expected %016h",
                           what, bist_dout, step - latest, ops[latest].bank, ops[latest].address,
                           expected[latest]));
        end
      end

      if (step < count) begin
        if (rise && step == 0)
          bist_en = 1'b1;
        bist_sel  = 3'(ops[step].bank);
        bist_men  = ops[step].read | ops[step].write;
        bist_wen  = ops[step].write;
        bist_ren  = ops[step].read;
        bist_addr = ops[step].address;
        bist_din  = ops[step].data;
        bist_bm   = ops[step].mask;
        if (ops[step].write) begin
          if (ops[step].mask != '1 && !shadow_known[ops[step].bank][ops[step].address])
            fail($sformatf("%s: masked write to a word never written", what));
          shadow[ops[step].bank][ops[step].address] =
            (shadow[ops[step].bank][ops[step].address] & ~ops[step].mask) | (ops[step].data & ops[step].mask);
          shadow_known[ops[step].bank][ops[step].address] = 1'b1;
        end
        if (ops[step].read && !shadow_known[ops[step].bank][ops[step].address])
          fail($sformatf("%s: read of a word never written", what));
        expected.push_back(shadow[ops[step].bank][ops[step].address]);
      end else begin
        bist_idle();
      end
    end
  endtask

  task automatic bist_idle();
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
    bist_addr = 8'(random_word());
    bist_din  = random_double();
    bist_bm   = random_double();
  endtask

  // The bank is read word by word, back to back, from the cycle in which
  // bist_en rises
  task automatic check_bank(input int bank, ref logic [63:0] model [$], input string what);
    bist_op_t ops [$];
    for (int address = 0; address < 256; address++) begin
      shadow[bank][address]       = model[address];
      shadow_known[bank][address] = 1'b1;
      ops.push_back(bist_read_op(bank, address));
    end
    bist_run(ops, 1'b1, what);
    @(negedge clk);
    bist_en = 1'b0;
    bist_idle();
    repeat (3) @(negedge clk);
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string       case_root;
  string       case_name;
  logic [63:0] hex_values  [$];
  logic [47:0] case_config [$];
  logic [63:0] case_reference  [$];
  logic [31:0] case_samples    [$];
  logic [63:0] case_reports    [$];
  logic [63:0] case_hypothesis [$];
  logic [63:0] case_capture    [$];
  logic [63:0] case_spectrum   [$];
  logic [31:0] case_sums       [$];
  int          case_sample_count;
  int          case_spacing;
  int          case_dwells;
  int          case_hyp_words;
  logic [31:0] case_ctrl;

  function automatic string bench_root();
    string path   = `__FILE__;
    string suffix = "tb/rishi_acq_power_tb.sv";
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

  // One value a line, plain hex of at most the width, or the run fails
  task automatic read_hex(input string file, input int width, input int lines);
    int          handle;
    string       line;
    logic [63:0] value;
    int          digits;
    int          digit;
    bit          ended;
    bit          bad;
    byte         character;
    hex_values.delete();
    handle = $fopen({case_root, "tests/cases/", case_name, "/", file}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open tests/cases/%s/%s", case_name, file));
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
        if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D)
          ended = (digits != 0);
        else if (digit < 0 || ended)
          bad = 1'b1;
        else begin
          value = (value << 4) | 64'(digit);
          digits++;
        end
      end
      if (!bad && digits == 0)
        continue;
      if (bad || digits > width / 4) begin
        fail($sformatf("tests/cases/%s/%s line %0d cannot be read", case_name, file, hex_values.size() + 1));
        break;
      end
      hex_values.push_back(value);
    end
    $fclose(handle);
    if (lines >= 0 && hex_values.size() != lines)
      fail($sformatf("tests/cases/%s/%s holds %0d values, expected %0d", case_name, file, hex_values.size(), lines));
  endtask

  // Each case has a copy for two lanes, named with _lanes2
  function automatic string lane_case(string name);
    return (LANES == 1) ? name : {name, "_lanes2"};
  endfunction

  task automatic load_case(input string name);
    logic [31:0] params [$];
    logic [31:0] dwell;
    case_name = lane_case(name);
    read_hex("params.hex", 32, -1);
    foreach (hex_values[i]) params.push_back(hex_values[i][31:0]);
    if (params.size() < 7) begin
      fail($sformatf("tests/cases/%s/params.hex holds %0d values", case_name, params.size()));
      return;
    end
    if (params[6] != LANES)
      fail($sformatf("case %s is written for %0d lanes, the design has %0d", case_name, params[6], LANES));
    case_sample_count = int'(params[0]);
    case_spacing      = int'(params[1]);
    case_dwells       = int'(params[2]);
    case_hyp_words    = int'(params[3]);

    read_hex("config.hex", 48, int'(params[4]));
    case_config.delete();
    foreach (hex_values[i]) case_config.push_back(hex_values[i][47:0]);
    read_hex("reference.hex", 64, 256);
    case_reference = hex_values;
    read_hex("samples.hex", 32, case_sample_count);
    case_samples.delete();
    foreach (hex_values[i]) case_samples.push_back(hex_values[i][31:0]);
    read_hex("reports.hex", 64, 2 * case_dwells);
    case_reports = hex_values;
    read_hex("hypothesis.hex", 64, case_hyp_words);
    case_hypothesis = hex_values;
    read_hex("capture.hex", 64, 256);
    case_capture = hex_values;
    read_hex("spectrum.hex", 64, 256);
    case_spectrum = hex_values;
    read_hex("sums.hex", 32, case_dwells);
    case_sums.delete();
    foreach (hex_values[i]) case_sums.push_back(hex_values[i][31:0]);

    // The bench plays one dwell of each case
    dwell = 32'h0003_0801;
    foreach (case_config[i])
      if (case_config[i][43:32] == 12'h104)
        dwell = case_config[i][31:0];
    if (case_dwells != 1 || case_sample_count != int'(dwell[7:0]) * BLOCK_SAMPLES)
      fail($sformatf("case %s is not one dwell", name));
    if (case_config.size() == 0 || case_config[case_config.size() - 1][43:32] != REG_CTRL)
      fail($sformatf("the last write of case %s is not to CTRL", name));
    else
      case_ctrl = case_config[case_config.size() - 1][31:0];
    if (case_spacing < 8)
      fail($sformatf("case %s spaces samples %0d cycles apart", name, case_spacing));
  endtask

  // ==========================================================================
  // Case stimulus and checks
  // ==========================================================================

  longint last_sample_cycle = 0;

  // Sample i is taken at the rising edge after the falling edge that drives it
  task automatic send_samples(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = case_samples[first + i];
      @(negedge clk);
      last_sample_cycle = clk_cycle;
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = random_word();
      repeat (case_spacing - 2) @(negedge clk);
    end
  endtask

  // The configuration is written with CTRL last, and the first sample is
  // taken at the first rising edge of clk after the completion edge of that
  // write, the earliest that firmware can know acquisition to be enabled
  task automatic start_dwell_at_once();
    for (int i = 0; i < case_config.size() - 1; i++)
      apb_write(case_config[i][43:32], case_config[i][31:0]);
    fork
      apb_write(REG_CTRL, case_ctrl);
      begin
        @(apb_completed);
        #(GUARD_NS);
        if (last_clk_rise + clk_period_ns - $realtime < GUARD_NS)
          #(2.0 * GUARD_NS);
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = case_samples[0];
        @(posedge clk);
        $display("first sample taken %0.2f ns after the CTRL write completed, at the %s rising edge of clk",
                 $realtime - apb_completed_time, ($realtime - apb_completed_time < clk_period_ns) ? "first" : "second");
        @(negedge clk);
        last_sample_cycle = clk_cycle;
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = random_word();
      end
    join
    repeat (case_spacing - 2) @(negedge clk);
    send_samples(1, case_sample_count - 1);
  endtask

  task automatic load_reference();
    apb_write(REG_REF_ADDR, 32'h0);
    for (int i = 0; i < 256; i++) begin
      apb_write(REG_REF_DATA_LO, case_reference[i][31:0]);
      apb_write(REG_REF_DATA_HI, case_reference[i][63:32]);
    end
  endtask

  task automatic apply_config();
    foreach (case_config[i])
      apb_write(case_config[i][43:32], case_config[i][31:0]);
  endtask

  task automatic wait_reports(input int count, input string what);
    longint start = clk_cycle;
    while (report_first.size() < count) begin
      @(negedge clk);
      if (clk_cycle - start > 120000) begin
        fail($sformatf("%s: no report within 120,000 cycles", what));
        return;
      end
    end
  endtask

  task automatic check_hypothesis(input string what);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_HYP_ADDR, 32'h0);
    for (int i = 0; i < case_hyp_words; i++) begin
      apb_read(REG_HYP_DATA_LO, low);
      apb_read(REG_HYP_DATA_HI, high);
      expect_word({high, low}, case_hypothesis[i], $sformatf("%s, hypothesis word %0d", what, i));
    end
  endtask

  // Report, report registers, window sum and hypothesis words of the case's
  // one dwell, then the capture and spectrum banks with acquisition stopped
  task automatic check_dwell(input string what, input bit banks);
    logic [31:0] low;
    logic [31:0] high;
    wait_reports(1, what);
    if (report_first.size() != 1) begin
      fail($sformatf("%s: %0d reports, expected 1", what, report_first.size()));
      return;
    end
    expect_word(report_first[0], case_reports[0], {what, ", report beat 0"});
    expect_word(report_second[0], case_reports[1], {what, ", report beat 1"});
    for (int beat = 0; beat < 2; beat++) begin
      apb_read(REG_REPORT0_LO + 12'(8 * beat), low);
      apb_read(REG_REPORT0_LO + 12'(8 * beat + 4), high);
      expect_word({high, low}, case_reports[beat], $sformatf("%s, report register beat %0d", what, beat));
    end
    expect_register(REG_WINDOW_SUM, case_sums[0], 32'hFFFF_FFFF, {what, ", WINDOW_SUM"});
    last_sum = case_sums[0];
    expect_register(REG_STATUS, 32'h0, 32'h0000_000E, {what, ", STATUS"});
    check_hypothesis(what);
    if (banks) begin
      apb_write(REG_CTRL, case_ctrl & ~32'h1);
      repeat (20) @(negedge clk);
      check_bank(BANK_CAPTURE, case_capture, {what, ", capture bank"});
      check_bank(BANK_SPECTRUM, case_spectrum, {what, ", spectrum bank"});
    end
  endtask

  task automatic reset_both();
    wait_off_edges();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    wait_off_edges();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(5.0 * pclk_period_ns);
    wait_link_up();
    clear_reports();
  endtask

  // ==========================================================================
  // Test: BIST orders
  // ==========================================================================

  function automatic logic [63:0] distinct_word(int bank, int address, int pass);
    return {8'(bank), 8'(address), 8'(pass), 8'hA5, random_word()};
  endfunction

  task automatic test_bist();
    bist_op_t ops [$];
    int       order [$];
    int       bank;
    int       address;

    allow_cycles(60000.0);
    reset_both();

    // bist_en high through rst_n, then a write and a read of each macro from
    // the first edge after the release at which the block takes its inputs
    // (two edges pass in the reset synchronizer)
    @(negedge clk);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    wait_off_edges();
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    ops.delete();
    for (int i = 0; i < 8; i++) begin
      ops.push_back(bist_write_op(i, 8'h3C + i, distinct_word(i, 8'h3C + i, 0), '1));
      ops.push_back(bist_read_op(i, 8'h3C + i));
    end
    for (int i = 0; i < 8; i++)
      ops.push_back(bist_read_op(7 - i, 8'h3C + 7 - i));
    bist_run(ops, 1'b0, "after rst_n");

    // A read in the cycle in which bist_en rises, the same word again and
    // another macro
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      bist_en = 1'b0;
      bist_idle();
      repeat (3) @(negedge clk);
      ops.delete();
      ops.push_back(bist_read_op(i, 8'h3C + i));
      ops.push_back(bist_read_op(i, 8'h3C + i));
      ops.push_back(bist_read_op((i + 3) % 8, 8'h3C + (i + 3) % 8));
      ops.push_back(bist_idle_op((i + 3) % 8));
      ops.push_back(bist_idle_op((i + 3) % 8));
      bist_run(ops, 1'b1, $sformatf("read as bist_en rises, macro %0d", i));
    end

    // A distinct word at every address of every macro, macros interleaved
    ops.delete();
    for (int address = 0; address < 256; address++)
      for (int bank = 0; bank < 8; bank++)
        ops.push_back(bist_write_op(bank, address, distinct_word(bank, address, 1), '1));
    bist_run(ops, 1'b0, "fill");

    // Back to back across macros, ascending
    ops.delete();
    for (int address = 0; address < 256; address++)
      for (int bank = 0; bank < 8; bank++)
        ops.push_back(bist_read_op(bank, address));
    bist_run(ops, 1'b0, "reads across macros");

    // One macro at a time, descending
    ops.delete();
    for (int bank = 7; bank >= 0; bank--)
      for (int address = 255; address >= 0; address--)
        ops.push_back(bist_read_op(bank, address));
    bist_run(ops, 1'b0, "reads within a macro");

    // Random order, every fifth word read twice in a row
    order.delete();
    for (int i = 0; i < 2048; i++) order.push_back(i);
    order.shuffle();
    ops.delete();
    foreach (order[i]) begin
      ops.push_back(bist_read_op(order[i] % 8, order[i] / 8));
      if (i % 5 == 0)
        ops.push_back(bist_read_op(order[i] % 8, order[i] / 8));
    end
    bist_run(ops, 1'b0, "reads in random order");

    // A read straight after a write to the same word, whole or masked, and
    // the word held across idle cycles and writes with bist_ren low
    ops.delete();
    for (int i = 0; i < 256; i++) begin
      bank    = i % 8;
      address = int'(random_word() % 256);
      ops.push_back(bist_write_op(bank, address, distinct_word(bank, address, 2),
                                  (i % 3 == 0) ? random_double() : '1));
      ops.push_back(bist_read_op(bank, address));
      if (i % 4 == 0) begin
        ops.push_back(bist_idle_op(bank));
        ops.push_back(bist_write_op(bank, (address + 1) % 256, distinct_word(bank, address + 1, 3), '1));
        ops.push_back(bist_idle_op(bank));
        ops.push_back(bist_write_op(bank, address, distinct_word(bank, address, 4), '1));
        for (int k = 0; k < 4; k++)
          ops.push_back(bist_idle_op(bank));
      end
    end
    bist_run(ops, 1'b0, "read after write");

    // Every word once more
    ops.delete();
    for (int address = 0; address < 256; address++)
      for (int bank = 0; bank < 8; bank++)
        ops.push_back(bist_read_op(7 - bank, 255 - address));
    bist_run(ops, 1'b0, "final reads");
    @(negedge clk);
    bist_en = 1'b0;
    bist_idle();
  endtask

  // ==========================================================================
  // Test: aborts
  // ==========================================================================

  // Each abort follows the samples given, after the number of cycles given.
  // With one lane, the small case's block runs forward stage 1 from 11 to
  // 539 cycles after its last sample, stage 5 from 2,108 to 2,631, the
  // multiply pass from 5,246 to 6,281 and inverse stage 10 from 10,348 to
  // 10,423. With two lanes and two bins the same passes run from 11 to 282,
  // 1,084 to 1,350, 2,686 to 3,208 (bin 0) and 7,973 to 8,047 (bin 1). A
  // CTRL write takes effect 5 to 10 cycles after it starts.
  typedef struct {
    string name;
    int    samples;
    int    enable_cycles;
    int    reset_cycles;
    string place;
  } abort_point_t;

  abort_point_t one_lane_points [6] = '{
    '{"small",  624,     20,    20, "capture"},
    '{"small",  1024,   250,   260, "forward stage 1"},
    '{"fast",   1048,    10,    10, "forward stage 1, next block captured"},
    '{"small",  1024,  2360,  2370, "forward stage 5"},
    '{"small",  1024,  5750,  5760, "multiply pass"},
    '{"small",  1024, 10375, 10384, "inverse stage 10"}
  };

  abort_point_t two_lane_points [6] = '{
    '{"small",  624,     20,    20, "capture"},
    '{"small",  1024,   130,   140, "forward stage 1"},
    '{"fast",   1040,    10,    10, "forward stage 1, next block captured"},
    '{"small",  1024,  1200,  1210, "forward stage 5"},
    '{"small",  1024,  2930,  2940, "multiply pass"},
    '{"small",  1024,  8000,  8009, "inverse stage 10"}
  };

  logic [31:0] last_sum = '0;

  task automatic abort_dwell(input bit by_reset, input abort_point_t point);
    string       what = {"abort by ", by_reset ? "rst_n" : "ENABLE", " in ", point.place};
    logic [31:0] sum;
    int          cycles = by_reset ? point.reset_cycles : point.enable_cycles;

    if (lane_case(point.name) != case_name) begin
      load_case(point.name);
      load_reference();
    end
    apply_config();
    clear_reports();
    send_samples(0, point.samples);
    while (clk_cycle - last_sample_cycle < cycles)
      @(negedge clk);
    if (by_reset) begin
      wait_off_edges();
      rst_n = 1'b0;
      $display("%s: rst_n asserted %0d cycles after sample %0d", what, clk_cycle - last_sample_cycle,
               point.samples - 1);
      #(RESET_NS);
      wait_off_edges();
      rst_n = 1'b1;
      #(5.0 * pclk_period_ns);
      wait_link_up();
      load_reference();
      last_sum = '0;
    end else begin
      $display("%s: CTRL write started %0d cycles after sample %0d", what, clk_cycle - last_sample_cycle,
               point.samples - 1);
      apb_write(REG_CTRL, case_ctrl & ~32'h1);
    end
    repeat (12000) @(negedge clk);
    checks++;
    if (report_first.size() != 0)
      fail($sformatf("%s: the aborted dwell made a report", what));
    apb_read(REG_WINDOW_SUM, sum);
    checks++;
    if (sum !== last_sum)
      fail($sformatf("%s: WINDOW_SUM reads %08h after the abort, expected %08h", what, sum, last_sum));

    apply_config();
    clear_reports();
    send_samples(0, case_sample_count);
    check_dwell({what, ", next dwell"}, 1'b1);
  endtask

  task automatic test_abort(input bit by_reset);
    load_case("small");
    if (errors != 0)
      return;
    allow_cycles(800000.0);
    reset_both();
    load_reference();
    apply_config();
    send_samples(0, BLOCK_SAMPLES);
    check_dwell("first dwell", 1'b1);
    for (int i = 0; i < 6; i++)
      abort_dwell(by_reset, (LANES == 1) ? one_lane_points[i] : two_lane_points[i]);
  endtask

  // ==========================================================================
  // Test: restarts
  // ==========================================================================

  // After a release, core accesses complete with apb_pslverr until the core
  // is up, and a refused write has no effect, so the first write is repeated
  task automatic first_core_write(input logic [11:0] address, input logic [31:0] data, input bit immediate,
                                  input string what);
    logic [31:0] rdata;
    bit          error;
    int          tries = 0;
    do begin
      apb_transfer(1'b1, address, data, immediate && tries == 0, rdata, error);
      tries++;
    end while (error && tries < 100);
    if (error)
      fail($sformatf("%s: core writes refused 100 times", what));
    $display("%s: first core write done after %0d tries", what, tries);
  endtask

  task automatic restart_after(input int kind);
    string what = (kind == 0) ? "dwell after rst_n" : (kind == 1) ? "dwell after presetn" : "dwell after both resets";
    wait_off_edges();
    if (kind != 1) rst_n   = 1'b0;
    if (kind != 0) presetn = 1'b0;
    #(RESET_NS);
    wait_off_edges();
    rst_n   = 1'b1;
    presetn = 1'b1;
    clear_reports();
    first_core_write(REG_REF_ADDR, 32'h0, 1'b1, what);
    for (int i = 0; i < 256; i++) begin
      apb_write(REG_REF_DATA_LO, case_reference[i][31:0]);
      apb_write(REG_REF_DATA_HI, case_reference[i][63:32]);
    end
    start_dwell_at_once();
    check_dwell(what, 1'b0);
    apb_write(REG_CTRL, case_ctrl & ~32'h1);
  endtask

  // Two dwells of the small case. As the report of the first is seen, its
  // hypothesis words are read out. As the report of the second is seen, the
  // reference of the fast case is loaded, and then the hypothesis words of
  // the second are read. The fast case then runs on the new reference.
  task automatic after_dwell();
    logic [63:0] words [$];
    logic [31:0] low;
    logic [31:0] high;

    for (int dwell = 0; dwell < 2; dwell++) begin
      load_case("small");
      words = case_hypothesis;
      apply_config();
      clear_reports();
      fork
        send_samples(0, BLOCK_SAMPLES);
        begin
          while (report_rise.size() == 0)
            @(negedge pclk);
          $display("report of dwell %0d at cycle %0d", dwell, report_rise[0]);
          if (dwell == 1) begin
            load_case("fast");
            load_reference();
          end
          apb_write(REG_HYP_ADDR, 32'h0);
          foreach (words[i]) begin
            apb_read(REG_HYP_DATA_LO, low);
            apb_read(REG_HYP_DATA_HI, high);
            expect_word({high, low}, words[i], $sformatf("dwell %0d, hypothesis word %0d read after the report",
                                                         dwell, i));
          end
        end
      join
      checks++;
      if (report_first.size() != 1)
        fail($sformatf("dwell %0d before the reference load made %0d reports", dwell, report_first.size()));
      apb_write(REG_CTRL, 32'h0);
    end

    apply_config();
    clear_reports();
    send_samples(0, case_sample_count);
    check_dwell("fast case after the reference load", 1'b1);
  endtask

  task automatic test_restart();
    load_case("small");
    if (errors != 0)
      return;
    allow_cycles(400000.0);
    reset_both();
    for (int kind = 0; kind < 3; kind++)
      restart_after(kind);
    after_dwell();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    rst_n         = 1'b1;
    presetn       = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    report_ready  = 1'b1;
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
      test_name = "bist";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.3;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h6C07_8965 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4) void'(random_word());
    clk_start_ns  = (random_word() % 7300) / 1000.0;
    pclk_start_ns = (random_word() % 20000) / 1000.0;
    case_root     = bench_root();
    $display("test %s, seed %0d, clk %0.3f ns, pclk starts %0.3f ns after clk",
             test_name, seed, clk_period_ns, pclk_start_ns - clk_start_ns);

    // Both resets from time zero
    rst_n   = 1'b0;
    presetn = 1'b0;
    clocks_running = 1'b1;
    #(RESET_NS + 30.0);
    tests_started = 1'b1;
    if (!(test_name inside {"bist", "abort_enable", "abort_reset", "restart"})) begin
      fail($sformatf("unknown test %s", test_name));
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

  initial begin : abort_test
    wait (tests_started);
    if (test_name inside {"abort_enable", "abort_reset"}) begin
      test_abort(test_name == "abort_reset");
      finish_test();
    end
  end

  initial begin : restart_test
    wait (tests_started);
    if (test_name == "restart") begin
      test_restart();
      finish_test();
    end
  end

endmodule
