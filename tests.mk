# Unit, model and case checks

# Keep the including makefile's default goal
tests_default_goal := $(.DEFAULT_GOAL)

.PHONY: test unit unit-runs model formal cases-check

UNIT_DIR := build/unit
UNIT_JOBS := 4
UNIT_TIMEOUT := 1200
UNIT_CHANNELS := 64 128 256
UNIT_TONES := 64-32 64-56
UNIT_OVERRUN_TONES := 64-60 64-64
UNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
UNIT_KIT := $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v $(UNIT_SRAM_MODEL)

# Benches and their runs
# A bench with a CHANNELS parameter runs at every channel count in <bench>/<channels>, any
# other bench once in <bench>. A bench that reads the tone slot vectors also runs at each
# <channels>-<tones> of UNIT_TONES in <bench>/<channels>-<tones>. Each bench's own
# declarations say which vectors it reads.
# Above 56 tones at 64 channels the shortest integration can abandon a readout. The sizes
# of UNIT_OVERRUN_TONES therefore run only the benches that expect it, the back-end bench
# (it reads each packet's allowed outcome from acc_readout.hex) and the readout bench. The
# accumulator bench reads every bank to its end and does not run them.
unit_benches_with = $(sort $(basename $(notdir $(shell grep -lE '$(1)' tb/unit/*_tb.sv))))
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
UNIT_SIZED := $(call unit_benches_with,^\s*parameter\s+int\s+CHANNELS\b)
UNIT_BACKEND := $(call unit_benches_with,^\s*parameter\s+string\s+VECTORS\b)
UNIT_TONED := $(call unit_benches_with,(acc|ro)_slots\.hex)
UNIT_OVERRUN := $(call unit_benches_with,(acc_readout|ro_slots)\.hex)
UNIT_DSP := $(call unit_benches_with,"vectors=%s")
unit_sizes_of = $(UNIT_CHANNELS) $(if $(filter $(1),$(UNIT_TONED)),$(UNIT_TONES)) \
  $(if $(filter $(1),$(UNIT_OVERRUN)),$(UNIT_OVERRUN_TONES))
UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(if $(filter $(bench),$(UNIT_SIZED)),$(addprefix $(bench)/,$(call unit_sizes_of,$(bench))),$(bench)))
UNIT_VERDICTS := $(UNIT_RUNS:%=$(UNIT_DIR)/%/verdict)

unit_bench = $(firstword $(subst /, ,$(1)))
unit_size = $(or $(word 2,$(subst /, ,$(1))),128)
unit_channels = $(firstword $(subst -, ,$(call unit_size,$(1))))
size_text = $(firstword $(subst -, ,$(1))) channels$(if $(word 2,$(subst -, ,$(1))), and $(word 2,$(subst -, ,$(1))) tones)
unit_name = $(if $(word 2,$(subst /, ,$(1))),$(call unit_bench,$(1)) at $(call size_text,$(call unit_size,$(1))),$(1))
unit_runs_of = $(filter $(1) $(1)/%,$(UNIT_RUNS))

# Verilator options
# The kit's cell models need FUNCTIONAL and a zero unit delay, and the RTL modules are found
# in rtl/ by file name, so that every bench reads only the units below it.
UNIT_VERILATOR := verilator --binary --timing -j 1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=\#0 -y rtl +libext+.sv
UNIT_SOURCES := $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v $(UNIT_DIR)/sram_quiet.v

unit_parameters = $(if $(filter $(call unit_bench,$(1)),$(UNIT_SIZED)),-GCHANNELS=$(call unit_channels,$(1))) \
  $(if $(filter $(call unit_bench,$(1)),$(UNIT_BACKEND)),-GVECTORS='"$(abspath $(UNIT_DIR)/vectors/backend/$(call unit_size,$(1)))"')
unit_plusargs = $(if $(filter $(call unit_bench,$(1)),$(UNIT_DSP)),+vectors=$(abspath $(UNIT_DIR)/vectors/dsp))

# Run every bench, then count the verdicts
# Verdicts and vector stamps are removed first, so that a run that cannot start is counted
# as failed rather than passing on an old verdict.
unit:
	@start=$$(date +%s); \
	for file in $(UNIT_KIT); do \
	  [ -f "$$file" ] || echo "unit: missing kit model $$file (is PDK_ROOT set?)"; \
	done; \
	mkdir -p $(UNIT_DIR); \
	rm -f $(UNIT_VERDICTS) $(UNIT_DIR)/vectors/*.done $(UNIT_DIR)/vectors/backend/*.done; \
	echo "unit: $(words $(UNIT_RUNS)) runs of $(words $(UNIT_BENCHES)) benches, $(UNIT_JOBS) jobs, logs in $(UNIT_DIR)"; \
	$(MAKE) --no-print-directory --output-sync=line -k -j$(UNIT_JOBS) -f $(firstword $(MAKEFILE_LIST)) unit-runs || true; \
	passed=0; \
	failed=0; \
	for run in $(UNIT_RUNS); do \
	  verdict=$$(cat $(UNIT_DIR)/$$run/verdict 2>/dev/null || echo "not run, see the errors above"); \
	  if [ "$$verdict" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "unit: failed $$run ($$verdict)"; \
	  fi; \
	done; \
	echo "unit: finished in $$(( $$(date +%s) - start )) s"; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

unit-runs: $(UNIT_VERDICTS)

# Copy the SRAM model with its access messages off
$(UNIT_DIR)/sram_quiet.v: $(UNIT_SRAM_MODEL)
	@mkdir -p $(@D)
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	@grep -q 'parameter VERBOSE = 0 ;' $@.new || { echo "unit: VERBOSE not found in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Generate vectors
$(UNIT_DIR)/vectors/dsp.done: tb/unit/gen_dsp_vectors.py
	@echo "unit: writing filter and FFT vectors"
	@rm -rf $(UNIT_DIR)/vectors/dsp
	@mkdir -p $(UNIT_DIR)/vectors
	@python3 $< --out $(UNIT_DIR)/vectors/dsp > $(UNIT_DIR)/vectors/dsp.log 2>&1 || { cat $(UNIT_DIR)/vectors/dsp.log; exit 1; }
	@touch $@

$(UNIT_DIR)/vectors/backend/%.done: tb/unit/gen_backend_vectors.py
	@echo "unit: writing back-end vectors for $(call size_text,$*)"
	@rm -rf $(UNIT_DIR)/vectors/backend/$*
	@mkdir -p $(@D)
	@python3 $< --channels $(firstword $(subst -, ,$*)) $(addprefix --tones ,$(word 2,$(subst -, ,$*))) --out $(@D) \
	  > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	@touch $@

$(foreach bench,$(UNIT_DSP),$(foreach run,$(call unit_runs_of,$(bench)),$(eval $(UNIT_DIR)/$(run)/verdict: $(UNIT_DIR)/vectors/dsp.done)))
$(foreach bench,$(UNIT_BACKEND),$(foreach run,$(call unit_runs_of,$(bench)),$(eval $(UNIT_DIR)/$(run)/verdict: $(UNIT_DIR)/vectors/backend/$(call unit_size,$(run)).done)))

# Build and run one bench
# The recipe always succeeds and leaves PASS or the reason for a failure in the verdict file.
# A run passes on a zero exit status, a PASS line, and no FAIL, ERROR or Verilator error line.
$(UNIT_VERDICTS): $(UNIT_DIR)/%/verdict: $(UNIT_DIR)/sram_quiet.v
	@echo "unit: building $(call unit_name,$*)"
	@mkdir -p $(@D); \
	start=$$(date +%s); \
	if ! $(UNIT_VERILATOR) --top-module $(call unit_bench,$*) $(call unit_parameters,$*) -Mdir $(@D) -o sim \
	    $(UNIT_SOURCES) tb/unit/$(call unit_bench,$*).sv > $(@D)/build.log 2>&1; then \
	  echo "build error" > $@; \
	  echo "unit: $(call unit_name,$*) FAIL, build error (see $(@D)/build.log):"; \
	  if grep -q '^%Error' $(@D)/build.log; then \
	    grep -m 20 '^%Error' $(@D)/build.log | sed 's/^/    /' || true; \
	  else \
	    tail -20 $(@D)/build.log | sed 's/^/    /'; \
	  fi; \
	  exit 0; \
	fi; \
	status=0; \
	timeout $(UNIT_TIMEOUT) $(@D)/sim $(call unit_plusargs,$*) > $(@D)/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  reason="timed out after $(UNIT_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then \
	  reason="exit status $$status"; \
	elif grep -qE 'FAIL|ERROR|%Error|%Fatal' $(@D)/run.log; then \
	  reason="failure lines"; \
	elif ! grep -qE '^PASS( $(call unit_bench,$*)|$$)' $(@D)/run.log; then \
	  reason="no PASS line"; \
	else \
	  reason=""; \
	fi; \
	if [ -z "$$reason" ]; then \
	  echo PASS > $@; \
	  echo "unit: $(call unit_name,$*) PASS ($$seconds s)"; \
	else \
	  echo "$$reason" > $@; \
	  echo "unit: $(call unit_name,$*) FAIL, $$reason ($$seconds s, $(@D)/run.log):"; \
	  { grep -m 20 -E 'FAIL|ERROR|%Error|%Fatal' $(@D)/run.log || true; tail -8 $(@D)/run.log; } | sed 's/^/    /'; \
	fi

# Top-level testbench at 256 channels
# The sign-off bench runs pcal_tb at its default of 128 channels, so the tests that need 256 run
# here, one simulation each, on a copy of the bench whose block takes the bench's CHANNELS. The testbench's initial process compiles to one very large function,
# which takes the compiler minutes at -O1, so the fast classes are built without optimization.
BENCH_256_DIR := build/bench-256
BENCH_256_TESTS := realigned_latency frames_cut_change frames_restart_change two_cut_frames bound_one_cut \
  restart_frame_end restart_first_read
BENCH_256_TIMEOUT := 300
BENCH_256_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY=\#0 -y rtl +libext+.sv --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0

.PHONY: bench-256

$(BENCH_256_DIR)/sim: tb/pcal_tb.sv tb/pcal_tb_axis_checker.sv $(wildcard rtl/*.sv) $(UNIT_DIR)/sram_quiet.v
	@echo "bench-256: building pcal_tb at 256 channels"
	@rm -f $@
	@mkdir -p $(@D)
	@sed 's/^  pcal dut ($$/  pcal #(.CHANNELS (CHANNELS)) dut (/' tb/pcal_tb.sv > $(@D)/pcal_tb.sv
	@grep -q '^  pcal #(.CHANNELS (CHANNELS)) dut ($$' $(@D)/pcal_tb.sv \
	  || { echo "bench-256: the block instance of tb/pcal_tb.sv was not found"; exit 1; }
	@$(BENCH_256_VERILATOR) --top-module pcal_tb -GCHANNELS=256 -Mdir $(@D) -o sim $(UNIT_SOURCES) \
	  tb/pcal_tb_axis_checker.sv $(@D)/pcal_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '^%Error' $(@D)/build.log || tail -20 $(@D)/build.log; echo "bench-256: build error"; exit 1; }

# Run each test, which passes on a last line of BENCH PASS and no failure line
bench-256: $(BENCH_256_DIR)/sim
	@failed=""; \
	for test in $(BENCH_256_TESTS); do \
	  log=$(BENCH_256_DIR)/$$test.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(BENCH_256_TIMEOUT) $(BENCH_256_DIR)/sim +test=$$test +period_ns=12.5 > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    reason="timed out after $(BENCH_256_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then \
	    reason="exit status $$status"; \
	  elif grep -qE 'BENCH FAIL|ERROR|%Error|%Fatal' $$log; then \
	    reason="failure lines"; \
	  elif [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    reason="no BENCH PASS at the end"; \
	  else \
	    reason=""; \
	  fi; \
	  if [ -z "$$reason" ]; then \
	    echo "bench-256: $$test PASS ($$seconds s)"; \
	  else \
	    failed="$$failed $$test"; \
	    echo "bench-256: $$test FAIL, $$reason ($$seconds s, $$log):"; \
	    { grep -m 20 -E 'BENCH FAIL|ERROR|%Error|%Fatal' $$log || true; tail -4 $$log; } | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "bench-256: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "bench-256: $(words $(BENCH_256_TESTS)) tests passed"

# Reference model
model:
	@echo "model: python3 -m pytest -q model/test_model.py"
	@python3 -m pytest -q model/test_model.py

# Reset handshake of the clock crossing FIFO
# The cover run shows a read after a reset, and the bounded run checks every
# trace up to the depth in the proof file. The prove task adds the unbounded
# proof (make formal FORMAL_TASKS=prove).
FORMAL_DIR := build/formal
FORMAL_TASKS := cover bmc
formal:
	@mkdir -p $(FORMAL_DIR)
	@for task in $(FORMAL_TASKS); do \
	  echo "formal: pcal_async_fifo $$task"; \
	  ( cd tb/formal && sby -f -d $(abspath $(FORMAL_DIR))/fifo_$$task pcal_async_fifo.sby $$task ) > $(FORMAL_DIR)/fifo_$$task.log 2>&1 \
	    || { tail -5 $(FORMAL_DIR)/fifo_$$task.log; echo "formal: $$task FAIL"; exit 1; }; \
	  grep -E 'summary|DONE' $(FORMAL_DIR)/fifo_$$task.log | tail -3; \
	done

# Equivalence of the surviving control mutants
# Each mutant is a patched copy of its unit under build/, and each proof holds
# it against the unchanged unit on the same inputs. The accumulator's last_end
# is compared at the ledger that reads it, so that proof pairs each accumulator
# with its own frame control. The tasks that sby expects to fail show that the
# same comparison catches a mutant that does differ.
MUTANT_DIR := build/mutant-proof
# The proof files name the mutant copies by this path, whatever MUTANT_DIR is
MUTANT_SOURCES := build/mutant-proof/mutants
MUTANT_PROOFS := readout:prove readout:prove_bit0 readout:reach readout:then_bit0 \
  ledger:prove ledger:prove_eight ledger:reach ledger:every_frame

.PHONY: formal-mutants
formal-mutants:
	@mkdir -p $(MUTANT_DIR) $(MUTANT_SOURCES)
	@python3 tb/formal/mutants/make_mutants.py --out $(MUTANT_SOURCES)
	@for proof in $(MUTANT_PROOFS); do \
	  unit=$${proof%%:*}; \
	  task=$${proof#*:}; \
	  echo "formal-mutants: pcal_$$unit $$task"; \
	  ( cd tb/formal/mutants && sby -f -d $(abspath $(MUTANT_DIR))/$${unit}_$$task pcal_$${unit}_mutant.sby $$task ) > $(MUTANT_DIR)/$${unit}_$$task.log 2>&1 \
	    || { tail -5 $(MUTANT_DIR)/$${unit}_$$task.log; echo "formal-mutants: $$unit $$task FAIL"; exit 1; }; \
	  grep -E 'summary: (Elapsed clock|successful|engine|  failed|  reached)|DONE' $(MUTANT_DIR)/$${unit}_$$task.log | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'; \
	done

# Committed test cases against the generator
cases-check:
	@echo "cases-check: regenerating tests/cases into $(UNIT_DIR)/cases"
	@rm -rf $(UNIT_DIR)/cases
	@mkdir -p $(UNIT_DIR)
	@python3 model/gen_cases.py $(UNIT_DIR)/cases > $(UNIT_DIR)/cases.log 2>&1 || { cat $(UNIT_DIR)/cases.log; exit 1; }
	@sed 's/^/    /' $(UNIT_DIR)/cases.log
	@if diff -rq tests/cases $(UNIT_DIR)/cases > $(UNIT_DIR)/cases.diff; then \
	  echo "cases-check: tests/cases matches model/gen_cases.py"; \
	else \
	  echo "cases-check: tests/cases differs from model/gen_cases.py:"; \
	  sed 's/^/    /' $(UNIT_DIR)/cases.diff; \
	  exit 1; \
	fi

# Every check, each run even when an earlier one fails
test:
	@failed=""; \
	for target in unit model cases-check bench-256; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "test: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "test: unit, model, cases-check and bench-256 passed"

.DEFAULT_GOAL := $(tests_default_goal)
