# Functional ECO CONTROL.swap_iq

ECO_DIR := build/eco/swap_iq
ECO_SUMS := $(ECO_DIR)/sums
ECO_TREES := rtl tb model tests
ECO_PATCHES := eco/swap_iq/rtl.patch $(wildcard eco/swap_iq/model.patch) $(wildcard eco/swap_iq/tb.patch)
eco_files := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*')

.PHONY: eco-source eco-synth eco-model

eco-source: $(ECO_DIR)/source.done

# Fingerprints of the ECO, kept apart from the frozen design's
$(ECO_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_inputs)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# Copy the frozen sources and patch the copy.
# patch runs without fuzz and with --forward, so that a hunk whose context lines differ, or a
# patch that looks reversed or already applied, is a reject and stops the build.
swap_iq_source_inputs := eco.mk $(ECO_PATCHES) $(eco_files)
$(ECO_DIR)/source.done: $(ECO_SUMS)/swap_iq_source.sum
	@rm -f $@
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_TREES))
	@echo "eco-source: copying $(ECO_TREES) into $(ECO_DIR)"
	@mkdir -p $(ECO_DIR)
	@cp --parents $(eco_files) $(ECO_DIR)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_DIR) -i $(PROJECT_DIR)/$$patch_file \
	    || { echo "eco-source: $$patch_file does not apply to the frozen sources"; exit 1; }; \
	done

	@echo "eco-source: regenerating $(ECO_DIR)/tests/cases"
	@rm -rf $(ECO_DIR)/tests/cases
	@python3 $(ECO_DIR)/model/gen_cases.py $(ECO_DIR)/tests/cases > $(ECO_DIR)/cases.log 2>&1 \
	  || { cat $(ECO_DIR)/cases.log; echo "eco-source: gen_cases.py failed"; exit 1; }
	@sed 's/^/    /' $(ECO_DIR)/cases.log
	@touch $@

# Tests of the patched reference model
eco-model: $(ECO_DIR)/source.done
	python3 -m pytest -q $(ECO_DIR)/model/test_model.py

# Synthesize the patched RTL as the frozen design is, into the ECO's own folders.
# The SRAM views go to a folder of their own as well, because a fresh fingerprint folder
# would otherwise rewrite the shared views.
# RTL is expanded by the inner make, after the copy exists.
eco-synth: $(ECO_DIR)/source.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth \
	  RTL='$$(sort $$(wildcard $(ECO_DIR)/rtl/*.sv))' \
	  DESIGN_BUILD=$(ECO_DIR)/pcal ORFS_WORK=$(ECO_DIR)/flow VIEWS_DIR=$(ECO_DIR)/views

