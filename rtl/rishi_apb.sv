// ============================================================================
// rishi_apb.sv  APB slave and pclk side of the crossings
// ============================================================================

module rishi_apb #(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error,

  input  logic        event_request,
  input  logic [1:0]  event_mask,
  output logic        event_acknowledge,

  output logic        apb_up,
  input  logic        core_up
);

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_LINK       = 12'h00C;

  localparam logic [31:0] ID_VALUE = {16'h5241, 4'd0, 4'(LANES), 8'h01};

  // ==========================================================================
  // Reset and synchronizers
  // ==========================================================================

  logic preset_n;
  logic acknowledge_synced;
  logic event_request_synced;
  logic core_up_synced;

  rishi_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n)
  );

  rishi_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (access_acknowledge),
    .q     (acknowledge_synced)
  );

  rishi_sync u_event_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (event_request),
    .q     (event_request_synced)
  );

  rishi_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (core_up),
    .q     (core_up_synced)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        local_mapped;
  logic        core_mapped;
  logic [31:0] local_read_data;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;

  always_comb begin
    local_mapped    = 1'b1;
    local_read_data = 32'd0;
    case (apb_paddr)
      ADDRESS_ID:         local_read_data = ID_VALUE;
      ADDRESS_IRQ_STATUS: local_read_data = {29'd0, irq_status};
      ADDRESS_IRQ_ENABLE: local_read_data = {29'd0, irq_enable};
      ADDRESS_LINK:       local_read_data = {31'd0, core_up_synced};
      default:            local_mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (apb_paddr)
      12'h100, 12'h104, 12'h108, 12'h10C,
      12'h110, 12'h114, 12'h118, 12'h11C,
      12'h120, 12'h124, 12'h128, 12'h12C,
      12'h130, 12'h134, 12'h138,
      12'h140, 12'h144, 12'h148: core_mapped = 1'b1;
      default:                   core_mapped = 1'b0;
    endcase
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer starts on psel alone, not on the setup phase, because one that
  // began while the reset synchronizer was still holding is already in its
  // access phase when this side wakes up. It also waits two cycles after reset
  // so that core_up_synced shows the core and not its own reset value.
  logic [1:0] settle;
  logic       pending;
  logic       start;
  logic       start_core;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign start      = settle[1] & apb_psel & ~apb_pready & ~pending;
  assign start_core = start & ~local_mapped & core_mapped & core_up_synced;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
      pending        <= 1'b0;
      access_request <= 1'b0;
    end else if (apb_pready) begin
      if (apb_penable || !apb_psel) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end else if (pending) begin
      if (access_request && acknowledge_synced) begin
        apb_pready     <= 1'b1;
        apb_pslverr    <= access_error;
        apb_prdata     <= access_read_data;
        pending        <= 1'b0;
        access_request <= 1'b0;
      end else if (!core_up_synced) begin
        apb_pready     <= 1'b1;
        apb_pslverr    <= 1'b1;
        apb_prdata     <= 32'd0;
        pending        <= 1'b0;
        access_request <= 1'b0;
      end else if (!access_request && !acknowledge_synced && apb_up) begin
        access_request <= 1'b1;
      end
    end else if (start) begin
      apb_pready  <= 1'b1;
      apb_prdata  <= local_read_data;
      apb_pslverr <= ~local_mapped;
      if (start_core) begin
        apb_pready     <= 1'b0;
        apb_pslverr    <= 1'b0;
        pending        <= 1'b1;
        access_request <= apb_up & ~acknowledge_synced;
      end
    end
  end

  // Held request data
  logic access_clk;

  rishi_clock_gate u_access_gate (
    .clk       (pclk),
    .enable    (start_core),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write      <= apb_pwrite;
    access_address    <= apb_paddr;
    access_write_data <= apb_pwdata;
  end

  // ==========================================================================
  // Up flag and event channel
  // ==========================================================================

  logic core_up_seen;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_up            <= 1'b0;
      event_acknowledge <= 1'b0;
      core_up_seen      <= 1'b0;
    end else begin
      if (!acknowledge_synced) begin
        apb_up <= 1'b1;
      end
      event_acknowledge <= event_request_synced;
      core_up_seen      <= core_up_synced;
    end
  end

  // ==========================================================================
  // Interrupt registers
  // ==========================================================================

  logic       local_write;
  logic [2:0] status_set;
  logic [2:0] status_clear;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign local_write = start & apb_pwrite;

  assign status_set[1:0] = (event_request_synced & ~event_acknowledge) ? event_mask : 2'b00;
  assign status_set[2]   = core_up_seen & ~core_up_synced;

  assign status_clear = (local_write && apb_paddr == ADDRESS_IRQ_STATUS) ? apb_pwdata[2:0] : 3'b000;

  assign irq_status_next = (irq_status & ~status_clear) | status_set;
  assign irq_enable_next = (local_write && apb_paddr == ADDRESS_IRQ_ENABLE) ? apb_pwdata[2:0] : irq_enable;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
