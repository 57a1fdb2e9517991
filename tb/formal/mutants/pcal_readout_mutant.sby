[tasks]
prove
prove_bit0
reach
then_bit0

[options]
prove: mode prove
prove: depth 6
prove_bit0: mode prove
prove_bit0: depth 6
reach: mode cover
reach: depth 24
then_bit0: mode bmc
then_bit0: depth 40
then_bit0: expect fail
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal formal_clock.sv
prove: read_slang --top pcal_readout_miter sdlclkp_model.sv pcal_clock_gate.sv pcal_readout.sv pcal_readout_slots_else_bit7.sv pcal_readout_miter.sv
prove_bit0: read_slang -D SLOT_FLIP=8'h01 --top pcal_readout_miter sdlclkp_model.sv pcal_clock_gate.sv pcal_readout.sv pcal_readout_slots_else_bit0.sv pcal_readout_miter.sv
reach: read_slang --top pcal_readout_miter sdlclkp_model.sv pcal_clock_gate.sv pcal_readout.sv pcal_readout_slots_else_bit7.sv pcal_readout_miter.sv
then_bit0: read_slang -D OUTPUTS_ONLY -D SHORT_PACKET --top pcal_readout_miter sdlclkp_model.sv pcal_clock_gate.sv pcal_readout.sv pcal_readout_slots_then_bit0.sv pcal_readout_miter.sv
prep -top pcal_readout_miter

[files]
formal_clock.sv
sdlclkp_model.sv
pcal_readout_miter.sv
../../../rtl/pcal_clock_gate.sv
../../../rtl/pcal_readout.sv
prove: ../../../build/mutant-proof/mutants/pcal_readout_slots_else_bit7.sv
prove_bit0: ../../../build/mutant-proof/mutants/pcal_readout_slots_else_bit0.sv
reach: ../../../build/mutant-proof/mutants/pcal_readout_slots_else_bit7.sv
then_bit0: ../../../build/mutant-proof/mutants/pcal_readout_slots_then_bit0.sv
