readout-fifo-reset: dropped count and responses at a result FIFO reset (RTL changes after freeze)
=================================================================================================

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

- A response whose first word waited in the write register when the FIFO
  closed was lost, where the same section says that a response is sent after
  the reset unless its first word had already entered the result FIFO. This
  was first found by reading the RTL. The readout takes the word from the
  command side as it loads the register, cleared the register's valid flag at
  the reset and then discarded the rest of the response. A directed reset
  added to the readout bench found it at every size::

      ERROR: response 13000046 lost in the FIFO reset that found its first word in the write register

Change
------

At a FIFO reset, ``rtl/pcal_readout.sv`` counts a packet whose plain trailer
is still in the write register, and counts no packet whose trailer is an
overrun trailer, in the register or still in the readout, since that packet
was counted when it was closed (commits 5e288d3 and 47a29cf).

When the FIFO closes in ``RESPONSE`` after the response's first commit, with
the register's valid flag still set, the readout now keeps that flag through
the reset and stays in ``RESPONSE`` (commit 6411eb9). The word enters the
FIFO once it reopens, and the second word follows. A response has two words,
so in that state the register holds the first one. The readout discards the
rest of a response only when its first word has left the register. Nothing
else of the readout changed.

Checks run
----------

The readout bench's vectors end with four directed FIFO resets, each while
the FIFO is held full. After the vectors the bench holds the stream and adds
three FIFO resets of its own with a response at the write register: eight
responses fill the FIFO, so the first word of a ninth waits in the register.
In the third, the bench offers the response's last word only after the
reset. The bench prints how many of each case it reached and fails if one
was not reached. Each cell gives the result at 64, 128 and 256 channels and
at 64 channels with 32 and 56 tones.

======================================================  ==================  ==================  ==================  ==================
Directed case                                           RTL before 5e288d3  5e288d3             47a29cf             6411eb9
======================================================  ==================  ==================  ==================  ==================
Plain trailer in the write register, counted once       fails (dropped 0)   passes              passes              passes
Plain trailer just entered the FIFO, not counted        passes              passes              passes              passes
Overrun trailer in the write register, counted once     passes              passes              passes              passes
Overrun trailer still in the readout, counted once      fails (dropped 2)   fails (dropped 2)   passes              passes
Response's first word in the write register, sent       fails (lost)        fails (lost)        fails (lost)        passes
Response's last word in the write register, lost        passes              passes              passes              passes
Response's first word in the FIFO, last not offered,    passes              passes              passes              passes
lost
======================================================  ==================  ==================  ==================  ==================

The response cases were run on the first two columns' RTL with the current
bench, in copies that were not committed.

A copy of 5e288d3 without the overrun exception in the write register count
fails the third case at every size (``event 26 header dropped 2, expected
1``), and a copy that counts without looking at the register's valid flag
fails the second at 64 channels and 32 tones (``event 24 header dropped 12,
expected 0``), so each part of the condition has a case that needs it.

The response change has three terms in its condition and two uses of it.
Copies of 6411eb9 with one part removed each fail at every size:

======================================================  ======================================================
Part removed from 6411eb9                               First error, the same case at every size
======================================================  ======================================================
``state == RESPONSE``                                   plain trailer in the write register, kept and sent
                                                        after the reset (``packet starts with f8000010``),
                                                        and already at the first FIFO reset of the vectors
``response_started``                                    response's last word in the write register, sent
                                                        alone (``packet starts with 004fffb0`` at 128)
``fifo_valid``                                          response's first word in the FIFO, sent again
                                                        (``response 13000051 sent after the FIFO reset
                                                        that found its first word in the FIFO``)
stay in ``RESPONSE``                                    response's first word in the write register
                                                        (``response 13000046 lost``)
keep the valid flag                                     the same
======================================================  ======================================================

The condition needs both the state and the flag, so a copy without either
use loses the other one cycle into the reset as well, and the whole response
is lost.

======================================================  ======================  ======================
Check at 6411eb9                                        Result                  Time
======================================================  ======================  ======================
``make unit``                                           30 of 30 pass           111 s
``signoff run --only`` with lock, design, bench,        PARTIAL, all five pass  3 min 25 s
coverage and mutants                                    with the same two
                                                        survivors (95 and 100)
``make formal-mutants``                                 every task as expected  3 min 33 s
``make formal``                                         cover and bmc pass      47 s
======================================================  ======================  ======================

Coverage of the top-level testbench fell from 2013 of 2015 lines and 1172 of
1174 branches at 47a29cf to 2012 of 2016 and 1172 of 1176. The new misses
are the ``DISCARD`` state and its entry::

    rtl/pcal_readout.sv:284  pcal_readout  if         if (resp_valid && resp_data[32]) begin
    rtl/pcal_readout.sv:347  pcal_readout  cond_then  state_next = response_started ? DISCARD : BOUNDARY;

The command side offers a response's second word in the cycle after its
first, and the register takes it as the first word leaves. In the block the
register is therefore never empty in ``RESPONSE`` after the first commit, and
``DISCARD`` cannot be reached. Before the change it was entered exactly in
the case that is now kept. The state is left in, because the readout
must still drop a response whose source pauses between its words, and the
readout bench's third response case reaches it.

The layout was rebuilt from 47a29cf in run route-13, which predates 6411eb9,
and from 6411eb9 in run route-14, the layout of release 1.2.
