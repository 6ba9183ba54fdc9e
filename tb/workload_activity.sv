// ============================================================================
// workload_activity.sv  Activity dump and bank access count
// ============================================================================

`timescale 1ns/1ps

`ifndef WORKLOAD_BENCH
`define WORKLOAD_BENCH rishi_acq_tb
`endif

module workload_activity;

  localparam int BANKS         = 8;
  localparam int BLOCK_SAMPLES = 1024;

  string       saif_file;
  int unsigned window         = 0;
  longint      window_start   = 0;
  longint      cycle          = 0;
  longint      reads  [BANKS] = '{default: 0};
  longint      writes [BANKS] = '{default: 0};
  longint      idle   [BANKS] = '{default: 0};
  logic        enable [BANKS];
  logic        write  [BANKS];
  logic        read   [BANKS];

  // ==========================================================================
  // Activity file
  // ==========================================================================

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $display("ACTIVITY FAIL no +saif=FILE");
      $finish;
    end
    $dumpfile(saif_file);
    $dumpvars(0, `WORKLOAD_BENCH.dut);
  end

  // ==========================================================================
  // Bank enables
  // ==========================================================================

  // A_WEN with A_REN is a write through, counted as a write. A_MEN with
  // neither is counted apart, because the macro still takes its clock.
  assign enable[0] = `WORKLOAD_BENCH.dut.\u_bank_capture.u_sram .A_MEN;
  assign enable[1] = `WORKLOAD_BENCH.dut.\u_bank_data_a0.u_sram .A_MEN;
  assign enable[2] = `WORKLOAD_BENCH.dut.\u_bank_data_a1.u_sram .A_MEN;
  assign enable[3] = `WORKLOAD_BENCH.dut.\u_bank_data_b0.u_sram .A_MEN;
  assign enable[4] = `WORKLOAD_BENCH.dut.\u_bank_data_b1.u_sram .A_MEN;
  assign enable[5] = `WORKLOAD_BENCH.dut.\u_bank_spectrum.u_sram .A_MEN;
  assign enable[6] = `WORKLOAD_BENCH.dut.\u_bank_reference.u_sram .A_MEN;
  assign enable[7] = `WORKLOAD_BENCH.dut.\u_bank_hypothesis.u_sram .A_MEN;

  assign write[0] = `WORKLOAD_BENCH.dut.\u_bank_capture.u_sram .A_WEN;
  assign write[1] = `WORKLOAD_BENCH.dut.\u_bank_data_a0.u_sram .A_WEN;
  assign write[2] = `WORKLOAD_BENCH.dut.\u_bank_data_a1.u_sram .A_WEN;
  assign write[3] = `WORKLOAD_BENCH.dut.\u_bank_data_b0.u_sram .A_WEN;
  assign write[4] = `WORKLOAD_BENCH.dut.\u_bank_data_b1.u_sram .A_WEN;
  assign write[5] = `WORKLOAD_BENCH.dut.\u_bank_spectrum.u_sram .A_WEN;
  assign write[6] = `WORKLOAD_BENCH.dut.\u_bank_reference.u_sram .A_WEN;
  assign write[7] = `WORKLOAD_BENCH.dut.\u_bank_hypothesis.u_sram .A_WEN;

  assign read[0]  = `WORKLOAD_BENCH.dut.\u_bank_capture.u_sram .A_REN;
  assign read[1]  = `WORKLOAD_BENCH.dut.\u_bank_data_a0.u_sram .A_REN;
  assign read[2]  = `WORKLOAD_BENCH.dut.\u_bank_data_a1.u_sram .A_REN;
  assign read[3]  = `WORKLOAD_BENCH.dut.\u_bank_data_b0.u_sram .A_REN;
  assign read[4]  = `WORKLOAD_BENCH.dut.\u_bank_data_b1.u_sram .A_REN;
  assign read[5]  = `WORKLOAD_BENCH.dut.\u_bank_spectrum.u_sram .A_REN;
  assign read[6]  = `WORKLOAD_BENCH.dut.\u_bank_reference.u_sram .A_REN;
  assign read[7]  = `WORKLOAD_BENCH.dut.\u_bank_hypothesis.u_sram .A_REN;

  // ==========================================================================
  // Counts by window
  // ==========================================================================

  // Window w runs while the bench has sent w blocks of samples, so the
  // capture of block w and the processing of block w - 1 share it. The last
  // window holds the processing of the last block and the report.
  task automatic print_window();
    static string names [BANKS] = '{"capture", "data_a0", "data_a1", "data_b0", "data_b1",
                                    "spectrum", "reference", "hypothesis"};
    for (int bank = 0; bank < BANKS; bank++)
      $display("SRAM window %0d cycles %0d bank %s reads %0d writes %0d idle %0d", window,
               cycle - window_start, names[bank], reads[bank], writes[bank], idle[bank]);
    reads        = '{default: 0};
    idle         = '{default: 0};
    writes       = '{default: 0};
    window_start = cycle;
  endtask

  always @(negedge `WORKLOAD_BENCH.clk) begin
    if (`WORKLOAD_BENCH.bench.samples_sent / BLOCK_SAMPLES != window) begin
      print_window();
      window = `WORKLOAD_BENCH.bench.samples_sent / BLOCK_SAMPLES;
    end
    for (int bank = 0; bank < BANKS; bank++)
      if (enable[bank] === 1'b1) begin
        if (write[bank] === 1'b1)     writes[bank]++;
        else if (read[bank] === 1'b1) reads[bank]++;
        else                          idle[bank]++;
      end
    cycle++;
  end

  final begin
    print_window();
    $display("SRAM cycles %0d", cycle);
  end

endmodule

bind `WORKLOAD_BENCH workload_activity activity ();
