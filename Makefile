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

# OpenROAD runs with address-space randomization off, because
# optimize_mirroring breaks ties between nets of equal length by heap
# address
NO_RANDOMIZE := setarch $(shell uname -m) --addr-no-randomize
OPENROAD     := $(NO_RANDOMIZE) openroad -no_init -exit -threads $(NUM_CORES)
TIMED        := /usr/bin/time -f '%e s elapsed, %M KB peak' -a -o

.PHONY: record-reports signoff own-checks all synth floorplan place cts route eco eco-test final gds images checks check-negative sram-unit-check sram-unit-check-negative ci clean FORCE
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
$(eval $(call run_stage,3_1b_spare_cells,flow/spare_cells.tcl,,$(STAMP_DIR)/3_1_global_place,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call run_stage,3_2_repair,flow/repair_place.tcl,,$(STAMP_DIR)/3_1b_spare_cells,$(FLOW_DIR)/3_1b_spare_cells.odb))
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

$(REPORT_DIR)/scan_chains.txt: $(FLOW_DIR)/4_1_cts.odb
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
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(FLOW_DIR)/3_3_detail_place.odb $(TIMED) $(LOG_DIR)/checks.time \
	  $(OPENROAD) -log $(LOG_DIR)/check_spares.log scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/cuitzeo_mnc.toml
CI_CHECKS      := lock,design,bench,coverage,mutants
CI_DB          := $(FLOW_DIR)/3_1b_spare_cells.odb

# CI stops after global placement and the spare cells to stay near 20
# minutes. Its own checks and the early sign-off run read that database.
# The patched copy of release 1.3 then runs its bench, coverage and mutants.
ci: $(CI_DB)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) CHECK_MODE=func \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_placed_func.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) CHECK_MODE=shift \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_placed_shift.log scripts/check_placed.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_targets.log scripts/check_targets.tcl
	BUILD_DIR=$(FLOW_DIR) CHECK_DB=$(CI_DB) \
	  $(OPENROAD) -log $(LOG_DIR)/ci_check_spares.log scripts/check_spares.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DB)
	$(MAKE) --no-print-directory ci-eco
	$(MAKE) --no-print-directory eco-register-models eco-register-models-negative \
	  REGISTER_MODEL_NETLISTS=$(FLOW_DIR)/1_synth.v
	$(MAKE) --no-print-directory sram-unit-check sram-unit-check-negative

# Unit bench of the history and store SRAM units: the macro sees an edge
# only on an access in a valid cycle, and read data holds through stalls and
# idle cycles. The sign-off bench cannot see the macro's clock, so a mutant
# that opens the history SRAM's gate on every valid cycle survives it; the
# unit bench must fail on that mutant in each unit.
SRAM_UNIT_DIR := $(BUILD)/sram_unit

sram-unit-check:
	mkdir -p $(SRAM_UNIT_DIR)
	set -o pipefail; python3 -B scripts/sram_unit_check.py --work $(SRAM_UNIT_DIR)/units \
	  --unit history --unit store | tee $(SRAM_UNIT_DIR)/sram_unit.log

