reset-handshake: the crossings' reset handshake (RTL change after freeze)
=========================================================================

Reason
------

Design review finding 21: a reset of one domain alone asserted the far side
of each FIFO asynchronously, through the other domain's reset synchronizer,
beside ``pcal_config``, ``pcal_readout`` and the stream ports, which stayed out
of reset. A reset edge near their clock edge could leave their state
inconsistent. A synchronized assertion of the peer reset had been tried and
let the Gray pointers jump before the peer saw the reset, which delivered
stale words. This is the first change to ``rtl/`` since the freeze at c1eb89f.

Change
------

A reset now clears its own domain only. Each side of the command FIFO and the
result FIFO has a request and an acknowledge flag, seen by the other side
through two-flip-flop synchronizers. The reset sets the near side's request
and closes its port while its Gray pointer keeps its value. The far side
closes, clears its pointers in its own clock and acknowledges. After the
release the near side clears its pointers, withdraws its request, and reopens
once the far side has dropped its acknowledge. The elastic buffer runs its
restart handshake in both directions, so ``core_rst_n`` no longer resets the
capture or the write side. Every reset must be held for at least 160 ns with
all three clocks running. The interface document (section Resets) gives the
sequence, the minimum length and the time until each port transfers again.

Checks run
----------

============================================  =========================================
Check                                         Result
============================================  =========================================
Unit benches (``make unit``)                  18 of 18 pass
FIFO bench: each reset alone and both         pass, 385,708 words, 2,635 resets, at
together, swept at half-cycle steps over a    16/12.5, 12.5/16 ns and a random pair of
transfer, a second reset over each handshake  periods, recovery within its bound
FIFO bench with the pointers given back an    fails ("read word N after N"), as it must
asynchronous reset
Stream bench with the old ``s_axis_tready``   fails, as it must
``check_x_after_reset.sh`` on the RTL         pass
Formal (``make formal``, ``tb/formal``)       at the time of the change not finished:
                                              bounded check clean to step 62 (smtbmc)
                                              and 66 (abc bmc3), pdr proved 1 of 3
                                              assertions; a one-step reset pulse gave
                                              a counterexample, so the specification
                                              forbids resets shorter than 160 ns
Formal, with invariants added later           proved: k-induction at depth 3 with
                                              auxiliary invariants, bounded check
                                              clean to 72 steps, cover reached at
                                              step 67; fails on a copy with a binary
                                              write pointer and on one without the
                                              read hold
============================================  =========================================

The first formal run also found the reason for the minimum length: with a
reset of one cycle the near side could take an acknowledge left over from an
earlier handshake and reopen while the far side was still clearing. The
elastic buffer bench caught a stale read at the start of a refill, which the
design then fixed by starting only once the writer is seen writing again.

None of the simulations model metastability. The top-level testbench runs for
the handshake are recorded with the design review (finding 21 and the rows
after it).
