// ============================================================================
// rishi_bist_pair.sv  BIST write data multiplexers of one bank pair
// ============================================================================

module rishi_bist_pair (
  input  logic         clk,
  input  logic         port_enable,
  input  logic         scan_en,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,

  input  logic [1:0]   bank_select,
  input  logic         pair_select,

  input  logic [127:0] functional_write_data,
  input  logic [63:0]  functional_write_mask,

  output logic [127:0] memory_write_data,
  output logic [63:0]  memory_write_mask
);

  // Port copies, gated at the pair so that each gated tree stays at its
  // channel mouth
  logic        port_clk;
  logic [63:0] port_din;
  logic [63:0] port_bm;

  rishi_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_enable),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_din <= bist_din;
    port_bm  <= bist_bm;
  end

  // Bank multiplexers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign memory_write_data[64*bank +: 64] = bank_select[bank] ? port_din : functional_write_data[64*bank +: 64];
  end

  // Both banks of a face-to-face pair share one mask bus. Only the selected
  // bank is enabled, so the other ignores the mask.
  assign memory_write_mask = pair_select ? port_bm : functional_write_mask;

endmodule
