# ============================================================================
# Makefile  Rishi-ACQ implementation flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
PYTHON_EXE  ?= /opt/eda/bin/python
NUM_CORES   ?= 8

# The one-lane block, rishi_acq, or the two-lane derivative, rishi_acq_l2.
# Each has its own sources list, build folder and sign-off configuration.
DESIGN      ?= rishi_acq
ifeq ($(DESIGN),rishi_acq)
RTL_LIST    ?= rtl/files.f
LANES       := 1
else ifeq ($(DESIGN),rishi_acq_l2)
RTL_LIST    ?= rtl/files_l2.f
LANES       := 2
else
$(error DESIGN is rishi_acq or rishi_acq_l2, not $(DESIGN))
endif
FLOW_DIR    ?= build/flow_$(DESIGN)
CONFIG      ?= signoff/$(DESIGN).toml

RTL_FILES   := $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null)
ORFS_DIR    := $(FLOW_DIR)/orfs
ORFS_NETLIST = $(CURDIR)/$(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/base/1_2_yosys.v
STAMPS      := $(FLOW_DIR)/stamps
LOGS        := $(FLOW_DIR)/logs

# Keep this Makefile's command-line settings out of the ORFS sub-make.
MAKEOVERRIDES :=

OPENROAD    := DESIGN=$(DESIGN) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
               PDK_ROOT=$(PDK_ROOT) PYTHON_EXE=$(PYTHON_EXE) \
               openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place stitch scan-flush cts grt route antenna eco eco2 hold eco-setup finish views early check-floorplan signoff \
        insertion-delay insertion-delay-final loop-paths review-queries scan-flush-final xcheck lanes2 l2-top gates equiv-mutants mutant-trace macro-gap-drc view-check \
        layout-picture clock-tree-picture \
        ci ci-steps ci-signoff ci-l2-signoff l2-top clean-flow FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the checksum of its inputs changes, whatever their dates.
SUM_synth     = $(RTL_LIST) $(RTL_FILES) flow/config.mk flow/synth_keep.tcl
SUM_floorplan = $(FLOW_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl constraints/func.sdc constraints/common.sdc
SUM_scan      = $(FLOW_DIR)/2_1_floorplan.odb flow/setup.tcl flow/scan.tcl
SUM_pdn       = $(FLOW_DIR)/2_2_scan.odb flow/setup.tcl flow/pdn.tcl
SUM_place     = $(FLOW_DIR)/2_3_pdn.odb flow/setup.tcl flow/place.tcl constraints/func.sdc constraints/common.sdc
SUM_stitch    = $(FLOW_DIR)/3_place.odb flow/setup.tcl flow/stitch.tcl constraints/func.sdc constraints/common.sdc
SUM_cts       = $(FLOW_DIR)/3_1_stitch.odb flow/setup.tcl flow/clock_tree.tcl flow/cts.tcl constraints/func.sdc constraints/common.sdc
SUM_grt       = $(FLOW_DIR)/4_cts.odb flow/setup.tcl flow/grt.tcl constraints/func.sdc constraints/common.sdc
SUM_route     = $(FLOW_DIR)/5_1_grt.odb flow/setup.tcl flow/regions.tcl flow/route.tcl
SUM_eco       = $(FLOW_DIR)/5_2_route.odb flow/setup.tcl flow/regions.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc constraints/common.sdc
SUM_eco2      = $(FLOW_DIR)/5_3_eco.odb flow/setup.tcl flow/regions.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc constraints/common.sdc
SUM_antenna   = $(FLOW_DIR)/5_3_eco2.odb flow/setup.tcl flow/regions.tcl flow/closure.tcl flow/antenna.tcl
SUM_hold      = $(FLOW_DIR)/5_4_antenna.odb flow/setup.tcl flow/regions.tcl flow/closure.tcl flow/extract.tcl flow/clock_balance.tcl flow/hold.tcl constraints/func.sdc constraints/common.sdc
SUM_eco_setup = $(FLOW_DIR)/5_5_hold.odb $(FLOW_DIR)/5_5_hold.spef flow/setup.tcl flow/regions.tcl flow/closure.tcl flow/extract.tcl flow/eco_setup.tcl constraints/func.sdc constraints/common.sdc
SUM_finish    = $(FLOW_DIR)/5_6_setup.odb flow/setup.tcl flow/closure.tcl flow/extract.tcl flow/finish.tcl constraints/func.sdc constraints/common.sdc
SUM_views     = $(FLOW_DIR)/6_final.odb flow/setup.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc

$(STAMPS)/floorplan.sum: $(FLOW_DIR)/1_synth.v
$(STAMPS)/scan.sum:      $(FLOW_DIR)/2_1_floorplan.odb
$(STAMPS)/pdn.sum:       $(FLOW_DIR)/2_2_scan.odb
$(STAMPS)/place.sum:     $(FLOW_DIR)/2_3_pdn.odb
$(STAMPS)/stitch.sum:    $(FLOW_DIR)/3_place.odb
$(STAMPS)/cts.sum:       $(FLOW_DIR)/3_1_stitch.odb
$(STAMPS)/grt.sum:       $(FLOW_DIR)/4_cts.odb
$(STAMPS)/route.sum:     $(FLOW_DIR)/5_1_grt.odb
$(STAMPS)/eco.sum:       $(FLOW_DIR)/5_2_route.odb
$(STAMPS)/eco2.sum:      $(FLOW_DIR)/5_3_eco.odb
$(STAMPS)/antenna.sum:   $(FLOW_DIR)/5_3_eco2.odb
$(STAMPS)/hold.sum:      $(FLOW_DIR)/5_4_antenna.odb
$(STAMPS)/eco_setup.sum: $(FLOW_DIR)/5_5_hold.odb
$(STAMPS)/finish.sum:    $(FLOW_DIR)/5_6_setup.odb
$(STAMPS)/views.sum:     $(FLOW_DIR)/6_final.odb

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SUM_$*) && echo "$(FLOW_HOME) $(PDK_ROOT)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stage $* has new inputs"; fi

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "error: no sources in $(RTL_LIST)"; exit 1; }
	rm -rf $(ORFS_DIR)
	@mkdir -p $(LOGS) $(FLOW_DIR)/reports
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
	    PROJECT_ROOT=$(CURDIR) RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES) \
	    DESIGN=$(DESIGN) LANES=$(LANES) \
	    $(ORFS_NETLIST) 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_NETLIST) $@

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(FLOW_DIR)/reports
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(FLOW_DIR)/2_2_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(FLOW_DIR)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# ----------------------------------------------------------------------------
# Global placement and trial global route
# ----------------------------------------------------------------------------
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(STAMPS)/place.sum
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch: $(FLOW_DIR)/3_1_stitch.odb

