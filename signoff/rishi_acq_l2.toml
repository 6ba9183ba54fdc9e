# ============================================================================
# rishi_acq_l2.toml  Sign-off configuration of the two-lane derivative
# ============================================================================

include = "signoff/rishi_acq_l2.limits.toml"
design  = "design_l2.json"

# Outline fixed from the derivative's first netlist: 1,788.48 x 1,489.32 um,
# 1.2:1 at 53.0% (specification, section 11)
[[goal]]
figure = "die_area_um2"
min = 2663400
max = 2663800

[files]
synth = "build/flow_rishi_acq_l2/1_synth.v"
odb   = "build/flow_rishi_acq_l2/6_final.odb"
gds   = "build/flow_rishi_acq_l2/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["u_bank_*u_sram/A_DOUT"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the pF, a slip for the 64 fF where its load tables end; the SDC holds these pins to 0.064 pF"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Bench of the power clock gates
# ----------------------------------------------------------------------------
# RISHI_ACQ_L2 puts rishi_acq_l2 in the bench and selects the two-lane cases
# and abort times
[[extra_bench]]
top       = "rishi_acq_power_tb"
files     = ["tb/rishi_acq_power_tb.sv"]
defines   = ["RISHI_ACQ_L2"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist +seed=1", "+test=abort_enable +seed=2", "+test=abort_reset +seed=3",
             "+test=restart +seed=2"]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["access_request", "event_acknowledge", "apb_up", "access_acknowledge", "event_request", "core_up"]
reason = "handshake request and acknowledge levels and each domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_write", "access_address", "access_write_data", "access_read_data", "access_error", "event_mask"]
reason = "held stable by the sending domain from its request until the acknowledge returns, sampled under the synchronized request"

# ----------------------------------------------------------------------------
# The block's own port budgets
# ----------------------------------------------------------------------------
[timing]
max_delay_ns = 7.30

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# Functional mode, south edge
[[timing.port]]
name      = "bist_*"
modes     = ["func"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 3.65]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 10.0]

# Shift mode, every port on the clock of its domain
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "report_ready"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "report_*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "bist_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "presetn"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
          "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the sample word carries I in bits 11:0 and Q in bits 27:16; bits 15:12 and 31:28 are unused by the stream format"

# ----------------------------------------------------------------------------
# Faults of the block's own checks
# ----------------------------------------------------------------------------
# The loop path report at the slow corner, with the select and control
# registers left out of its start groups
[[fault]]
name    = "loop_group_dropped"
build   = "sed -i '/^    \"select and control\"  /d' scripts/loop_paths.tcl"
command = "env LOOP_CORNER=slow FLOW_DIR=build/flow_rishi_acq_l2 NUM_CORES=2 openroad -no_init -no_splash -threads 2 -exit scripts/loop_paths.tcl"
says    = "start points do not match its groups"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/rishi_acq_l2.lef"
built     = "build/flow_rishi_acq_l2/handoff/rishi_acq_l2.lef"

[[rebuilt]]
committed = "handoff/rishi_acq_l2_slow.lib"
built     = "build/flow_rishi_acq_l2/handoff/rishi_acq_l2_slow.lib"

[[rebuilt]]
committed = "handoff/rishi_acq_l2_fast.lib"
built     = "build/flow_rishi_acq_l2/handoff/rishi_acq_l2_fast.lib"

[[rebuilt]]
committed = "handoff/rishi_acq_l2_func.sdc"
built     = "build/flow_rishi_acq_l2/handoff/rishi_acq_l2_func.sdc"

[[rebuilt]]
committed = "handoff/rishi_acq_l2_shift.sdc"
built     = "build/flow_rishi_acq_l2/handoff/rishi_acq_l2_shift.sdc"

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
[[fault]]
name  = "no_accumulate_bypass"
patch = "tests/faults/no_accumulate_bypass.patch"
fails = "bench:run/test=accumulate"

[[fault]]
name  = "capture_read_wins"
patch = "tests/faults/capture_read_wins.patch"
build = "bash scripts/gen_l2_top.sh"
fails = "bench:run/test=fast"

[[fault]]
name  = "bist_hold_from_port"
patch = "tests/faults/bist_hold_from_port.patch"
fails = "bench:run/test=bist"

[[fault]]
name  = "window_sum_not_loaded"
patch = "tests/faults/window_sum_not_loaded.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "window_sum_late"
patch = "tests/faults/window_sum_late.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "window_sum_decoded_locally"
patch = "tests/faults/window_sum_decoded_locally.patch"
fails = "bench:run/test=workload"