# Layout of the change, on the frozen layout's final database.
# The edit maps the change onto spare cells and drops the changed nets' wiring, the routing
# stage routes those nets alone, and the final stage encodes their wires into the edit's database. The final
# targets of the frozen flow (extraction, GDS, reports) then run on the ECO's folder, with
# its final database taken as given.
ECO_BUILD := $(ECO_DIR)/pcal
ECO_STAGE_ENV := PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(abspath $(ECO_BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: eco-layout

eco_edit_inputs := flow/eco_swap_iq.tcl flow/load.tcl $(DESIGN_BUILD)/final.odb
$(ECO_SUMS)/eco_edit.sum: $(DESIGN_BUILD)/final.odb
$(ECO_BUILD)/6_1_eco_edit.def $(ECO_BUILD)/6_1_eco_edit.odb $(ECO_BUILD)/6_1_eco_nets.txt &: $(ECO_SUMS)/eco_edit.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_BASE_DB=$(abspath $(DESIGN_BUILD)/final.odb) ECO_REPORT=$(ECO_BUILD)/reports/eco_spares.txt \
	  ECO_NETS=$(ECO_BUILD)/6_1_eco_nets.txt ECO_DEF_OUT=$(ECO_BUILD)/6_1_eco_edit.def \
	  ECO_DB_OUT=$(ECO_BUILD)/6_1_eco_edit.odb \
	  $(ECO_STAGE_ENV) $(OPENROAD) flow/eco_swap_iq.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_1_eco_edit.log

eco_route_inputs := flow/eco_route.tcl flow/eco_wires.tcl $(VIEWS) $(ECO_BUILD)/6_1_eco_edit.def $(ECO_BUILD)/6_1_eco_nets.txt
$(ECO_SUMS)/eco_route.sum: $(ECO_BUILD)/6_1_eco_edit.def $(ECO_BUILD)/6_1_eco_nets.txt
$(ECO_BUILD)/6_2_eco_wires.txt: $(ECO_SUMS)/eco_route.sum
	ECO_DEF_IN=$(abspath $(ECO_BUILD)/6_1_eco_edit.def) ECO_NETS=$(abspath $(ECO_BUILD)/6_1_eco_nets.txt) \
	  ECO_WIRES_OUT=$(abspath $@) $(ECO_STAGE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_2_eco_route.log

# The final stage encodes the routed wires into the edit's database, which holds every other
# net as the frozen layout had it
eco_final_inputs := flow/eco_final.tcl flow/eco_wires.tcl flow/load.tcl $(VIEWS) $(ECO_BUILD)/6_1_eco_edit.odb \
  $(ECO_BUILD)/6_1_eco_nets.txt $(ECO_BUILD)/6_2_eco_wires.txt
$(ECO_SUMS)/eco_final.sum: $(ECO_BUILD)/6_1_eco_edit.odb $(ECO_BUILD)/6_1_eco_nets.txt $(ECO_BUILD)/6_2_eco_wires.txt
$(ECO_BUILD)/6_final.odb: $(ECO_SUMS)/eco_final.sum
	ECO_EDIT_DB=$(abspath $(ECO_BUILD)/6_1_eco_edit.odb) ECO_NETS=$(abspath $(ECO_BUILD)/6_1_eco_nets.txt) \
	  ECO_WIRES_IN=$(abspath $(ECO_BUILD)/6_2_eco_wires.txt) \
	  $(ECO_STAGE_ENV) $(OPENROAD) flow/eco_final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log

eco-layout: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final \
	  DESIGN_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb

# The ECO's record: its wire by layer, the worst path through each changed net on the frozen
# layout and on the ECO layout (setup at ss, hold at ff), and a picture of the changed nets
.PHONY: eco-report
ECO_REPORTS := $(ECO_BUILD)/reports
eco-report: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_slow.spef $(ECO_BUILD)/6_final_fast.spef
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	python3 scripts/eco_wire_layers.py $(ECO_BUILD)/6_2_eco_wires.txt > $(ECO_REPORTS)/eco_wire_layers.txt
	cp $(ECO_BUILD)/6_2_eco_wires_ballast.txt $(ECO_REPORTS)/eco_ballast.txt
	for corner in slow fast; do \
	  for side in before after; do \
	    if [ $$side = before ]; then source=$(DESIGN_BUILD); else source=$(ECO_BUILD); fi; \
	    PATHS_DB=$(abspath $$source/final.odb) PATHS_SPEF=$(abspath $$source/6_final_$$corner.spef) \
	      PATHS_NETS=$(abspath $(ECO_BUILD)/6_1_eco_nets.txt) PATHS_OUT=$(abspath $(ECO_REPORTS)/eco_paths_$${side}_$$corner.txt) \
	      FLOW_CORNERS=$$corner $(ECO_STAGE_ENV) $(OPENROAD) flow/eco_paths.tcl > $(ECO_BUILD)/logs/eco_paths_$${side}_$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO_BUILD)/logs/eco_paths_$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(OPENROAD:-exit=) -python scripts/layout_marks.py $(ECO_BUILD)/final.odb $(ECO_REPORTS)/eco_net_marks.txt nets \
	  $(ECO_BUILD)/6_1_eco_nets.txt
	klayout -zz -r flow/marked_image.py -rd gds=$(ECO_BUILD)/final.gds -rd marks=$(ECO_REPORTS)/eco_net_marks.txt \
	  -rd png=$(ECO_REPORTS)/eco_nets.png -rd properties=$(PLATFORM_DIR)/sky130hd.lyp
	@echo "eco-report: wrote eco_wire_layers.txt, eco_ballast.txt, eco_paths_{before,after}_{slow,fast}.txt and eco_nets.png in $(ECO_REPORTS)"

# Copy the ECO layout's abstract and timing models into the repository: the hand-off views of
# the release that carries the change
.PHONY: eco-views-commit
eco-views-commit:
	$(MAKE) --no-print-directory views-commit DESIGN_BUILD=$(ECO_BUILD) COMMITTED_VIEWS=views/swap_iq

# Sign-off of the ECO's layout, which signoff.mk ran after signoff-base
ECO_SIGNOFF_OUT ?= build/signoff/pcal_swap_iq
ECO_SIGNOFF_LOG := $(ECO_SIGNOFF_OUT).log
ECO_CHECKS_DIR ?= $(CHECKS_DIR)/eco_swap_iq
ECO_MISSES = $(ECO_BUILD)/logs/signoff_misses.txt
ECO_COPIED_REPORTS := 2_floorplan_utilization.txt 4_cts_timing_func.txt 4_cts_timing_shift.txt \
  4_cts_clock_func_slow.txt 4_cts_clock_shift_slow.txt

signoff-eco: final cts $(DESIGN_BUILD)/reports/2_floorplan_utilization.txt
	@mkdir -p $(ECO_BUILD)/logs $(dir $(ECO_SIGNOFF_OUT)) && rm -f $(ECO_MISSES)

	@echo "signoff-eco: patched sources, resynthesis and layout of the ECO on $(DESIGN_BUILD)/final.odb"
	@$(MAKE) --no-print-directory eco-source eco-synth || echo "eco-source, eco-synth" >> $(ECO_MISSES)
	@$(MAKE) --no-print-directory eco-layout || echo "eco-layout" >> $(ECO_MISSES)
	@mkdir -p $(ECO_BUILD)/reports
	@for report in $(ECO_COPIED_REPORTS); do \
	  cp $(DESIGN_BUILD)/reports/$$report $(ECO_BUILD)/reports/$$report || echo "copy of $$report" >> $(ECO_MISSES); \
	done
	@echo "signoff-eco: the ECO's record (wire by layer, paths before and after, picture)"
	@$(MAKE) --no-print-directory eco-report || echo "eco-report" >> $(ECO_MISSES)
	@echo "signoff-eco: hand-off views of $(ECO_BUILD)/final.odb"
	@$(MAKE) --no-print-directory views DESIGN_BUILD=$(ECO_BUILD) || echo "views" >> $(ECO_MISSES)

	@echo "signoff-eco: running the sign-off command into $(ECO_SIGNOFF_OUT)"
	@status=0; \
	signoff run signoff/pcal_swap_iq.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_SIGNOFF_LOG) || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)( |$$)' $(ECO_SIGNOFF_LOG) | tail -n 1 || true); \
	echo "signoff-eco: command exit $$status, $${verdict:-no verdict}"; \
	case "$$status $$verdict" in \
	  "0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; \
	  *) echo "sign-off command: exit $$status, $${verdict:-no verdict}" >> $(ECO_MISSES) ;; \
	esac

	@echo "signoff-eco: own target checks on $(ECO_BUILD)/reports"
	@$(MAKE) --no-print-directory check-targets TARGET_REPORTS=$(ECO_BUILD)/reports || echo "check-targets" >> $(ECO_MISSES)
	@$(MAKE) --no-print-directory check-targets-fault TARGET_REPORTS=$(ECO_BUILD)/reports \
	  TARGET_FAULTS=build/faults/targets_eco || echo "check-targets-fault" >> $(ECO_MISSES)

	@echo "signoff-eco: timing models against flat timing"
	@$(MAKE) --no-print-directory check-model DESIGN_BUILD=$(ECO_BUILD) || echo "check-model" >> $(ECO_MISSES)
	@$(MAKE) --no-print-directory check-model-fault DESIGN_BUILD=$(ECO_BUILD) MODEL_FAULTS=build/faults/model_eco \
	  || echo "check-model-fault" >> $(ECO_MISSES)

	@echo "signoff-eco: scan shift through every chain of $(ECO_BUILD)/final.odb"
	@$(MAKE) --no-print-directory check-scan CHECK_DB=$(ECO_BUILD)/final.odb CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_CHAINS=$(DESIGN_BUILD)/scan_chains.txt || echo "check-scan" >> $(ECO_MISSES)
	@$(MAKE) --no-print-directory check-scan-fault CHECK_DB=$(ECO_BUILD)/final.odb CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_CHAINS=$(DESIGN_BUILD)/scan_chains.txt 2>&1 | tee $(ECO_BUILD)/logs/signoff_check-scan-fault.log || true
	@grep -q "^check-scan-fault: FAIL, as it must" $(ECO_BUILD)/logs/signoff_check-scan-fault.log \
	  || echo "check-scan-fault" >> $(ECO_MISSES)

	@echo "signoff-eco: unknowns after reset on the patched RTL, its netlist and the ECO layout"
	@failed=""; \
	scripts/check_x_after_reset.sh --work $(ECO_CHECKS_DIR)/x_rtl --patch eco/swap_iq/rtl.patch || failed="$$failed RTL"; \
	scripts/check_x_after_reset.sh --work $(ECO_CHECKS_DIR)/x_synth $(ECO_BUILD)/synth.v || failed="$$failed synth.v"; \
	scripts/check_x_after_reset.sh --work $(ECO_CHECKS_DIR)/x_final $(ECO_BUILD)/final.odb || failed="$$failed final.odb"; \
	if [ -n "$$failed" ]; then echo "check-x on the ECO: FAIL on$$failed"; echo "check-x" >> $(ECO_MISSES); fi

	@echo "signoff-eco: the same check on the patched RTL with one reset removed, which must fail"
	@mkdir -p $(ECO_CHECKS_DIR)
	@cat eco/swap_iq/rtl.patch tests/faults/x_missing_reset.patch > $(ECO_CHECKS_DIR)/x_fault.patch
	@if scripts/check_x_after_reset.sh --work $(ECO_CHECKS_DIR)/x_fault --patch $(ECO_CHECKS_DIR)/x_fault.patch; then \
	  echo "check-x-fault on the ECO: PASS, so the check missed the removed reset"; echo "check-x-fault" >> $(ECO_MISSES); \
	else \
	  echo "check-x-fault on the ECO: FAIL, as it must"; \
	fi

	@if [ -s $(ECO_MISSES) ]; then \
	  echo "signoff-eco: FAIL on"; sed 's/^/  /' $(ECO_MISSES); exit 1; \
	fi
	@echo "signoff-eco: PASS, the command's verdict and every own check; targets in $(ECO_BUILD)/reports/targets.txt"
