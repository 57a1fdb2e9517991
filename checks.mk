# Project checks beside sign-off

DESIGN_BUILD ?= build/pcal
CHECKS_DIR ?= build/checks
CHECK_DB ?= $(DESIGN_BUILD)/3_place.odb
SCAN_CHAINS ?= $(DESIGN_BUILD)/scan_chains.txt

.PHONY: check-x check-x-fault check-scan check-scan-fault power-sources power-sources-update \
  check-power-sources check-power-sources-fault

# Feed points of the IR check: the table that signoff/pcal.toml holds against the one written
# from a layout database (the floorplan's, or in CI the placed one, whose straps are the same)
POWER_SOURCES_DB ?= $(DESIGN_BUILD)/2_floorplan.odb
POWER_SOURCES_TABLE ?= $(CHECKS_DIR)/power_sources/power_sources.toml
POWER_SOURCES_FAULT ?= $(CHECKS_DIR)/power_sources_fault

power-sources: $(POWER_SOURCES_DB)
	@mkdir -p $(dir $(POWER_SOURCES_TABLE))
	POWER_SOURCES_DB=$(POWER_SOURCES_DB) POWER_SOURCES_OUT=$(POWER_SOURCES_TABLE) \
	  openroad -no_init -threads 1 -exit flow/power_sources.tcl > $(POWER_SOURCES_TABLE).log 2>&1 \
	  || { cat $(POWER_SOURCES_TABLE).log; exit 1; }
	@grep "^power_sources:" $(POWER_SOURCES_TABLE).log

# Write the table into signoff/pcal.toml, for a commit after a floorplan change
POWER_SOURCES_CONFIGS := signoff/pcal.toml
power-sources-update: power-sources
	for config in $(POWER_SOURCES_CONFIGS); do \
	  python3 scripts/power_sources.py update --config $$config --generated $(POWER_SOURCES_TABLE) || exit 1; \
	done

check-power-sources: power-sources
	@for config in $(POWER_SOURCES_CONFIGS); do \
	  python3 scripts/power_sources.py check --config $$config --generated $(POWER_SOURCES_TABLE) || exit 1; \
	done

# The same check against a copy with a stale table, which must fail
check-power-sources-fault: power-sources
	@mkdir -p $(POWER_SOURCES_FAULT)
	@python3 tests/faults/stale_power_sources.py signoff/pcal.toml $(POWER_SOURCES_FAULT)/pcal.toml
	@if python3 scripts/power_sources.py check --config $(POWER_SOURCES_FAULT)/pcal.toml \
	  --generated $(POWER_SOURCES_TABLE) > $(POWER_SOURCES_FAULT)/check.log 2>&1; then \
	  cat $(POWER_SOURCES_FAULT)/check.log; echo "check-power-sources-fault: PASS, so the check took a stale table"; \
	  exit 1; \
	fi
	@grep "power_sources: FAIL" $(POWER_SOURCES_FAULT)/check.log | head -n 4
	@echo "check-power-sources-fault: FAIL, as it must"

# Control outputs known after reset, on the RTL, the synthesized netlist and the placed netlist
check-x: $(DESIGN_BUILD)/synth.v $(CHECK_DB)
	@failed=""; \
	scripts/check_x_after_reset.sh --work $(CHECKS_DIR)/x_rtl || failed="$$failed RTL"; \
	scripts/check_x_after_reset.sh --work $(CHECKS_DIR)/x_synth $(DESIGN_BUILD)/synth.v || failed="$$failed synth.v"; \
	scripts/check_x_after_reset.sh --work $(CHECKS_DIR)/x_place $(CHECK_DB) || failed="$$failed $(notdir $(CHECK_DB))"; \
	if [ -n "$$failed" ]; then echo "check-x: FAIL on$$failed"; exit 1; fi; \
	echo "check-x: PASS"

# Run the same check on RTL with one reset removed, which must fail
check-x-fault:
	@if scripts/check_x_after_reset.sh --work $(CHECKS_DIR)/x_fault --patch tests/faults/x_missing_reset.patch; then \
	  echo "check-x-fault: PASS, so the check missed the removed reset"; \
	else \
	  echo "check-x-fault: FAIL, as it must"; exit 1; \
	fi

# Shift through every chain of the placed netlist
check-scan: $(CHECK_DB)
	@if scripts/check_scan_shift.sh --work $(CHECKS_DIR)/scan --chains $(SCAN_CHAINS) $(CHECK_DB); then \
	  echo "check-scan: PASS"; \
	else \
	  echo "check-scan: FAIL"; exit 1; \
	fi

# Shift through a netlist with two flip-flops of one chain swapped, which must fail
check-scan-fault: $(CHECK_DB)
	@mkdir -p $(CHECKS_DIR)/scan_fault
	@echo "check-scan-fault: writing the netlist of $(CHECK_DB)"
	@NETLIST_DB=$(CHECK_DB) NETLIST_FILE=$(CHECKS_DIR)/scan_fault/pcal.v \
	  openroad -no_init -threads 1 -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/scan_fault/write_netlist.log 2>&1 \
	  && python3 tests/faults/scan_swap_flops.py $(CHECKS_DIR)/scan_fault/pcal.v $(SCAN_CHAINS) \
	    $(CHECKS_DIR)/scan_fault/pcal_swapped.v \
	  || { echo "check-scan-fault: no faulty netlist, so nothing was checked"; exit 2; }
	@if scripts/check_scan_shift.sh --work $(CHECKS_DIR)/scan_fault/run --chains $(SCAN_CHAINS) \
	  $(CHECKS_DIR)/scan_fault/pcal_swapped.v; then \
	  echo "check-scan-fault: PASS, so the check missed the swapped flip-flops"; \
	else \
	  echo "check-scan-fault: FAIL, as it must"; exit 1; \
	fi

# Power of a sign-off run by group and by unit, from its per-instance table
POWER_ACCOUNT_RUN ?= build/signoff/pcal
POWER_ACCOUNT_FAULT ?= $(CHECKS_DIR)/power_account_fault

.PHONY: power-account power-account-fault
power-account:
	python3 scripts/power_account.py $(POWER_ACCOUNT_RUN)

# Drop one unit's lines from a copy of the table, which the account must refuse
power-account-fault:
	@echo "power-account-fault: dropping u_fft's combinational lines in a copy of $(POWER_ACCOUNT_RUN)"
	rm -rf $(POWER_ACCOUNT_FAULT)
	mkdir -p $(POWER_ACCOUNT_FAULT)/power
	cp $(POWER_ACCOUNT_RUN)/report.json $(POWER_ACCOUNT_FAULT)/
	cp $(POWER_ACCOUNT_RUN)/power/clocks.log $(POWER_ACCOUNT_RUN)/power/power.log $(POWER_ACCOUNT_FAULT)/power/
	grep -v -E '^u_fft/_[0-9]+_\s' $(POWER_ACCOUNT_RUN)/power/instances.tsv > $(POWER_ACCOUNT_FAULT)/power/instances.tsv
	if python3 scripts/power_account.py $(POWER_ACCOUNT_FAULT) > $(POWER_ACCOUNT_FAULT)/account.log 2>&1; then \
	  echo "power-account-fault: FAIL, the account took a table with lines missing"; exit 1; fi
	grep "report.json" $(POWER_ACCOUNT_FAULT)/account.log
	@echo "power-account-fault: PASS, the account refused the short table"