sram-unit-check-negative:
	mkdir -p $(SRAM_UNIT_DIR)
	for unit in history store; do \
	  if python3 -B scripts/sram_unit_check.py --work $(SRAM_UNIT_DIR)/mutant --unit $$unit --mutant \
	       > $(SRAM_UNIT_DIR)/mutant_$$unit.log; then \
	    echo "sram-unit-check-negative: the $$unit mutant passed"; exit 1; \
	  fi; \
	  grep -q "^$$unit: UNIT FAIL [0-9]* misses" $(SRAM_UNIT_DIR)/mutant_$$unit.log || \
	    { echo "sram-unit-check-negative: the $$unit mutant run gave no bench verdict"; exit 1; }; \
	  grep '^CHECK\|^[a-z]*: cycles' $(SRAM_UNIT_DIR)/mutant_$$unit.log; \
	  echo "sram-unit-check-negative: the $$unit mutant was caught"; \
	done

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
HOLD_SPEF     ?= $(BUILD)/signoff/cuitzeo_mnc/parasitics/FF.spef
HOLD_LIMIT    ?= 1150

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
	mkdir -p $(OWN_DIR)/hold_buffers; \
	BUILD_DIR=$(OWN_DIR)/hold_buffers HOLD_DB=$(FINAL_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_LIMIT=$(HOLD_LIMIT) \
	  openroad -no_init -exit -threads 1 scripts/count_hold_buffers.tcl \
	  | tee $(OWN_DIR)/hold_buffers/summary.txt | grep '^HOLDBUF\|^CHECK'; \
	grep -q '^CHECK hold_buffers: PASS' $(OWN_DIR)/hold_buffers/summary.txt || status=1; \
	CHECK_DB=$(FINAL_DB) openroad -no_init -exit -threads 1 scripts/check_spares.tcl || status=1; \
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


# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# The whole release in one run: the build and its sign-off with the own
# scripts, the views and their readback, the abstract's pins against release
# 1.1's, the figures of the run record, and the release bars. Every step
# runs, and the target fails if any of them did.
PINS_REFERENCE := runs/pins_1_1.tsv

.PHONY: release pins-check power-breakdown

# Sign-off's power by group, kind and unit, with the hold buffers' share
power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff/cuitzeo_mnc --def $(FLOW_DIR)/6_final.def \
	  --limits signoff/cuitzeo_mnc.limits.toml --tsv $(REPORT_DIR)/power_breakdown.tsv \
	  | tee $(REPORT_DIR)/power_breakdown.txt

pins-check: $(VIEW_LEF)
	python3 scripts/lef_pins.py $(VIEW_LEF) --reference $(PINS_REFERENCE)

release:
	status=0; \
	$(MAKE) --no-print-directory signoff RECORD=$(RECORD) || status=1; \
	$(MAKE) --no-print-directory -j3 views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory pins-check || status=1; \
	$(MAKE) --no-print-directory record-reports || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release || status=1; \
	exit $$status

# The tree repair stage run three times from the flow's own tree database
REPEAT_STAGE ?= 4_2_repair_cts
REPEAT_RUNS  ?= 3

.PHONY: repeat-check

repeat-check: $(FLOW_DIR)/4_1_cts.odb
	REPEAT_STAGE=$(REPEAT_STAGE) REPEAT_SCRIPT=flow/repair_cts.tcl REPEAT_INPUT=$(FLOW_DIR)/4_1_cts.odb \
	  REPEAT_RUNS=$(REPEAT_RUNS) REPEAT_DIR=$(BUILD)/repeat REPEAT_OPENROAD="$(OPENROAD)" \
	  scripts/repeat_stage.sh | tee $(BUILD)/repeat.txt
	grep -q '^CHECK repeat: PASS' $(BUILD)/repeat.txt

# Spare cell groups (red) over the routed design, for the run record
CELL_LEFS := '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
             '$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef'

$(BUILD)/spare_cells.png: $(FLOW_DIR)/6_final.def flow/cell_image.py flow/png_palette.py
	$(PYTHON_EXE) flow/cell_image.py --def $(FLOW_DIR)/6_final.def --lef $(CELL_LEFS) \
	  --pattern 'spare_*' --output $(REPORT_DIR)/spare_cells_full.png
	python3 flow/png_palette.py $(REPORT_DIR)/spare_cells_full.png $@

# ============================================================================
# Release 1.3 metal-only ECO
# ============================================================================

# The WINDOW clamp of release 1.3 is wired from the spare cells of release
# 1.2's final database. No cell is added, removed, moved or resized, and
# only the edited nets are routed again, on M2 to M5, with every other wire
# held. The copy of the repository that eco/eco.mk assembles carries the
# patched RTL, model, cases and documents, and judges the result.
ECO_DIR    ?= $(BUILD)/release_1_3
ECO_SRC    := $(ECO_DIR)/src
ECO_BUILD  := $(ECO_DIR)/build
ECO_FLOW   := $(ECO_BUILD)/eco
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LOGS   := $(ECO_FLOW)/logs
ECO_RUN    := BUILD_DIR=$(ECO_FLOW) $(TIMED)

# The ECO stages take their own thread count, so that they can be tried
# beside the flow without touching its stamps. Their commands go to their
# own recipes only: an exported variable enters the environment of every
# stage of the flow, and the tree repair stage's result follows the heap
# layout, which the environment shifts.
ECO_THREADS  ?= $(NUM_CORES)
ECO_OPENROAD := $(NO_RANDOMIZE) openroad -no_init -exit -threads $(ECO_THREADS)
ECO_PYTHON   := $(NO_RANDOMIZE) openroad -python -no_init -exit -threads $(ECO_THREADS)
ECO_CONFIG := signoff/cuitzeo_mnc_eco.toml
ECO_LEFS   := '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
              '$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef'

.PHONY: eco-layout eco-signoff eco-own-checks eco-paths eco-masks eco-masks-negative \
        eco-views eco-views-check identity-1.2 release-1.3

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The start database is release 1.2's final one, copied only when its
# content differs
$(ECO_STAMPS)/start: $(FLOW_DIR)/6_final.odb FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_FLOW)/reports
	cmp -s $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/eco_start.odb || cp $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/eco_start.odb
	cmp -s $(REPORT_DIR)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt || cp $(REPORT_DIR)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	$(call stamp,$(ECO_FLOW)/eco_start.odb $(ECO_FLOW)/scan_chains.txt,start)

