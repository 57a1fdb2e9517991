[tasks]
bmc
prove
cover

[options]
bmc: mode bmc
bmc: depth 72
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 80
multiclock on

[engines]
bmc: abc bmc3
prove: smtbmc yices
cover: smtbmc yices

[script]
# Read with slang, since the invariants name signals inside the FIFO.
# Flip-flops on a gclk wire become one-step registers, and the mark that
# formalff leaves on that wire is dropped before the flow's own formalff.
read_slang pcal_sync_formal.sv pcal_reset_sync.sv pcal_async_fifo.sv pcal_async_fifo_formal.sv --top pcal_async_fifo_formal
hierarchy -top pcal_async_fifo_formal
proc
formalff -clk2ff a:gclk %co:+[CLK]
setattr -unset replaced_by_gclk a:replaced_by_gclk
prep -top pcal_async_fifo_formal

[files]
pcal_sync_formal.sv
../../rtl/pcal_reset_sync.sv
../../rtl/pcal_async_fifo.sv
pcal_async_fifo_formal.sv
