# =============================================================================
# Makefile : build and checks of prudhoe_map
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
DESIGN      := prudhoe_map
NUM_CORES   ?= 8
RTL_DIR     ?= $(CURDIR)/rtl
BUILD_DIR   ?= build/$(DESIGN)
STAMPS      := $(BUILD_DIR)/stamps
LOGS        := $(BUILD_DIR)/logs
REPORTS     := $(BUILD_DIR)/reports
CONFIG      := signoff/$(DESIGN).toml

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR NUM_CORES

OPENROAD    := openroad -exit -no_init -threads $(NUM_CORES)
SDC_FILES   := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place report early check-floorplan check-floorplan-negative bench signoff ci clean FORCE
all: report

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings. It is rewritten only
# when that hash changes, so a stage reruns on new content, never on new dates.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

ORFS_WORK   := $(abspath $(BUILD_DIR))/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORT := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
RTL_FILES    = $(sort $(wildcard $(RTL_DIR)/*.v))

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk,$(DONT_USE) $(RTL_DIR)))

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS) $(REPORTS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    RTL_DIR=$(RTL_DIR) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE)' $(ORFS_RESULT)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORT)/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan, pins and power grid
# -----------------------------------------------------------------------------

# Each stage runs one script on the last stage's database
define stage
$(eval $(call stamp,$(1),$(2) flow/scripts/setup.tcl flow/scripts/$(3).tcl $(SDC_FILES)))
$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v,floorplan))
$(eval $(call stage,2_2_pins,$(BUILD_DIR)/2_1_floorplan.odb,pins))
$(eval $(call stage,2_3_pdn,$(BUILD_DIR)/2_2_pins.odb,pdn))

floorplan: $(BUILD_DIR)/2_3_pdn.odb

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

$(eval $(call stage,3_1_scan,$(BUILD_DIR)/2_3_pdn.odb,scan_insert))
$(eval $(call stage,3_2_global,$(BUILD_DIR)/3_1_scan.odb,global_place))
$(eval $(call stage,3_3_stitched,$(BUILD_DIR)/3_2_global.odb,scan_stitch))
$(eval $(call stage,3_4_placed,$(BUILD_DIR)/3_3_stitched.odb,detail_place))

place: $(BUILD_DIR)/3_4_placed.odb

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

$(eval $(call stamp,report,$(BUILD_DIR)/3_4_placed.odb flow/scripts/setup.tcl flow/scripts/report_placed.tcl $(SDC_FILES)))

# A constraint that matches nothing is only a warning to OpenSTA, so the log
# is searched for it.
report: $(REPORTS)/placed_o1_ss.rpt
$(REPORTS)/placed_o1_ss.rpt: $(STAMPS)/report.sha
	$(OPENROAD) flow/scripts/report_placed.tcl 2>&1 | tee $(LOGS)/report.log
	! grep -E 'WARNING STA-[0-9]+.*(not found|no matches)' $(LOGS)/3_4_placed.log $(LOGS)/report.log

early: $(BUILD_DIR)/3_4_placed.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/3_4_placed.odb

check-floorplan: $(BUILD_DIR)/3_4_placed.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a settings file that breaks the floorplan targets
check-floorplan-negative: $(BUILD_DIR)/3_4_placed.odb
	! FLOW_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_negative.log 2>&1
	grep -q 'FAIL  signal_layers M2-M9' $(LOGS)/check_floorplan_negative.log

bench:
	signoff run $(CONFIG) --only lock,design,bench

signoff:
	signoff run $(CONFIG)

ci: bench report early check-floorplan check-floorplan-negative

clean:
	rm -rf $(BUILD_DIR)

FORCE:
