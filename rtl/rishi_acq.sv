// ============================================================================
// rishi_acq.sv  Doppler-resolved acquisition engine, top level
// ============================================================================

module rishi_acq #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,

  output logic        report_valid,
  output logic [63:0] report_data,
  output logic        report_last,
  input  logic        report_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  rishi_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The chains are stitched after synthesis, which also reads scan_in
  assign scan_out = 8'd0;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Configuration
  logic        enable;
  logic        recenter_enable;
  logic [7:0]  blocks;
  logic [4:0]  nbins;
  logic [4:0]  mag_shift;
  logic [23:0] nco_step;
  logic [9:0]  delay_start;
  logic [7:0]  doppler_start;

  // Front end and sequencer
  logic        capture_enable;
  logic        block_done;
  logic        block_first;
  logic        block_last;
  logic        engine_start;
  logic        engine_abort;
  logic        engine_done;
  logic        accum_busy;
  logic        peak_start;
  logic        peak_done;
  logic [4:0]  window_nbins;
  logic [9:0]  window_delay_start;
  logic [7:0]  window_doppler_start;
  logic [4:0]  window_mag_shift;
  logic        first_block;
  logic [6:0]  dwell_number;
  logic        status_busy;
  logic        overrun;
  logic        config_error;
  logic [16:0] block_cycles;
  logic        error_event;

  // Stage-10 stream
  logic        inverse_valid;
  logic [15:0] inverse_real;
  logic [15:0] inverse_imag;
  logic [5:0]  inverse_offset;
  logic [3:0]  inverse_bin;

  // Report
  logic        report_event;
  logic        report_drop;
  logic [63:0] report_beat0;
  logic [63:0] report_beat1;
  logic [25:0] window_sum;
  logic        recenter_write;
  logic [9:0]  recenter_delay_start;
  logic [7:0]  recenter_doppler_start;

  // Crossings
  logic        access_request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        event_request;
  logic [1:0]  event_mask;
  logic        event_acknowledge;
  logic        core_up;
  logic        apb_up;

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // Capture: front end writes, engine reads
  logic        front_end_capture_write;
  logic [7:0]  front_end_capture_address;
  logic [63:0] front_end_capture_write_data;
  logic        engine_capture_enable;
  logic [7:0]  engine_capture_address;
  logic        capture_grant;
  logic        capture_enable_bank;
  logic        capture_write;
  logic [7:0]  capture_address;
  logic [63:0] capture_write_data;
  logic [63:0] capture_read_data;

  // Reference: engine reads, APB writes
  logic        engine_reference_enable;
  logic [7:0]  engine_reference_address;
  logic        regs_reference_request;
  logic [7:0]  regs_reference_address;
  logic [63:0] regs_reference_write_data;
  logic        reference_grant;
  logic        reference_enable;
  logic        reference_write;
  logic [7:0]  reference_address;
  logic [63:0] reference_write_data;
  logic [63:0] reference_read_data;

  // Hypothesis: accumulate, then peak, then APB
  logic        accum_hypothesis_enable;
  logic        accum_hypothesis_write;
  logic [7:0]  accum_hypothesis_address;
  logic [63:0] accum_hypothesis_write_data;
  logic        peak_hypothesis_enable;
  logic [7:0]  peak_hypothesis_address;
  logic        regs_hypothesis_request;
  logic [7:0]  regs_hypothesis_address;
  logic        hypothesis_grant;
  logic        reader_enable;
  logic [7:0]  reader_address;
  logic        reader_grant;
  logic        hypothesis_enable;
  logic        hypothesis_write;
  logic [7:0]  hypothesis_address;
  logic [63:0] hypothesis_write_data;
  logic [63:0] hypothesis_read_data;

  // Engine-owned banks
  logic        spectrum_enable;
  logic        spectrum_write;
  logic [7:0]  spectrum_address;
  logic [63:0] spectrum_write_data;
  logic [63:0] spectrum_write_mask;
  logic [63:0] spectrum_read_data;
  logic        data_a0_enable;
  logic        data_a0_write;
  logic [7:0]  data_a0_address;
  logic [63:0] data_a0_write_data;
  logic [63:0] data_a0_read_data;
  logic        data_a1_enable;
  logic        data_a1_write;
  logic [7:0]  data_a1_address;
  logic [63:0] data_a1_write_data;
  logic [63:0] data_a1_read_data;
  logic        data_b0_enable;
  logic        data_b0_write;
  logic [7:0]  data_b0_address;
  logic [63:0] data_b0_write_data;
  logic [63:0] data_b0_read_data;
  logic        data_b1_enable;
  logic        data_b1_write;
  logic [7:0]  data_b1_address;
  logic [63:0] data_b1_write_data;
  logic [63:0] data_b1_read_data;
  logic [63:0] data_write_mask;

  // ==========================================================================
  // Processing units
  // ==========================================================================

  rishi_front_end u_front_end (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .capture_enable     (capture_enable),
    .nco_step           (nco_step),
    .blocks             (blocks),
    .capture_write      (front_end_capture_write),
    .capture_address    (front_end_capture_address),
    .capture_write_data (front_end_capture_write_data),
    .block_done         (block_done),
    .block_first        (block_first),
    .block_last         (block_last)
  );

  rishi_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .recenter_enable      (recenter_enable),
    .blocks               (blocks),
    .nbins                (nbins),
    .mag_shift            (mag_shift),
    .delay_start          (delay_start),
    .doppler_start        (doppler_start),
    .block_done           (block_done),
    .block_first          (block_first),
    .block_last           (block_last),
    .engine_done          (engine_done),
    .accum_busy           (accum_busy),
    .peak_done            (peak_done),
    .peak_report          (report_event),
    .capture_enable       (capture_enable),
    .engine_start         (engine_start),
    .engine_abort         (engine_abort),
    .window_nbins         (window_nbins),
    .window_delay_start   (window_delay_start),
    .window_doppler_start (window_doppler_start),
    .window_mag_shift     (window_mag_shift),
    .first_block          (first_block),
    .peak_start           (peak_start),
    .dwell_number         (dwell_number),
    .status_busy          (status_busy),
    .overrun              (overrun),
    .config_error         (config_error),
    .block_cycles         (block_cycles),
    .error_event          (error_event)
  );

  rishi_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .start               (engine_start),
    .abort               (engine_abort),
    .nbins               (window_nbins),
    .delay_start         (window_delay_start),
    .doppler_start       (window_doppler_start),
    .done                (engine_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy                (),
    /* verilator lint_on PINCONNECTEMPTY */
    .capture_enable      (engine_capture_enable),
    .capture_address     (engine_capture_address),
    .capture_grant       (capture_grant),
    .capture_read_data   (capture_read_data),
    .data_a0_enable      (data_a0_enable),
    .data_a0_write       (data_a0_write),
    .data_a0_address     (data_a0_address),
    .data_a0_write_data  (data_a0_write_data),
    .data_a0_read_data   (data_a0_read_data),
    .data_a1_enable      (data_a1_enable),
    .data_a1_write       (data_a1_write),
    .data_a1_address     (data_a1_address),
    .data_a1_write_data  (data_a1_write_data),
    .data_a1_read_data   (data_a1_read_data),
    .data_b0_enable      (data_b0_enable),
    .data_b0_write       (data_b0_write),
    .data_b0_address     (data_b0_address),
    .data_b0_write_data  (data_b0_write_data),
    .data_b0_read_data   (data_b0_read_data),
    .data_b1_enable      (data_b1_enable),
    .data_b1_write       (data_b1_write),
    .data_b1_address     (data_b1_address),
    .data_b1_write_data  (data_b1_write_data),
    .data_b1_read_data   (data_b1_read_data),
    .data_write_mask     (data_write_mask),
    .spectrum_enable     (spectrum_enable),
    .spectrum_write      (spectrum_write),
    .spectrum_address    (spectrum_address),
    .spectrum_write_data (spectrum_write_data),
    .spectrum_write_mask (spectrum_write_mask),
    .spectrum_read_data  (spectrum_read_data),
    .reference_enable    (engine_reference_enable),
    .reference_address   (engine_reference_address),
    .reference_read_data (reference_read_data),
    .inverse_valid       (inverse_valid),
    .inverse_real        (inverse_real),
    .inverse_imag        (inverse_imag),
    .inverse_offset      (inverse_offset),
    .inverse_bin         (inverse_bin)
  );

  rishi_mag_accum u_mag_accum (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .inverse_valid         (inverse_valid),
    .inverse_real          (inverse_real),
    .inverse_imag          (inverse_imag),
    .inverse_offset        (inverse_offset),
    .inverse_bin           (inverse_bin),
    .mag_shift             (window_mag_shift),
    .first_block           (first_block),
    .busy                  (accum_busy),
    .hypothesis_enable     (accum_hypothesis_enable),
    .hypothesis_write      (accum_hypothesis_write),
    .hypothesis_address    (accum_hypothesis_address),
    .hypothesis_write_data (accum_hypothesis_write_data),
    .hypothesis_read_data  (hypothesis_read_data)
  );

  rishi_peak u_peak (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .start                  (peak_start),
    .abort                  (engine_abort),
    .nbins                  (window_nbins),
    .delay_start            (window_delay_start),
    .doppler_start          (window_doppler_start),
    .dwell_number           (dwell_number),
    .recenter_enable        (recenter_enable),
    .report_ready           (report_ready),
    .done                   (peak_done),
    .hypothesis_enable      (peak_hypothesis_enable),
    .hypothesis_address     (peak_hypothesis_address),
    .hypothesis_read_data   (hypothesis_read_data),
    .report_valid           (report_valid),
    .report_data            (report_data),
    .report_last            (report_last),
    .report_event           (report_event),
    .report_drop            (report_drop),
    .report_beat0           (report_beat0),
    .report_beat1           (report_beat1),
    .window_sum             (window_sum),
    .recenter_write         (recenter_write),
    .recenter_delay_start   (recenter_delay_start),
    .recenter_doppler_start (recenter_doppler_start)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  rishi_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .access_error           (access_error),
    .event_request          (event_request),
    .event_mask             (event_mask),
    .event_acknowledge      (event_acknowledge),
    .core_up                (core_up),
    .apb_up                 (apb_up),
    .enable                 (enable),
    .recenter_enable        (recenter_enable),
    .blocks                 (blocks),
    .nbins                  (nbins),
    .mag_shift              (mag_shift),
    .nco_step               (nco_step),
    .delay_start            (delay_start),
    .doppler_start          (doppler_start),
    .status_busy            (status_busy),
    .overrun                (overrun),
    .config_error           (config_error),
    .report_drop            (report_drop),
    .dwell_number           (dwell_number),
    .block_cycles           (block_cycles),
    .window_delay_start     (window_delay_start),
    .window_doppler_start   (window_doppler_start),
    .report_beat0           (report_beat0),
    .report_beat1           (report_beat1),
    .window_sum             (window_sum),
    .report_event           (report_event),
    .error_event            (error_event),
    .recenter_write         (recenter_write),
    .recenter_delay_start   (recenter_delay_start),
    .recenter_doppler_start (recenter_doppler_start),
    .reference_request      (regs_reference_request),
    .reference_address      (regs_reference_address),
    .reference_write_data   (regs_reference_write_data),
    .reference_grant        (reference_grant),
    .hypothesis_request     (regs_hypothesis_request),
    .hypothesis_address     (regs_hypothesis_address),
    .hypothesis_grant       (hypothesis_grant),
    .hypothesis_read_data   (hypothesis_read_data)
  );

  rishi_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .event_request      (event_request),
    .event_mask         (event_mask),
    .event_acknowledge  (event_acknowledge),
    .apb_up             (apb_up),
    .core_up            (core_up)
  );

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  rishi_bank_arbiter u_capture_arbiter (
    .high_enable     (front_end_capture_write),
    .high_write      (1'b1),
    .high_address    (front_end_capture_address),
    .high_write_data (front_end_capture_write_data),
    .low_enable      (engine_capture_enable),
    .low_write       (1'b0),
    .low_address     (engine_capture_address),
    .low_write_data  (front_end_capture_write_data),
    .low_hold        (1'b0),
    .low_grant       (capture_grant),
    .bank_enable     (capture_enable_bank),
    .bank_write      (capture_write),
    .bank_address    (capture_address),
    .bank_write_data (capture_write_data)
  );

  // A reference write waits while the engine writes the spectrum bank, the
  // other bank of its pair, because the two share one mask bus
  rishi_bank_arbiter u_reference_arbiter (
    .high_enable     (engine_reference_enable),
    .high_write      (1'b0),
    .high_address    (engine_reference_address),
    .high_write_data (regs_reference_write_data),
    .low_enable      (regs_reference_request),
    .low_write       (1'b1),
    .low_address     (regs_reference_address),
    .low_write_data  (regs_reference_write_data),
    .low_hold        (spectrum_write),
    .low_grant       (reference_grant),
    .bank_enable     (reference_enable),
    .bank_write      (reference_write),
    .bank_address    (reference_address),
    .bank_write_data (reference_write_data)
  );

  // Peak reads before APB reads
  assign reader_enable  = peak_hypothesis_enable | regs_hypothesis_request;
  assign reader_address = peak_hypothesis_enable ? peak_hypothesis_address : regs_hypothesis_address;

  rishi_bank_arbiter u_hypothesis_arbiter (
    .high_enable     (accum_hypothesis_enable),
    .high_write      (accum_hypothesis_write),
    .high_address    (accum_hypothesis_address),
    .high_write_data (accum_hypothesis_write_data),
    .low_enable      (reader_enable),
    .low_write       (1'b0),
    .low_address     (reader_address),
    .low_write_data  (accum_hypothesis_write_data),
    .low_hold        (1'b0),
    .low_grant       (reader_grant),
    .bank_enable     (hypothesis_enable),
    .bank_write      (hypothesis_write),
    .bank_address    (hypothesis_address),
    .bank_write_data (hypothesis_write_data)
  );

  assign hypothesis_grant = ~peak_hypothesis_enable & reader_grant;

  // ==========================================================================
  // BIST access and banks
  // ==========================================================================

  localparam logic [63:0] FULL_MASK = {64{1'b1}};

  logic [7:0]   functional_enable;
  logic [7:0]   functional_write;
  logic [63:0]  functional_address;
  logic [511:0] functional_write_data;
  logic [255:0] functional_write_mask;
  logic [7:0]   memory_enable;
  logic [7:0]   memory_write;
  logic [63:0]  memory_address;
  logic [511:0] memory_write_data;
  logic [255:0] memory_write_mask;
  logic [511:0] memory_read_data;

  // Packed in bist_sel order
  assign functional_enable = {hypothesis_enable, capture_enable_bank, data_b1_enable, data_b0_enable,
                              data_a1_enable, data_a0_enable, spectrum_enable, reference_enable};
  assign functional_write  = {hypothesis_write, capture_write, data_b1_write, data_b0_write,
                              data_a1_write, data_a0_write, spectrum_write, reference_write};
  assign functional_address = {hypothesis_address, capture_address, data_b1_address, data_b0_address,
                               data_a1_address, data_a0_address, spectrum_address, reference_address};
  assign functional_write_data = {hypothesis_write_data, capture_write_data, data_b1_write_data, data_b0_write_data,
                                  data_a1_write_data, data_a0_write_data, spectrum_write_data, reference_write_data};
  // One mask bus for each face-to-face pair. A reference write never meets a
  // spectrum write, so the north pair takes the spectrum's mask when it writes.
  assign functional_write_mask = {FULL_MASK, data_write_mask, data_write_mask,
                                  spectrum_write ? spectrum_write_mask : FULL_MASK};

  assign reference_read_data  = memory_read_data[64*0 +: 64];
  assign spectrum_read_data   = memory_read_data[64*1 +: 64];
  assign data_a0_read_data    = memory_read_data[64*2 +: 64];
  assign data_a1_read_data    = memory_read_data[64*3 +: 64];
  assign data_b0_read_data    = memory_read_data[64*4 +: 64];
  assign data_b1_read_data    = memory_read_data[64*5 +: 64];
  assign capture_read_data    = memory_read_data[64*6 +: 64];
  assign hypothesis_read_data = memory_read_data[64*7 +: 64];

  rishi_bist u_bist (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .bist_en               (bist_en),
    .bist_sel              (bist_sel),
    .bist_men              (bist_men),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_din              (bist_din),
    .bist_bm               (bist_bm),
    .bist_dout             (bist_dout),
    .functional_enable     (functional_enable),
    .functional_write      (functional_write),
    .functional_address    (functional_address),
    .functional_write_data (functional_write_data),
    .functional_write_mask (functional_write_mask),
    .memory_enable         (memory_enable),
    .memory_write          (memory_write),
    .memory_address        (memory_address),
    .memory_write_data     (memory_write_data),
    .memory_write_mask     (memory_write_mask),
    .memory_read_data      (memory_read_data)
  );

  rishi_sram u_bank_reference (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[8*0 +: 8]),
    .write_data (memory_write_data[64*0 +: 64]),
    .write_mask (memory_write_mask[64*0 +: 64]),
    .read_data  (memory_read_data[64*0 +: 64])
  );

  rishi_sram u_bank_spectrum (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[8*1 +: 8]),
    .write_data (memory_write_data[64*1 +: 64]),
    .write_mask (memory_write_mask[64*0 +: 64]),
    .read_data  (memory_read_data[64*1 +: 64])
  );

  rishi_sram u_bank_data_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[8*2 +: 8]),
    .write_data (memory_write_data[64*2 +: 64]),
    .write_mask (memory_write_mask[64*1 +: 64]),
    .read_data  (memory_read_data[64*2 +: 64])
  );

  rishi_sram u_bank_data_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[8*3 +: 8]),
    .write_data (memory_write_data[64*3 +: 64]),
    .write_mask (memory_write_mask[64*1 +: 64]),
    .read_data  (memory_read_data[64*3 +: 64])
  );

  rishi_sram u_bank_data_b0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[4]),
    .write      (memory_write[4]),
    .address    (memory_address[8*4 +: 8]),
    .write_data (memory_write_data[64*4 +: 64]),
    .write_mask (memory_write_mask[64*2 +: 64]),
    .read_data  (memory_read_data[64*4 +: 64])
  );

  rishi_sram u_bank_data_b1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[5]),
    .write      (memory_write[5]),
    .address    (memory_address[8*5 +: 8]),
    .write_data (memory_write_data[64*5 +: 64]),
    .write_mask (memory_write_mask[64*2 +: 64]),
    .read_data  (memory_read_data[64*5 +: 64])
  );

  rishi_sram u_bank_capture (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[6]),
    .write      (memory_write[6]),
    .address    (memory_address[8*6 +: 8]),
    .write_data (memory_write_data[64*6 +: 64]),
    .write_mask (memory_write_mask[64*3 +: 64]),
    .read_data  (memory_read_data[64*6 +: 64])
  );

  rishi_sram u_bank_hypothesis (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[7]),
    .write      (memory_write[7]),
    .address    (memory_address[8*7 +: 8]),
    .write_data (memory_write_data[64*7 +: 64]),
    .write_mask (memory_write_mask[64*3 +: 64]),
    .read_data  (memory_read_data[64*7 +: 64])
  );

endmodule
