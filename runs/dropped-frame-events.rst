dropped-frame-events: events of dropped frames go to their owner (RTL change after freeze)
==========================================================================================

Reason
------

Design review finding 24. An ``adc_rst_n`` of 160 ns in the last frame of an
integration and a second one within the buffer handshake cut two frames in a
row: the last frame of integration N and the first frame of N+1. The FFT drops
both and carried their event bits, ORed, into the next frame it emitted, the
second frame of N+1. The accumulator hands a frame's event bits back to the
integration that it closes only when that frame is a first frame, so both
restart bits stayed with N+1. N was reported invalid without its restart flag
(header ``2800085d``). This is the second change to ``rtl/`` since the freeze
at c1eb89f, in commit dc7dbdb.

Change
------

A frame's event bits (fault, buffer restart) tell of an event that cut the
frame before it, so they belong to that frame's integration. When the FFT
drops a frame, it now sorts the frame's event bits by that owner. Bits owned
by the integration of the frames that follow stay in the tag's event bits
(6 and 7). All others go to two new tag bits (8 and 9), so the tag from the
FFT through the tone selector to the accumulator is 10 bits wide. The
accumulator gives bits 8 and 9 to the integration that the frame closes, or
counts them for the frame's own integration when it closes none.

Checks run
----------

===============================================  =========================================
Check                                            Result
===============================================  =========================================
Top bench, every configured run                  12 of 12 pass (11 of 12 before)
``reset_all,reset_sweep_adc``, seeds 1 to 24     24 pass; before the fix all 24 failed,
                                                 for example seed 4 with 2 errors
``reset_adc,restart_settling``, seeds 1 to 24    24 pass, as before the fix
``reset_sweep``, seeds 1 to 24                   24 pass, as before the fix
``misaligned_pps,cut_frame``, seeds 1 to 24      23 pass; seed 24 fails before and after
                                                 the fix, from the stimulus (see below)
Unit benches (``make unit``)                     18 of 18 pass with the FFT and
                                                 accumulator models written for the
                                                 10-bit tag
FFT and accumulator unit benches on the RTL      fail, as they must: 537 FFT bins with
before the fix                                   bits 9:8 wrong at 128 channels, 5
                                                 accumulator done words wrong
Sign-off ``bench``, ``coverage``, ``mutants``     pass with no pending row (``--only``
(``--only``, before the layout run)              run, 236 s for mutants); 2 control
                                                 mutants survive, within the bar
===============================================  =========================================

The failing line of seed 4 before the fix::

    813665.2 ns  ERROR  header 2800085d of the integration holding the second adc reset in frame 3 lacks flags 0a000000

Testbench stimulus at seed 24
-----------------------------

Seed 24 of ``misaligned_pps,cut_frame`` failed with "the 1PPS in the first
frame was not the next pulse" at 307256.2 ns, on the RTL before and after
this change. The check belongs to the testbench's own stimulus. The test
picked an integration clear of the grid 1PPS but did not check that a grid
pulse was still due before its first frame, and at this seed the grid pulse
at sample 24576 reached the pin ahead of the pulse queued at 25089. The
design handled both pulses as specified. The test now lets such a grid pulse
pass and picks again, and waits for a pulse in progress before it queues its
own. Seeds 1 to 40 pass (39 before, 3749 checks at seed 24), and the twelve
configured runs pass. ``test_misaligned_pps`` has a similar gap at position
37, which no seed from 1 to 40 reaches; it is not mended.

The two surviving control mutants of the ``mutants`` run are
``u_accumulator.s5_start`` stuck at 1 as the condition that loads
``run_bank`` (95), and ``u_readout.slots_sent[7]`` inverted in the branch
where ``tone_word`` is not 2 (100). Neither is in the changed logic. Both are
proved equivalent at every output of their unit by k-induction on a miter
of the unit and a patched copy (``make formal-mutants``, ``tb/formal/mutants``):
95 closes at step 5, given that the tag reaching the accumulator changes only
with a valid bin of index 0 and that ``scan_en`` is low (the tag rule holds
in the FFT and tone selector by reading, not by proof); 100 closes at step 1
with every input free. The same miters fail on mutants that do differ
(``run_bank`` never loaded, the incremented count's bit 0 inverted, and 95
without the tag rule).
