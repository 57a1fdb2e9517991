# Baoding-PCAL build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
RTL ?= $(sort $(wildcard rtl/*.sv))
DESIGN_BUILD ?= build/pcal
ORFS_WORK ?= build/flow
VIEWS_DIR ?= build/views
THREADS ?= 8
SYNTH_THREADS ?= 4

# Placement works for timing unless TIMING_DRIVEN is 0, as in CI. Global placement is then not
# timing-driven, and the repair after it runs without wire parasitics.
TIMING_DRIVEN ?= 1
export TIMING_DRIVEN
timing_setting := $(if $(filter 0,$(TIMING_DRIVEN)),TIMING_DRIVEN=0)

SUMS := $(DESIGN_BUILD)/sums
LOGS := $(DESIGN_BUILD)/logs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/pcal/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/pcal/base
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(VIEWS_DIR)/$(SRAM).lef $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAGE_ENV := PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(abspath $(DESIGN_BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
FLOW_COMMON := flow/load.tcl constraints/pcal.sdc $(VIEWS)

.PHONY: all synth floorplan place flow-check clean-flow FORCE
all: place

synth: $(DESIGN_BUILD)/synth.v
floorplan: $(DESIGN_BUILD)/2_floorplan.odb
place: $(DESIGN_BUILD)/3_place.odb $(DESIGN_BUILD)/reports/timing_func.txt $(DESIGN_BUILD)/reports/timing_shift.txt
flow-check: $(DESIGN_BUILD)/reports/flow_check.txt

# Fingerprints
# Each stage depends on a checksum of its inputs, which is rewritten only when their content
# changes, so that a stage reruns on a changed input and not on a touched one. A setting that
# departs from the release flow is added as a line of its own, so that the release checksums
# stay as they are and a CI database is never taken for a release one.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) > $@.new
	$(if $($*_settings),@echo "setting: $($*_settings)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# SRAM views
views_inputs := flow/sram_views.tcl
$(VIEWS) &: $(SUMS)/views.sum
	tclsh flow/sram_views.tcl $(VIEWS_DIR)

# Synthesis
# The flow's make runs serially (-j1). Its rule for 1_2_yosys.v and 1_2_yosys.sdc names both
# targets without grouping them, so under a parallel make, such as make ci's, both ran Yosys at
# once in one results folder, and one read the mem.json that the other was rewriting.
synth_inputs := $(RTL) constraints/pcal.sdc flow/config.mk flow/synth_keep.tcl $(VIEWS)
$(SUMS)/synth.sum: $(VIEWS)
$(DESIGN_BUILD)/synth.v: $(SUMS)/synth.sum
	@mkdir -p $(LOGS)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(SYNTH_THREADS) \
	  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VERILOG_FILES="$(abspath $(RTL))" \
	  clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(DESIGN_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Layout stages, each reading the previous database
define stage
$(1)_inputs := flow/$(2).tcl $(FLOW_COMMON) $(3)
$(SUMS)/$(1).sum: $(3) $(VIEWS)
$(DESIGN_BUILD)/$(1).odb: $(SUMS)/$(1).sum
	@mkdir -p $(LOGS)
	$(STAGE_ENV) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(DESIGN_BUILD)/synth.v))
$(eval $(call stage,2_2_tapcell,tapcell,$(DESIGN_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,pdn,$(DESIGN_BUILD)/2_2_tapcell.odb))
$(eval $(call stage,2_floorplan,scan_replace,$(DESIGN_BUILD)/2_3_pdn.odb))
$(eval $(call stage,3_1_global_place,global_place,$(DESIGN_BUILD)/2_floorplan.odb))
3_1_global_place_settings := $(timing_setting)
$(eval $(call stage,3_2_spares,spares,$(DESIGN_BUILD)/3_1_global_place.odb))
3_2_spares_inputs += flow/spare_plan.tcl
$(eval $(call stage,3_3_scan,scan_stitch,$(DESIGN_BUILD)/3_2_spares.odb))
$(eval $(call stage,3_4_resize,resize,$(DESIGN_BUILD)/3_3_scan.odb))
3_4_resize_settings := $(timing_setting)
$(eval $(call stage,3_place,detail_place,$(DESIGN_BUILD)/3_4_resize.odb))

# Timing at placement, one session for each sign-off mode
report_inputs := flow/report_place.tcl flow/layout_image.py $(FLOW_COMMON) $(DESIGN_BUILD)/3_place.odb
$(SUMS)/report.sum: $(DESIGN_BUILD)/3_place.odb
$(DESIGN_BUILD)/reports/timing_%.txt: $(SUMS)/report.sum
	@mkdir -p $(@D) $(LOGS)
	SIGNOFF_MODE=$* $(STAGE_ENV) $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(LOGS)/report_$*.log

# Floorplan and scan targets on the placed design
flow_check_inputs := flow/flow_check.tcl flow/spare_plan.tcl $(FLOW_COMMON) $(DESIGN_BUILD)/3_place.odb $(DESIGN_BUILD)/scan_chains.txt
$(SUMS)/flow_check.sum: $(DESIGN_BUILD)/3_place.odb
$(DESIGN_BUILD)/reports/flow_check.txt: $(SUMS)/flow_check.sum
	@mkdir -p $(@D) $(LOGS)
	$(STAGE_ENV) $(OPENROAD) flow/flow_check.tcl 2>&1 | tee $(LOGS)/flow_check.log

clean-flow:
	rm -rf $(DESIGN_BUILD) $(ORFS_WORK) $(VIEWS_DIR)

# Tests and project checks
include tests.mk checks.mk ci.mk

# Stages after placement
include flow_back.mk

# Hand-off views of the final layout
include views.mk

# Sign-off and the own target checks
include signoff.mk

