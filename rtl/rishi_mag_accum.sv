// ============================================================================
// rishi_mag_accum.sv  Squared magnitude and hypothesis accumulation
// ============================================================================

module rishi_mag_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        inverse_valid,
  input  logic [15:0] inverse_real,
  input  logic [15:0] inverse_imag,
  input  logic [5:0]  inverse_offset,
  input  logic [3:0]  inverse_bin,
  input  logic [4:0]  mag_shift,
  input  logic        first_block,

  output logic        busy,

  output logic        hypothesis_enable,
  output logic        hypothesis_write,
  output logic [7:0]  hypothesis_address,
  output logic [63:0] hypothesis_write_data,
  input  logic [63:0] hypothesis_read_data
);

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic [4:0] stage_valid;
  logic       stream_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], inverse_valid};
    end
  end

  assign busy = inverse_valid | (|stage_valid);

  rishi_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  // ==========================================================================
  // Squared magnitude
  // ==========================================================================

  // Input register
  logic signed [15:0] input_real;
  logic signed [15:0] input_imag;
  logic [5:0]         input_offset;
  logic [3:0]         input_bin;

  always_ff @(posedge stream_clk) begin
    input_real   <= inverse_real;
    input_imag   <= inverse_imag;
    input_offset <= inverse_offset;
    input_bin    <= inverse_bin;
  end

  // Partial squares, second operand split at bit 8
  logic signed [24:0] real_low;
  logic signed [23:0] real_high;
  logic signed [24:0] imag_low;
  logic signed [23:0] imag_high;
  logic [5:0]         square_offset;
  logic [3:0]         square_bin;

  always_ff @(posedge stream_clk) begin
    real_low      <= input_real * $signed({1'b0, input_real[7:0]});
    real_high     <= input_real * $signed(input_real[15:8]);
    imag_low      <= input_imag * $signed({1'b0, input_imag[7:0]});
    imag_high     <= input_imag * $signed(input_imag[15:8]);
    square_offset <= input_offset;
    square_bin    <= input_bin;
  end

  // Sum of squares, at most 2^31, so a 32-bit wrapping sum is exact
  logic [31:0] square_sum;
  logic [31:0] power;
  logic [5:0]  power_offset;
  logic [3:0]  power_bin;

  assign square_sum = {{7{real_low[24]}}, real_low} + {real_high, 8'd0} +
                      {{7{imag_low[24]}}, imag_low} + {imag_high, 8'd0};

  always_ff @(posedge stream_clk) begin
    power        <= square_sum[31:0];
    power_offset <= square_offset;
    power_bin    <= square_bin;
  end

  // Shift and saturate
  logic [31:0] power_shifted;
  logic [15:0] magnitude;
  logic [5:0]  magnitude_offset;
  logic [3:0]  magnitude_bin;

  assign power_shifted = power >> mag_shift;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude        <= 16'd0;
      magnitude_offset <= 6'd0;
      magnitude_bin    <= 4'd0;
    end else begin
      magnitude        <= (|power_shifted[31:16]) ? 16'hffff : power_shifted[15:0];
      magnitude_offset <= power_offset;
      magnitude_bin    <= power_bin;
    end
  end

  // ==========================================================================
  // Hypothesis bank requests
  // ==========================================================================

  // A bin that started exactly two idle cycles after the previous one would
  // put its first read on the previous bin's last write. The engine leaves a
  // whole multiply pass between bins, so this never happens.
  logic read_now;
  logic write_now;

  assign read_now  = stage_valid[1] & (square_offset[1:0] == 2'd0);
  assign write_now = stage_valid[3] & (magnitude_offset[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_enable  <= 1'b0;
      hypothesis_write   <= 1'b0;
      hypothesis_address <= 8'd0;
    end else begin
      hypothesis_enable  <= read_now | write_now;
      hypothesis_write   <= write_now;
      hypothesis_address <= write_now ? {magnitude_bin, magnitude_offset[5:2]} : {square_bin, square_offset[5:2]};
    end
  end

  // ==========================================================================
  // Accumulate loop
  // ==========================================================================

  // Field placement and base select are settled a cycle early, so the loop
  // holds only the select gate and the four saturating adds. The bank
  // wrapper's read register is the registered read word, so the write lands
  // five cycles after the read is sampled.
  logic [63:0] accumulate_magnitude;
  logic        word_start;

  assign word_start = (magnitude_offset[1:0] == 2'd0);

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_magnitude <= 64'd0;
    end else begin
      accumulate_magnitude <= {48'd0, magnitude} << {magnitude_offset[1:0], 4'd0};
    end
  end

  // Read select, one copy a byte
  // Each copy drives only the eight select gates of its byte, which is the
  // kit's fanout limit, so no buffer tree stands between it and the adds.
  // The keep attribute stops synthesis from merging the copies into one flop.
  logic [7:0] select_read;

  for (genvar part = 0; part < 8; part++) begin : g_select
    (* keep *)
    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_read[part] <= 1'b0;
      end else begin
        select_read[part] <= word_start & ~first_block;
      end
    end
  end

  // Saturating adds
  // The bypass is cleared as the first offset of a word enters, so it feeds
  // the adds without a select. With the read select low (first block), the
  // base is then zero.
  logic [63:0] accumulate_base;
  logic [63:0] accumulate_result;
  logic [63:0] accumulate_bypass;

  for (genvar part = 0; part < 8; part++) begin : g_base
    assign accumulate_base[8*part +: 8] = (hypothesis_read_data[8*part +: 8] & {8{select_read[part]}}) | accumulate_bypass[8*part +: 8];
  end

  for (genvar field = 0; field < 4; field++) begin : g_field
    logic [16:0] sum;

    assign sum = {1'b0, accumulate_base[16*field +: 16]} + {1'b0, accumulate_magnitude[16*field +: 16]};
    assign accumulate_result[16*field +: 16] = sum[15:0] | {16{sum[16]}};
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_bypass <= 64'd0;
    end else begin
      accumulate_bypass <= word_start ? 64'd0 : accumulate_result;
    end
  end

  assign hypothesis_write_data = accumulate_result;

  // Write-back five cycles after the word's read
  write_after_read : assert property (@(posedge clk)
    hypothesis_enable && hypothesis_write |-> $past(hypothesis_enable && !hypothesis_write, 5) && $past(hypothesis_address, 5) == hypothesis_address);

endmodule
