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

# OpenROAD at a given thread count, and at NUM_CORES
openroad_at  = openroad -exit -no_init -threads $(1)
OPENROAD    := $(call openroad_at,$(NUM_CORES))
SDC_FILES   := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts route eco vt-trial final gds report image image-routed image-units check-stage early check-floorplan check-floorplan-negative bench signoff release ci clean FORCE
all: report

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings. It is rewritten only
# when that hash changes, so a stage reruns on new content, never on new dates.
# Paths enter the hash relative to the checkout, so that a checkout in another
# folder that shares the build folder finds the same stamps.
relative     = $(patsubst $(CURDIR)/%,%,$(1))
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call relative,$(2)); echo '$(call relative,$(3))'; } | sha256sum > $$@.new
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

# The netlist names the RTL files in its source attributes and in the
# names of the wires that hold a function's result, by the path that yosys
# read them from; it names them relative to the checkout, so that every
# checkout builds the same netlist and the same databases after it.
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS) $(REPORTS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    RTL_DIR=$(RTL_DIR) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE)' $(ORFS_RESULT)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORT)/synth_stat.txt $(REPORTS)/synth_stat.txt
	sed 's#$(RTL_DIR)/#$(call relative,$(RTL_DIR))/#g' $(ORFS_RESULT)/1_2_yosys.v > $@

# -----------------------------------------------------------------------------
# Floorplan, pins and power grid
# -----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning to OpenSTA, so each
# stage's log is searched for it. STA-1111, an arc that one corner's library
# lacks, also says 'not found' and is left out.
UNMATCHED   := WARNING STA-[0-9]+.*(not found|no matches)
unmatched    = grep -E '$(UNMATCHED)' $(1) | grep -v 'STA-1111'

# Each stage runs one script on the last stage's database, whose stage name
# it gets in STAGE_INPUT. Stages that time the design also take the
# constraints into their stamp.
# Some stages' results depend on the thread count: on run r21's inputs the
# detailed placement (3_4_repaired) came out the same at 8 and 10 threads
# and otherwise at 12 and 14, and the tree (4_1_cts) otherwise at 8 and 10
# than at 12. So every stage and extraction runs on the count with which
# its database in the run of record was built, as its log gives it, and
# NUM_CORES sizes only synthesis, the checks, the views and the reports.
# A stage without a count stops the build, and the count is part of the
# stage's stamp, so a new count builds the stage again. The detailed router
# itself runs on ROUTE_THREADS (below) within its stage.
stage_openroad = $(call openroad_at,$(or $(STAGE_THREADS_$(1)),$(error no thread count for stage $(1))))

# Floorplan and placement
STAGE_THREADS_2_1_floorplan             := 14
STAGE_THREADS_2_2_pins                  := 14
STAGE_THREADS_2_3_pdn                   := 14
STAGE_THREADS_3_1_scan                  := 14
STAGE_THREADS_3_2_global                := 12
STAGE_THREADS_3_3_stitched              := 12
STAGE_THREADS_3_4_repaired              := 10
STAGE_THREADS_3_5_placed                := 8

# Clock tree and first routing
STAGE_THREADS_4_1_cts                   := 12
STAGE_THREADS_4_2_repaired_o1           := 8
STAGE_THREADS_4_3_repaired_o0           := 8
STAGE_THREADS_5_1_grouted               := 8
STAGE_THREADS_5_2_routed                := 8
STAGE_THREADS_5_2_routed_extract        := 8

# First ECO
STAGE_THREADS_5_3_eco_o1                := 8
STAGE_THREADS_5_3_eco_o1_extract        := 8
STAGE_THREADS_5_4_eco_shift             := 8
STAGE_THREADS_5_4_eco_shift_extract     := 8
STAGE_THREADS_5_5_eco_o0                := 8
STAGE_THREADS_5_5_eco_o0_extract        := 8

# Clock edits and fixes on the first routes, and the full routing
STAGE_THREADS_5_7_eco_clock             := 4
STAGE_THREADS_5_7_eco_clock_extract     := 4
STAGE_THREADS_5_9_fix_o1                := 4
STAGE_THREADS_5_9_fix_o1_extract        := 4
STAGE_THREADS_5_10_fix_o0               := 4
STAGE_THREADS_5_10_fix_o0_extract       := 4
STAGE_THREADS_5_11_fix_shift            := 4
STAGE_THREADS_5_12_fix_routed           := 8
STAGE_THREADS_5_12_fix_routed_extract   := 4

# Last repairs, swaps and finish
STAGE_THREADS_5_15_last_o1              := 8
STAGE_THREADS_5_15_last_o1_extract      := 8
STAGE_THREADS_5_16_last_o0              := 8
STAGE_THREADS_5_16_last_o0_extract      := 8
STAGE_THREADS_5_17_last_shift           := 8
STAGE_THREADS_5_18_last_routed          := 12
STAGE_THREADS_5_18_last_routed_extract  := 8
STAGE_THREADS_5_19_vt_o1                := 8
STAGE_THREADS_5_20_vt_shift             := 8
STAGE_THREADS_5_21_drc_routed           := 12
STAGE_THREADS_6_final                   := 12

# Trial stages outside the flow (run r19)
STAGE_THREADS_5_13_vt_shift             := 8
STAGE_THREADS_5_14_vt_o1                := 4

define stage
$(eval $(call stamp,$(1),$(2) flow/scripts/setup.tcl flow/scripts/$(3).tcl $(4),$(5) threads $(STAGE_THREADS_$(1))))
$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	mkdir -p $(LOGS) $(REPORTS)
	STAGE_INPUT=$(basename $(notdir $(firstword $(2)))) $(call stage_openroad,$(1)) \
	    flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
	! $(call unmatched,$(LOGS)/$(1).log)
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
$(eval $(call stage,3_3_stitched,$(BUILD_DIR)/3_2_global.odb,scan_stitch,flow/scripts/clock_domain.tcl))
$(eval $(call stage,3_4_repaired,$(BUILD_DIR)/3_3_stitched.odb,detail_place,flow/scripts/clock_cells.tcl $(SDC_FILES)))
$(eval $(call stage,3_5_placed,$(BUILD_DIR)/3_4_repaired.odb,repair_timing,flow/scripts/clock_cells.tcl $(SDC_FILES)))

place: $(BUILD_DIR)/3_5_placed.odb

# -----------------------------------------------------------------------------
# Clock tree, routing and views
# -----------------------------------------------------------------------------

# The repair stages run one script once for each mode, named in REPAIR_STAGES
define repair
$(eval $(call stamp,$(3),$(4) flow/scripts/setup.tcl flow/scripts/modes.tcl flow/scripts/$(1).tcl flow/scripts/clock_cells.tcl $(5) $(SDC_FILES),$(6) threads $(STAGE_THREADS_$(3))))
$(BUILD_DIR)/$(3).odb: $(STAMPS)/$(3).sha $(7)
	REPAIR_STAGES="$(2) $(basename $(notdir $(4))) $(3)" STAGE_SPEF=$(basename $(notdir $(7))) $(call stage_openroad,$(3)) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(3).log
	! $(call unmatched,$(LOGS)/$(3).log)
endef

$(eval $(call stage,4_1_cts,$(BUILD_DIR)/3_5_placed.odb,clock_tree,flow/scripts/clock_procs.tcl $(SDC_FILES)))
$(eval $(call repair,clock_repair,o1,4_2_repaired_o1,$(BUILD_DIR)/4_1_cts.odb))
$(eval $(call repair,clock_repair,o0,4_3_repaired_o0,$(BUILD_DIR)/4_2_repaired_o1.odb))
$(eval $(call stage,5_1_grouted,$(BUILD_DIR)/4_3_repaired_o0.odb,global_route,flow/scripts/modes.tcl flow/scripts/clock_cells.tcl $(SDC_FILES)))
# The first detailed routing is one pass. Its wires serve only the
# parasitics on which the ECO runs repair setup, hold and clock slew, one
# mode each, and then the clock edits and the fixes after them, since every
# net is routed again from its guide afterwards. The router writes nothing
# until its last pass, so the second routing is bounded too.
# Detailed routing repeats exactly only at one thread count, so the count
# is pinned here rather than taken from NUM_CORES.
ROUTE_ITERATIONS     ?= 0
ECO_ROUTE_ITERATIONS ?= 12
ROUTE_THREADS        := 12
export ROUTE_THREADS

define route
$(eval $(call stamp,$(2),$(1) flow/scripts/setup.tcl flow/scripts/detail_route.tcl,$(3) $(ROUTE_THREADS) threads $(STAGE_THREADS_$(2))))
$(BUILD_DIR)/$(2).odb: $(STAMPS)/$(2).sha
	ROUTE_STAGES="$(basename $(notdir $(1))) $(2) $(3)" $(call stage_openroad,$(2)) flow/scripts/detail_route.tcl 2>&1 | tee $(LOGS)/$(2).log
	! $(call unmatched,$(LOGS)/$(2).log)
endef

