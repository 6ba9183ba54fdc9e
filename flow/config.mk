# ============================================================================
# config.mk  ORFS settings for synthesis
# ============================================================================
# PROJECT_ROOT, RTL_FILES and WORK_HOME come from the Makefile at the root.

# DESIGN and LANES come from the Makefile: rishi_acq with one lane, or the
# two-lane derivative rishi_acq_l2.
export DESIGN_NAME        = $(DESIGN)
export PLATFORM           = ihp-sg13g2
export FLOW_VARIANT       = base

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# Yosys's own reader stops on a return inside a function's if-else, which
# the slang frontend reads as written.
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Corners and macro views
# ----------------------------------------------------------------------------
SRAM_MASTER               = RM_IHPSG13_1P_256x64_c2_bm_bist

export CORNERS            = slow fast
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Map against the slow corner, where the block has to close.
export LIB_FILES          = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The SRAMs and the pad cells stay out of mapping. ABC otherwise takes input
# pads for buffers.
export DONT_USE_CELLS    += $(SRAM_MASTER) sg13g2_IOPad*

# The four sine tables (512 x 11 bits) are read-only and map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Flat, but the clock gate and synchronizer wrappers stay whole
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# On this kit the stock speed script gives slower logic than the area
# script, which maps for delay: about 1.25 ns better at 7 ns, for some 5% more
# area. The buffers that ABC adds are removed again at the floorplan.
export ABC_AREA           = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