$(FLOW_DIR)/3_1_stitch.odb: $(STAMPS)/stitch.sum
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

scan-flush: $(FLOW_DIR)/3_1_stitch.odb
	PDK_ROOT=$(PDK_ROOT) scripts/scan_flush.sh $(FLOW_DIR)/3_1_stitch.v $(FLOW_DIR)/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------------
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

route: $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/5_2_route.odb: $(STAMPS)/route.sum
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Repair on extracted parasitics, then the whole block routed again, twice
eco: $(FLOW_DIR)/5_3_eco.odb
eco2: $(FLOW_DIR)/5_3_eco2.odb

$(FLOW_DIR)/5_3_eco.odb: $(STAMPS)/eco.sum
	ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(FLOW_DIR)/5_3_eco2.odb: $(STAMPS)/eco2.sum
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_3_eco2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco2.log

antenna: $(FLOW_DIR)/5_4_antenna.odb

$(FLOW_DIR)/5_4_antenna.odb: $(STAMPS)/antenna.sum
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/antenna.log

# Hold repair on the parasitics of the diodes, routing only what it changes
hold: $(FLOW_DIR)/5_5_hold.odb

$(FLOW_DIR)/5_5_hold.odb: $(STAMPS)/hold.sum
	$(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/hold.log

# Setup repair by sizing and buffers on the hold stage's extraction, routing
# only what it changes, in two rounds of a session each. A block that meets
# setup passes through unchanged.
eco-setup: $(FLOW_DIR)/5_6_setup.odb

$(FLOW_DIR)/5_6_setup.odb: $(STAMPS)/eco_setup.sum
	rm -f $(FLOW_DIR)/5_6_setup_1.odb $(FLOW_DIR)/5_6_setup_start.tcl
	ECO_ROUND=1 $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(LOGS)/eco_setup.log
	ECO_ROUND=2 $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(LOGS)/eco_setup_2.log

finish: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(STAMPS)/finish.sum
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

# Hand-off views: parasitics and Liberty one corner a session, then the
# abstract with the GDS check and manifest, then the SDC of each mode
VIEW_STEPS := slow fast abstract func shift

views: $(FLOW_DIR)/views.done

$(FLOW_DIR)/views.done: $(STAMPS)/views.sum
	@mkdir -p $(LOGS)
	for step in $(VIEW_STEPS); do \
	    VIEW_STEP=$$step $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$step.log || exit 1; \
	done
	touch $@

# The committed views against the routed block, one corner a session
HANDOFF ?= handoff

view-check: $(FLOW_DIR)/views.done
	DESIGN=$(DESIGN) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
	    python3 scripts/view_check.py --views $(HANDOFF) 2>&1 | tee $(LOGS)/view_check.log

# ----------------------------------------------------------------------------
# Own checks of the built block
# ----------------------------------------------------------------------------
insertion-delay: $(FLOW_DIR)/4_cts.odb
	CTS_ODB=$(FLOW_DIR)/4_cts.odb $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

insertion-delay-final: $(FLOW_DIR)/views.done
	CTS_ODB=$(FLOW_DIR)/6_final.odb SPEF_SLOW=$(FLOW_DIR)/6_final_slow.spef \
	    $(OPENROAD) scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay_final.log

loop-paths: $(FLOW_DIR)/views.done
	ROUTED_ODB=$(FLOW_DIR)/6_final.odb SPEF_SLOW=$(FLOW_DIR)/6_final_slow.spef \
	    SPEF_FAST=$(FLOW_DIR)/6_final_fast.spef \
	    $(OPENROAD) scripts/loop_paths.tcl 2>&1 | tee $(LOGS)/loop_paths.log

# Review findings S4 and S8 on a final database with its stage databases
# and parasitics beside it. A missing database is reported by the script,
# so that the queries never start the flow.
REVIEW_ODB ?= $(FLOW_DIR)/6_final.odb

review-queries:
	@mkdir -p $(LOGS)
	REVIEW_ODB=$(REVIEW_ODB) $(OPENROAD) scripts/review_queries.tcl 2>&1 | tee $(LOGS)/review_queries.log

scan-flush-final: $(FLOW_DIR)/6_final.odb
	PDK_ROOT=$(PDK_ROOT) scripts/scan_flush.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# A missing database is reported by the script, so that a picture never
# starts the flow.
LAYOUT_ODB     ?= $(FLOW_DIR)/6_final.odb
LAYOUT_PNG     ?= $(FLOW_DIR)/reports/route.png
CLOCK_TREE_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_TREE_PNG ?= $(FLOW_DIR)/reports/clock_tree.png
CLOCK_PORT     ?= clk
PICTURE        := openroad -python -no_splash -threads 1 -exit

layout-picture:
	@mkdir -p $(LOGS)
	$(PICTURE) scripts/layout_picture.py $(LAYOUT_ODB) $(LAYOUT_PNG) 2>&1 | tee $(LOGS)/layout_picture.log

clock-tree-picture:
	@mkdir -p $(LOGS)
	$(PICTURE) scripts/clock_tree_picture.py $(CLOCK_TREE_ODB) $(CLOCK_TREE_PNG) $(CLOCK_PORT) 2>&1 \
	    | tee $(LOGS)/clock_tree_picture.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_1_stitch.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/3_place.odb \
	    STITCHED_ODB=$(FLOW_DIR)/3_1_stitch.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

macro-gap-drc:
	python3 scripts/macro_gap_drc.py --gap 2 --out build/flow_drc --threads $(NUM_CORES)

# The whole flow to GDS and views, every sign-off check, then the block's
# own checks. A failed check does not stop the others.
OWN_CHECKS := check-floorplan scan-flush-final insertion-delay-final loop-paths view-check xcheck lanes2

signoff: finish views
	@failed=0; \
	signoff run $(CONFIG) --record 2>&1 | tee $(LOGS)/signoff.log || { echo "failed: signoff"; failed=1; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; failed=1; }; \
	done; exit $$failed

xcheck:
	DESIGN=$(DESIGN) PDK_ROOT=$(PDK_ROOT) bash tb/run_xcheck.sh

# The derivative's top level against a fresh copy of the one-lane one
l2-top:
	bash scripts/gen_l2_top.sh --check

lanes2:
	PDK_ROOT=$(PDK_ROOT) bash tb/run_lanes2.sh

gates:
	PDK_ROOT=$(PDK_ROOT) bash tb/run_gates.sh

# Mutants proved equal to the RTL at the engine's ports
EQUIV_PATCHES ?= formal/high_on_abort.patch

equiv-mutants:
	@failed=0; \
	for patch in $(EQUIV_PATCHES); do \
	    bash formal/equiv_engine.sh $$patch || failed=1; \
	done; exit $$failed

# Mutants that change a port of the block without breaking the bench
TRACE_PATCHES ?= formal/capture_free.patch

mutant-trace:
	@failed=0; \
	for patch in $(TRACE_PATCHES); do \
	    PDK_ROOT=$(PDK_ROOT) bash tb/run_mutant_trace.sh $$patch || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := l2-top ci-signoff ci-l2-signoff gates place early stitch check-floorplan scan-flush

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-l2-signoff:
	signoff run signoff/rishi_acq_l2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_l2

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
