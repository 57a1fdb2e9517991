integration-ledger: values that travel with each integration
=============================================================

Release 1.4's RTL, with ``CONTROL.swap_iq`` applied, was run against the
interface specification at 128 and 256 channels, and four defects came out
of one cause. The values that belong to an integration (sequence number,
``INTEGRATION_FRAMES``, latency, and the end of the integration itself) were
kept at the read port or at the accumulator and paired with the readout by
time. At 256 channels the sample path (about 296 cycles) is longer than a
frame, and the FFT drops every frame that a realignment or buffer restart
cuts, so a later integration can start, and even end, before an earlier one's
packet is built.

What was wrong
--------------

1. ``pcal_readout`` cleared the sequence number on ``ARM`` and copied it when
   the accumulator reported an integration done, so an ``ARM`` after a
   ``STOP`` renumbered the last packet of the old run.
2. ``pcal_frame_control`` ran one latency counter, restarted at every
   integration start and stopped by the next first write, whichever
   integration that write belonged to. After a realignment in the last frame
   of an integration the next one reported ``45 - p`` cycles.
3. ``INTEGRATION_FRAMES`` was latched when an integration ended at the read
   port and copied when the accumulator reported it done, by which time a
   short next integration had overwritten it.
4. The accumulator learned of an integration only from frames that reached
   it, so an integration whose every frame was cut had no packet, and every
   later packet was numbered one lower.
5. An integration whose last frame was cut ended only when a frame of another
   integration reached the accumulator, about ``p + 296`` cycles after the
   cut, which left its packet 3.2 us where the bound promises 6.7 us.
6. The hold-buffer account followed only ``holdN`` cells to a port, but every
   port has a ``buf_4`` from the resize stage, so an input-side chain was
   counted by its load.

What was changed
----------------

``pcal_frame_control`` now keeps a ledger of up to four integrations. An
entry is made when an integration starts at the read port, with its sequence
number, ``INTEGRATION_FRAMES``, bank, flags (unsettled, fault, restart, each
given to the integration whose frame the event cut) and start time. The
accumulator only reports writes, complete frames, last bins and first writes.
Entries close in order: at the write of the last bin when the last frame is
emitted, otherwise 72 cycles after the event that cut the last frame or its
emission (an event at positions 1 to ``CHANNELS`` - 2 of the frame that
follows). The writes and complete frames counted between two closes belong
to the closing integration, which is invalid when it has fewer complete
frames than its ``INTEGRATION_FRAMES``. The FFT's carrying of events from
dropped frames into the next emitted one is gone, and the tag is 8 bits
from the filter to the accumulator.

The early close moved the next done ahead of the end of the packet before
it, which the old rule (abandon the running readout at the next done) turned
into a lost valid packet. The readout now keeps a closed integration waiting
while the packet before it is sent, and abandons a packet only when the
accumulator announces a write to its bank (four cycles ahead) while slots
are left to read. A waiting integration that a newer one replaces is dropped
and counted.

``flow/report_timing.tcl`` counts a hold chain that ends at a port buffer as
I/O. Its figures come from the new layout (run route-17).

Tests
-----

The top-level testbench has eight directed tests, one or more per defect,
written from the specification. On the RTL before the mend (bc86f37) each
failed as described above, for example::

   integration 1 of the run stopped before the ARM: header word 0 20001800, expected 20001801
   integration 4 after a 1PPS at position 1 of the previous one's last frame: word 3 0100002c, expected 0100012d
   integration 0, cut by a 1PPS at position 1 of integration 1: word 1 00000002, expected 00000006
   integration 5, every frame cut by a 1PPS: header 28002805 lacks invalid and the fault bit
   integration 2, 1PPS at position 1 of integration 3: packet 28005002 has 211 words and complete 0, expected 245 words of 80 tones

