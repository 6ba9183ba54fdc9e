// ============================================================================
// rishi_front_end.sv  Sample input, NCO mixer and capture packing
// ============================================================================

module rishi_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,

  input  logic        capture_enable,
  input  logic [23:0] nco_step,
  input  logic [7:0]  blocks,

  output logic        capture_write,
  output logic [7:0]  capture_address,
  output logic [63:0] capture_write_data,

  output logic        block_done,
  output logic        block_first,
  output logic        block_last
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic               input_valid;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= s_axis_tdata[11:0];
    input_q <= s_axis_tdata[27:16];
  end

  logic unused_tdata;
  assign unused_tdata = ^{s_axis_tdata[31:28], s_axis_tdata[15:12]};

  // ==========================================================================
  // Dwell, block and NCO counting
  // ==========================================================================

  logic accept;
  logic accept_clk;

  assign accept = input_valid & capture_enable;

  rishi_clock_gate u_accept_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  logic        dwell_active;
  logic [23:0] phase;
  logic [23:0] step;
  logic [7:0]  dwell_blocks;
  logic [9:0]  sample_count;
  logic [7:0]  block_count;

  // Current sample, with a dwell restarting on its first sample
  logic        dwell_start;
  logic [9:0]  sample_angle;
  logic [9:0]  sample_index;
  logic [7:0]  sample_block;
  logic [7:0]  sample_blocks;
  logic        sample_last_block;
  logic        dwell_end;

  assign dwell_start       = ~dwell_active;
  assign sample_angle      = dwell_start ? 10'd0 : phase[23:14];
  assign sample_index      = dwell_start ? 10'd0 : sample_count;
  assign sample_block      = dwell_start ? 8'd0 : block_count;
  assign sample_blocks     = dwell_start ? blocks : dwell_blocks;
  assign sample_last_block = (sample_block == sample_blocks - 8'd1);
  assign dwell_end         = sample_last_block & (&sample_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_active <= 1'b0;
    end else if (!capture_enable) begin
      dwell_active <= 1'b0;
    end else if (accept) begin
      dwell_active <= ~dwell_end;
    end
  end

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 24'd0;
      step         <= 24'd0;
      dwell_blocks <= 8'd0;
      sample_count <= 10'd0;
      block_count  <= 8'd0;
    end else begin
      if (dwell_start) begin
        phase        <= nco_step;
        step         <= nco_step;
        dwell_blocks <= blocks;
      end else begin
        phase        <= phase + step;
      end
      sample_count <= sample_index + 10'd1;
      block_count  <= (&sample_index) ? sample_block + 8'd1 : sample_block;
    end
  end

  // ==========================================================================
  // Accepted sample
  // ==========================================================================

  // Angle fold for both table look-ups
  logic [7:0] angle_low;
  logic [1:0] angle_quadrant;
  logic [8:0] angle_reflected;

  assign angle_low       = sample_angle[7:0];
  assign angle_quadrant  = sample_angle[9:8];
  assign angle_reflected = 9'd256 - {1'b0, angle_low};

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [8:0]         sine_index;
  logic [8:0]         cosine_index;
  logic               sine_negative;
  logic               cosine_negative;
  logic [7:0]         sample_word;
  logic [1:0]         sample_field;
  logic               sample_block_first;
  logic               sample_block_last;

  // These hold until the next sample, at least 8 cycles later, so the
  // later pipeline stages read them directly instead of carrying copies.
  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i           <= 12'sd0;
      sample_q           <= 12'sd0;
      sine_index         <= 9'd0;
      cosine_index       <= 9'd0;
      sine_negative      <= 1'b0;
      cosine_negative    <= 1'b0;
      sample_word        <= 8'd0;
      sample_field       <= 2'd0;
      sample_block_first <= 1'b0;
      sample_block_last  <= 1'b0;
    end else begin
      sample_i           <= input_i;
      sample_q           <= input_q;
      sine_index         <= angle_quadrant[0] ? angle_reflected : {1'b0, angle_low};
      cosine_index       <= angle_quadrant[0] ? {1'b0, angle_low} : angle_reflected;
      sine_negative      <= angle_quadrant[1];
      cosine_negative    <= angle_quadrant[1] ^ angle_quadrant[0];
      sample_word        <= sample_index[9:2];
      sample_field       <= sample_index[1:0];
      sample_block_first <= (sample_block == 8'd0);
      sample_block_last  <= sample_last_block;
    end
  end

  // ==========================================================================
  // Mixer pipeline
  // ==========================================================================

  logic [5:1] stage_valid;
  logic       mixer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], accept} & {5{capture_enable}};
    end
  end

  rishi_clock_gate u_mixer_gate (
    .clk       (clk),
    .enable    (|stage_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mixer_clk)
  );

  // Table look-up
  logic [10:0] sine_table_value;
  logic [10:0] cosine_table_value;

  rishi_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_table_value)
  );

  rishi_sine_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_table_value)
  );

  logic [10:0]        sine_magnitude;
  logic [10:0]        cosine_magnitude;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  always_ff @(posedge mixer_clk) begin
    sine_magnitude   <= sine_table_value;
    cosine_magnitude <= cosine_table_value;
    sine             <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine           <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // Partial products, trig operand split at bit 6
  logic signed [18:0] i_cos_low;
  logic signed [17:0] i_cos_high;
  logic signed [18:0] q_sin_low;
  logic signed [17:0] q_sin_high;
  logic signed [18:0] q_cos_low;
  logic signed [17:0] q_cos_high;
  logic signed [18:0] i_sin_low;
  logic signed [17:0] i_sin_high;

  always_ff @(posedge mixer_clk) begin
    i_cos_low  <= sample_i * $signed({1'b0, cosine[5:0]});
    i_cos_high <= sample_i * $signed(cosine[11:6]);
    q_sin_low  <= sample_q * $signed({1'b0, sine[5:0]});
    q_sin_high <= sample_q * $signed(sine[11:6]);
    q_cos_low  <= sample_q * $signed({1'b0, cosine[5:0]});
    q_cos_high <= sample_q * $signed(cosine[11:6]);
    i_sin_low  <= sample_i * $signed({1'b0, sine[5:0]});
    i_sin_high <= sample_i * $signed(sine[11:6]);
  end

  // Sums of the partial products, rounded to the 10 bits above bit 15
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic [9:0]         rounded_i;
  logic [9:0]         rounded_q;

  assign sum_i = $signed({{6{i_cos_low[18]}}, i_cos_low}) + $signed({i_cos_high[17], i_cos_high, 6'd0}) +
                 $signed({{6{q_sin_low[18]}}, q_sin_low}) + $signed({q_sin_high[17], q_sin_high, 6'd0}) +
                 25'sd16384;
  assign sum_q = $signed({{6{q_cos_low[18]}}, q_cos_low}) + $signed({q_cos_high[17], q_cos_high, 6'd0}) -
                 $signed({{6{i_sin_low[18]}}, i_sin_low}) - $signed({i_sin_high[17], i_sin_high, 6'd0}) +
                 25'sd16384;

  always_ff @(posedge mixer_clk) begin
    rounded_i <= 10'(sum_i >>> 15);
    rounded_q <= 10'(sum_q >>> 15);
  end

  // ==========================================================================
  // Rounding, saturation and packing
  // ==========================================================================

  function automatic logic [7:0] saturate_byte(input logic [9:0] rounded);
    if (rounded[9:7] == 3'b000 || rounded[9:7] == 3'b111) begin
      return rounded[7:0];
    end else begin
      return rounded[9] ? 8'h80 : 8'h7f;
    end
  endfunction

  logic [15:0] packed_sample;

  assign packed_sample = {saturate_byte(rounded_q), saturate_byte(rounded_i)};

  always_ff @(posedge mixer_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write_data <= 64'd0;
      capture_address    <= 8'd0;
      block_first        <= 1'b0;
      block_last         <= 1'b0;
    end else if (stage_valid[5]) begin
      if (sample_field == 2'd0) begin
        capture_write_data[15:0] <= packed_sample;
      end
      if (sample_field == 2'd1) begin
        capture_write_data[31:16] <= packed_sample;
      end
      if (sample_field == 2'd2) begin
        capture_write_data[47:32] <= packed_sample;
      end
      if (sample_field == 2'd3) begin
        capture_write_data[63:48] <= packed_sample;
      end
      capture_address <= sample_word;
      block_first     <= sample_block_first;
      block_last      <= sample_block_last;
    end
  end

  // ==========================================================================
  // Capture write and block completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      block_done    <= 1'b0;
    end else begin
      capture_write <= stage_valid[5] & capture_enable & (&sample_field);
      block_done    <= capture_write & (&capture_address);
    end
  end

endmodule
