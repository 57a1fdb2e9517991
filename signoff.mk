# Sign-off and the project's own target checks

SIGNOFF_OUT ?= build/signoff/pcal
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
SIGNOFF_LOG := $(SIGNOFF_OUT).log
FINAL_DB ?= $(DESIGN_BUILD)/final.odb
TARGET_REPORTS ?= $(DESIGN_BUILD)/reports
TARGETS_OUT ?= $(TARGET_REPORTS)
TARGET_FAULTS ?= build/faults/targets
FINAL_CHECKS_DIR ?= $(CHECKS_DIR)/final
SIGNOFF_MISSES := $(LOGS)/signoff_misses.txt

.PHONY: signoff signoff-base check-targets check-targets-fault

# Cells and macros over the core at the floorplan
utilization_inputs := scripts/floorplan_utilization.tcl flow/spare_plan.tcl $(DESIGN_BUILD)/2_floorplan.odb
$(SUMS)/utilization.sum: $(DESIGN_BUILD)/2_floorplan.odb
$(DESIGN_BUILD)/reports/2_floorplan_utilization.txt: $(SUMS)/utilization.sum
	@mkdir -p $(@D) $(LOGS)
	UTILIZATION_DB=$(DESIGN_BUILD)/2_floorplan.odb UTILIZATION_REPORT=$@ \
	  $(OPENROAD) scripts/floorplan_utilization.tcl 2>&1 | tee $(LOGS)/utilization.log

# Judge skew, insertion delay, clock-path slew, utilization and hold buffers from the reports.
# It reads whatever reports are there and builds none, so a missing one fails.
check-targets:
	@echo "check-targets: judging the reports in $(TARGET_REPORTS)"
	python3 scripts/check_targets.py --reports $(TARGET_REPORTS) --out $(TARGETS_OUT)

# Plant one bad figure or missing section at a time in a copy of the reports, which the judge must refuse
check-targets-fault:
	@echo "check-targets-fault: planting faults in copies of $(TARGET_REPORTS)"
	python3 tests/faults/bad_target_reports.py --reports $(TARGET_REPORTS) --work $(TARGET_FAULTS)

# Sign off the layout
signoff: signoff-base

# Build to GDS, run the sign-off command, then the own checks on the final layout.
# The command's FAIL is held until the own checks have run, and the target fails at the end.
# A fault run counts by its verdict line, whatever its exit status. The tree-stage reports of
# cts are built too, since the target check's fault run plants faults in them.
signoff-base: final cts $(DESIGN_BUILD)/reports/2_floorplan_utilization.txt
	@mkdir -p $(LOGS) $(dir $(SIGNOFF_OUT)) && rm -f $(SIGNOFF_MISSES)

	@echo "signoff: hand-off views of $(DESIGN_BUILD)/final.odb"
	@$(MAKE) --no-print-directory views || echo "views" >> $(SIGNOFF_MISSES)

	@echo "signoff: IR feed points of signoff/pcal.toml against $(DESIGN_BUILD)/2_floorplan.odb"
	@$(MAKE) --no-print-directory check-power-sources || echo "check-power-sources" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory check-power-sources-fault 2>&1 | tee $(LOGS)/signoff_check-power-sources-fault.log || true
	@grep -q "^check-power-sources-fault: FAIL, as it must" $(LOGS)/signoff_check-power-sources-fault.log \
	  || echo "check-power-sources-fault" >> $(SIGNOFF_MISSES)

	@echo "signoff: running the sign-off command into $(SIGNOFF_OUT)"
	@status=0; \
	signoff run signoff/pcal.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG) || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)( |$$)' $(SIGNOFF_LOG) | tail -n 1 || true); \
	echo "signoff: command exit $$status, $${verdict:-no verdict}"; \
	case "$$status $$verdict" in \
	  "0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; \
	  *) echo "sign-off command: exit $$status, $${verdict:-no verdict}" >> $(SIGNOFF_MISSES) ;; \
	esac

	@echo "signoff: own target checks"
	@$(MAKE) --no-print-directory check-targets || echo "check-targets" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory check-targets-fault || echo "check-targets-fault" >> $(SIGNOFF_MISSES)

	@echo "signoff: timing models against flat timing"
	@$(MAKE) --no-print-directory check-model || echo "check-model" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory check-model-fault || echo "check-model-fault" >> $(SIGNOFF_MISSES)

	@echo "signoff: scan shift and unknowns after reset on $(FINAL_DB)"
	@$(MAKE) --no-print-directory check-scan CHECK_DB=$(FINAL_DB) CHECKS_DIR=$(FINAL_CHECKS_DIR) \
	  || echo "check-scan" >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory check-x CHECK_DB=$(FINAL_DB) CHECKS_DIR=$(FINAL_CHECKS_DIR) \
	  || echo "check-x" >> $(SIGNOFF_MISSES)

	@for check in check-scan-fault check-x-fault; do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_DB) CHECKS_DIR=$(FINAL_CHECKS_DIR) 2>&1 \
	    | tee $(LOGS)/signoff_$$check.log || true; \
	  grep -q "^$$check: FAIL, as it must" $(LOGS)/signoff_$$check.log || echo "$$check" >> $(SIGNOFF_MISSES); \
	done

	@if [ -s $(SIGNOFF_MISSES) ]; then \
	  echo "signoff-base: FAIL on"; sed 's/^/  /' $(SIGNOFF_MISSES); exit 1; \
	fi
	@echo "signoff-base: PASS, the command's verdict and every own check; targets in $(TARGETS_OUT)/targets.txt"

# The ECO's layout, views, sign-off command and own checks, each with its fault run.
# The ECO keeps the frozen layout's floorplan, placement and clock tree, which the command's
# frozen check proves, so its floorplan and tree-stage reports are the frozen layout's, copied
# into its report folder for the target check; its final-stage reports are its own.
