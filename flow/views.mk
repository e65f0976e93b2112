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
