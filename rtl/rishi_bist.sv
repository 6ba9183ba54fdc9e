// ============================================================================
// rishi_bist.sv  BIST port registers and bank multiplexers
// ============================================================================

// Banks are packed in bist_sel order: reference, spectrum, data_a0, data_a1,
// data_b0, data_b1, capture, hypothesis.
module rishi_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bist_en,
  input  logic [2:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [63:0]  bist_dout,

  input  logic [7:0]   functional_enable,
  input  logic [7:0]   functional_write,
  input  logic [63:0]  functional_address,
  input  logic [511:0] functional_write_data,
  input  logic [255:0] functional_write_mask,

  output logic [7:0]   memory_enable,
  output logic [7:0]   memory_write,
  output logic [63:0]  memory_address,
  output logic [511:0] memory_write_data,
  output logic [255:0] memory_write_mask,
  input  logic [511:0] memory_read_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        bist_active;
  logic        port_clk;
  logic [2:0]  port_sel;
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [7:0]  port_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en;
    end
  end

  // The port gates are open during reset, so that the reset reaches their
  // registers in a two-state simulation in which it is asserted from power-up
  logic port_enable;

  assign port_enable = bist_en | ~rst_n;

  rishi_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_enable),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sel <= 3'd0;
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else begin
      port_sel <= bist_sel;
      port_men <= bist_men;
      port_wen <= bist_wen;
      port_ren <= bist_ren;
    end
  end

  always_ff @(posedge port_clk) begin
    port_addr <= bist_addr;
  end

  // ==========================================================================
  // Bank multiplexers
  // ==========================================================================

  // The multiplexers and the functional hold both follow bist_en registered
  // at the port edge, so an access never straddles the change of owner and
  // no path runs from the port to the macro enables. Each bank has its own
  // select register, so that no single flop drives all 1,100 multiplexers.
  logic       port_access;
  logic [7:0] bank_select;
  logic [3:0] pair_select;

  assign port_access = port_men & (port_wen | port_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 8'd0;
      pair_select <= 4'd0;
    end else begin
      bank_select <= {8{bist_en}} & (8'd1 << bist_sel);
      pair_select <= {4{bist_en}} & (4'd1 << bist_sel[2:1]);
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    // Macros stay disabled while the scan chains shift
    assign memory_enable[bank] = ~scan_en & (bank_select[bank] ? port_access : functional_enable[bank] & ~bist_active);

    assign memory_write[bank]                  = bank_select[bank] ? port_wen  : functional_write[bank];
    assign memory_address[8*bank +: 8]         = bank_select[bank] ? port_addr : functional_address[8*bank +: 8];
  end

  // Each face-to-face pair registers its own copy of the write data and mask
  // at its channel mouth. From one register the data crossed the column to
  // all eight banks, and its hold buffers drove the whole net (setup
  // -2.29 ns, run P15). The pair modules are kept whole in synthesis, so
  // that the copies are not merged.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    rishi_bist_pair u_pair (
      .clk                   (clk),
      .port_enable           (port_enable),
      .scan_en               (scan_en),
      .bist_din              (bist_din),
      .bist_bm               (bist_bm),
      .bank_select           (bank_select[2*pair +: 2]),
      .pair_select           (pair_select[pair]),
      .functional_write_data (functional_write_data[128*pair +: 128]),
      .functional_write_mask (functional_write_mask[64*pair +: 64]),
      .memory_write_data     (memory_write_data[128*pair +: 128]),
      .memory_write_mask     (memory_write_mask[64*pair +: 64])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [1:0] read_active;
  logic [2:0] read_sel_first;
  logic [2:0] read_sel;
  logic       dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active    <= 2'b00;
      read_sel_first <= 3'd0;
      read_sel       <= 3'd0;
    end else begin
      read_active    <= {read_active[0], bist_active};
      read_sel_first <= port_sel;
      read_sel       <= read_sel_first;
    end
  end

  rishi_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_active[1] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 64'd0;
    end else begin
      bist_dout <= memory_read_data[64*read_sel +: 64];
    end
  end

endmodule