# eco_stage: name, output, command, stamp inputs, previous stamp
define eco_stage
$(ECO_STAMPS)/$(1): $(ECO_STAMPS)/$(5) FORCE
	$$(call stamp,$(4) $(STAGE_COMMON) $(ECO_STAMPS)/$(5),$(ECO_THREADS))

$(ECO_FLOW)/$(2): $(ECO_STAMPS)/$(1)
	rm -f $(ECO_LOGS)/$(1).time
	ECO_START=$(ECO_FLOW)/eco_start.odb ECO_PYTHON='$(ECO_PYTHON)' $(ECO_RUN) $(ECO_LOGS)/$(1).time $(3) \
	  > $(ECO_LOGS)/$(1).out 2>&1 \
	  || { tail -20 $(ECO_LOGS)/$(1).out; exit 1; }
	grep -h '^eco_spares\|^final:' $(ECO_LOGS)/$(1).out | grep -v ' on \| moves to \| shapes$$$$' | tail -12
	touch $$@
endef

$(eval $(call eco_stage,eco_edit,eco_edit.odb,$(ECO_OPENROAD) -log $(ECO_LOGS)/eco_edit.log flow/eco_spares.tcl,flow/eco_spares.tcl,start))
ECO_ROUTE_SCRIPTS := flow/eco_spares_rounds.sh flow/eco_spares_route.py flow/eco_spares_wires.py

$(eval $(call eco_stage,eco_route,6_1_fill.odb,flow/eco_spares_rounds.sh,$(ECO_ROUTE_SCRIPTS),eco_edit))
$(eval $(call eco_stage,6_final,6_final.odb,$(ECO_OPENROAD) -log $(ECO_LOGS)/6_final.log flow/final.tcl,flow/final.tcl $(TREE_COMMON),eco_route))

$(ECO_FLOW)/6_1_fill.odb: | $(ECO_FLOW)/eco_edit.odb
$(ECO_FLOW)/6_final.odb: | $(ECO_FLOW)/6_1_fill.odb

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb
	@test -f $@

$(ECO_STAMPS)/6_gds: $(ECO_STAMPS)/6_final FORCE | $(ECO_FLOW)/6_final.odb
	$(call stamp,flow/gds.py $(ECO_STAMPS)/6_final,$(GDS_EMPTY_OK))