ECO_SCRIPTS := flow/scripts/clock_procs.tcl
$(eval $(call route,$(BUILD_DIR)/5_1_grouted.odb,5_2_routed,$(ROUTE_ITERATIONS)))
$(eval $(call repair,eco,o1,5_3_eco_o1,$(BUILD_DIR)/5_2_routed.odb,$(ECO_SCRIPTS),,$(BUILD_DIR)/5_2_routed.spef))
$(eval $(call repair,eco,shift,5_4_eco_shift,$(BUILD_DIR)/5_3_eco_o1.odb,$(ECO_SCRIPTS),,$(BUILD_DIR)/5_3_eco_o1.spef))
$(eval $(call repair,eco,o0,5_5_eco_o0,$(BUILD_DIR)/5_4_eco_shift.odb,$(ECO_SCRIPTS),,$(BUILD_DIR)/5_4_eco_shift.spef))

# The clock edits, then setup, slew and hold in o1, o0 and shift, each run
# on the extraction of the last one's database, where the nets that it
# changed have no wires yet and count as pin loads alone; the clock edits
# are port buffers and delay chains of BUFx2 cells, whose delay lies in
# their cells more than in their short wires. The routing after them draws
# every net again from its guide, and the last repairs below run on the
# routed clock nets.
FIX_SCRIPTS := flow/scripts/eco_procs.tcl
$(eval $(call repair,eco_clock,o1,5_7_eco_clock,$(BUILD_DIR)/5_5_eco_o0.odb,$(FIX_SCRIPTS) flow/scripts/clock_procs.tcl,,$(BUILD_DIR)/5_5_eco_o0.spef))
$(eval $(call repair,eco_final,o1,5_9_fix_o1,$(BUILD_DIR)/5_7_eco_clock.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_7_eco_clock.spef))
$(eval $(call repair,eco_final,o0,5_10_fix_o0,$(BUILD_DIR)/5_9_fix_o1.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_9_fix_o1.spef))
$(eval $(call repair,eco_final,shift,5_11_fix_shift,$(BUILD_DIR)/5_10_fix_o0.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_10_fix_o0.spef))
$(eval $(call route,$(BUILD_DIR)/5_11_fix_shift.odb,5_12_fix_routed,$(ECO_ROUTE_ITERATIONS)))

# Pins that the router finds without an access point, in a routing that
# keeps the wires in place, stop it (DRT-1231). There the pins are
# collected in a list beside the log, their nets lose their wires in the
# next attempt, and the stage is tried up to four times. The list starts
# from the pins on which the run of record's attempts stopped
# (flow/access_pins, from the router's messages in runs r18, r20 and r23),
# so that a rebuild draws at once what that run's last attempt drew, rather
# than repeating the stopped attempts (about 2 h 10 min in run r23's last
# routing).
define eco_route
$(eval $(call stamp,$(2),$(1) flow/scripts/setup.tcl flow/scripts/$(or $(5),eco_route).tcl $(4) $(6),$(3) $(ROUTE_THREADS) threads $(STAGE_THREADS_$(2))))
$(BUILD_DIR)/$(2).odb: $(STAMPS)/$(2).sha
	mkdir -p $(LOGS)
	cp $(4) $(LOGS)/$(2).blocked
	for attempt in 1 2 3 4; do \
	    ROUTE_STAGES="$(basename $(notdir $(1))) $(2) $(3)" BLOCKED_PINS=$(LOGS)/$(2).blocked DRC_REPORT=$(6) \
	        $(call stage_openroad,$(2)) flow/scripts/$(or $(5),eco_route).tcl 2>&1 | tee $(LOGS)/$(2).log && break; \
	    known=$$$$(sort -u $(LOGS)/$(2).blocked | wc -l); \
	    grep -oE 'DRT-1231\] Pin [^ ]+' $(LOGS)/$(2).log | cut -d' ' -f3 >> $(LOGS)/$(2).blocked; \
	    test $$$$(sort -u $(LOGS)/$(2).blocked | wc -l) -gt $$$$known; \
	done
	test -s $$@
	! $(call unmatched,$(LOGS)/$(2).log)
endef

