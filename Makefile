# ============================================================================
# Makefile  Rishi-ACQ implementation flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
NUM_CORES   ?= 8
RTL_LIST    ?= rtl/files.f
FLOW_DIR    ?= build/flow_rishi_acq
CONFIG      ?= signoff/rishi_acq.toml

RTL_FILES   := $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null)
ORFS_DIR    := $(FLOW_DIR)/orfs
ORFS_NETLIST = $(CURDIR)/$(ORFS_DIR)/results/ihp-sg13g2/rishi_acq/base/1_2_yosys.v
STAMPS      := $(FLOW_DIR)/stamps
LOGS        := $(FLOW_DIR)/logs

# Keep this Makefile's command-line settings out of the ORFS sub-make.
MAKEOVERRIDES :=

OPENROAD    := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
               openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place early check-floorplan signoff macro-gap-drc \
        ci ci-steps ci-signoff clean-flow FORCE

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

$(STAMPS)/floorplan.sum: $(FLOW_DIR)/1_synth.v
$(STAMPS)/scan.sum:      $(FLOW_DIR)/2_1_floorplan.odb
$(STAMPS)/pdn.sum:       $(FLOW_DIR)/2_2_scan.odb
$(STAMPS)/place.sum:     $(FLOW_DIR)/2_3_pdn.odb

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
	    $(ORFS_NETLIST) 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_DIR)/reports/ihp-sg13g2/rishi_acq/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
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
# Checks
# ----------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/3_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

macro-gap-drc:
	python3 scripts/macro_gap_drc.py --gap 2 --out build/flow_drc --threads $(NUM_CORES)

# The full chain as far as the flow reaches, then every sign-off check.
signoff: place check-floorplan
	signoff run $(CONFIG)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := ci-signoff place early check-floorplan

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
