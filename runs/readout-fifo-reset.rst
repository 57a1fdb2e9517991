readout-fifo-reset: dropped count at a result FIFO reset (RTL change after freeze)
==================================================================================

Reason
------

Two new unit-bench cases found the readout's ``dropped`` count wrong when the
core side of the result FIFO closes at an ``fmt_rst_n`` while the FIFO is
full. The interface document (``fmt_rst_n`` alone, and Result readout) says
that a result packet being read out is abandoned and counted in ``dropped``,
that packets already in the FIFO are lost and not counted, and that a packet
ends once its last word has entered the result FIFO. Every word leaves the
readout through its own write register, and the readout judged a packet by
its state machine alone, which returns to its boundary state once the
trailer is loaded into that register.

- The readout bench at 64 channels and 32 tones, a new run, reset the FIFO
  while a plain trailer waited in the write register. The packet was lost and
  not counted::

      ERROR: event 13 header dropped 0, expected 1

- Directed FIFO resets added to the readout bench then found the opposite
  fault, at every size and in the RTL before the first change as well: a
  packet that the next integration's ``done`` had closed early was counted
  then and again when the FIFO closed before its overrun trailer had left the
  readout::

      ERROR: event 29 header dropped 2, expected 1 after a FIFO reset with an overrun trailer waiting in the readout

Change
------

At a FIFO reset, ``rtl/pcal_readout.sv`` counts a packet whose plain trailer
is still in the write register, and counts no packet whose trailer is an
overrun trailer, in the register or still in the readout, since that packet
was counted when it was closed (commits 5e288d3 and 47a29cf). Nothing else of
the readout changed.

Checks run
----------

The readout bench's vectors end with four directed FIFO resets, each while
the FIFO is held full. The bench prints how many of each it reached and
fails if one was not reached.

=====================================================  ======================  ======================  ======================
Directed case                                          RTL before 5e288d3      5e288d3                 47a29cf
=====================================================  ======================  ======================  ======================
Plain trailer in the write register, counted once      fails (dropped 0)       passes                  passes
Plain trailer just entered the FIFO, not counted       passes                  passes                  passes
Overrun trailer in the write register, counted once    passes                  passes                  passes
Overrun trailer still in the readout, counted once     fails (dropped 2)       fails (dropped 2)       passes
=====================================================  ======================  ======================  ======================

A copy of 5e288d3 without the overrun exception in the write register count
fails the third case at every size (``event 26 header dropped 2, expected
1``), and a copy that counts without looking at the register's valid flag
fails the second at 64 channels and 32 tones (``event 24 header dropped 12,
expected 0``), so each part of the condition has a case that needs it.

=====================================================  ======================  ======================
Check at 47a29cf                                       Result                  Time
=====================================================  ======================  ======================
``make unit``                                          30 of 30 pass           20 s incremental
``signoff run --only lock,design,bench,coverage,       PARTIAL, all five pass  4 min 30 s
mutants``                                              with the same two
                                                       survivors (95 and 100)
``make formal-mutants`` (at 5e288d3)                   every task as expected  4 min 15 s
=====================================================  ======================  ======================

Not changed, and found by reading the RTL against the same section: a
response whose first word waits in the write register when the FIFO closes
is lost, where the document says that a response is sent after the reset
unless its first word had already entered the result FIFO. The readout takes
the word from the command side as it loads the register, so it cannot send it
again. No bench reaches this case, and it is listed in the README.

The layout was rebuilt from 47a29cf in run route-13.
