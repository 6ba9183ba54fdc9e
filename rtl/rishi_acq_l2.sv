// ============================================================================
// rishi_acq_l2.sv  Two-lane derivative: rishi_acq with LANES = 2, 16 bins
// ============================================================================
// The same top level as rishi_acq under a module name of its own, so that
// both macros can stand in one library. Its ports, clocks, modes, resets and
// registers are those of rishi_acq; the ID register reads two lanes.

`define RISHI_ACQ_NAME  rishi_acq_l2
`define RISHI_ACQ_LANES 2
`include "rishi_acq.sv"
