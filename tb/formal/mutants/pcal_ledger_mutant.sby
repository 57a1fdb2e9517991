[tasks]
prove
prove_eight
reach
every_frame

[options]
prove: mode prove
prove: depth 4
prove_eight: mode prove
prove_eight: depth 4
reach: mode cover
reach: depth 60
every_frame: mode bmc
every_frame: depth 24
every_frame: expect fail
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal formal_clock.sv
prove: read_slang --top pcal_ledger_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_frame_control.sv pcal_accumulator_last_end_no_reset.sv pcal_ledger_miter.sv
# Prove and cover at eight channels too, where a close by last_end comes 55
# steps after reset. At 128 channels it comes at step 775, beyond the solver.
prove_eight: read_slang -G CHANNELS=8 --top pcal_ledger_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_frame_control.sv pcal_accumulator_last_end_no_reset.sv pcal_ledger_miter.sv
reach: read_slang -G CHANNELS=8 --top pcal_ledger_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_frame_control.sv pcal_accumulator_last_end_no_reset.sv pcal_ledger_miter.sv
every_frame: read_slang -D OUTPUTS_ONLY --top pcal_ledger_miter sdlclkp_model.sv sram_free.sv pcal_clock_gate.sv pcal_accumulator.sv pcal_frame_control.sv pcal_accumulator_last_end_every_frame.sv pcal_ledger_miter.sv
prep -top pcal_ledger_miter

[files]
formal_clock.sv
sdlclkp_model.sv
sram_free.sv
pcal_ledger_miter.sv
../../../rtl/pcal_clock_gate.sv
../../../rtl/pcal_accumulator.sv
../../../rtl/pcal_frame_control.sv
prove: ../../../build/mutant-proof/mutants/pcal_accumulator_last_end_no_reset.sv
prove_eight: ../../../build/mutant-proof/mutants/pcal_accumulator_last_end_no_reset.sv
reach: ../../../build/mutant-proof/mutants/pcal_accumulator_last_end_no_reset.sv
every_frame: ../../../build/mutant-proof/mutants/pcal_accumulator_last_end_every_frame.sv