After the mend all eight pass: ``arm_after_stop``, ``four_cut_frames`` and
``bound_three_cuts`` in the sign-off bench at 128 channels, and
``realigned_latency``, ``frames_cut_change``, ``frames_restart_change``,
``two_cut_frames`` and ``bound_one_cut`` in ``make bench-256``, which builds
the testbench at 256 channels. The sign-off bench's twelve runs pass, 11 s of
simulation in all.

Two existing top-level tests assumed the old behaviour and were brought to
the specification. ``test_overrun`` now checks that a held packet whose slots
are all read completes, that a waiting integration replaced by a newer one is
dropped and counted, and that a 40-tone packet whose bank is written before
its slots are read ends with an overrun trailer. The window attribution of
the result checker places the early packet of an integration whose last
frame is cut at its early close. Each changed check was seen to fail on a
scratch copy of the RTL with the rule broken (claims ignored, a waiting
integration replaced silently, the close delay at 100 cycles, the old
abandonment).

The unit benches were rewritten for the new interfaces: the frame control
bench models the sample path with its fixed delay and checks every close
(cycle, bank, flags, updates, sequence, losses, frames, latency) against a
ledger model, including a ledger-full loss from 1PPS events six samples
apart; the accumulator bench checks the new pulses cycle by cycle; the
readout and back-end benches model each packet's outcome under the new
abandonment rule. Sixteen scratch faults of the RTL (close delay 71, no
sequence reset, buffer latency 4, ledger depth 8, no watch of the following
frame, write window never reset, fault flag lost, frames from the live
setting, claims ignored and others) each failed at least one bench.
``make unit`` passes 34 of 34 runs.

The sign-off command's function checks on 08636bb passed: the twelve bench
runs, coverage 99.52% of lines and 99.25% of branches, 30 of 30 mutants and
18 of 20 control mutants caught. A first mutant run, before the test
``ledger_full`` existed, left the ledger's loss of an integration alive
(survivors 25 and 101, ``lose`` never set and ``entry_losses`` never
recorded); ``ledger_full`` sends 1PPS bursts two to five samples apart and
fails on both. Survivor 99 (``slots_sent[7]`` inverted in the readout) is
proven equivalent by ``make formal-mutants``, whose miter now follows the
readout's waiting registers. Survivor 108 (``u_accumulator.last_end`` without
its reset) holds its value through a core reset and is loaded again at the
first clock edge after it, when the ledger is empty, so its one read (the
close of the oldest entry) cannot see it. ``make formal-mutants`` proves it
equivalent by k-induction at 128 channels: a miter holds the original
accumulator with its frame control against the mutant accumulator with a
second frame control on the same inputs and SRAM words, with any reset
sequence in ``func``. The cover that reaches a close by ``last_end`` and a
reset while the mutant's ``last_end`` is 1 runs at 8 channels, with its own
proof there, since at 128 channels the close comes 775 solver steps after
reset. A mutant that also loses the ``TAG_LAST`` term fails the same
comparison, as it must.

The first layout of this RTL (started at 6f29b76) stopped in global routing
with 81 overflows at the top edge of ``u_acc_0``, all on the nets from the
macro's port-0 ``dout0`` pins to registers that nothing read: the SRAM wrapper
registered port 0's read data for all nine macros, and hierarchical synthesis
kept those registers, which became scan flip-flops. The wrapper now registers
port 0 only where it is read (``u_coef`` and ``u_tone_offset``), which removes
224 flip-flops; route-17's global routing then ended with no overflow.

Not covered
-----------

- The top-level bench drives 1PPS events at least two samples apart
  (``ledger_full`` sends bursts of 17 events, five samples apart and two to
  five apart in turn), so events on neighbouring samples were not run at the
  top level.
- The back-end bench's vectors never produce a packet dropped without a
  trailer; that path is checked in the readout bench alone.
- No bench fails when the ledger-loss term alone is removed from the invalid
  flag, because an integration that reports a loss also holds extra or
  unsettled frames in every case found.
- No test combines a held stream with a cut frame.
