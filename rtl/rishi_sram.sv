// ============================================================================
// rishi_sram.sv  256x64 single-port bank with registered read data
// ============================================================================

module rishi_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read;
  logic        read_issued;

  // Write and read enables stay low outside the cycles that use the macro
  assign read = enable & ~write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro output changes only on a read, so the register is clocked
  // only in the cycle after one
  always_ff @(posedge clk) begin
    read_issued <= read;
  end

  // One gate for each four bits, because the register spreads along the
  // whole macro edge and each gate drives its four flops there with no leaf
  // buffer. The macro output leaves about 1.6 ns, so nothing sits before the
  // register.
  for (genvar slice = 0; slice < 16; slice++) begin : g_read
    logic read_clk;

    rishi_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_issued),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data[4*slice +: 4] <= macro_read_data[4*slice +: 4];
    end
  end

endmodule