$(ECO_FLOW)/6_final.gds: $(ECO_STAMPS)/6_gds | $(ECO_FLOW)/6_final.def
	rm -f $(ECO_LOGS)/6_gds.time
	$(TIMED) $(ECO_LOGS)/6_gds.time $(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/6_final.def \
	  --top cuitzeo_mnc --output $@ --allow-empty '$(GDS_EMPTY_OK)' > $(ECO_LOGS)/6_gds.log
	tail -1 $(ECO_LOGS)/6_gds.log

eco-layout: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef

# Used spares (red, framed) and the other spares (orange) over the routed
# design, for the run record
$(ECO_FLOW)/eco_spares.png: $(ECO_FLOW)/6_final.def flow/cell_image.py flow/png_palette.py
	$(PYTHON_EXE) flow/cell_image.py --def $(ECO_FLOW)/6_final.def --lef $(ECO_LEFS) \
	  --pattern 'spare_*' --names $(ECO_FLOW)/eco_spares_used.txt --output $(ECO_FLOW)/reports/eco_spares_full.png
	python3 flow/png_palette.py $(ECO_FLOW)/reports/eco_spares_full.png $@

# ----------------------------------------------------------------------------
# Release 1.2 identity
# ----------------------------------------------------------------------------

# The rebuilt final database must be release 1.2's as handed off in run
# release-2: the DEF apart from its date, the netlist and the database
RELEASE_1_2_HASHES ?= runs/release_1_2.sha256

identity-1.2: $(FLOW_DIR)/6_final.odb
	{ echo "6_final.def $$(grep -v '^DATE' $(FLOW_DIR)/6_final.def | sha256sum | cut -c1-16)"; \
	  echo "6_final.v $$(sha256sum < $(FLOW_DIR)/6_final.v | cut -c1-16)"; \
	  echo "6_final.odb $$(sha256sum < $(FLOW_DIR)/6_final.odb | cut -c1-16)"; } > $(REPORT_DIR)/identity_1_2.txt
	cat $(REPORT_DIR)/identity_1_2.txt
	if diff <(grep -v '^#' $(RELEASE_1_2_HASHES)) $(REPORT_DIR)/identity_1_2.txt; then \
	  echo "CHECK identity_1_2: PASS"; else echo "CHECK identity_1_2: FAIL"; exit 1; fi
# ----------------------------------------------------------------------------
# ECO sign-off
# ----------------------------------------------------------------------------

# The configuration is judged in the patched copy, whose design.json, RTL
# and test cases are those of release 1.3, and whose synthesis is the
# resynthesized patched RTL. RECORD=1 writes the copy's runs/signoff.csv,
# whose ECO rows are then taken into the repository.
ECO_SIGNOFF_OUT ?= build/signoff/cuitzeo_mnc_eco

eco-signoff: eco-layout eco-synth
	status=0; \
	(cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) \
	  $(if $(filter 1,$(RECORD)),--record)) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The own scripts on the ECO database, with the spare check in its ECO mode
eco-own-checks:
	CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CHECK_SPARES_ECO=1 \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) own-checks FINAL_DB=build/eco/6_final.odb \
	  FINAL_NETLIST=build/eco/6_final.v RESET_FINAL=build/eco/6_final.v \
	  SCAN_CHAINS=build/eco/scan_chains.txt HOLD_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef

# Worst setup and hold paths into the changed registers and through the used
# spares, before the ECO on release 1.2's sign-off parasitics and after it on
# the ECO's own
eco-paths:
	status=0; \
	for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  for side in before after; do \
	    if [ $$side = before ]; then db=$(ECO_FLOW)/eco_start.odb; spef=$(PARASITICS_DIR)/$$upper.spef; spares=; \
	    else db=$(ECO_FLOW)/6_final.odb; spef=$(ECO_SRC)/$(ECO_SIGNOFF_OUT)/parasitics/$$upper.spef; \
	      spares=$(ECO_FLOW)/eco_spares.txt; fi; \
	    PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_CORNER=$$corner PATHS_LABEL=$$side \
	      PATHS_REGISTERS=$(ECO_FLOW)/eco_registers.txt PATHS_SPARES=$$spares \
	      $(OPENROAD) -log $(ECO_FLOW)/reports/eco_paths_$${side}_$$corner.log scripts/report_eco_paths.tcl \
	      > /dev/null || status=1; \
	  done; \
	done; \
	grep -h '^ECOPATH' $(ECO_FLOW)/reports/eco_paths_*.log | tee $(ECO_FLOW)/reports/eco_paths.txt; \
	test $$(grep -c '^ECOPATH' $(ECO_FLOW)/reports/eco_paths.txt) -eq 36 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Mask table
