# Continuous integration

CI_DIR ?= build/ci
CI_JOBS ?= 6
SIGNOFF_FUNCTION_OUT ?= build/signoff-ci
SIGNOFF_EARLY_OUT ?= build/signoff-early
SIGNOFF_LOGIC_OUT ?= build/signoff-logic
FAULT_BUILD ?= build/faults/flow_check

.PHONY: ci ci-steps ci-power-sources ci-function ci-early ci-logic ci-formal ci-formal-mutants flow-check-fault

# Run every step from an empty folder, independent steps side by side.
# Placement here is not timing-driven (TIMING_DRIVEN=0), because the CI checks judge constraints,
# legality, supplies and scan chains, not timing closure, which make signoff judges on its own
# timing-driven build. Every step keeps its own thread count (THREADS, SYNTH_THREADS, UNIT_JOBS).
ci:
	@echo "ci: every step in $(CI_DIR), up to $(CI_JOBS) at once, global placement not timing-driven"
	rm -rf $(CI_DIR)
	@start=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=line ci-steps TIMING_DRIVEN=0 \
	  DESIGN_BUILD=$(CI_DIR)/pcal ORFS_WORK=$(CI_DIR)/flow VIEWS_DIR=$(CI_DIR)/views UNIT_DIR=$(CI_DIR)/unit \
	  FAULT_BUILD=$(CI_DIR)/faults/flow_check SIGNOFF_FUNCTION_OUT=$(CI_DIR)/signoff-function \
	  SIGNOFF_EARLY_OUT=$(CI_DIR)/signoff-early SIGNOFF_LOGIC_OUT=$(CI_DIR)/signoff-logic || status=$$?; \
	echo "ci: finished in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL, see the errors above"; exit 1; fi; \
	echo "ci: every step passed"

# The layout chain is named first so that it starts first
ci-steps: place flow-check flow-check-fault ci-power-sources ci-early ci-logic test ci-function ci-formal ci-formal-mutants

# IR feed points of signoff/pcal.toml against the placed database, and the check's fault run
ci-power-sources: $(DESIGN_BUILD)/3_place.odb
	@$(MAKE) --no-print-directory check-power-sources POWER_SOURCES_DB=$(DESIGN_BUILD)/3_place.odb CHECKS_DIR=$(CI_DIR)/checks
	@$(MAKE) --no-print-directory check-power-sources-fault POWER_SOURCES_DB=$(DESIGN_BUILD)/3_place.odb CHECKS_DIR=$(CI_DIR)/checks

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
ci-function:
	@echo "ci: sign-off function checks"
	@start=$$(date +%s); \
	status=0; \
	signoff run signoff/pcal.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT) || status=$$?; \
	echo "ci: sign-off function checks finished in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Formal proof, bounded check and cover of the FIFO reset handshake
ci-formal:
	@$(MAKE) --no-print-directory formal FORMAL_TASKS="prove bmc cover" FORMAL_DIR=$(CI_DIR)/formal

# Equivalence proofs of the surviving control mutants
ci-formal-mutants:
	@$(MAKE) --no-print-directory formal-mutants MUTANT_DIR=$(CI_DIR)/mutant-proof

# Constraints and taps on the placed database
ci-early: $(DESIGN_BUILD)/3_place.odb
	@echo "ci: early sign-off on the placed database"
	@start=$$(date +%s); \
	status=0; \
	signoff run signoff/pcal.toml --early $(DESIGN_BUILD)/3_place.odb -D build=$(DESIGN_BUILD) \
	  --out $(SIGNOFF_EARLY_OUT) || status=$$?; \
	echo "ci: early sign-off finished in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Crossings and netlist structure on the placed database
ci-logic: $(DESIGN_BUILD)/3_place.odb
	@echo "ci: crossings and structure on the placed database"
	@start=$$(date +%s); \
	status=0; \
	signoff run signoff/pcal.toml --only crossings,structure -D build=$(DESIGN_BUILD) \
	  -D odb=$(DESIGN_BUILD)/3_place.odb --out $(SIGNOFF_LOGIC_OUT) || status=$$?; \
	echo "ci: crossings and structure finished in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Show the floorplan check failing on a placed design with one macro mirrored, and on one with
# a spare gate's input freed from its tie cell
flow_check_fault = \
	rm -rf $(FAULT_BUILD)/$(1) && mkdir -p $(FAULT_BUILD)/$(1)/reports && \
	cp $(DESIGN_BUILD)/synth_stat.txt $(DESIGN_BUILD)/scan_chains.txt $(FAULT_BUILD)/$(1)/ && \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(abspath $(FAULT_BUILD)/$(1)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  SOURCE_DB=$(abspath $(DESIGN_BUILD)/3_place.odb) $(OPENROAD) tests/faults/$(1).tcl > $(FAULT_BUILD)/$(1)/fault.log 2>&1 && \
	if PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(abspath $(FAULT_BUILD)/$(1)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  $(OPENROAD) flow/flow_check.tcl > $(FAULT_BUILD)/$(1)/flow_check.log 2>&1; then \
	  echo "flow-check-fault: FAIL, the check passed $(1)"; exit 1; fi && \
	grep "flow_check: FAIL $(2)" $(FAULT_BUILD)/$(1)/flow_check.log

flow-check-fault: $(DESIGN_BUILD)/3_place.odb $(DESIGN_BUILD)/reports/flow_check.txt
	@echo "flow-check-fault: mirroring u_acc_1 in a copy of the placed design"
	$(call flow_check_fault,turn_macro,u_acc_1)
	@echo "flow-check-fault: freeing a spare gate's input in a copy of the placed design"
	$(call flow_check_fault,untie_spare,spares)
	@echo "flow-check-fault: PASS, the check refused the mirrored macro and the untied spare"
