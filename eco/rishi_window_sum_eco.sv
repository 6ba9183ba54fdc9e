// ============================================================================
// rishi_window_sum_eco.sv  New logic of the window sum ECO
// ============================================================================

// The logic that the ECO adds to the released netlist, with the released
// registers that it reads as inputs. The read data and error registers keep
// their released next-state logic, which comes in as read_data_next and
// error_next and is combined here.
module rishi_window_sum_eco (
  input  logic        search_clk,
  input  logic        report_clk,
  input  logic        rst_n,

  input  logic [63:0] hypothesis_read_data,
  input  logic        word_valid,
  input  logic [2:0]  state,
  input  logic [7:0]  scan_address,

  input  logic        core_up,
  input  logic        apb_up_synced,
  input  logic        request_synced,
  input  logic        access_acknowledge,
  input  logic        reference_request,
  input  logic        hypothesis_request,
  input  logic [1:0]  hypothesis_wait,
  input  logic [11:0] access_address,

  input  logic [25:0] read_data_next,
  input  logic        error_next,
  output logic [25:0] read_data_patched,
  output logic        error_patched,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pready,
  input  logic        settled,
  input  logic        pending,
  input  logic        core_up_synced,
  input  logic        apb_up,
  input  logic        acknowledge_synced,
  input  logic        start_core,
  input  logic        pready_next,
  input  logic        pslverr_next,
  input  logic        pending_next,
  input  logic        access_request_next,
  output logic        start_core_patched,
  output logic        pready_patched,
  output logic        pslverr_patched,
  output logic        pending_patched,
  output logic        access_request_patched
);

  localparam logic [2:0]  SCAN               = 3'd1;
  localparam logic [11:0] ADDRESS_WINDOW_SUM = 12'h11C;

  // ==========================================================================
  // Peak detector
  // ==========================================================================

  logic [17:0] field [0:3];
  logic [17:0] first_sum;
  logic [17:0] first_carry;
  logic [17:0] second_sum;
  logic [17:0] second_carry;
  logic [17:0] field_sum;
  logic [17:0] field_carry;
  logic [17:0] word_sum;
  logic [25:0] window_accumulator;
  logic [25:0] window_sum;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      field[index] = {2'b00, hypothesis_read_data[16*index +: 16]};
    end
    first_sum    = field[0] ^ field[1] ^ field[2];
    first_carry  = ((field[0] & field[1]) | (field[0] & field[2]) | (field[1] & field[2])) << 1;
    second_sum   = first_sum ^ first_carry ^ field[3];
    second_carry = ((first_sum & first_carry) | (first_sum & field[3]) | (first_carry & field[3])) << 1;
  end

  always_ff @(posedge search_clk) begin
    field_sum   <= second_sum;
    field_carry <= second_carry;
    word_sum    <= field_sum + field_carry;
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accumulator <= 26'd0;
    end else if (state == SCAN && scan_address == 8'd0) begin
      window_accumulator <= 26'd0;
    end else if (word_valid) begin
      window_accumulator <= window_accumulator + {8'd0, word_sum};
    end
  end

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= 26'd0;
    end else begin
      window_sum <= window_accumulator;
    end
  end

  // ==========================================================================
  // Core register read path
  // ==========================================================================

  // The released read decode gives 0 and an error for this address, so the
  // register enters the held response with an OR and clears the error.
  logic take;
  logic window_sum_taken;

  assign take             = core_up & apb_up_synced & request_synced & ~access_acknowledge
                            & ~(reference_request | hypothesis_request | (|hypothesis_wait));
  assign window_sum_taken = take & (access_address == ADDRESS_WINDOW_SUM);

  assign read_data_patched = read_data_next | ({26{window_sum_taken}} & window_sum);
  assign error_patched     = error_next & ~window_sum_taken;

  // ==========================================================================
  // APB side decode
  // ==========================================================================

  // The released decode answers 0x11C at once with an error. When a transfer
  // to it starts with the core up, the transfer control registers take the
  // values of a core access instead, and the request clock gate opens.
  logic window_sum_start;

  assign window_sum_start = settled & apb_psel & ~apb_pready & ~pending & core_up_synced
                            & (apb_paddr == ADDRESS_WINDOW_SUM);

  assign start_core_patched     = start_core | window_sum_start;
  assign pready_patched         = pready_next & ~window_sum_start;
  assign pslverr_patched        = pslverr_next & ~window_sum_start;
  assign pending_patched        = pending_next | window_sum_start;
  assign access_request_patched = window_sum_start ? (apb_up & ~acknowledge_synced) : access_request_next;

endmodule
