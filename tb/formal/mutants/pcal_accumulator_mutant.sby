[tasks]
prove
reach
no_tag_rule
never

[options]
prove: mode prove
prove: depth 24
reach: mode cover
reach: depth 30
no_tag_rule: mode bmc
no_tag_rule: depth 30
no_tag_rule: expect fail
never: mode bmc
never: depth 30
never: expect fail
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal formal_clock.sv
prove: read_slang --top pcal_accumulator_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_accumulator_run_bank_always.sv pcal_accumulator_miter.sv
reach: read_slang --top pcal_accumulator_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_accumulator_run_bank_always.sv pcal_accumulator_miter.sv
no_tag_rule: read_slang -D FREE_TAG -D OUTPUTS_ONLY --top pcal_accumulator_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_accumulator_run_bank_always.sv pcal_accumulator_miter.sv
never: read_slang -D OUTPUTS_ONLY --top pcal_accumulator_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_accumulator_run_bank_never.sv pcal_accumulator_miter.sv
prep -top pcal_accumulator_miter

[files]
formal_clock.sv
sdlclkp_model.sv
sram_free.sv
pcal_accumulator_miter.sv
../../../rtl/pcal_clock_gate.sv
../../../rtl/pcal_accumulator.sv
prove: ../../../build/mutant-proof/mutants/pcal_accumulator_run_bank_always.sv
reach: ../../../build/mutant-proof/mutants/pcal_accumulator_run_bank_always.sv
no_tag_rule: ../../../build/mutant-proof/mutants/pcal_accumulator_run_bank_always.sv
never: ../../../build/mutant-proof/mutants/pcal_accumulator_run_bank_never.sv
