// ============================================================================
// rishi_butterfly.sv  Radix-2 butterfly lane
// ============================================================================

module rishi_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               multiply,
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [15:0] b_real,
  input  logic signed [15:0] b_imag,
  input  logic signed [7:0]  reference_real,
  input  logic signed [7:0]  reference_imag,
  input  logic signed [11:0] twiddle_real,
  input  logic signed [11:0] twiddle_imag,
  output logic signed [15:0] even_real,
  output logic signed [15:0] even_imag,
  output logic signed [15:0] odd_real,
  output logic signed [15:0] odd_imag
);

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic signed [15:0] saturate17(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      saturate17 = value[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      saturate17 = value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate29(input logic signed [28:0] value);
    if (value[28:15] != {14{value[15]}}) begin
      saturate29 = value[28] ? 16'sh8000 : 16'sh7fff;
    end else begin
      saturate29 = value[15:0];
    end
  endfunction

  // ==========================================================================
  // Mode pipeline
  // ==========================================================================

  logic [5:0] multiply_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_stage <= '0;
    end else begin
      multiply_stage <= {multiply_stage[4:0], multiply};
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic signed [15:0] a_real_0;
  logic signed [15:0] a_imag_0;
  logic signed [15:0] b_real_0;
  logic signed [15:0] b_imag_0;
  logic signed [7:0]  reference_real_0;
  logic signed [7:0]  reference_imag_0;

  always_ff @(posedge clk) begin
    a_real_0         <= a_real;
    a_imag_0         <= a_imag;
    b_real_0         <= b_real;
    b_imag_0         <= b_imag;
    reference_real_0 <= reference_real;
    reference_imag_0 <= reference_imag;
  end

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  logic signed [16:0] sum_real_1;
  logic signed [16:0] sum_imag_1;
  logic signed [16:0] difference_real_1;
  logic signed [16:0] difference_imag_1;
  logic signed [11:0] conjugate_real_1;
  logic signed [11:0] conjugate_imag_1;

  always_ff @(posedge clk) begin
    sum_real_1        <= 17'(a_real_0) + 17'(b_real_0);
    sum_imag_1        <= 17'(a_imag_0) + 17'(b_imag_0);
    difference_real_1 <= 17'(a_real_0) - 17'(b_real_0);
    difference_imag_1 <= 17'(a_imag_0) - 17'(b_imag_0);
    conjugate_real_1  <= 12'(reference_real_0);
    conjugate_imag_1  <= -12'(reference_imag_0);
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  // The mode multiplexer and its select fan-out took 1.2 ns ahead of the
  // multiplies and missed the clock by 0.86 ns after routing, so the weight
  // is chosen and registered in a stage of its own.
  logic signed [11:0] weight_real_2;
  logic signed [11:0] weight_imag_2;
  logic signed [16:0] difference_real_2;
  logic signed [16:0] difference_imag_2;
  logic signed [15:0] even_real_2;
  logic signed [15:0] even_imag_2;

  always_ff @(posedge clk) begin
    weight_real_2     <= multiply_stage[1] ? conjugate_real_1 : twiddle_real;
    weight_imag_2     <= multiply_stage[1] ? conjugate_imag_1 : twiddle_imag;
    difference_real_2 <= difference_real_1;
    difference_imag_2 <= difference_imag_1;
    even_real_2       <= saturate17((sum_real_1 + 17'sd1) >>> 1);
    even_imag_2       <= saturate17((sum_imag_1 + 17'sd1) >>> 1);
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each weight is split at bit 6 into a signed high part and an unsigned
  // low part, so that no 17 x 12 multiply sits in one stage. The partial
  // products are added in the next stages.
  logic signed [6:0]  weight_real_low;
  logic signed [5:0]  weight_real_high;
  logic signed [6:0]  weight_imag_low;
  logic signed [5:0]  weight_imag_high;

  assign weight_real_low  = $signed({1'b0, weight_real_2[5:0]});
  assign weight_real_high = weight_real_2[11:6];
  assign weight_imag_low  = $signed({1'b0, weight_imag_2[5:0]});
  assign weight_imag_high = weight_imag_2[11:6];

  logic signed [23:0] product_rr_low_3;
  logic signed [22:0] product_rr_high_3;
  logic signed [23:0] product_ii_low_3;
  logic signed [22:0] product_ii_high_3;
  logic signed [23:0] product_ri_low_3;
  logic signed [22:0] product_ri_high_3;
  logic signed [23:0] product_ir_low_3;
  logic signed [22:0] product_ir_high_3;
  logic signed [15:0] even_real_3;
  logic signed [15:0] even_imag_3;

  always_ff @(posedge clk) begin
    product_rr_low_3  <= 24'(difference_real_2) * 24'(weight_real_low);
    product_rr_high_3 <= 23'(difference_real_2) * 23'(weight_real_high);
    product_ii_low_3  <= 24'(difference_imag_2) * 24'(weight_imag_low);
    product_ii_high_3 <= 23'(difference_imag_2) * 23'(weight_imag_high);
    product_ri_low_3  <= 24'(difference_real_2) * 24'(weight_imag_low);
    product_ri_high_3 <= 23'(difference_real_2) * 23'(weight_imag_high);
    product_ir_low_3  <= 24'(difference_imag_2) * 24'(weight_real_low);
    product_ir_high_3 <= 23'(difference_imag_2) * 23'(weight_real_high);
    even_real_3       <= even_real_2;
    even_imag_3       <= even_imag_2;
  end

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // The five-operand sum of each part took one 29-bit stage and missed the
  // clock by 0.37 ns after routing. The high and low partial products are
  // combined first, and shifted together in the next stage.
  logic signed [23:0] high_real_4;
  logic signed [24:0] low_real_4;
  logic signed [23:0] high_imag_4;
  logic signed [24:0] low_imag_4;
  logic signed [15:0] even_real_4;
  logic signed [15:0] even_imag_4;

  always_ff @(posedge clk) begin
    high_real_4 <= 24'(product_rr_high_3) - 24'(product_ii_high_3);
    low_real_4  <= 25'(product_rr_low_3) - 25'(product_ii_low_3);
    high_imag_4 <= 24'(product_ri_high_3) + 24'(product_ir_high_3);
    low_imag_4  <= 25'(product_ri_low_3) + 25'(product_ir_low_3);
    even_real_4 <= even_real_3;
    even_imag_4 <= even_imag_3;
  end

  // ==========================================================================
  // Complex sum with rounding
  // ==========================================================================

  // Rounding, none in the multiply pass
  logic signed [28:0] rounding;

  assign rounding = multiply_stage[4] ? 29'sd0 : 29'sd2048;

  logic signed [28:0] total_real_5;
  logic signed [28:0] total_imag_5;
  logic signed [15:0] even_real_5;
  logic signed [15:0] even_imag_5;

  always_ff @(posedge clk) begin
    total_real_5 <= (29'(high_real_4) <<< 6) + 29'(low_real_4) + rounding;
    total_imag_5 <= (29'(high_imag_4) <<< 6) + 29'(low_imag_4) + rounding;
    even_real_5  <= even_real_4;
    even_imag_5  <= even_imag_4;
  end

  // ==========================================================================
  // Scale and saturate
  // ==========================================================================

  logic signed [28:0] scaled_real;
  logic signed [28:0] scaled_imag;

  assign scaled_real = multiply_stage[5] ? total_real_5 : (total_real_5 >>> 12);
  assign scaled_imag = multiply_stage[5] ? total_imag_5 : (total_imag_5 >>> 12);

  always_ff @(posedge clk) begin
    odd_real  <= saturate29(scaled_real);
    odd_imag  <= saturate29(scaled_imag);
    even_real <= even_real_5;
    even_imag <= even_imag_5;
  end

endmodule