# ----------------------------------------------------------------------------

# Release 1.2's and 1.3's GDS compared layer by layer. The plan lets M1 to
# M5 and the vias between them change; any other layer that differs, any
# layer below the lowest changed metal, or any cell instance moved fails.
ECO_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5

eco-masks: $(ECO_FLOW)/6_final.gds
	set -o pipefail; $(PYTHON_EXE) scripts/mask_table.py --old $(FLOW_DIR)/6_final.gds --new $(ECO_FLOW)/6_final.gds \
	  --allowed $(ECO_LAYERS) --out $(ECO_FLOW)/reports/mask_table.tsv | tee $(ECO_FLOW)/reports/mask_table.txt

# The table must fail on copies of the ECO's GDS with one cell moved and
# with one M6 wire lengthened, each for its own reason
eco-masks-negative: $(ECO_FLOW)/6_final.gds
	mkdir -p $(ECO_FLOW)/negative
	for fault in move m6_wire; do \
	  $(PYTHON_EXE) scripts/mask_spoil.py --input $(ECO_FLOW)/6_final.gds \
	    --output $(ECO_FLOW)/negative/$$fault.gds --fault $$fault || exit 1; \
	  if $(PYTHON_EXE) scripts/mask_table.py --old $(FLOW_DIR)/6_final.gds --new $(ECO_FLOW)/negative/$$fault.gds \
	       --allowed $(ECO_LAYERS) --out $(ECO_FLOW)/negative/$$fault.tsv > $(ECO_FLOW)/negative/$$fault.log 2>&1; then \
	    echo "MISS: the mask table passed on $$fault"; exit 1; \
	  fi; \
	done
	grep -m1 '^INSTANCE moved' $(ECO_FLOW)/negative/move.log
	grep -m1 '^mask_table: FAIL M6 60/0 differs' $(ECO_FLOW)/negative/m6_wire.log
	@echo "CHECK mask_negative: PASS"

# ----------------------------------------------------------------------------
# Views of release 1.3
# ----------------------------------------------------------------------------

# The corners' models are written side by side, one thread each, and read
# back against sign-off's parasitics of the ECO
eco-views: eco-layout
	$(MAKE) --no-print-directory -j3 views VIEW_DIR=$(ECO_FLOW) VIEW_STAMP=$(ECO_STAMPS)/6_final

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEW_DIR=$(ECO_FLOW) \
	  VIEWS_PARASITICS=$(ECO_SRC)/$(ECO_SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory pins-check VIEW_DIR=$(ECO_FLOW) VIEW_STAMP=$(ECO_STAMPS)/6_final

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------

# Release 1.2 rebuilt with its own release run and shown equal to run
# release-2, the window check on both netlists and its register models
# against the kit's, the ECO with its sign-off
# and own scripts, its paths, picture and masks, the views of the ECO
# database and their readback, and the release run of the ECO
# configuration. Every step runs, and the target fails if any of them did.
release-1.3:
	status=0; \
	$(MAKE) --no-print-directory release RECORD=$(RECORD) || status=1; \
	$(MAKE) --no-print-directory identity-1.2 || status=1; \
	$(MAKE) --no-print-directory eco-registers || status=1; \
	$(MAKE) --no-print-directory eco-signoff RECORD=$(RECORD) || status=1; \
	$(MAKE) --no-print-directory eco-window-check || status=1; \
	$(MAKE) --no-print-directory eco-register-models || status=1; \
	$(MAKE) --no-print-directory eco-register-models-negative || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-masks-negative || status=1; \
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco_spares.png || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	(cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --release --out build/signoff/release) || status=1; \
	exit $$status

include eco/eco.mk
