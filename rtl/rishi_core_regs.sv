// ============================================================================
// rishi_core_regs.sv  Core register file and clk side of the crossings
// ============================================================================

module rishi_core_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,
  output logic        access_error,

  output logic        event_request,
  output logic [1:0]  event_mask,
  input  logic        event_acknowledge,

  output logic        core_up,
  input  logic        apb_up,

  output logic        enable,
  output logic        recenter_enable,
  output logic [7:0]  blocks,
  output logic [4:0]  nbins,
  output logic [4:0]  mag_shift,
  output logic [23:0] nco_step,
  output logic [9:0]  delay_start,
  output logic [7:0]  doppler_start,

  input  logic        status_busy,
  input  logic        overrun,
  input  logic        config_error,
  input  logic        report_drop,
  input  logic [6:0]  dwell_number,
  input  logic [16:0] block_cycles,
  input  logic [9:0]  window_delay_start,
  input  logic [7:0]  window_doppler_start,
  input  logic [63:0] report_beat0,
  input  logic [63:0] report_beat1,
  input  logic [25:0] window_sum,
  input  logic        report_event,
  input  logic        error_event,
  input  logic        recenter_write,
  input  logic [9:0]  recenter_delay_start,
  input  logic [7:0]  recenter_doppler_start,

  output logic        reference_request,
  output logic [7:0]  reference_address,
  output logic [63:0] reference_write_data,
  input  logic        reference_grant,

  output logic        hypothesis_request,
  output logic [7:0]  hypothesis_address,
  input  logic        hypothesis_grant,
  input  logic [63:0] hypothesis_read_data
);

  localparam logic [11:0] ADDRESS_CTRL          = 12'h100;
  localparam logic [11:0] ADDRESS_DWELL         = 12'h104;
  localparam logic [11:0] ADDRESS_NCO_STEP      = 12'h108;
  localparam logic [11:0] ADDRESS_WINDOW        = 12'h10C;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h110;
  localparam logic [11:0] ADDRESS_ACTIVE_WINDOW = 12'h114;
  localparam logic [11:0] ADDRESS_BLOCK_CYCLES  = 12'h118;
  localparam logic [11:0] ADDRESS_WINDOW_SUM    = 12'h11C;
  localparam logic [11:0] ADDRESS_REPORT0_LO    = 12'h120;
  localparam logic [11:0] ADDRESS_REPORT0_HI    = 12'h124;
  localparam logic [11:0] ADDRESS_REPORT1_LO    = 12'h128;
  localparam logic [11:0] ADDRESS_REPORT1_HI    = 12'h12C;
  localparam logic [11:0] ADDRESS_REF_ADDR      = 12'h130;
  localparam logic [11:0] ADDRESS_REF_DATA_LO   = 12'h134;
  localparam logic [11:0] ADDRESS_REF_DATA_HI   = 12'h138;
  localparam logic [11:0] ADDRESS_HYP_ADDR      = 12'h140;
  localparam logic [11:0] ADDRESS_HYP_DATA_LO   = 12'h144;
  localparam logic [11:0] ADDRESS_HYP_DATA_HI   = 12'h148;

  localparam logic [4:0] NBINS_RESET = 5'(8 * LANES);

  // ==========================================================================
  // Synchronizers and up flag
  // ==========================================================================

  logic request_synced;
  logic apb_up_synced;
  logic event_acknowledge_synced;

  rishi_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  rishi_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_up),
    .q     (apb_up_synced)
  );

  rishi_sync u_event_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_acknowledge),
    .q     (event_acknowledge_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (!request_synced) begin
      core_up <= 1'b1;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [7:0]  reference_word;
  logic [31:0] reference_data_low;
  logic [31:0] reference_data_high;
  logic [7:0]  hypothesis_word;
  logic [31:0] hypothesis_kept;
  logic        report_drop_sticky;

  logic [31:0] status_value;
  logic        mapped;
  logic [31:0] read_value;

  logic [31:0] report0_low;
  logic [31:0] report0_high;
  logic [31:0] report1_low;
  logic [31:0] report1_high;

  assign status_value = {16'd0, 1'b0, dwell_number, 4'd0, config_error, report_drop_sticky, overrun, status_busy};
  assign report0_low  = report_beat0[31:0];
  assign report0_high = report_beat0[63:32];
  assign report1_low  = report_beat1[31:0];
  assign report1_high = report_beat1[63:32];

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (access_address)
      ADDRESS_CTRL:          read_value = {30'd0, recenter_enable, enable};
      ADDRESS_DWELL:         read_value = {11'd0, mag_shift, 3'd0, nbins, blocks};
      ADDRESS_NCO_STEP:      read_value = {8'd0, nco_step};
      ADDRESS_WINDOW:        read_value = {8'd0, doppler_start, 6'd0, delay_start};
      ADDRESS_STATUS:        read_value = status_value;
      ADDRESS_ACTIVE_WINDOW: read_value = {8'd0, window_doppler_start, 6'd0, window_delay_start};
      ADDRESS_BLOCK_CYCLES:  read_value = {15'd0, block_cycles};
      ADDRESS_WINDOW_SUM:    read_value = {6'd0, window_sum};
      ADDRESS_REPORT0_LO:    read_value = report0_low;
      ADDRESS_REPORT0_HI:    read_value = report0_high;
      ADDRESS_REPORT1_LO:    read_value = report1_low;
      ADDRESS_REPORT1_HI:    read_value = report1_high;
      ADDRESS_REF_ADDR:      read_value = {24'd0, reference_word};
      ADDRESS_REF_DATA_LO:   read_value = reference_data_low;
      ADDRESS_REF_DATA_HI:   read_value = 32'd0;
      ADDRESS_HYP_ADDR:      read_value = {24'd0, hypothesis_word};
      ADDRESS_HYP_DATA_LO:   read_value = 32'd0;
      ADDRESS_HYP_DATA_HI:   read_value = hypothesis_kept;
      default:               mapped = 1'b0;
    endcase
  end

  // ==========================================================================
  // Access channel
  // ==========================================================================

  logic       take;
  logic       take_write;
  logic       take_read;
  logic       start_reference;
  logic       start_hypothesis;
  logic       reference_granted;
  logic       hypothesis_granted;
  logic [1:0] hypothesis_wait;
  logic       hypothesis_done;
  logic       bank_busy;

  assign bank_busy          = reference_request | hypothesis_request | (|hypothesis_wait);
  assign take               = core_up & apb_up_synced & request_synced & ~access_acknowledge & ~bank_busy;
  assign take_write         = take & access_write;
  assign take_read          = take & ~access_write;
  assign start_reference    = take_write & (access_address == ADDRESS_REF_DATA_HI);
  assign start_hypothesis   = take_read & (access_address == ADDRESS_HYP_DATA_LO);
  assign reference_granted  = reference_request & reference_grant;
  assign hypothesis_granted = hypothesis_request & hypothesis_grant;
  assign hypothesis_done    = hypothesis_wait[1];

  // A bank access still waiting when the APB side resets is dropped, so that
  // its late acknowledge cannot answer the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
      reference_request  <= 1'b0;
      hypothesis_request <= 1'b0;
      hypothesis_wait    <= 2'b00;
    end else if (!apb_up_synced) begin
      access_acknowledge <= 1'b0;
      reference_request  <= 1'b0;
      hypothesis_request <= 1'b0;
      hypothesis_wait    <= 2'b00;
    end else begin
      if (take && !start_reference && !start_hypothesis) begin
        access_acknowledge <= 1'b1;
      end else if (reference_granted || hypothesis_done) begin
        access_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        access_acknowledge <= 1'b0;
      end

      if (start_reference) begin
        reference_request <= 1'b1;
      end else if (reference_grant) begin
        reference_request <= 1'b0;
      end

      if (start_hypothesis) begin
        hypothesis_request <= 1'b1;
      end else if (hypothesis_grant) begin
        hypothesis_request <= 1'b0;
      end

      hypothesis_wait <= {hypothesis_wait[0], hypothesis_granted};
    end
  end

  // Held response, clocked only when an access or a hypothesis read ends
  logic response_clk;

  rishi_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (take | hypothesis_done),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (take) begin
      access_read_data <= read_value;
      access_error     <= ~mapped;
    end else if (hypothesis_done) begin
      access_read_data <= hypothesis_read_data[31:0];
    end
  end

  // ==========================================================================
  // Configuration and bank address registers
  // ==========================================================================

  logic write_ctrl;
  logic write_dwell;
  logic write_nco_step;
  logic write_window;
  logic write_reference_word;
  logic write_reference_low;
  logic write_hypothesis_word;
  logic read_hypothesis_high;
  logic register_update;
  logic register_clk;

  assign write_ctrl            = take_write & (access_address == ADDRESS_CTRL);
  assign write_dwell           = take_write & (access_address == ADDRESS_DWELL);
  assign write_nco_step        = take_write & (access_address == ADDRESS_NCO_STEP);
  assign write_window          = take_write & (access_address == ADDRESS_WINDOW);
  assign write_reference_word  = take_write & (access_address == ADDRESS_REF_ADDR);
  assign write_reference_low   = take_write & (access_address == ADDRESS_REF_DATA_LO);
  assign write_hypothesis_word = take_write & (access_address == ADDRESS_HYP_ADDR);
  assign read_hypothesis_high  = take_read & (access_address == ADDRESS_HYP_DATA_HI);

  // The gate is open during reset because a reset asserted from power-up makes
  // no edge, and the registers behind a closed gate would then keep their value
  // in a two-state simulation.
  assign register_update = ~rst_n | take | recenter_write | reference_granted | hypothesis_done;

  rishi_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_update | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      recenter_enable <= 1'b0;
      blocks          <= 8'd1;
      nbins           <= NBINS_RESET;
      mag_shift       <= 5'd16;
      nco_step        <= 24'd0;
      delay_start     <= 10'd0;
      doppler_start   <= 8'd0;
      reference_word  <= 8'd0;
      reference_data_low <= 32'd0;
      hypothesis_word <= 8'd0;
    end else begin
      if (write_ctrl) begin
        enable          <= access_write_data[0];
        recenter_enable <= access_write_data[1];
      end

      if (write_dwell) begin
        blocks    <= access_write_data[7:0];
        nbins     <= access_write_data[12:8];
        mag_shift <= access_write_data[20:16];
      end

      if (write_nco_step) begin
        nco_step <= access_write_data[23:0];
      end

      // Firmware wins over a re-centring in the same cycle
      if (write_window) begin
        delay_start   <= access_write_data[9:0];
        doppler_start <= access_write_data[23:16];
      end else if (recenter_write) begin
        delay_start   <= recenter_delay_start;
        doppler_start <= recenter_doppler_start;
      end

      if (write_reference_word) begin
        reference_word <= access_write_data[7:0];
      end else if (reference_granted) begin
        reference_word <= reference_word + 8'd1;
      end

      if (write_reference_low) begin
        reference_data_low <= access_write_data;
      end

      if (write_hypothesis_word) begin
        hypothesis_word <= access_write_data[7:0];
      end else if (read_hypothesis_high) begin
        hypothesis_word <= hypothesis_word + 8'd1;
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (start_reference) begin
      reference_data_high <= access_write_data;
    end
    if (hypothesis_done) begin
      hypothesis_kept <= hypothesis_read_data[63:32];
    end
  end

  assign reference_address    = reference_word;
  assign reference_write_data = {reference_data_high, reference_data_low};
  assign hypothesis_address   = hypothesis_word;

  // ==========================================================================
  // Sticky drop flag
  // ==========================================================================

  logic enable_rise;

  assign enable_rise = write_ctrl & access_write_data[0] & ~enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drop_sticky <= 1'b0;
    end else if (report_drop) begin
      report_drop_sticky <= 1'b1;
    end else if (enable_rise) begin
      report_drop_sticky <= 1'b0;
    end
  end

  // ==========================================================================
  // Event channel
  // ==========================================================================

  logic [1:0] event_pending;
  logic [1:0] event_waiting;
  logic       raise_event;

  assign event_waiting = event_pending | {error_event, report_event};
  assign raise_event   = apb_up_synced & ~event_request & ~event_acknowledge_synced & (|event_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_request <= 1'b0;
      event_pending <= 2'b00;
    end else if (!apb_up_synced) begin
      event_request <= 1'b0;
      event_pending <= 2'b00;
    end else if (raise_event) begin
      event_request <= 1'b1;
      event_pending <= 2'b00;
    end else begin
      if (event_acknowledge_synced) begin
        event_request <= 1'b0;
      end
      event_pending <= event_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (raise_event) begin
      event_mask <= event_waiting;
    end
  end

endmodule
