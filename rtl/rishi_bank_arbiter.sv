// ============================================================================
// rishi_bank_arbiter.sv  Fixed-priority sharing of one bank
// ============================================================================

module rishi_bank_arbiter (
  input  logic        high_enable,
  input  logic        high_write,
  input  logic [7:0]  high_address,
  input  logic [63:0] high_write_data,
  input  logic        low_enable,
  input  logic        low_write,
  input  logic [7:0]  low_address,
  input  logic [63:0] low_write_data,
  input  logic        low_hold,
  output logic        low_grant,
  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_write_data
);

  assign low_grant       = ~high_enable & ~low_hold;
  assign bank_enable     = high_enable | (low_enable & ~low_hold);
  assign bank_write      = high_enable ? high_write : low_write;
  assign bank_address    = high_enable ? high_address : low_address;
  assign bank_write_data = high_enable ? high_write_data : low_write_data;

endmodule
