# ============================================================================
# views.mk
# Hand-off views of the final database
# ============================================================================

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

# The views are written beside a final database, by default the flow's own.
# VIEW_DIR can name another folder that holds 6_final.odb, .v, .spef and
# .def, and VIEW_STAMP the file whose change has the views written again.
# Such a folder is taken as it stands, and nothing of the flow is built for
# it, its GDS included. Its stamp is its database unless one is given, so
# that no stamp of the flow's own chain is followed.
VIEW_DIR   ?= $(FLOW_DIR)
VIEW_OWN   := $(filter $(abspath $(FLOW_DIR)),$(abspath $(VIEW_DIR)))
VIEW_STAMP ?= $(if $(VIEW_OWN),$(STAMP_DIR)/6_final,$(VIEW_DIR)/6_final.odb)

VIEW_LOG_DIR   := $(VIEW_DIR)/logs
VIEW_STAMP_DIR := $(VIEW_DIR)/stamps
VIEW_GDS       := $(if $(VIEW_OWN),$(FLOW_DIR)/6_final.gds)

VIEW_LEF  := $(VIEW_DIR)/cuitzeo_mnc.lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cuitzeo_mnc_$(corner).lib)
VIEW_EARLY_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cuitzeo_mnc_$(corner)_early.lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/cuitzeo_mnc_$(mode).sdc)
VIEW_RUN  := BUILD_DIR=$(VIEW_DIR) $(TIMED)

# Every view session runs on its own thread count, so that the corners can
# run side by side without touching the flow's NUM_CORES and its stamps
VIEW_THREADS  ?= 1
VIEW_OPENROAD := openroad -no_init -exit -threads $(VIEW_THREADS)

.PHONY: views views-check

# The rules file holds one extraction corner, so one SPEF serves every
# timing corner
$(VIEW_DIR)/6_final.spef: $(VIEW_DIR)/6_final.odb
	@test -f $@

$(VIEW_STAMP_DIR)/6_views: $(VIEW_STAMP) FORCE | $(VIEW_DIR)/6_final.odb
	@mkdir -p $(VIEW_STAMP_DIR) $(VIEW_LOG_DIR)
	$(call stamp,flow/views.tcl flow/sdf_derate.py flow/model_tables.py flow/model_supplies.py flow/load.tcl $(SDC_FILES) $(VIEW_STAMP),$(VIEW_CORNERS) $(VIEW_MODES))

# Each view is written in its own session, so the corners can run as
# separate jobs
$(VIEW_LEF): $(VIEW_STAMP_DIR)/6_views | $(VIEW_DIR)/6_final.odb
	rm -f $@ $(VIEW_LOG_DIR)/6_view_lef.time
	VIEW=lef $(VIEW_RUN) $(VIEW_LOG_DIR)/6_view_lef.time \
	  $(VIEW_OPENROAD) -log $(VIEW_LOG_DIR)/6_view_lef.log flow/views.tcl
	test -s $@

# The session of each corner writes the model and its early companion
$(VIEW_LIBS): $(VIEW_DIR)/cuitzeo_mnc_%.lib: $(VIEW_STAMP_DIR)/6_views | $(VIEW_DIR)/6_final.odb $(VIEW_DIR)/6_final.spef
	rm -f $@ $(VIEW_DIR)/cuitzeo_mnc_$*_early.lib $(VIEW_LOG_DIR)/6_view_lib_$*.time
	VIEW=liberty VIEW_CORNER=$* $(VIEW_RUN) $(VIEW_LOG_DIR)/6_view_lib_$*.time \
	  $(VIEW_OPENROAD) -log $(VIEW_LOG_DIR)/6_view_lib_$*.log flow/views.tcl
	test -s $@
	test -s $(VIEW_DIR)/cuitzeo_mnc_$*_early.lib

$(VIEW_EARLY_LIBS): $(VIEW_DIR)/cuitzeo_mnc_%_early.lib: $(VIEW_DIR)/cuitzeo_mnc_%.lib
	@test -s $@

$(VIEW_SDCS): $(VIEW_DIR)/cuitzeo_mnc_%.sdc: $(VIEW_STAMP_DIR)/6_views | $(VIEW_DIR)/6_final.odb $(VIEW_DIR)/6_final.spef
	rm -f $@ $(VIEW_LOG_DIR)/6_view_sdc_$*.time
	VIEW=sdc VIEW_MODE=$* $(VIEW_RUN) $(VIEW_LOG_DIR)/6_view_sdc_$*.time \
	  $(VIEW_OPENROAD) -log $(VIEW_LOG_DIR)/6_view_sdc_$*.log flow/views.tcl
	test -s $@

views: $(VIEW_GDS) $(VIEW_DIR)/6_final.v $(VIEW_DIR)/6_final.spef $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_EARLY_LIBS) $(VIEW_SDCS)

# ----------------------------------------------------------------------------
# Readback of the views
# ----------------------------------------------------------------------------

# The check reads the views as they stand and builds none of them. A folder
# of sign-off's per-corner parasitics (SS.spef, TT.spef, FF.spef) can stand
# in for the folder's own SPEF on the flat side.
VIEWS_PARASITICS ?=

views-check:
	BUILD_DIR=$(VIEW_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) scripts/views_check.sh
