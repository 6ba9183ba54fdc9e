// ============================================================================
// rishi_sequencer.sv  Dwell and block control
// ============================================================================

module rishi_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        recenter_enable,
  input  logic [7:0]  blocks,
  input  logic [4:0]  nbins,
  input  logic [4:0]  mag_shift,
  input  logic [9:0]  delay_start,
  input  logic [7:0]  doppler_start,

  input  logic        block_done,
  input  logic        block_first,
  input  logic        block_last,
  input  logic        engine_done,
  input  logic        accum_busy,
  input  logic        peak_done,
  input  logic        peak_report,

  output logic        capture_enable,
  output logic        engine_start,
  output logic        engine_abort,
  output logic [4:0]  window_nbins,
  output logic [9:0]  window_delay_start,
  output logic [7:0]  window_doppler_start,
  output logic [4:0]  window_mag_shift,
  output logic        first_block,
  output logic        peak_start,

  output logic [6:0]  dwell_number,
  output logic        status_busy,
  output logic        overrun,
  output logic        config_error,
  output logic [16:0] block_cycles,
  output logic        error_event
);

  // Re-centring is applied by the register file, so it is not needed here
  logic unused_recenter;
  assign unused_recenter = recenter_enable;

  // ==========================================================================
  // Enable edges and configuration check
  // ==========================================================================

  logic enable_previous;
  logic enable_rise;
  logic enable_fall;
  logic config_bad;

  assign enable_rise = enable & ~enable_previous;
  assign enable_fall = ~enable & enable_previous;
  assign config_bad  = (blocks == 8'd0) | (nbins == 5'd0) | ({27'd0, nbins} > 32'(8 * LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;
    end
  end

  // ==========================================================================
  // Block state
  // ==========================================================================

  localparam logic [2:0] WAIT_BLOCK = 3'd0;
  localparam logic [2:0] PENDING    = 3'd1;
  localparam logic [2:0] ENGINE     = 3'd2;
  localparam logic [2:0] DRAIN      = 3'd3;
  localparam logic [2:0] PEAK       = 3'd4;

  logic [2:0] state;
  logic       dwell_last_block;
  logic       dwell_first_block;
  logic       block_end;
  logic       block_free;
  logic       block_begin;
  logic       overrun_now;

  // A block that ends in the cycle of the next block_done is not an overrun
  assign block_end   = ((state == ENGINE) & engine_done & ~dwell_last_block) |
                       ((state == PEAK) & peak_done);
  assign block_free  = (state == WAIT_BLOCK) | block_end;
  assign block_begin = capture_enable & block_done & block_free;
  assign overrun_now = capture_enable & block_done & ~block_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable    <= 1'b0;
      state             <= WAIT_BLOCK;
      dwell_last_block  <= 1'b0;
      dwell_first_block <= 1'b0;
      first_block       <= 1'b0;
      engine_start      <= 1'b0;
      engine_abort      <= 1'b0;
      peak_start        <= 1'b0;
      overrun           <= 1'b0;
      config_error      <= 1'b0;
      error_event       <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_abort <= 1'b0;
      peak_start   <= 1'b0;
      error_event  <= 1'b0;

      if (enable_rise) begin
        capture_enable <= ~config_bad;
        overrun        <= 1'b0;
        config_error   <= config_bad;
        error_event    <= config_bad;
        state          <= WAIT_BLOCK;
      end else if (enable_fall | overrun_now) begin
        capture_enable <= 1'b0;
        engine_abort   <= 1'b1;
        state          <= WAIT_BLOCK;
        if (overrun_now) begin
          overrun     <= 1'b1;
          error_event <= 1'b1;
        end
      end else if (capture_enable) begin
        case (state)
          PENDING: begin
            if (!accum_busy) begin
              engine_start <= 1'b1;
              first_block  <= dwell_first_block;
              state        <= ENGINE;
            end
          end
          ENGINE: begin
            if (engine_done) begin
              state <= dwell_last_block ? DRAIN : WAIT_BLOCK;
            end
          end
          DRAIN: begin
            if (!accum_busy) begin
              peak_start <= 1'b1;
              state      <= PEAK;
            end
          end
          PEAK: begin
            if (peak_done) begin
              state <= WAIT_BLOCK;
            end
          end
          default: begin
            state <= WAIT_BLOCK;
          end
        endcase

        // first_block changes only at the engine start, because the
        // accumulate unit can still be draining the previous block here
        if (block_begin) begin
          dwell_first_block <= block_first;
          dwell_last_block  <= block_last;
          state             <= PENDING;
        end
      end
    end
  end

  // A dwell is counted when the peak detector makes its report, whatever the
  // state: a report made as ENABLE falls or a block overruns is counted too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_number <= 7'd0;
    end else if (enable_rise) begin
      dwell_number <= 7'd0;
    end else if (peak_report) begin
      dwell_number <= dwell_number + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= capture_enable | (state != WAIT_BLOCK);
    end
  end

  // ==========================================================================
  // Engine window
  // ==========================================================================

  logic window_load;
  logic window_clk;

  assign window_load = block_begin & block_first;

  rishi_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_nbins         <= 5'd0;
      window_delay_start   <= 10'd0;
      window_doppler_start <= 8'd0;
      window_mag_shift     <= 5'd0;
    end else begin
      window_nbins         <= nbins;
      window_delay_start   <= delay_start;
      window_doppler_start <= doppler_start;
      window_mag_shift     <= mag_shift;
    end
  end

  // ==========================================================================
  // Block cycle measurement
  // ==========================================================================

  logic [16:0] block_count;
  logic [16:0] block_count_next;

  assign block_count_next = (&block_count) ? block_count : block_count + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count  <= 17'd0;
      block_cycles <= 17'd0;
    end else begin
      if (block_begin) begin
        block_count <= 17'd1;
      end else if (state != WAIT_BLOCK) begin
        block_count <= block_count_next;
      end

      if (enable_rise) begin
        block_cycles <= 17'd0;
      end else if (capture_enable & block_end & (block_count > block_cycles)) begin
        block_cycles <= block_count;
      end
    end
  end

endmodule