# Last repairs on those routes (run r20): o1, o0 and shift, each on the
# extraction of the last one's database; the routing after them draws only
# the nets that they changed, among the wires in place, so that the other
# nets keep the parasitics on which the repairs ran. Pins that the router
# finds without an access point are handled as in the clock routing.
LAST_ROUTE_ITERATIONS ?= 20
LAST_SCRIPTS := $(FIX_SCRIPTS) flow/scripts/eco_session.tcl
$(eval $(call repair,eco_last,o1,5_15_last_o1,$(BUILD_DIR)/5_12_fix_routed.odb,$(LAST_SCRIPTS),,$(BUILD_DIR)/5_12_fix_routed.spef))
$(eval $(call repair,eco_last,o0,5_16_last_o0,$(BUILD_DIR)/5_15_last_o1.odb,$(LAST_SCRIPTS),,$(BUILD_DIR)/5_15_last_o1.spef))
$(eval $(call repair,eco_last,shift,5_17_last_shift,$(BUILD_DIR)/5_16_last_o0.odb,$(LAST_SCRIPTS),,$(BUILD_DIR)/5_16_last_o0.spef))
$(eval $(call eco_route,$(BUILD_DIR)/5_17_last_shift.odb,5_18_last_routed,$(LAST_ROUTE_ITERATIONS),flow/access_pins/5_18_last_routed.txt))

# Threshold-voltage swaps on the last routes (run r21), which change no
# wire: setup and slew in o1, then hold in shift, where a launch register
# that the o1 run made faster may miss hold at its scan output. Both read
# the last routing's extraction.
$(eval $(call repair,vt_swap,o1,5_19_vt_o1,$(BUILD_DIR)/5_18_last_routed.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_18_last_routed.spef))
$(eval $(call repair,vt_swap,shift,5_20_vt_shift,$(BUILD_DIR)/5_19_vt_o1.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_18_last_routed.spef))

# The violations that the last routing leaves after its passes (run r23:
# 13 spacing errors on M3 beside the supply straps) are mended on the
# swapped database: the nets named in its final report lose their wires
# and are drawn again, with pins without an access point handled as above.
# Its list of such pins is the last routing's in run r23, listed pins and
# found ones: the first attempt without it stopped on one of them.
$(eval $(call eco_route,$(BUILD_DIR)/5_20_vt_shift.odb,5_21_drc_routed,$(LAST_ROUTE_ITERATIONS),flow/access_pins/5_21_drc_routed.txt,drc_route,$(REPORTS)/5_18_last_routed_drc.rpt))
$(REPORTS)/5_18_last_routed_drc.rpt: $(BUILD_DIR)/5_18_last_routed.odb
	test -f $@
$(eval $(call stage,6_final,$(BUILD_DIR)/5_21_drc_routed.odb,finish))

# Trial, not part of the flow (run r19): threshold-voltage swaps on run
# r18's routes, hold in shift, then setup and slew in o1. The o1 swaps cost
# shift hold that the o1 run cannot see, so these stages do not feed the
# finish stage; stages 5_19 and 5_20 above run the shift swaps after the o1
# ones instead.
$(eval $(call repair,vt_swap,shift,5_13_vt_shift,$(BUILD_DIR)/5_12_fix_routed.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_12_fix_routed.spef))
$(eval $(call repair,vt_swap,o1,5_14_vt_o1,$(BUILD_DIR)/5_13_vt_shift.odb,$(FIX_SCRIPTS),,$(BUILD_DIR)/5_12_fix_routed.spef))
vt-trial: $(BUILD_DIR)/5_14_vt_o1.odb

# Parasitics of the routed stages that the ECO runs read
$(foreach stage,5_2_routed 5_3_eco_o1 5_4_eco_shift 5_5_eco_o0 5_7_eco_clock 5_9_fix_o1 5_10_fix_o0 5_12_fix_routed 5_15_last_o1 5_16_last_o0 5_18_last_routed,$(eval \
$(BUILD_DIR)/$(stage).spef: $(BUILD_DIR)/$(stage).odb ; \
	EXTRACT_STAGE=$(stage) $$(call stage_openroad,$(stage)_extract) flow/scripts/extract.tcl 2>&1 | tee $$(LOGS)/$(stage)_extract.log))

eco: $(BUILD_DIR)/5_21_drc_routed.odb

cts: $(BUILD_DIR)/4_3_repaired_o0.odb
route: $(BUILD_DIR)/5_2_routed.odb
final: $(BUILD_DIR)/6_final.odb

# GDS from the final DEF, the cells' GDS and the macros' LEF. The fakeram and
# fakeregfile views have no GDS, so their cells stay empty.
GDS_FILES   := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach m,fakeregfile_64x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD_DIR))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

$(eval $(call stamp,report,$(BUILD_DIR)/3_5_placed.odb flow/scripts/setup.tcl flow/scripts/checks.tcl flow/scripts/report_placed.tcl $(SDC_FILES)))

