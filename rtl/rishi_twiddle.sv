// ============================================================================
// rishi_twiddle.sv  Twiddle factors for the butterfly lanes
// ============================================================================

module rishi_twiddle #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inverse,
  input  logic [LANES*9-1:0]        angle,
  output logic signed [LANES*12-1:0] twiddle_real,
  output logic signed [LANES*12-1:0] twiddle_imag
);

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  // Both lanes run butterflies j and j + 256, so their angles share bits 7:0
  // and one pair of lookups serves every lane.
  logic [7:0]  residue;
  logic [8:0]  complement_index;
  logic [10:0] sine_value;
  logic [10:0] complement_value;

  assign residue          = angle[7:0];
  assign complement_index = 9'd256 - {1'b0, residue};

  rishi_sine_table u_sine (
    .index ({1'b0, residue}),
    .value (sine_value)
  );

  rishi_sine_table u_complement (
    .index (complement_index),
    .value (complement_value)
  );

  logic [10:0]      sine_1;
  logic [10:0]      complement_1;
  logic [LANES-1:0] upper_1;
  logic             inverse_1;

  always_ff @(posedge clk) begin
    sine_1       <= sine_value;
    complement_1 <= complement_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_1   <= '0;
      inverse_1 <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        upper_1[lane] <= angle[lane*9+8];
      end
      inverse_1 <= inverse;
    end
  end

  // ==========================================================================
  // Quadrant and direction
  // ==========================================================================

  logic signed [11:0] sine_signed;
  logic signed [11:0] complement_signed;

  assign sine_signed       = {1'b0, sine_1};
  assign complement_signed = {1'b0, complement_1};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (upper_1[lane]) begin
        twiddle_real[lane*12 +: 12] <= -sine_signed;
        twiddle_imag[lane*12 +: 12] <= inverse_1 ? complement_signed : -complement_signed;
      end else begin
        twiddle_real[lane*12 +: 12] <= complement_signed;
        twiddle_imag[lane*12 +: 12] <= inverse_1 ? sine_signed : -sine_signed;
      end
    end
  end

endmodule
