# ============================================================================
# Makefile
# Build of cuitzeo_mnc from synthesis to GDS
# ============================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
BUILD      ?= build

export FLOW_HOME

FLOW_DIR   := $(BUILD)/flow
STAMP_DIR  := $(FLOW_DIR)/stamps
LOG_DIR    := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
ORFS_DIR   := $(BUILD)/orfs

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES  := $(wildcard constraints/*.sdc)

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. The x4 flops with a Q output have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS_RESULTS := $(ORFS_DIR)/results/asap7/cuitzeo_mnc/base
ORFS_REPORTS := $(ORFS_DIR)/reports/asap7/cuitzeo_mnc/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(abspath $(ORFS_DIR)) \
        NUM_CORES=$(NUM_CORES) \
        RTL_FILES="$(RTL_FILES)" \
        DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
TIMED    := /usr/bin/time -f '%e s elapsed, %M KB peak' -a -o

.PHONY: record-reports signoff own-checks all synth floorplan place cts route eco eco-test final gds images checks check-negative ci clean FORCE
.DELETE_ON_ERROR:
all: place checks

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk,$(DONT_USE_CELLS))

# ORFS judges by date alone, so its synthesis results are cleared first. The
# netlist copy is replaced only when its content differs.
$(FLOW_DIR)/synth.done: $(STAMP_DIR)/synth
	rm -rf $(ORFS_DIR)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(LOG_DIR)/1_synth.time
	$(TIMED) $(LOG_DIR)/1_synth.time $(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORT_DIR)/synth_stat.txt
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v || cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	python3 scripts/synth_summary.py $(REPORT_DIR)/synth_stat.txt | tee $(REPORT_DIR)/synth_summary.txt
	touch $@

synth: $(FLOW_DIR)/synth.done

# ----------------------------------------------------------------------------
# Floorplan and placement stages
# ----------------------------------------------------------------------------

STAGE_COMMON := flow/load.tcl flow/settings.tcl $(SDC_FILES)

# run_stage: name, script, stamp inputs, previous stamp. A stage that copies
# its input keeps the input's date, so the database is touched afterwards.
define run_stage
$(STAMP_DIR)/$(1): $(4) FORCE | $(if $(5),$(5),$(FLOW_DIR)/synth.done)
	$$(call stamp,$(2) $(3) $(STAGE_COMMON) $(4),$(NUM_CORES))

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1) | $(5)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(LOG_DIR)/$(1).time
	BUILD_DIR=$(FLOW_DIR) $(TIMED) $(LOG_DIR)/$(1).time $(OPENROAD) -log $(LOG_DIR)/$(1).log $(2)
	touch $$@
endef

$(eval $(call run_stage,2_1_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.v,,))
$(eval $(call run_stage,2_2_scan,flow/scan_swap.tcl,,$(STAMP_DIR)/2_1_floorplan,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call run_stage,2_3_tapcell,flow/tapcell.tcl,,$(STAMP_DIR)/2_2_scan,$(FLOW_DIR)/2_2_scan.odb))
$(eval $(call run_stage,2_4_pdn,flow/pdn.tcl,,$(STAMP_DIR)/2_3_tapcell,$(FLOW_DIR)/2_3_tapcell.odb))
$(eval $(call run_stage,3_1_global_place,flow/global_place.tcl,,$(STAMP_DIR)/2_4_pdn,$(FLOW_DIR)/2_4_pdn.odb))
$(eval $(call run_stage,3_2_repair,flow/repair_place.tcl,,$(STAMP_DIR)/3_1_global_place,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call run_stage,3_3_detail_place,flow/detail_place.tcl,flow/report_place.tcl,$(STAMP_DIR)/3_2_repair,$(FLOW_DIR)/3_2_repair.odb))

floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_3_detail_place.odb

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and finishing stages
# ----------------------------------------------------------------------------

TREE_COMMON := flow/tree_constraints.tcl flow/report_stage.tcl
ECO_COMMON  := flow/eco_apply.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_droute.tcl

$(eval $(call run_stage,3_4_scan_stitch,flow/scan_stitch.tcl,,$(STAMP_DIR)/3_3_detail_place,$(FLOW_DIR)/3_3_detail_place.odb))
$(eval $(call run_stage,4_1_cts,flow/cts.tcl,$(TREE_COMMON),$(STAMP_DIR)/3_4_scan_stitch,$(FLOW_DIR)/3_4_scan_stitch.odb))
$(eval $(call run_stage,4_2_repair_cts,flow/repair_cts.tcl,$(TREE_COMMON),$(STAMP_DIR)/4_1_cts,$(FLOW_DIR)/4_1_cts.odb))
$(eval $(call run_stage,5_1_global_route,flow/global_route.tcl,$(TREE_COMMON),$(STAMP_DIR)/4_2_repair_cts,$(FLOW_DIR)/4_2_repair_cts.odb))
$(eval $(call run_stage,5_2_detail_route,flow/detail_route.tcl,$(TREE_COMMON),$(STAMP_DIR)/5_1_global_route,$(FLOW_DIR)/5_1_global_route.odb))
$(eval $(call run_stage,5_3_eco,flow/eco.tcl,$(ECO_COMMON) $(TREE_COMMON),$(STAMP_DIR)/5_2_detail_route,$(FLOW_DIR)/5_2_detail_route.odb))
$(eval $(call run_stage,6_1_fill,flow/fill.tcl,,$(STAMP_DIR)/5_3_eco,$(FLOW_DIR)/5_3_eco.odb))
$(eval $(call run_stage,6_final,flow/final.tcl,$(TREE_COMMON),$(STAMP_DIR)/6_1_fill,$(FLOW_DIR)/6_1_fill.odb))

# Files that a stage writes beside its database
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb
	@test -f $@

$(REPORT_DIR)/scan_chains.txt: $(FLOW_DIR)/3_4_scan_stitch.odb
	@test -f $@

PYTHON_EXE    ?= python3
GDS_EMPTY_OK  := fakeram.*

$(STAMP_DIR)/6_gds: $(STAMP_DIR)/6_final FORCE | $(FLOW_DIR)/6_final.odb
	$(call stamp,flow/gds.py $(STAMP_DIR)/6_final,$(GDS_EMPTY_OK))

$(FLOW_DIR)/6_final.gds: $(STAMP_DIR)/6_gds | $(FLOW_DIR)/6_final.def
	rm -f $(LOG_DIR)/6_gds.time
	$(TIMED) $(LOG_DIR)/6_gds.time $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def \
	  --top cuitzeo_mnc --output $@ --allow-empty '$(GDS_EMPTY_OK)' > $(LOG_DIR)/6_gds.log
	tail -1 $(LOG_DIR)/6_gds.log

include flow/views.mk

cts: $(FLOW_DIR)/4_2_repair_cts.odb
route: $(FLOW_DIR)/5_2_detail_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# ECO test
# ----------------------------------------------------------------------------

# Hold buffers and resized drivers on a copy of a routed database, routed
# as the routed repair stage routes them. It is not part of make signoff.
# ECO_TEST_NETS_PER_CELL replaces the bound on rerouted nets,
# ECO_TEST_JUDGE_ONLY=1 judges the figures of the last run again, and
# ECO_ROUTE_END_ITERATION caps the router's passes.
ECO_TEST_DB  ?= $(FLOW_DIR)/5_2_detail_route.odb
ECO_TEST_DIR := $(BUILD)/eco_test

eco-test:
	@test -f $(ECO_TEST_DB) || { echo "eco-test: $(ECO_TEST_DB) is missing"; exit 1; }
	mkdir -p $(ECO_TEST_DIR)/logs $(ECO_TEST_DIR)/reports
	$(if $(filter 1,$(ECO_TEST_JUDGE_ONLY)),,cp $(ECO_TEST_DB) $(ECO_TEST_DIR)/5_2_detail_route.odb)
	BUILD_DIR=$(ECO_TEST_DIR) $(TIMED) $(ECO_TEST_DIR)/logs/eco_test.time \
	  $(OPENROAD) -log $(ECO_TEST_DIR)/logs/eco_test.log flow/eco_test.tcl

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The picture is rendered at full colour and then reduced to a palette, so
# that it stays small enough for the README
IMAGE := BUILD_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD)

$(BUILD)/layout_placed.png: $(FLOW_DIR)/3_4_scan_stitch.odb flow/layout_image.tcl flow/png_palette.py
	IMAGE_STAGE=3_4_scan_stitch IMAGE_FILE=$(REPORT_DIR)/layout_placed_full.png \
	  $(IMAGE) -log $(LOG_DIR)/layout_placed.log flow/layout_image.tcl
	python3 flow/png_palette.py $(REPORT_DIR)/layout_placed_full.png $@

$(BUILD)/layout_routed.png: $(FLOW_DIR)/6_final.odb flow/layout_image.tcl flow/png_palette.py
	IMAGE_STAGE=6_final IMAGE_FILE=$(REPORT_DIR)/layout_routed_full.png \
	  $(IMAGE) -log $(LOG_DIR)/layout_routed.log flow/layout_image.tcl
	python3 flow/png_palette.py $(REPORT_DIR)/layout_routed_full.png $@

images: $(BUILD)/layout_placed.png $(BUILD)/layout_routed.png

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

checks: place
	rm -f $(LOG_DIR)/checks.time
	BUILD_DIR=$(FLOW_DIR) CHECK_MODE=func $(TIMED) $(LOG_DIR)/checks.time \
	  $(OPENROAD) -log $(LOG_DIR)/check_placed_func.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_MODE=shift $(TIMED) $(LOG_DIR)/checks.time \
	  $(OPENROAD) -log $(LOG_DIR)/check_placed_shift.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) $(TIMED) $(LOG_DIR)/checks.time \
	  $(OPENROAD) -log $(LOG_DIR)/check_targets.log scripts/check_targets.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/cuitzeo_mnc.toml
CI_CHECKS      := lock,design,bench,coverage,mutants
CI_DB          := $(FLOW_DIR)/3_1_global_place.odb

# CI stops at global placement to stay near 20 minutes. Its own checks and
# the early sign-off run read that database.
#
# Release 1.1 is then judged in its patched copy with the same checks. The
# copy has no lock folder beside it, so lock is N/A there, and every other
# check must pass.
ci: $(CI_DB)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) CHECK_MODE=func \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_placed_func.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) CHECK_MODE=shift \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_placed_shift.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_targets.log scripts/check_targets.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DB)
	$(MAKE) --no-print-directory eco-source
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_eco -j $(NUM_CORES)

# Each check must fail on a database or SDC spoiled on purpose
check-negative: place
	BUILD_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) scripts/check_negative.sh

clean:
	rm -rf $(FLOW_DIR) $(ORFS_DIR)

FORCE:

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------

# Every script runs, and the target fails if any of them missed
OWN_DIR       := $(BUILD)/own_checks
FINAL_DB      ?= $(FLOW_DIR)/6_final.odb
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS   ?= $(REPORT_DIR)/scan_chains.txt
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
RESET_FINAL   ?=

own-checks:
	mkdir -p $(OWN_DIR)
	status=0; \
	python3 scripts/signoff/reset_x.py --work $(OWN_DIR)/reset_x --name reset_x_rtl || status=1; \
	python3 scripts/signoff/reset_x.py --work $(OWN_DIR)/reset_x --name reset_x_synth \
	  --netlist $(RESET_NETLIST) || status=1; \
	$(if $(RESET_FINAL),python3 scripts/signoff/reset_x.py --work $(OWN_DIR)/reset_x --name reset_x_final \
	  --netlist $(RESET_FINAL) --stitched || status=1;) \
	python3 scripts/signoff/scan_shift.py --work $(OWN_DIR)/scan_shift \
	  --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) || status=1; \
	CHECK_DB=$(FINAL_DB) openroad -no_init -exit -threads 1 scripts/signoff/layout_targets.tcl || status=1; \
	python3 scripts/signoff/clock_targets.py --work $(OWN_DIR)/clock_targets --db $(FINAL_DB) \
	  --jobs 3 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run and the project's own scripts; both always run.
# RECORD=1 writes the run's figures to runs/signoff.csv.
RECORD ?= 0

signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/cuitzeo_mnc $(if $(filter 1,$(RECORD)),--record) \
	  || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Run record figures
# ----------------------------------------------------------------------------

# Leaf span and clock-pin slew of both clocks at every corner, and the worst
# paths and port groups at SS and FF, on sign-off's own parasitics
PARASITICS_DIR ?= $(BUILD)/signoff/cuitzeo_mnc/parasitics
RECORD_DIR     := $(REPORT_DIR)/record

record-reports:
	rm -rf $(RECORD_DIR)
	mkdir -p $(RECORD_DIR)
	status=0; \
	for corner in ss tt ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  TREE_DB=$(FINAL_DB) TREE_SPEF=$(PARASITICS_DIR)/$$upper.spef TREE_CORNER=$$corner \
	    $(OPENROAD) -log $(RECORD_DIR)/tree_$$corner.log scripts/report_tree.tcl > /dev/null; \
	  grep -c '^TREE' $(RECORD_DIR)/tree_$$corner.log | grep -qx 2 || status=1; \
	done; \
	for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  PATHS_DB=$(FINAL_DB) PATHS_SPEF=$(PARASITICS_DIR)/$$upper.spef PATHS_CORNER=$$corner \
	    $(OPENROAD) -log $(RECORD_DIR)/paths_$$corner.log scripts/report_paths.tcl > /dev/null; \
	  grep -q '^CLOCK func' $(RECORD_DIR)/paths_$$corner.log || status=1; \
	done; \
	grep -h '^TREE\|^PATH\|^PORT\|^CLOCK' $(RECORD_DIR)/*.log | tee $(RECORD_DIR)/summary.txt; \
	exit $$status

# ============================================================================
# Release 1.1 functional ECO
# ============================================================================

# The change stands as patches in eco/, applied in name order to a copy of
# the repository. The copy's build folder is a link to a sibling folder, so
# its own make targets and sign-off runs write there.
ECO_DIR     ?= $(BUILD)/release_1_1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG  := signoff/cuitzeo_mnc_eco.toml

.PHONY: eco-source

# The copy is assembled beside the old one and synchronized by content, so
# that files whose content is unchanged keep their dates. The copy keeps its
# own record of the ECO's figures once a sign-off run has written it.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_DIR)/build $(ECO_SRC)
	if [ -d .git ]; then git ls-files --cached --others --exclude-standard; else find . -path ./build -prune -o -type f -print; fi \
	  | grep -v '^\./build/\|^build/' | rsync -a --ignore-missing-args --files-from=- . $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	find $(ECO_SRC).new -name '*.orig' -delete
	rsync -rlc --delete --exclude /build --exclude /runs/signoff.csv $(ECO_SRC).new/ $(ECO_SRC)/
	test -f $(ECO_SRC)/runs/signoff.csv || cp $(ECO_SRC).new/runs/signoff.csv $(ECO_SRC)/runs/signoff.csv
	rm -rf $(ECO_SRC).new
	ln -sfn ../build $(ECO_SRC)/build

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

# The ECO stages run in the copy's build folder. Release 1.0 is built first
# where its database is missing or its inputs changed.
ECO_BUILD  := $(ECO_DIR)/build
ECO_FLOW   := $(ECO_BUILD)/eco
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LOGS   := $(ECO_FLOW)/logs
ECO_RUN    := BUILD_DIR=$(ECO_FLOW) $(TIMED)
ECO_LEFS   := '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
              '$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef'
ECO_FUNCTION_SCRIPTS := flow/eco_function.tcl flow/eco_function_apply.tcl flow/eco_route.tcl \
                        flow/eco_droute.tcl flow/tree_constraints.tcl $(STAGE_COMMON)

.PHONY: eco-synth eco-build eco-signoff eco-own-checks eco-negative eco-paths

# Synthesis of the patched RTL with the flow's own settings
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth NUM_CORES=$(NUM_CORES)

$(ECO_STAMPS)/registers: eco-synth FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,flow/eco_registers.py design.json $(RTL_FILES) $(ECO_SRC)/design.json \
	  $(addprefix $(ECO_SRC)/,$(RTL_FILES)),registers)

$(ECO_FLOW)/eco_registers.txt: $(ECO_STAMPS)/registers
	python3 flow/eco_registers.py --old . --new $(ECO_SRC) --work $(ECO_FLOW)/registers --out $@ \
	  | tee $(ECO_FLOW)/eco_registers.log

$(ECO_STAMPS)/cones: $(ECO_FLOW)/eco_registers.txt FORCE
	$(call stamp,flow/eco_cones.py $(ECO_FLOW)/eco_registers.txt $(ECO_BUILD)/flow/1_synth.v,cones)

$(ECO_FLOW)/eco_patch.tcl: $(ECO_STAMPS)/cones
	python3 flow/eco_cones.py --netlist $(ECO_BUILD)/flow/1_synth.v --registers $(ECO_FLOW)/eco_registers.txt \
	  --lef $(ECO_LEFS) --tcl $@ --summary $(ECO_FLOW)/eco_patch.json

# The start database is release 1.0's final one, copied only when its
# content differs
$(ECO_STAMPS)/start: $(FLOW_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_STAMPS)
	cmp -s $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/eco_start.odb || cp $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/eco_start.odb
	cmp -s $(REPORT_DIR)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt || cp $(REPORT_DIR)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	$(call stamp,$(ECO_FLOW)/eco_start.odb $(ECO_FLOW)/scan_chains.txt,start)

$(ECO_STAMPS)/function: $(ECO_STAMPS)/start $(ECO_FLOW)/eco_patch.tcl FORCE
	$(call stamp,$(ECO_FLOW)/eco_patch.tcl $(ECO_STAMPS)/start $(ECO_FUNCTION_SCRIPTS),$(NUM_CORES))

$(ECO_FLOW)/5_2_detail_route.odb: $(ECO_STAMPS)/function
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_LOGS)/eco_function.time $(ECO_FLOW)/5_3_eco_retry.txt
	ECO_PATCH=$(ECO_FLOW)/eco_patch.tcl $(ECO_RUN) $(ECO_LOGS)/eco_function.time \
	  $(OPENROAD) -log $(ECO_LOGS)/eco_function.log flow/eco_function.tcl

# Routed repair, fill and final stages of the flow, on the ECO's database
define eco_stage
$(ECO_STAMPS)/$(1): $(ECO_STAMPS)/$(3) FORCE | $(ECO_FLOW)/$(4).odb
	$$(call stamp,$(2) $(STAGE_COMMON) $(TREE_COMMON) $(ECO_COMMON) $(ECO_STAMPS)/$(3),$(NUM_CORES))

$(ECO_FLOW)/$(1).odb: $(ECO_STAMPS)/$(1)
	rm -f $(ECO_LOGS)/$(1).time
	$(ECO_RUN) $(ECO_LOGS)/$(1).time $(OPENROAD) -log $(ECO_LOGS)/$(1).log $(2)
	touch $$@
endef

$(eval $(call eco_stage,5_3_eco,flow/eco.tcl,function,5_2_detail_route))
$(eval $(call eco_stage,6_1_fill,flow/fill.tcl,5_3_eco,5_3_eco))
$(eval $(call eco_stage,6_final,flow/final.tcl,6_1_fill,6_1_fill))

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb
	@test -f $@

$(ECO_FLOW)/6_final.gds: $(ECO_STAMPS)/6_final | $(ECO_FLOW)/6_final.def
	rm -f $(ECO_LOGS)/6_gds.time
	$(TIMED) $(ECO_LOGS)/6_gds.time $(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/6_final.def \
	  --top cuitzeo_mnc --output $@ --allow-empty '$(GDS_EMPTY_OK)' > $(ECO_LOGS)/6_gds.log
	tail -1 $(ECO_LOGS)/6_gds.log

eco-build: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v

# New cells over the placed design, for the run record
$(ECO_FLOW)/eco_cells.png: $(ECO_FLOW)/6_final.def flow/eco_image.py flow/png_palette.py
	$(PYTHON_EXE) flow/eco_image.py --def $(ECO_FLOW)/6_final.def --lef $(ECO_LEFS) \
	  --output $(ECO_FLOW)/reports/eco_cells_full.png
	python3 flow/png_palette.py $(ECO_FLOW)/reports/eco_cells_full.png $@

# ----------------------------------------------------------------------------
# ECO sign-off
# ----------------------------------------------------------------------------

# The configuration is judged in the patched copy, whose design.json, RTL
# and test cases are those of release 1.1. RECORD=1 writes the copy's
# runs/signoff.csv, whose ECO rows are then taken into the repository.
ECO_SIGNOFF_OUT ?= build/signoff/cuitzeo_mnc_eco

eco-own-checks:
	CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) own-checks FINAL_DB=build/eco/6_final.odb \
	  FINAL_NETLIST=build/eco/6_final.v RESET_FINAL=build/eco/6_final.v \
	  SCAN_CHAINS=build/eco/scan_chains.txt

# Worst setup and hold paths into the changed registers, before the ECO on
# release 1.0's sign-off parasitics and after it on the ECO's own
eco-paths:
	status=0; \
	for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  for side in before after; do \
	    if [ $$side = before ]; then db=$(ECO_FLOW)/eco_start.odb; spef=$(PARASITICS_DIR)/$$upper.spef; \
	    else db=$(ECO_FLOW)/6_final.odb; spef=$(ECO_SRC)/$(ECO_SIGNOFF_OUT)/parasitics/$$upper.spef; fi; \
	    PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_CORNER=$$corner PATHS_LABEL=$$side \
	      PATHS_REGISTERS=$(ECO_FLOW)/eco_registers.txt \
	      $(OPENROAD) -log $(ECO_FLOW)/reports/eco_paths_$${side}_$$corner.log scripts/report_eco_paths.tcl \
	      > /dev/null || status=1; \
	  done; \
	done; \
	grep -h '^ECOPATH' $(ECO_FLOW)/reports/eco_paths_*.log | tee $(ECO_FLOW)/reports/eco_paths.txt; \
	test $$(grep -c '^ECOPATH' $(ECO_FLOW)/reports/eco_paths.txt) -eq 24 || status=1; \
	exit $$status

eco-signoff: eco-build
	status=0; \
	(cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) \
	  $(if $(filter 1,$(RECORD)),--record)) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

.PHONY: eco-patches eco-case-check

# ----------------------------------------------------------------------------
# Generated cases patch
# ----------------------------------------------------------------------------

# The cases patch is what the patched case generator changes in a scratch
# copy that carries the patches before it. It is written in C collation and
# without file dates, so that a second run gives the same bytes.
ECO_CASES_PATCH := eco/03_cases.patch
ECO_SCRATCH     := $(BUILD)/eco_patches

eco-patches:
	rm -rf $(ECO_SCRATCH)
	mkdir -p $(ECO_SCRATCH)/a
	if [ -d .git ]; then git ls-files --cached --others --exclude-standard; else find . -path ./build -prune -o -type f -print; fi \
	  | grep -v '^\./build/\|^build/' | rsync -a --ignore-missing-args --files-from=- . $(ECO_SCRATCH)/a/
	export LC_ALL=C; for patch in $(ECO_PATCHES); do \
	  [[ "$$patch" < "$(ECO_CASES_PATCH)" ]] || continue; \
	  patch -s -p1 -d $(ECO_SCRATCH)/a < $$patch || exit 1; \
	done
	find $(ECO_SCRATCH)/a -name '*.orig' -delete
	cp -a $(ECO_SCRATCH)/a $(ECO_SCRATCH)/b
	rm -rf $(ECO_SCRATCH)/b/tests/cases
	cd $(ECO_SCRATCH)/b && python3 -B model/mnc_cases.py --out tests/cases
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  runs = design["bench"]["plusargs"]; \
	  runs += [] if sys.argv[2] in runs else [sys.argv[2]]; \
	  open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(ECO_SCRATCH)/b/design.json +case=saturation
	cd $(ECO_SCRATCH) && { LC_ALL=C diff -ruN a b > cases.diff; test $$? -eq 1; }
	{ echo "Generated by make eco-patches. Do not edit."; \
	  echo "The case generator of eco/02_model.patch rewrote tests/cases in a patched"; \
	  echo "scratch copy, and the saturation run was added to the runs of design.json."; \
	  echo; \
	  sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' $(ECO_SCRATCH)/cases.diff; } > $(ECO_CASES_PATCH)
	sha256sum $(ECO_CASES_PATCH)

# ----------------------------------------------------------------------------
# Saturation case on both lane releases
# ----------------------------------------------------------------------------

# The bench is built with Verilator alone on the copy, once with the lane of
# release 1.0 from this tree and once with the copy's patched lane, and both
# run the copy's saturation case. Release 1.0 must fail it, on soft bits that
# read -16 where -15 is expected and on nothing else, and the patched lane
# must pass it.
ECO_CHECK_DIR := $(ECO_DIR)/build/eco_case_check
ECO_CHECK_LOG := $(ECO_CHECK_DIR)/eco_case_check.log
ECO_LANE      := rtl/mnc_lane.sv

# eco_bench: name, lane source
define eco_bench
	cd $(ECO_SRC) && verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --top-module mnc_tb --Mdir $(abspath $(ECO_CHECK_DIR))/$(1) -o bench \
	  sim/asap7_icg.v $(abspath $(ECO_CHECK_DIR))/fakeram_256x64.v sim/fakeram7_64x256.v \
	  $$(python3 -c 'import json, sys; \
	    print(" ".join(sys.argv[1] if name == "$(ECO_LANE)" else name for name in json.load(open("design.json"))["files"]))' $(2)) \
	  tb/mnc_tb.sv > $(abspath $(ECO_CHECK_DIR))/$(1)_build.log 2>&1
	cd $(ECO_SRC) && $(abspath $(ECO_CHECK_DIR))/$(1)/bench +case=saturation > $(abspath $(ECO_CHECK_DIR))/$(1).log 2>&1
endef

eco-case-check: eco-source
	rm -rf $(ECO_CHECK_DIR)
	mkdir -p $(ECO_CHECK_DIR)
	! cmp -s $(ECO_LANE) $(ECO_SRC)/$(ECO_LANE)
	python3 -B -c 'import sys; sys.path.insert(0, "scripts/signoff"); import sim_models; \
	  sim_models.store_macro_model(sys.argv[1])' $(ECO_CHECK_DIR)
	$(call eco_bench,release_1_0,$(abspath $(ECO_LANE)))
	$(call eco_bench,release_1_1,$(ECO_LANE))
	cd $(ECO_CHECK_DIR) && grep -H '^case \|^first word\|symbol \|mismatch\|^checked \|^stalled \|^FIGURE \|BENCH ' \
	  release_1_0.log release_1_1.log | tee $(notdir $(ECO_CHECK_LOG))
	grep -q '^BENCH FAIL' $(ECO_CHECK_DIR)/release_1_0.log
	! grep -q 'BENCH PASS' $(ECO_CHECK_DIR)/release_1_0.log
	grep -q 'word mismatch' $(ECO_CHECK_DIR)/release_1_0.log
	awk '/^  symbol / { gsub(",", ""); lines++; \
	       if (!(($$5 == $$10 || ($$5 == -16 && $$10 == -15)) && ($$7 == $$12 || ($$7 == -16 && $$12 == -15)))) bad++ } \
	     END { exit !(lines > 0 && bad == 0) }' $(ECO_CHECK_DIR)/release_1_0.log
	grep -q '^BENCH PASS' $(ECO_CHECK_DIR)/release_1_1.log
	! grep -q 'BENCH FAIL' $(ECO_CHECK_DIR)/release_1_1.log
	grep -q '^FIGURE latency_cycles 454$$' $(ECO_CHECK_DIR)/release_1_1.log

# Both patch scripts must refuse a tree without a change and a register
# that the netlist lacks
eco-negative: eco-synth
	mkdir -p $(ECO_FLOW)/negative
	echo 'g_lane[0].u_lane.no_such_register' > $(ECO_FLOW)/negative/registers.txt
	! python3 flow/eco_registers.py --old . --new . --work $(ECO_FLOW)/negative \
	  --out $(ECO_FLOW)/negative/changed.txt
	! python3 flow/eco_cones.py --netlist $(ECO_BUILD)/flow/1_synth.v \
	  --registers $(ECO_FLOW)/negative/registers.txt --lef $(ECO_LEFS) \
	  --tcl $(ECO_FLOW)/negative/patch.tcl --summary $(ECO_FLOW)/negative/patch.json
	@echo "eco-negative: both scripts refused the spoiled inputs"

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

# Release 1.0 with its sign-off, the ECO with its own, the views of the ECO
# database and their readback, and the release run of the ECO
# configuration. Every step runs, and the target fails if any of them did.
.PHONY: release-1.1 eco-views eco-views-check

# The corners' models are written side by side, one thread each, and read
# back against sign-off's parasitics of the ECO
eco-views: eco-build
	$(MAKE) --no-print-directory -j3 views VIEW_DIR=$(ECO_FLOW) VIEW_STAMP=$(ECO_STAMPS)/6_final

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEW_DIR=$(ECO_FLOW) \
	  VIEWS_PARASITICS=$(ECO_SRC)/$(ECO_SIGNOFF_OUT)/parasitics

release-1.1:
	status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory eco-case-check || status=1; \
	$(MAKE) --no-print-directory eco-signoff RECORD=$(RECORD) || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco_cells.png || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	(cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --release --out build/signoff/release) || status=1; \
	exit $$status