report: $(REPORTS)/placed_o1_ss.rpt
$(REPORTS)/placed_o1_ss.rpt: $(STAMPS)/report.sha
	$(OPENROAD) flow/scripts/report_placed.tcl 2>&1 | tee $(LOGS)/report.log
	! $(call unmatched,$(LOGS)/report.log)

# The checks below read the placed database unless CHECK_DB names another
CHECK_DB    ?= $(BUILD_DIR)/3_5_placed.odb
CHECK_STAGE := $(basename $(notdir $(CHECK_DB)))
EARLY_OUT   ?= build/signoff_early

check-stage: $(CHECK_DB)
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_$(CHECK_STAGE).log
	! $(call unmatched,$(LOGS)/check_$(CHECK_STAGE).log)

early: $(CHECK_DB)
	signoff run $(CONFIG) -j $(NUM_CORES) -D build=$(BUILD_DIR) --early $(CHECK_DB) --out $(EARLY_OUT)

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a settings file that breaks the floorplan targets
check-floorplan-negative: $(CHECK_DB)
	! CHECK_DB=$(CHECK_DB) FLOW_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
	    $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_negative.log 2>&1
	grep -q 'FAIL  signal_layers M2-M9' $(LOGS)/check_floorplan_negative.log

# Layout picture of the placed design, from its DEF through KLayout
PYTHON_EXE ?= python3

image: $(REPORTS)/3_5_placed.png
$(REPORTS)/3_5_placed.png: $(BUILD_DIR)/3_5_placed.odb flow/scripts/layout_image.py
	IMAGE_STAGE=3_5_placed $(OPENROAD) flow/scripts/write_def.tcl > $(LOGS)/image.log 2>&1
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/3_5_placed.def $@

# Routing layers of the final GDS
image-routed: $(REPORTS)/6_final.png
$(REPORTS)/6_final.png: $(BUILD_DIR)/6_final.gds flow/scripts/routed_image.py
	$(PYTHON_EXE) flow/scripts/routed_image.py $(BUILD_DIR)/6_final.gds $@

# Units of the final layout by colour, with the macros and the clock trunk
image-units: $(REPORTS)/6_final_units.png
$(REPORTS)/6_final_units.png: $(BUILD_DIR)/6_final.odb flow/scripts/unit_image.py
	$(PYTHON_EXE) flow/scripts/unit_image.py $(BUILD_DIR)/6_final.def $@

bench:
	signoff run $(CONFIG) --only lock,design,bench

# The whole sign-off: every stage to GDS, the command on the final layout,
# and beside it the project's own checks and simulations, which read the
# same files and write their own. Each part runs even after an earlier one
# fails, and the target fails if any did. The command's figures go to
# runs/signoff.csv, its output to the log below, printed once it ends. The
# command and the checks get fixed shares of the cores.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS  := 10
CHECK_CORES   := 4
OWN_CHECKS  := check-clock-tree check-vt-share check-utilization checks-negative \
               sim-four-state sim-scan-shift sim-mux-switch sim-mux-select sim-negative \
               sim-start-state sim-drop-count-skew sim-bench-extra sim-release-faults \
               sim-faults-negative check-floorplan check-floorplan-negative reports

# The views come first, since the command compares the committed LEF and
# Liberty with the rebuilt ones.
signoff: $(BUILD_DIR)/6_final.gds views
	@mkdir -p $(LOGS); failed=""; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) --record --out $(SIGNOFF_OUT) \
	    > $(LOGS)/signoff_run.log 2>&1 & command=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory NUM_CORES=$(CHECK_CORES) $$check || failed="$$failed $$check"; \
	done; \
	wait $$command || failed="signoff$$failed"; \
	cat $(LOGS)/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# The release bars, under which nothing may be open. The command compares
# the figures with runs/signoff.csv, which a make signoff wrote, and takes
# --record in a run of its own only.
RELEASE_OUT ?= build/signoff/$(DESIGN)_release
release: $(BUILD_DIR)/6_final.gds views
	signoff run $(CONFIG) -j $(NUM_CORES) -D build=$(BUILD_DIR) --release --out $(RELEASE_OUT)

include checks/checks.mk
include verify/verify.mk
include flow/reports.mk
include flow/views.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The flow stops at the stitched chains after global placement, and the
# checks and early sign-off read that database.
CI_DB := $(BUILD_DIR)/3_3_stitched.odb

ci:
	python3 -m pytest -q tests
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_ci_bench
	$(MAKE) sim-start-state sim-drop-count-skew sim-bench-extra
	$(MAKE) check-stage early check-floorplan check-floorplan-negative clock-gate-libs-negative \
	    CHECK_DB=$(CI_DB) EARLY_OUT=build/signoff_ci_early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
