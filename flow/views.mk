# =============================================================================
# views.mk : hand-off views of the final database
# =============================================================================

VIEWS        := $(BUILD_DIR)/views
VIEW_MODES   := o1 o0 shift
VIEW_CORNERS := ss ff
VIEW_DB      := $(BUILD_DIR)/6_final.odb
VIEW_SPEF    := $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v \
                $(VIEW_SPEF) $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(VIEW_SDC)

.PHONY: views

views: $(VIEW_FILES)

# -----------------------------------------------------------------------------
# Layout and netlists
# -----------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	mkdir -p $(VIEWS) $(LOGS)
	ln -sfn ../6_final.gds $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEW_DB) flow/scripts/views_netlist.tcl
	mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) flow/scripts/views_netlist.tcl 2>&1 | tee $(LOGS)/views_netlist.log

# -----------------------------------------------------------------------------
# Parasitics and abstract
# -----------------------------------------------------------------------------

$(VIEW_SPEF) &: $(VIEW_DB) flow/scripts/views_spef.tcl
	mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) flow/scripts/views_spef.tcl 2>&1 | tee $(LOGS)/views_spef.log

$(VIEWS)/$(DESIGN).lef: $(VIEW_DB) flow/scripts/views_lef.tcl
	mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) flow/scripts/views_lef.tcl 2>&1 | tee $(LOGS)/views_lef.log

# -----------------------------------------------------------------------------
# Timing models and constraints
# -----------------------------------------------------------------------------

# One session for each mode and corner, with that corner's libraries alone
define view_liberty
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_DB) $(VIEWS)/$(DESIGN)_$(2).spef flow/scripts/views_liberty.tcl flow/scripts/views_procs.tcl \
        flow/scripts/setup.tcl $(SDC_FILES)
	VIEW_MODE=$(1) VIEW_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	    $(OPENROAD) flow/scripts/views_liberty.tcl 2>&1 | tee $(LOGS)/views_$(1)_$(2).log
	! $(call unmatched,$(LOGS)/views_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_DB) $(VIEW_SPEF) flow/scripts/views_sdc.tcl flow/scripts/kit_libraries.tcl $(SEQ_LIBS) $(SDC_FILES)
	VIEW_MODE=$* VIEW_SEQ_DIR=$(SEQ_DIR) $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$*_sdc.log
	! $(call unmatched,$(LOGS)/views_$*_sdc.log)

# -----------------------------------------------------------------------------
# Models against flat timing
# -----------------------------------------------------------------------------

# A few boundary arcs of each Liberty model against flat timing of the same
# mode and corner (flow/scripts/views_compare.tcl), as a table
# (flow/scripts/views_compare.py). The flat side of a run goes first, since
# the model side takes its clock periods. The table fails when a session
# fails or an arc is missing on either side; it sets no bar on the
# differences.
VIEW_COMPARE   := $(VIEWS)/compare
COMPARE_RUNS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(mode)_$(corner)))
COMPARE_JOBS   ?= 3

define compare_session
stem=$(VIEW_COMPARE)/$$1; mode=$${1%_*}; corner=$${1#*_}; \
VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SIDE=flat VIEW_COMPARE_OUT=$${stem}_flat.txt \
    openroad -exit -no_init -threads 4 flow/scripts/views_compare.tcl > $${stem}_flat.log 2>&1; \
VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SIDE=model VIEW_COMPARE_OUT=$${stem}_model.txt \
    openroad -exit -no_init -threads 1 flow/scripts/views_compare.tcl > $${stem}_model.log 2>&1; \
true
endef

.PHONY: views-compare
views-compare: $(VIEW_LIBS) $(VIEW_SPEF) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v
	@mkdir -p $(VIEW_COMPARE)
	@rm -f $(VIEW_COMPARE)/*.txt
	@printf '%s\n' $(COMPARE_RUNS) | xargs -P $(COMPARE_JOBS) -n 1 bash -c '$(compare_session)' session
	python3 flow/scripts/views_compare.py $(VIEW_COMPARE) $(COMPARE_RUNS) | tee $(VIEW_COMPARE)/table.txt
