# ============================================================================
# views.mk
# Hand-off views of the final database
# ============================================================================

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

VIEW_LEF  := $(FLOW_DIR)/cuitzeo_mnc.lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/cuitzeo_mnc_$(corner).lib)
VIEW_EARLY_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/cuitzeo_mnc_$(corner)_early.lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(FLOW_DIR)/cuitzeo_mnc_$(mode).sdc)
VIEW_RUN  := BUILD_DIR=$(FLOW_DIR) $(TIMED)

.PHONY: views views-check

# The rules file holds one extraction corner, so one SPEF serves every
# timing corner
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb
	@test -f $@

$(STAMP_DIR)/6_views: $(STAMP_DIR)/6_final FORCE | $(FLOW_DIR)/6_final.odb
	$(call stamp,flow/views.tcl flow/sdf_derate.py flow/model_derate.py flow/model_early.py flow/model_supplies.py flow/load.tcl $(SDC_FILES) $(STAMP_DIR)/6_final,$(VIEW_CORNERS) $(VIEW_MODES))

# Each view is written in its own session, so the corners can run as
# separate jobs
$(VIEW_LEF): $(STAMP_DIR)/6_views | $(FLOW_DIR)/6_final.odb
	rm -f $@ $(LOG_DIR)/6_view_lef.time
	VIEW=lef $(VIEW_RUN) $(LOG_DIR)/6_view_lef.time \
	  $(OPENROAD) -log $(LOG_DIR)/6_view_lef.log flow/views.tcl
	test -s $@

# The session of each corner writes the model and its early companion
$(VIEW_LIBS): $(FLOW_DIR)/cuitzeo_mnc_%.lib: $(STAMP_DIR)/6_views | $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	rm -f $@ $(FLOW_DIR)/cuitzeo_mnc_$*_early.lib $(LOG_DIR)/6_view_lib_$*.time
	VIEW=liberty VIEW_CORNER=$* $(VIEW_RUN) $(LOG_DIR)/6_view_lib_$*.time \
	  $(OPENROAD) -log $(LOG_DIR)/6_view_lib_$*.log flow/views.tcl
	test -s $@
	test -s $(FLOW_DIR)/cuitzeo_mnc_$*_early.lib

$(VIEW_EARLY_LIBS): $(FLOW_DIR)/cuitzeo_mnc_%_early.lib: $(FLOW_DIR)/cuitzeo_mnc_%.lib
	@test -s $@

$(VIEW_SDCS): $(FLOW_DIR)/cuitzeo_mnc_%.sdc: $(STAMP_DIR)/6_views | $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	rm -f $@ $(LOG_DIR)/6_view_sdc_$*.time
	VIEW=sdc VIEW_MODE=$* $(VIEW_RUN) $(LOG_DIR)/6_view_sdc_$*.time \
	  $(OPENROAD) -log $(LOG_DIR)/6_view_sdc_$*.log flow/views.tcl
	test -s $@

views: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_EARLY_LIBS) $(VIEW_SDCS)

# ----------------------------------------------------------------------------
# Readback of the views
# ----------------------------------------------------------------------------

# The check reads the views as they stand and builds none of them. A folder
# of sign-off's per-corner parasitics (SS.spef, TT.spef, FF.spef) can stand
# in for the flow's own SPEF on the flat side.
VIEWS_PARASITICS ?=

views-check:
	BUILD_DIR=$(FLOW_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) scripts/views_check.sh
