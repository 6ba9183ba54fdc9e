# Two-lane derivative: rishi_acq_l2.sv is generated from rishi_acq.sv
rtl/rishi_sync.sv
rtl/rishi_reset_sync.sv
rtl/rishi_clock_gate.sv
rtl/rishi_sram.sv
rtl/rishi_bank_arbiter.sv
rtl/rishi_sine_table.sv
rtl/rishi_twiddle.sv
rtl/rishi_butterfly.sv
rtl/rishi_engine.sv
rtl/rishi_front_end.sv
rtl/rishi_sequencer.sv
rtl/rishi_mag_accum.sv
rtl/rishi_peak.sv
rtl/rishi_core_regs.sv
rtl/rishi_apb.sv
rtl/rishi_bist_pair.sv
rtl/rishi_bist.sv
rtl/rishi_acq_l2.sv
